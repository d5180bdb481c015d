Sign-off runs
=============

The first full layouts went through ``signoff run`` in groups, each with its own output
folder, so that the long checks (drc, lvs) ran beside the others. Slacks are the command's
own, on its fresh extraction, in both modes at ss_100C_1v60 (max RC), tt_025C_1v80 and
ff_n40C_1v95 (min RC).

Frozen RTL, one ECO round
-------------------------

Layout of the frozen RTL (commit 4cb1a7a), flow of commit 8876cd3 (stages through eco,
antenna and final, with metal fill). The groups took 10 to 43 minutes each.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - gatesim, equiv, size, structure, placement, grid, macros, power, ir, corners,
       constrained, exceptions, sdc
     - pass
     -
   * - rtl
     - fail
     - 10,801 of 22,192 registers and txa_valid, txb_valid differ; 231 RTL registers have no
       partner, all of them bits of unpacked arrays (``flags [2]``, ``stored``, ``slot_sequence``)
   * - crossings
     - fail
     - scan_out[6] and scan_out[7] take a clk_pix and a pclk register at the ends of two chains
   * - slack
     - fail
     - setup -1.236 ns at ss_100C_1v60 in func, 665 endpoints, TNS -145.8 ns; hold met
       everywhere (worst +0.059 ns)
   * - electrical
     - fail
     - 417 pins over the slew limit at ss, worst the SRAM write masks at 3.44 ns on one tie
       cell; 27 pins over capacitance
   * - clocks
     - fail
     - clock-pin slew at tt 393 ps (limit 150) on 6,898 of 22,231 pins; port skew clk_core
       0.558 ns (limit 0.5, one register) and, in shift mode, 3.08 ns (limit 1.2)
   * - parasitics, routing, lvs
     - fail
     - the clk_core trunk net is open at its buffer's output
   * - antenna
     - fail
     - 34 nets over the ratio on met3 (worst 1,189 against 400)
   * - drc, lvs
     - fail
     - the database's metal fill is missing from the GDS (layers 36/28 to 59/28); the deck
       itself found no violation
   * - goals, record
     - fail
     - run in a group without the bench figures, and with no runs/signoff.csv yet

The worst setup path at ss_100C_1v60::

    Startpoint: u_reorder.u_free_list_b.free_q[25]$_DFF_PN1_
    Endpoint: u_reorder.u_writer_b.slot_sequence[279]$_DFFE_PP_
       4  171.8572    1.2276    0.9620    6.7911 ^ _060431_/Y (sky130_fd_sc_hd__inv_2)
       6  239.2092    1.3458    1.2914   15.6636 ^ _064692_/Y (sky130_fd_sc_hd__nor2_8)
      14  155.2934    0.6735    1.2694   16.9331 ^ place15422/X (sky130_fd_sc_hd__buf_4)
                                          -1.2362   slack (VIOLATED)

Each failure led to a flow change: a second ECO round on the extraction of the first
(runs/routing.rst), one tie cell for each constant load, the trunk routed again at the default
rule, a second antenna round, and no metal fill in the block. The scan-out crossings got a
``[[crossing]]`` entry of scheme ``other``. The clock-pin slew and the shift-mode port skew
need a new clock tree and are open.

Current RTL, two ECO rounds
---------------------------

Layout of commit 1980026's RTL (the egress scheduler fix), flow of commit e32f63d: stages
droute, eco, antenna, ties, eco2, antenna2 and final, without metal fill. Picture:
runs/layout.png (met1 blue, met2 red, met3 green, met4 gold).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, bench, goals
     - pass
     - throughput 996 per mille, latency 10 cycles, 12 of 12 runs
   * - gatesim, equiv, rtl, size, structure, crossings
     - pass
     - 82,454 synthesized cells
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - pass
     - 160 mW; drc 42 minutes, lvs 20 minutes
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -0.065 ns at ss_100C_1v60 on one endpoint; hold +0.034 ns worst
   * - electrical
     - fail
     - 954 pins over slew at ss (SRAM din 2.42 ns), 21 over capacitance
   * - clocks
     - fail
     - clock-pin slew 412 ps at tt (limit 150); shift-mode port skew 3.07 ns (limit 1.2)
   * - antenna
     - fail
     - 7 nets, six on SRAM din pins
   * - coverage, mutants
     - pass
     - run by CI on this RTL (97.9% lines, 95.1% branches, 90% and 90% mutants)

The extraction before the second ECO round read -0.331 ns (TNS -1.36 ns), against -1.802 ns
before the first. The rtl check, which failed on the frozen RTL's layout with every unmatched
register a bit of an unpacked array, passes on this one; the cause of that failure was not
looked into further. The own checks on this database: scan shift passes (8 chains, 2,778 to
2,779 flops), hold buffers pass, clock tree fails (clk_core 4.95 ns insertion and 1.83 ns
skew at ss, clk_pix 0.91 ns skew; clk_rxa and clk_rxb are also reported without a tree because
the check counts an antenna diode on the port net as a sink, a fault of the check).

Current RTL, descriptor SRAM raised
-----------------------------------

