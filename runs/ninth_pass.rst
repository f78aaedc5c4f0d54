.. -----------------------------------------------------------------------------
.. ninth_pass.rst : the late ECO's filler stall, slice trials, fifth make signoff
.. -----------------------------------------------------------------------------

=====================================================================
Late ECO Filler Stall, Slice Utilization Trials, Fifth Make Signoff
=====================================================================

This record covers the cause of the filler stall that stopped the late
change's ECO L7 (``eighth_pass.rst``, section 3) and its fix (21e8e69),
the ECO run L8 with that fix on the same frozen slice R21 and the slice
build R23, which both ended with their machine, trials at global route
towards the slice's utilization (U1 to U3, whose result is 98508cf), and
the fifth ``make signoff``, from a clean clone of 98508cf (section 4).
L8 ran stage by stage in the clone of the fourth ``make signoff``
(6830594, pulled to 21e8e69), on that run's R21 and R22 databases, views
and reports, not in a ``make signoff`` of its own.

1 Cause of the filler stall
===========================

``flow/late_eco.tcl`` was copied to a scratch script that writes the
database after each of its steps and stops after the global route; each
database was then read in a session of its own and given
``filler_placement -prefix ECO_FILLER_`` with the stage's six filler
masters (scratch scripts, ``openroad -no_init``, not committed). Where the
database had no gaps yet or still carried the dont-touch marks of the
sizing step, every sixth filler was destroyed (and the marks cleared)
first; the later databases were filled as they were:

=====================================================  =========================
Database written after                                 ``filler_placement``
=====================================================  =========================
the netlist edits                                      31,909 placed in 1.2 s
the removal of cells left without loads                34,999 placed in 1.1 s
legalization of the new cells (fill cleared)           56,946 placed in 0.9 s
setup repair of the new cells                          56,946 placed in 0.9 s
clearing of the dont-touch marks                       30,367 placed in 0.7 s
the second legalization                                30,366 placed in 0.8 s
release of the locked cells                            no end within 100 s
the stage's ``eco_placed.odb``, after global route     no end within 300 s
=====================================================  =========================

The stage locked every placed cell before it cleared fill around the new
cells, and kept the locked cells as a list of handles. The fill cells that
it then destroyed stayed in that list, and the release loop set the
placement status of each of them through its stale handle: 31,956 writes
into freed slots of the instance table. The table's free list was then
broken, new instances took slots that were still in use, and
``dbInst::create``'s name check walked a looped hash chain (the stack
samples of L7 and of these runs: ``dbHashTable<_dbInst>::hasMember``, with
the memory flat). The database written that way keeps the fault, so the
stall came back in a fresh session.

The stage now keeps the locked cells by name and releases only those that
still exist. The same scratch script with that change wrote its database
after the release, and ``filler_placement`` placed 30,366 fillers in it in
0.7 s. A DEF written from the faulty ``eco_placed.odb`` and read into a
new database filled in 1.1 s as well, since the DEF reader builds a new
table. The frozen flow's routed ECO rounds (``flow/eco_buffers.tcl``) keep
their cells by name already.

The same commit lists the pin of L7's DRT-1231 stop in
``flow/late_eco_access_pins.txt``; the stage frees its net's wires from its
first run, so the first 82-minute run of L7, which only found that pin, is
not repeated on R21. The file is an input of the stage's content hash.

2 ECO L8 and slice R23, ended with their machine
=================================================

