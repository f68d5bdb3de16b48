#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutate.py    Copy of a module with one flop's reset lost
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


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("flop")
parser.add_argument("output")
parser.add_argument("--suffix", default="_mutant")
parser.add_argument("--hold", action="store_true",
                    help="drop only the reset line, so that the flop holds while the reset is asserted")
args = parser.parse_args()

with open(args.source) as file:
    lines = file.read().split("\n")

# Block that resets the flop
found = []
for number, line in enumerate(lines):
    header = ASYNC_BLOCK.search(line)
    if header:
        end = block_end(lines, number)
        if any(assigned(line) == args.flop for line in lines[number:end]):
            found.append((number, end, header.group(1), header.group(2)))
if len(found) != 1:
    fail(f"{args.flop} is assigned in {len(found)} blocks with an asynchronous reset, not one")
start, end, clock, reset = found[0]

# Reset branch and functional branch
reset_if = next((n for n in range(start, end) if re.search(rf"if\s*\(\s*!\s*{reset}\s*\)", lines[n])), None)
else_line = next((n for n in range(start, end) if re.search(r"\bend\s+else\s+begin\b", lines[n])), None)
if reset_if is None or else_line is None or block_end(lines, reset_if) != else_line:
    fail(f"the block at line {start + 1} is not 'if (!{reset}) begin ... end else begin ... end'")
branch_end = block_end(lines, else_line)

reset_lines = [n for n in range(reset_if, else_line) if assigned(lines[n]) == args.flop]
if len(reset_lines) != 1:
    fail(f"{args.flop} is reset on {len(reset_lines)} lines, not one")
for number in range(start, end):
    if assigned(lines[number]) and not code(lines[number]).rstrip().endswith(";"):
        fail(f"line {number + 1} holds an assignment over more than one line")

# By default the flop keeps its clock and next-state logic and loses only the
# reset, as with a reset pin tied inactive. It then loads on every clock edge,
# in reset as well. --hold gives the flop that a simulator makes of the block
# without the reset line, which keeps its value through the reset.
if args.hold:
    mutated = lines[:reset_lines[0]] + lines[reset_lines[0] + 1:]
else:
    indent = re.match(r"\s*", lines[start]).group(0)
    kept = [line for number, line in enumerate(lines[start:end + 1], start)
            if not (reset_if <= number < branch_end and assigned(line) == args.flop)]
    mutated = (lines[:start] + kept + [""] +
               own_block(lines, args.flop, clock, else_line, branch_end, indent) + lines[end + 1:])

# Module name
text, renamed = re.subn(r"^(\s*module\s+)(\w+)", lambda match: match.group(1) + match.group(2) + args.suffix,
                        "\n".join(mutated), count=1, flags=re.MULTILINE)
if renamed != 1:
    fail("no module header")

with open(args.output, "w") as file:
    file.write(text)
print(f"{args.output}: {args.flop} of {args.source} loses its reset"
      f"{' and holds through it' if args.hold else ''}, line {reset_lines[0] + 1}")
