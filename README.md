# ring_switch

`ring_switch` is the dual-ring video aggregation switch of an automotive zonal camera bridge.
It forwards through traffic on two counter-rotating rings, packetizes four local camera
streams and inserts them into the gaps between through packets under a token-bucket policer,
and takes the packets addressed to its own bridge off both rings, restores each stream's order
and delivers it on two egress ports. It is one flat block in sky130_fd_sc_hd with eight sky130
SRAM macros, an 80 MHz core clock, four more asynchronous clocks and a scan shift mode, on an
L-shaped outline whose north-east notch holds the ring PHY.

![Routed ring_switch](runs/layout.png)

The picture is the final routed database of the sign-off run below (met1 blue, met2 red, met3
green, met4 gold; the notch is hatched).

## Status

The layout of the current RTL passes the sign-off command (**SIGNOFF PASS**). Release 1.0 has
not been made, and one target stands in signoff/pending (see "Release").

All figures in this section and its table come from the layout of the current RTL (commit
8b3d091, the forced-idle mend, with commit a54f022's comment) on the flow of commit fab4b42,
signed off by `make signoff THREADS=15` on that commit and recorded in runs/signoff.rst under
"Insertion round on the route, commit fab4b42". Its stages up to the leaf-slew stage are
those of the layout built from an empty folder on the flow of commit a716ab7 (same section
file, "Layout of the forced-idle mend, commit a54f022's RTL"), whose keys the later flow
leaves unchanged; `make route THREADS=15` built the stages from the insertion round to the
last diode round, and `make signoff` the final stage, the views, the sign-off command
(3,494 s) and the own checks. Of the 16 steps of `make signoff`, 15 passed. The own
clock-tree check failed on insertion at ss only (5.56 to 6.06 ns against 3.5 ns, the item in
signoff/pending); skew is within 0.6 ns in every domain at every corner. Commits after
fab4b42 change documents and records only.

| target | specification | measured | run |
|---|---|---|---|
| ring throughput at full load | at least 995 per mille | 996 | sign-off `bench`, run above |
| through latency, nothing inserted | at most 11 core cycles | 10 | same |
| bench runs passing | 12 of 12 | 12 of 12 (19 of 19 items) | same |
| coverage | 90% of lines and branches | 98.5% of lines, 96.2% of branches | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | sign-off `mutants` |
| standard cells | about 37,000 (ceiling 74,000) | 85,277 synthesized, 108,216 placed (80,140 logic cells) | sign-off `size`, `placement` |
| setup, func, ss_100C_1v60 | met | +0.061 ns | sign-off `slack` |
| hold, func | met at every corner | +0.351 / +0.144 / +0.054 ns at ss / tt / ff | sign-off `slack` |
| hold, shift | met at every corner | +0.351 / +0.144 / +0.054 ns at ss / tt / ff | sign-off `slack` |
| recovery and removal | met | met; removal +0.094 ns at worst (shift, ff) | sign-off `slack` |
| hold buffers | under 8% of cell area | 1.41% (1,753 buffers, 17,547 um2 of 1,240,928 um2) | `make check-hold-buffers` |
| clock-pin slew at tt | 150 ps | 117 ps, no pin over | sign-off `clocks` |
| port-register window, func | 0.5 ns (pclk 0.6) | 0.26 ns clk_rxb, 0.18 ns clk_core, 0.14 ns clk_rxa, 0.10 ns clk_pix, 0.03 ns pclk (ss) | sign-off `clocks` |
| port-register window, shift | 1.2 ns | 0.32 ns (ss) | sign-off `clocks` |
| clock skew | 0.6 ns | clk_core 0.581 / 0.311 / 0.206 ns, clk_pix 0.372 / 0.207 / 0.134 ns, clk_rxb 0.370 / 0.220 / 0.143 ns at ss / tt / ff; others at most 0.227 ns | `make check-clock-tree` on the sign-off extraction |
| clock insertion | 3.5 ns | 5.56 to 6.06 ns at ss (miss), 3.25 to 3.37 ns at tt, 2.14 to 2.19 ns at ff | same |
| electrical | no slew, capacitance or fanout miss | none in either mode at any corner | sign-off `electrical` |
| global-route overflow | none before detailed routing | 0 in the global-route stage's final report | global-route stage of the run above |
| detailed-route violations | none | 0 after every detailed route, and no open net in the route check after each | route stages, sign-off `routing` |
| antennas | none | none | sign-off `antenna` |
| static IR drop | 3% per rail | 0.57% VDD, 0.63% VSS | sign-off `ir` |
| DRC, LVS | clean | clean (236 KLayout rules; LVS 11 of 11 items) | sign-off `drc`, `lvs` |
| scan chains | 8, shift through each | 8 of 2,807 to 2,808 flops, pass | `make check-scan-shift` |
| RTL against synthesized netlist | every point proved | 25,639 of 25,639 (own Yosys proof), and the sign-off rtl check, 6 of 6 items | `make check-rtl-match`, sign-off `rtl` |
| power | | 172.3 mW at tt on the bench workload | sign-off `power` |
| die area | freeze box, 7.679 mm2 | 7.679 mm2 (3,278.88 by 2,341.92 um) | sign-off `goals` |

## Release

Release 1.0 rests on one `make signoff` run from a clean checkout of the release commit, with
`signoff run signoff/ring_switch.toml --release` on it if that run gives SIGNOFF PASS and the
own checks pass. The run above gave SIGNOFF PASS, but `--release` was not run on it in this
session, and the clock-tree insertion target stands in signoff/pending, so **1.0 is not
signed off**: no release has been made. Every item in signoff/pending and under "Open" below
stands against it.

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
- The reorder writer (rtl/reorder_writer.sv) checked CONTROL.enable again a cycle after the
  header decode had chosen take-off with it, so a CONTROL write clearing the enable between
  the two lost the packet uncounted. Every header on the drop path is now written to a slot or
  counted in SLOT_DROP. The policer (rtl/policer.sv) likewise decided at its last stage with
  the enable of that cycle a packet that it had taken while enabled; the decision no longer
  reads the enable, so the packet is passed or counted. Commit 2813f5f. The hops run now
  ends with a sweep of four CONTROL changes against trains of packets for this bridge on both
  rings, and of enable pulses against camera traffic; on the RTL before the fix it loses a
  packet in several trials.
- OVERRUN (rtl/cam_pixel_writer.sv, rtl/cam_packet_builder.sv) counted one loss however many
  lines were lost while a camera FIFO stayed full, and none for a loss after which no word was
  written. The pixel side now keeps a Gray count of lost lines, synchronized like the FIFO
  pointers, and the core side counts OVERRUN from it, one count a line. Commit 2813f5f. The
  policer run now ends with one-pixel lines at 0 to 4 clk_pix cycles of blanking on all four
  cameras, each camera held to sent = passed + RATE_DROP + FULL_DROP + OVERRUN; on the RTL
  before the fix camera 0 lost 4,229 lines at no blanking and OVERRUN counted 1,330.
- The forced-idle rule (rtl/lane_arbiter.sv) sent a postponed idle at 4,088 words whatever
  the transit buffer held, so an upstream 200 ppm faster sending runs of 4,095 words back to
  back left 0.82 more words in the transit buffer each run and overflowed it (design review,
  DR26). Past the limit a waiting idle now goes out only after a cycle without a through word,
  whose slot it takes, so the transit buffer gains nothing while an idle waits and a switch
  lengthens its runs as far as its clock falls behind. Commit 8b3d091. The ppm_fast run now
  ends with at least twelve such runs on both rings, with and without local packets, and
  holds every receive FIFO under 7 of its 8 words; on the RTL before the fix the transit
  buffer overflows 20,048 cycles after the runs begin.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (doc/), with the
  review of the revised clock distribution, SRAM interface and size (DR21 to DR25), and
  DR26, the forced-idle fault, mended in commit 8b3d091.
- Full-size RTL of every unit, with the review's C7 fix and the CONTROL.enable and OVERRUN
  fixes of commit 2813f5f; Murphi models of the ring protocol and
  the descriptor pipeline (`make model`, outside CI); the Python reference model with its
  tests.
- Self-checking bench of twelve runs, all passing, with coverage and mutants in CI; the hops
  run ends with the CONTROL sweep and the policer run with the lost-line intervals.
- Constraints for `func` and `shift`, and our own flow stages from synthesis through
  placement, clock trees, shift-mode hold, global and detailed routing, ECO, antennas, GDS and
  hand-off views (`make views`).
- Own checks in `make signoff`, each rejecting a faulty input of its own: floorplan and scan
  targets, four-state reset simulation, scan shift through all chains, hold-buffer area,
  insertion delay and skew per domain at three corners, IR feed points, and the match of the
  RTL and the synthesized netlist (Yosys equivalence, 25,639 of 25,639 points proved in
  451 s on the run above). The hold report
  (`make hold-report`) gives hold per mode and corner and the hold buffers by stage. It had
  read two port paths up to 43 ps below the sign-off figures, because it read the constraints
  before the parasitics and so chose another reference register for the port budgets; since
  commit a987d4a it reads them in the sign-off command's order and gives the sign-off figures
  at tt and ff on the database of the run of commit 3b65584 (runs/hold.rst).

- `make signoff` from a fresh checkout with an empty build folder, end to end in one piece
  (4 h 23 min, commit a987d4a, on the flow of that time). The chain after the detailed route
  has since been cut from twenty stages to nine (commit 712cb6b), so that such a run fits a
  working session: the run above built every stage from an empty folder in about 3 h 35 min
  of layout (two `make views` calls, 24 minutes apart), and the sign-off command took 42 min.
  On the run of commit 3b65584 the stages from eco to size gave the same figures, line for
  line, as a second build of them on copied stages. Each layout stage runs at a fixed thread
  count, so that a run rebuilds the recorded layout.

- Global-route overflow: the global-route stage had left 148 one-track overflows (64 of its 75
  congested gcells along the top edge of the south data SRAMs), because the pin access
  analysis before the route made the global router put those SRAMs' top pins in the gcell
  inside the macro (runs/routing.rst, "Access points of the data SRAMs' pins"). The stage now
  routes without it, with up to 50 rip-up iterations, and stops on any overflow: the layout
  above routed with none.

- The sign-off rtl check: its verdict on the earlier netlists changed with the draw, because
  172 flops were named after a port or alias wire rather than their register. Synthesis now
  reads the RTL flat (flow/synth_read.tcl), and the check passed on the synthesized netlist with
  the default draw and seeds 3 and 4, and in the full sign-off run above on the final netlist
  (runs/signoff.rst, "Synthesis read flat").

- Setup, electrical and antenna on the flat-read layout: its first sign-off run failed slack
  (-0.070 ns, 3 endpoints), electrical (a clkbuf_1 driving a 700 um net to two SRAM input
  buffers, put there by three ECO rounds running, each buffering on a routed database where a
  new net has no parasitics) and antenna (1 clk_core net). A last ECO round in the sign-off
  view (then flow/eco5.tcl, now flow/size.tcl: scan controls held low, its own max/min-RC
  extraction, sizing only, no new net) and an antenna round after it closed all three; the
  sign-off command then passed (runs/signoff.rst, "Sign-off of the flat-read layout, commit
  e86a3df").

- The own RTL proof on the flat-read netlist: it had left 7 of 25,541 points unproved, the top
  pointer bits of the camera FIFOs of u_cam1 and u_cam2. Its induction cut the cones at every
  proven point, and there the netlist read a net named after a clock gate's enable port that
  the RTL side computed from the pointer registers. Proven points on nets that no register
  drives are now taken out before the induction (commit d384342): 25,541 of 25,541 points on
  the flat-read synthesized netlist, 25,543 of 25,543 on the earlier one, and the planted fault
  still named (runs/signoff.rst, "Synthesis read flat"). The proof's induction has no reset
  base case, it does not compare clock pins, and it judges the synthesized netlist, not the
  final one.

Also closed, on the run above: setup and hold in both modes at all three corners, clock-pin
slew and the port-register windows in both modes, static IR drop, crossings (the lost-line
counts among the synchronised Gray counts), placement, and the die area on the RTL-freeze
box. Insertion is within 3.5 ns in every domain at tt and ff (clk_core 3.363 ns at tt). The
clock-tree stage cuts leaves wider than 200 um by location and puts the short domains'
port-register leaves into their window; after routing, a leaf-slew stage, an insertion round
and three skew rounds on a max-RC extraction follow the first ECO round and its diodes. The
insertion round (flow/insertion.tcl) takes delay out of the tree above each pin later than
6.05 ns at ss: a second-level H-tree node with more than 0.6 ns of output slew gets a second
buffer for its farthest load, or else a delay cell that covers the excess comes out, for up
to three rounds. The last skew round gives one delay cell, sized to the gap, to each leaf more
than 0.45 ns below the latest (runs/clock_tree.rst, runs/signoff.rst). Repair works to 10%
under the slew and capacitance limits after the tree and in the first ECO round; the last round (flow/size.tcl) sizes drivers
and repairs setup in the sign-off view and hold with the scan controls free.

- Insertion at ss no later than the 6.09 ns listed before the forced-idle mend's layout: that
  layout gave 5.56 to 6.24 ns. Measured stage by stage, its latest pins were as late on the
  detailed route of the droute stage (6.24 ns) as at sign-off, so none of the flow changes
  after that stage moved them, and the groute stage's first global route, before its changed
  repair, already gave the east taps their late arrivals. The tree stage aims every leaf at
  the latest one, and on the new placement the H-tree node over taps 8 to 11 (0.82 ns of
  output slew) and gate tap 1's delay chain held the latest clk_core pins, and clk_rxb's root
  chain its latest. The insertion round (commits dbb6267, d5d314f, fab4b42) gave 5.56 to
  6.06 ns on the run above (runs/signoff.rst, "Insertion round on the route, commit
  fab4b42"). Its incremental global route keeps the clock nets on met3 and met4, which the
  router's incremental mode does not do by itself.

- Antennas, routing, DRC, LVS, parasitics and electrical, which failed on the layout of
  commit 2813f5f's RTL, are clean on the run above. Every detailed route is now followed by a
  check that names any net with a pin its wires do not reach (flow/route_check.py), and an
  open net is routed again; on the layout of commit 2813f5f's RTL the check names the two
  open clock nets that sign-off found. The clock trunk is routed afresh at the default rule
  in the eco stage, where the antenna stage had given it routes off its pins. After the diode
  rounds a repair session splits nets that diodes do not cure and sizes the drivers of nets
  that the diodes loaded past the slew or capacitance limits (flow/after_diodes.tcl).
  flow/antenna.tcl, flow/trim.tcl and flow/trim3.tcl exit, not return, when they have
  nothing to do.

Open:
- The forced-idle rule: the bench's upstreams send runs of at most 4,095 words. Runs that a
  switch lengthens behind a faster upstream, arriving at a second switch, are covered by the
  argument in the specification (Forced idles), not by a bench run, since the bench has one
  switch. The bench's model of the receive FIFO fill read one word low about once in 5,000
  cycles against the RTL's pointers in a scratch build, where a receive edge and a core edge
  fall on the same picosecond; its peak of 6 matched.
- Scan enable in the flow's own timing: the tree that the global stage builds for scan_en
  before placement follows netlist order. On the flat-read netlist its farthest flop sat 17
  buffers and 11.5 ns from the port at placement (8 buffers and 8.7 ns on the earlier
  netlist), and with the scan controls free the paths from scan_en to flops of the other
  clocks stay about 1 ns short (-0.817 ns at the first ECO round of the run of commit
  3b65584). Sign-off holds scan_en constant in both modes and does not time these paths;
  since commit 712cb6b the ECO rounds, and since commit 4e3ad3b the global-route stage,
  repair setup in the sign-off view and only hold with the controls free, so these paths no
  longer steer the repair (on the placement of commit a54f022 they read -2.606 ns on 4,170
  endpoints at global route). The clock-tree stage still repairs setup with the controls
  free: on that placement it stopped on these paths at -2.583 ns and went on. A rebuild of the tree by
  location at placement, with strong buffers only, gave 9.2 ns on a trial and is not in the
  flow.
- Insertion delay: no domain meets 3.5 ns at the slow corner (5.56 to 6.06 ns on the sign-off
  extraction of the run above), since the stages above the taps drive 300 to 900 um arms at
  0.5 to 1.0 ns each and the far registers lie 3.7 mm from the clk_core pin
  (runs/clock_tree.rst). At tt every domain is within 3.5 ns (clk_core 3.363 ns), at ff under
  2.2 ns (signoff/pending, row "clock-tree"). The earliest domain, pclk, is at 5.56 ns, 0.16 ns
  later than on the run of commit 3b65584; the insertion round only acts on pins over its
  limit.
- clk_core skew at ss is 0.581 ns against 0.6 ns on the run above (0.549 ns before the
  insertion round): tap 11 came out 0.59 ns earlier after the split, and the skew rounds
  brought it back into their windows; the earliest pin, an SRAM clock pin, moved 0.14 ns
  earlier in the sizing and diode stages after the last skew round. The insertion round's
  third round is not measured by the stage, and its limit of 6.05 ns left the latest pin at
  6.06 ns at sign-off, 0.03 ns under the figure listed before.
- The other ECO stages (eco, leaves, the skew rounds, size, the repair after the diode
  rounds) route their changed nets with the same incremental global route, which does not
  apply the clock layer range; only the insertion round sets it. Their clock nets were not
  measured for it beyond the H-tree nets.
- Setup margin: +0.061 ns at ss on the run above (`scan_in[7]` to a clk_pix flop's scan
  input, timed in func mode from the clk_core port budget); on the layout of commit a716ab7's
  flow the eco stage's repair stopped at -0.750 ns on the extraction of the route before it,
  and on the run above the size stage found +0.042 ns on its own extraction and sized to
  +0.097 ns. Hold at ff +0.054 ns.
- The diode stage's repair holds nets with diodes to 1.35 ns, so each of its rounds found a
  few nets between 1.35 and 1.5 ns again; on the run above it ended at its limit of four
  repairs after 79 minutes (96 on the run before), with its last route not checked for
  antennas by the stage. The final stage and sign-off found none.
- Mutants: the default draw passes (27 of 30, 18 of 20 in control), and its survivors are in
  code older than the current RTL change (a counter's carry, the reorder half of
  clear_busy, a committed-clear select, the scheduler's room test, and the camera buffer
  state, which a core reset during a taken buffer would leave stale). A draw with seed 2
  catches 20 of 30.
- The flow's ECO stages: the first round (flow/eco.tcl) buffers on the routed database, where a
  new net has no parasitics until it is routed; on the run of commit 3b65584 seven of its
  ``clkbuf_1`` wire buffers came out at up to 4.18 ns of slew, and the last round sized them
  to ``clkbuf_4``. flow/eco.tcl, flow/size.tcl and flow/after_diodes.tcl share their
  extraction and rerouting code, flow/after_diodes.tcl shares its legalization with
  flow/leaves.tcl, flow/trim.tcl and flow/trim3.tcl, and flow/trim3.tcl shares its delay-cell
  choice with flow/trim.tcl (the duplicates listing). flow/insertion.tcl shares its
  extraction, legalization and rerouting code with flow/trim.tcl, flow/trim3.tcl and
  flow/leaves.tcl and its round loop with flow/antenna2.tcl, and flow/insertion_list.tcl its
  opening with flow/trim_list.tcl and flow/leaf_slew.tcl. They were left as they are, since
  they are inputs of the recorded layout's stages.
- No release has been made (see "Release").
- Metal fill is left to the chip: the stream's layer map puts fill on the wrong layers.
- The cell count is more than twice the estimate, because storage is in flops and the reorder
  depth is the planned 16.
- CI runs its steps in three lanes. `.ci/run` on a fresh clone of commit a80e502 took 29
  minutes (1,767 s), the CI run of commit f54568d 33 minutes (1,973 s), that of commit
  e50a702 39 minutes (2,322 s), `make ci` on a fresh clone of commit a37ef64 with no other
  load 30 minutes (1,829 s, 6 of 6 steps passed), and `make ci` on a fresh clone of commit
  9a8e350 with an empty HOME 32 minutes (1,948 s, 6 of 6; flow lane 1,846 s, function checks
  363 s, early run 102 s); the CI run of commit be03ccf took 40 minutes (2,398 s), and `make ci` on a fresh clone of commit
  a289e85, with a layout run's sign-off finished beside it, 37 minutes (2,227 s, 6 of 6; flow lane 2,124 s), the CI run of commit f6ce38e 38 minutes (2,270 s), `.ci/run` on a fresh clone of commit 051fd12 with an empty HOME 36 minutes (2,176 s, 6 of 6; flow lane 2,056 s, function checks 594 s), and `.ci/run` on a fresh clone of commit 87b6eaf with an empty HOME 41 minutes (2,431 s, 6 of 6; function checks 871 s). The flow lane is
  the limit (28 minutes on a80e502, most of it the routability-driven global placement at
  eight threads); the function checks take 5 to 8 minutes beside it. The 20-minute aim is not
  met.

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
command in full with our own checks beside it, and then the own checks that read the sign-off
extraction (scripts/signoff_steps.sh). On the layout of the current RTL, built from an empty
folder in five calls (runs/signoff.rst, "Layout of the forced-idle mend, commit a54f022's
RTL"), the layout took about 5.5 h and the sign-off command 52 min at THREADS=15; on the
flow of commit fab4b42 the stages from the insertion round to the final stage took 2 h 40 min
and the sign-off command 58 min. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds`,
`make views`, `make hold-report`, `make model` (needs rumur). Each layout stage runs at a
fixed thread count, the one that built the recorded layout (8 for synthesis up to placement,
12 from the clock tree to the last antenna round, 14 for the final stage), since a placement
or routing step is only known to repeat its result at the same count; two builds of the
stages from eco to size at these counts gave the same figures at every stage.
THREADS (8 unless set, `make signoff THREADS=14`) sets the sign-off command's jobs, the own
checks and the views. Each stage is keyed on the content of its inputs and reruns only when
they change. `build/` may be a link to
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
| scripts/ | own checks (floorplan and scan targets, reset, scan shift, hold buffers, clock tree, IR feed points, RTL match), the hold report, CI and sign-off steps |
| mk/ | make rules of the own layout checks |
| .ci/ | CI entry point |
| signoff/ | sign-off configuration, locked limits, IR feed points, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
| tests/cases/ | planted faults for the own checks |