L8 ran the late-change stage with that fix (21e8e69) on R21 at 6 threads,
from 18:41:54 UTC, in the clone of the fourth ``make signoff``. Its log
read, before the run ended: the line ``ECO: 1 nets of an earlier run's
DRT-1231 pins lose their wires too`` (the listed pin's net), placement of
the new cells done 2.8 minutes into the stage and global route 3.5
minutes in, and the detailed route's first pass at 90% with 6,406
markers at about 19:20. R23, a build of the slice at 98508cf
(``make slice-gds slice-views FLOW_THREADS=5``, its own clone), started
at about 19:13. Both runs ended when their machine was shut down, before
either wrote a routed database, and their build folders went with it, so
neither gives a figure beyond those lines, and L8 neither shows nor
refutes that the fix ends the stall in the stage itself (the scratch
runs of section 1 show it on the stage's own steps).

3 Slice trials towards the utilization
======================================

R21's routed utilization is 54.7% against the 54.0% that the floorplan
check holds (``signoff/pending``). Its netlist's cell area by instance
prefix (``6_final.v`` against the kit's LEF sizes) put 221.0 um2 in 1,263
``fanout_*`` buffers, all BUFx8: the flow's own trees for nets over 48
loads (``flow/fanout_tree.tcl``) give each group of 16 loads a BUFx8, and
no later repair sizes them down. The core needs 92 um2 less cell area for
54.0%. Three trials ran the slice's placement, clock tree and global route
(``flow/place.tcl``, ``flow/slice_cts.tcl``, ``flow/groute.tcl``, 4
threads) from R21's global placement, with only the trees' buffer changed:

=====  ===========================  ========  ========  ========  =======================  =========
Trial  Trees' buffer                Placed    Tree      Global    Slack at global route    Slew
                                                        route     (setup SS, hold SS/FF)   misses
=====  ===========================  ========  ========  ========  =======================  =========
R21    BUFx8                        51.2%     54.3%     54.7%     +5.1, +22.1/+3.5 ps      0
U1     BUFx4                        50.4%     53.4%     53.8%     +2.4, +3.1/-14.2 ps      4
U2     BUFx3                        50.3%     53.3%     53.7%     +4.3, +21.4/+0.7 ps      20
U3     BUFx3, BUFx8 on macro loads  50.3%     53.3%     53.7%     +4.5, +22.0/+4.5 ps      0
=====  ===========================  ========  ========  ========  =======================  =========

In U1 and U2 every slew miss is on one tree, ``_23268_``: a tie cell's
output to 384 write-mask pins of several SRAMs, whose groups of 16 take
pins on two macros' edges, far apart (up to 456 ps against 320 ps with
BUFx3). U3 gives the trees of nets with a macro load BUFx8 (one net of
101) and every other tree BUFx3; it reads 53.7% with the slack of R21 and
no slew miss, and its global route has no overflow (307,883 um of wire
against R21's 309,633). The change is in 98508cf. The routed ECO stage of
R21 added no area after global route (5,228.1 um2 at both), so 53.7% is
the expected routed figure; the slice is built with it in R24 (section 4).

4 The fifth make signoff, at 98508cf
====================================

``make signoff`` ran once from a clean clone of main at 98508cf, with
``build/`` a link to a new, empty folder under ``/var/cache``, from
19:26:50 UTC, with ``TOP_THREADS=7`` and ``ECO_THREADS=8`` (the script's
defaults are 9 and 6; the slice's build kept its 14 threads, and the
slice's and the ECO's sign-off runs their 3 jobs). The clone was not
pulled during the run, and no result of another run was used. A clean
clone of the same commit passed ``.ci/run`` beside it (empty HOME,
``CI_CORES=4``, at nice 10): 17 of 17 steps in 3,759 s.

4.1 The slice R24
-----------------

R24 is the first slice built with the fanout trees of 98508cf. Its
placement, clock tree and global route read what trial U3 read (placed
50.3%, 53.3% after the tree; setup +4.5 ps at SS, hold +22.0 ps at SS and
+4.5 ps at FF on the global route). Its detailed route ended with 0
markers after seven passes (13,681, 2,319, 2,063, 64, 8, 8, 0) in
3,997 s, against 4,680 s for R21. On the extracted wires, with the ECO
stage's 15 threshold-voltage swaps, setup read +15.2 ps at SS and hold
+3.2 ps at FF, with no slew or load miss; the two buffer rounds found
nothing to repair, so neither routed (R21's round 1 placed one delay cell and
took about 3,360 s in two runs). The final database holds 32,104
standard cells and 5,102.3 um2 of cells and taps, 53.7% of the core
with the SRAMs, against the floorplan check's 54.0% (R21: 54.7%). The build took 5,623 s
(R21: 9,637 s):

==========================  =========  ==========
Stage                       R24 (s)    R21 (s)
==========================  =========  ==========
synthesis to pins           119        101
global placement            169        151
placement and repair        133        97
clock tree                  215        217
global route and repair     268        279
detailed route              3,997      4,680
ECO stage and apply         154        173
ECO rounds 1 and 2          158        about 3,460
fill, final, GDS, 3 views   405        460
==========================  =========  ==========

The slice's whole sign-off (``signoff run signoff/trout_slice.toml -j 3
--record``) ended in **SIGNOFF PASS** with 27 checks passed in 2,636 s
(``signoff_trout_slice_r24.txt``): setup +9.3 ps at SS (``tap_ar_ready``
to ``read_request_reg/D``), hold +16.2 ps at SS and +3.3 ps at FF
(``tap_ar_addr[42]`` to ``read_addr[42]_reg/D``), IR drop 0.40% (VDD) and
0.35% (VSS) against 0.5%, 51.4 mW, no routing violation, no DRC marker
in the sampled windows. The slice lane's own checks then passed:

=========================  ====================================================  ======
Part                       Result                                                 s
=========================  ====================================================  ======
``late_change``            E3 to E4 555.6 ps, increment loop 117.4 ps (100)      119
``latency_final``          5 edges, limit 6                                      99
``scan_shift_slice``       8 chains (845 x 6, 841, 242 flops) shift              157
``handoff_slice``          15 files in ``build/handoff/trout_slice``             341
=========================  ====================================================  ======

4.2 The top R25
---------------

The top was built on R24's views at 7 threads from 21:00:33, beside the
late ECO, in 11,454 s (R22: 8,271 s at 9 threads). Its detailed route
took 9,455 s, with 8,100, 957, 581, 5, 2, 2 and 0 markers; the ECO stage
and its rounds found nothing to repair. Final figures of the flow: setup
+25.6 ps at SS, hold +18.8 ps at SS and +5.7 ps at FF, no slew or load
miss, 27,322 cells, 42.8% utilization outside the slices. Flat timing of
R25 with R24 in all four placements passed in ``func`` and ``shift`` at
SS and FF (``flat_timing_r25.txt``): setup +18.6 ps at SS, hold +18.4 ps
at SS and +4.1 ps at FF; the slices' mean clock arrivals lie within
4.1 ps of each other at SS and 11.6 ps of the top's own (limit 30 ps).
The top's whole sign-off (``signoff run signoff/trout_top.toml -j 8
--record``) ran from 00:11:31 beside the ECO's checks and ended in
**SIGNOFF PASS** with 28 checks passed in 2,463 s
(``signoff_trout_top_r25.txt``): setup +25.6 ps, hold +5.7 ps, IR drop
1.20% on both rails against 2.5%, no slew miss (worst 314.1 ps against
320 ps), 219.3 mW. ``make check-ir-sum`` on R24's and R25's reports:
1.60% (VDD) and 1.55% (VSS) against 3%, PASS.

4.3 The late change L9 on R24
-----------------------------

The late lane ran the ECO stage on R24 at 8 threads from 21:00:33. Its
netlist edits made 1,394 new cells, took 59 spares and removed 752 cells;
legalizing the new cells needed the fill cleared 8 um around them
(31,812 fill cells; 2 and 4 um failed with DPL-0036), and the largest
move of a new cell was 20.6 um. The pin listed from L7
(``flow/late_eco_access_pins.txt``) was on R24's net ``_01553_``, whose
wires the stage freed. The first run's detailed route stopped on
DRT-1231 in its third pass (8,777 and 1,783 markers after the first two)
on another frozen scan flop's input, ``u_ring_node.send_flits\[40\]_reg/SI``,
whose net no edit had touched; the stage listed that net and ``make`` ran
it again from its input at 22:17, about 77 minutes after the start. The
second run's route ended with 0 markers after 22 passes (8,778, 1,821,
1,245, 462, 369, 166, 65, 43, 43, 4, 3, 3, then 1 for eight passes, 0),
125.5 minutes into the run, with 2,308 nets rerouted and no antenna
violation. Then ``filler_placement`` placed 30,229 fillers at once: the
fix of section 1 holds in the stage itself, and the late change has its
first ECO database, GDS and views. Run 2 took 7,606 s, and the part
``late_eco`` (both runs, GDS, three views and the sign-off configuration)
12,363 s.

