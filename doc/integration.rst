.. -----------------------------------------------------------------------------
.. integration.rst : notes for chip integration of the cluster
.. -----------------------------------------------------------------------------

=============================
Trout-PMU Integration Notes
=============================

1 Design
========

Trout-PMU is the transaction-latency profiling cluster of the server SoC. One
cluster sits at the centre of each interconnect half, so the SoC carries two.
A cluster is the hard macro ``trout_top``, which contains the spine logic and
four placed copies of the hardened slice ``trout_slice``. It observes four
memory-side fabric ports, passes the DMA engine's two 257-bit buses, and is
read and configured over a 16-bit register ring. The ports and registers are
specified in the Trout-PMU Interface, and the floorplan, clocks and power in
sections 10 to 12 of the Trout-PMU Specification.

Neither level is signed off in the views described here. The figures below
name the run that produced them (R12 is the slice and R13 the top of the
closure pass), and section 13 lists what is open.

2 Deliverable Views
===================

``make handoff`` gathers the views of both routed levels in
``build/handoff/trout_slice/`` and ``build/handoff/trout_top/``, and those of
the late change in ``build/handoff/eco/`` once its routed slice exists
(section 12). The views of one level are listed below, where ``LEVEL`` is
``trout_slice`` or ``trout_top``.

========  ===============================  ==================================================
View      File                             Content
========  ===============================  ==================================================
GDS       ``LEVEL.gds``                    layout, with the kit cells merged and, at the top,
                                           the slice layout in its four instances; the SRAM
                                           macros stay empty cells, since the kit has no
                                           layout of them
LEF       ``LEVEL.lef``                    abstract with pins and obstructions
Liberty   ``LEVEL_ss.lib``,                timing model at each corner, TT for power
          ``LEVEL_ff.lib``,
          ``LEVEL_tt.lib``
netlist   ``LEVEL.v``                      routed netlist, slices as instances at the top
SPEF      ``LEVEL_ss.spef``,               extracted parasitics; the kit has one set of
          ``LEVEL_ff.spef``,               extraction rules, so the three files are equal
          ``LEVEL_tt.spef``
SDC       ``LEVEL_MODE_CORNER.sdc``        stand-alone constraints of mode ``func`` or
                                           ``shift`` at corner ``ss``, ``ff`` or ``tt``
========  ===============================  ==================================================

The corners are SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C) for
hold and setup, and TT (0.70 V) for power and IR drop. Both levels are timed
with 5% derate early and late on cells and nets and 10% on the SRAM macros,
whose Liberty is typical only.

Each Liberty view is written in a session with one corner loaded, because
with several corners loaded each view would get the slow clock-to-output.
Its setup and hold arcs carry the derated figures of that session. The
slice's views are written from constraints without a driving cell, because
``write_timing_model`` adds the driver's delay to every arc. The top's views are written
from its ``func`` constraints, which drive every input with
``BUFx4_ASAP7_75t_L``, so the top's arcs include that driver's delay. The
top's Liberty times paths inside the slices through the slices' own models,
and it carries the cluster's clock insertion delay from its clock ports
(``min_clock_tree_path`` and ``max_clock_tree_path``).

2.1 Stand-alone constraints
---------------------------

The working constraints in ``constraints/`` take their port delays from the
register nearest the mean clock arrival, which a helper of the sign-off tool
finds on the routed database. The hand-off SDC is the timer's own record of
those constraints after they were read on the routed database, one corner at
a time as sign-off reads them. Every port is named, every value is a number,
and each port delay names its reference register with ``-reference_pin``.
The reference register of a corner is the one nearest the mean arrival at
that corner, so the three files of a mode differ only in that pin, which the
header of each file names. The reasons of the timing exceptions are kept as
comments.

