# ------------------------------------------------------------------------------
# registers.py    Register names, addresses and resets from the documents
# ------------------------------------------------------------------------------

import os
import re

DOC_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "doc")
INTERFACE = os.path.join(DOC_DIR, "interface.rst")

RANGE = re.compile(r"^0x([0-9A-Fa-f]+)\s*-\s*0x([0-9A-Fa-f]+)$")
INDEXED = re.compile(r"^([A-Z0-9_]*?)_?(?:n|N|\d+\.\.\d+|\d+\s*to\s*\d+)$")


def _documents():
    text = open(INTERFACE).read()
    yield text
    for name in re.findall(r"^\.\. include:: (\S+)", text, re.MULTILINE):
        path = os.path.join(DOC_DIR, name)
        if os.path.exists(path):
            yield open(path).read()


def _tables(text):
    """Yield (columns, rows) of every simple table, each row a list of cells."""
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        rule = lines[index]
        if not re.match(r"^=+( +=+)+\s*$", rule):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
        # Column ends are stretched so that text running past a rule is kept
        bounds = [(start, spans[k + 1][0] if k + 1 < len(spans) else None)
                  for k, (start, _) in enumerate(spans)]

        def cells(line):
            return [line[start:end].strip() if end else line[start:].strip()
                    for start, end in bounds]

        columns = cells(lines[index + 1]) if index + 1 < len(lines) else []
        body = []
        cursor = index + 3
        while cursor < len(lines) and not re.match(r"^=+( +=+)+\s*$", lines[cursor]):
            if lines[cursor].strip():
                row = cells(lines[cursor])
                if row[0] or not body:
                    body.append(row)
                else:
                    body[-1] = [" ".join(filter(None, (a, b))) for a, b in zip(body[-1], row)]
            cursor += 1
        yield columns, body
        index = cursor + 1


def _value(text):
    text = text.strip()
    try:
        return int(text, 0)
    except ValueError:
        return None


def _parse():
    table = {}
    for text in _documents():
        for columns, rows in _tables(text):
            if not {"Address", "Name", "Reset"} <= set(columns):
                continue
            address_column = columns.index("Address")
            name_column = columns.index("Name")
            reset_column = columns.index("Reset")
            for row in rows:
                address = row[address_column]
                name = row[name_column].split()[0] if row[name_column] else ""
                reset = _value(row[reset_column].split()[0]) if row[reset_column] else None
                span = RANGE.match(address)
                if span:
                    first, last = int(span.group(1), 16), int(span.group(2), 16)
                    stem = INDEXED.match(name)
                    base = stem.group(1) if stem else name
                    for offset in range(last - first + 1):
                        table[f"{base}_{offset}"] = (first + offset, reset)
                elif _value(address) is not None:
                    table[name] = (_value(address), reset)
    return table


REGISTERS = _parse()


def address(name):
    return REGISTERS[name][0]


def reset_value(name):
    return REGISTERS[name][1]


def defaults():
    """Name to reset value of every register that has a defined reset."""
    return {name: reset for name, (_, reset) in REGISTERS.items() if reset is not None}


def model_mismatches():
    """Differences between the tables and the RESET_VALUES of the unit models."""
    import correlator
    import fft16
    import filter_bank
    import impulse_blanker
    import notch

    problems = []
    for unit in (impulse_blanker, notch, filter_bank, fft16, correlator):
        for name, model_reset in unit.RESET_VALUES.items():
            # A unit whose resets differ between releases accepts the table of any of them
            resets = unit.release_resets(name) if hasattr(unit, "release_resets") else {model_reset}
            if name not in REGISTERS:
                problems.append(f"{unit.__name__}: {name} is not in the register tables")
            elif REGISTERS[name][1] not in resets:
                table_reset = REGISTERS[name][1]
                table_text = "-" if table_reset is None else f"0x{table_reset:04X}"
                problems.append(f"{unit.__name__}: {name} resets to 0x{model_reset:04X}, "
                                f"the table gives {table_text}")
    return problems


def name_at(address_value):
    for name, (address_of_name, _) in REGISTERS.items():
        if address_of_name == address_value:
            return name
    return None


if __name__ == "__main__":
    for register_name, (register_address, register_reset) in sorted(REGISTERS.items(), key=lambda item: item[1][0]):
        reset_text = "-" if register_reset is None else f"0x{register_reset:04X}"
        print(f"0x{register_address:02X}  {register_name:<20}  {reset_text}")
    for problem in model_mismatches():
        print("mismatch: " + problem)
