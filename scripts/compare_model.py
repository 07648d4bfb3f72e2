#!/usr/bin/env python3
"""Compare a block's Liberty timing model with flat timing of the block, arc by arc."""
import argparse
import bisect
import re
import sys


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){};:,])|(\\\n)|([^\s(){};:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise ValueError(f"unread Liberty text near: {rest[:60]!r}")
            return
        position = match.end()
        comment, string, punct, _, word = match.groups()
        if comment is not None or (string is None and punct is None and word is None):
            continue
        yield string if string is not None else (punct if punct is not None else word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        token = stream[index]
        index += 1
        return token

    def parse_group(kind, args):
        group = Group(kind, args)
        while True:
            token = take()
            if token == "}":
                return group
            name = token
            token = take()
            if token == ":":
                value = take()
                following = take()
                while following != ";":
                    value += following
                    following = take()
                group.attributes[name] = value.strip('"')
            elif token == "(":
                values = []
                token = take()
                while token != ")":
                    if token != ",":
                        values.append(token.strip('"'))
                    token = take()
                token = take()
                if token == "{":
                    group.groups.append(parse_group(name, values))
                elif token == ";":
                    group.complex.setdefault(name, []).append(values)
                else:
                    raise ValueError(f"unexpected {token!r} after {name}(...)")
            else:
                raise ValueError(f"unexpected {token!r} after {name}")

    if take() != "library" or take() != "(":
        raise ValueError("not a Liberty library")
    name = take()
    take()
    if take() != "{":
        raise ValueError("no library group")
    return parse_group("library", [name])


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Table:
    """A lookup table with its indices, read bilinearly (linearly beyond the ends, as timers do)."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        def index(number):
            key = f"index_{number}"
            if key in group.complex:
                return numbers(group.complex[key][0][0])
            if template is not None and key in template.complex:
                return numbers(template.complex[key][0][0])
            return None
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.index_1 = index(1)
        self.index_2 = index(2)
        self.variables = [template.attributes.get(f"variable_{number}") if template is not None else None
                          for number in (1, 2)]
        if self.index_2 is None:
            self.values = [rows[0]] if len(rows) == 1 else [[row[0]] for row in rows]
            if len(rows) == 1 and self.index_1 is not None and len(rows[0]) == len(self.index_1):
                self.values = [[value] for value in rows[0]]
        else:
            self.values = rows
        if self.index_1 is None:
            self.index_1 = [0.0]
        if self.index_2 is None:
            self.index_2 = [0.0]
        if len(self.values) != len(self.index_1) or any(len(row) != len(self.index_2) for row in self.values):
            raise ValueError(f"table shape {len(self.values)}x{len(self.values[0])} does not fit its indices")

    @staticmethod
    def _span(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        low, high = index[position], index[position + 1]
        return position, position + 1, (value - low) / (high - low)

    def lookup(self, first, second=0.0):
        i0, i1, fi = self._span(self.index_1, first)
        j0, j1, fj = self._span(self.index_2, second)
        v = self.values
        low = v[i0][j0] + (v[i0][j1] - v[i0][j0]) * fj
        high = v[i1][j0] + (v[i1][j1] - v[i1][j0]) * fj
        return low + (high - low) * fi


# MODEL
def read_model(path):
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    capacitance = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        name = pin.args[0]
        if "capacitance" in pin.attributes:
            capacitance[name] = float(pin.attributes["capacitance"])
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            early = "sdf_cond" in timing.attributes
            arcs.setdefault((name, related, kind), []).append((tables, early))
    return arcs, capacitance


def model_value(arcs, capacitance, row):
    kind, port, clock, edge, side = row["kind"], row["port"], row["clock"], row["edge"], row["side"]
    clock_transition = float(row["clock_transition"])
    if kind == "tree":
        entries = arcs.get((clock, "", f"{side}_clock_tree_path"), [])
        tables = [tables[f"cell_{edge}"] for tables, _ in entries if f"cell_{edge}" in tables]
        if len(tables) != 1:
            return None, f"{len(tables)} {side}_clock_tree_path tables for the {edge} edge of {clock}"
        return tables[0].lookup(clock_transition), ""
    if kind in ("setup", "hold"):
        entries = arcs.get((port, clock, f"{kind}_rising"), [])
        tables = [tables[f"{edge}_constraint"] for tables, _ in entries if f"{edge}_constraint" in tables]
        if len(tables) != 1:
            return None, f"{len(tables)} {kind}_rising {edge} tables of {port} against {clock}"
        return tables[0].lookup(clock_transition, float(row["data_transition"])), ""
    if kind == "output":
        entries = arcs.get((port, clock, "rising_edge"), [])
        total = capacitance.get(port, 0.0) + float(row["load"])
        values = [tables[f"cell_{edge}"].lookup(clock_transition, total) for tables, early in entries
                  if f"cell_{edge}" in tables and (early if side == "min" else not early or len(entries) == 1)]
        if not values:
            return None, f"no rising_edge {edge} arc of {port} from {clock} for {side}"
        return (max(values) if side == "max" else min(values)), ""
    return None, f"unknown kind {kind}"


# One flat value a line, from the session that wrote the model. kind is tree (a clock's insertion at its sinks),
# setup or hold (an input's margin), or output (arrival at an output from the clock's edge). Times and
# transitions are in ps, and load is the fF outside the block, to which the model's own pin capacitance is added.
# An output's max is read from the latest of its rising_edge arcs and its min from the earliest.
FIELDS = ["kind", "derate", "port", "clock", "edge", "side", "clock_transition", "data_transition", "load", "value"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps, default 3")
    parser.add_argument("--report")
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()

    arcs, capacitance = read_model(args.model)
    rows = []
    with open(args.flat) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FIELDS):
                raise ValueError(f"{args.flat}:{number}: {len(fields)} fields, expected {len(FIELDS)}")
            rows.append(dict(zip(FIELDS, fields)))
    faults = []
    compared = []
    covered = set()
    for row in rows:
        value, problem = model_value(arcs, capacitance, row)
        if value is None:
            faults.append(f"{row['kind']} {row['port']} {row['clock']} {row['edge']} {row['side']}: {problem}")
            continue
        if row["kind"] == "tree":
            covered.add((row["clock"], "", f"{row['side']}_clock_tree_path"))
        elif row["kind"] == "output":
            covered.add((row["port"], row["clock"], "rising_edge"))
        else:
            covered.add((row["port"], row["clock"], f"{row['kind']}_rising"))
        compared.append((abs(value - float(row["value"])), value, row))
    for key in sorted(arcs):
        if key[2] in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path") \
                and key not in covered:
            faults.append(f"model arc {key[2]} of {key[0]} against {key[1] or 'its own edge'} has no flat value")

    lines = [f"model: {args.model}", f"flat values: {args.flat} ({len(rows)} lines)",
             f"tolerance: {args.tolerance:g} ps"]
    groups = {}
    for difference, value, row in compared:
        key = (row["kind"], row["clock_transition"])
        groups.setdefault(key, []).append((difference, value, row))
    for key in sorted(groups):
        entries = groups[key]
        largest = max(entries, key=lambda entry: entry[0])
        over = [entry for entry in entries if entry[0] > args.tolerance]
        row = largest[2]
        lines.append(f"{key[0]} at a {key[1]} ps clock transition: {len(entries)} values, largest difference "
                     f"{largest[0]:.2f} ps ({row['port']} {row['clock']} {row['edge']} {row['side']}: model "
                     f"{largest[1]:.2f}, flat {float(row['value']):.2f}), {len(over)} over the tolerance")
        if over:
            faults.append(f"{len(over)} {key[0]} values at a {key[1]} ps clock transition differ by more than "
                          f"{args.tolerance:g} ps")
    lines.append("clock insertion (model, flat, in ps):")
    for difference, value, row in compared:
        if row["kind"] == "tree":
            lines.append(f"  {row['clock']} {row['side']}_clock_tree_path {row['edge']} at a {row['clock_transition']} ps "
                         f"transition: {value:.2f}, {float(row['value']):.2f}")
    worst = sorted(compared, key=lambda entry: entry[0], reverse=True)[:args.show]
    lines.append("largest differences:")
    for difference, value, row in worst:
        lines.append(f"  {row['kind']} {row['port']} {row['clock']} {row['edge']} {row['side']} at "
                     f"{row['clock_transition']}/{row['data_transition']} ps, load {row['load']}: model {value:.2f}, "
                     f"flat {float(row['value']):.2f} ps ({difference:.2f})")
    if not compared:
        faults.append("nothing compared")
    if faults:
        lines.append(f"FAIL: {len(faults)} faults")
        lines.extend(f"  {fault}" for fault in faults[:40])
    else:
        lines.append(f"PASS: {len(compared)} model values within {args.tolerance:g} ps of flat timing")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