Layout of commit 621bf37's RTL, flow of commit 4d80328 with the clock-tree stage of 5f54d87
(commit 3f079e9): stages droute, eco, antenna, ties, eco2, antenna2 and final, built by
``make signoff`` at 14 threads in 107 minutes. The sign-off command ran in one piece in 42
minutes (``signoff run signoff/ring_switch.toml --out build/signoff/full --record``) and gave
SIGNOFF FAIL, with 21 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure
     - pass
     - 12 of 12 runs; 85,114 synthesized cells
   * - placement, macros, grid, routing, power, drc, lvs, parasitics, corners
     - pass
     - 168.3 mW; 6.45 m of wire
   * - sdc, constrained, exceptions
     - pass
     - 86,179 timed endpoints, 10 exceptions
   * - slack
     - met; failed only on its pending row
     - setup +0.181 ns, hold +0.051 ns worst over both modes and three corners
   * - antenna
     - met; failed only on its pending row
     - no net over the ratio
   * - electrical
     - open
     - 52 pins over the 1.5 ns slew limit at ss (worst 2.432 ns) and 4 over capacitance (worst
       234 fF against 181 fF), all behind four ``wire`` buffers of the second ECO round that drive
       scan inputs of the camera packet builders
   * - clocks
     - open
     - clock-pin slew at tt 308 ps (limit 150) on 50 of 22,374 pins on nine leaves; clk_pix port
       skew 0.544 ns (limit 0.5) on one register, ``u_cam3.u_pixel_writer.pixel_q[0]``; the
       shift-mode port windows pass
   * - crossings
     - fail
     - scan chain 7 now ends on ``u_apb_regs.request_wdata[8]``, which the ``other`` entry for
       scan outputs did not name
   * - ir
     - error
     - two feed points of signoff/power_sources.toml lie on no met4 strap: the file was made for
       the first layout's grid
   * - rtl
     - fail
     - 10,852 of 22,335 registers reported different, with names such as
       ``u_cam0.u_packet_builder.channel[0]`` listed both as only in the RTL and only in the
       netlist; with ``--seed 2`` the same check passes 6 of 6 on the same netlist and RTL
   * - goals
     - fail
     - die area 7.7316 mm2 against the freeze box of 7.6789 mm2

The scan-output entry now takes every flop that ends a chain (``from = ["*"]``), since the
stitch by location decides which flop that is; ``--only crossings`` then passed 9 of 9 on the
same database. The feed points were generated again from the final database
(``make ir-sources``). Electrical and clocks led to two more stages (runs/routing.rst and
runs/clock_tree.rst). The rtl verdict changes with the draw on unchanged inputs, so it is a
fault of the check; it stands in signoff/pending with a reason that starts with "tool:". The die
area comes from the floorplan, which sizes the core from the synthesized cell area, and the
review's C7 fix raised that from 854,721 to 876,332 um2.

Current RTL, four ECO rounds and the leaf stage
-----------------------------------------------

