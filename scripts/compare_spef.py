#!/usr/bin/env python3
"""Compare two SPEF files of one layout, net by net, in total capacitance and resistance."""
import argparse
import gzip
import sys

CAP_UNITS = {"PF": 1e3, "FF": 1.0}    # to fF
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}  # to ohm


def read_spef(path):
    """Returns {net name: (capacitance fF, resistance ohm)} and the design name."""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    cap_scale = 1e3
    res_scale = 1.0
    design = ""
    section = "header"
    net = None
    cap = 0.0
    res = 0.0
    with opener(path, "rt") as handle:
        for line in handle:
            if not line.startswith("*"):
                if section == "res" and line[:1].isdigit():
                    fields = line.split()
                    if len(fields) != 4:
                        raise ValueError(f"{path}: unread *RES line: {line.strip()}")
                    res += float(fields[3])
                elif section == "map" and line.strip():
                    raise ValueError(f"{path}: unread name map line: {line.strip()}")
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and keyword[1:].isdigit():
                names[keyword] = fields[1]
            elif keyword == "*DESIGN":
                design = fields[1].strip('"')
            elif keyword == "*C_UNIT":
                cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif keyword == "*R_UNIT":
                res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
            elif keyword == "*D_NET":
                if len(fields) != 3:
                    raise ValueError(f"{path}: unread *D_NET line: {line.strip()}")
                net = names.get(fields[1], fields[1])
                cap = float(fields[2]) * cap_scale
                res = 0.0
                section = "net"
            elif keyword == "*RES":
                section = "res"
            elif keyword in ("*CONN", "*CAP"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                if net is None:
                    raise ValueError(f"{path}: *END without *D_NET")
                if net in nets:
                    raise ValueError(f"{path}: net {net} twice")
                nets[net] = (cap, res * res_scale)
                net = None
                section = "between"
            elif section == "map":
                section = "header"
    if net is not None:
        raise ValueError(f"{path}: net {net} has no *END")
    return design, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.01, help="relative, default 0.01 (1%%)")
    parser.add_argument("--cap-floor", type=float, default=0.01, help="fF below which a difference is rounding")
    parser.add_argument("--res-floor", type=float, default=0.1, help="ohm below which a difference is rounding")
    parser.add_argument("--report", help="file for the full report; the summary goes to stdout too")
    parser.add_argument("--first-name", default="first")
    parser.add_argument("--second-name", default="second")
    parser.add_argument("--show", type=int, default=10, help="largest differences to list of each kind")
    args = parser.parse_args()

    design_a, nets_a = read_spef(args.first)
    design_b, nets_b = read_spef(args.second)
    lines = []
    faults = []
    lines.append(f"{args.first_name}: {args.first} ({design_a}, {len(nets_a)} nets)")
    lines.append(f"{args.second_name}: {args.second} ({design_b}, {len(nets_b)} nets)")
    if not nets_a or not nets_b:
        faults.append("a file has no net")
    if design_a != design_b:
        faults.append(f"designs differ: {design_a} and {design_b}")
    only_a = sorted(set(nets_a) - set(nets_b))
    only_b = sorted(set(nets_b) - set(nets_a))
    for name, only in ((args.first_name, only_a), (args.second_name, only_b)):
        if only:
            faults.append(f"{len(only)} nets only in {name}, such as {' '.join(only[:5])}")

    rows = []
    for net in sorted(set(nets_a) & set(nets_b)):
        cap_a, res_a = nets_a[net]
        cap_b, res_b = nets_b[net]
        cap_rel = abs(cap_a - cap_b) / max(cap_a, cap_b) if abs(cap_a - cap_b) > args.cap_floor else 0.0
        res_rel = abs(res_a - res_b) / max(res_a, res_b) if abs(res_a - res_b) > args.res_floor else 0.0
        rows.append((net, cap_a, cap_b, cap_rel, res_a, res_b, res_rel))

    total = {key: sum(values[index] for values in nets.values())
             for key, nets, index in (("cap_a", nets_a, 0), ("cap_b", nets_b, 0), ("res_a", nets_a, 1),
                                      ("res_b", nets_b, 1))}
    lines.append(f"nets compared: {len(rows)}, tolerance {100 * args.tolerance:g}% "
                 f"(differences under {args.cap_floor:g} fF or {args.res_floor:g} ohm count as equal)")
    lines.append(f"total capacitance: {total['cap_a']:.1f} fF and {total['cap_b']:.1f} fF")
    lines.append(f"total resistance: {total['res_a']:.1f} ohm and {total['res_b']:.1f} ohm")
    for label, index, unit in (("capacitance", 3, "fF"), ("resistance", 6, "ohm")):
        ordered = sorted(rows, key=lambda row: row[index], reverse=True)
        over = [row for row in ordered if row[index] > args.tolerance]
        exact = sum(1 for row in rows if row[index - 2] == row[index - 1])
        largest = ordered[0][index] if ordered else 0.0
        lines.append(f"{label}: {exact} nets equal, largest difference {100 * largest:.3f}%, "
                     f"{len(over)} nets over {100 * args.tolerance:g}%")
        for row in ordered[:args.show]:
            if row[index] == 0.0:
                break
            lines.append(f"  {row[0]}: {row[index - 2]:.4f} and {row[index - 1]:.4f} {unit} "
                         f"({100 * row[index]:.3f}%)")
        if over:
            faults.append(f"{len(over)} nets differ in {label} by more than {100 * args.tolerance:g}%")

    if faults:
        lines.append(f"FAIL: {len(faults)} faults")
        lines.extend(f"  {fault}" for fault in faults)
    else:
        lines.append("PASS: every net within the tolerance in both files")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
