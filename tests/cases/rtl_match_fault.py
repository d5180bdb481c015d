# Fault that rtl_match must report: in a copy of the netlist, the gate that drives only the D pin
# of one policer or reorder register has its A1 and B1 inputs swapped, which changes that
# register's next state.
# Usage: python3 tests/cases/rtl_match_fault.py NETLIST FAULTY_NETLIST
import re
import sys
from collections import Counter

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance_pattern = re.compile(r"^  (sky130_fd_sc_hd__\w+) (\\\S+ |\S+) +\((.*?)\);$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")

drivers = {}
flops = []
loads = Counter()
for instance in instance_pattern.finditer(text):
    cell = instance.group(1)
    pins = dict(pin_pattern.findall(instance.group(3)))
    for name, net in pins.items():
        if name not in ("Y", "Q", "Q_N", "X"):
            loads[net.strip()] += 1
    if re.match(r"sky130_fd_sc_hd__(o21ai|a21oi)_", cell) and pins.get("A1") != pins.get("B1"):
        drivers[pins["Y"].strip()] = instance
    if re.match(r"sky130_fd_sc_hd__df[rx]tp_", cell):
        flops.append((instance, pins))

# First such register by output name, so that exactly one point differs
chosen = []
for flop, pins in flops:
    data, output = pins["D"].strip(), pins["Q"].strip().lstrip("\\")
    if data in drivers and loads[data] == 1 and re.match(r"u_(policer|reorder)\.", output):
        chosen.append((output, flop, drivers[data]))
if not chosen:
    sys.exit("rtl_match_fault: no policer or reorder register is fed only by an o21ai or a21oi gate")
output, flop, gate = sorted(chosen, key=lambda item: item[0])[0]

start, end = gate.span()
block = text[start:end]
pins = dict(pin_pattern.findall(gate.group(3)))
swapped = block.replace(f".A1({pins['A1']})", ".A1(@B1@)").replace(f".B1({pins['B1']})", f".B1({pins['A1']})")
swapped = swapped.replace(".A1(@B1@)", f".A1({pins['B1']})")
if swapped == block:
    sys.exit("rtl_match_fault: the pin swap changed nothing")
open(target, "w").write(text[:start] + swapped + text[end:])
print(f"rtl_match_fault: A1 and B1 swapped on {gate.group(2).strip()} ({gate.group(1)}), "
      f"which drives D of {flop.group(2).strip()}")
print(f"rtl_match_fault: register {output}")