``make signoff THREADS=14`` on commit 74d5cf6: the layout with the new eco3, antenna3,
leaves, eco4 and antenna4 stages, the views, the sign-off command in one piece (39 minutes) and
the own checks. Its build folder already held the stages up to the leaf stage, built earlier
from the same files, so this run built eco4 onwards (20 minutes). SIGNOFF FAIL, 25 checks
passed; the figures went to runs/signoff.csv (``--record``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings
     - pass
     - 12 of 12 runs, throughput 996 per mille, latency 10 cycles; 98.3% lines, 95.7%
       branches; mutants 27 of 30 and 18 of 20
   * - placement, macros, grid, routing, antenna, power, ir, drc, lvs, parasitics, corners
     - pass
     - 168.4 mW; IR drop 0.56% (VDD) and 0.65% (VSS); no antenna net
   * - sdc, constrained, exceptions
     - pass
     - 86,179 timed endpoints
   * - slack
     - pass
     - setup +0.181 ns at ss; hold +0.053 ns at ff in both modes; removal +0.027 ns (shift,
       tt, ``rst_pix_n``)
   * - electrical
     - fail
     - 23 pins over 1.5 ns slew at ss (worst 1.552 ns), one clock delay cell at 81.97 fF
       against 81.49
   * - clocks
     - fail
     - 33 of 22,374 clock pins over 150 ps at tt (worst 279 ps, ``scan_lockup_6_0/GATE_N``);
       clk_pix port window 0.812 ns at ss on ``u_cam3.u_pixel_writer.pixel_q[0]``; shift-mode
       window 0.351 ns against 1.2
   * - rtl
     - fail
     - the same 10,852 registers as in the run before
   * - goals
     - open
     - die area 7.7316 mm2 against 7.6789

Against the run before, electrical fell from 52 to 23 slew misses and from 4 to 1
capacitance misses, and the clock-pin slew misses from 50 to 33. The clk_pix port register
that the leaf stage gave a driver of its own moved from 0.544 to 0.812 ns early: its long leaf
wire had been delaying it, and the stage took that wire away without adding delay. The worst
hold slack fell from +0.051 to +0.027 ns.

The own checks of the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, and the planted faults
     - pass, 7 of 7
   * - four-state reset and its planted fault
     - pass
   * - scan shift through all chains, and the planted fault
     - pass, 8 chains of 2,796 to 2,797 flops
   * - hold-buffer area, and the planted fault
     - pass, 1.59% (1,927 buffers)
   * - clock tree on the sign-off extraction
     - fail: clk_core skew 0.755 ns and clk_pix 1.206 ns at ss, clk_pix 0.663 ns at tt;
       insertion 5.39 to 6.03 ns at ss in every domain
   * - clock-tree planted faults
     - fail in the run: the diode case required pclk to pass at every corner, and pclk misses
       3.5 ns of insertion at ss with or without the diode. The case now compares pclk's sinks
       with those of the checked database, and ``make check-clock-tree-bad`` alone on the same
       database then passed (89 sinks at each corner)
   * - hold report and IR feed points, with their planted fault
     - pass (runs/hold.rst)
   * - RTL match (Yosys equivalence of the RTL and the synthesized netlist)
     - fail: the proof timed out after 300 s, and the check fails on the good netlist as well,
       so it is not yet a stand-in

``signoff run --only rtl --seed 2`` on this run's final netlist passed 6 of 6, as it did on the
run before, where the default draw fails.

RTL-freeze box, leaves cut at the tree stage
--------------------------------------------

``make signoff THREADS=14`` on commit c13abc8, in a fresh checkout whose build folder started
empty except for the synthesized netlist and the SRAM views (copied with matching keys). The
layout came from the flow of commit 10d5632: the floorplan on the RTL-freeze box, the leaf cuts
and port-register balancing in the clock-tree stage, and repair to 10% under the slew and
capacitance limits. Every stage from the floorplan on was built for this run (about four hours
at 8 and 12 threads), and the layout step of ``make signoff`` found them all current. The
sign-off command ran in one piece in 43 minutes at 12 threads, with the own checks beside it.
SIGNOFF FAIL, 24 checks passed; the figures went to runs/signoff.csv (``--record``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings
     - pass
     - 12 of 12 runs, throughput 996 per mille, latency 10 cycles; 98.3% lines, 95.7%
       branches; mutants 27 of 30 and 18 of 20; 85,114 synthesized cells
   * - placement, macros, grid, routing, antenna, power, ir, drc, lvs, parasitics, corners
     - pass
     - 110,263 placed cells; 6.64 m of wire; 171.5 mW (39.3 mW clock); IR drop 0.57% (VDD)
       and 0.63% (VSS); no antenna net; drc ended last, 43 minutes into the run
   * - sdc, constrained, exceptions, slack
     - pass
     - setup +0.304 ns at ss; hold +0.375 / +0.144 / +0.059 ns (func) and +0.405 / +0.144 /
       +0.059 ns (shift) at ss / tt / ff; removal +0.024 ns (shift, ff, ``rst_apb_n``)
   * - electrical
     - items pass; the check fails on its pending row
     - no slew, capacitance or fanout miss at any corner; worst capacitance
       ``load_slew39915/X`` 81.39 fF against 81.49 at ss
   * - clocks
     - items pass; the check fails on its pending row
     - clock-pin slew 121 ps at tt (limit 150), no pin over; func port windows at ss 0.30 ns
       (clk_core), 0.39 ns (clk_pix), 0.11 ns or less in the others; shift window 0.35 ns
       against 1.2
   * - goals
     - items pass; the check fails on its pending row
     - die area 7.6789 mm2 (3,278.88 by 2,341.92 um) against 7.6789; throughput and latency met
   * - rtl
     - open (pending, "tool:")
     - the same 10,852 registers with the default draw as on the two layouts before
   * - lock, frozen, rebuilt, levels, faults, record
     - not applicable
     - no lock folder beside the project; nothing listed; figures recorded, not compared

The three failing checks failed only because signoff/pending still listed them: the command
fails a pending row under which nothing fails ("remove the row"). The rows were removed after
the run (commit c7224c2), and ``signoff run signoff/ring_switch.toml -j 13 --out
build/signoff/full2`` on that commit, same layout and build, gave SIGNOFF OPEN in 45 minutes:
28 checks passed, record among them (the figures within 2% of runs/signoff.csv), and rtl open
on its "tool:" row with the same 10,852 registers. Against the run of commit 74d5cf6, setup rose from +0.181 to +0.304 ns, the clock-pin
slew misses fell from 33 to none (worst 279 to 121 ps), the clk_pix port window from 0.81 to
0.39 ns, the slew misses at ss from 23 to none, and the die area met the freeze box.

The own checks of the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, and the planted faults
     - pass, 7 of 7 (utilization 50.2% of the L core at placement)
   * - four-state reset and its planted fault
     - pass
   * - scan shift through all chains, and the planted fault
     - pass, 8 chains of 2,796 to 2,797 flops
   * - hold-buffer area, and the planted fault
     - pass, 1.66% (2,046 buffers)
   * - clock tree on the sign-off extraction
     - fail at ss: insertion 5.45 to 6.02 ns in every domain (limit 3.5), skew 0.82 ns in
       clk_core and 0.68 ns in clk_pix (limit 0.6); every domain passes at tt and ff
   * - clock-tree planted faults
     - pass
   * - hold report and IR feed points, with their planted fault
     - pass (runs/hold.rst)
   * - RTL match (Yosys equivalence of the RTL and the synthesized netlist), and its fault
     - fail: the proof timed out after 300 s, and the fault case stops on the good netlist

Skew trim on the route, two rounds
----------------------------------

``make signoff THREADS=13`` on commit d9ab4e5, in a worktree whose build folder was copied
from the previous run's. Only the stages from the new skew trim on (trim, trim2, eco4,
antenna4, final, GDS and views) were built again; every earlier stage's key matched, and
the layout step of ``make signoff`` found all of them current. The sign-off command ran in one
piece in 38 minutes at 11 threads: SIGNOFF OPEN, 27 checks passed and rtl open on its
"tool:" row (record not compared, since ``--record`` wrote the figures). Setup at ss was
+0.299 ns, hold +0.374 / +0.144 / +0.061 ns in func and removal +0.026 ns (shift, ff,
``rst_apb_n``), the clk_core port window 0.24 ns and the clk_pix window 0.29 ns at ss, and
clock-pin slew 121 ps at tt.

Of the 16 steps, 15 passed, among them the RTL match check (PASS, 25,537 of 25,537 points in
244 s) and its planted fault. The own clock-tree check failed at ss: clk_core skew 0.614 ns
(from 0.819), clk_pix 0.568 ns (from 0.677), and insertion 5.45 to 5.97 ns in every domain.
The third trim round (commit 3f5cd98) followed from this result.

Skew trim on the route, three rounds
------------------------------------

``make signoff THREADS=14`` on commit 3f5cd98, in a worktree whose build folder was copied
from the run above. The stages trim3, eco4, antenna4 and final, the GDS and the views were
built again (the layout step took 7 minutes), and the sign-off command ran in one piece in
38 minutes at 12 threads. SIGNOFF OPEN: 27 checks passed, rtl open on its "tool:" row, and the
figures went to runs/signoff.csv (``--record``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings
     - pass
     - 12 of 12 runs, throughput 996 per mille, latency 10 cycles; 98.3% lines, 95.7%
       branches; mutants 90% and 90%; 85,114 synthesized cells
   * - placement, macros, grid, routing, antenna, power, ir, drc, lvs, parasitics, corners
     - pass
     - 110,388 placed cells; 6.64 m of wire; 171.7 mW (39.6 mW clock); IR drop 0.57% (VDD)
       and 0.63% (VSS); drc ended last, 37 minutes into the run
   * - sdc, constrained, exceptions, slack
     - pass
     - setup +0.299 ns at ss; hold +0.381 / +0.144 / +0.061 ns at ss / tt / ff in both modes;
       removal +0.026 ns (shift, ff, ``rst_apb_n``)
   * - electrical
     - pass
     - no slew, capacitance or fanout miss at any corner in either mode
   * - clocks
     - pass
     - clock-pin slew 121 ps at tt, no pin over; func port windows at ss 0.24 ns (clk_core),
       0.29 ns (clk_pix), 0.11 ns or less in the others; shift window 0.35 ns against 1.2
   * - goals
     - pass
     - die area 7.6789 mm2 against 7.6789; throughput and latency met
   * - rtl
     - open (pending, "tool:")
     - 10,852 of 22,335 registers with the default draw, as before
   * - lock, frozen, rebuilt, levels, faults, record
     - not applicable
     - no lock folder beside the project; nothing listed; figures recorded, not compared

The own checks of the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, and the planted faults
     - pass, 7 of 7 (utilization 50.2% of the L core at placement)
   * - four-state reset and its planted fault
     - pass
   * - scan shift through all chains, and the planted fault
     - pass, 8 chains of 2,796 to 2,797 flops
   * - hold-buffer area, and the planted fault
     - pass, 1.66% (2,046 buffers)
   * - IR feed points, and the planted fault
     - pass
   * - RTL match (Yosys equivalence of the RTL and the synthesized netlist), and its fault
     - pass, 25,537 of 25,537 points in 290 s; the fault case fails on the one register it
       breaks
   * - clock tree on the sign-off extraction
     - fail at ss on insertion only: 5.45 to 5.97 ns in every domain (limit 3.5); skew
       within 0.6 ns in every domain at every corner (clk_core 0.580 ns, clk_pix 0.571 ns at
       ss)
   * - clock-tree planted faults
     - pass
   * - hold report
     - written (runs/hold.rst)

Against the run of commit c13abc8, clk_core skew at ss fell from 0.819 to 0.580 ns and
clk_pix from 0.677 to 0.571 ns, the clk_core port window from 0.30 to 0.24 ns and the clk_pix
window from 0.39 to 0.29 ns. Setup moved from +0.304 to +0.299 ns and hold at ff from +0.059
to +0.061 ns; the trim added 95 clock cells and no hold buffer.

Clean build, commit a987d4a
---------------------------

``make signoff THREADS=14`` on commit a987d4a, in a fresh worktree whose build folder started
empty: synthesis, the SRAM views, every layout stage, the GDS and the hand-off views, then
``signoff run signoff/ring_switch.toml`` in one piece and the own checks, as
scripts/signoff_steps.sh runs them. From this commit on, each layout stage runs at the thread
count that built the layout of the run of commit 3f5cd98 (8 up to placement, 12 from the
tree to the leaf stage, 7 for the trim stages, eco4 and antenna4, 14 for the final stage);
the flow files are those of commit 3f5cd98, and the hold report reads its constraints after
the parasitics (runs/hold.rst).

The whole run took 4 h 23 min (263 min of wall time): the layout step 3 h 34 min (12,869 s),
the sign-off command 42 minutes (2,541 s at 12 jobs, drc last), and the own checks beside and
after it. Beside it the machine ran only short jobs of one to three threads (the sign-off rtl
check alone, a hold report, DEF and GDS comparisons). Each stage's
database was compared with the one that the run of commit 3f5cd98 used, by SHA-256 of the
.odb file and, where that differed, of a DEF written from each:

.. list-table::
   :header-rows: 1

   * - stages
     - minutes in this run
     - compared with the run of commit 3f5cd98
   * - synthesis (netlist and database), floorplan, macros, pins, taps, grid, scan
     - 2
     - identical .odb (and netlist)
   * - global, place
     - 25, 2
     - identical .odb
   * - cts, shift, groute, droute
     - 9, 1, 6, 23
     - identical .odb
   * - eco, antenna, ties, eco2, antenna2, eco3, antenna3, leaves
     - 12, 34, 13 (ties and eco2), 7, 8, 6, 8
     - identical .odb
   * - trim, trim2, trim3, eco4, antenna4, final
     - 11, 10, 10, 10, 9, 1
     - .odb files differ in their bytes; the DEFs written from trim, trim3 and final are
       identical, and so are the logs apart from run times and folder names
   * - GDS, hand-off views
     - 1, 6
     - netlist and abstract LEF identical; the GDS files differ in their bytes, and KLayout's
       LayoutDiff finds their content identical (it finds the GDS of commit c13abc8's
       layout different, as it should)

Results
~~~~~~~

The sign-off command gave SIGNOFF OPEN: 27 checks passed, and rtl is open on its "tool:" row
(10,852 of 22,335 registers different with the default draw, as before). Its report
(build/signoff/full/report.json) holds the same verdicts, items and figures as that of the run
of commit 3f5cd98, apart from the bench's simulation time and the hashes of the two final
files above, and ``--record`` wrote a runs/signoff.csv identical to the committed one. So
every figure of the table under "Skew trim on the route, three rounds" stands for this run
too: setup +0.299 ns at ss, hold +0.381 / +0.144 / +0.061 ns at ss / tt / ff in both modes,
removal +0.026 ns (shift, ff, ``rst_apb_n``), clock-pin slew 121 ps at tt, func port windows
at ss 0.24 ns (clk_core) and 0.29 ns (clk_pix), shift window 0.35 ns, no electrical miss,
110,388 placed cells, 6.64 m of wire, 171.7 mW, IR drop 0.57% (VDD) and 0.63% (VSS), die
area 7.6789 mm2, antenna, routing, drc and lvs clean.

The own checks, 16 steps in all (scripts/signoff_steps.sh), 15 passed:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - layout (``make views``)
     - pass
     - 12,869
   * - floorplan and scan targets; planted faults
     - pass; pass
     - 30; 39
   * - four-state reset (with its planted fault)
     - pass
     - 2
   * - scan shift through all chains; planted fault
     - pass, 8 chains of 2,796 to 2,797 flops; pass
     - 137; 146
   * - hold-buffer area; planted fault
     - pass, 1.66% (2,046 buffers); pass
     - 117; 113
   * - IR feed points; planted fault
     - pass; pass
     - 3; 15
   * - RTL match; planted fault
     - pass, 25,537 of 25,537 points; pass
     - 272; 539
   * - sign-off command
     - SIGNOFF OPEN (rtl)
     - 2,541
   * - clock tree on the sign-off extraction
     - fail at ss on insertion only (5.45 to 5.97 ns, limit 3.5), skew within 0.6 ns in
       every domain at every corner (clk_core 0.580 ns, clk_pix 0.571 ns at ss); the same
       table as in runs/clock_tree.rst
     - 51
   * - clock-tree planted faults
     - pass
     - 212
   * - hold report
     - written (runs/hold.rst): func +0.374 / +0.144 / +0.061 ns, shift +0.359 / +0.078 /
       +0.026 ns at ss / tt / ff, the worst at ss being removal checks; SRAM-launched paths
       +5.800 / +6.052 / +6.230 ns (estimates)
     - 113

The step counted as failed is ``make signoff``'s own clock-tree check, on insertion delay at
ss (runs/clock_tree.rst, "Library first"). The layout picture (runs/layout.png) is this run's
``build/flow/final/ring_switch.png``, byte for byte the committed one.

The runs of commits c13abc8, d9ab4e5 and 3f5cd98 built on keyed stages of earlier runs, made
at mixed thread counts (that of c13abc8 on all but the synthesized netlist and the SRAM
views). This run started from an empty folder and shows that a fresh checkout of commit
a987d4a rebuilds the same layout and gives the same sign-off result.

Global route without overflow, commit 93ddaa1
---------------------------------------------

``make signoff THREADS=14`` on commit 93ddaa1 in a fresh worktree. Its flow differs from that
of commit a987d4a in two files: the global-route stage routes without the pin access analysis,
with up to 50 rip-up iterations and no overflow allowed (commit 657ce04, runs/routing.rst,
"Access points of the data SRAMs' pins"), and the detailed-route wrapper also recovers from a
net that the router leaves broken (commit 93ddaa1). The build folder started with the stages
from synthesis to shift copied from the clean build of commit a987d4a, whose keys these
commits leave unchanged (make rebuilt none of them), so the run rebuilt the layout from the
global route on. A first run on commit 657ce04 stopped in the antenna stage
(runs/routing.rst); its groute, droute and eco databases were the same as this run's (the eco
database compared by SHA-256, the stage run again since its key holds flow/route.tcl).

Layout from the eco stage to the views: 149 minutes (8,961 s, the layout step of ``make signoff``); sign-off command
2,494 s at 12 jobs. Stage by stage against the run of commit a987d4a:

.. list-table::
   :header-rows: 1

   * - stage
     - run of commit a987d4a
     - this run
   * - groute: overflow, setup on the first route (ss), hold (ff)
     - 148 in 75 gcells, -0.109 ns, +0.043 ns
     - 0 after 12 extra iterations, +0.106 ns, +0.027 ns
   * - droute: iterations to no violation, minutes
     - 8, 23
     - 6, 23
   * - eco: setup before repair (extracted), cells resized / buffers / hold buffers
     - -0.357 ns (TNS -0.369), 122 / 23 / 1, and 4 resized by setup repair
     - -0.217 ns (TNS -0.217), 119 / 22 / 1, no setup repair
   * - antenna: nets before repair, diodes, route sessions
     - 1,330, 10,050, 3 (two DRT-1231 stops)
     - 1,289, 9,760, 2 (one DRT-0206 stop)
   * - eco2 / eco3: setup before repair
     - -0.157 / +0.187 ns
     - +0.103 / +0.139 ns
   * - trim, trim2, trim3: clk_core leaves late / early, cells added
     - 3 / 42, 1 feed and 51 delay cells; 0 / 21, 27; 0 / 12, 16
     - 14 / 78, 1 feed and 81 delay cells; 0 / 26, 26; 0 / 6, 6
   * - every route stage: router violations left
     - 0
     - 0

Results
~~~~~~~

The sign-off command gave SIGNOFF OPEN: 27 checks passed, and rtl is open on its "tool:" row
(10,852 of 22,335 registers different with the default draw, the same figure as on every
earlier final netlist). Against the run of commit a987d4a:

.. list-table::
   :header-rows: 1

   * - figure
     - run of commit a987d4a
     - this run
   * - setup, func, ss_100C_1v60
     - +0.299 ns
     - +0.153 ns (``u_reorder.u_descriptors.read_data[19]`` to
       ``u_reorder.u_pipeline.p4_record_q[12]``)
   * - hold, func, ss / tt / ff
     - +0.374 / +0.144 / +0.061 ns
     - +0.391 (removal) / +0.163 / +0.064 ns
   * - hold and removal, shift, ss / tt / ff
     - +0.359 / +0.078 / +0.026 ns
     - +0.350 / +0.070 / +0.023 ns, each the removal check on ``rst_apb_n`` to
       ``u_reset_apb.stage2_q``
   * - clock-pin slew at tt
     - 121 ps
     - 124 ps
   * - port-register window, func, ss: clk_core / clk_pix / others
     - 0.24 / 0.29 / at most 0.11 ns
     - 0.25 / 0.29 / at most 0.09 ns
   * - port-register window, shift, ss
     - 0.35 ns
     - 0.28 ns
   * - electrical misses
     - none
     - none
   * - placed cells, wire, vias
     - 110,388, 6.64 m, 937,200
     - 110,249, 6.63 m, 924,910
   * - power at tt, IR drop VDD / VSS
     - 171.7 mW, 0.57% / 0.63%
     - 171.9 mW, 0.57% / 0.63%
   * - antenna, routing, drc, lvs
     - clean
     - clean

The own checks, 16 steps in all (scripts/signoff_steps.sh), 15 passed: the layout (8,961 s);
floorplan and scan targets and their planted faults; the four-state reset; scan shift through
all 8 chains and its planted fault; hold-buffer area, 1.66% (2,046 buffers, 20,480 um2 of
1,230,848 um2) and its planted fault; IR feed points and their planted fault; the RTL match,
25,537 of 25,537 points (262 s), and its planted fault; the sign-off command (2,494 s,
SIGNOFF OPEN on rtl); the clock-tree planted faults. The hold report gives the sign-off
figures above, the worst at ss being removal checks, and SRAM-launched paths +5.820 / +6.082 /
+6.257 ns (estimates). The failed step is the own clock-tree check on the sign-off extraction,
on insertion delay at ss only:

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 5.918 / 3.340 / 2.162
     - 0.558 / 0.359 / 0.227
   * - clk_rxa
     - 5.580 / 3.117 / 2.049
     - 0.138 / 0.079 / 0.057
   * - clk_rxb
     - 5.837 / 3.271 / 2.140
     - 0.126 / 0.105 / 0.075
   * - clk_pix
     - 5.923 / 3.307 / 2.169
     - 0.548 / 0.272 / 0.166
   * - pclk
     - 5.488 / 3.158 / 2.102
     - 0.124 / 0.080 / 0.059

The whole ``make signoff`` took 3 h 17 min (197 min of wall time). Beside it the machine ran
the sign-off rtl check alone on scratch netlists (one or two jobs) and three short synthesis
trials at two threads ("The rtl check and the synthesized netlist" below records them). The
layout picture (runs/layout.png) is this run's ``build/flow/final/ring_switch.png``, and
runs/signoff.csv was written by this run's ``--record``. Setup lost 0.146 ns against the run
of commit a987d4a, on a path of the descriptor SRAM's read data that the new route lengthened;
it was not traced further.

The rtl check and the synthesized netlist
-----------------------------------------

The rtl check's "tool:" row (signoff/pending) rests on verdicts that change with the draw on
the final netlist. To see whether a layout stage has a part in it, the check was run alone
(``signoff run signoff/ring_switch.toml --only rtl --out DIR [--seed N]``, signoff 1.6d, one
or two jobs) on netlists read into a database with the kit's LEFs and the SRAM views, without
placement, in a scratch copy of the project whose configuration named that database under
``[files] odb`` (the copy is not committed). Three netlists of the current RTL:

- the flow's synthesized netlist from the clean build of commit a987d4a
  (``build/flow/synth/ring_switch.v``, ORFS synthesis with flow/config.mk);
- a netlist from a plain Yosys script: ``read_slang``, ``proc``, ``flatten``,
  ``chformal -remove``, ``synth -flatten``, ``splitnets``, ``rename -wire t:*DFF*``,
  ``dfflibmap`` and ``abc`` on the tt_025C_1v80 Liberty without scan flops, ``setundef -zero``,
  ``splitnets``, ``opt_clean -purge``, ``hilomap`` (22,359 flops);
- the same script with ``keep`` set on every flop before ``synth``, so that equal flops are
  not merged (22,455 flops).

.. list-table::
   :header-rows: 1

   * - netlist
     - draw
     - verdict (registers item)
     - seconds
   * - flow synthesis
     - default
     - open: 10,852 of 22,335 registers differ
     - 319
   * - flow synthesis
     - ``--seed 2``
     - pass: 22,450 of 22,450 proved
     - 438
   * - flow synthesis
     - ``--seed 3``, ``4``, ``5``
     - open: 10,928 of 22,336; 10,940 of 22,328; 10,942 of 22,329 differ
     - 301, 269, 291
   * - plain script
     - default, ``--seed 2``, ``4``, ``5``
     - pass: 22,486 of 22,486 proved, each time
     - 135, 150, 144, 140
   * - plain script, no merging
     - default, ``--seed 3``
     - pass: 22,495 of 22,495 proved, each time
     - 133, 112

The flow's synthesized netlist fails exactly as the final netlists of commits c13abc8,
3f5cd98 and a987d4a do (the same 10,852 registers with the default draw, the same 140
registers of the netlist without a partner, ``u_cam0.u_packet_builder.channel[0]`` to ``[3]``
among them), so no layout stage causes the failure: it comes with the synthesized netlist. The
check's help says that proofs are quicker and clearer when flops keep their names
(``splitnets; rename -wire t:*DFF*`` before ``dfflibmap``), and both netlists of the plain
script, which do that, were proved with every draw tried. The two merging netlists hold
almost the same flops (22,370 in the flow's, 22,359 in the plain script's, the same 9,722
enable flops and 112 clock gates), but 172 of the flow's flops are named after another wire
of the same signal where the plain script names the register: a synchronizer's output port
``u_cam0.u_packet_builder.gen_write_pointer.u_sync_write_pointer.q[*]`` for its last stage
``...u_sync_write_pointer.g_three.stage3_q[*]``, ``u_apb_regs.st_wdata[*]`` for
``u_apb_regs.core_wdata[*]``, ``u_policer.passed[*]`` for ``u_policer.stage5[*]``, and so
on (flop names compared with ``comm`` on the two netlists). The ORFS script calls
``renames -wire`` before its flop mapping; its log shows no rename pass. A scratch trial of
the flow's synthesis with ``splitnets`` and ``rename -wire t:*DFF*`` run just before
``dfflibmap`` (a wrapper of ORFS's synth.tcl as SYNTH_SCRIPT, two threads, 77 s) gave the same
22,370 flop names as the flow's netlist and the same chip area (2,777,335.8 um2, macros
included), so at that point each flop's output wire already carries the alias; the name has
to be fixed earlier in the script, where the plain script's order (``flatten`` right after
``proc``, then ``synth``) leaves the register's own name on the wire. A second trial with
``flatten`` in the flow's canonicalization hook (SYNTH_CANONICALIZE_TCL, 66 s) named 3,966
flops after top-level wires instead (``age_limit[0]`` for ``u_apb_regs.age_limit[0]``), which
is further from the RTL's names. The flow reads the RTL with ``read_slang --keep-hierarchy``
and the plain script without it; that difference was not tried alone. A third trial set an
attribute of its own on every register's output wire in the same hook (1,164 wires), since
Yosys's choice among equal names counts a wire's attributes; the flop names came out exactly
as the flow's, so the choice is made by an earlier rule.

