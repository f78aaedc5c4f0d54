.. -----------------------------------------------------------------------------
.. fourth_pass.rst : record of the routed ECO stage on both levels
.. -----------------------------------------------------------------------------

==============================
Routed ECO Pass (R14, R15)
==============================

R14 is the slice R12 after a new round of the ECO stage that adds cells on
the routed database, and R15 the top R13 after the same stage. Neither
level was placed or routed again. The ECO stage ran by hand with the
Makefile's commands on R12's and R13's routed databases, because the
slice's views, which the top's floorplan stage depends on, change with it,
and ``make`` would have rebuilt the top from its floorplan.

1 ECO stage
===========

R12 missed sign-off on four bus registers at FF hold (-12.5 ps) and on two
bus register inputs at SS slew (395.6 ps against 320 ps), and R13 on one
scan input at SS slew (404.5 ps). Each is a wire that the detailed route
made longer or faster than the global route had estimated, so the fix is a
cell on the routed database. ``flow/eco_buffers.tcl`` now follows the
threshold-voltage swaps of ``eco.tcl`` and ``eco_apply.tcl``:

1. The routed wires are timed from the swap stage's extraction. Nets that
   the repair changes take a placement estimate.
2. Inside an incremental global route, ``repair_design`` repairs slew and
   load with the flow's 10% margin, ``repair_timing -hold`` and
   ``mend_hold`` repair hold to 3 ps, keeping 10 ps of setup.
3. The new cells are legalized with every present cell locked, the touched
   nets lose their wires, and the detailed router routes them. A marker, an
   open net or an antenna violation stops the stage.
4. The database is written before extraction, and the stage runs a second
   time on its own output, which repairs what the first round's wires
   still miss or passes the input on unchanged.

The trials on R12 that led to this are listed below.

=====  ==============================================  ================================
Run    Change                                           Result
=====  ==============================================  ================================
E2     repair on the extracted wires, 3 ps of hold     22 cells, 37 nets, no marker,
       margin                                          60 min; FF hold -0.1 ps on
                                                       ``bus_out[1]_reg``
E3     registers behind a slew buffer held to 10 ps     27 cells, the same -0.1 ps
E3b    held to 25 ps, SRAM clock pins included          83 endpoints and 111 hold
                                                       buffers found; stopped
R14    held to 25 ps, SRAMs left out                    28 cells, 49 nets, FF hold
                                                       +3.9 ps, second round not needed
=====  ==============================================  ================================

In E2 a BUFx12 that ``repair_design`` put half way along a 70 um bus wire
made the path to ``bus_out[1]_reg`` faster than its placement estimate.
Timed both ways in one session, the two nets of that path read 13 ps
slower at FF on the estimate than on their routed wires:

::

    estimate:  input5453/Y  18.0   wire9345/Y  31.9   bus_out[1]_reg/D  16.2   arrival 195.5 ps
    routed:    input5453/Y  13.8   wire9345/Y  27.6   bus_out[1]_reg/D  12.6   arrival 178.4 ps

The stage therefore asks 25 ps of hold slack (the flow's 10 ps and that
error, with some to spare) of registers behind a slew buffer, by a larger
hold uncertainty on their clock pins during the repair. E3b also raised it
on an SRAM that a slew buffer drives, whose clock pin raised the margin of
all its inputs; SRAMs are now left to the second round. Each detailed
route of the slice took about 50 minutes, most of it in the first pass
over the whole die (18 minutes), although only 37 to 49 nets had lost
their wires.

2 Slice R14
===========

The stage's report (``5_2_eco_buffers_1.txt``):

::

    before, on the extracted wires:
    ss   setup  worst      15.4 ps   total         0.0 ps
    ss   hold   worst      -3.6 ps   total        -3.6 ps
    ff   setup  worst     124.0 ps   total         0.0 ps
    ff   hold   worst     -10.7 ps   total       -17.9 ps
    slew and load misses    2

    after, on the new wires:
    ss   setup  worst      15.1 ps   total         0.0 ps
    ss   hold   worst       9.9 ps   total         0.0 ps
    ff   setup  worst     122.5 ps   total         0.0 ps
    ff   hold   worst       3.9 ps   total         0.0 ps
    slew and load misses    0

    cells added            28
    nets rerouted          49   (0 more after DRT-1231)
    router markers          0

The second round found nothing to repair. R14 holds 31,861 cells at 54.3%
of the core, SLVT 2.5%. ``make check-late-change`` kept 573.6 ps on E3 to
E4 and 117.4 ps on the increment loop, ``make check-latency-final`` 5
edges for all 788 completions, and ``make check-scan-shift-final-slice``
shifted all 8 chains.

The whole sign-off run of R14 (``runs/signoff_trout_slice.txt``) passed
slew, and found hold at FF missed by 3.4 ps on five data inputs of the
bandwidth bank's SRAM (``u_hist_bw.slot_clear_lower_reg`` through an
OA211 to ``wdata_in[6]``), which the flow had met by 4.6 ps. The flow's
report of that path has no clock uncertainty line. The 135 ps setup
uncertainty that the flow's constraints put on the histogram SRAMs' clock
pins and the forwarding registers (the late-change reserve) takes the
place of the clock's uncertainty on those pins, its 8 ps of hold
uncertainty included, so the flow had repaired their hold without it.
The flow's constraints now set the 8 ps again on those pins.

3 Late-change ECO trial (L1)
============================

