.. -----------------------------------------------------------------------------
.. eighth_pass.rst : fourth make signoff, from a clean clone of 6830594
.. -----------------------------------------------------------------------------

==============================================
Fourth Make Signoff: Slice R21, Top R22, ECO L7
==============================================

This pass ran ``make signoff`` once, from a clean clone of main, with
``build/`` a new, empty folder under ``/var/cache``. It started at
11:14:49 UTC at b63ac4d; at 11:16:27, while the slice was in its pin
stage, the clone was pulled to 6830594, which changes only
``signoff/pending`` (the top's scan-input slew row leaves, since a row with
nothing under it fails sign-off, and trial W2 had routed the top without a
slew miss). No make rule reads ``signoff/pending``, so nothing was rebuilt;
every part below ran at 6830594's files. The run was not restarted, and no
result of another run was used. Wall times are from
``build/signoff_all/times.txt`` and the stages' ``logs/*.time``.

1 The slice R21
===============

R21 is built by the same commands from the same files as R20 (the third
``make signoff``, ``seventh_pass.rst``) after its last fix, and its
results are the same to the bit: the global route read setup +5.1 ps and
hold +22.1 ps at SS and hold +3.5 ps at FF, and the final netlist
(``6_final.v``) is byte for byte R20's. Stage wall times at 14 threads:

==========================  =========  ==========
Stage                       R21 (s)    R20 (s)
==========================  =========  ==========
synthesis to pins           101        134
global placement            151        184
placement and repair        97         113
clock tree                  217        196
global route and repair     279        323
detailed route              4,680      4,132
ECO stage (swaps)           101        --
ECO apply                   72         75
ECO round 1, run 1          about 600  --
ECO round 1, run 2          2,765      2,808
ECO round 2                 93         63
fill, final, GDS, 3 views   460        --
part ``slice_build``        9,637      --
==========================  =========  ==========

The detailed route's passes left 14,203, 2,533, 2,034, 93, 12, 12 and 0
markers, as R20's. The ECO stage's 44 threshold-voltage swaps took setup
from +6.2 to +15.0 ps; hold at FF (+1.9 ps) was under the round's 3 ps
margin, so round 1 placed one delay cell. Its first run stopped on
DRT-1231 at ``u_class_count.read_bytes_count\[129\]_reg/SE`` and listed
that pin's net (``fanout_0_288_net5619_net``), and make ran the stage
again from its input (1debb6f): its route of three nets left 250, 232,
232, 7, 4, 4 and 0 markers in 2,765 s. Round 2 found nothing. Final
figures of the flow: setup +15.1 ps at SS, hold +13.5 ps at SS and
+3.0 ps at FF, no slew or load miss, 32,292 cells with 679 SLVT (2.1%),
54.7% utilization (open, ``signoff/pending``).

1.1 Slice sign-off and own checks
---------------------------------

``signoff run signoff/trout_slice.toml -j 3 --record`` ran beside the
top's build and the ECO, 2,529 s: **SIGNOFF PASS**, 27 checks passed
(``runs/signoff_trout_slice_r21.txt``). Setup +13.6 ps, hold +3.0 ps,
IR drop 0.427%, 51.371 mW, 0 routing violations, DRC 0 markers, lines and
branches 100%, mutants 93.3% and 95.0%, completions per cycle 2.0.

=========================  ====================================================  ======
Part                       Result                                                 s
=========================  ====================================================  ======
``late_change``            E3 to E4 550.7 ps, increment loop 117.1 ps (100)      90
``latency_final``          5 edges, limit 6                                      55
``scan_shift_slice``       8 chains (845 x 6, 841, 242 flops) shift              121
``handoff_slice``          15 files in ``build/handoff/trout_slice``             245
=========================  ====================================================  ======

2 The top R22
=============

The top was built from synthesis on R21's views at 9 threads, beside the
slice's sign-off and the ECO, in 8,271 s (part ``top_build``, 13:55:26 to
16:13:17):

