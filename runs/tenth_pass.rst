.. -----------------------------------------------------------------------------
.. tenth_pass.rst : the late ECO's setup miss, its split buffers, sixth make signoff
.. -----------------------------------------------------------------------------

=====================================================================
Late ECO Setup Miss, Split Buffers, Sixth Make Signoff
=====================================================================

This record covers the cause of the setup miss of the late change's ECO
L9 (``ninth_pass.rst``, section 4.3), the parasitics trial P1 on the
frozen slice R24, the change to the ECO stage that followed (3f7e417),
the ECO run L10 with it on R24, which ended with its machine, and the
sixth ``make signoff``, from a clean clone of main at 993d862 (section 4).

1 Cause of L9's setup miss
==========================

L9's worst path at SS (-250.4 ps under the flow's SDC, on its own
extraction) starts at ``u_hist_bw.slot_half_reg``. Its ``QN`` net,
``_00039_``, is the root of that signal's buffer tree in the frozen slice,
with four loads. The stage's cone compare connects each new input to the
present net of the signal that it reads, so that net took 39 new inputs
beside its four present ones; extracted, it carried 47.3 fF, its slew
reached 593 ps and its driver's delay 301 ps. The net ``_11932_`` took 44
new inputs beside 8 present ones. The stage's repair could size only the
new cells: every present cell and net was dont-touch, so neither the
present driver nor the net could be resized or buffered, and the new
inputs had no buffer of their own.

The stage's log of L9 read the estimated setup slack of the new cells'
paths, under the flow's SDC with placement parasitics, as -79.8 ps before
its repair and +6.2 ps after it, against -250.4 ps once routed and
extracted. Section 4.2 shows that the fanout was not the whole cause.

2 Trial P1: the placement estimate on the frozen slice
======================================================