What this does not show: the plain script maps with ABC's default script at the typical
corner, and neither its area nor its timing was measured; how the flow's synthesis would take
the rename (a project synthesis script in place of ORFS's, or a step inside it) is not tried.
Since the synthesized netlist feeds every stage, adopting either needs a new layout from
synthesis and a new sign-off run. The row stays until then, with this evidence in its reason.

Synthesis read flat
~~~~~~~~~~~~~~~~~~~

The difference left untried above was the one that mattered. With ``--keep-hierarchy``,
slang hands Yosys one module per unit, and flattening keeps every submodule port as a second
name of the signal behind it; the name choice in ``opt_clean`` then falls on the port. Read
without it, slang elaborates one flat module with each register under its own hierarchical
name. The flow now does that (flow/synth_read.tcl, sourced by ORFS as
SYNTH_CANONICALIZE_TCL, commit 0dba166). It clears the design that ORFS has read and reads it
again through ORFS's own procedure with only ``--keep-hierarchy`` removed, and it stops if a
later ORFS no longer passes that flag.

On the same RTL the flat read gave the same chip area (2,777,340.8 against 2,777,335.8 um2,
macros included) and 85,199 cells against 85,114, in 69 s at eight threads. The
synchronizers' last stages now carry their register names
(``...u_sync_write_pointer.g_three.stage3_q``). The rtl check alone on that netlist, in the
same scratch copy as above:

.. list-table::
   :header-rows: 1

   * - netlist
     - draw
     - verdict
     - seconds
   * - flat read
     - default
     - pass, 6 of 6 items
     - 162
   * - flat read
     - ``--seed 3``, ``--seed 4``
     - pass, 6 of 6 items, each time
     - 156, 151

The camera FIFOs' Gray pointer flops now come out under the name of the wire that takes them
to the other side's synchronizer (``u_cam0.read_gray[*]`` for
``u_cam0.u_packet_builder.read_gray[*]``, ``u_cam0.u_packet_builder.write_gray[*]`` for
``u_cam0.u_pixel_writer.write_gray[*]``), so the crossings check found 32 unlisted
crossings. The synchroniser entry in signoff/ring_switch.toml now names them so, and on the
synthesized netlist the crossings check then fails only on the scan entry, as it does on any
netlist without chains.

