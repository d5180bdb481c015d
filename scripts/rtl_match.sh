#!/bin/bash
# Usage: scripts/rtl_match.sh [NETLIST] [BUILD_DIR]
# Proves with Yosys that a synthesized netlist matches the RTL named by design.json.
set -euo pipefail
netlist="${1:-build/flow/synth/ring_switch.v}"
build="${2:-build/own/rtl_match}"
depth="${RTL_MATCH_DEPTH:-4}"
limit="${RTL_MATCH_SECONDS:-300}"

fail() { echo "rtl_match: FAIL, $*"; exit 1; }

for tool in yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
test -f "$netlist" || fail "$netlist is missing"
test -f design.json || fail "design.json is missing"
rm -rf "$build"
mkdir -p "$build"

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
    test -f "$file" || fail "$file is missing"
done

# CELL AND MACRO VIEWS
# Cell functions come from the kit's typical Liberty. The integrated clock gate has no function
# there and is kept as a box on both sides, as are the SRAMs, so their pins are compared.
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
macros="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib"
macro_libs="$macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
for lib in $cells $macro_libs; do
    test -f "$lib" || fail "$lib is missing"
done
read_macros="read_liberty -lib $(echo $macro_libs | sed 's/ / ; read_liberty -lib /')"
read_rtl="read_liberty -lib $cells ; $read_macros
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top $files
setattr -unset init
hierarchy -check -top $top"

# FSM ENCODINGS
# Synthesis recodes the state registers that its fsm pass extracts. The same pass on the RTL
# gives the map from each RTL state to its netlist code, and the proof then checks that map
# like any other correspondence.
cat > "$build/fsm.ys" <<EOF
$read_rtl
proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff
fsm -encfile $build/fsm_map.txt
EOF
timeout 300 yosys -q -l "$build/fsm.log" "$build/fsm.ys" > /dev/null 2>&1 \
    || { tail -20 "$build/fsm.log"; fail "FSM extraction did not run"; }
test -f "$build/fsm_map.txt" || : > "$build/fsm_map.txt"

# NETLIST COPY
# Each recoded state register is split into bits in the netlist, so its bits are gathered into
# one word of the RTL name and left out of the name matching.
python3 - "$netlist" "$build/fsm_map.txt" "$build/netlist.v" "$build/blacklist.txt" "$build/fsm_wires.txt" <<'EOF'
import re
import sys

source, map_file, target, blacklist, words = sys.argv[1:]
text = open(source).read()
if text.count("endmodule") != 1:
    sys.exit("rtl_match: FAIL, the netlist must hold exactly one module")

states = {}
name = None
for line in open(map_file):
    fields = line.split()
    if fields[:1] == [".fsm"]:
        name = fields[2]
        states[name] = None
    elif fields[:1] == [".map"]:
        states[name] = (len(fields[1]), len(fields[2]))

added = []
with open(blacklist, "w") as names, open(words, "w") as word_names:
    for name, (rtl_width, gate_width) in states.items():
        bits = [f"\\{name}[{index}] " for index in range(gate_width)]
        for bit in bits:
            if bit.strip() not in text:
                sys.exit(f"rtl_match: FAIL, recoded state bit {bit.strip()} is not in the netlist")
        added.append(f"  wire [{gate_width - 1}:0] \\{name} ;\n")
        added.append(f"  assign \\{name}  = {{ {', '.join(reversed(bits))} }};\n")
        for index in range(max(rtl_width, gate_width)):
            names.write(f"{name}[{index}]\n")
        word_names.write(f"{name} {rtl_width} {gate_width}\n")
open(target, "w").write(text.replace("endmodule", "".join(added) + "endmodule"))
EOF

word_select=""
while read -r name rtl_width gate_width; do
    echo "rtl_match: state register $name recoded from $rtl_width to $gate_width bits, matched through the RTL's encoding map"
    word_select="$word_select w:$name %d"
done < "$build/fsm_wires.txt"

# PROOF
# Both sides are flattened, memories become registers and asynchronous resets are made
# synchronous, which the SAT models need. Registers and ports pair by name bit by bit. Clock
# pins are not compared by this proof.
cat > "$build/prove.ys" <<EOF
$read_rtl
proc
flatten
memory -nomap
memory_map
opt_clean
async2sync
splitnets -ports w:* $word_select
rename $top gold
design -stash gold

