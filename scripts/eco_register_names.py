import re
import sys

# A metal-only change builds a new register from a spare flop, whose instance keeps its spare name. The kit's
# scan flop has only an inverted output, so the flop stores the register's complement and its QN net, which
# bears the RTL register's name, carries the register itself. This copy of the netlist gives the instance the
# name that synthesis of the patched RTL gives the register, and restores the register's polarity with an
# inverter on its data pin and one on its output, so that equivalence pairs the two by name as it pairs every
# other register. The copy is the layout's netlist with the same function at every port.
if len(sys.argv) != 5:
    sys.exit("usage: eco_register_names.py SPARES_USED SYNTHESIZED NETLIST OUT")
spares_path, synthesized_path, netlist_path, out_path = sys.argv[1:]
synthesized = open(synthesized_path).read()

renames = {}
for line in open(spares_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 5:
        sys.exit(f"eco_register_names: unparsed line in {spares_path}: {line.strip()}")
    kit, role, instance, pin, net = words
    if role.startswith("flop") and pin == "QN":
        if net == "-" or net.startswith("eco_") or net.startswith("spare_"):
            sys.exit(f"eco_register_names: used flop {instance} has no register name on its output ({net})")
        renames[instance] = net
if not renames:
    sys.exit(f"eco_register_names: no used spare flop in {spares_path}")

text = open(netlist_path).read()


def spaced(net):
    # An escaped identifier ends at white space.
    return net + " " if net.startswith("\\") else net


inverter = re.search(r"^\s*(INVx1_\S+)\s", text, re.MULTILINE)
if not inverter:
    sys.exit(f"eco_register_names: no INVx1 cell in {netlist_path} to name for the polarity")
inverter = inverter.group(1)
for index, (instance, register) in enumerate(renames.items()):
    names = set(re.findall(r"^\s*\S+\s+\\(" + re.escape(register) + r"\$\S+)\s*\(", synthesized, re.MULTILINE))
    if len(names) != 1:
        sys.exit(f"eco_register_names: register {register} has {len(names)} instances in {synthesized_path}")
    synthesized_name = names.pop()
    pattern = re.compile(r"^(\s*)(\S+)\s+" + re.escape(instance) + r"\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"eco_register_names: {instance} is instantiated {len(found)} times in {netlist_path}")
    indent, master, body = found[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*(?:,|$))", body, re.DOTALL))
    if "QN" not in pins or "D" not in pins:
        sys.exit(f"eco_register_names: {instance} has no QN or D connection in {netlist_path}")
    data = pins["D"]
    output = pins["QN"]
    data_n = f"eco_equiv_{index}_data_n"
    state_n = f"eco_equiv_{index}_state_n"
    pins["D"] = data_n
    pins["QN"] = state_n
    connections = ", ".join(f".{pin}({spaced(net)})" for pin, net in pins.items())
    replacement = (f"{indent}wire {data_n};\n"
                   f"{indent}wire {state_n};\n"
                   f"{indent}{inverter} eco_equiv_{index}_data (.A({spaced(data)}), .Y({data_n}));\n"
                   f"{indent}{master} \\{synthesized_name} ({connections});\n"
                   f"{indent}{inverter} eco_equiv_{index}_output (.A({state_n}), .Y({spaced(output)}));")
    text = pattern.sub(lambda match: replacement, text)
    print(f"eco_register_names: {instance} stands for register {register}, named {synthesized_name}, "
          f"its stored complement turned back by two inverters")
open(out_path, "w").write(text)
