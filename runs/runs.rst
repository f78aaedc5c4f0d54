.. -----------------------------------------------------------------------------
.. runs.rst : table of flow runs
.. -----------------------------------------------------------------------------

============
Flow Runs
============

Every run that decided something is listed below, with its record. Up to R6
slack is at placement with ideal clocks (SS setup, FF hold), so hold is not
meaningful there. From R7 on it is the flow's own timing of the final
database with extracted parasitics, and the DRC column counts the detailed
router's markers.

====  =================================  ===========  =========  ==========  =========  ========  =====  ======================
Run   Level and change                   Stage        WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Area
====  =================================  ===========  =========  ==========  =========  ========  =====  ======================
R1    slice, 8 classes                   synthesis    --         --          --         --        --     29,907 cells
R2    slice, 6 classes                   synthesis    --         --          --         --        --     25,651 cells
R3    slice, 8 classes                   placement    -71.2      -1,740.5    -8.5       --        --     71.4% of 10,081 um2
R4    slice, 6 classes                   placement    -0.6       -1.4        -7.6       --        --     63.4% of 10,081 um2
R5    top, slice views of R4             placement    +130.9     0.0         -5.3       --        --     41.3% outside slices
R6    slice, scan_en share in the flow   placement    -0.2       -0.2        -8.0       --        --     63.4% of 10,081 um2
R7    slice, M1 rails, M5 every 5.4 um   GDS, views   -9.5       -12.9       +1.7       --        0      67.5% of 10,081 um2
R7E   R7 with 34 swaps by the ECO        GDS, views   +15.7      0.0         +1.7       --        68 *   67.5% of 10,081 um2
R8    slice, M2 rails, M5 every 2.7 um   detailed     --         --          --         0         90     not finished
R9    top on R7's views                  GDS          +27.5      0.0         -6.4       0         0      47.7% outside slices
R10   slice at the 54% outline           GDS, views   +15.2      0.0         +3.3       0         0      53.8% of 12,632 um2
R11   top on R10's views, 54% outline    GDS, views   +28.7      0.0         -4.5       0         0      42.4% outside slices
R12a  slice, -30 ps input hold           global rt.   -2.1       -3.8        -18.7      0         --     stopped
R12b  slice, mending outside the route   global rt.   --         --          --         --        --     crashed (signal 11)
R12   slice, -20 ps input hold, spares   GDS, views   +15.4      0.0         -10.7      0         0      54.3% of 12,632 um2
R13a  top, first clock tree              clock tree   +20.4      0.0         +9.9       --        --     stopped: clock slew
R13b  top, larger leaf buffers           clock tree   --         --          --         --        --     stopped: clock slew
R13   top on R12's views, new grid       GDS          +51.4      0.0         +7.2       0         0      42.6% outside slices
G1    grid candidates on R11's top       IR only      --         --          --         --        --     1.19% with the grid
E1    buffer ECO trial on R11's top      ECO route    --         --          --         --        0      crashed, no database
E2    R12, routed ECO, 3 ps hold margin  ECO route    +15.1      0.0         -0.1       --        0      22 cells added
E3    E2, 10 ps behind slew buffers      ECO route    +15.1      0.0         -0.1       --        0      27 cells added
E3b   E3 at 25 ps, SRAMs included        ECO repair   --         --          --         --        --     stopped: 111 buffers
R14   R12 with the routed ECO stage      GDS, views   +15.1      0.0         +3.9       --        0      54.3% of 12,632 um2
R14b  R14, one more round, SDC fixed     GDS, views   +15.1      0.0         +3.0       --        0      54.3% of 12,632 um2
R15   R13 with the routed ECO stage      ECO route    --         --          --         --        --     stopped: DRT-1231
L1    late-change ECO on R12's copy      ECO route    --         --          --         --        8      stopped, no database
S1    make signoff at 1afe6c1            detailed     --         --          --         --        --     stopped by hand
E4    R12, ECO round with held nets      ECO route    +10.8      0.0         +3.0       --        0      39 cells added
R16   slice, make signoff at 2ad69ce     GDS, views   +13.0      0.0         +4.2       0         0 *    54.4% of 12,632 um2
R17   top on R16's views, same run       clock tree   --         --          --         --        --     failed: clock slew
R17b  R17's placement, split by place    global rt.   +25.5      0.0         +9.8       0         --     trial, not in a run
C1    R16's ECO, plain route after it    ECO route    --         --          --         --        408    stopped after 1st pass
L2    late-change ECO on R14b            ECO route    --         --          --         --        --     stopped, no database
L3    late-change ECO on R16             ECO route    --         --          --         --        --     stopped, no database
R18   slice, make signoff at 8684467     GDS, views   +13.1      0.0         +4.2       0         0      54.4% of 12,632 um2
R19   top, same run                      synthesis    --         --          --         --        --     stopped by hand
W1    slice, nets over 100 um split      global rt.   +5.1       0.0         +3.5       0         --     54.7% of 12,632 um2
W2    top, nets over 100 um split        ECO stage    +29.7      0.0         +3.4       0         0      42.8% outside slices
L4    late-change ECO on R14b, held      ECO route    --         --          --         --        --     stopped, script changed
L5    late-change ECO on R14b, plain     ECO route    --         --          --         --        956    stopped: not converging
L6    L5 with padded new cells           ECO route    --         --          --         --        0      ended unwritten
R20a  slice, make signoff at 97688ac     ECO round 1  +15.0      0.0         +1.9       0         --     failed: DRT-1231 retry
R20b  R20a's ECO round at 4d29f3c        ECO round 1  +15.0      0.0         +1.9       0         169    failed: markers kept
R20c  R20a's ECO round at a6112ba        ECO round 1  +15.0      0.0         +1.9       0         92     stopped: not converging
R20   R20a's ECO round at 1debb6f        GDS, views   +15.1      0.0         +3.0       0         0      54.7% of 12,632 um2
R21   slice, make signoff at 6830594     GDS, views   +15.1      0.0         +3.0       0         0      54.7% of 12,632 um2
R22   top on R21's views, same run       GDS, views   +45.6      0.0         +7.1       0         0      42.9% outside slices
L7    late-change ECO on R21, same run   ECO fill     --         --          --         --        0      stopped: fill stalled
U1    R21's placement, trees of BUFx4    global rt.   +2.4       0.0         -14.2      0         --     53.8% of 12,632 um2
U2    R21's placement, trees of BUFx3    global rt.   +4.3       0.0         +0.7       0         --     53.7%, 20 slew misses
U3    U2, BUFx8 on nets to macros        global rt.   +4.5       0.0         +4.5       0         --     53.7% of 12,632 um2
L8    late-change ECO on R21, 21e8e69    ECO route    --         --          --         --        --     ended with machine
R23   slice at 98508cf, by stages        placement    --         --          --         --        --     ended with machine
R24   slice, make signoff at 98508cf     GDS, views   +15.2      0.0         +3.2       0         0      53.7% of 12,632 um2
R25   top on R24's views, same run       GDS, views   +25.6      0.0         +5.7       0         0      42.8% outside slices
L9    late-change ECO on R24, same run   ECO, views   -250.4     -12,848.9   +0.5       --        0      54.1%, misses setup
P1    R24 timed on placement estimate    final        +9.7       --          --         --        --     SPEF read +15.2
L10   late-change ECO on R24, 3f7e417    ECO route    --         --          --         --        --     ended with machine
R26   slice, make signoff at 993d862     GDS, views   +15.2      0.0         +3.2       0         0      53.7% of 12,632 um2
R27   top on R26's views, same run       GDS, views   +25.6      0.0         +5.7       0         0      42.8% outside slices
L11   late-change ECO on R26, same run   ECO, views   -295.2     -16,208.6   +0.3       --        0      54.2%, misses setup
P2    L11 new cells sized on its SPEF    final        -40.2      -232.7      --         --        --     161 resized, no route
P3    P2 with footprint-matched sizing   final        -40.2      -232.7      --         --        --     same moves as P2
P4    L11 guides against routed length   global rt.   --         --          --         --        --     guides 4.7x HPWL
P5    L11 placed, full global route      global rt.   -330.8     -13,336.6   --         --        --     detours stay
P6    L11 new cells sized on global rt.  global rt.   -9.9       -24.0       -0.4       --        --     read back from db
P7    L11 Vt swaps alone on its SPEF     final        --         --          --         --        --     ODB-0372, stopped
P8    ECO stage's global-route repair    global rt.   -9.9       -24.0       -0.4       --        --     100 resized, 2 added
P9    P8 with split buffers at driver    global rt.   +5.0       0.0         --         --        --     19 slew pins left
P10   P9, fanout leaves, drivers sized   global rt.   +16.6      0.0         --         --        --     no slew pin left
L12   late-change ECO on R26, f6dfab6    ECO fill     --         --          --         --        0      stopped: DPL-0033
P11   mended stage up to global route    global rt.   +16.6      0.0         --         --        --     fill checked, passes
L13   late-change ECO on R26, 1a0bdeb    ECO route    --         --          --         --        903    ended unfinished
R28   slice, make signoff at da78d80     GDS, views   +15.2      0.0         +3.2       0         0      53.7% of 12,632 um2
R29   top, mended root, R28's views      GDS, views   +58.8      0.0         +5.2       0         0      42.9% outside slices
L14   late-change ECO on R28, 1a0bdeb    ECO, views   -54.5      -153.7      +0.3       --        0      54.4%, signs off
====  =================================  ===========  =========  ==========  =========  ========  =====  ======================

