#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

# CELLS
# The SRAM Liberty files have a typical view only. Their corner scales are taken from kit cells of the same
# threshold voltage as an SRAM macro's periphery: a BUFx4 for the output drivers and the internal clock buffers, and a
# flop's clock-to-Q for the clocked sense and output latch. The LVT set gives the scale that the logic around the
# macros sees.
CELL_SETS = {
    "sram": [
        ("asap7sc7p5t_INVBUF_SRAM_{corner}_nldm_220122.lib.gz", "BUFx4_ASAP7_75t_SRAM"),
        ("asap7sc7p5t_SEQ_SRAM_{corner}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_SRAM"),
    ],
    "lvt": [
        ("asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz", "BUFx4_ASAP7_75t_L"),
        ("asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_L"),
    ],
}
CORNERS = ("TT", "SS", "FF")
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")

# OPERATING POINT
# The lowest slew and load indices of the SRAM Liberty's own output delay tables (9 to 227 ps, 5 to 500 fF). They
# are the indices nearest to what the macros see in the layout at SS (22 to 26 ps at the clock pins, a median of
# 18 fF on rd_out). 500 fF lies outside every kit table, so a ratio there would be an extrapolation.
POINT_SLEW = 9.0
POINT_LOAD = 5.0

TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-!*\[\]]+|[(){}:;,]')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ").replace("\\\r\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position, kind):
    # tokens[position] is the "(" after the group name
    args = []
    position += 1
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(unquote(tokens[position]))
        position += 1
    position += 1
    if tokens[position] != "{":
        raise LibertyError(f"group {kind} has no body")
    group = Group(kind, args)
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1]
        if following == ":":
            group.attributes[name] = unquote(tokens[position + 2])
            position += 3
            if tokens[position] == ";":
                position += 1
        elif following == "(":
            end = position + 2
            while tokens[end] != ")":
                end += 1
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                child, position = parse_group(tokens, position + 1, name)
                group.groups.append(child)
            else:
                values = [unquote(word) for word in tokens[position + 2:end] if word != ","]
                group.attributes[name] = values
                position = end + 1
                if tokens[position] == ";":
                    position += 1
        else:
            raise LibertyError(f"unexpected token {name!r} {following!r} in group {kind}")
    return group, position + 1


