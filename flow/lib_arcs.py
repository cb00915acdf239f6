#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty views of the block.

Usage: lib_arcs.py OLD.lib NEW.lib

Each view's arcs are read as (pin, related pin, timing type, timing sense),
with every pin's direction. The script prints the arcs and pins that only
one view has and exits 1 if there are any, so that a release's abstract can
be shown to carry the same arcs as the one before. Table values are not
compared. A file that cannot be read, a group that does not close, or a
view without a cell, a pin or an arc stops the script with exit 2.
"""

import gzip
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]|[^\s{};"]+', re.S)
GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$', re.S)
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*?)\s*$', re.S)


def fail(message):
    print(f"lib_arcs: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def statements(text, path):
    """Yield ('open', name, argument), ('close',) or ('attr', name, value)."""
    pending = []
    depth = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*"):
            continue
        if token == "{":
            head = " ".join(pending)
            pending = []
            group = GROUP.match(head)
            if not group:
                fail(f"{path}: unparsed group head '{head[:60]}'")
            depth += 1
            yield ("open", group.group(1), group.group(2).strip().strip('"'))
        elif token == "}":
            if pending:
                fail(f"{path}: unterminated statement '{' '.join(pending)[:60]}'")
            depth -= 1
            if depth < 0:
                fail(f"{path}: unbalanced closing brace")
            yield ("close",)
        elif token == ";":
            line = " ".join(pending)
            pending = []
            attribute = ATTRIBUTE.match(line)
            if attribute:
                yield ("attr", attribute.group(1), attribute.group(2).strip('"'))
            # Complex attributes such as index_1("...") carry no arc kind.
        else:
            pending.append(token)
    if depth != 0 or pending:
        fail(f"{path}: the file ends inside a group")


def arcs_of(path):
    """Return (cell name, {pin: direction}, {(pin, related, type, sense)})."""
    stack = []
    cells = []
    pins = {}
    arcs = set()
    timing = None
    for item in statements(read_text(path), path):
        if item[0] == "open":
            _, name, argument = item
            stack.append((name, argument))
            if name == "cell":
                cells.append(argument)
            elif name == "timing":
                timing = {}
        elif item[0] == "close":
            name, argument = stack.pop()
            if name == "timing":
                pin = next((arg for grp, arg in reversed(stack) if grp == "pin"), None)
                if pin is None:
                    fail(f"{path}: a timing group outside a pin")
                arcs.add((pin, timing.get("related_pin", "-"),
                          timing.get("timing_type", "combinational"),
                          timing.get("timing_sense", "-")))
                timing = None
        else:
            _, name, value = item
            if timing is not None and stack and stack[-1][0] == "timing":
                timing[name] = value
            elif name == "direction" and stack and stack[-1][0] == "pin":
                pins[stack[-1][1]] = value
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    if not pins:
        fail(f"{path}: no pins")
    if not arcs:
        fail(f"{path}: no timing arcs")
    return cells[0], pins, arcs


def main():
    if len(sys.argv) != 3:
        fail("usage: lib_arcs.py OLD.lib NEW.lib")
    old_path, new_path = sys.argv[1:]
    old_cell, old_pins, old_arcs = arcs_of(old_path)
    new_cell, new_pins, new_arcs = arcs_of(new_path)
    differences = 0
    if old_cell != new_cell:
        print(f"cell: {old_cell} in the old view, {new_cell} in the new")
        differences += 1
    for pin in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(pin) != new_pins.get(pin):
            print(f"pin {pin}: {old_pins.get(pin, 'absent')} -> {new_pins.get(pin, 'absent')}")
            differences += 1
    for arc in sorted(old_arcs - new_arcs):
        print("only in the old view: " + " ".join(arc))
        differences += 1
    for arc in sorted(new_arcs - old_arcs):
        print("only in the new view: " + " ".join(arc))
        differences += 1
    kinds = {}
    for arc in new_arcs:
        kinds[arc[2]] = kinds.get(arc[2], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"lib_arcs: {len(old_pins)} and {len(new_pins)} pins, "
          f"{len(old_arcs)} and {len(new_arcs)} arcs; new view: {summary}")
    if differences:
        print(f"lib_arcs: FAIL, {differences} differences")
        sys.exit(1)
    print("lib_arcs: PASS, the same pins and arcs")


if __name__ == "__main__":
    main()
