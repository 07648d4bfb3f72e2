#!/usr/bin/env python3
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from boundary_table import number, read_abstract, read_table, table_rows


def place(row):
    return (row[1],) + tuple(number(value) for value in row[2:])


def shape_text(row):
    return " ".join(row[4:])


def stripe_text(row):
    layer, x0, y0, x1, y1 = row[1:]
    width = number(x1) - number(x0)
    height = number(y1) - number(y0)
    return f"on {layer} at x {x0} to {x1}" if height > width else f"on {layer} at y {y0} to {y1}"


def by_pin(rows):
    pins = {}
    for row in rows:
        pins.setdefault(row[1], []).append(row)
    return pins


def compare_pins(expected, found, findings):
    old_pins = by_pin(expected)
    new_pins = by_pin(found)
    for name in old_pins:
        if name not in new_pins:
            findings.append(f"pin {name} is missing from the abstract")
    for name in new_pins:
        if name not in old_pins:
            findings.append(f"pin {name} is added, the table has no such pin")
    for name, old in old_pins.items():
        new = new_pins.get(name)
        if new is None:
            continue
        for index, field in ((2, "direction"), (3, "use")):
            if {row[index] for row in old} != {row[index] for row in new}:
                findings.append(f"pin {name} has {field} {new[0][index]}, the table gives {old[0][index]}")
        old_shapes = Counter(shape_text(row) for row in old)
        new_shapes = Counter(shape_text(row) for row in new)
        if old_shapes == new_shapes:
            continue
        if len(old) == 1 and len(new) == 1:
            old_size = [number(old[0][7]) - number(old[0][5]), number(old[0][8]) - number(old[0][6])]
            new_size = [number(new[0][7]) - number(new[0][5]), number(new[0][8]) - number(new[0][6])]
            if old[0][4] != new[0][4]:
                change = "changed layer"
            elif old_size != new_size:
                change = "changed size"
            else:
                change = "moved"
            findings.append(f"pin {name} {change} from {shape_text(old[0])} to {shape_text(new[0])}")
            continue
        for shape in sorted((old_shapes - new_shapes).elements()):
            findings.append(f"pin {name} lost its shape {shape}")
        for shape in sorted((new_shapes - old_shapes).elements()):
            findings.append(f"pin {name} has an added shape {shape}")


def main(table_path, abstract_path):
    findings = []
    for path, what in ((table_path, "table"), (abstract_path, "abstract")):
        if not os.path.isfile(path):
            findings.append(f"{what}: {path} is missing")
    if findings:
        print("\n".join(findings))
        print(f"FAIL: boundary check of {abstract_path} against {table_path}: a file is missing")
        return 1

    try:
        expected, problems = read_table(table_path)
        findings += problems
        abstract, problems = read_abstract(abstract_path)
        findings += problems
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL: boundary check of {abstract_path} against {table_path}: {error}")
        return 1

    kinds = {kind: [row for row in expected if row[0] == kind] for kind in ("macro", "origin", "size", "pin",
                                                                          "obstruction", "stripe")}
    for kind, rows in kinds.items():
        if kind in ("macro", "origin", "size") and len(rows) != 1:
            findings.append(f"table: {len(rows)} {kind} rows, one expected")
        elif not rows:
            findings.append(f"table: no {kind} rows")
    if findings:
        print("\n".join(findings))
        faults = "1 reading fault" if len(findings) == 1 else f"{len(findings)} reading faults"
        print(f"FAIL: boundary check of {abstract_path} against {table_path}: {faults}")
        return 1

    layers = list(dict.fromkeys(row[1] for row in kinds["obstruction"] + kinds["stripe"]))
    found = table_rows(abstract, layers)
    found_kinds = {kind: [row for row in found if row[0] == kind] for kind in kinds}

    # OUTLINE
    for kind, label in (("macro", "name"), ("origin", "origin"), ("size", "size")):
        if found_kinds[kind][0] != kinds[kind][0]:
            findings.append(f"outline: {label} {' '.join(found_kinds[kind][0][1:])}, the table gives "
                            f"{' '.join(kinds[kind][0][1:])}")

    # PINS
    compare_pins(kinds["pin"], found_kinds["pin"], findings)

    # RESERVED STRIPES
    old_stripes = Counter(kinds["stripe"])
    new_stripes = Counter(found_kinds["stripe"])
    for row in sorted((old_stripes - new_stripes).elements(), key=place):
        findings.append(f"reserved stripe {stripe_text(row)} is missing from the abstract")
    for row in sorted((new_stripes - old_stripes).elements(), key=place):
        findings.append(f"reserved stripe {stripe_text(row)} is added, the table has no such stripe")
    old_obstructions = Counter(kinds["obstruction"])
    new_obstructions = Counter(found_kinds["obstruction"])
    for row in sorted((old_obstructions - new_obstructions).elements(), key=place):
        findings.append(f"obstruction {' '.join(row[1:])} is missing from the abstract")
    for row in sorted((new_obstructions - old_obstructions).elements(), key=place):
        findings.append(f"obstruction {' '.join(row[1:])} is added, the table has no such obstruction")

    pins = len(by_pin(kinds["pin"]))
    summary = (f"{pins} pins ({len(kinds['pin'])} shapes), outline, {len(kinds['obstruction'])} obstructions and "
               f"{len(kinds['stripe'])} reserved stripes on {', '.join(layers)}")
    if findings:
        print("\n".join(findings))
        items = "1 item" if len(findings) == 1 else f"{len(findings)} items"
        print(f"FAIL: {abstract_path} differs from {table_path} in {items}; the table has {summary}")
        return 1
    print(f"PASS: {abstract_path} equals {table_path} in {summary}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_boundary.py TABLE ABSTRACT")
    sys.exit(main(sys.argv[1], sys.argv[2]))