def read_text(path):
    if not os.path.isfile(path):
        raise LibertyError(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise LibertyError(f"{path} cannot be read: {error}")


def read_cell(path, cell):
    text = read_text(path)
    bare = re.sub(r'"[^"]*"', "", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    if not re.match(r"\s*library\s*\(", bare) or bare.count("{") != bare.count("}") or not bare.rstrip().endswith("}"):
        raise LibertyError(f"{path} is not a whole Liberty library")
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise LibertyError(f"{path} has no cell {cell}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        raise LibertyError(f"{path}: cell {cell} is not closed")
    tokens = tokens_of(text[match.start():end + 1])
    try:
        group, _ = parse_group(tokens, 1, "cell")
    except (IndexError, LibertyError) as error:
        raise LibertyError(f"{path}: cell {cell} cannot be parsed: {error}")
    return group


def numbers(values, what):
    try:
        return [float(word) for value in values for word in value.split(",") if word.strip()]
    except ValueError:
        raise LibertyError(f"{what} holds a value that is not a number")


class Table:
    def __init__(self, group, what):
        for name in ("index_1", "index_2", "values"):
            if name not in group.attributes:
                raise LibertyError(f"{what} has no {name}")
        self.rows = numbers(group.attributes["index_1"], what)
        self.columns = numbers(group.attributes["index_2"], what)
        flat = numbers(group.attributes["values"], what)
        if len(flat) != len(self.rows) * len(self.columns) or len(self.rows) < 2 or len(self.columns) < 2:
            raise LibertyError(f"{what} is not a full two-dimensional table")
        self.values = [flat[row * len(self.columns):(row + 1) * len(self.columns)] for row in range(len(self.rows))]
        if group.kind in DELAY_TABLES and min(flat) <= 0:
            raise LibertyError(f"{what} holds a delay that is not positive")

    def at(self, row_value, column_value):
        def bracket(index, value):
            position = 0
            while position < len(index) - 2 and value > index[position + 1]:
                position += 1
            return position, (value - index[position]) / (index[position + 1] - index[position])

        row, row_fraction = bracket(self.rows, row_value)
        column, column_fraction = bracket(self.columns, column_value)
        low = self.values[row][column] * (1 - column_fraction) + self.values[row][column + 1] * column_fraction
        high = self.values[row + 1][column] * (1 - column_fraction) + self.values[row + 1][column + 1] * column_fraction
        return low * (1 - row_fraction) + high * row_fraction


def arc_name(key):
    pin, related, timing_type, condition, table_name = key
    return f"{related}->{pin} {table_name}" + (f" when {condition}" if condition else "")


def arcs_of(cell, path):
    # Delay arcs and setup checks, keyed by pin, related pin, timing type, condition and table.
    arcs = {}
    for pin in cell.find("pin"):
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type == "setup_rising":
                names = CHECK_TABLES
            elif timing_type in ("combinational", "rising_edge"):
                names = DELAY_TABLES
            else:
                continue
            for name in names:
                for table in timing.find(name):
                    key = (pin.args[0], timing.attributes.get("related_pin", ""), timing_type,
                           timing.attributes.get("when", ""), name)
                    arcs[key] = Table(table, f"{path}: {cell.args[0]} {arc_name(key)}")
    if not any(key[4] in DELAY_TABLES for key in arcs):
        raise LibertyError(f"{path}: {cell.args[0]} has no cell_rise or cell_fall table")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("KIT", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")), "lib", "NLDM"))
    parser.add_argument("--slew", type=float, default=POINT_SLEW, help="input slew of the operating point, ps")
    parser.add_argument("--load", type=float, default=POINT_LOAD, help="output load of the operating point, fF")
    options = parser.parse_args()

    try:
        scales = {}
        for set_name, cells in CELL_SETS.items():
            at_point = {"SS": [], "FF": []}
            for pattern, cell_name in cells:
                arcs = {}
                for corner in CORNERS:
                    path = os.path.join(options.lib_dir, pattern.format(corner=corner))
                    arcs[corner] = arcs_of(read_cell(path, cell_name), path)
                for key, typical in sorted(arcs["TT"].items()):
                    table_name = key[4]
                    label = f"{cell_name} {arc_name(key)}"
                    for corner in ("SS", "FF"):
                        if key not in arcs[corner]:
                            raise LibertyError(f"{cell_name} at {corner} has no {arc_name(key)} table")

                    # Setup values lie near zero and change sign across the table, so a ratio says little. They
                    # are printed in ps at the clock slew, with the data slew equal to it.
                    if table_name in CHECK_TABLES:
                        values = [arcs[corner][key].at(options.slew, options.slew) for corner in CORNERS]
                        text = ", ".join(f"{corner} {value:.1f}" for corner, value in zip(CORNERS, values))
                        print(f"{label}  at point {text} ps")
                        continue

                    line = [label]
                    for corner in ("SS", "FF"):
                        other = arcs[corner][key]
                        ratios = [other.at(row, column) / typical.values[i][j]
                                  for i, row in enumerate(typical.rows)
                                  for j, column in enumerate(typical.columns)]
                        point = other.at(options.slew, options.load) / typical.at(options.slew, options.load)
                        line.append(f"{corner}/TT {min(ratios):.2f} to {max(ratios):.2f}, {point:.3f} at point")
                        at_point[corner].append(point)
                    print("  ".join(line))

            # The slowest arc at SS and the fastest at FF, so each scale is the harder one for its check.
            scales[set_name] = {"SS": max(at_point["SS"]), "FF": min(at_point["FF"])}
    except LibertyError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"point slew {options.slew:g} ps load {options.load:g} fF")
    for set_name, corner_scales in scales.items():
        for corner, value in corner_scales.items():
            print(f"scale {corner} {set_name} {value:.3f}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