P1 read R24's routed database, as the fifth ``make signoff`` left it, in
an OpenROAD session of its own (scratch script, not committed), timed it
at SS under the flow's SDC with R24's SPEF, then ran
``estimate_parasitics -placement`` (the stage's estimate) and timed it
again:

========================  ==================  =====================
Parasitics                ``_00039_``         Worst setup at SS
========================  ==================  =====================
R24's SPEF                9.45 fF             +15.2 ps
placement estimate        8.51 fF             +9.7 ps
========================  ==================  =====================

On the frozen slice, where no net carries more loads than its tree gives
it, the estimate replaces the SPEF's parasitics and reads the worst path
within 6 ps of the extraction. The gap of L9 (+6.2 ps estimated against
-250.4 ps routed) therefore came with the new loads on present nets, not
with the estimate on the frozen wiring. That reading rests on P1 and L9's
figures only; no ECO database was timed both ways.

3 The change to the ECO stage (3f7e417) and run L10
===================================================

The stage (``flow/late_eco.tcl``) now records each new input that the
edits put on a present net. After the removal of cells left without
loads, every present net that takes three or more of them drives one new
buffer, ``eco_cell_split_N`` (BUFx4_ASAP7_75t_L before sizing), on a new
net ``eco_net_split_N``, and those inputs move to the buffer's output. The
present driver sees one input more than in the frozen slice, and the
present loads keep their net. Repair then times the new cells with
placement parasitics: ``repair_design`` with 20% slew and load margins on
the new nets, and ``repair_timing -setup`` with a 30 ps setup margin for
the gap between the estimate and the routed wires, allowed to size the
new cells and to buffer the new nets, with every present cell and net
still dont-touch. The report counts the split buffers, the inputs behind
them and the cells that repair added. The pin of L9's DRT-1231 stop,
``u_ring_node.send_flits\[40\]_reg/SI``, is listed in
``flow/late_eco_access_pins.txt``, so the stage frees its net's wires
from its first run.

L10 ran ``make late-eco ECO_THREADS=14`` with that change on R24, in the
clone of the fifth ``make signoff`` pulled to 3f7e417, from 01:32:50 UTC.
Its log read, before the run ended:

- netlist edits: 1,394 new cells, 59 spares taken, 752 cells removed;
- 1,366 new inputs of 182 present nets moved behind split buffers;
- ``repair_design`` added no cell; ``repair_timing`` found 120 endpoints
  under its margin and took the estimated worst setup slack from
  -51.2 ps to +9.7 ps, with 18 cells resized. The worst path after it ends
  at the frozen register ``read_addr[43]_reg/D``, which the ECO does not
  touch; +9.7 ps is the figure that P1 read for the frozen slice;
- legalization of the new cells done 3.8 minutes into the stage, 33,388
  fill cells removed;
- the detailed route's first pass at 40% with 2,445 markers at 01:48.

The machine was then shut down, and the clone and its build folder went
with it. L10 gives no routed or extracted figure, so it neither shows nor
refutes that the split buffers close the ECO's setup; the sixth
``make signoff`` (section 4) runs the same stage from a clean clone.

4 The sixth make signoff, at 993d862
====================================

``make signoff`` ran once from a clean clone of main at 993d862, with
``build/`` a link to a new, empty folder under ``/var/cache``, from
02:13:00 UTC, with ``TOP_THREADS=7`` and ``ECO_THREADS=8`` as in the fifth.
The clone was not pulled during the run, and no result of another run was
used. For the first 90 minutes of the slice's build a clean clone of
a4bb9ee ran ``.ci/run`` beside it (empty HOME, ``CI_CORES=4``, at nice 10;
17 of 17 steps passed in 4,428 s), and the late-change bench runs of
920b765 ran at nice 10 for 17 minutes; the slice's detailed route took
5,191 s against R24's 3,997 s.

4.1 The slice R26
-----------------

R26 is built from the same sources as R24, and the build repeated it: the
detailed route's markers fell 13,681, 2,319, 2,063, 64, 8, 8, 0 as in R24,
the ECO stage made the same 15 threshold-voltage swaps, and the flow's
final timing read setup +15.2 ps at SS and hold +3.2 ps at FF, with
32,104 standard cells at 53.7% utilization. The build took 7,132 s. Its
whole sign-off ended in **SIGNOFF PASS** with 27 checks passed in 2,710 s:
setup +9.3 ps at SS, hold +3.3 ps at FF, 51.4 mW, 14 figures recorded
(the lock check is not applicable in a clone outside the project's own
folder). The late-change slack passed with 555.6 ps on E3 to E4 and
117.4 ps on the increment loop.

4.2 The late-change ECO L11 on R26
----------------------------------

The part ``late_eco`` ran the ECO stage with the split buffers of
3f7e417 on R26 at 8 threads from 04:11:52. Its netlist edits and repair
read as L10's had: 1,394 new cells from the cones, 59 spares taken, 752
cells removed, 1,366 inputs of 182 present nets moved behind split
buffers, no cell added by ``repair_design``, and an estimated worst setup
of +9.7 ps at SS after ``repair_timing``. The two nets listed in
``flow/late_eco_access_pins.txt`` lost their wires from the start, and
the route met no DRT-1231 stop, so the stage ran once (6,842 s) where L9
needed two. The route ended with 0 markers after 12 passes (9,116,
2,119, 1,462, 515, 213, 121, 97, 51, 16, 8, 8, 0), with 2,490 nets
rerouted and no antenna violation, and the part (stage, GDS, three views,
bench file and sign-off configuration) passed in 7,200 s.

The ECO slice misses setup by more than L9 did:

============================================  ==============  ==============
Figure (``eco_report.txt``, SS unless noted)  L9 on R24       L11 on R26
============================================  ==============  ==============
new cells (split buffers among them)          1,394 (0)       1,576 (182)
fill cells removed                            31,812          33,388
largest legalizer move                        20.6 um         25.4 um
setup, worst and total, flow's SDC            -250.4,         -295.2,
                                              -12,848.9 ps    -16,208.6 ps
hold at FF                                    +0.5 ps         +0.3 ps
increment loop, ``make late-change-slack``    -54.1 ps        -151.3 ps
E3 to E4, same check                          301.5 ps        291.8 ps
============================================  ==============  ==============

The worst path now runs from ``u_hist_rdlat.last_hit_reg`` through three
frozen cells of the bank's forwarding select and nine new cells into
``u_hist_rdlat.last_data[55]_reg/D``, and each new net on it has at most
four loads. Its delay is in a few detoured wires. The routed length of
each net against the half-perimeter of its cells' origins, read from the
ECO's DEF (scratch script, not committed):

==================  ====  ==========  ==========  =========================
Net                 Pins  HPWL (um)   Routed      Driver, load and slew
==================  ====  ==========  ==========  =========================
``_12829_``         4     27.3        145.0 um    frozen AO21x1, 25.8 fF,
                                                  248 ps (R26: 28.1 um)
``eco_net_694``     4     25.5        125.1 um    NAND2x1, 22.5 fF, 204 ps
``eco_net_886``     3     24.3        102.4 um    OA211x2, 22.8 fF, 157 ps
``eco_net_763``     3     22.6        70.3 um     AO21x1, 14.9 fF, 191 ps
==================  ====  ==========  ==========  =========================

``eco_net_694`` climbs from the cells at about (57, 116) um to M6 at
y = 140.8 um and returns through x = 78 um. Over the whole slice the
1,532 new nets are routed 1.35 times their half-perimeter (90th
percentile 1.77, largest 9.2), the present nets 1.18 times, and R26's
nets 1.14 times. The split buffers took the new fanout off the frozen tree
roots, as intended, but the new cells sit in the banks' busiest area,
and the router detours their nets around the frozen wiring. The
placement estimate with which the stage repairs cannot see those
detours, so the repair reads +9.7 ps and the route gives -295.2 ps. So
the fanout on the tree roots was not the only cause of L9's miss, as
section 1 took it to be; L9's wires were not measured this way before
its machine was replaced.

The next change to the stage follows from this. Repair of the new cells
has to read the routed or globally routed wires: a repair round after
the incremental global route with its parasitics, and a routed round that
sizes the new drivers and buffers the new nets on the extracted wires and
reroutes only them, as the frozen flow's routed ECO rounds do. Spreading
the new cells out of the busiest rows would shorten the detours too.

Trial P2 measured how much of the miss sizing alone recovers on the
extracted wires. It read L11's final database and SPEF in an OpenROAD
session of its own at 4 threads (scratch script, not committed), marked
every present cell and net dont-touch, started an incremental global
route (without it ``repair_timing`` crashed in the global router's
callback on the first cell swap) and ran ``repair_timing -setup`` with
buffering, pin swaps, cloning and buffer removal off, under the flow's
SDC. It resized 161 new cells and took the worst setup at SS from
-295.2 ps to -40.2 ps (total -16,208.6 to -232.7 ps); the worst path then
ran from ``u_hist_bw``'s macro through frozen cells to its write data.
The resized cells were neither legalized nor rerouted, and the SPEF's
wires were kept, so the figure is an estimate of such a round, not a
result. Under sign-off's 35 ps uncertainty it would leave about 60 ps,
short of the 100 ps that ``make late-change-slack`` asks on the loop.

The routed ECO slice is pictured in ``final_trout_slice_eco_l11.png``
(written by ``flow/layout_image.py`` from L11's final database, as
``make images-final`` does for the frozen levels).

The other parts of the ECO:

============================================  ================================
Part                                          Result
============================================  ================================
``late_abstract`` (LEF against R26's)         pass
``late_lib_arcs`` (boundary arcs)             FAIL: 2,625 of 2,736 tables at
                                              SS and 2,408 at FF moved by more
                                              than 0.5 ps; the largest, 19.0 ps
                                              at SS on ``bus_in*``, is under
                                              its port group's budget (390 ps)
``late_change_eco``                           FAIL: increment loop -151.3 ps
``late_latency``                              pass
``late_scan_shift``                           pass
``late_reset_x``                              pass
``late_slice_signoff``                        FAIL in 2,470 s: 26 checks pass,
                                              ``slack`` and ``electrical``
                                              fail
============================================  ================================

The ECO slice's sign-off gave its first verdict
(``signoff_trout_slice_eco_l11.txt``). Its [frozen] table passed (pins,
pin order, outline, and placement with the 752 removed cells as
exceptions), and so did equivalence with the patched RTL, the patched
bench on RTL and netlist (16 and 24 items), coverage, mutants, LVS, DRC,
IR drop and the goals (1,576 cells added, 752 removed). It failed setup
at SS in ``func`` by 195.2 ps (74 of 12,833 endpoints, -4,972 ps in all,
the path of the table above under sign-off's uncertainty) and slew on 36
new cells' inputs at SS (up to 384 ps against 320 ps, ``eco_cell_633/A``
and ``eco_cell_690/A``); hold kept +0.3 ps at FF. The routed wire length
rose from 246,374 um (R26) to 278,793 um, 29,080 um of which is on the
new nets, so the plain router lengthened present nets too.

4.3 Checks added beside the run
-------------------------------

Three checks were added to the late lane after 993d862, so this run did
not make them; their commands were run by hand on its databases:

- ``make late-floorplan`` (35bf48a) holds the ECO database to the
  floorplan targets, with the spares that the ECO took or removed counted
  apart. On L11 it fails on utilization, 54.2% against 54.0%, and passes
  the rest: 312 of 312 spares, 59 of them taken, 8 scan chains holding
  6,153 flops (``check_floorplan_eco_l11.txt``).
- ``make test-late-eco-flops`` (35bf48a) requires the ECO stage to stop on
  a copy of the routed slice without ``u_csr.status_bits[14]_reg``. On
  R26 it stopped with ``ECO: flip-flop u_csr.status_bits[14]_reg is
  missing``. The first by-hand run had no ``BUILD_ROOT`` in its
  environment, which ``make`` exports, and stopped on that instead.
- The late-change bench of 920b765, at 6 classes in a clone of that
  commit: ``signoff run signoff/trout_slice_eco.toml --only
  lock,design,bench,coverage,mutants -j 2`` passed the bench (16 of 16
  runs), coverage (607 of 607 lines, 248 of 248 branches) and mutants (28
  of 30, 19 of 20); ``make test-late-bench-cases`` caught all 10 planted
  bugs; ``make late-bench-classes`` passed ``late_bins`` at 8, 10 and 12
  classes.

4.4 The top R27, the top on the ECO slice, and the end of the run
------------------------------------------------------------------

The top R27 was built on R26's views at 7 threads in 10,678 s and read
R25's figures: its whole sign-off ended in **SIGNOFF PASS** with 28
checks passed (setup +25.6 ps, hold +5.7 ps, IR drop 1.20% on both rails,
219.3 mW), flat timing of R27 with R26 passed in ``func`` and ``shift``
at SS and FF with the summary of ``flat_timing_r25.txt`` line for line
(setup +18.6 ps at SS, hold +18.4 ps at SS and +4.1 ps at FF), and the IR
sum (1.60% and 1.55%), the top's scan shift, the floorplan check (53.7%,
42.8%, 3.510 um), the ECO stage's check, the four-state reset and both
hand-offs passed.

Flat timing with L11 in the four places failed only in ``func`` at SS
(-195.2 ps, 296 endpoints; ``flat_timing_eco_l11.txt``); hold kept
+0.3 ps at FF. The top's sign-off on the ECO slice
(``signoff_trout_top_eco_l11.txt``) ended in SIGNOFF FAIL with 27 checks
passed: ``levels`` failed because the ECO slice's own sign-off failed,
and ``frozen`` stopped with ``frozen.start is the final layout itself``,
because ``signoff/trout_top_eco.toml`` names the top's own final
database as the frozen reference. That is a fault of the configuration,
not yet mended: the reference must be a saved copy of the frozen top.

``make signoff`` ended on its own after 21,509 s (5 h 58 min) with the
parts ``late_lib_arcs``, ``late_change_eco``, ``late_slice_signoff``,
``late_flat_timing`` and ``late_top_signoff`` failed and every other part
passed (``build/signoff_all/times.txt``: slice 7,132 s, slice sign-off
2,710 s, ECO 7,200 s, top 10,678 s, top sign-off 2,172 s, top scan shift
2,229 s, the top's sign-off on the ECO slice 2,118 s).

5 What this pass leaves open
============================

- The ECO stage must repair the new cells on routed wires (section 4.2,
  trial P2), and the ECO slice must come back under 54.0%.
- ``signoff/trout_top_eco.toml`` must name a saved copy of the frozen
  top as its [frozen] reference.
- The boundary arcs of the ECO slice move under every port budget but
  over the 0.5 ps of ``make check-lib-arcs``.
