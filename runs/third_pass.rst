.. -----------------------------------------------------------------------------
.. third_pass.rst : record of the closure pass of both levels
.. -----------------------------------------------------------------------------

=======================
Closure Pass (R12, R13)
=======================

R12 is the slice and R13 the top of the closure pass. R12 takes the slice's
new hold budget, the late-change reserve from placement on, the spare
cells and the derated timing views. R13 takes the top's new grid, the
timestamp buffer tree and the balanced slice clock pins, on R12's views.
Both were built by ``make`` in a separate work tree of this repository, at
FLOW_THREADS of 11 (slice) and 12 (top), beside other runs, so their
stage times are not those of an idle machine.

1 Slice hold budget
===================

Flat timing of R11 with R10 missed hold by 18.2 ps at FF on 380 tap and bus
inputs into the slices, whose registers are clocked 9 to 22 ps after the
top's own. The slice's clocked inputs first took a minimum input delay of
-30 ps. Hold repair after the clock tree then stopped short:

::

    [INFO RSZ-0046] Found 1848 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1889 hold buffers.
    [INFO RSZ-0046] Found 186 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ff   hold   worst     -19.4 ps   total     -1169.6 ps

The endpoints were tap input registers with one hold buffer each and 80 ps
of setup slack at SS, where a second delay cell fits. The resizer added no
cell there in 270 iterations. ``mend_hold`` (``flow/backend.tcl``) now puts
a delay cell in front of each endpoint that repair leaves, downsizes it
(HB4 to HB1) until the endpoint keeps its setup margin on estimated wires,
or takes it out, and a sizing pass then repairs setup. With -30 ps, 33
endpoints had no room for any delay cell, because the tap registers'
clock arrivals spread by 60 ps between the early SS clock and the late FF
clock, and -16.9 ps at FF remained. The slice therefore keeps -20 ps in its
constraints, and the flow's hold margin of 10 ps covers the rest of the
30 ps (specification, section on minimum delays). In the routing stage the
mending cells must be made inside an incremental global route: made
outside it, their nets crashed the router's callback in the next detailed
placement (``grt::GlobalRouter::addDirtyNet``, signal 11).

2 Late-change reserve and spare cells
=====================================

The flow's constraints set a setup uncertainty of 135 ps (35 ps and the
100 ps reserve) on the histogram macros' clocks and the forwarding
registers, so that placement, clock-tree and routed repair aim at the
reserve. ``make check-late-change`` now times mode func; with the flow's
constraints it had read the slack left after the reserve (17.4 ps).

=====================  =========  =========
Path group (SS)        R10 (ps)   R12 (ps)
=====================  =========  =========
E3 to E4               556.5      573.4
increment loop         24.6       117.4
=====================  =========  =========

Placement adds 312 spare cells and 78 ties in six groups at the two
binning units and the four banks (``3_2_spares.txt``). With their ties they take about 41 um2,
which puts the routed slice at 54.3% against the floorplan check's 54.0%.

3 Slice views
=============

The top read hold on the boundary paths about 15 ps better on R10's views
than flat timing did. ``write_timing_model`` writes every check at nominal
delay, without the derates, and the view was written with an ideal clock
edge at the slice pin. ``views.tcl`` now rewrites each setup and hold arc
with the session's derated figure, and the view constraints give the clock
pins the slowest edge that R11's top delivered. On trial views of R10 the
top's worst FF hold moved from -3.3 ps to -19.4 ps, within 1.2 ps of flat
timing's -18.2 ps.

4 Slice R12
===========

