#!/usr/bin/env python3
"""Compare each port's slack under a hand-off SDC with its slack under the mode's own constraints."""
import argparse
import sys

# Each side of the written file is exact at the corner whose arrivals it took.
GATED = {"ss": "max", "ff": "min"}
SIDE_NAMES = {"max": "setup", "min": "hold"}


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            port, side, worst, credit_free = fields
            if side not in SIDE_NAMES:
                raise ValueError(f"{path}:{number}: unknown side {side!r}")
            slacks[(port, side)] = (float(worst), float(credit_free))
    if not slacks:
        raise ValueError(f"{path}: no port slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("tables", nargs="+", help="CORNER:OWN.tsv:WRITTEN.tsv for each corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = [f"mode {arguments.mode}: port slacks in ps under the written SDC against the mode's own constraints",
             "corner\tside\tport\town\town without credit\twritten\tdifference\tjudged"]
    summary = []
    for entry in arguments.tables:
        corner, own_path, written_path = entry.split(":")
        if corner not in GATED:
            raise SystemExit(f"unknown corner {corner}")
        own = read_slacks(own_path)
        written = read_slacks(written_path)
        for key in sorted(set(own) ^ set(written)):
            where = "own constraints" if key in own else "written file"
            failures.append(f"{corner} {SIDE_NAMES[key[1]]} of {key[0]} is timed only under the {where}")
        for side in ("max", "min"):
            keys = sorted(key for key in set(own) & set(written) if key[1] == side)
            gated = GATED[corner] == side
            worst = 0.0
            worst_port = "-"
            for key in keys:
                own_slack, credit_free = own[key]
                difference = written[key][0] - credit_free
                if abs(difference) >= abs(worst):
                    worst, worst_port = difference, key[0]
                lines.append(f"{corner}\t{SIDE_NAMES[side]}\t{key[0]}\t{own_slack:.3f}\t{credit_free:.3f}\t"
                             f"{written[key][0]:.3f}\t{difference:+.3f}\t{'yes' if gated else 'no'}")
                if gated and abs(difference) > arguments.tolerance:
                    failures.append(f"{corner} {SIDE_NAMES[side]} of {key[0]}: {written[key][0]:.3f} ps written, "
                                    f"{credit_free:.3f} ps own without credit")
            summary.append(f"{arguments.mode} {corner} {SIDE_NAMES[side]}: {len(keys)} ports, largest difference "
                           f"{worst:+.3f} ps at {worst_port}" + ("" if gated else ", not judged at this corner"))
    with open(arguments.report, "w") as report:
        report.write("\n".join(summary + [""] + lines) + "\n")
    print("\n".join(summary))
    if failures:
        print(f"FAIL: {len(failures)} port slacks differ by more than {arguments.tolerance} ps or are missing")
        print("\n".join(failures[:20]))
        return 1
    print(f"PASS: every judged port slack within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
