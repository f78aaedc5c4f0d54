.. -----------------------------------------------------------------------------
.. second_pass.rst : record of the committed flow at the 54% outline
.. -----------------------------------------------------------------------------

=================================
Committed Flow at the 54% Outline
=================================

R10 and R11 are the first runs of the committed flow through every stage,
by ``make``, the slice first and the top on the slice's routed views. Both
were made on this machine at FLOW_THREADS of 14 (slice) and 12 (top),
beside other runs.

1 Slice at the 54% outline (R10)
================================

R10 took the frozen RTL (with synthesis now keeping the state machines'
encoding) to the outline proposed from R7: 1,644 sites by 527 rows, a core
of 88.776 x 142.290 um (12,632 um2) in a die of 90.936 x 145.530 um, with
the kit's arrangement of the grid (M1 and M2 rails, 32 M5 pairs every
2.7 um, M6 pairs every 5.4 um). The stage times and the flow's own figures
are below (``logs/*.time``, ``*_timing.txt``, ``*_area.txt``).

=============  ========  ======================================================
Stage          Time      Result
=============  ========  ======================================================
synthesis      43 s      25,555 logic cells, 6,153 of 6,167 flops scan flops
placement      333 s     50.5% of the core; SS setup -0.1 ps
clock tree     328 s     clk skew 85 ps at SS, worst clock pin 47 ps of slew
global route   297 s     no overflow (28.9% of the resources used); SS setup
                         -1.9 ps, FF hold +2.2 ps
detailed       78 min    12,952 markers after the first pass, then 2,337,
route                    1,933, 76, 6, 6 and none
ECO            219 s     138 threshold-voltage swaps made on the routed
                         database (below)
fill, final,   about     53.8% utilization, 31,258 cells, SLVT 1.0%
views          6 min
=============  ========  ======================================================

The flow's timing of the final database (``6_timing.txt``):

::

    ss   setup  worst      15.2 ps   total         0.0 ps
    ss   hold   worst       7.6 ps   total         0.0 ps
    ff   setup  worst     128.2 ps   total         0.0 ps
    ff   hold   worst       3.3 ps   total         0.0 ps

The detailed router, which had taken R8 (same grid, 67.5% utilization)
past its two-hour limit at 90 markers, finished R10 in 78 minutes on 14
threads.

2 Routed-database ECO
=====================

The ECO stage now makes its swaps. ``eco.tcl`` finds them with the resizer
after an extraction and a global route, and ``eco_apply.tcl`` makes them in
a fresh session by replacing each cell's master through the database, which
keeps every wire (the resizer's own swap had dropped the wires of the
cells' nets, section 2 of ``first_pass.rst``). The stage fails where a
swapped cell's net has lost its wires. On R7's routed database it made 36
swaps and took SS setup from -9.5 ps to +15.7 ps with every net still wired.

On R10 it first made 104 swaps (SS setup -3.0 ps to +15.2 ps). Sign-off's
routing check then found 14,164 M2 min-area markers and others on M3 to
M5, where the router had left none: the stage had written its database
after ``extract_parasitics``, which drops the router's patches. It now
writes the database first. The slice's views came out byte for byte the
same before and after that fix.

The late change needs 100 ps of setup slack on its paths into the
histogram SRAMs. On R10 the increment loop (SRAM read data, incrementer,
SRAM write data) keeps 24.6 ps (``make check-late-change``), and E3 to E4
556.5 ps. The ECO can now keep slack on named capture pins
(``flow/LEVEL_eco.cfg.tcl``). A trial with 100 ps on the histogram SRAMs'
clock pins made 138 swaps (34 more) and gave the increment loop 117.1 ps,
read by the same script on the trial's ECO database and parasitics. It
also moved the slice's views: the setup and hold arcs of nine tap
handshake inputs changed by up to 8 ps. The top R11 was being built on
R10's views by then, so the trial was not kept, R10 was rebuilt without
it, and its views came out byte for byte as before. The setting waits for
the next pass of both levels.

3 Top on R10's views (R11)
==========================

R11 built the top at its new outline, 227.880 x 302.400 um (slices at
x = 3.024 and 133.920 um, y = 4.320 and 153.360 um; channel 3.510 um),
on R10's abstract and its SS, FF and TT views, with M2 rails under its own
rows, M9 pairs every 10.8 um and the feed points of the bump array written
from that grid by ``scripts/bump_sources.tcl`` (every one of the 30 VDD and
24 VSS pads on the die feeds its rail, at 240 and 168 points).

Two starts stopped in the clock-tree stage and led to changes before the
run that is recorded. With a hold margin of 25 ps (meant for the hold
into the slices that flat timing of R9 with R7 read), hold repair found
7,087 endpoints to mend and stopped at its buffer limit (RSZ-0060) after
5,884 buffers; the margin is 10 ps again. With leaf clusters of 16 within
40 um, 11 of 6,686 clock pins came out over the flow's 60 ps at SS on the
taller spine; the top's clusters are now 12 within 30 um.

=============  ========  ======================================================
Stage          Time      Result
=============  ========  ======================================================
synthesis      23 s      17,716 logic cells (state machines keep their RTL
                         encoding)
placement      229 s     37.2% of the core outside the slices
clock tree     297 s     balance: slices 457.0 ps, spine 463.5 ps (clk, gap
                         -6.5 ps), 309.6 and 320.8 ps (ring_clk) at SS;
                         worst clock pin 55.1 ps
global route   182 s     no overflow (17.9% of the resources); SS setup
                         +12.6 ps, FF hold +10.0 ps
detailed       95 min    8,256 markers after the first pass, then 918, 386,
route                    4 and none
ECO            171 s     2 swaps; 6 slew or load misses and FF hold -4.5 ps
                         left (the stage adds no buffers)
fill, final,   about     42.4% utilization outside the slices, 26,961 cells,
views          6 min     SLVT 7 cells
=============  ========  ======================================================

The flow's timing of the final database (``6_timing.txt``):

::

    ss   setup  worst      28.7 ps   total         0.0 ps
    ss   hold   worst      12.6 ps   total         0.0 ps
    ff   setup  worst     367.6 ps   total         0.0 ps
    ff   hold   worst      -4.5 ps   total       -53.0 ps

The top's own clock reaches its registers with 145.5 ps of skew at SS, and
one clock pin, ``u_slice3/clk``, reads 62.2 ps of slew against the flow's
60 ps on the routed wires.

While R11's detailed route was in its last passes, a second ``make`` was
started by hand by mistake. It found the route's database not yet written
and started the same stage again; the first make went on, finished the
route and every later stage to the views. The second was stopped, and make
then deleted ``5_2_route.odb``, the target that it had been building. Every
database from ``5_2_eco.odb`` to ``6_final.odb``, the views and the GDS
(streamed with the same command as ``make top-gds``) are those of the first
make. The detailed route's log was written by both, and its time file by
the second; the pass counts and the elapsed time above come from the lines
of the first. A later ``make`` of the top rebuilds the route.

4 Sign-off of both levels
=========================

The whole run of the slice on R10 (``runs/signoff_trout_slice.txt``, with
``--record``) ended ``SIGNOFF PASS``: 28 checks passed, among them IR drop
(0.42% on VDD against 0.5%), slack (setup +10.2 ps at SS, hold +2.6 ps at
FF), electrical, routing, LVS and DRC (no marker in the 36 of the die's 150
windows that the deck ran on), gate simulation (22 runs), the RTL comparison, coverage (100% of
lines and branches) and mutants (28 of 30, 19 of 20 in control). Power on
the workload is 51.06 mW at TT. A first whole run on R10 had failed only on
the pending rows of R7 that nothing fails under any more; those rows were
removed and the run made again.

The top's checks ran in the runs listed in ``runs/signoff_trout_top.txt``,
which together ran every check. All pass except three:

===========  ================================================================
Check        Result
===========  ================================================================
ir           VDD 3.73%, VSS 3.41% against the top's 2.5%, with each slice at
             the 51.06 mW of its own run (217.9 mW in all)
slack        hold/func/FF -3.3 ps, ``tap3_r_id[2]`` to
             ``u_slice3/tap_r_id[2]``, 17 of 15,273 endpoints, all tap inputs
electrical   6 pins over 320 ps at SS, worst 350 ps, the INVx2 drivers of
             the ``slice_time`` bus; none at TT or FF
===========  ================================================================

The RTL comparison now passes (synthesis keeps the state machines'
encoding), and DRC found no marker in the 143 of the die's 713 windows
that it ran on. The
``levels`` check, given R10's whole run as the slice's report, passes. In
the first layout run power and IR read 13.65 mW and 1.39%, because the
configuration's ``slice_report`` named a slice run older than R10, so the
slices counted only by their Liberty; with R10's run named, they count
with their own power and the figures above stand.

The per-rail sum of the two levels (``scripts/ir_sum.tcl`` on R10's and
R11's reports) is 4.16% on VDD and 3.77% on VSS, against 3%.

5 Flat timing (R11 with R10)
============================

``make -f flow/checks.mk flat-timing`` read R11 and R10's netlist in all
four places, each copy with its SPEF (``runs/flat_timing_r11.txt``). The
sessions were run through ``flow/checks.mk`` alone, so that make would not
try to rebuild the top's deleted route database. Setup is met (+15.7 ps at
SS in ``func``). Hold misses on paths from the top's tap inputs into the
slices: -6.9 ps at SS on 73 endpoints and -18.2 ps at FF on 380, the worst
into ``u_slice3``, whose clock comes about 7 ps after the other slices'.
``shift`` is now timed: the shift mode's constant on ``scan_en`` is set on
the scan flops' ``SE`` pins instead of reaching the clock gates, whose
rising edge the timer cut; it shows the same hold misses and no setup miss.
The slices' clocks reach their registers 21.8 ps (SS) and 18.7 ps (FF) from
the top's own, within the 30 ps of the clock margin; R9 with R7 read 35 ps.

6 Own checks
============

On R10: the routed floorplan check passes every item (53.8% of
12,632 um2, aspect 1.6004, keep-outs, pin sides, bus alignment and mirror,
layers, 8 scan chains), the latency simulation of the routed netlist reads
5 edges for all 788 completions, the scan shift simulation passes all 8
chains, and the late-change slack reads 556.5 ps (E3 to E4) and 24.6 ps
(increment loop) against 100 ps. On R11: the routed floorplan check passes
(42.4% outside the slices, aspect 1.327, channels 3.510 um), the scan
shift simulation of the routed top, flat with R10's netlist in all four
places, passes all 8 chains of 4,273 to 1,291 flops
(``runs/scan_shift_r11.txt``), and the
committed bump feed points match the grid (``make check-bump-sources``),
which rejects a point moved by 1 um (``make test-bump-sources``).