Our own proof (scripts/rtl_match.sh) left 16 points unproved on the flat-read netlist, all
on those pointers. Reading the RTL flat in the proof as well changed nothing. The cause was in
the twin naming: the pointer's top Gray bit and its equal binary bit are one flop in the
netlist, named after a wire that is neither twin's name, so the twins stayed unnamed and ran
free. The proof now follows the RTL's wire aliases from the twins to the flop (commit
5ccd77f), which leaves 7 points unproved, the top pointer bits of ``u_cam1`` and ``u_cam2``
(``u_cam1.u_packet_builder.write_gray[3]``, ``u_cam2.read_gray[2]`` and ``[3]`` and the
twins behind them). Their induction fails at four and at six steps, while the same points of
``u_cam0`` and ``u_cam3``, whose logic is the same, are proved. A second induction round
and an 8-step ``equiv_simple`` on the 7 points proved none. Giving every flop that carries an
alias name its register's name as well (3,724 flops) left the same 7 and slowed the sweep, and
was not kept. The netlist of the earlier synthesis still passes with the new proof (25,543 of
25,543 points). The cause of the 7 is not found; the sign-off rtl check passes on the same
netlist with three draws, and the proof's planted fault cannot be shown while its good
netlist fails, so both own steps stood as misses.

The cause was in the induction's model, not in the netlist. The model holds the open points'
input cones up to the proven points, and a proven point's cell stays in the model with its
RTL side outside it. In ``u_cam1`` and ``u_cam2`` the netlist computes the top pointer bit from
a net that kept the name of a clock gate's enable port
(``u_cam1.u_pixel_writer.gen_entry[7].u_entry_gate.enable``), a proven point, so the netlist
side read a free value there while the RTL side computed the same enable from the pointer
registers; in ``u_cam0`` and ``u_cam3`` ABC's net for it had no name. On the 111 open points of
a scratch copy, taking that one proven cell out made the two ``u_cam1`` points provable. The
proof now takes out every proven point on a net that no register drives before the induction
(commit d384342), so its cones stop only at register points; such a point is proven and is
counted so. Results of ``scripts/rtl_match.sh`` at four processes:

.. list-table::
   :header-rows: 1

   * - netlist
     - points proved
     - proven points taken out
     - induction
   * - flat-read synthesis (build of commit 0dba166)
     - 25,541 of 25,541
     - 3,075
     - 35 s, 111 points
   * - the same with the planted fault (``u_policer.access_index[0]``)
     - 25,540 of 25,541, the faulty register named
     - 3,075
     - 30 s
   * - earlier synthesis (build of commit 93ddaa1)
     - 25,543 of 25,543
     - 3,015
     - 42 s, 323 points

Flat-read synthesis from an empty folder
----------------------------------------

The layout of the flat-read synthesis was built in a fresh clone with an empty build folder by
``make THREADS=14 views`` on commit 0dba166 (5 h 22 min from synthesis to the final database, started at 09:09). Its sign-off run has not been made:
the stages after the global route took one and a half to four times as long as on the run of
commit 93ddaa1, and the session ended before ``make signoff`` could run. The build folder
keeps every stage, and the commits since 0dba166 change no stage input, so ``make signoff`` on
a later commit starts from the views. Beside the layout the machine ran the own RTL proof on
scratch folders (up to eight processes), the early sign-off run and the floorplan checks of
CI on the global database, one placement trial at four threads and two scratch timing
sessions at two threads; none of them wrote into the build folder's stages.

