# ring_switch

`ring_switch` is the dual-ring video aggregation switch of an automotive zonal camera bridge.
It forwards through traffic on two counter-rotating rings, packetizes four local camera
streams and inserts them into the gaps between through packets under a token-bucket policer,
and takes the packets addressed to its own bridge off both rings, restores each stream's order
and delivers it on two egress ports. It is one flat block in sky130_fd_sc_hd with eight sky130
SRAM macros, an 80 MHz core clock, four more asynchronous clocks and a scan shift mode, on an
L-shaped outline whose north-east notch holds the ring PHY.

![Routed ring_switch](runs/layout.png)

The picture is the routed layout of the flow of commit e32f63d on the RTL of commit 1980026
(runs/signoff.rst).

## Status

The design is **not signed off**. The last full layout is that of the flow of commit e32f63d
on the RTL of commit 1980026: routed, streamed to GDS, with its hand-off views, and every
sign-off check run on it in groups (runs/signoff.rst). drc, lvs, routing, ir, gatesim, equiv
and rtl pass there; slack, electrical, clocks and antenna fail and are listed in
signoff/pending. Since then the RTL has changed (review row C7, commit 621bf37) and the flow
has a designed clock structure, an SRAM read-data band with input buffers, and placement
parasitics fitted to the route (commits 2357f69 and b9e044f). The layout of the current RTL
with this flow has been built through the clock-tree stage (runs/clock_tree.rst, "Current
RTL": setup +0.027 ns and hold +0.125 ns on placement estimates, 1.17% hold buffers) and is
not yet routed; it has no sign-off run. Figures name the commit or run that made them.

| target | specification | measured | run |
|---|---|---|---|
| ring throughput at full load | at least 995 per mille | 996 | bench `workload`, commit 621bf37 |
| through latency, nothing inserted | at most 11 core cycles | 10 | bench `through`, commit 621bf37 |
| bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only bench`, commit 621bf37 |
| coverage | 90% of lines and branches | 98.3% of lines, 95.7% of branches | `signoff run --only coverage`, commit 621bf37 |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | `signoff run --only mutants`, commit 621bf37 |
| standard cells | about 37,000 (ceiling 74,000) | 85,114 synthesized (82,454 before C7) | synthesis of commit 621bf37 |
| setup at ss_100C_1v60, extracted | met | -0.065 ns, one endpoint | sign-off `slack`, flow of e32f63d |
| hold, both modes, every corner | met | +0.034 ns worst | same (runs/hold.rst) |
| clock insertion and skew | 3.5 ns, 0.6 ns | clk_core 5.00 ns and 1.98 ns at ss (extracted) | `make check-clock-tree`, same layout |
| clock-pin slew at tt | 150 ps | 412 ps | sign-off `clocks`, same layout |
| hold buffers | under 8% of cell area | 2.41% | `make check-hold-buffers`, same layout |
| scan chains | 8, shift through each | 8 of 2,778 to 2,779 flops, pass | `make check-scan-shift`, same layout |
| static IR drop | 3% per rail | pass | sign-off `ir` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| antennas | none | 7 nets | sign-off `antenna` |

## RTL freeze

RTL is frozen at commit 4cb1a7a (RTL unchanged since commit 831e1a4, whose only RTL change
from 7d1efdc is a comment). From here an RTL change needs a reason from a report, a review
or a failing test. At freeze:

- standard-cell area 854,721 um2 (81,890 cells) and macro area 1,901,004 um2, from the
  synthesis of this RTL;
- die outline an L in a bounding box of 3,278.88 by 2,341.92 um (7.679 mm2), with the
  north-east notch from (1,967.42, 1,289.28) um to the box's corner; the L die is
  6.298 mm2 and the L core 6.18 mm2, at 46% starting utilization.

RTL changes after the freeze, each with its reason:

- The joint egress scheduler (rtl/reorder_scheduler.sv) dropped packets of conforming streams
  with bench seeds 2 to 8 (design review, row C4). A port choosing alone now alternates its
  banks, and a port about to start a packet waits for the other port's packet to end. The
  egress run passes with seeds 1 to 8, and the run list gains the egress run with seed 2.
- The reorder reload (rtl/reorder_pipeline.sv) kept the packets queued before it, so a packet
  of the old count could look ahead of the reloaded number and leave after newer ones (design
  review, row C7). A reload now marks every packet queued for the stream, and the merge
  discards them first and counts each in LATE. A reload no longer waits for a committed head.
  The reorder run gains the review's case and three more around it, which fail on the RTL
  before the fix.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (doc/), with the
  review of the revised clock distribution, SRAM interface and size (DR21 to DR25).
- Full-size RTL of every unit, with the review's C7 fix; Murphi models of the ring protocol and
  the descriptor pipeline (`make model`, outside CI); the Python reference model with its
  tests.
- Self-checking bench of twelve runs, all passing, with coverage and mutants in CI.
- Constraints for `func` and `shift`, and our own flow stages from synthesis through
  placement, clock trees, shift-mode hold, global and detailed routing, ECO, antennas, GDS and
  hand-off views (`make views`).
- Own checks in `make signoff`, each rejecting a faulty input of its own: floorplan and scan
  targets, four-state reset simulation, scan shift through all chains, hold-buffer area,
  insertion delay and skew per domain at three corners, IR feed points. The hold report
  (`make hold-report`) gives hold per mode and corner and the hold buffers by stage.

Open:
- A layout of the current RTL with the current flow, and a `make signoff` run on it in one
  piece. The sign-off items of the last layout (setup -0.065 ns, electrical, clock-pin slew,
  shift-mode port skew, 7 antenna nets) stand in signoff/pending until then.
- Insertion delay: the stages above the taps drive 300 to 900 um arms at 0.5 to 1.0 ns each at
  ss_100C_1v60, and the far registers lie 3.7 mm from the clk_core pin, so no domain meets
  3.5 ns at the slow corner (about 5.5 ns, balanced across the five domains; runs/clock_tree.rst).
  clk_core's skew on the current RTL's tree is 1.00 ns at ss and 0.62 ns at tt (0.45 ns at
  ff), from inside the taps; it is to be balanced before routing.
- The global-route overflows in the channel between the data-SRAM rows have not been worked on
  since the first layout.
- Metal fill is left to the chip: the stream's layer map puts fill on the wrong layers.
- The cell count is more than twice the estimate (storage in flops, depth at the planned 16;
  see the plan's Size section).
- CI runs its steps in three lanes. With scan_en buffered before placement a measured CI run (commit cd2b0ab with that change)
  took 32 minutes (flow 30 minutes, global placement 27 of them); the function checks take 6
  to 8 minutes beside it. The 20-minute aim is not met: global placement is the limit.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/ring_switch.toml --only lock,design,bench,coverage,mutants`, the reference model's
tests, the four-state reset check with its planted fault, the flow through global placement
with the floorplan check (and its planted faults), and `signoff run --early` on the
global-placement database (build/flow/global/ring_switch.odb). Its three lanes run side by
side and take 15 cores: 8 for the flow, 6 for the function checks and 1 for the model and
reset checks. Its last line counts the passed and failed steps. `.ci/run` first installs
make, python3-pytest and xvfb with apt-get, so it runs as root, and it stops when a tool below
is missing or PDK_ROOT or FLOW_HOME is unset.

The function checks alone, without the layout:

    make test          # lock, design, bench, coverage and mutants of the sign-off command
    make model-test    # reference model's tests
    make reset-xcheck  # four-state reset check and its planted fault

`make signoff` builds the layout and its views from a clean checkout, runs the sign-off
command in full and then our own checks (scripts/signoff_steps.sh); it takes hours. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds`,
`make views`, `make hold-report`, `make model` (needs rumur). The flow stages and
`make signoff` run 8 threads unless THREADS is set (`make place THREADS=4`); each stage is
keyed on the content of its inputs and reruns only when they change. `build/` may be a link to
a cache folder; every result is rebuilt from the committed files.

Tools needed on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus
Verilog, KLayout, tclsh, patch, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros,
pytest for /usr/bin/python3, and rumur with a C compiler on x86-64 for `make model`.
FLOW_HOME must name the flow folder of OpenROAD-flow-scripts, PDK_ROOT the folder that holds
sky130A, and PYTHON_EXE a Python with the klayout module (for `make gds`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level bench and the four-state reset bench |
| model/ | Python reference model and its tests |
| formal/ | Murphi models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS synthesis settings and our own Tcl stages |
| scripts/ | own checks (floorplan and scan targets, reset, scan shift, hold buffers, clock tree, IR feed points), the hold report, CI and sign-off steps |
| mk/ | make rules of the own layout checks |
| .ci/ | CI entry point |
| signoff/ | sign-off configuration, locked limits, IR feed points, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
| tests/cases/ | planted faults for the own checks |