``flow/late_eco.tcl`` was tried on a copy of R12's routed database with the
netlist of the patched RTL (``make late-synth``). The cone comparison
(``scripts/late_eco_cones.py``) found 547 changed endpoints and proved
6,670 nets of the two netlists equal with z3, so only the changed cones
were copied: 779 new cells and 59 spare gates, 550 cells removed, 14,182
fill cells cleared. Every untouched net was held as special wiring, and
2,255 nets were routed.

=======  ==================================================  ======================================
Attempt  Nets routed                                         Router markers by pass
=======  ==================================================  ======================================
L1a      about 3,700 (every net on M1 to M3 near new cells)  4,873 after the first pass; stopped
L1b      2,255 (nets on M1 and M2 over new cells)            3,957, 1,210, 1,007, 159, 41, 13, 9, 9;
                                                             stopped at 45 min
L1c      L1b with the new cells sized                        3,795, 1,148, 949, ... 8; stopped
=======  ==================================================  ======================================

The markers left are spacing, end-of-line and shorts on M2 and M3 beside
the read-latency and bandwidth SRAMs, some against held wires that the
router cannot move. On placement estimates the increment loop missed setup
by 64 ps (34 ps with the new cells sized): the synthesized all-ones detect
is a chain of about ten AND gates, and one new gate drives the 32 selects
of a half (90 ps) ahead of a kept hold buffer (127 ps). The patched RTL
alone, timed without wires at SS with ideal clocks, keeps -4.1 ps on the
bandwidth bank's loop against 201.5 ps in the frozen RTL. No ECO database
was written.

4 Slice R14b
============

R14b is R14 after one more round of the ECO stage with the corrected flow
constraints. The stage now read the five SRAM inputs as sign-off had, and
repaired them (``5_2_eco_buffers_3.txt``):

::

    before, on the extracted wires:
    ff   hold   worst      -3.4 ps   total       -11.6 ps
    after, on the new wires:
    ss   setup  worst      15.1 ps   total         0.0 ps
    ss   hold   worst       9.9 ps   total         0.0 ps
    ff   setup  worst     122.5 ps   total         0.0 ps
    ff   hold   worst       3.0 ps   total         0.0 ps
    slew and load misses    0

    cells added            14
    nets rerouted          27   (0 more after DRT-1231)
    router markers          0

The round's script was edited on disk while its route ran. The database,
its extraction and the report above were written, and the session then
stopped on a garbled line among its last two report commands, so the
round's log ends in an error. Runs are to be started from a separate work
tree, which this round was not. Fill, final, GDS and views followed with
the Makefile's commands.

The whole sign-off run of R14b (``runs/signoff_trout_slice.txt``) gave
SIGNOFF PASS: setup +16.1 ps at SS, hold +2.0 ps at its worst corner, no
slew or load miss (worst 288 ps at SS), IR drop 0.45% (VDD) and 0.41%
(VSS), 51.18 mW at TT, DRC and LVS clean, mutants, coverage and gate-level
simulation passing. Its own checks, run by their scripts on R14b:
``late_change_slack.tcl`` 573.3 ps on E3 to E4 and 117.4 ps on the
increment loop, ``latency_sim.tcl`` 5 edges, ``scan_shift_sim.tcl`` all 8
chains, and ``check_floorplan.tcl`` every item but utilization (54.3%
against 54.0%, pending).

==================================  ==================  ==================
Figure (sign-off)                   R12                 R14b
==================================  ==================  ==================
setup at SS                         +16.4 ps            +16.1 ps
hold, worst corner                  -12.5 ps (FF)       +2.0 ps
slew misses at SS                   2 (395.6 ps)        0 (288 ps)
IR drop, VDD / VSS                  0.45% / 0.41%       0.45% / 0.41%
cells (flow count)                  31,833              31,875
verdict                             FAIL                PASS
==================================  ==================  ==================

Flat timing of R13's top with R14b in all four places
(``runs/flat_timing_r14b.txt``) passed in func and shift at SS and FF:
setup +22.5 ps at SS, hold +15.9 ps at SS and +3.0 ps at FF, the four
slices' mean clock arrivals within 1.2 ps (SS) and 2.6 ps (FF) of each
other. R13 was built on R12's views, so this is the check of the top
against the new slice.

5 Top R15
=========

The stage's first round on R13 added 20 slew buffers on 11 nets, most of
them long scan stitch wires, and found no hold miss. Its detailed route
then stopped in its third pass:

::

    [ERROR DRT-1231] Pin u_csr.window_total\[265\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_link_summary1.entry_data\[273\]_reg/SI does not have access point
    Error: eco_buffers.tcl, 219 DRT-1231

The error carries only its code, so the stage found no pin to free and
stopped. It now reads the pins from its own log, strips their nets' wires
and routes again, at most twice. The round was started again with that
change, at low priority beside the slice's sign-off, and had not finished
its first routing pass when it was stopped before the session ended
(60% of the pass, 406 violations, after 44 minutes), so R13 remains the
top of record and its scan-input slew miss stays in ``signoff/pending``.

The stage's reports of R14, R14b, E2 and R15 are in
``runs/eco_stage_r14b_r15.txt``, the verdict lines of R14's sign-off in
``runs/signoff_trout_slice_r14.txt``, R14b's floorplan check in
``runs/check_floorplan_r14b.txt``, and the layout of R14b in
``runs/final_trout_slice.png``.

6 Not run
=========

The top's whole sign-off was not run on R13 or R15; DRC, LVS, function
and gate-level checks of the top were last run on R11. ``make signoff``
was not run. R14, R14b and R15 are not what ``make`` would build from
this commit: the slice's flow constraints changed after R14, so ``make``
rebuilds the slice from global placement, and the top from its floorplan
on the slice's new views.
