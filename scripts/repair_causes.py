import collections
import re
import sys

# Setup repair and hold buffers of a routed DEF, each traced to the net that synthesis made and grouped by
# the unit of its driver, the plan region it sits in, and what the net asks for (fanout or distance).

PLAN_WIDTH, PLAN_HEIGHT = 370.0, 185.0
PLAN_REGIONS = {
    "ingress": (0, 0, 35, 185),
    "action_table": (35, 9, 56, 176),
    "control": (56, 92.5, 150, 185),
    "pool": (150, 92.5, 345, 185),
    "fifo": (60, 0, 255, 92.5),
    "egress": (340, 0, 370, 185),
}
UNITS = ("u_ingress", "u_lookup", "u_pool", "u_reversal", "u_header", "u_header_queue", "u_fifo", "u_insertion",
         "u_egress", "u_ring", "u_access", "u_counters", "u_core_reset", "u_ring_reset")
REPEATER = re.compile(r"^(rebuffer|hold|input|output|load_slew|wire|split)\d+$")
FANOUT_LIMIT = 16
DISTANCE_LIMIT = 60.0

if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["setup"], ["electrical"]):
    sys.exit("usage: repair_causes.py DEF [setup|electrical]")

component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
cells = {}
nets = {}
section = None
scale = None
die = None
with open(sys.argv[1]) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = (int(words[6]) / scale, int(words[7]) / scale)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = component_line.match(line)
            if not match:
                sys.exit(f"repair_causes: unparsed component: {line.strip()}")
            name, master, x, y = match.groups()
            cells[name] = (master, int(x) / scale, int(y) / scale)
        elif section == "NETS":
            if words[0] == "-":
                current = words[1]
                nets[current] = []
                open_net = True
            if open_net:
                nets[current].extend(connection.findall(line.split("+")[0]))
                open_net = "+" not in line and ";" not in line
if not cells or not nets or die is None:
    sys.exit("repair_causes: no components, nets or die area in the DEF")

# DRIVERS AND LOADS
# Repeaters have pins A and Y, every kit cell drives from Y, QN, GCLK or CON/SN, and the SRAMs from rd_out.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
driver_of = {}
loads_of = collections.defaultdict(list)
net_of_pin = {}
for net, pins in nets.items():
    for inst, pin in pins:
        net_of_pin[(inst, pin)] = net
        if inst == "PIN":
            continue
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            driver_of[net] = inst
        else:
            loads_of[net].append((inst, pin))


def is_repeater(inst):
    return bool(REPEATER.match(inst))


def root_net(inst):
    # Up through repeaters to the net that the first non-repeater (or a port) drives.
    net = net_of_pin.get((inst, "A"))
    while net is not None and net in driver_of and is_repeater(driver_of[net]):
        net = net_of_pin.get((driver_of[net], "A"))
    return net


def sinks(net, seen=None):
    # Pins at the far side of every repeater behind a net.
    found = []
    for inst, pin in loads_of.get(net, []):
        if is_repeater(inst):
            found.extend(sinks(net_of_pin.get((inst, "Y"))))
        else:
            found.append((inst, pin))
    return found


def unit_of_name(name):
    prefix = name.lstrip("\\").split(".")[0]
    return prefix if prefix in UNITS else None


def region_of(x, y):
    px, py = x * PLAN_WIDTH / die[0], y * PLAN_HEIGHT / die[1]
    for region, (x0, y0, x1, y1) in PLAN_REGIONS.items():
        if x0 <= px < x1 and y0 <= py < y1:
            return region
    return "other"


def driver_unit(net):
    # A named register or SRAM drives it, else the unit that most of its sinks belong to.
    driver = driver_of.get(net)
    if driver is None:
        return "port"
    unit = unit_of_name(driver)
    if unit:
        return unit
    votes = collections.Counter(unit_of_name(inst) for inst, _ in sinks(net) if unit_of_name(inst))
    return votes.most_common(1)[0][0] if votes else "logic"