Stage by stage against the run of commit 93ddaa1 (its stages up to shift are those of the
clean build of commit a987d4a). Setup is the flow's own view, with the scan controls free:

.. list-table::
   :header-rows: 1

   * - stage
     - run of commit 93ddaa1
     - this run
   * - synthesis: cells, chip area with macros
     - 85,114, 2,777,335.8 um2
     - 85,199, 2,777,340.8 um2
   * - global: HPWL after legalization, setup at its end
     - 5.30 m, -3.59 ns (TNS -383)
     - 5.58 m, -2.11 ns (TNS -3,121)
   * - place: setup after repair (tree uncertainty included)
     - +0.006 ns
     - -0.296 ns (``u_reorder.desc_read_data[8]`` to ``p4_owner_b_q[6]``)
   * - cts: setup after repair, worst / worst not from scan_en
     - +0.096 ns (scan_en)
     - -1.867 ns (scan_en) / -0.166 ns
   * - groute: overflow, setup after repair, worst / not from scan_en
     - 0, -0.109 ns
     - 0 after 15 extra iterations, -0.405 ns / +0.080 ns
   * - droute: iterations to no violation
     - 6
     - 8
   * - eco / eco2: setup before repair (extracted), worst / not from scan_en
     - -0.217 / +0.103 ns
     - -0.817 / -0.490 ns, -1.015 / -0.058 ns
   * - antenna / antenna2: nets before repair, diodes of the first pass
     - 1,289 / 40, 6,721 / 256
     - 1,190 / 35, 5,746 / 177
   * - eco3: setup before repair, worst / not from scan_en
     - +0.139 ns
     - -0.952 / -0.065 ns
   * - antenna3: nets before repair
     - 6
     - 1
   * - trim, trim2, trim3: clk_core leaves late / early, cells added
     - 14 / 78, 1 feed and 81 delay cells; 0 / 26, 26; 0 / 6, 6
     - 8 / 65, 2 feeds and 65 delay cells; 0 / 167, 167; 0 / 64, 64
   * - eco4: setup before repair, worst / not from scan_en
     - +0.149 ns
     - -1.047 / -0.066 ns
   * - final: the flow's own antenna check
     - 0 nets
     - 1 net (``clknet_2_1_0_clk_core_tap_0_net``, at the input of a trim buffer); the sign-off antenna check was not run