==========================  =========
Stage                       R22 (s)
==========================  =========
synthesis to pins           144
global placement            193
placement and repair        76
clock tree                  479
global route and repair     219
detailed route              6,258
ECO stage and two rounds    232
fill, final, GDS, 3 views   659
==========================  =========

Its global route read setup +17.9 ps and hold +21.2 ps at SS, hold
+10.0 ps at FF. The detailed route's passes left 8,620, 946, 450, 14, 2, 2
and 0 markers (W2: 8,702, 920, 494, 12, 1, 1, 0 in 7,013 s at 8 threads).
On the extracted wires the ECO stage found no swap to make and no slew,
load or hold miss (setup +45.6 ps at SS, hold +16.0 ps at SS and +7.1 ps
at FF), so both rounds routed nothing. Final figures of the flow: the
same, 27,429 cells with 11 SLVT, 42.9% utilization outside the slices.
The scan stitch that missed slew on R13 (``signoff/pending`` until
6830594) is split by the long-net buffers of e4371de.

2.1 Top sign-off and the checks across both levels
--------------------------------------------------

``signoff run signoff/trout_top.toml -j 8 --record`` on R22 with R21's
views and GDS, 2,046 s (16:13:21 to 16:47:27): **SIGNOFF PASS**, 28
checks passed (``runs/signoff_trout_top_r22.txt``). Setup +45.6 ps,
hold +7.1 ps, IR drop 1.20% on both rails, 219.2 mW, 0 routing
violations, DRC 0 markers, no slew miss (the pending row that 6830594
removed had nothing under it), lines 99.6% and branches 99.3%, mutants
93.3% and 90.0%, levels passed.

With the slice's sign-off of section 1.1 this is the first ``make
signoff`` in which both levels end in SIGNOFF PASS.

=====================  ===============================================================  =====
Part                   Result                                                           s
=====================  ===============================================================  =====
``flat_timing``        PASS in ``func`` and ``shift`` at SS and FF, four placements:    534
                       setup +16.7 ps at SS, hold +15.7 ps at SS and +3.4 ps at FF;
                       the slices' mean clock arrivals within 2.1 ps (SS) and
                       3.5 ps (FF) of each other, within 2.8 ps of the top's own
``bump_sources``       the committed feed points match R22's grid                       4
``ir_sum``             VDD 0.43% + 1.20% = 1.62%, VSS 0.37% + 1.20% = 1.56% (3%)        2
=====================  ===============================================================  =====

The flat report and the IR sum are in ``runs/flat_timing_r22.txt``. The
pictures are ``runs/final_trout_slice_r21.png`` and
``runs/final_trout_top_r22.png`` (``flow/layout_image.py`` on the final
databases, run by hand in the clone after the parts had written them).

2.2 The top's check lane
------------------------

These parts ran after ``flat_timing``, beside the top's sign-off:

=====================  ===============================================================  =====
Part                   Result                                                           s
=====================  ===============================================================  =====
``scan_shift_top``     the top flat with R21's netlist in all four places: 8 chains     2,013
                       (4,273 x 6, 4,254 and 1,291 flops) shift
``floorplan_final``    every item passes at both levels but the slice's utilization,   80
                       54.7% against 54.0%, OPEN under its ``signoff/pending`` row;
                       312 of 312 spare cells listed; top channels 3.510 um
``eco``                R22 after the ECO stage: no swap, no slew, load or hold miss    4
``reset_x``            no unknown control output after reset release, both levels       96
``handoff_top``        15 files in ``build/handoff/trout_top``                          241
=====================  ===============================================================  =====

So every part of the frozen design passed: both builds, both sign-off
runs, and the own checks (late-change slack, latency, scan shift of both
levels, flat timing, floorplan, ECO, reset, bump feed points, IR sum) and
the hand-off of both levels.

3 The late change L7
====================

