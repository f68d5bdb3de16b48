#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutate.py    Copy of a module with one flop mutated
# ------------------------------------------------------------------------------

import argparse
import re
import sys

ASSIGNMENT = re.compile(r"^\s*(\w+)\s*(\[[^\]]*\])?\s*<=")
ASYNC_BLOCK = re.compile(r"always_ff\s*@\(\s*posedge\s+(\w+)\s+or\s+negedge\s+(\w+)\s*\)")


def fail(message):
    sys.exit(f"mutate.py: {message}")


def code(line):
    return line.split("//")[0]


def assigned(line):
    match = ASSIGNMENT.match(code(line))
    return match.group(1) if match else None


def indent_of(line):
    return re.match(r"\s*", line).group(0)


def block_end(lines, start):
    """Line that closes the last begin on line start."""
    depth = 1
    for number in range(start + 1, len(lines)):
        for word in re.findall(r"\b(begin|end)\b", code(lines[number])):
            depth += 1 if word == "begin" else -1
            if depth == 0:
                return number
    fail(f"no end for the block at line {start + 1}")


def own_block(lines, flop, clock, else_line, branch_end, indent):
    """The functional branch with every other flop's assignments left out."""
    block = [f"{indent}always_ff @(posedge {clock}) begin"]
    for line in lines[else_line + 1:branch_end]:
        if assigned(line) in (None, flop):
            block.append(line[2:] if line.startswith("  ") else line)
    block.append(f"{indent}end")
    return block


def lose_reset(lines, flop, hold):
    """The flop without its asynchronous reset, and the line of the reset."""
    found = []
    for number, line in enumerate(lines):
        header = ASYNC_BLOCK.search(line)
        if header:
            end = block_end(lines, number)
            if any(assigned(line) == flop for line in lines[number:end]):
                found.append((number, end, header.group(1), header.group(2)))
    if len(found) != 1:
        fail(f"{flop} is assigned in {len(found)} blocks with an asynchronous reset, not one")
    start, end, clock, reset = found[0]

    # Reset branch and functional branch
    reset_if = next((n for n in range(start, end) if re.search(rf"if\s*\(\s*!\s*{reset}\s*\)", lines[n])), None)
    else_line = next((n for n in range(start, end) if re.search(r"\bend\s+else\s+begin\b", lines[n])), None)
    if reset_if is None or else_line is None or block_end(lines, reset_if) != else_line:
        fail(f"the block at line {start + 1} is not 'if (!{reset}) begin ... end else begin ... end'")
    branch_end = block_end(lines, else_line)

    reset_lines = [n for n in range(reset_if, else_line) if assigned(lines[n]) == flop]
    if len(reset_lines) != 1:
        fail(f"{flop} is reset on {len(reset_lines)} lines, not one")
    for number in range(start, end):
        if assigned(lines[number]) and not code(lines[number]).rstrip().endswith(";"):
            fail(f"line {number + 1} holds an assignment over more than one line")

    # By default the flop keeps its clock and next-state logic and loses only the
    # reset, as with a reset pin tied inactive. It then loads on every clock edge,
    # in reset as well. --hold gives the flop that a simulator makes of the block
    # without the reset line, which keeps its value through the reset.
    if hold:
        return lines[:reset_lines[0]] + lines[reset_lines[0] + 1:], reset_lines[0]
    indent = indent_of(lines[start])
    kept = [line for number, line in enumerate(lines[start:end + 1], start)
            if not (reset_if <= number < branch_end and assigned(line) == flop)]
    return (lines[:start] + kept + [""] +
            own_block(lines, flop, clock, else_line, branch_end, indent) + lines[end + 1:]), reset_lines[0]


def free_assignment(lines, flop, condition):
    """The flop's assignment under the condition moved in front of its if, and its line."""
    header = re.compile(rf"^\s*if\s*\(\s*{re.escape(condition)}\s*\)\s*begin\s*$")
    found = []
    for number, line in enumerate(lines):
        if header.match(code(line)):
            end = block_end(lines, number)
            found += [(number, end, target) for target in range(number + 1, end) if assigned(lines[target]) == flop]
    if len(found) != 1:
        fail(f"{flop} is assigned {len(found)} times under 'if ({condition}) begin', not once")
    start, end, target = found[0]

    # Only a plain assignment straight inside the block can move. A nested
    # branch, an else or a multi-line statement would change more than the
    # one condition.
    inner = indent_of(next(line for line in lines[start + 1:end] if code(line).strip()))
    nested = re.findall(r"\b(begin|end)\b", code("\n".join(lines[start + 1:target])))
    if indent_of(lines[target]) != inner or nested.count("begin") != nested.count("end"):
        fail(f"line {target + 1} is not straight inside the block at line {start + 1}")
    if re.search(r"\belse\b", code(lines[end])):
        fail(f"the block at line {start + 1} has an else branch")
    if not code(lines[target]).rstrip().endswith(";"):
        fail(f"line {target + 1} holds an assignment over more than one line")

    moved = indent_of(lines[start]) + lines[target].lstrip()
    return lines[:start] + [moved] + lines[start:target] + lines[target + 1:], target


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("flop")
parser.add_argument("output")
parser.add_argument("--suffix", default="_mutant")
parser.add_argument("--hold", action="store_true",
                    help="drop only the reset line, so that the flop holds while the reset is asserted")
parser.add_argument("--stuck", metavar="CONDITION",
                    help="keep the reset and load the flop's assignment under 'if (CONDITION)' whenever the "
                         "if is reached, as with the condition stuck at 1 for this flop alone")
args = parser.parse_args()
if args.hold and args.stuck:
    fail("--hold and --stuck exclude each other")

with open(args.source) as file:
    lines = file.read().split("\n")

if args.stuck:
    mutated, line = free_assignment(lines, args.flop, args.stuck)
    change = f"loads without {args.stuck}"
else:
    mutated, line = lose_reset(lines, args.flop, args.hold)
    change = f"loses its reset{' and holds through it' if args.hold else ''}"

# Module name
text, renamed = re.subn(r"^(\s*module\s+)(\w+)", lambda match: match.group(1) + match.group(2) + args.suffix,
                        "\n".join(mutated), count=1, flags=re.MULTILINE)
if renamed != 1:
    fail("no module header")

with open(args.output, "w") as file:
    file.write(text)
print(f"{args.output}: {args.flop} of {args.source} {change}, line {line + 1}")
