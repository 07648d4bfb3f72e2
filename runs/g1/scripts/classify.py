#!/usr/bin/env python3
"""Sort setup paths of one stage (classify.tcl's JSON) into the trial's classes and print tables."""
import json
import re
import sys
from collections import Counter, defaultdict

PS = 1e12
SRAM_CELL = re.compile(r"^fakeram")
POOL_MACRO = re.compile(r"^u_pool\.g_bank\[\d\]\.u_(lo|hi)\.u_macro$")
HOLD_CELL = re.compile(r"^HB\dxp67_")
PLAIN = re.compile(r"^(BUF|INV|HB)")
SELECT = re.compile(r"^u_insertion\.(g_byte\[\d+\]\.select_q|shift_q|g_lane\[\d\]\.u_select_gate)")

CLASSES = [
    ("a", "SRAM address and data (end at an SRAM input or start at an SRAM output)"),
    ("b", "input ports"),
    ("c", "realignment shift select (u_insertion select_q, shift_q, lane gates)"),
    ("d", "reversal unit's eight macro outputs (pool SRAM outputs, ends in u_reversal)"),
    ("e", "output ports"),
    ("f", "hold buffers at the front"),
    ("g", "other"),
]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit_of(pin):
    if "/" not in pin:
        return "port"
    match = re.match(r"^(u_[^.]+)", pin)
    return match.group(1) if match else "top"


def analyse(check):
    """Membership and main delays of one path."""
    source = check["source_path"]
    start, end = source[0], source[-1]
    start_pin, end_pin = start["pin"], end["pin"]
    start_port = start["instance"] == ""
    end_port = end["instance"] == ""
    start_sram = bool(SRAM_CELL.match(start["cell"]))
    end_sram = bool(SRAM_CELL.match(end["cell"]))

    # delays per stage: an output point after an input point of the same instance is a cell arc
    cells = []
    wire = 0.0
    for previous, point in zip(source, source[1:]):
        step = (point["arrival"] - previous["arrival"]) * PS
        if point["instance"] and point["instance"] == previous["instance"]:
            cells.append((point["instance"], point["cell"], step))
        else:
            wire += step
    cell_total = sum(step for _, _, step in cells)
    is_hold = [bool(HOLD_CELL.match(cell)) or name.startswith("hold") for name, cell, _ in cells]
    hold_total = sum(step for (name, cell, step), hold in zip(cells, is_hold) if hold)
    repair_delay = sum(step for name, cell, step in cells if HOLD_CELL.match(cell) and not name.startswith("hold"))

    # the front: buffers, inverters and hold buffers straight after the start, up to the first other gate
    front_hold = 0.0
    front_repair_hold = 0.0
    front_names = []
    first = 1 if not start_port and cells and cells[0][0] == start["instance"] else 0
    for (name, cell, step), hold in list(zip(cells, is_hold))[first:]:
        if not PLAIN.match(cell):
            break
        if hold:
            front_hold += step
            if name.startswith("hold"):
                front_repair_hold += step
            front_names.append(f"{name} ({cell}, {step:.1f})")

    launch = check["source_clock_path"][-1]["arrival"] * PS if check.get("source_clock_path") else None
    capture = check["target_clock_path"][-1]["arrival"] * PS if check.get("target_clock_path") else None

    member = set()
    if end_sram or start_sram:
        member.add("a")
    if start_port:
        member.add("b")
    if SELECT.match(instance_of(start_pin)) or SELECT.match(instance_of(end_pin)):
        member.add("c")
    if (start_sram and POOL_MACRO.match(start["instance"])) or instance_of(end_pin).startswith("u_reversal."):
        member.add("d")
    if end_port:
        member.add("e")
    if front_hold > 0:
        member.add("f")
    if not member:
        member.add("g")
    return {
        "start": start_pin, "end": end_pin, "slack": check["slack"] * PS,
        "group": check.get("path_group", check.get("source_clock", "")),
        "launch": launch, "capture": capture, "cells": cell_total, "wire": wire, "hold": hold_total,
        "front_hold": front_hold, "front_names": front_names, "front_repair_hold": front_repair_hold,
        "repair_delay": repair_delay, "stages": len(cells), "member": member,
        "pair": f"{unit_of(start_pin)} -> {unit_of(end_pin)}",
        "sram_pin": re.sub(r"\[\d+\]$", "", (end_pin if end_sram else start_pin).rsplit("/", 1)[-1])
        if (end_sram or start_sram) else "",
    }


def load(path):
    with open(path) as handle:
        text = handle.read()
    return json.loads(text)["checks"] if text.strip() else []


def unique_by_end(paths):
    seen = {}
    for path in paths:
        if path["end"] not in seen or path["slack"] < seen[path["end"]]["slack"]:
            seen[path["end"]] = path
    return sorted(seen.values(), key=lambda path: path["slack"])


