#!/bin/bash
# Usage: scripts/rtl_match.sh [NETLIST] [BUILD_DIR]
# Proves with Yosys that a synthesized netlist matches the RTL named by design.json.
set -euo pipefail
netlist="${1:-build/flow/synth/ring_switch.v}"
build="${2:-build/own/rtl_match}"
depth="${RTL_MATCH_DEPTH:-4}"
# The proof does not finish yet: on the synthesized netlist of commit 74d5cf6 the sweep and the
# first sequential pass took about 5 minutes, the second pass did not end within 15 on a loaded
# machine, and 246 points were left for induction at 2 to 3 s each. The limit stays at 5
# minutes, so the check fails by time-out until the proof is made cheaper.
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
#
# equiv_make cuts only the readers that use the matched name as the net's own name, so the
# netlist drops the names of the cell pins and each side keeps only the names both share.
# Otherwise a register read under another alias is not cut, and its old value stays free.
cat > "$build/prove.ys" <<EOF
$read_rtl
proc
flatten
memory -nomap
memory_map
opt_clean
async2sync
opt_expr
wreduce
alumacc
opt_clean
splitnets -ports w:* $word_select
select -write $build/gold_names.sel w:*
design -stash gold

read_liberty -ignore_miss_func $cells
read_liberty -lib -ignore_redef $cells
$read_macros
read_verilog $build/netlist.v
hierarchy -check -top $top
setattr -set cell_pin 1 sky130_fd_sc_hd__*/w:*
flatten
rename -hide $top/a:cell_pin
opt_clean
async2sync
splitnets -ports w:* $word_select
select -write $build/gate_names.sel w:*
select -read $build/gold_names.sel
select -set shared %
select -clear
rename -hide $top/w:* @shared %d
opt_clean
rename $top gate

design -copy-from gold -as $top $top
select -read $build/gate_names.sel
select -set shared %
select -clear
rename -hide $top/w:* @shared %d
opt_clean
rename $top gold

tee -o $build/pairs.log equiv_make -blacklist $build/blacklist.txt -encfile $build/fsm_map.txt gold gate equiv
hierarchy -top equiv
cd equiv
delete -input w:scan_en w:test_mode
connect -set scan_en 1'b0
connect -set test_mode 1'b0
opt_clean
tee -o $build/status_start.log equiv_status

# SWEEP
# ABC fraiging merges the gold and gate nodes it proves equal, and registers with equal
# inputs then merge. Plain SAT stalls on the policer's carry-save multiplier without it.
# The gold additions go through alumacc above, as in synthesis, because the scheduler's
# population counts only sweep when both sides hold the same adder trees.
techmap
opt_clean
abc -g AND -script +strash;fraig;map
opt_merge
opt_clean
tee -o $build/status_sweep.log equiv_status

equiv_simple -seq 1
tee -o $build/status_simple.log equiv_status

# Registers that synthesis merged with a twin are one cycle late on the RTL side, and the
# recoded state register needs its reachable codes. Induction runs on the unproven regions
# only, since the whole design makes every step far too slow. The clock gates and SRAMs have
# no SAT model there, and their outputs stay free.
equiv_simple -seq 2
cd equiv
equiv_mark
select -set unproved a:equiv_region=0 %n
equiv_induct -ignore-unknown-cells -seq $depth @unproved
cd ..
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
for log in pairs status_start status_sweep status_simple status; do
    test -f "$build/$log.log" || fail "the proof wrote no $log.log"
done
python3 - "$netlist" "$build" <<'EOF'
import re
import sys

netlist, build = sys.argv[1:]
text = open(netlist).read()

def status(name):
    log = open(f"{build}/{name}").read()
    found = re.search(r"Found (\d+) \$equiv cells", log)
    if not found:
        sys.exit(f"rtl_match: FAIL, no equivalence status in {name}")
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    unproved = re.findall(r"Unproven \$equiv \S+: (\S+(?: \[\d+\])?) (\S+(?: \[\d+\])?)", log)
    proved = int(counts.group(1)) if counts else int(found.group(1))
    return int(found.group(1)), proved, unproved

def point(signal):
    return re.sub(r"_gold( \[\d+\])?$", r"\1", signal.lstrip("\\"))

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
swept, proved_sweep, _ = status("status_sweep.log")
_, proved_simple, _ = status("status_simple.log")
final, proved, unproved = status("status.log")

print(f"rtl_match: netlist registers {len(registers)}, paired with the RTL by name {len(paired)}, unpaired {len(unpaired)}")
for q in unpaired[:10]:
    print(f"rtl_match: unpaired register {registers[q]} (output {q})")
print(f"rtl_match: equivalence points {points}, {final} after merging; proved structurally {proved_start}, "
      f"by the sweep {proved_sweep - proved_start - (points - swept)}, by equiv_simple {proved_simple - proved_sweep}, "
      f"by equiv_simple -seq 2 and equiv_induct {proved - proved_simple}, unproved {final - proved}")
for gold, gate in unproved[:20]:
    print(f"rtl_match: unproved {point(gold)} (netlist {gate.lstrip(chr(92))})")
verdict = "PASS" if final > 0 and proved == final else "FAIL"
print(f"rtl_match: {verdict} points proved {proved} of {final}")
sys.exit(0 if verdict == "PASS" else 1)
EOF