The ECO slice does not meet its timing. On its own extraction, under the
flow's SDC (which keeps 135 ps of extra uncertainty on the histogram
macros' clocks and the forwarding registers for the late change), setup
reads -250.4 ps at SS (total -12,848.9 ps) and hold +0.5 ps at FF, and
new cells' inputs see up to 643.7 ps of slew against 320 ps. The worst
path starts at ``u_hist_bw.slot_half_reg``, a frozen register whose
output now drives 43 loads (47.3 fF, 593 ps of slew, 301 ps of delay),
and runs through 13 new cells and a frozen hold buffer into the
histogram SRAM's ``wdata_in[32]``. The stage's sizing step keeps every
frozen cell and net dont-touch, so it can neither size nor buffer a
frozen driver whose net the copied cones loaded; that is the cause, and
the next change to the stage is to let repair size or buffer the frozen
drivers of nets that gained new loads, inside the bank cone. Without the
extra uncertainty the same path would still miss by about 115 ps, so the
miss is not the reserve's.

============================================  ================================
ECO part                                      Result
============================================  ================================
``late_eco``                                  pass (database, GDS, views)
``late_abstract`` (LEF against R24's)         pass
``late_lib_arcs`` (boundary arcs)             FAIL: 2,618 of 2,736 tables at
                                              SS and 2,561 at FF moved by more
                                              than 0.5 ps; the largest, 22.2 ps
                                              at SS on ``bus_out``, is under
                                              its port group's budget (455 ps)
``late_slice_signoff``                        FAIL in 3 s: the configuration's
                                              design file
                                              ``build/late/trout_slice_bench.json``
                                              did not exist yet
============================================  ================================

Every port group's arcs moved, the clock pin's by 0.8 ps at SS, which
points at the route: the router redraws every net of the slice, not only
the 2,308 whose wires the stage freed, so each boundary net's wires and
the clock tree's differ a little. That reading is not checked net by net.
The compare fails on any move over 0.5 ps by design; the moves stand as a
listed miss, with the budgets beside them.

The ECO's sign-off configuration names the patched bench's design file,
which ``make late-tb`` writes; no part of the lane built it before the
sign-off ran, so sign-off stopped on the missing file. The part
``late_eco`` now builds it (``scripts/signoff_all.sh``). A ``make
late-tb`` run by hand in the run's clone at 00:28, to time it (under
1 s), wrote that file into the run's build folder after the sign-off had
failed.

