#!/usr/bin/env python3
import argparse
import hashlib
import sys
from decimal import Decimal, InvalidOperation

# Layers that carry the reserved stripes (stripe_rules in flow/settings.tcl)
STRIPE_LAYERS = ("M6", "M7")

COLUMNS = {"macro": 1, "origin": 2, "size": 2, "pin": 8, "obstruction": 5, "stripe": 5}


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def micron(value):
    rounded = value.quantize(Decimal("0.001"))
    return f"{rounded:.3f}" if rounded == value else str(value)


# ABSTRACT
# The LEF is read line by line as the abstract writer lays it out. Any statement outside that set is reported,
# because a shape that is not read could not be compared.
def read_abstract(path):
    abstract = {"macro": None, "origin": (Decimal(0), Decimal(0)), "size": None, "pins": {}, "obstructions": {}}
    problems = []
    state = "top"
    pin = None
    layer = None
    ended = False
    with open(path) as lef:
        lines = lef.read().split("\n")
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.rstrip(";").split()
        keyword = words[0]
        understood = True

        if ended:
            understood = False
        elif state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and text.endswith(";"):
                pass
            elif keyword == "MACRO" and len(words) == 2 and abstract["macro"] is None:
                abstract["macro"] = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                understood = False

        elif state == "macro":
            if keyword in ("CLASS", "FOREIGN") and text.endswith(";"):
                pass
            elif keyword == "ORIGIN" and len(words) == 3 and text.endswith(";"):
                origin = (number(words[1]), number(words[2]))
                understood = None not in origin
                abstract["origin"] = origin
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY" and text.endswith(";"):
                size = (number(words[1]), number(words[3]))
                understood = None not in size
                abstract["size"] = size
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in abstract["pins"]:
                    problems.append(f"abstract: line {line_number} repeats pin {pin}")
                abstract["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                layer = None
                state = "obs"
            elif words == ["END", abstract["macro"]]:
                state = "top"
            else:
                understood = False

        elif state == "pin":
            if keyword in ("DIRECTION", "USE") and len(words) == 2 and text.endswith(";"):
                abstract["pins"][pin][keyword.lower()] = words[1]
            elif keyword == "PORT" and len(words) == 1:
                layer = None
                state = "port"
            elif words == ["END", pin]:
                state = "macro"
            else:
                understood = False

        elif state in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2 and text.endswith(";"):
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and text.endswith(";") and layer is not None:
                values = [number(word) for word in words[1:]]
                if None in values:
                    understood = False
                else:
                    x0, y0, x1, y1 = values
                    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if state == "port":
                        abstract["pins"][pin]["shapes"].append((layer, rect))
                    else:
                        abstract["obstructions"].setdefault(layer, []).append(rect)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                understood = False

        if not understood:
            problems.append(f"abstract: line {line_number} is not understood: {text}")

    if abstract["macro"] is None:
        problems.append("abstract: no MACRO")
    if abstract["size"] is None:
        problems.append("abstract: no SIZE")
    if not ended:
        problems.append("abstract: the file ends before END LIBRARY")
    return abstract, problems


def die_of(abstract):
    origin_x, origin_y = abstract["origin"]
    width, height = abstract["size"]
    return (-origin_x, -origin_y, width - origin_x, height - origin_y)


def gaps(spans, low, high):
    found = []
    edge = low
    for start, end in sorted(spans):
        if start > edge:
            found.append((edge, min(start, high)))
        edge = max(edge, end)
        if edge >= high:
            break
    if edge < high:
        found.append((edge, high))
    return [gap for gap in found if gap[0] < gap[1]]


# A reserved stripe is an opening in a layer's obstructions that crosses the whole block: a gap in the
# obstructions' projection on x (a vertical stripe) or on y (a horizontal one).
def stripes(abstract, layer):
    x0, y0, x1, y1 = die_of(abstract)
    rects = abstract["obstructions"].get(layer, [])
    found = [(low, y0, high, y1) for low, high in gaps([(rect[0], rect[2]) for rect in rects], x0, x1)]
    found += [(x0, low, x1, high) for low, high in gaps([(rect[1], rect[3]) for rect in rects], y0, y1)]
    return sorted(found)


def table_rows(abstract, layers=STRIPE_LAYERS):
    rows = [("macro", abstract["macro"]),
            ("origin",) + tuple(micron(value) for value in abstract["origin"]),
            ("size",) + tuple(micron(value) for value in abstract["size"])]
    for name, pin in abstract["pins"].items():
        for layer, rect in pin["shapes"]:
            rows.append(("pin", name, str(pin["direction"]), str(pin["use"]), layer) +
                        tuple(micron(value) for value in rect))
    for layer in layers:
        for rect in sorted(abstract["obstructions"].get(layer, [])):
            rows.append(("obstruction", layer) + tuple(micron(value) for value in rect))
    for layer in layers:
        for rect in stripes(abstract, layer):
            rows.append(("stripe", layer) + tuple(micron(value) for value in rect))
    return rows


# TABLE
def read_table(path):
    rows = []
    problems = []
    with open(path) as table:
        lines = table.read().split("\n")
    if not lines[0].startswith("# Generated by scripts/boundary_table.py"):
        problems.append("table: the first line does not say that it is generated")
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = tuple(line.split("\t"))
        kind = fields[0]
        count = COLUMNS.get(kind)
        numbers = {"origin": fields[1:], "size": fields[1:], "pin": fields[5:], "obstruction": fields[2:],
                   "stripe": fields[2:]}.get(kind, ())
        if count is None or len(fields) != count + 1 or None in [number(value) for value in numbers]:
            problems.append(f"table: line {line_number} is not understood: {line}")
            continue
        rows.append(fields)
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstracts", nargs="+", help="hand-off LEF files of the release, one per grade")
    parser.add_argument("--source", required=True, help="the release, commit and build files, for the first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tables = []
    hashes = []
    for path in args.abstracts:
        abstract, problems = read_abstract(path)
        if problems:
            print("\n".join(problems))
            print(f"FAIL: {path} is not read")
            return 1
        with open(path, "rb") as lef:
            hashes.append(hashlib.sha256(lef.read()).hexdigest())
        tables.append(table_rows(abstract))
        pins = sum(1 for row in tables[-1] if row[0] == "pin")
        print(f"{path}: {len(abstract['pins'])} pins, {pins} pin shapes")
        for layer in STRIPE_LAYERS:
            found = stripes(abstract, layer)
            widths = sorted({micron(min(rect[2] - rect[0], rect[3] - rect[1])) for rect in found})
            starts = [rect[0] if rect[3] - rect[1] > rect[2] - rect[0] else rect[1] for rect in found]
            periods = sorted({micron(high - low) for low, high in zip(starts, starts[1:])})
            print(f"  {layer}: {len(abstract['obstructions'].get(layer, []))} obstructions, {len(found)} stripes "
                  f"of width {', '.join(widths)} um every {', '.join(periods)} um")
    for path, table in zip(args.abstracts[1:], tables[1:]):
        if table != tables[0]:
            print(f"FAIL: {path} differs from {args.abstracts[0]} in pins, outline or stripe obstructions, "
                  f"so each needs a table of its own")
            return 1
    if not any(row[0] == "pin" for row in tables[0]) or not any(row[0] == "stripe" for row in tables[0]):
        print("FAIL: the abstract has no pins or no reserved stripes")
        return 1

    if len(set(hashes)) == 1:
        hash_line = f"# sha256 {hashes[0]} of the abstract read" + (
            f"; the {len(hashes)} abstracts read are the same file" if len(hashes) > 1 else "")
    else:
        hash_line = f"# sha256 of the abstracts read: {', '.join(hashes)}"
    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/boundary_table.py (make boundary-table) from {args.source}. "
                  f"Do not edit.\n")
        out.write(hash_line + "\n")
        out.write("# Rows, in um: macro NAME; origin X Y; size WIDTH HEIGHT; pin NAME DIRECTION USE LAYER X0 Y0 X1 Y1, "
                  "one per pin shape; obstruction LAYER X0 Y0 X1 Y1 on the layers with reserved stripes; "
                  "stripe LAYER X0 Y0 X1 Y1, each opening of those layers that crosses the block.\n")
        for row in tables[0]:
            out.write("\t".join(row) + "\n")
    print(f"{args.output}: {len(tables[0])} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
