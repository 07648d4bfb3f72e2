import re
import sys

# A metal-only change builds a new register from a spare flop, whose instance keeps its spare name. The ECO
# names the flop's output net after the RTL register, and this copy of the netlist gives the instance the name
# that synthesis of the patched RTL gives that register, so that equivalence pairs the two by name as it pairs
# every other register.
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
for instance, register in renames.items():
    names = set(re.findall(r"^\s*\S+\s+\\(" + re.escape(register) + r"\$\S+)\s*\(", synthesized, re.MULTILINE))
    if len(names) != 1:
        sys.exit(f"eco_register_names: register {register} has {len(names)} instances in {synthesized_path}")
    synthesized_name = names.pop()
    pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(instance) + r"(\s*\()", re.MULTILINE)
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + synthesized_name + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"eco_register_names: {instance} is instantiated {count} times in {netlist_path}")
    print(f"eco_register_names: {instance} stands for register {register}, named {synthesized_name}")
open(out_path, "w").write(text)
