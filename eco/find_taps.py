#!/usr/bin/env python3
"""Find the nets of a routed database that the overrun change taps, by their logic function."""
import argparse
import gzip
import re
import sys

# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end(): pin.end() + 4000]
                nxt = re.search(r"\n\s*pin\s*\(", pin_body)
                if nxt:
                    pin_body = pin_body[: nxt.start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or "clock_gating" in body
            cells[name] = (pins, sequential)
    return cells


# DEF CONNECTIVITY
def read_def(path):
    components = {}
    nets = {}
    with open(path) as handle:
        section = None
        statement = []
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            if section == "components":
                fields = text.split()
                components[fields[1]] = fields[2]
            else:
                head = text.split("+", 1)[0]
                fields = head.split()
                name = fields[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = pins
    return components, nets


# BOOLEAN EVALUATION
def tokenize(expression):
    return re.findall(r"[A-Za-z_]\w*|[!'()*+^&|]|\d", expression)


def evaluate(expression, values, ones):
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ones ^ primary()
        if token == "(":
            value = disjunction()
            take()
        elif token == "1":
            value = ones
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = ones ^ value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    return disjunction()


class Netlist:
    def __init__(self, components, nets, cells):
        self.components = components
        self.nets = nets
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    continue
                master = components.get(instance)
                direction = cells.get(master, ({}, False))[0].get(pin, ("", None))[0]
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_source(self, net):
        if net not in self.driver:
            return True
        instance, pin = self.driver[net]
        master = self.components[instance]
        pins, sequential = self.cells.get(master, ({}, True))
        return sequential or pins.get(pin, ("", None))[1] is None

    def support(self, net, memo, limit=40):
        if net in memo:
            return memo[net]
        memo[net] = None
        if self.is_source(net):
            result = frozenset([net])
        else:
            instance, pin = self.driver[net]
            pins = self.cells[self.components[instance]][0]
            result = frozenset()
            for input_pin in re.findall(r"[A-Za-z_]\w*", pins[pin][1]):
                sub = self.support(self.pin_net.get((instance, input_pin)), memo, limit)
                if sub is None:
                    result = None
                    break
                result = result | sub
                if len(result) > limit:
                    result = None
                    break
        memo[net] = result
        return result

    def value(self, net, sources, ones, memo):
        if net in memo:
            return memo[net]
        if net in sources:
            result = sources[net]
        elif self.is_source(net):
            raise KeyError(net)
        else:
            instance, pin = self.driver[net]
            pins = self.cells[self.components[instance]][0]
            expression = pins[pin][1]
            values = {}
            for input_pin in set(re.findall(r"[A-Za-z_]\w*", expression)):
                values[input_pin] = self.value(self.pin_net[(instance, input_pin)], sources, ones, memo)
            result = evaluate(expression, values, ones)
        memo[net] = result
        return result


# THE CHANGE'S TAPS
# Each tap is a net of the base whose function, over the ring node's registers and ports, equals the term that
# the change needs. A register's variable is its stored value, the complement of its QN pin.
REGISTERS = ["u_ring.command_address[%d]" % bit for bit in range(8)] + [
    "u_ring.busy", "u_ring.command_open", "u_ring.command_here", "u_ring.command_write", "u_ring.idle_before",
    "u_ring_reset.rst"]
PORTS = ["ring_in_valid", "ring_in_data[3]"]


def register_instance(components, name):
    found = [instance for instance in components if instance.split("$")[0] == name]
    if len(found) != 1:
        sys.exit("FAIL: register %s has %d instances in the base" % (name, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.libs)
    components, nets = read_def(arguments.def_file)
    netlist = Netlist(components, nets, cells)

    # VARIABLES
    names = REGISTERS + PORTS
    count = len(names)
    ones = (1 << (1 << count)) - 1
    variable = {}
    for index, name in enumerate(names):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, 1 << count, 1 << (index + 1)):
            pattern |= block << start
        variable[name] = pattern
    sources = {}
    anchor = {}
    for name in REGISTERS:
        instance = register_instance(components, name)
        net = netlist.pin_net.get((instance, "QN"))
        if net is None:
            sys.exit("FAIL: register %s has no QN net" % name)
        sources[net] = ones ^ variable[name]
        anchor[name] = instance
    for name in PORTS:
        if name not in nets:
            sys.exit("FAIL: port net %s is missing" % name)
        sources[name] = variable[name]

    # TERMS
    def inverted(value):
        return ones ^ value

    address = [variable["u_ring.command_address[%d]" % bit] for bit in range(8)]

    def address_bits(value, low, high):
        result = ones
        for bit in range(low, high + 1):
            result &= address[bit] if (value >> (bit - low)) & 1 else inverted(address[bit])
        return result

    not_reset = inverted(variable["u_ring_reset.rst"])
    take_data = variable["ring_in_valid"] & variable["u_ring.command_open"] & not_reset
    here = take_data & variable["u_ring.command_here"]
    write_access = here & variable["u_ring.command_write"]
    read_access = here & inverted(variable["u_ring.command_write"])
    terms = [
        ("write_access", write_access, "a write performed at this node"),
        ("read_select", read_access & inverted(variable["u_ring.idle_before"]),
         "a read performed at this node and not taken as a command, the read data select"),
        ("busy", variable["u_ring.busy"], "busy"),
        ("not_data_range", inverted(address_bits(1, 4, 7)), "address not 0x10 to 0x1F"),
        ("low_range", address_bits(0, 4, 7), "address 0x00 to 0x0F"),
        ("low_nibble_2", address_bits(2, 0, 3), "address bits 3:0 are 2"),
        ("low_nibble_3", address_bits(3, 0, 3), "address bits 3:0 are 3"),
        ("low_nibble_4", address_bits(4, 0, 3), "address bits 3:0 are 4"),
        ("address_status", address_bits(5, 0, 7), "address 0x05 (STATUS)"),
        ("not_reset", not_reset, "the ring node out of reset"),
        ("data_3", variable["ring_in_data[3]"], "ring_in_data[3] behind its input buffer"),
    ]

    # CANDIDATES
    # Every net within eight cells of the variables whose whole support lies among them.
    front = set(sources)
    seen = set(front)
    for _ in range(8):
        following = set()
        for net in front:
            for instance, pin in netlist.loads.get(net, []):
                pins, sequential = cells.get(components[instance], ({}, True))
                if sequential:
                    continue
                for output, (direction, _) in pins.items():
                    out_net = netlist.pin_net.get((instance, output))
                    if direction == "output" and out_net and out_net not in seen:
                        seen.add(out_net)
                        following.add(out_net)
        front = following
    support_memo = {}
    value_memo = {}
    candidates = []
    for net in sorted(seen):
        if net in sources:
            candidates.append(net)
            continue
        support = netlist.support(net, support_memo)
        if support is not None and support <= set(sources):
            candidates.append(net)

    # POLARITY
    # The next state of command_open is take_command, which confirms the stored values of idle_before and rst.
    instance = anchor["u_ring.command_open"]
    take_command = variable["ring_in_valid"] & variable["u_ring.idle_before"] & not_reset
    d_net = netlist.pin_net.get((instance, "D"))
    if netlist.support(d_net, support_memo) is None or \
            netlist.value(d_net, sources, ones, value_memo) != take_command:
        sys.exit("FAIL: command_open's D pin is not take_command; the register variables are wrong")

    # DISTANCE TO THE RING NODE
    places = {}
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    centre = places[anchor["u_ring.busy"]]

    def distance(net):
        if net in netlist.driver:
            x, y = places.get(netlist.driver[net][0], centre)
            return abs(x - centre[0]) + abs(y - centre[1])
        return 0

    # MATCHES
    lines = ["# Taps of the overrun change in %s, found by function; written by eco/find_taps.py" % arguments.def_file]
    failures = []
    for name, function, meaning in terms:
        matches = []
        for net in candidates:
            if name == "data_3" and net == "ring_in_data[3]":
                continue
            if netlist.value(net, sources, ones, value_memo) == function:
                matches.append(net)
        if not matches:
            failures.append(name)
            continue
        matches.sort(key=lambda net: (distance(net), net))
        net = matches[0]
        driver = "%s/%s" % netlist.driver[net] if net in netlist.driver else "port"
        lines.append("tap %-16s %-14s # %s; driver %s; %d candidates" % (name, net, meaning, driver, len(matches)))

    # STRUCTURAL TAPS
    for name, register, pin in [("read_data_3", "u_ring.ring_out_data[3]", "D"),
                                ("overrun_clock", "u_ring.busy", "CLK"),
                                ("scan_enable", "u_ring.busy", "SE")]:
        instance = register_instance(components, register)
        net = netlist.pin_net.get((instance, pin))
        if net is None:
            failures.append(name)
            continue
        lines.append("tap %-16s %-14s # %s/%s" % (name, net, instance, pin))
    lines.append("register ring_out_data_3 %s" % register_instance(components, "u_ring.ring_out_data[3]"))
    lines.append("register busy %s" % anchor["u_ring.busy"])

    if failures:
        for name in failures:
            print("FAIL: no net of the base has the function of tap %s" % name)
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("PASS: %d taps found" % (len(lines) - 3))


if __name__ == "__main__":
    main()