5 Wall times and the end of the run
===================================

From ``build/signoff_all/times.txt`` and the run's log (UTC):

=======================  ======  ======================================
Part                     Result  s (from)
=======================  ======  ======================================
``slice_build``          pass    5,623 (19:26:50)
``slice_signoff``        pass    2,636 (21:00:33)
``late_change``          pass    119
``latency_final``        pass    99
``scan_shift_slice``     pass    157
``handoff_slice``        pass    341 (ended 21:56)
``top_build``            pass    11,454 (21:00:33 at 7 threads)
``late_eco``             pass    12,363 (21:00:33 at 8 threads)
``bump_sources``         pass    4
``flat_timing``          pass    552
``top_signoff``          pass    2,463 (00:11:31)
``ir_sum``               pass    2
``late_slice_signoff``   FAIL    3 (missing design file)
``late_abstract``        pass    8
``late_lib_arcs``        FAIL    8 (arcs moved)
``late_top_gds``         pass    42
``late_change_eco``      FAIL    78 (increment loop -54.1 ps)
``late_latency``         pass    77
``late_scan_shift``      pass    130
``late_reset_x``         pass    26
``late_flat_timing``     FAIL    580 (setup -150.4 ps at SS)
``handoff_eco``          pass    1,164
``scan_shift_top``       pass    2,643 (00:20:39; 8 chains of 4,273 to
                                 1,291 flops)
``floorplan_final``      pass    125 (slice 53.7%, top 42.8%, channels
                                 3.510 um)
``eco``                  pass    5
``reset_x``              pass    124
``handoff_top``          pass    236 (ended 01:12:52)
``late_top_signoff``     --      started 00:56:22, no verdict
=======================  ======  ======================================

So the frozen design of this run, the slice R24 and the top R25, passed
every part: both builds, both sign-off runs (SIGNOFF PASS), flat timing,
the IR sum, scan shift of both levels, latency, late-change slack, the
floorplan check (the slice's utilization now within 54.0%), the ECO
stage's check, the four-state reset, the bump feed points and the
hand-off, in 5 h 46 min from the clone to its last frozen part, of which
the top's build at 7 threads took 3 h 11 min. The late lane failed: the
ECO slice misses setup and slew (section 4.3), its boundary arcs moved,
its sign-off stopped on the missing design file, and the top's sign-off
on the ECO slice (``late_top_signoff``) had run 17 minutes without a
verdict when the run was ended by hand at 01:13:36 UTC, since it could
not end within the time left for the work; ``make signoff`` therefore
wrote no summary. The ECO's hand-off wrote 15 files for each level.

6 What this pass leaves open
============================

- The late change's ECO has to meet its timing: its sizing step must be
  allowed to size or buffer the frozen drivers of nets that the copied
  cones load (``u_hist_bw.slot_half_reg`` with 43 loads), inside the bank
  cone, and the increment loop must keep its reserve after it.
- The boundary arcs of the ECO slice moved by up to 22.2 ps, within every
  port budget; ``make check-lib-arcs`` fails on any move over 0.5 ps.
  Either the route keeps the frozen nets' wires, or the arcs stay a
  listed miss with their budgets.
- The stage's route stopped on DRT-1231 at a frozen scan flop's input in
  L7 and L9, at a different pin each time, which costs a second run of
  about 70 minutes before the real one; the cause in the router is not
  found.
- No ``make signoff`` has passed as a whole, and the late lane's critical
  path (slice 1 h 34 min, ECO 3 h 26 min in two runs, its sign-off and
  the top's on it about 45 minutes each) comes close to six hours on
  this machine.