The late lane ran its ECO on R21's routed database at 6 threads from
13:55:26. The stage's netlist edits made 1,394 new cells, used 59 spares
and removed 749 cells; legalizing the new cells needed fill cleared 8 um
around them (1, 2 and 4 um failed with DPL-0036), 31,956 fill cells. Its
first run was 82 minutes in, two passes of its detailed route done (8,755
and 1,799 markers), when the router stopped with DRT-1231 on
``access_rdata\[21\]_reg/SI``, a frozen flop's scan input on a net
(``_06053_``) that the ECO had not touched. The stage listed that net and
stopped, and ``flow/late_eco.mk`` ran it again from its input (b151599,
first used here), with that net's wires destroyed as well. The second run
routed to 0 markers in 15 passes (8,759, 1,857, 1,369, 535, 306, 161, 62,
42, 37, 26, 5, 5, 1, 1, 0), 117.8 minutes into the run, and found no
antenna violation (17:16:04).

The stage then called ``filler_placement -prefix ECO_FILLER_`` and had not
returned at 17:48, with the main thread busy and the log silent since
17:16:12. Five stack samples (``gdb -batch``) all read::

    odb::dbHashTable<odb::_dbInst, 128u>::hasMember(char const*)
    odb::dbInst::create(odb::dbBlock*, odb::dbMaster*, char const*, ...)
    dpl::Opendp::placeRowFillers(...)
    dpl::Opendp::fillerPlacement(...)

so each new filler's name check walks a long chain of the instance hash.
Scratch scripts (``openroad -threads 1``, not committed) then showed:

===========================================================  ==========================
Database and edits before ``filler_placement``               Result
===========================================================  ==========================
R21's final, every sixth of its 191,454 fillers destroyed     31,909 placed in 1.1 s
the same, then ``detailed_placement``                         31,909 placed in 0.3 s
the same, every placed cell ``LOCKED`` first (as the ECO)     31,909 placed in 0.8 s
the ECO's ``eco_placed.odb`` (after its netlist edits,        no end within 300 s
placement and global route), read in a session of its own
the same, its 1,394 new cells destroyed first                 no end within 240 s
===========================================================  ==========================

So the stall is in the database that the ECO's edits leave, not in its
route or its session, and neither the new cells nor the locked status is
its cause. What remains different is the fill that the ECO cleared, in
windows around the new cells (large gaps) rather than scattered, and the
749 removed cells and their nets; which of them slows the name lookups
is not found, and no fix is made or tried.

So the late lane produced no ECO database in this session, and its GDS,
views, own checks, both sign-off runs of the ECO configurations, flat
timing with the ECO slice and the ECO's hand-off did not run. The stage
was ended by hand at 17:59, 43 minutes into the fill, since the session
could not hold both ECO sign-off runs after it; the part then failed and
``make signoff`` ended with its summary (``runs/make_signoff_6830594.txt``).

4 Wall times
============

=====================  ===========  ==================
Part                   Result       s (from, to UTC)
=====================  ===========  ==================
``slice_build``        pass         9,637 (11:14 to 13:55)
``slice_signoff``      pass         2,529
``late_change``        pass         90
``latency_final``      pass         55
``scan_shift_slice``   pass         121
``handoff_slice``      pass         245
``top_build``          pass         8,271 (13:55 to 16:13)
``bump_sources``       pass         4
``flat_timing``        pass         534
``top_signoff``        pass         2,046 (16:13 to 16:47)
``ir_sum``             pass         2
``scan_shift_top``     pass         2,013
``floorplan_final``    pass         80
``eco``                pass         4
``reset_x``            pass         96
``handoff_top``        pass         241 (ended 17:02)
``late_eco``           FAIL         14,642 (13:55 to 17:59, ended by hand in the fill)
=====================  ===========  ==================

The frozen design took 5 h 48 min from the clone to its last part; the
whole run, 24,279 s, ended in failure on the late lane. The
late lane's parts after ``late_eco`` (``late_slice_signoff``,
``late_abstract``, ``late_lib_arcs``, ``late_change_eco``, ``late_latency``,
``late_scan_shift``, ``late_reset_x``, ``late_top_gds``,
``late_flat_timing``, ``late_top_signoff``, ``handoff_eco``) did not run.
