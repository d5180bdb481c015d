#!/bin/bash
# Usage: scripts/rtl_match.sh [NETLIST] [BUILD_DIR]
# Proves with Yosys that a synthesized netlist matches the RTL named by design.json.
set -euo pipefail
netlist="${1:-build/flow/synth/ring_switch.v}"
build="${2:-build/own/rtl_match}"
depth="${RTL_MATCH_DEPTH:-4}"
jobs="${RTL_MATCH_JOBS:-8}"
# On the netlist synthesized from the RTL of commit 621bf37 the whole check ran 4 min 13 s with
# 8 processes, so the limit leaves room for a loaded machine.
limit="${RTL_MATCH_SECONDS:-900}"
deadline=$((SECONDS + limit))

fail() { echo "rtl_match: FAIL, $*"; exit 1; }

time_left() {
    left=$((deadline - SECONDS))
    [ "$left" -gt 0 ] || fail "proof timed out after $limit s"
}

yosys_status() {
    [ "$1" -ne 124 ] || fail "proof timed out after $limit s in $3"
    if [ "$1" -ne 0 ]; then
        grep -m5 "ERROR" "$2" || tail -5 "$2"
        fail "yosys stopped with status $1 in $3"
    fi
}

run_yosys() {
    time_left
    local rc=0
    timeout "$left" yosys -l "$2" "$1" > /dev/null 2>&1 || rc=$?
    yosys_status "$rc" "$2" "$(basename "$1")"
}

trap 'kill $(jobs -pr) 2> /dev/null || true' EXIT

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

# TWIN REGISTERS
# Synthesis keeps one flop for registers with the same next state and reset (a Gray pointer bit
# and its binary twin, for example), so the netlist has no name for the others. Left unpaired,
# such an RTL register runs free in the proof and every register that reads it stays unproven.
# The same merge on a bit-level copy of the RTL names the twins, and each missing twin name is
# then given to the netlist flop of its group. Every added name is one more proof obligation.
# The netlist may name that flop after another wire of the same signal (a port of the parent
# level, for example), so the copy after the merge is kept, and its wire aliases lead from the
# twins' names to the flop's.
cat > "$build/twins.ys" <<EOF
$read_rtl
proc
flatten
memory -nomap
memory_map
opt_clean
techmap
opt_expr
opt_dff
opt_expr
opt_clean
splitnets
rename -wire t:\$_*FF*
debug opt_merge
write_rtlil $build/twin_aliases.il
EOF
time_left
timeout "$left" yosys -l "$build/twins.log" "$build/twins.ys" > /dev/null 2>&1 &
twins=$!
run_yosys "$build/fsm.ys" "$build/fsm.log"
rc=0
wait "$twins" || rc=$?
yosys_status "$rc" "$build/twins.log" twins.ys
test -f "$build/fsm_map.txt" || : > "$build/fsm_map.txt"

# NETLIST COPY
# Each recoded state register is split into bits in the netlist, so its bits are gathered into
# one word of the RTL name and left out of the name matching.
test -f "$build/twin_aliases.il" || fail "twins.ys wrote no twin_aliases.il"
python3 - "$netlist" "$build/fsm_map.txt" "$build/twins.log" "$build/twins.txt" "$build/netlist.v" \
    "$build/blacklist.txt" "$build/fsm_wires.txt" "$build/twin_aliases.il" <<'EOF'
import re
import sys

source, map_file, twins_log, twins_file, target, blacklist, words, aliases_file = sys.argv[1:]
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

# Twin names missing in the netlist, on the flop of their group
parent = {}
def root(name):
    while parent.setdefault(name, name) != name:
        name = parent[name]
    return name
identical = r"Cell `\\([^$\s]+)\$_\w+_' is identical to cell `\\([^$\s]+)\$_\w+_'"
merged = re.findall(identical, open(twins_log).read())
for first, second in merged:
    parent[root(first)] = root(second)

flop = re.compile(r"^  sky130_fd_sc_hd__(?:e?dfx|dfr|dfs)\w+ \\(\S+?)(?:\$_\w+_)? +\((.*?)\);$", re.M | re.S)
pin = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")
outputs = {}
for instance in flop.finditer(text):
    output = dict(pin.findall(instance.group(2))).get("Q", "").strip()
    if output:
        outputs.setdefault(instance.group(1), output)
        outputs.setdefault(output.lstrip("\\"), output)
nets = set(re.findall(r"\\(\S+) ", text))
nets |= set(re.findall(r"^ *(?:wire|input|output|inout) +(?:\[[^]]*\] +)?(\w+) *;", text, re.M))
groups = {}
for name in parent:
    groups.setdefault(root(name), []).append(name)

