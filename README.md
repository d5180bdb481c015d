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
(runs/signoff.rst), the last layout that went through sign-off.

## Status

The design is **not signed off**, and release 1.0 has not been made (see "Release" below).

The last layout with a sign-off run is that of the flow of commit e32f63d on the RTL of commit
1980026: routed, streamed to GDS, with its hand-off views, and every sign-off check run on it
in groups (runs/signoff.rst). drc, lvs, routing, ir, gatesim, equiv and rtl pass there; slack,
electrical, clocks and antenna fail and are listed in signoff/pending.

The current RTL (commit 621bf37) has been laid out with the flow of commit 52f2443 through
detailed routing, in a build folder of its own, and stopped there. A third floorplan change
(commit 4d80328, the descriptor SRAM raised off the south edge) then took the global-route
overflow from 1,584 to 175 and the global route's setup slack to -0.100 ns; that layout is built
through the global route only (runs/routing.rst), and the next sign-off run starts from it. That layout has a designed
clock tree whose skew meets 0.6 ns in every domain at every corner on placement estimates, and
a clean hold closure (1.85% hold buffers). Its detailed route ended with 176 shorts over the
descriptor SRAM, where the global route overflowed, and its extracted setup slack before any
ECO is -1.177 ns, mostly clock skew that the routed clock wires add (runs/routing.rst,
runs/parasitics.rst). The ECO, antenna, GDS and view stages and the sign-off run have not been
run on it. Figures name the commit or run that made them.

| target | specification | measured | run |
|---|---|---|---|
| ring throughput at full load | at least 995 per mille | 996 | bench `workload`, commit 621bf37 |
| through latency, nothing inserted | at most 11 core cycles | 10 | bench `through`, commit 621bf37 |
| bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only bench`, commit 621bf37 |
| coverage | 90% of lines and branches | 98.3% of lines, 95.7% of branches | `signoff run --only coverage`, commit 621bf37 |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | `signoff run --only mutants`, commit 621bf37 |
| standard cells | about 37,000 (ceiling 74,000) | 85,114 synthesized (82,454 before C7) | synthesis of commit 621bf37 |
| setup at ss_100C_1v60 | met | +0.039 ns after the tree (placement estimates); -0.280 ns on the global route; -1.177 ns extracted before ECO | stage logs, flow of 52f2443 |
| hold, both modes, every corner | met | +0.040 ns worst (ff, both modes), +0.125 ns at tt, +0.348 ns at ss | `make check-hold-buffers` on the detailed route, flow of 52f2443 |
| hold buffers | under 8% of cell area | 1.85% (2,218 buffers, 22,201 um2) | same |
| clock skew | 0.6 ns | clk_core 0.556 / 0.400 / 0.292 ns at ss / tt / ff; other domains 0.02 to 0.47 ns | `make check-clock-tree` on the tree, placement estimates, flow of 52f2443 |
| clock insertion | 3.5 ns | 5.2 to 5.9 ns at ss (miss), 3.0 to 3.4 ns at tt, 2.0 to 2.4 ns at ff | same |
| global-route overflow | none before detailed routing | 175 (1,584 with the flow of 52f2443) | global-route stage, flow of 4d80328 |
| detailed-route violations | none | 176 shorts over the descriptor SRAM | detailed-route stage, flow of 52f2443 |
| clock-pin slew at tt | 150 ps | 412 ps | sign-off `clocks`, flow of e32f63d (first layout) |
| scan chains | 8, shift through each | 8 of 2,778 to 2,779 flops, pass | `make check-scan-shift`, flow of e32f63d |
| static IR drop | 3% per rail | pass | sign-off `ir`, flow of e32f63d |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs`, flow of e32f63d |
| antennas | none | 7 nets | sign-off `antenna`, flow of e32f63d |

## Release

Release 1.0 is to rest on one `make signoff` run from a clean checkout of the release commit,
with `signoff run signoff/ring_switch.toml --release` on it if that run gives SIGNOFF PASS.
No such run has been made on the current RTL, so there is no release 1.0 and the design is not
signed off. Every item in signoff/pending and under "Open" below stands against it.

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
- A routed layout of the current RTL without router violations, and a `make signoff` run on it
  in one piece. The sign-off items of the last signed-off layout (setup -0.065 ns, electrical,
  clock-pin slew, shift-mode port skew, 7 antenna nets) stand in signoff/pending until then.
- Routing: with the descriptor SRAM at the south edge the global route overflowed 1,584 times
  and the detailed route kept 176 shorts over the macro. Raised 200 um (commit 4d80328), the
  overflow is 175, one-track overflows between the data-SRAM rows as on the first layout; that
  layout has not been routed in detail (runs/routing.rst).
- Setup on the routed layout: the routed clock wires add up to 0.9 ns of skew to paths that the
  tree had within 0.56 ns on placement estimates (runs/parasitics.rst); the clock estimate is
  to be fitted to the route as the signal estimate was.
- Insertion delay: the stages above the taps drive 300 to 900 um arms at 0.5 to 1.0 ns each at
  ss_100C_1v60, and the far registers lie 3.7 mm from the clk_core pin, so no domain meets
  3.5 ns at the slow corner (5.2 to 5.9 ns, the five domains within 0.23 ns of each other's
  means; runs/clock_tree.rst). At tt every domain is under 3.5 ns.
- Metal fill is left to the chip: the stream's layer map puts fill on the wrong layers.
- The cell count is more than twice the estimate (storage in flops, depth at the planned 16;
  see the plan's Size section).
- CI runs its steps in three lanes. The CI run of commit 2800a5f, with the routability-driven
  global placement, took 33 minutes (1,994 s); global placement at eight threads, about 31
  minutes at that setting (24 before commit bd52737), is the limit, and the function checks
  take 6 to 8 minutes beside it. The 20-minute aim is not met.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/ring_switch.toml --only lock,design,bench,coverage,mutants`, the reference model's
tests, the four-state reset check with its planted fault, the flow through global placement
with the floorplan check (and its planted faults), and `signoff run --early` on the
global-placement database (build/flow/global/ring_switch.odb). Its three lanes run side by
side and take 15 cores: 8 for the flow, 6 for the function checks and 1 for the model and
reset checks. Its last line counts the passed and failed steps. `.ci/run` first installs
make and python3-pytest with apt-get, so it runs as root, and it stops when a tool below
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
