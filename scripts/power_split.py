#!/usr/bin/env python3
"""Split sign-off's workload power by instance class and threshold voltage."""
import argparse
import csv
import sys

CLASSES = ("SRAM", "clock tree", "registers", "other logic", "spare cells")


def instance_class(name, cell):
    if name.startswith("spare_k"):
        return "spare cells"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("ICG") or name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "other logic"


def flavour(cell):
    if cell.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if cell.endswith("_ASAP7_75t_L"):
        return "LVT"
    if cell.endswith("_ASAP7_75t_R"):
        return "RVT"
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    arguments = parser.parse_args()

    totals = {}
    leakage = {}
    by_flavour = {}
    count = 0
    with open(arguments.instances) as table:
        rows = csv.DictReader(table, delimiter="\t")
        for field in ("instance", "cell", "leakage_w", "total_w"):
            if field not in (rows.fieldnames or []):
                raise SystemExit(f"{arguments.instances}: no column {field}")
        for row in rows:
            kind = instance_class(row["instance"], row["cell"])
            total = float(row["total_w"]) * 1e3
            leak = float(row["leakage_w"]) * 1e3
            totals[kind] = totals.get(kind, 0.0) + total
            leakage[kind] = leakage.get(kind, 0.0) + leak
            vt = flavour(row["cell"])
            by_flavour[vt] = by_flavour.get(vt, 0.0) + leak
            count += 1
    if not count:
        raise SystemExit(f"{arguments.instances}: no instances")

    print(f"{count} instances, power in mW")
    print("class\ttotal\tleakage")
    for kind in CLASSES:
        print(f"{kind}\t{totals.get(kind, 0.0):.3f}\t{leakage.get(kind, 0.0):.4f}")
    print(f"all\t{sum(totals.values()):.3f}\t{sum(leakage.values()):.4f}")
    print("leakage by threshold voltage: " + ", ".join(
        f"{vt} {value:.4f}" for vt, value in sorted(by_flavour.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
