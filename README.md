# ring_switch

`ring_switch` is the dual-ring video aggregation switch of an automotive zonal camera bridge.
It forwards through traffic on two counter-rotating rings, packetizes four local camera
streams and inserts them into the gaps between through packets under a token-bucket policer,
and takes the packets addressed to its own bridge off both rings, restores each stream's order
and delivers it on two egress ports. It is one flat block in sky130_fd_sc_hd with eight sky130
SRAM macros, an 80 MHz core clock, four more asynchronous clocks and a scan shift mode, on an
L-shaped outline whose north-east notch holds the ring PHY.

![Placed ring_switch](runs/placed.png)

The picture is the placed L floorplan from the place stage of the flow of commit 1643996
(runs/trial_placement.rst): outline, notch, macros and pins.

## Status

The design is **not signed off**. It is placed on the L floorplan, has its clock trees and is
detail-routed with no router violations, but antenna repair stopped (630 diodes could not be
placed), so the fill, GDS, hand-off views and the first full sign-off run have not run yet (`make signoff` builds and runs them). RTL is frozen (see below). Figures
name the commit or run that made them; run records are in runs/.

| target | specification | measured | run |
|---|---|---|---|
| ring throughput at full load | at least 995 per mille | 996 | bench `workload`, commit 4cb1a7a |
| through latency, nothing inserted | at most 11 core cycles | 10 | bench `through`, commit 4cb1a7a |
| bench runs passing | 11 of 11 | 11 of 11 | `make test`, commit 4cb1a7a |
| coverage | 90% of lines and branches | 97.9% of lines, 95.3% of branches | `signoff run --only coverage`, commit 4cb1a7a tree |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff run --only mutants`, commit 4cb1a7a tree |
| no control output unknown after reset | none | none in 480 samples | `make reset-xcheck`, commit 7d1efdc |
| standard cells | about 37,000 (ceiling 74,000) | 81,890 synthesized, 22,227 flip-flops | synthesis of commit 12736d1 (same count this session) |
| starting utilization on the L | 46% | 46% (L core 6.18 mm2, box 3,279 x 2,342 um) | floorplan stage, runs/trial_placement.rst |
| placed setup slack at ss_100C_1v60 | within 5% of each period | clk_core +0.404 ns, TNS 0 | place stage of commit 1643996, runs/trial_placement.rst |
| setup and hold after the clock tree | met | +0.032 ns setup (ss), +0.135 ns hold (both corners), placement parasitics | cts stage, runs/clock_tree.rst |
| clock insertion delay | at most 3.5 ns per domain and corner | clk_core 5.05 ns at ss (others 0.83 to 2.55 ns) | `make check-clock-tree` on the cts stage, runs/clock_tree.rst |
| clock skew | at most 0.6 ns | clk_core 1.63 ns at ss, 0.64 ns at ff; clk_pix 0.77 ns at ss | same |
| hold buffers | under 8% of cell area | 2.66% (3,004 buffers, both modes) | `make check-hold-buffers` on the groute stage of commit 714b737 |
| scan chains | 8, shift through each | 8 chains of 2,778 to 2,779 flops, each shifts through | `make check-scan-shift` on the global and cts stages |
| setup and hold on the global route | met | -2.712 ns setup (TNS -2,027 ns), -0.065 ns hold | groute stage of commit 714b737, runs/routing.rst |
| setup and hold in both modes, all corners, extracted | met | not run yet | |
| static IR drop | 3% per rail | not run yet | |
| router violations | none | 0 after detailed routing | droute stage of commit 476b03f, runs/routing.rst |
| antennas | none | 1,194 nets over the ratio before repair; repair stopped | same |
| DRC, LVS | clean | not run yet | |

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

Review row C7 (the reorder reload must drop packets queued before it) still calls for an RTL
change.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (doc/).
- Full-size RTL of every unit; Murphi models of the ring protocol and the descriptor
  pipeline (`make model`, outside CI); the Python reference model with its tests.
- Self-checking bench of eleven runs, all passing, with coverage and mutants in CI.
- Constraints for `func` and `shift`, and our own flow stages from synthesis through
  placement, clock trees, shift-mode hold, global and detailed routing, fill, GDS and
  hand-off views (`make views`).
- Own checks in `make signoff`, each rejecting a faulty input of its own: floorplan and scan
  targets, four-state reset simulation, scan shift through all chains, hold-buffer area,
  insertion delay and skew, IR feed points.

Open:
- clk_core misses the insertion-delay and skew limits, and clk_pix the skew limit at the slow
  corner (runs/clock_tree.rst). The SRAM clock pins sit on the tree builder's macro tree,
  not on the register tree as planned.
- Timing on the global route misses by 2.7 ns (TNS -2,027 ns): placement parasitics, on
  which repair runs, underestimate the routed wires by roughly 1.4 times (runs/routing.rst).
  Repair on routed parasitics made no progress at this size.
- Antenna repair after detailed routing stopped (DPL-0036, 630 diodes not placed), so fill,
  GDS, the views and the full sign-off run in both modes are not done. The global route leaves 453 one-track overflows at the south SRAM pins.
- The cell count is more than twice the plan's estimate (22,000 flip-flops);
  `RING_BUFFER_DEPTH` stays at 16 (runs/synthesis_mapping.rst).
- Review rows C4 (egress with seeds 2 to 8) and C7 (reorder reload) are open RTL findings.
- CI takes about 70 minutes (commit 76c8127 landed in 4,197 s), over the 20 aimed at; global
  placement is most of it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/ring_switch.toml --only lock,design,bench,coverage,mutants`, the reference model's
tests, the four-state reset check with its planted fault, the flow through global placement
with the floorplan check (and its planted faults), and `signoff run --early` on the placed
database. Its last line counts the passed and failed steps.

`make signoff` builds the layout and its views from a clean checkout, runs the sign-off
command in full and then our own checks (scripts/signoff_steps.sh); it takes hours. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds`,
`make views`, `make model` (needs rumur), `make reset-xcheck`. `build/` may be a link to a cache folder; every result is rebuilt from
the committed files.

Tools needed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, Python 3 with pytest, and rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level bench and the four-state reset bench |
| model/ | Python reference model and its tests |
| formal/ | Murphi models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS synthesis settings and our own Tcl stages |
| scripts/ | own checks: floorplan and scan targets, reset check, CI steps |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
| tests/cases/ | planted faults for the own checks |