The stand-alone constraints of R12 (slice) and R13 (top, on R12's views)
were read in OpenSTA with the routed netlist, the Liberty views and the SPEF,
without errors. At SS and FF, in both modes, they gave the same worst setup
and hold slack as the working constraints read on the routed database. The
working constraints read in OpenSTA without the database chose other
reference registers, and their worst slacks differed slightly, so
integration should use the stand-alone files.

The top's SDC names the derate of ``fakeram_256x64`` only. A flat run of the
cluster with the slice netlists must add the 10% derate of
``fakeregfile_128x64`` as well (``set_timing_derate -cell_delay`` on
``[get_lib_cells */fakeregfile_128x64]``, 0.90 early and 1.10 late). For a
flat check, read the netlist of each level, link the top, and read each
level's SPEF, a slice's under its instance path.

3 Placement
===========

3.1 Cluster in the SoC
----------------------

The die is 227.880 um x 302.400 um (R11). The cluster uses all layers from M1 to M9, so SoC routes pass around it. Its
ports are on the die edges as listed below.

==============  =================================================================
Edge            Ports
==============  =================================================================
west            ``tap0_*`` (north half), ``tap2_*`` (south half)
east            ``tap1_*`` (north half), ``tap3_*`` (south half)
north           ``bus0_in`` over the west column, ``bus1_in`` over the east column
south           ``bus0_out``, ``bus1_out`` below their inputs, then ring, ``irq``,
                clocks, resets and scan within the spine
==============  =================================================================

3.2 Slices in the top
---------------------

``u_slice0`` (north-west) and ``u_slice2`` (south-west) are placed R0, and
``u_slice1`` (north-east) and ``u_slice3`` (south-east) MY, either side of a
spine 39.960 um wide. The slice die is 90.936 um x 145.530 um (R10, R12).
The channel between two stacked slices holds no cells and is 3.510 um wide
(R11, R13), against the limit of 12 um. The slices are placed symmetric about the spine's centre
line and about the channel's centre line, which keeps the clock branches to
the four slices equal.

4 Power
=======

Power is VDD and VSS. The supply pins of each level are listed below.

=============  ======  =================================================================
Level          Layer   Supply pins
=============  ======  =================================================================
slice          M6      horizontal VDD and VSS straps across the core
top            M9      vertical straps 1.6 um wide every 10.8 um, fed at the bump pads
=============  ======  =================================================================

The top joins the slices' M6 pins from its M7 straps, and the SoC feeds the
cluster from its bump array, one VDD and one VSS bump every 50 um on each
rail, each a 16 um pad on M9. The cluster must be placed so that the pads fall
on its M9 straps, since the top's feed points stand on the straps under each
pad.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the measured drops are listed below. The
drops rest on the given macro powers (2.5 mW for each ``fakeregfile_128x64``,
3 mW for each ``fakeram_256x64``) and are therefore estimates.

=================  ==========  ==============  ==============  ====================
Level              Share       VDD             VSS             Run
=================  ==========  ==============  ==============  ====================
slice              0.5%        0.45%           0.41%           R12, sign-off ir
top                2.5%        1.19%           1.19%           R13, sign-off ir
sum                3.0%        1.64%           1.60%           R12 and R13
=================  ==========  ==============  ==============  ====================

The power on the workload at TT is 51.2 mW a slice (R12) and 217.9 mW for the
cluster with each slice at 51.06 mW (R11). The cluster's power was not run on
R13.

5 Clocks and Resets
===================

The clocks are listed below. ``ring_clk`` is asynchronous to ``clk`` in both
modes, and the cluster crosses between them only through its dual-clock FIFOs
and reset synchronizers.

============  ==========  ===========  ===================================
Clock         ``func``    ``shift``    Use
============  ==========  ===========  ===================================
``clk``       800 MHz     100 MHz      core, taps, bus, links, interrupts
``ring_clk``  200 MHz     100 MHz      register ring and its host port
============  ==========  ===========  ===================================

Each clock has a setup uncertainty of 35 ps and a hold uncertainty of 8 ps.
Each slice builds its own trees from its clock pins at mid-height on the
inner edge. The top builds a trunk from its south clock ports to the centre
of the spine and four equal branches to the slice clock pins, and delays its
own registers' branch by the slices' insertion delay, which it reads from the
slice's Liberty view (``min_clock_tree_path`` and ``max_clock_tree_path``).
The clock figures are listed below.

========================================================  ==================  =====================
Figure                                                    Value at SS         Run
========================================================  ==================  =====================
``clk`` from the top's port to the four slice clock pins  221.8 to 223.0 ps   R13
slices' mean ``clk`` arrival less the top's own           -3.3 to -2.2 ps     R13, flat with R12
``clk`` from the top's port to the registers of the       457.0 ps, 463.5 ps  R11, clock-tree stage
slices and of the spine
``ring_clk`` from the top's port to the registers of the  309.6 ps, 320.8 ps  R11, clock-tree stage
slices and of the spine
``clk`` skew inside the slice                             86.5 ps             R12, clock-tree stage
``clk`` skew over all sinks of the top                    171.8 ps            R13, clock-tree stage
========================================================  ==================  =====================

The insertion delays from the top's ports were not recorded in the run
records of R13. The top's Liberty gives them at each corner. The top's port
budgets count from its registers' mean arrival, so the SoC must account for
that insertion delay on the tap, bus, ring and interrupt paths.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each may be
asserted and released alone at any time, and in either order with the other.
Both clocks must run while either reset is low. The minimum low times are
listed below.

==============  =======================  ===========
Reset           Minimum low time         In ``func``
==============  =======================  ===========
``rst_n``       32 ``clk`` cycles        40 ns
``ring_rst_n``  8 ``ring_clk`` cycles    40 ns
==============  =======================  ===========

At power-up, start both clocks, hold both resets low for at least these
times, and release them. The core domain leaves reset four to five ``clk``
cycles after ``rst_n`` rises, and each slice then clears its histograms in
128 cycles before it sets ``READY``. After ``ring_rst_n`` rises, the root
sends a marker round the ring and raises ``ring_out_ready`` when it returns.

6 Port Budgets
==============

The top's port budgets are the specification's limits, in mode ``func``. They
count from the mean clock arrival at the top's own registers, and every
minimum delay is 0. They are listed below.

==============  ============  =================  =================
Ports           Clock         Input (ps)         Output (ps)
==============  ============  =================  =================
``tap*``        ``clk``       500
``bus*_in``     ``clk``       690
``bus*_out``    ``clk``                          625
``irq*``        ``clk``                          560
``ring_in_*``   ``ring_clk``  2,000
``ring_out_*``  ``ring_clk``                     2,000
``scan_*``      chain clock   30% of the period  30% of the period
==============  ============  =================  =================

The slice is hardened once and placed four times, so every path that crosses
its boundary is split into a slice share, a top share and a clock margin of
60 ps that neither level uses. A ``clk`` path has 1,215 ps between launch and
capture once the 35 ps uncertainty is taken. Every registered slice port keeps
250 ps for its port buffer, route and register (750 ps on ``ring_in_*``, where
the node decodes the header ahead of its register), and the slice's input or
output delay is the window less that share. The bus takes three windows from
the north pin of the top to its south pin, and the top keeps 75 ps at each die
edge. The derivation is given in section 9 of the Trout-PMU Specification. The
slice budgets are listed below as the slice's own constraints state them.

====================================  ============  ================  ==========  =============
Slice ports                           Clock         Slice share (ps)  Delay (ps)  Minimum (ps)
====================================  ============  ================  ==========  =============
``tap_*``                             ``clk``       250               in 965      -20
``ts_*``, ``outlier_ready``,          ``clk``       250               in 965      -20
``summary_ready``
``outlier_*``, ``summary_*`` outputs  ``clk``       250               out 965     0
``bus_in``                            ``clk``       390               in 825      -20
``bus_out``                           ``clk``       455               out 760     0
``ring_in_*``                         ``ring_clk``  750               in 4,215    -20
``ring_out_*``                        ``ring_clk``  250               out 4,715   0
``scan_in[6:0]``, ``scan_out[6:0]``,  ``clk``       30%               840         -20 in, 0 out
``scan_en``, ``scan_mode``
``scan_in[7]``, ``scan_out[7]``       ``ring_clk``  30%               3,465       -20 in, 0 out
``rst_n``, ``ring_rst_n``             none          500               max 500     no hold
``slice_id``                          none          1,250             max 1,250   no hold
====================================  ============  ================  ==========  =============

The scan delays are those of mode ``func`` (70% of the period less the
uncertainty). In ``shift`` they are 6,965 ps on both clocks. The -20 ps
minimum input delay covers part of the later clock arrival of the slice
registers in the cluster, and the slice's hold repair keeps 10 ps more. The
timing views carry the slice side of each budget, so the top is closed
against them without the slice's constraints.

7 DMA Bus
=========

``bus0`` runs through ``u_slice0`` then ``u_slice2``, and ``bus1`` through
``u_slice1`` then ``u_slice3``. Each slice holds one register stage, so an
output equals its input two ``clk`` cycles earlier. The stage has no reset and
passes data in every cycle of mode ``func``, also while ``rst_n`` or
``ring_rst_n`` is low. In mode ``shift`` the stages are part of the scan
chains, so the DMA engine must not rely on the bus while the cluster shifts.

Inside a slice ``bus_out[i]`` is directly below ``bus_in[i]``. Both slices of
a column have the same orientation, so bit *i* lines up across the channel
and the wire is straight on M5. The east column is the mirror image of the
west column, so the bits of ``bus1`` run across the column in the opposite
order to those of ``bus0``, and the SoC's routes to the top's bus pins must
follow that order. The bus timing at the top pins is given by the port budgets
of section 6.

8 Software Start-up
===================

The start-up sequence after reset is given below.

1. Wait until ``ring_out_ready`` is high.
2. Read STATUS of each slice (targets 0 to 3) until ``READY`` is 1. An answer
   ``NOT_READY`` means that the slice's core is still in reset.
3. Read ID of a slice for ``NUM_CLASSES``, ``BINS`` and, in the ECO
   configuration, ``VERSION``, then write the class registers of each class
   in each slice (BASE, LIMIT, ID_FILTER, QOS with its enable, SHIFT,
   OUTLIER), and BW_SHIFT and OCC_SHIFT.
4. Write WINDOW_CYCLES, SAMPLE_CYCLES, TRACE_LEVEL, the thresholds and
   IRQ_ENABLE at the top (target 4).
5. Set ``CONTROL.enable``, and ``CONTROL.outlier_enable`` if records are
   wanted, in each slice.
6. Set ``CONTROL.timebase_enable`` at the top.

The timebase is enabled last so that the four slices see the same window
strobes. Completions of transactions that were outstanding across the reset
set ``UNMATCHED_RD`` or ``UNMATCHED_WR``, so software clears these bits with
a write of ones to STATUS once those transactions have completed. Counters
are read with READ_CLEAR, trace records by reading TRACE_DATA_LO and then
TRACE_DATA_HI, and window totals after the WINDOW interrupt and before the
next window ends.

9 Ring Host Port
================

The host issues one access at a time. It sends the header only in a cycle in
which ``ring_out_ready`` is high, and the other flits of the packet in the
following cycles. The root then holds ``ring_out_ready`` low until it has sent
the three-flit RESPONSE on ``ring_out_valid`` and ``ring_out_data``. The
status of the RESPONSE is ``OK``, ``BUSY`` (counter not yet reachable, retry),
``NOT_READY`` (core in reset, retry) or ``ERROR``. A ring reset discards an
access without a response, and a host that sees ``ring_out_ready`` rise with
no RESPONSE issues the access again. The ring ports are timed to ``ring_clk``
by the budgets of section 6.

10 Interrupts
=============

``irq[3:0]`` are level outputs registered on ``clk``. ``irq[i]`` is high
while IRQ_STATUS[i] and IRQ_ENABLE[i] are both 1. A write of 1 to the
IRQ_STATUS bit clears it, and a source that is still active sets it again.
The TRACE interrupt, for example, can be cleared only once records have been
read below TRACE_LEVEL. An interrupt controller on another clock must synchronize
the outputs.

11 Scan
=======

In mode ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. In mode ``func`` both are 0. Every flip-flop except the first stage
of a synchronizer is a scan flip-flop, and the clock gates are enabled by
``scan_en`` during shift. A chain never mixes clock domains, so no lockup
latch is needed.

The top has eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
6 are on ``clk`` and chain 7 on ``ring_clk``. Chain *k* runs through chain
*k* of ``u_slice2``, ``u_slice0``, ``u_slice1`` and ``u_slice3`` in that order
and then through the top's own flip-flops of the same clock. The chain
figures are listed below.

=====================================================  ===========================  ======
Figure                                                 Value                        Run
=====================================================  ===========================  ======
chains of the slice                                    8, of 845 to 239 flip-flops  R7
scan flip-flops of the top's own logic                 6,571 in 8 chains            R13
chains of the cluster, flat with the slice netlists    8, of 4,273 to 1,291         R11
                                                       flip-flops, all shift
=====================================================  ===========================  ======

12 Late Change
==============

The late change gives the upper half of each latency histogram power-of-two
bins and makes every counter saturate, with one SATURATED status bit per
bank. It is made as an ECO on the routed slice, with the outline, the pins
and the top unchanged, and software tells the two configurations apart by
VERSION in the ID register (Trout-PMU Interface, section 7.6). Its hand-off
views are gathered in ``build/handoff/eco/trout_slice/`` and
``build/handoff/eco/trout_top/``, with the file names of section 2. The top
keeps its netlist and parasitics, and its GDS, Liberty and constraints are
written again on the ECO slice's layout and views.

``make check-abstract`` compares the ECO slice's abstract with the frozen
one (size, every pin's direction, use, layers and shapes, pin order and
obstructions) and fails on any difference. ``make check-lib-arcs`` lists
every boundary arc of the SS and FF views whose delay, setup or hold moved by
more than 0.5 ps, with the slice budget of its port group of section 6
beside it, and fails if one moved. Each rejects a copy of the frozen view
with one pin or one setup arc moved (``make test-abstract`` and
``make test-lib-arcs``).

The ECO database of record is L14, made by the seventh ``make signoff``
(da78d80) with ``flow/late_eco.tcl`` at 1a0bdeb on the slice R28
(``runs/thirteenth_pass.rst``, section 2, and ``runs/eco_l14.txt``). The
ECO slice and the top R29 on it end in SIGNOFF PASS; its routed utilization
and its boundary arcs miss the project's own limits (section 13.1). Its
record is listed below.

=============================================================  ====================================
Item                                                           Figure (L14 on R28)
=============================================================  ====================================
sign-off of the ECO slice and of the top on it                 SIGNOFF PASS, 28 and 29 checks;
                                                               the slice's setup +12.5 ps at SS,
                                                               hold +0.3 ps at FF
abstract of the ECO slice against the frozen one               equal (size, 916 pins, pin order,
(size, pins, layers and shapes, pin order, obstructions)       obstructions)
boundary arcs moved by more than 0.5 ps at SS and FF,          2,610 of 2,736 at SS, 2,343 at FF;
with the slice budget of each port group                       largest 20.86 ps (``bus_in*``,
                                                               budget 390 ps). Every move is under
                                                               its budget
cells added (split buffers), spare cells taken, cells removed  1,806 (412), 59, 752
nets rerouted, router markers                                  2,712, 0
setup at SS and hold at FF under the flow's SDC, whose         +15.2 and +3.2 ps before;
histogram and forwarding captures keep the late change's       -54.5 and +0.3 ps after
100 ps reserve, before and after
E3 to E4 and increment-loop slack at SS, before (at least      555.6 and 117.4 ps before;
100 ps each) and after                                         339.1 and 85.2 ps after
flat timing of R29 with L14 in the four places                 PASS; setup +17.8 ps at SS, hold
                                                               +0.6 ps at FF
routed utilization (54.0%)                                     54.4%; R28: 53.7%
=============================================================  ====================================

13 Open Items and Estimates
===========================

13.1 Open items
---------------

The items below are open in the delivered views.

- The slice R28 and the top R29 on R28's views end in SIGNOFF PASS in the
  seventh ``make signoff``, at da78d80 (``runs/thirteenth_pass.rst``,
  section 2), and flat timing, the IR sum, scan shift of both levels,
  latency, late-change slack, the floorplan check (the slice at 53.7%
  against 54.0%) and the four-state reset pass on them. ``make handoff``
  wrote the fifteen files of each level, and of each level of the ECO, in
  that run. The figures of the sections above that name R12 and R13 (views,
  budgets, insertion delays) were not derived again from the later runs;
  the sign-off excerpts in ``runs/`` give theirs.
- The ECO slice L14 and the top on it end in SIGNOFF PASS in the same run,
  and two of the project's own checks miss on L14 (section 12): its routed
  utilization is 54.4% against 54.0%, and ``make check-lib-arcs``, which
  fails on any boundary arc moved by more than 0.5 ps, reads moves of up to
  20.86 ps at SS, each within its port budget. Both are listed in
  ``signoff/pending``.
- ``make release`` has not been run on R28, R29 and L14, and release 1.0 is
  not declared.
- DRC ran on sampled windows of the die (36 of 150 on the slice R10, 143 of
  713 on the top R11). The router's V1.M1.EN.1 markers on the clock gates'
  ``SE`` and ``ENA`` pins, seen in R7 and R9, did not appear in those
  windows, but their cause in the router is not removed.
- The top's Liberty includes the delay of a ``BUFx4_ASAP7_75t_L`` driver on
  every input arc (section 2).
- In mode ``shift`` OpenSTA passes no clock edge through a clock gate whose
  test enable is held at 1, so the registers behind the clock gates are
  untimed there and are left out of the mean arrival. Sign-off times them and
  named the same reference registers in both modes in R12 and R13. The
  ``shift`` files name the registers that OpenSTA picks, whose clock arrives
  a few picoseconds from sign-off's reference. The ``func`` files name the
  same registers as sign-off.

13.2 Estimates
--------------

The figures below rest on estimates.

- The SRAM macros (``fakeregfile_128x64``, ``fakeram_256x64``) have a
  typical Liberty view only, which serves SS and FF under a 10% derate. Every
  path through a macro, the increment loop and its late-change reserve
  among them, is an estimate.
- The macro powers of 2.5 mW and 3 mW are given figures, so the IR drops of
  section 4 are estimates.
- The clock margin of 60 ps assumes each unshared clock branch at 300 ps or
  less, and the residual mismatch between the levels' mean arrivals at 30 ps
  or less. R13 measured -3.3 to -2.2 ps for the mismatch.
- The number of bumps that fall on the die, 20 to 30 of each rail, depends on
  the cluster's position in the bump array.