The scan_en paths are timed only in the flow's sessions, which leave the scan controls free
and give scan_en the whole core period to every flop. The tree that the global stage builds for
it before placement can only follow netlist order, and on this netlist the farthest flop sat
17 buffers and 11.5 ns from the port at placement (8 buffers and 8.7 ns on the clean build of
commit a987d4a). To flops of the other clocks the budget is the 12.4 ns crossing bound less
the clk_core insertion that the port's budget carries, so these paths missed once the tree was
built, and setup repair stopped on them (69 cells resized at the clock-tree stage against 143).
The other paths read -0.058 ns before the second ECO round and -0.065 ns before the third, in
the same view. Sign-off holds scan_en at 0 in func and at 1 in shift and does not time them. A
scratch timing session on the eco database with the sign-off func constraints (slow corner,
maximum-RC extraction) read +0.376 ns, but its clock arrivals were about 1.5 ns below the
flow's for the same registers, which is not explained, so it gives no sign-off figure. A trial of the
placement stage that takes the scan_en tree out and builds it again from the placed flops, with
strong buffers only, gave 9.2 ns to the farthest flop; it was not put into the flow, since it
would have meant the layout again from placement.

On the final database the rtl check alone (``signoff run signoff/ring_switch.toml --only rtl``,
one job, default draw) passed 6 of 6 items in 188 s, compared with scan_en and test_mode at 0,
where every final netlist of the earlier synthesis had failed with this draw. No other check
of the sign-off command and none of the own checks has been run on this layout. The flow's
sessions read the paths not from scan_en at -0.066 ns before the fourth ECO round, with the
scan controls free, so whether setup at sign-off holds is open, as are hold, electrical,
clocks, antennas, DRC and LVS on this layout.
