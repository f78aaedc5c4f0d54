.. -----------------------------------------------------------------------------
.. sixth_pass.rst : second make signoff, long nets split, the late-change ECO
.. -----------------------------------------------------------------------------

==============================================================
Second Make Signoff, Long Nets Split, Late-Change ECO Database
==============================================================

This pass ran ``make signoff`` from a clean clone of main at 8684467 (run
R18 for the slice, R19 for the top), with ``build/`` a link to a new, empty
folder outside the checkout. Beside it, at lower priority, ran the trials
that prepare the next run (W1, W2) and the late-change ECO (L4, L5).

1 Make signoff at 8684467
=========================

The run started at 23:29:43 UTC. ``scripts/signoff_all.sh`` wrote the
parts' wall times to ``build/signoff_all/times.txt``
(``runs/make_signoff_8684467.txt``).

1.1 Slice R18
-------------

The slice was built from synthesis to views in 9,528 s at 14 threads. Its
stages' wall times, from the stages' ``logs/*.time``:

==========================  =========  ==============
Stage                       R18 (s)    R16 (s)
==========================  =========  ==============
synthesis to pins           129        158
global placement            226        216
placement and repair        119        138
clock tree                  236        282
global route and repair     354        306
detailed route              4,827      4,108
threshold-voltage swaps     188        171
ECO round 1                 2,949      1,354 (held)
ECO round 2 (nothing left)  89         107
fill, final, GDS            140        163
views, three corners        264        366
==========================  =========  ==============

R18 is R16 up to its ECO stage: the detailed route's passes left the same
marker counts (14,028, 2,594, 1,950, then 0), and the ECO stage found the
same misses (three bus register inputs over the slew limit, hold at FF
-8.4 ps on ``bus_out[25]_reg``, 30.0 ps in all) and added the same 50
cells on 85 nets. The route and the ECO round ran slower than R16's
because the trials of section 2 and 3 ran beside them at lower priority.
The ECO round routed with the plain router over the whole slice (e999a29):
768 markers after its first pass, 0 after its fifth, 49 minutes. The
second round found nothing to repair:

::

    after, on the new wires:
    ss   setup  worst      13.1 ps   total         0.0 ps
    ss   hold   worst      10.0 ps   total         0.0 ps
    ff   setup  worst     122.7 ps   total         0.0 ps
    ff   hold   worst       4.2 ps   total         0.0 ps
    slew and load misses    0

R18 holds 32,030 cells, 54.4% of the core, SLVT 2.3% (723 cells). Its
layout picture, made by ``flow/layout_image.py`` on R18's final database,
is byte for byte the one of R16 (``runs/final_trout_slice_r16.png``), so
no new picture is committed.

1.2 Top R19 stopped by hand
---------------------------

On the slice's wall time, the top's build (about three hours with its
ECO round) and its sign-off could not end inside this session, so the
top's build was stopped 21 s after it started, in synthesis, to give its
cores to trial W2 (section 2), which routes the top of the next commit.
``make signoff`` therefore records ``top_build`` as failed and runs none of
the parts that need the top. The run is therefore not a whole
``make signoff``.

1.3 Sign-off of R18 and the slice's own checks
----------------------------------------------

The slice's whole sign-off (``-j 3 --record``, 2,247 s) passed 25 checks
and failed two, ``routing`` and ``drc``, each on one item only:

::

    FAIL  routing      6 of 7 items passed, 1045 s
            fail pending/rules/*: nothing fails under the pending row trout_slice:routing:rules/*: remove the row
    FAIL  drc          3 of 4 items passed, 2112 s
            fail pending/rule/*: nothing fails under the pending row trout_slice:drc:rule/*: remove the row
    SIGNOFF FAIL trout_slice (not signed off): 25 passed; failed: routing, drc; ...

The routing check found 0 rule violations, 0 shorts and 0 opens of 32,433
nets, and the deck ran its 258 rules on 36 of the 150 windows without a
marker. The two items failed because ``signoff/pending`` at 8684467 still
held the rows of R16's held-route violations, and ``signoff`` fails a
pending row that has nothing under it. The plain ECO route (e999a29) is
therefore clean on R18; the rows are removed in b943858. R18 is not signed
off by this run, and the next run has to show the verdict.

=================================  =======================================
Figure (R18)                       Value
=================================  =======================================
setup, SS, ``func``                +14.5 ps (``tap_aw_qos[0]``)
hold, FF                           +2.0 ps (``bus_in[184]`` to ``bus_out[184]_reg``)
IR drop, VDD and VSS               0.448% and 0.413% (limit 0.5%)
power at TT, workload              51.2 mW
coverage, mutants                  100% and 100%; 28 of 30 and 19 of 20
late-change slack, E3 to E4        569.8 ps (at least 100)
late-change slack, increment loop  119.0 ps (at least 100)
six-cycle latency                  5 edges, PASS
scan shift                         all 8 chains shift, PASS
=================================  =======================================

``--record`` wrote R18's figures into the clone's ``runs/signoff.csv``;
they were not copied to main, since the run's verdict is FAIL.

2 Long nets split before the route
==================================

Both levels' ECO rounds of the earlier passes repaired nets whose routed
wires read far worse than the global route's estimate. Each round re-routes
the whole die with the plain router, about 50 minutes on the slice and an
hour on the top, so a round that has nothing to do saves most of an hour
of ``make signoff``. Read on the routed databases, the nets are long nets
with one small driver:

- Slice R16: every bit of the DMA buses enters at its port buffer
  (BUFx2) on the north edge and is registered at the south edge, beside its
  output pin, so the net from the buffer to the register is about 140 um
  long. ``bus_out[0]_reg`` sits at (1.19, 5.40) um and its port buffer
  ``input5342`` at (1.19, 143.64) um. The three worst read 214 ps of slew on
  the global route and up to 399 ps routed (limit 320 ps), and the same
  nets' hold at FF fell to -8.4 ps (``bus_out[25]_reg``) once routed.
  Placement's half-perimeter count of the slice's signal nets gave 234
  nets over 100 um, 213 of them between 120 and 160 um.
- Top R13: the head of scan chain 5 runs from ``u_slice3``'s
  ``scan_out[5]`` at (133.92, 14.93) um to
  ``u_link_summary1.entry_data[492]_reg`` at (125.74, 181.77) um, about
  175 um, and read 220 ps on the global route and 404.5 ps routed.

``repair_design`` now splits every signal net longer than
``max_wire_length_um`` (100 um at both levels) at placement, after global
route and in the ECO stage (e4371de). OpenROAD warns that a limit under
151 um costs wire delay (RSZ-0065); the limit is set for slew, not delay.
Judged on the global route:

=======================  ======================  ======================  ======================  ======================
Figure                   Slice R16 (2ad69ce)     Slice W1 (e4371de)      Top R17b (601fca4)      Top W2 (e4371de)
=======================  ======================  ======================  ======================  ======================
buffers for long wires   --                      655 placement, 160      --                      350 placement (144
                                                 global route                                    long wires), 56 global
                                                                                                 route
setup, SS                -3.0 ps                 +5.1 ps                 +25.5 ps                +10.4 ps
hold, SS                 +12.8 ps                +22.1 ps                +20.9 ps                +18.9 ps
hold, FF                 +0.5 ps                 +3.5 ps                 +9.8 ps                 +10.0 ps
cells                    31,980                  32,291                  27,055                  27,221
utilization              54.4%                   54.7%                   42.5%                   42.8%
=======================  ======================  ======================  ======================  ======================

W1 was built from synthesis in its own clone; W2 is the top's placement,
clock tree and global route run from R17's global placement on R16's views,
like R17b. The top's worst setup path is now the ``scan_en`` max-delay path
into the ``ring_clk`` registers through the new wire buffer (+10.4 ps),
which the routed wires usually improve. The slice's worst FF hold paths
(+3.5 ps) are the tap inputs that the mend step serves, as in R16, not the
bus. The slice's utilization rises by 0.3 points, which the floorplan
check's open utilization item carries.

W1's detailed route was started beside the run at 3 threads and ended by
hand after its first pass (14,203 markers, against 14,028 on R16), when
the machine ran short of memory during R18's ECO round; only one detailed
route of about 15 to 18 GB fits beside another. So W1 has no routed
database, and whether its ECO stage finds nothing to repair is left to the
next ``make signoff``. W2, the top, was routed at 8 threads once R19 had
been stopped. Its detailed route took 7,013 s (8,702 markers after the
first pass, then 920, 494, 12, 1, 1 and 0), and the ECO stage then found
nothing to repair on the extracted wires, so its round routed nothing:

::

    before, on the extracted wires:
    ss   setup  worst      29.7 ps   total         0.0 ps
    ss   hold   worst      11.0 ps   total         0.0 ps
    ff   setup  worst     337.0 ps   total         0.0 ps
    ff   hold   worst       3.4 ps   total         0.0 ps
    slew and load misses    0

    after, nothing repaired:
    (the same figures)

No threshold-voltage swap was needed either (``swaps 0``). W2 sits on
R16's views, not on the views of a slice built at e4371de, so it shows the
top's own nets, the scan stitch of R13's miss among them, routed without a
slew, load or hold miss; the top's sign-off was not run on it. Its routed
layout is ``runs/route_trout_top_w2.png`` (``flow/layout_image.py`` on the
database after the ECO stage's first round).

3 Late-change ECO on R14b
=========================

The late change was run as an ECO on R14b, the slice whose whole sign-off
passed (``runs/signoff_trout_slice.txt``), since the slice of this pass's
run, R18, was not ready before the run's slice build ended and did not
reach a SIGNOFF PASS verdict. Each trial ran ``flow/late_eco.tcl`` directly
in its own clone, with R14b's database and parasitics and the patched
slice's netlist (``make late-synth``, identical to the one of 569747c).

All three trials made the same netlist edits: the cone compare took 1,453
gates from the patched netlist, 59 of them as spare cells (the binning
units' groups), and added 1,394 new cells; 734 frozen cells lost every load
and were removed. Legalization needed 8 um of cleared fill around the new
cells' starts (32,573 fill cells taken out and put back after the route).

- L4 (4 threads, 8684467) routed the new nets with the others
  held first: 7,061, 3,302 and 2,888 markers after its first three
  passes. It was stopped when the held pass was dropped (6a8b902), since a
  plain route of the whole slice had to follow it anyway.
- L5 (4 threads, 6a8b902) routed every net with the plain router: 8,417
  markers after the first pass, then 2,600, 2,206, 1,508, 1,179, 1,081,
  1,013 and 956, about 7 to 10 minutes a pass. It was stopped as not
  converging. Of the 1,081 markers after its fifth pass, 915 lay under the
  north SRAMs between x = 50 and 70 um and y = 105 and 120 um, 292 in one
  5 um square at (60, 105) um, on M2 to M4 (373, 319 and 217 markers):
  each new cell starts at the mean place of the cells it connects to, so
  the banks' new cells gathered at the SRAMs' data pins, in the band that
  already holds their hold buffers.
- L6 (7 threads, 36f3e61) legalizes and sizes the new cells with two free
  sites on either side. Legalization moved them by up to 23 um (3% more
  wire by half-perimeter); the sizing then met the increment loop's setup
  under the flow's late-change uncertainty again (-88.8 ps after the
  spread, +0.8 ps after 21 cells were resized). Its route left 8,653,
  1,628, 1,249, 372, 219, 86, 62, 37 and 12 markers after its first nine
  passes (L5: 8,417, 2,600, 2,206, 1,508, 1,179, 1,081, 1,013 and 956),
  about 24 minutes a pass at 7 threads for the first four, and 0 after
  its eleventh: the detailed route ended 109.5 minutes into the stage,
  with 0 antenna violations. The stage was still filling and writing its
  database when this pass had to land, so L6's database, extraction and
  timing are not recorded, and the run ended with the session.

No late-change ECO database exists yet, so none of its checks (its
sign-off with the [frozen] table, the abstract and boundary-arc compares,
flat timing with it, the top's sign-off on its views, the hand-off of the
ECO) has run. ``scripts/eco_signoff_config.py``, which writes the ECO's
sign-off configuration with the cells that a run removed as [frozen]
exceptions, was tried on R14 against R14b, whose 14 removed hold buffers
it listed: placement passed with the list, and an exception that matched
no change failed it, so new cells are not listed.

4 What this pass leaves open
============================

- No whole ``make signoff`` has passed. The next run starts from b943858 or
  later, with the long-net split of e4371de, the stale pending rows gone,
  and the late-change lane in ``scripts/signoff_all.sh``. On R18's and W2's
  times, without ECO rounds, the slice takes about 1 h 50 min, the top
  about 2 h and the top's sign-off about 35 minutes. The late lane runs
  beside the top's build and needs a detailed route of its own (15 to
  16 GB), beside the top's (17 GB).
- Whether the slice's ECO round is gone with e4371de is not shown: W1's
  detailed route was ended when memory ran short.
- The late ECO's route ended with 0 markers on L6 only, and L6's
  database was not kept; the ECO has to be run again (about two hours at
  7 threads) on the slice that the next run signs off.