# Wire aliases of the RTL copy after the merge: module-level connections of single-bit wires,
# alone or in concatenations of equal length. A connection with a bit select or a constant is
# left out, which can only leave a twin unnamed.
alias = {}
def alias_root(name):
    while alias.setdefault(name, name) != name:
        name = alias[name]
    return name
def side(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    tokens = text.split()
    if all(token.startswith("\\") for token in tokens):
        return [token[1:] for token in tokens]
    return None
connection = re.compile(r"^  connect (\{[^}]*\}|\S+) (\{[^}]*\}|\S+)$")
for line in open(aliases_file):
    found = connection.match(line)
    if found:
        left, right = side(found.group(1)), side(found.group(2))
        if left and right and len(left) == len(right):
            for first, second in zip(left, right):
                alias[alias_root(first)] = alias_root(second)
classes = {}
for name in alias:
    classes.setdefault(alias_root(name), []).append(name)

named = 0
via_alias = 0
for members in groups.values():
    output = next((outputs[name] for name in sorted(members) if name in outputs), None)
    if not output:
        others = sorted({other for name in members if name in alias
                         for other in classes[alias_root(name)]} - set(members))
        output = next((outputs[name] for name in others if name in outputs), None)
        via_alias += output is not None
    for name in members:
        if output and name not in nets:
            added.append(f"  wire \\{name} ;\n")
            added.append(f"  assign \\{name}  = {output} ;\n")
            named += 1
with open(twins_file, "w") as pairs:
    pairs.writelines(" ".join(sorted(members)) + "\n" for members in groups.values())
with open(twins_file + ".aliases", "w") as names:
    for members in groups.values():
        for name in sorted(members):
            others = sorted(set(classes[alias_root(name)]) - {name}) if name in alias else []
            names.write(" ".join([name] + others) + "\n")
print(f"rtl_match: {len(merged)} twin registers in the RTL, {named} named on their netlist flop, "
      f"{via_alias} groups found through a wire alias")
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
cd ..
write_rtlil $build/sweep.il
EOF

start=$SECONDS
run_yosys "$build/prove.ys" "$build/prove.log"
for log in pairs status_start status_sweep; do
    test -f "$build/$log.log" || fail "the proof wrote no $log.log"
done
test -f "$build/sweep.il" || fail "the proof wrote no sweep.il"
sed -n 's/^ *Unproven \$equiv \([^ ]*\): .*/\1/p' "$build/status_sweep.log" > "$build/unproved_sweep.txt"
echo "rtl_match: read, pairing and sweep ran $((SECONDS - start)) s, $(wc -l < "$build/unproved_sweep.txt") points left"

# TWIN POINTS
# Two RTL twins paired with one netlist flop are equal only from reset on, so neither point
# holds by induction unless the twins are assumed equal as well. Each twin pair therefore gets
# a point of its own between the two RTL registers, proven like the others.
python3 - "$build/sweep.il" "$build/twins.il" "$build/twins.txt" "$build/unproved_sweep.txt" <<'EOF' \
    || fail "the twin points were not added"
import sys

source, target, twins_file, unproved = sys.argv[1:]
lines = open(source).read().split("\n")
top = lines.index("module \\equiv")
end = lines.index("end", top)
wires = {line.split()[-1] for line in lines[top:end] if line.startswith("  wire ")}

# A twin whose own name was merged into an alias in the proof design is taken by that alias
aliases = {}
for line in open(twins_file + ".aliases"):
    names = line.split()
    aliases[names[0]] = names
def gold_wire(name):
    return next((f"\\{other}_gold" for other in aliases.get(name, [name])
                 if f"\\{other}_gold" in wires), None)

added = []
for line in open(twins_file):
    paired = list(dict.fromkeys(wire for wire in map(gold_wire, line.split()) if wire))
    for other in paired[1:]:
        name = f"$rtl_match$twin${len(added)}"
        lines[end:end] = [f"  wire {name}$y", f"  cell $equiv {name}", f"    connect \\A {paired[0]}",
                          f"    connect \\B {other}", f"    connect \\Y {name}$y", "  end"]
        end += 6
        added.append(name)
open(target, "w").write("\n".join(lines))
with open(unproved, "a") as names:
    names.writelines(f"{name}\n" for name in added)
print(f"rtl_match: {len(added)} twin points added")
EOF

# SEQUENTIAL PASSES
# The points left after the sweep are dealt in fixed shares by a hash of the cell name, and one
# Yosys per share runs equiv_simple on the same swept design. SAT gives a $equiv cell the value
# of its gold input, so the proof of one point never rests on another point being proven, and
# a point proven in any share holds for the whole design. The proven cells then get B tied to
# A in the design text, exactly as equiv_simple marks them in place.
simple_pass() {
    local name=$1 seq=$2 source=$3 target=$4 unproved=$5
    local pass="$build/$name" start=$SECONDS share rc
    local -a pids=()
    mkdir -p "$pass"
    python3 - "$unproved" "$pass" "$jobs" <<'EOF'
import sys
import zlib

unproved, pass_dir, jobs = sys.argv[1], sys.argv[2], int(sys.argv[3])
shares = [[] for _ in range(jobs)]
for name in open(unproved).read().split():
    shares[zlib.crc32(name.encode()) % jobs].append(name)
for index, names in enumerate(shares):
    with open(f"{pass_dir}/share{index}.sel", "w") as selection:
        selection.writelines(f"equiv/{name}\n" for name in names)
EOF
    time_left
    for ((share = 0; share < jobs; share++)); do
        pids+=("")
        [ -s "$pass/share$share.sel" ] || continue
        cat > "$pass/share$share.ys" <<EOF
read_rtlil $source
select -read $pass/share$share.sel
select -set share %
select -clear
select -assert-count $(wc -l < "$pass/share$share.sel") @share
equiv_simple -seq $seq @share
tee -o $pass/status$share.log equiv_status @share
EOF
        timeout "$left" yosys -l "$pass/share$share.log" "$pass/share$share.ys" > /dev/null 2>&1 &
        pids[$share]=$!
    done
    for ((share = 0; share < jobs; share++)); do
        [ -n "${pids[$share]}" ] || continue
        rc=0
        wait "${pids[$share]}" || rc=$?
        yosys_status "$rc" "$pass/share$share.log" "$name share $share"
    done

    python3 - "$source" "$target" "$unproved" "$pass" "$jobs" <<'EOF' || fail "the $name results do not merge"
import re
import sys

source, target, unproved, pass_dir = sys.argv[1:5]
jobs = int(sys.argv[5])
left = open(unproved).read().split()
proved = set()
for index in range(jobs):
    share = {line.strip()[len("equiv/"):] for line in open(f"{pass_dir}/share{index}.sel")}
    if not share:
        continue
    status = open(f"{pass_dir}/status{index}.log").read()
    found = re.search(r"Found (\d+) \$equiv cells", status)
    if not found or int(found.group(1)) != len(share):
        sys.exit(f"rtl_match: share {index} does not report its {len(share)} points")
    open_points = set(re.findall(r"Unproven \$equiv (\S+): ", status))
    if not open_points <= share:
        sys.exit(f"rtl_match: share {index} reports points it was not given")
    proved |= share - open_points

lines = open(source).read().split("\n")
marked = 0
cell = gold = bpin = None
for number, line in enumerate(lines):
    fields = line.split()
    if fields[:2] == ["cell", "$equiv"]:
        cell = fields[2].lstrip("\\") if fields[2].lstrip("\\") in proved else None
        gold = bpin = None
    elif cell and fields[:2] == ["connect", "\\A"]:
        gold = line.split("\\A ", 1)[1]
    elif cell and fields[:2] == ["connect", "\\B"]:
        bpin = number
    elif cell and fields == ["end"]:
        if gold is None or bpin is None:
            sys.exit(f"rtl_match: no A or B pin found on {cell}")
        lines[bpin] = lines[bpin].split("\\B ", 1)[0] + "\\B " + gold
        marked += 1
        cell = None
if marked != len(proved):
    sys.exit(f"rtl_match: {marked} of {len(proved)} proven points marked in the design")
open(target, "w").write("\n".join(lines))
with open(f"{pass_dir}/proved.txt", "w") as names:
    names.writelines(f"{name}\n" for name in sorted(proved))
with open(f"{pass_dir}/unproved.txt", "w") as names:
    names.writelines(f"{name}\n" for name in left if name not in proved)
EOF
    echo "rtl_match: equiv_simple -seq $seq on $jobs shares proved $(wc -l < "$pass/proved.txt") of $(wc -w < "$unproved") points in $((SECONDS - start)) s"
}

simple_pass simple 1 "$build/twins.il" "$build/simple.il" "$build/unproved_sweep.txt"
simple_pass simple2 2 "$build/simple.il" "$build/simple2.il" "$build/simple/unproved.txt"

# INDUCTION
# The points left, among them the twin points and the recoded state register, depend on which
# states are reachable. They are proven together by induction, each step assuming all of them
# for the steps before. The model holds only their input cones up to the proven points, since
# the whole design makes every step far too slow. The proven cells at that edge stay in the
# model, because a cone that reads both a proven point and the RTL net behind it would otherwise
# see two unrelated values. The clock gates and SRAMs have no SAT model, and their outputs stay
# free.
#
# A proven point on a net that no register drives (a port of a submodule that the netlist kept
# as a net name, such as a clock gate's enable) would cut the cone there and leave the netlist
# side reading a free value where the RTL side computes it from registers. Such cells are
# removed before the induction, each net then carrying its RTL logic on both sides, so the
# cones stop only at register points. They count as proven, which they are.
sed 's|^|equiv/|' "$build/simple2/unproved.txt" > "$build/induct.sel"
python3 - "$build/netlist.v" "$build/simple2.il" "$build/induct.sel" "$build/twins.txt" \
    "$build/fsm_wires.txt" "$build/induct_cut.sel" <<'EOF' || fail "the proven points on other nets were not listed"
import re
import sys

netlist, design, open_file, twins_file, words_file, target = sys.argv[1:]
text = open(netlist).read()
# Register outputs: the Q nets of the netlist's flops and latches, the RTL twins and state words
registers = set()
cell = re.compile(r"^  sky130_fd_sc_hd__(?:e?df|sdf|dl)\w* \S+ +\((.*?)\);$", re.M | re.S)
pin = re.compile(r"\.(Q|Q_N)\((\\\S+ |[^()]*)\)")
for instance in cell.finditer(text):
    for _, net in pin.findall(instance.group(1)):
        registers.add(net.strip().lstrip("\\"))
for name in (twins_file, twins_file + ".aliases"):
    for line in open(name):
        registers.update(line.split())
for line in open(words_file):
    registers.add(line.split()[0])
if not registers:
    sys.exit("rtl_match: no register found in the netlist")
open_points = {line.strip().split("/", 1)[1] for line in open(open_file) if line.strip()}

lines = open(design).read().split("\n")
top = lines.index("module \\equiv")
end = lines.index("end", top)
chosen = []
name = pins = None
for line in lines[top:end]:
    fields = line.split()
    if fields[:2] == ["cell", "$equiv"]:
        name, pins = fields[2], {}
    elif name and fields[:1] == ["connect"]:
        pins[fields[1]] = " ".join(fields[2:])
    elif name and fields == ["end"]:
        wire = pins.get("\\Y", "")
        base = re.sub(r" \[\d+\]$", "", wire).lstrip("\\")
        if (pins.get("\\A") is not None and pins.get("\\A") == pins.get("\\B")
                and name not in open_points and wire.startswith("\\") and base not in registers):
            chosen.append(name)
        name = None
with open(target, "w") as selection:
    selection.writelines(f"equiv/{name}\n" for name in chosen)
print(f"rtl_match: {len(chosen)} proven points on nets that no register drives taken out of the induction")
EOF
cut_lines=""
if [ -s "$build/induct_cut.sel" ]; then
    cut_lines="select -read $build/induct_cut.sel
select -set cut %
select -clear
select -assert-count $(wc -l < "$build/induct_cut.sel") @cut
cd equiv
equiv_remove @cut
cd .."
fi
cat > "$build/induct.ys" <<EOF
read_rtlil $build/simple2.il
select -read $build/induct.sel
select -set open %
select -clear
select -assert-count $(wc -l < "$build/induct.sel") @open
$cut_lines
cd equiv
select -set cone @open %ci1 %ci*:-\$equiv
select -set cone @cone %ci1:+\$equiv[Y] @cone %u
equiv_induct -ignore-unknown-cells -seq $depth @cone
cd ..
tee -o $build/status.log equiv_status
EOF
start=$SECONDS
run_yosys "$build/induct.ys" "$build/induct.log"
echo "rtl_match: induction ran $((SECONDS - start)) s"

# RESULTS
test -f "$build/status.log" || fail "the proof wrote no status.log"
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
final, proved, unproved = status("status.log")
removed = len(open(f"{build}/induct_cut.sel").read().split())
final, proved = final + removed, proved + removed
twins = sum(1 for line in open(f"{build}/unproved_sweep.txt") if line.startswith("$rtl_match$twin$"))
proved_simple = len(open(f"{build}/simple/proved.txt").read().split())
proved_simple2 = len(open(f"{build}/simple2/proved.txt").read().split())

print(f"rtl_match: netlist registers {len(registers)}, paired with the RTL by name {len(paired)}, unpaired {len(unpaired)}")
for q in unpaired[:10]:
    print(f"rtl_match: unpaired register {registers[q]} (output {q})")
print(f"rtl_match: equivalence points {points}, {final - twins} after merging, and {twins} twin points; "
      f"proved structurally {proved_start}, "
      f"by the sweep {proved_sweep - proved_start - (points - swept)}, by equiv_simple {proved_simple}, "
      f"by equiv_simple -seq 2 {proved_simple2}, by equiv_induct {proved - proved_sweep - proved_simple - proved_simple2}, "
      f"unproved {final - proved}")
for gold, gate in unproved[:20]:
    print(f"rtl_match: unproved {point(gold)} (netlist {gate.lstrip(chr(92))})")
verdict = "PASS" if final > 0 and proved == final else "FAIL"
print(f"rtl_match: {verdict} points proved {proved} of {final}")
sys.exit(0 if verdict == "PASS" else 1)
EOF