The stage times and the flow's own figures are listed below
(``logs/*.time``, ``*_timing.txt``, ``*_area.txt``). The placement stage's
time was lost with a stopped run.

=============  ========  ======================================================
Stage          Time      Result
=============  ========  ======================================================
placement      241 s     global placement; 50.9% of the core with the spares
clock tree     292 s     clk skew 86.5 ps at SS; 98 mending cells; FF hold
                         -11.2 ps on a few endpoints, repaired at global route
global route   362 s     no overflow (29.0% of the resources used); SS setup
                         -0.1 ps with the 100 ps reserve, FF hold +4.9 ps
detailed       85 min    13,696 markers after the first pass, then 2,384,
route                    1,946, 83, 8, 8 and none
ECO            201 s     26 threshold-voltage swaps
fill, final,   about     54.3% utilization, 31,833 cells, SLVT 2.5%
views          6 min
=============  ========  ======================================================

The flow's timing of the final database (``6_timing.txt``):

::

    ss   setup  worst      15.4 ps   total         0.0 ps
    ss   hold   worst      -3.6 ps   total        -3.6 ps
    ff   setup  worst     124.0 ps   total         0.0 ps
    ff   hold   worst     -10.7 ps   total       -17.9 ps

The whole sign-off run (``runs/signoff_trout_slice.txt``) passed 27 checks
and failed two, both on the bus inputs: hold at FF by 12.5 ps on four bus
registers (``bus_in[234]`` to ``bus_out[234]_reg``), and slew on two of
them (``bus_out[2]_reg/D`` 395.6 ps against 320 ps at SS). Each is a port
buffer (BUFx2) driving the 70 um bus wire from the north edge to the bus
register. The global route had estimated these wires within the limits,
and the detailed route made some longer (slew) and some faster (hold).
The ECO stage makes only threshold-voltage swaps, so the misses stand in
``signoff/pending``. IR drop was 0.45% (VDD) and 0.41% (VSS) against the
slice's 0.5%, and power 51.17 mW at TT. R10 had passed every check.

A buffer-adding ECO stage on the routed database was written and tried on
R11's top: it repaired 6 slew and 392 hold endpoints and its detailed
route of the 824 changed nets, with every other net held as special
wiring, ended with no marker after 58 minutes, but OpenROAD then stopped
with ``double free or corruption (!prev)`` and wrote no database. It is not
part of the flow.

The slice's stages from placement on were built at the sources of 425e28a
to 968ab28. The later commit 2923dbd changed only the top's part of
``flow/place.tcl``, so the stage outputs were marked current (``make -t``)
rather than rebuilt before the top was built on them.

5 Top R13
=========

R13 is the top on R12's views with the new grid (M8 pairs of 2.0 um every
5.4 um, M7 pairs centred on the slice columns), the timestamp buffer tree
and a branch and pin buffer for each slice clock pin. Its first clock-tree
stage stopped on its own slew check: 6 register clock pins beside the south
pins reached 87.5 ps against the flow's 60 ps, and a larger leaf buffer
took them only to 77.5 ps. The stage now gives the far pins of such a leaf
net a buffer of their own, which took the worst clock pin to 54.4 ps.

=============  ========  ======================================================
Stage          Time      Result
=============  ========  ======================================================
placement      212 s     with the timestamp tree
clock tree     401 s     slice clk pins within 1.6 ps at SS and FF on the
                         global route (4.0 ps untrimmed), ring_clk within
                         0.8 ps; clk skew 171.8 ps at SS over all sinks
global route   217 s     SS setup +24.5 ps, FF hold +10.0 ps
detailed       97 min    8,027 markers after the first pass, then 855, 447,
route                    11, 6, 5, 5 and none
ECO            no swaps  setup met
final          --        42.6% outside the slices, 27,207 cells
=============  ========  ======================================================

The flow's timing of the final database (``6_timing.txt``):

::

    ss   setup  worst      51.4 ps   total         0.0 ps
    ss   hold   worst      17.0 ps   total         0.0 ps
    ff   setup  worst     321.8 ps   total         0.0 ps
    ff   hold   worst       7.2 ps   total         0.0 ps

One pin misses the slew limit at SS in the flow's own report:
``u_link_summary1.entry_data[492]_reg/SI`` at 404.5 ps against 320 ps, a
scan input at the end of a long stitch wire.

The top's sign-off was run on R13 for the checks that the pass set out to
change (``runs/signoff_trout_top.txt``): ir, slack, electrical, clocks,
grid and routing. DRC, LVS, function, gate-level simulation and the other
checks were not run on R13.

==================================  ==================  ==================
Figure                              R11 on R10          R13 on R12
==================================  ==================  ==================
top IR drop, VDD / VSS              3.73% / 3.41%       1.19% / 1.19%
IR sum with the slice, VDD / VSS    4.16% / 3.77%       1.64% / 1.60%
top hold at FF (sign-off)           -3.3 ps             met
slew misses at SS                   6 (timestamp)       1 (a scan input)
flat hold, func, SS / FF            -6.9 / -18.2 ps     +15.9 / 0.0 ps
flat setup, func, SS                +15.7 ps            +22.5 ps
slice clk pins, SS                  226.5 to 233.0 ps   221.8 to 223.0 ps
slices' mean clk less top's, SS     +13 to +22 ps       -3.3 to -2.2 ps
==================================  ==================  ==================

Flat timing (``make flat-timing``, ``runs/flat_timing_r13.txt``) passed in
mode func and shift at SS and FF with R12's netlist and parasitics in all
four places. Its first sessions failed the constraint check on the 192
spare flip-flop clock pins, which are tied low; the script now counts a
pin driven by a tie cell as tied. ``make check-ir-sum`` on the two reports
passed (``tclsh scripts/ir_sum.tcl`` with the R12 and R13 reports).

6 Top IR drop by layer
======================

The drop of R11's worst nodes was traced from the feed point to the slice
with the sign-off IR run's resistances, feed points and powers, in an
OpenROAD power-grid analysis of a copy whose node voltages reproduced the
sign-off figures (26.14 mV and 23.90 mV). The analysis scripts are not part
of the repository. Drops in mV from the nearest feed point are listed
below.

========================  =====  ========  ========  ========  ===========  ==========
Worst node                M9     M8 above  M7 at V6  M6 at V6  M6 midpoint  cell rail
========================  =====  ========  ========  ========  ===========  ==========
VDD, u_slice1, R11        15.0   16.1      19.4      19.9      26.1         29.1
VSS, u_slice2, R11        13.5   13.1      14.6      15.6      23.9         26.4
VDD, new grid on R11      5.1    5.3       6.5       7.2       8.3          11.3
========================  =====  ========  ========  ========  ===========  ==========

Along the path of the largest current, M8 took 15.7 mV (VDD) of the drop,
running 8 to 17 um sideways from the fed M9 strap, and the M6 pin from the
nearest M7 crossing to its midpoint another 6 to 8 mV. The vias took under
1 mV each. On R11's routed top, M8 pairs of 2.0 um every 10.8 um gave
2.44%/2.12%, M8 every 5.4 um 1.77%/1.73%, and with the M7 pairs moved onto
the slice columns' centre lines 1.19%/1.19%, the grid R13 was built with.

7 Floorplan and scan checks
===========================

``scripts/check_floorplan.tcl`` on the final databases
(``runs/check_floorplan_r12_r13.txt``): the top R13 passes every item (42.6%
outside the slices, channels 3.510 um, 8 chains holding all 6,571 scan
flops). The slice R12 passes every item but utilization (54.3% against
54.0%), including the spare cells (312 of 312, every input tied) and its
8 chains. The scan shift and latency simulations and the four-state reset
simulation were not run on R12 and R13.
