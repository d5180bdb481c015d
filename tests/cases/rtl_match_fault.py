# Fault that rtl_match must report: in a copy of the netlist, the gate that drives the D pin of
# one flop has its A1 and B1 inputs swapped, which changes that flop's next state.
# Usage: python3 tests/cases/rtl_match_fault.py NETLIST FAULTY_NETLIST
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance_pattern = re.compile(r"^  (sky130_fd_sc_hd__\w+) (\\\S+ |\S+) +\((.*?)\);$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")

drivers = {}
flops = []
for instance in instance_pattern.finditer(text):
    cell = instance.group(1)
    pins = dict(pin_pattern.findall(instance.group(3)))
    if re.match(r"sky130_fd_sc_hd__(o21ai|a21oi)_", cell) and pins.get("A1") != pins.get("B1"):
        drivers[pins["Y"]] = instance
    if re.match(r"sky130_fd_sc_hd__df[rx]tp_", cell):
        flops.append((instance, pins))

# The 100th flop whose D pin comes straight from such a gate
chosen = [(flop, drivers[pins["D"]]) for flop, pins in flops if pins["D"] in drivers]
if len(chosen) < 100:
    sys.exit(f"rtl_match_fault: only {len(chosen)} flops are fed by an o21ai or a21oi gate")
flop, gate = chosen[99]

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