def table(title, paths):
    lines = [title, f"{'class':<3} {'ends':>6} {'worst (ps)':>11} {'TNS (ps)':>11}  description"]
    for key, text in CLASSES:
        members = [path for path in paths if key in path["member"]]
        if members:
            worst = min(path["slack"] for path in members)
            negative = sum(min(path["slack"], 0.0) for path in members)
            lines.append(f"{key:<3} {len(members):>6} {worst:>+11.1f} {negative:>11.1f}  {text}")
        else:
            lines.append(f"{key:<3} {0:>6} {'-':>11} {'-':>11}  {text}")
    for label, test in (("f1", lambda path: path["front_repair_hold"] > 0),
                        ("x", lambda path: path["repair_delay"] > 0)):
        members = [path for path in paths if test(path)]
        text = {"f1": "of f, front buffers inserted by hold repair (hold*)",
                "x": "any path with HB cells placed by setup or slew repair (rebuffer*, load_slew*)"}[label]
        if members:
            lines.append(f"{label:<3} {len(members):>6} {min(p['slack'] for p in members):>+11.1f} "
                         f"{sum(min(p['slack'], 0.0) for p in members):>11.1f}  {text}")
        else:
            lines.append(f"{label:<3} {0:>6} {'-':>11} {'-':>11}  {text}")
    overlap = Counter(len(path["member"]) for path in paths)
    lines.append(f"paths {len(paths)}; in one class {overlap.get(1, 0)}, in two {overlap.get(2, 0)}, "
                 f"in three or more {sum(v for k, v in overlap.items() if k >= 3)}")
    return lines


def detail(path):
    clock = ""
    if path["launch"] is not None or path["capture"] is not None:
        launch = f"{path['launch']:.1f}" if path["launch"] is not None else "port"
        capture = f"{path['capture']:.1f}" if path["capture"] is not None else "port"
        clock = f"clock at launch {launch} ps, at capture {capture} ps; "
    text = (f"  {path['slack']:+.1f} ps  {path['start']} -> {path['end']}\n"
            f"    {clock}{path['stages']} cells {path['cells']:.1f} ps, wires {path['wire']:.1f} ps, "
            f"HB cells {path['hold']:.1f} ps (front {path['front_hold']:.1f} ps, placed by setup or slew repair "
            f"{path['repair_delay']:.1f} ps)")
    if path["front_names"]:
        text += "\n    front: " + ", ".join(path["front_names"])
    return text


def main(prefix, worst_count=200):
    failing = unique_by_end([analyse(check) for check in load(prefix + ".failing.json")])
    every = unique_by_end([analyse(check) for check in load(prefix + ".worst.json")])
    worst = every[:worst_count]
    out = []
    out += table(f"ENDPOINTS BELOW 0 ({len(failing)})", failing)
    out.append("")
    out += table(f"WORST {len(worst)} ENDPOINTS (one path each, all path groups)", worst)
    for name, paths in (("below 0", failing), (f"worst {len(worst)}", worst)):
        out.append("")
        out.append(f"WORST PATH OF EACH CLASS, {name}")
        for key, text in CLASSES:
            members = [path for path in paths if key in path["member"]]
            if members:
                out.append(f"({key}) {text}: {len(members)} ends")
                out.append(detail(members[0]))
        out.append("")
        out.append(f"UNITS, START -> END, {name}")
        pairs = defaultdict(list)
        for path in paths:
            pairs[path["pair"]].append(path["slack"])
        for pair, slacks in sorted(pairs.items(), key=lambda item: min(item[1])):
            out.append(f"  {pair:<40} {len(slacks):>6} ends, worst {min(slacks):+.1f} ps, "
                       f"sum below 0 {sum(min(s, 0) for s in slacks):.1f} ps")
        out.append("")
        out.append(f"SRAM PINS, {name}")
        pins = defaultdict(list)
        for path in paths:
            if "a" in path["member"]:
                pins[path["sram_pin"]].append(path["slack"])
        for pin, slacks in sorted(pins.items(), key=lambda item: min(item[1])):
            out.append(f"  {pin:<12} {len(slacks):>6} ends, worst {min(slacks):+.1f} ps")
        out.append("")
        out.append(f"OTHER (g), BY UNITS, {name}")
        pairs = defaultdict(list)
        for path in paths:
            if path["member"] == {"g"}:
                pairs[path["pair"]].append(path["slack"])
        for pair, slacks in sorted(pairs.items(), key=lambda item: min(item[1])):
            out.append(f"  {pair:<40} {len(slacks):>6} ends, worst {min(slacks):+.1f} ps")
    out.append("")
    out.append(f"WORST 25 ENDPOINTS")
    for path in every[:25]:
        out.append(detail(path) + f"\n    classes {''.join(sorted(path['member']))}")
    print("\n".join(out))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 200)