In R7E's DRC column, 68 is the number of nets that the swaps left without
wires, which sign-off found open. The records are ``sizing.rst`` (R1, R2),
``placement.rst`` (R3 to R6), ``first_pass.rst`` (R7 to R9) and
``second_pass.rst`` (R10, R11), ``third_pass.rst`` (R12, R13 and the
runs that led to them), ``fourth_pass.rst`` (the routed ECO stage, E2
to R15, and the late-change ECO trial L1) and ``fifth_pass.rst`` (the
first ``make signoff`` from a clean checkout, S1 to L3, and trial C1) and
``sixth_pass.rst`` (the second ``make signoff``, R18 and R19, the long-net
trials W1 and W2, and the late-change ECO L4 to L6) and ``seventh_pass.rst``
(the third ``make signoff``, whose slice R20 took four runs of its ECO
round, R20a to R20; R20a to R20c read the ECO stage's figures before the
round, and their DRC column is the round's last marker count) and ``eighth_pass.rst`` (the fourth ``make signoff``, R21, R22 and the
late-change ECO L7, whose DRC column is its route's last marker count). The record ``ninth_pass.rst`` holds the cause and fix of L7's fill stall, the trials U1 to U3 towards the slice's utilization (their hold column is at FF, at global route) and L8 and R23, which ended when their machine was shut down, and the fifth ``make signoff`` (R24, R25 and the late-change ECO L9, whose setup is under the flow's SDC with the late change's 135 ps of extra uncertainty). The record ``tenth_pass.rst`` holds the cause of L9's setup miss, the trial P1 (R24's worst setup at SS under the flow's SDC with placement parasitics in place of its SPEF), the ECO L10 with split buffers, which ended with its machine, the sixth ``make signoff`` (R26, the top R27 and the late-change ECO L11, whose setup is under the flow's SDC), and the trial P2 (L11's new cells sized on its extracted wires, neither legalized nor rerouted). The record ``eleventh_pass.rst`` holds the trials P3 to P8 on L11's databases, which led to the ECO stage's repair on the global route (setup under the flow's SDC; P6's and P8's figures are of the database read back, their hold at FF), with P8's placed picture ``placed_trout_slice_eco_p8.png`` and excerpt ``eco_global_repair_p8.txt``. The record ``twelfth_pass.rst`` holds the trials P9 and P10 on R26, which ran the ECO stage up to its repair on the global route (setup under the flow's SDC, not routed), and the ECO L12 that make built with P10's stage (its route reached 0 violations, and the stage stopped on the fill placed after it), with its stage log excerpt ``eco_stage_l12.txt``, the trial P11 of the mended stage (excerpt ``eco_global_repair_p11.txt``, placed picture ``placed_trout_slice_eco_p11.png``), and the ECO L13 with it, ended in its route. The record ``thirteenth_pass.rst`` holds the mend of the root's host framing and the seventh ``make signoff`` (R28, R29 and L14, whose setup is under the flow's SDC; excerpts ``signoff_trout_slice_r28.txt``, ``signoff_trout_top_r29.txt``, ``signoff_trout_slice_eco_l14.txt``, ``signoff_trout_top_eco_l14.txt``, ``flat_timing_r29_l14.txt``, ``eco_l14.txt``). In L5's and L6's DRC
column is the router's marker count when the run ended: L5 was stopped
after its eighth pass, and L6 reached 0 markers but ended with the session
while it was writing its database. In R16's DRC
column, 0 is the router's count; sign-off found 140 routing violations
beside the nets that its ECO round had routed with every other net held. R12a was stopped at global route with 180 tap
inputs missing hold at FF, and R12b crashed in its routing stage; R13a and
R13b stopped on their own clock slew check (87.5 and 77.5 ps against
60 ps). G1 is the set of grids judged by sign-off's IR check on R11's
routed top, and E1 the buffer-adding ECO stage tried on R11's top, which
routed its 824 changed nets without a marker and then crashed in OpenROAD
before writing its database. R10's figures are after its ECO stage's
104 threshold-voltage swaps (-3.0 ps before them).
The excerpts ``place_trout_slice.txt`` and ``place_trout_top.txt`` and the
pictures ``place_trout_slice.png`` and ``place_trout_top.png`` are from R4 and
R5.