read_liberty -ignore_miss_func $cells
read_liberty -lib -ignore_redef $cells
$read_macros
read_verilog $build/netlist.v
hierarchy -check -top $top
flatten
opt_clean
async2sync
splitnets -ports w:* $word_select
rename $top gate
design -copy-from gold -as gold gold

tee -o $build/pairs.log equiv_make -blacklist $build/blacklist.txt -encfile $build/fsm_map.txt gold gate equiv
hierarchy -top equiv
cd equiv
delete -input w:scan_en w:test_mode
connect -set scan_en 1'b0
connect -set test_mode 1'b0
cd ..
tee -o $build/status_start.log equiv_status
equiv_simple -seq 1
equiv_simple -seq $depth
tee -o $build/status_simple.log equiv_status
equiv_induct -seq $depth
tee -o $build/status.log equiv_status
EOF

start=$SECONDS
rc=0
timeout "$limit" yosys -l "$build/prove.log" "$build/prove.ys" > /dev/null 2>&1 || rc=$?
echo "rtl_match: proof ran $((SECONDS - start)) s"
if [ "$rc" -eq 124 ]; then
    fail "proof timed out after $limit s"
fi
if [ "$rc" -ne 0 ]; then
    grep -m5 "ERROR" "$build/prove.log" || tail -5 "$build/prove.log"
    fail "yosys stopped with status $rc"
fi

# RESULTS
python3 - "$netlist" "$build" <<'EOF'
import re
import sys

netlist, build = sys.argv[1:]
text = open(netlist).read()

def status(name):
    log = open(f"{build}/{name}").read()
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not found:
        found_all = re.search(r"Found (\d+) \$equiv cells", log)
        if not found_all:
            sys.exit(f"rtl_match: FAIL, no equivalence status in {name}")
        return int(found_all.group(1)), 0, []
    unproved = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", log)
    return int(found.group(1)) + int(found.group(2)), int(found.group(1)), unproved

# Register bits of the netlist, by their output net
flop = re.compile(r"^  (sky130_fd_sc_hd__(?:e?dfx|dfr|dfs)\w+) (\\\S+ |\S+) +\((.*?)\);$", re.M | re.S)
pin = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")
registers = {}
for instance in flop.finditer(text):
    pins = dict(pin.findall(instance.group(3)))
    registers[pins["Q"].strip().lstrip("\\")] = instance.group(2).strip()

pairs = open(f"{build}/pairs.log").read()
matched = set(re.findall(r"Presumably equivalent wires: \S+ \(.*?\), \S+ \(.*?\) -> (\S+)", pairs))
states = [line.split()[0] for line in open(f"{build}/fsm_wires.txt")]
paired = {q for q in registers if q in matched or any(q.startswith(f"{name}[") for name in states)}
unpaired = sorted(set(registers) - paired)

points, proved_start, _ = status("status_start.log")
_, proved_simple, _ = status("status_simple.log")
_, proved, unproved = status("status.log")
unproved_nets = {gold.lstrip("\\")[:-5] for gold, gate in unproved if gold.endswith("_gold")}
registers_unproved = sorted(q for q in paired if q in unproved_nets)

print(f"rtl_match: netlist registers {len(registers)}, paired with the RTL by name {len(paired)}, unpaired {len(unpaired)}")
for q in unpaired[:10]:
    print(f"rtl_match: unpaired register {registers[q]} (output {q})")
print(f"rtl_match: equivalence points {points}, proved structurally {proved_start}, "
      f"by equiv_simple {proved_simple - proved_start}, by equiv_induct {proved - proved_simple}, unproved {points - proved}")
for gold, gate in unproved[:20]:
    print(f"rtl_match: unproved {gold[:-5] if gold.endswith('_gold') else gold}")
verdict = "PASS" if points > 0 and proved == points else "FAIL"
print(f"rtl_match: {verdict} registers paired {len(paired)}, proved {len(paired) - len(registers_unproved)}, "
      f"unproved {len(registers_unproved)}; points proved {proved} of {points}")
sys.exit(0 if verdict == "PASS" else 1)
EOF
