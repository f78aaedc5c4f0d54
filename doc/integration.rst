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

2 Deliverable Views
===================

``make handoff`` builds both levels and gathers their hand-off views in
``build/handoff/trout_slice/`` and ``build/handoff/trout_top/``. The views of
one level are listed below, where ``LEVEL`` is ``trout_slice`` or
``trout_top``.

===========  =============================  ==================================================
View         File                           Content
===========  =============================  ==================================================
GDS          ``LEVEL.gds``                  layout, with the kit cells merged; the SRAM
                                            macros stay empty cells, since the kit has no
                                            layout of them
LEF          ``LEVEL.lef``                  abstract with pins and obstructions
Liberty      ``LEVEL_ss.lib``,              timing model at each corner, TT for power
             ``LEVEL_ff.lib``,
             ``LEVEL_tt.lib``
netlist      ``LEVEL.v``                    routed netlist, slices as instances at the top
SPEF         ``LEVEL_ss.spef``,             extracted parasitics; the kit has one set of
             ``LEVEL_ff.spef``,             extraction rules, so the three files are equal
             ``LEVEL_tt.spef``
SDC          ``LEVEL.sdc``                  constraints of mode ``func`` as the timer read
                                            them; both modes' sources are in
                                            ``constraints/``
===========  =============================  ==================================================

Each Liberty view is written in a session with one corner loaded, from
constraints without a driving cell on the clock ports. A driving cell adds
about 25 ps to each arc, and with several corners loaded each view gets the
slow clock-to-output. The top's Liberty times paths inside the slices through
the slices' own models. For a flat check, read the netlist of each level, link
the top, and read each level's SPEF, a slice's under its instance path.

3 Placement
===========

3.1 Cluster in the SoC
----------------------

The trial die is about 205 um x 270 um. The cluster uses all layers from M1
to M9, so SoC routes pass around it. Its ports are on the die edges as listed
below.

==============  =================================================================
Edge            Ports
==============  =================================================================
west            ``tap0_*`` (north half), ``tap2_*`` (south half)
east            ``tap1_*`` (north half), ``tap3_*`` (south half)
north           ``bus0_in`` over the west column, ``bus1_in`` over the east column
south           ``bus0_out``, ``bus1_out`` below their inputs, then ring, ``irq``,
                clocks, resets and scan within the spine
==============  =================================================================

The supply enters through the SoC's bump array, one VDD and one VSS bump every
50 um on each rail, each a 16 um pad on M9. The cluster must be placed so that
the pads fall on its M9 straps.

3.2 Slices in the top
---------------------

``u_slice0`` (north-west) and ``u_slice2`` (south-west) are placed R0, and
``u_slice1`` (north-east) and ``u_slice3`` (south-east) MY, either side of a
spine about 40 um wide. The channel between two stacked slices holds no cells
and is at most 12 um wide. The slices are placed symmetric about the spine's
centre line and about the channel's centre line, which keeps the clock
branches to the four slices equal.

4 DMA Bus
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
of specification section 9.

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

6 Software Start-up
===================

The start-up sequence after reset is given below.

1. Wait until ``ring_out_ready`` is high.
2. Read STATUS of each slice (targets 0 to 3) until ``READY`` is 1. An answer
   ``NOT_READY`` means that the slice's core is still in reset.
3. Read ID of a slice for ``NUM_CLASSES`` and ``BINS``, then write the class
   registers of each class in each slice (BASE, LIMIT, ID_FILTER, QOS with
   its enable, SHIFT, OUTLIER), and BW_SHIFT and OCC_SHIFT.
4. Write WINDOW_CYCLES, SAMPLE_CYCLES, TRACE_LEVEL, the thresholds and
   IRQ_ENABLE at the top (target 4).
5. Set ``CONTROL.enable``, and ``CONTROL.outlier_enable`` if records are
   wanted, in each slice.
6. Set ``CONTROL.timebase_enable`` at the top.

The timebase is enabled last so that the four slices see the same window
strobes. Completions of transactions that were outstanding across the reset
set ``UNMATCHED_RD`` or ``UNMATCHED_WR``, so software clears these bits with
a write of ones to STATUS once those transactions have completed. Counters are read with READ_CLEAR, trace records by
reading TRACE_DATA_LO and then TRACE_DATA_HI, and window totals after the
WINDOW interrupt and before the next window ends.

7 Ring Host Port
================

The host issues one access at a time. It sends the header only in a cycle in
which ``ring_out_ready`` is high, and the other flits of the packet in the
following cycles. The root then holds ``ring_out_ready`` low until it has sent
the three-flit RESPONSE on ``ring_out_valid`` and ``ring_out_data``. The
status of the RESPONSE is ``OK``, ``BUSY`` (counter not yet reachable, retry),
``NOT_READY`` (core in reset, retry) or ``ERROR``. A ring reset discards an
access without a response, and a host that sees ``ring_out_ready`` rise with
no RESPONSE issues the access again. The ring ports are timed to ``ring_clk``
by the budgets of specification section 9.

8 Interrupts
============

``irq[3:0]`` are level outputs registered on ``clk``. ``irq[i]`` is high
while IRQ_STATUS[i] and IRQ_ENABLE[i] are both 1. A write of 1 to the
IRQ_STATUS bit clears it, and a source that is still active sets it again.
The TRACE interrupt, for example, stays asserted until records have been read
below TRACE_LEVEL. An interrupt controller on another clock must synchronize
the outputs.

9 Scan
======

In mode ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. In mode ``func`` both are 0. The top has eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are on ``clk`` and chain 7 on
``ring_clk``. Chain *k* runs through chain *k* of ``u_slice2``, ``u_slice0``,
``u_slice1`` and ``u_slice3`` in that order and then through the top's own
flip-flops of the same clock. A chain never mixes clock domains, so no lockup
latch is needed. Every flip-flop except the first stage of a synchronizer is
a scan flip-flop, and the clock gates are enabled by ``scan_en`` during shift.
