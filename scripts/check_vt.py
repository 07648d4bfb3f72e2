#!/usr/bin/env python3
"""Count standard-cell instances by threshold voltage in a DEF or netlist and hold SLVT to its share."""
import re
import sys

LIMIT_PCT = 25.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("check_vt: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main(path):
    text = open(path).read()
    masters = masters_from_def(text) if path.endswith(".def") else masters_from_verilog(text)
    counts = {"SL": 0, "L": 0, "R": 0}
    # Fillers, taps and decaps would dilute the share, so only logic cells count.
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"check_vt: no standard cells found in {path}")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total} LVT {counts['L']} RVT {counts['R']} SLVT {counts['SL']} slvt_pct {share:.1f} limit {LIMIT_PCT}")
    if share > LIMIT_PCT:
        print(f"check_vt: FAIL, SLVT share {share:.1f}% is above {LIMIT_PCT}%")
        return 1
    print("check_vt: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_vt.py DESIGN.def|NETLIST.v")
    sys.exit(main(sys.argv[1]))