def span(net):
    points = [cells[inst][1:] for inst, _ in sinks(net) if inst in cells]
    driver = driver_of.get(net)
    if driver in cells:
        points.append(cells[driver][1:])
    if len(points) < 2:
        return 0.0
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# REPAIR BUFFERS
# Setup repair names its buffers rebuffer, electrical repair load_slew and wire.
kind = sys.argv[2] if len(sys.argv) > 2 else "setup"
prefixes = {"setup": ("rebuffer",), "electrical": ("load_slew", "wire")}[kind]
by_root = collections.defaultdict(list)
for inst in cells:
    if inst.startswith(prefixes) and REPEATER.match(inst):
        by_root[root_net(inst)].append(inst)
total = sum(len(v) for v in by_root.values())
print(f"{kind} repair buffers: {total} on {len(by_root)} nets")
causes = collections.Counter()
by_unit = collections.Counter()
by_region = collections.Counter()
by_sink = collections.Counter()
rows = []
for net, buffers in by_root.items():
    fanout = len(sinks(net))
    distance = span(net)
    cause = "fanout" if fanout > FANOUT_LIMIT else "distance" if distance > DISTANCE_LIMIT else "local"
    causes[cause] += len(buffers)
    by_unit[driver_unit(net)] += len(buffers)
    for inst in buffers:
        by_region[region_of(*cells[inst][1:])] += 1
    sink_units = collections.Counter(unit_of_name(inst) or ("SRAM" if "u_macro" in inst else "logic")
                                     for inst, _ in sinks(net))
    by_sink[sink_units.most_common(1)[0][0] if sink_units else "none"] += len(buffers)
    rows.append((len(buffers), fanout, distance, driver_unit(net), net))
print(f"by cause (fanout over {FANOUT_LIMIT} sinks, else a span over {DISTANCE_LIMIT:.0f} um, else local):")
for cause, count in causes.most_common():
    print(f"  {cause:10s} {count:6d}")
print("by the unit of the driver:")
for unit, count in by_unit.most_common():
    print(f"  {unit:16s} {count:6d}")
print("by the unit of most sinks:")
for unit, count in by_sink.most_common():
    print(f"  {unit:16s} {count:6d}")
print("by plan region of the buffer:")
for region, count in by_region.most_common():
    print(f"  {region:16s} {count:6d}")
histogram = collections.Counter(min(fanout, 64) // 8 * 8 for _, fanout, _, _, _ in rows for _ in range(1))
print("nets by fanout (sinks, buckets of 8; 64 stands for 64 and more), with their buffers:")
buffers_by_bucket = collections.Counter()
for count, fanout, _, _, _ in rows:
    buffers_by_bucket[min(fanout, 64) // 8 * 8] += count
for bucket in sorted(histogram):
    print(f"  {bucket:3d}+ nets {histogram[bucket]:5d} buffers {buffers_by_bucket[bucket]:6d}")
print("nets with the most buffers:")
for count, fanout, distance, unit, net in sorted(rows, reverse=True)[:25]:
    print(f"  {count:4d} buffers, {fanout:4d} sinks, span {distance:6.1f} um, {unit:14s} {net}")

# HOLD BUFFERS
# Each hold buffer chain is named by the pin at its end.
hold_ends = collections.Counter()
hold_units = collections.Counter()
for inst in cells:
    if not inst.startswith("hold"):
        continue
    for end, pin in sinks(net_of_pin.get((inst, "Y"))):
        master = cells.get(end, ("",))[0]
        if "u_macro" in end:
            kind = "SRAM " + re.sub(r"\[\d+\]$", "", pin)
        elif pin == "SI":
            kind = "scan SI"
        elif pin == "D":
            kind = "flop D"
        elif master.startswith("ICG"):
            kind = "clock gate " + pin
        else:
            kind = "other " + pin
        hold_ends[kind] += 1
        hold_units[(kind.split()[0], unit_of_name(end) or "other")] += 1
        break
print(f"hold buffers by the first pin behind them: {sum(hold_ends.values())}")
for kind, count in hold_ends.most_common():
    print(f"  {kind:24s} {count:6d}")
print("hold buffers by endpoint kind and unit:")
for (kind, unit), count in sorted(hold_units.items(), key=lambda item: -item[1]):
    print(f"  {kind:6s} {unit:16s} {count:6d}")
