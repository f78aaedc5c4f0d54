.. -----------------------------------------------------------------------------
.. spec.rst : Trout-PMU specification and plan
.. -----------------------------------------------------------------------------

==============================
Trout-PMU Specification
==============================

1 Design
========

Trout-PMU is the transaction-latency profiling cluster of the server SoC. It
watches four memory-side fabric ports through AXI4 observation taps, measures
the latency of every read and write, and keeps per-class latency, bandwidth
and occupancy histograms. Outlier records and window summaries are collected
in a central spine, and software reads counters, records and totals over a
16-bit register ring.

The cluster is built in ASAP7 at 800 MHz as two levels. The hardened slice
``trout_slice`` contains one monitor and is placed four times. The top
``trout_top`` contains the spine and places the four slices around it.

The levels are listed below.

=========================  ============  ==========  ===========================
Level                      Instances     Cells       Macros
=========================  ============  ==========  ===========================
``trout_slice``            4             26,000      6 ``fakeregfile_128x64``
``trout_top`` (own logic)  1             14,000      2 ``fakeram_256x64``
=========================  ============  ==========  ===========================

The slice instances are ``u_slice0`` (north-west), ``u_slice1`` (north-east),
``u_slice2`` (south-west) and ``u_slice3`` (south-east). The east copies are
mirrored about the vertical axis (MY).

1.1 Sizing parameter
--------------------

``NUM_CLASSES`` sets the number of request classes. It is a parameter of the
slice package with the accepted range 6 to 12. The first synthesis of the
slice at the plan's 8 classes gave 29,907 cells, and at 6 classes 25,651
cells, so the design is built with 6 classes (42 bins per class), which comes
nearest the estimate of 26,000 cells. Each
histogram holds ``BINS = floor(256 / NUM_CLASSES)`` bins per class, so that a
histogram of 32-bit counters fills one 128-word by 64-bit macro. The values
are listed below.

===============  ======  =================
``NUM_CLASSES``  BINS    Counters used
===============  ======  =================
6                42      252
8                32      256
10               25      250
12               21      252
===============  ======  =================

The hardened slice is instantiated without a parameter override, so the value
is set in the package and is the same at both levels.

2 Clocks, Modes and Resets
==========================

2.1 Clocks
----------

The clocks are listed below. Every clock has a setup uncertainty of 35 ps and
a hold uncertainty of 8 ps in every mode.

============  ==================  ==================  ==================================
Clock port    Mode ``func``       Mode ``shift``      Relation
============  ==================  ==================  ==================================
``clk``       1.25 ns (800 MHz)   10 ns (100 MHz)     core clock
``ring_clk``  5.0 ns (200 MHz)    10 ns (100 MHz)     asynchronous to ``clk`` in both modes
============  ==================  ==================  ==================================

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF
(0.77 V, 0 C) for hold and setup, with 5% on-chip variation early and late on
cells and nets and 10% on the macros, whose Liberty is typical only. TT is the
corner for power and IR drop.

2.2 Modes
---------

In mode ``func`` the inputs ``scan_en`` and ``scan_mode`` are 0. In mode
``shift`` both are 1. Every flip-flop except the first stage of a
synchronizer is a scan flip-flop. Clock gates take ``scan_en`` as their test
enable. A scan chain never mixes clock domains. Each slice has seven chains on
``clk`` (``scan_in[6:0]`` to ``scan_out[6:0]``) and one on ``ring_clk``
(``scan_in[7]`` to ``scan_out[7]``). At the top, chain *k* runs through chain
*k* of the four slices in ring order (``u_slice2``, ``u_slice0``,
``u_slice1``, ``u_slice3``) and then through the top's own flip-flops of the
same clock.

2.3 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` resets the ring domain.
Both are asynchronous and active low. Each level synchronizes each reset with
two flip-flops in its own domain and distributes it through a pipelined reset
tree of two register stages, so that a domain enters and leaves reset four to
five of its own clock cycles after the pin changes. Every register behind the
synchronizers uses a synchronous reset, because the ASAP7 scan flip-flops have
no asynchronous reset.

The bus stage has no reset. It passes ``bus_in`` to ``bus_out`` in every cycle
of mode ``func``, including the cycles in which ``rst_n`` or ``ring_rst_n`` is
low.

The minimum reset lengths are listed below. They cover the two-flop
synchronizers of both domains, the two-stage reset trees and the reset
handshake of the dual-clock FIFOs (section 7.4), which crosses into the other
domain and back.

===============  ======================================  =====================
Reset            Minimum low time                        Equivalent
===============  ======================================  =====================
``rst_n``        32 ``clk`` cycles                       40 ns in ``func``
``ring_rst_n``   8 ``ring_clk`` cycles                   40 ns in ``func``
===============  ======================================  =====================

Both clocks must run while either reset is low.

2.4 What each reset does
------------------------

A reset of the core domain alone (``rst_n`` low, ``ring_rst_n`` high) has the
effects listed below.

* Every core register of the level returns to its reset value. Class
  registers and control registers return to 0, so counting stops.
* The dual-clock FIFOs between the ring node and the core are reset on both
  sides, reader first (section 7.4).
* The slice's ring node keeps running. It answers the access that it has
  outstanding, and every later access to it, with status ``NOT_READY`` until
  the core domain has left reset.
* After the reset the slice clears its four histogram banks in a 128-cycle
  sweep. Until the sweep ends (status bit ``READY``) it ignores the taps and
  answers counter accesses with ``BUSY``. Register accesses other than
  counters are served during the sweep.
* At the top, the trace buffer, window totals, interrupt status and the
  timestamp are cleared, and the spine links hold ``ready`` low.

A reset of the ring domain alone (``ring_rst_n`` low, ``rst_n`` high) has the
effects listed below.

* Every ring node and the ring root drop the flits that they hold and send no
  flit while in reset.
* The ring reset is synchronized into the core domain of each level. It
  clears the core-side ring agent and a counter access that waits for a bank
  slot. No clear is performed for that access.
* The dual-clock FIFOs are reset on both sides, reader first.
* Counters, histograms, class registers and the spine are not affected.
* The root holds ``ring_out_ready`` low after the reset until its start-up
  marker has gone round the ring (section 7.5).

A port never accepts a transfer while the logic behind it is in reset. The
spine links hold ``ready`` low, the root holds ``ring_out_ready`` low, and a
slice in reset or before ``READY`` ignores its taps.

3 Ports
=======

3.1 Slice ports
---------------

The slice ports are listed below by edge for the west copy. In the east
copies the outer and inner edges change sides. Every port except the bus is
registered at the pins inside the slice.

==========================  =====  ===  ==================  ==================================
Port                        Width  Dir  Clock               Edge
==========================  =====  ===  ==================  ==================================
``tap_ar_*`` (section 3.3)  77     in   ``clk``             outer, north half
``tap_r_*``                 12     in   ``clk``             outer, north half
``tap_aw_*``                76     in   ``clk``             outer, south half
``tap_b_*``                 11     in   ``clk``             outer, south half
``bus_in``                  257    in   ``clk``             north
``bus_out``                 257    out  ``clk``             south, bit *i* below ``bus_in[i]``
``ts_time``                 32     in   ``clk``             inner
``ts_window``               1      in   ``clk``             inner
``ts_sample``               1      in   ``clk``             inner
``outlier_valid``           1      out  ``clk``             inner
``outlier_ready``           1      in   ``clk``             inner
``outlier_data``            64     out  ``clk``             inner
``summary_valid``           1      out  ``clk``             inner
``summary_ready``           1      in   ``clk``             inner
``summary_data``            64     out  ``clk``             inner
``ring_in_valid``           1      in   ``ring_clk`` inner
``ring_in_data``            16     in   ``ring_clk`` inner
``ring_out_valid``          1      out  ``ring_clk`` inner
``ring_out_data``           16     out  ``ring_clk`` inner
``clk``, ``ring_clk``       2      in   inner, mid-height
``rst_n``, ``ring_rst_n``   2      in   async               inner
``slice_id``                2      in   static              inner
``scan_en``, ``scan_mode``  2      in   static              inner
``scan_in``                 8      in   ``clk``/ring inner
``scan_out``                8      out  ``clk``/ring inner
==========================  =====  ===  ==================  ==================================

``slice_id`` is tied at the top (``u_slice0`` 0, ``u_slice1`` 1, ``u_slice2``
2, ``u_slice3`` 3) and gives the ring node its address.

3.2 Top ports
-------------

The top ports keep the slice names, with the slice number after the
interface name. The top ports are listed below.

==========================  =====  ================================  =========================  ========================
Port                        Width  Dir                               Clock                      Edge
==========================  =====  ================================  =========================  ========================
``tap0_*`` to ``tap3_*``    4x176  in                                ``clk``                    west (0, 2), east (1, 3)
``bus0_in``, ``bus1_in``    2x257  in                                ``clk``                    north
``bus0_out``, ``bus1_out``  2x257  out                               ``clk``                    south
``ring_in_valid``           1      in                                ``ring_clk`` south, spine
``ring_in_data``            16     in                                ``ring_clk`` south, spine
``ring_out_valid``          1      out                               ``ring_clk`` south, spine
``ring_out_data``           16     out                               ``ring_clk`` south, spine
``ring_out_ready``          1      out                               ``ring_clk`` south, spine
``irq``                     4      out                               ``clk``                    south, spine
``clk``, ``ring_clk``       2      in                                south, spine
``rst_n``, ``ring_rst_n``   2      in                                async                      south, spine
``scan_en``, ``scan_mode``  2      in                                static                     south, spine
``scan_in``, ``scan_out``   8, 8   in/out ``clk``/ring south, spine
==========================  =====  ================================  =========================  ========================

``bus0`` runs through the west column (``u_slice0`` then ``u_slice2``) and
``bus1`` through the east column (``u_slice1`` then ``u_slice3``). Each slice
holds one register stage, so ``busN_out`` equals ``busN_in`` two ``clk``
cycles earlier. The tap ports of slice *n* are ``tapN_ar_valid`` and so on,
with the field names of section 3.3.

``ring_out_ready`` tells the host that the root can take the first flit of an
access (section 7.5). It is low while the ring domain is in reset and until
the root's start-up marker has returned.

3.3 Tap bit map
---------------

The tap carries the handshake and control fields of the four AXI channels of
one memory-side port, and no data. The fabric forwards the ACE-Lite snoop and
domain fields of the request channels. The ID fields carry the fabric's 7-bit
transaction tag, which is unique among the outstanding transactions of one
direction. A field transfers in a cycle in which its channel's ``valid`` and
``ready`` are both high. The fields are listed below.

=======  ============================================================  ====
Channel  Fields (port suffix and width)                                Bits
=======  ============================================================  ====
AR       ``valid`` 1, ``ready`` 1, ``id`` 7, ``addr`` 44, ``len`` 8,   77
         ``size`` 3, ``burst`` 2, ``lock`` 1, ``qos`` 4, ``snoop`` 4,
         ``domain`` 2
AW       as AR, with ``snoop`` 3                                       76
R        ``valid`` 1, ``ready`` 1, ``id`` 7, ``last`` 1, ``resp`` 2    12
B        ``valid`` 1, ``ready`` 1, ``id`` 7, ``resp`` 2                11
Total                                                                  176
=======  ============================================================  ====

The profiler uses ``valid``, ``ready``, ``id``, ``addr``, ``len``, ``size``
and ``qos`` of the request channels and ``valid``, ``ready``, ``id`` and
``last`` of the completion channels. The fields ``burst``, ``lock``,
``snoop``, ``domain`` and ``resp`` are observed but not used.

4 Slice Operation
=================

4.1 Units
---------

The slice units are listed below in data-flow order.

=================  ============================================================  ==================================
Unit               Function                                                      Storage
=================  ============================================================  ==================================
``tap_capture``    registers the tap and the timestamp inputs at the pins        flip-flops
``req_filter`` x2  classifies each read (AR) and write (AW) request              class registers in ``csr``
``matcher`` x2     keeps start time, class and bytes per tag; reads them back    one ``fakeregfile_128x64`` each,
                   on a completion                                               128 valid bits in flip-flops
``lat_bin`` x2     latency, scaled latency, outlier compare                      flip-flops
``class_count``    outstanding count, window totals and sample counters          flip-flops
``hist_bank`` x4   read-modify-write increment of 32-bit counters                one ``fakeregfile_128x64`` each
``outlier_q``      8-entry queue of outlier records to the spine                 flip-flops
``win_summary``    snapshot of window totals, sent as beats to the spine         flip-flops
``ring_node``      ring node on ``ring_clk`` with its dual-clock FIFOs           flip-flops
``csr``            control, status and class registers, register access          flip-flops
``bus_stage``      one register stage of the 257-bit DMA bus                     257 flip-flops
=================  ============================================================  ==================================

The four histogram banks are ``hist_rdlat`` (read latency), ``hist_wrlat``
(write latency), ``hist_bw`` (bandwidth) and ``hist_occ`` (occupancy). The
matchers are ``matcher_rd`` and ``matcher_wr``. The instance names of the
macros contain these names.

4.2 Request path
----------------

A request is the transfer of an AR or AW beat (``valid`` and ``ready`` high)
while the slice is ``READY``. Its start time is the value of ``ts_time``
registered at the same edge as the request. The ``req_filter`` of its
direction compares it with every class. A request matches class *c* when all
of the conditions below hold.

* QOS.enable of class *c* is 1.
* BASE <= ``addr`` <= LIMIT, with BASE and LIMIT of class *c* taken from
  BASE_HI:BASE_LO and LIMIT_HI:LIMIT_LO (44-bit unsigned compare).
* ``(id & ID_FILTER.mask) == (ID_FILTER.match & ID_FILTER.mask)`` for class *c*.
* QOS.min <= ``qos`` <= QOS.max for class *c*.

The lowest matching class wins. A request is classified when it matches a
class and ``CONTROL.enable`` is 1. Every request is written to its matcher at
its tag, whether classified or not, with the fields listed below.

===============  ======  ===================================================
Matcher field    Bits    Value
===============  ======  ===================================================
start time       32      ``ts_time`` at the request
class            4       winning class (0 when not classified)
classified       1       1 when the request is classified
bytes            16      ``(len + 1) << size``
===============  ======  ===================================================

The request also sets the tag's valid bit. A classified request adds 1 to
the outstanding count of its class, adds 1 to the class's window transaction
count of its direction, and adds its bytes to the class's window byte count
of its direction and to the class's sample byte count.

4.3 Completion path
-------------------

A read completion is an R beat with ``last`` high (``valid`` and ``ready``
high). A write completion is a B beat. The completion reads the entry of its
tag and clears the tag's valid bit. The outcome depends on the entry as
listed below.

=============  ============  ==========================================================
Valid bit      Classified    Outcome
=============  ============  ==========================================================
0              any           nothing is counted; status ``UNMATCHED_RD`` or ``_WR`` is set
1              0             the tag is freed; nothing is counted, no status
1              1             latency is binned and counted, outstanding count minus 1
=============  ============  ==========================================================

A classified completion is counted even when ``CONTROL.enable`` has been
cleared since its request. The latency is the completion's ``ts_time`` minus
the start time, modulo 2^32. The scaled latency is the latency shifted right by
SHIFT of class *c*. The bin is the scaled latency clamped to ``BINS - 1``
(section 15.1 gives the bin of the late change). The counter index is
``c * BINS + bin``. The counter of that index in the
latency histogram of the direction is incremented.

When ``CONTROL.outlier_enable`` is 1 and the latency is greater than
OUTLIER of class *c*, the completion also produces an outlier record
(section 6.1).

A request and a completion of the same tag in the same cycle are two
different transactions. The completion belongs to the older transaction and
reads the entry before the request writes it. A completion in the cycle
after its request sees that request's entry, through the matcher's bypass of
a write in flight. A tag may be reused in the cycle after its completion.

4.4 Pipeline
------------

The completion path is pipelined as listed below. E\ *n* is the ``clk`` edge
*n* after the completion is registered at the pins.

=====  ==========================================================================
Edge   Action
=====  ==========================================================================
E0     ``tap_capture`` registers R last or B at the pins, with ``ts_time``
E1     matcher macro latches the read address (the tag), valid bit read and cleared
E2     latency register (macro data, bypass select, 32-bit subtract)
E3     scaled latency, class and outlier flag registered
E4     histogram macro latches the read address (bin clamp, class x BINS + bin)
E5     histogram macro latches the write data (forwarding select, half select, increment)
=====  ==========================================================================

A core reset with transactions outstanding clears the valid bits, so their
later completions set ``UNMATCHED_RD`` or ``UNMATCHED_WR``. A completion registered at E0 is in its counter at E5, which meets the limit
of six cycles and leaves one edge for the late change. A request is
registered at E0, classified at E1 and written to its matcher at E2.

4.5 Sample path
---------------

At every ``ts_sample`` strobe the slice takes, for each class, the sample
byte count (bytes of classified requests since the previous strobe) and the
outstanding count, and clears the sample byte count. It then issues one
bandwidth increment and one occupancy increment per cycle, class 0 first, to
``hist_bw`` and ``hist_occ``. The bandwidth bin is ``min(bytes >> BW_SHIFT,
BINS - 1)`` and the occupancy bin is ``min(outstanding >> OCC_SHIFT, BINS -
1)``. Sample increments are made only when ``CONTROL.enable`` is 1.
``CONTROL.enable`` is taken when the strobe is taken, and the strobe's
increments are issued whole or not at all. A ``ts_sample`` strobe that
arrives before the previous sequence has issued its last increment is
ignored, and its bytes are counted in the next sample. With
SAMPLE_CYCLES at 16 or more, no strobe is ignored at any class count. The
outstanding count of a sample includes the requests and excludes the
completions registered at or before the strobe edge. The sample byte count
includes the requests registered at that edge and saturates at 2^32 - 1.
With ``CONTROL.enable`` at 0 a strobe still takes and clears the byte counts
but issues no increment. Window and sample strobes that arrive before
``READY`` are ignored.

4.6 Histogram banks
-------------------

Each bank is one ``fakeregfile_128x64``. Counter *i* lives in word ``i >> 1``,
in bits 31:0 when *i* is even and in bits 63:32 when *i* is odd. The bank's
pipeline takes one operation per cycle. An operation latches its word address
at the first edge (E4 for an increment) and writes its word at the second
(E5). The operations are listed below.

================  ==================================================  =================
Operation         Effect                                               Source
================  ==================================================  =================
increment         counter + 1, modulo 2^32                             binning, samples
read              returns the counter                                  ring
read-and-clear    returns the counter and writes 0 to it               ring
sweep             writes 0 to a whole word                             reset
================  ==================================================  =================

Forwarding works on the 7-bit word address. Every write of the bank loads the
forwarding registers with the whole 64-bit word. Every operation takes the
newest of the words written at one- and two-cycle distance when their word
address matches, and the macro's read data otherwise. The bank never relies
on the macro's read-during-write behaviour.

An increment that takes a counter from 0xFFFFFFFF to 0 sets the bank's
``OVERFLOW`` status bit. With the late change the counters saturate instead
(section 15.2).

Increments always have priority. A ring read or read-and-clear of a counter
takes a free slot, a cycle in which no increment enters the bank. Under a
sustained increment stream the ring access waits. The wait is counted from
the cycle in which the access reaches the bank. If no slot has come after
4,096 ``clk`` cycles, the access completes with status ``BUSY``, returns 0
and clears nothing. An increment, a read-and-clear and an increment of one counter in
consecutive slots return the count that includes the first increment and leave
the counter at 1.

After the core reset the bank is cleared by a sweep of its 128 words, one
word per cycle, and the slice sets ``READY`` when the sweep has ended.

5 Registers
===========

Registers are 32 bits wide and addressed by a 16-bit word address. Fields not
listed read 0 and ignore writes. A write to a read-only register is ignored
and answered ``OK``. A read-and-clear of a register other than a counter acts
as a read. An access to an unmapped address is answered ``ERROR``.

5.1 Slice registers
-------------------

The slice registers are listed below. *c* is the class, 0 to
``NUM_CLASSES - 1``. Reset values are 0 unless stated.

===============================  ==========  ====  =======================================================
Address                          Name        Type  Fields
===============================  ==========  ====  =======================================================
0x0000 + 256 x bank + index      COUNTER     RC    counter value; bank 0 rdlat, 1 wrlat, 2 bw, 3 occ
0x0400                           ID          RO    [1:0] slice_id, [11:8] NUM_CLASSES, [23:16] BINS
0x0401                           CONTROL     RW    [0] enable, [1] outlier_enable
0x0402                           STATUS      W1C   see below
0x0403                           BW_SHIFT    RW    [4:0] bandwidth bin exponent
0x0404                           OCC_SHIFT   RW    [4:0] occupancy bin exponent
0x0500 + 16 x c + 0              BASE_LO     RW    [31:0] address base, bits 31:0
0x0500 + 16 x c + 1              BASE_HI     RW    [11:0] address base, bits 43:32
0x0500 + 16 x c + 2              LIMIT_LO    RW    [31:0] address limit, bits 31:0
0x0500 + 16 x c + 3              LIMIT_HI    RW    [11:0] address limit, bits 43:32
0x0500 + 16 x c + 4              ID_FILTER   RW    [6:0] match, [14:8] mask
0x0500 + 16 x c + 5              QOS         RW    [3:0] min, [7:4] max, [8] enable
0x0500 + 16 x c + 6              SHIFT       RW    [4:0] latency bin exponent
0x0500 + 16 x c + 7              OUTLIER     RW    [31:0] outlier threshold in cycles
===============================  ==========  ====  =======================================================

The counter addresses 0x0000 to 0x03FF are all mapped. A write to a counter
is answered ``ERROR``. Class addresses of classes at or above
``NUM_CLASSES``, and offsets 8 to 15, are unmapped.

The STATUS fields are listed below. Every field except ``READY`` is
write-1-to-clear, and a hardware set in the same cycle as the clearing write
wins.

======  ================  ============================================================
Bit     Name              Set when
======  ================  ============================================================
0       READY             read-only, 1 after the reset sweep has ended
1       UNMATCHED_RD      a read completion finds its tag's valid bit clear
2       UNMATCHED_WR      a write completion finds its tag's valid bit clear
3       OUTLIER_LOST      an outlier record is dropped because the queue is full
4       SUMMARY_LOST      a window ends while the previous summary is still being sent
11:8    OVERFLOW[3:0]     a counter of bank 0 to 3 wraps from 0xFFFFFFFF to 0
15:12   SATURATED[3:0]    reserved for the saturating counters, reads 0 (section 15.2)
======  ================  ============================================================

5.2 Top registers
-----------------

The top registers are listed below. *c* is the class, *f* the field of a
window total (0 read transactions, 1 write transactions, 2 read bytes, 3
write bytes).

===============================  ================  ====  ==============================================
Address                          Name              Type  Fields
===============================  ================  ====  ==============================================
0x0000                           ID                RO    [3:0] NUM_CLASSES, [15:8] BINS
0x0001                           CONTROL           RW    [0] timebase enable
0x0002                           WINDOW_CYCLES     RW    [23:0] window length, reset 65,536
0x0003                           SAMPLE_CYCLES     RW    [15:0] sample period, reset 1,024
0x0004                           IRQ_STATUS        W1C   [3:0] interrupt sources
0x0005                           IRQ_ENABLE        RW    [3:0] interrupt enables
0x0006                           TRACE_LEVEL       RW    [9:0] record count for the trace interrupt
0x0007                           TRACE_COUNT       RO    [9:0] records held
0x0008                           TRACE_DATA_LO     RO    bits 31:0 of the oldest record
0x0009                           TRACE_DATA_HI     RO    bits 63:32 of the oldest record, then removes it
0x000A                           WINDOW_COUNT      RO    [31:0] windows completed
0x000B                           TIMESTAMP         RO    [31:0] current ``ts_time``
0x0100 + 4 x c + f               WINDOW_TOTAL      RO    [31:0] sum of the four slices, saturating
0x0200 + 2 x c + 0               BW_THRESHOLD      RW    [31:0] read plus write bytes, 0 disables
0x0200 + 2 x c + 1               TXN_THRESHOLD     RW    [31:0] read plus write transactions, 0 disables
===============================  ================  ====  ==============================================

A value of WINDOW_CYCLES below 256 acts as 256, and a value of SAMPLE_CYCLES
below 16 acts as 16. A new period takes effect from the next strobe, and the
first strobe comes one full period after the timebase is enabled. TIMESTAMP
reads the timebase counter, which is one cycle ahead of the ``ts_time`` seen
at the slices. WINDOW_COUNT counts the windows whose summaries have been
added, and wraps. WINDOW_TOTAL holds the last window's sums until the next
window's sums overwrite it. The class registers of classes at or above
``NUM_CLASSES`` are unmapped. An access with ``access_op`` 3 is answered
``ERROR``. While the top's core domain is in reset, the root answers
accesses to target 4 with ``NOT_READY``.

The interrupt sources are listed below. Each IRQ_STATUS bit is
write-1-to-clear, and a hardware set in the same cycle wins. ``irq[i]`` is
the registered AND of IRQ_STATUS[i] and IRQ_ENABLE[i].

====  ==============  ============================================================================
Bit   Name            Set when
====  ==============  ============================================================================
0     TRACE           TRACE_COUNT is at least a nonzero TRACE_LEVEL
1     WINDOW          the last beat of a window's summaries has been added
2     BANDWIDTH       a class's window read plus write bytes reach its nonzero BW_THRESHOLD
3     TRANSACTIONS    a class's window read plus write transactions reach its nonzero TXN_THRESHOLD
====  ==============  ============================================================================

TRACE is set in every cycle in which its condition holds, so clearing it has
no effect while the condition lasts. BANDWIDTH and TRANSACTIONS are compared
once per window for each class, when that class's sums are added, using the
unsaturated sums. WINDOW is set together with the last class's threshold
results.

6 Spine Links
=============

Each slice sends outlier records and window summaries to the top, each on a
link of ``valid``, ``ready`` and 64-bit ``data``. ``valid`` and ``data`` are
registered outputs of the sender. ``ready`` is a registered output of the
receiver and is registered again at the sender.

A beat is transferred in every cycle in which ``valid`` is high at the
receiver's input. The sender holds ``valid`` low, and the receiver holds
``ready`` low, while its core domain is in reset. The receiver never refuses a beat. The sender may launch a
beat at a clock edge only if ``ready`` was high at the previous edge.
Because ``ready`` is a register at both ends, up to three beats can arrive
after the receiver has decided to lower ``ready``. The top's receive buffer
(``link_rx``) therefore holds 8 beats and keeps ``ready`` high only while at
least 4 entries are free.

6.1 Outlier records
-------------------

An outlier record is a 64-bit beat with the fields listed below.

=======  ===========  ============================================================
Bits     Field        Value
=======  ===========  ============================================================
63:32    time         ``ts_time`` registered with the completion
31:30    slice        ``slice_id``
29       direction    0 read, 1 write
28:25    class        class of the transaction
24:18    tag          transaction tag
17:0     latency      latency in cycles, saturated at 2^18 - 1
=======  ===========  ============================================================

Only counted completions (matched and classified) produce outlier records.
The ``outlier_q`` holds 8 records, not counting its output register, and an
entry that leaves in a cycle counts as free in that cycle. A read and a write outlier can arrive in
the same cycle. When the queue is full, a new record is dropped and
``OUTLIER_LOST`` is set. When one entry is free and two records arrive, the
read record is kept, the write record is dropped and ``OUTLIER_LOST`` is set.
When both are kept, the read record is queued ahead of the write record.

6.2 Window summaries
--------------------

At each ``ts_window`` strobe the slice copies its window counts into the
snapshot registers, clears the counts and sends the snapshot as
``2 x NUM_CLASSES`` beats, class 0 first. Beat ``2c`` carries the read
transaction count in bits 31:0 and the write transaction count in bits 63:32.
Beat ``2c + 1`` carries the read bytes in bits 31:0 and the write bytes in
bits 63:32. Counts and bytes saturate at 2^32 - 1. A request registered at the
same edge as the window strobe is counted in the window that ends.

A window strobe at the edge at which the last beat of the previous summary
leaves is taken, not lost. A slice that is ``READY`` sends a summary for every window strobe, whether
counting is enabled or not, so that the four slices stay aligned. A window
strobe that arrives while the previous summary is still being sent sets
``SUMMARY_LOST``. Its counts are not sent, and they are kept and added to the
next window.

6.3 Merge
---------

The top's ``merge`` takes one outlier record per cycle from the four outlier
links in round-robin order and writes it to the trace buffer. When the trace
buffer holds 512 records, the merge takes no record, the link buffers fill and
the slices' queues drop records with ``OUTLIER_LOST``.

The merge adds window summaries when every summary link holds a beat. It then
takes one beat from each of the four links, adds them field by field
(saturating at 2^32 - 1) and writes the sums to the WINDOW_TOTAL registers of
that beat's class. The merge counts beats to know the class. Software must
set ``CONTROL.timebase_enable`` at the top only after every slice reports
``READY``, so that all four slices see the same window strobes. The merge
pairs beats by their order only. A slice that skips a window (a summary lost,
or a slice not ready at a strobe) shifts every later sum until the next core
reset. At the top the summary links are never held, the ``2 x NUM_CLASSES``
beats of a window leave within about 30 cycles, and WINDOW_CYCLES is at least
256, so ``SUMMARY_LOST`` cannot occur there.

6.4 Trace buffer
----------------

The trace buffer holds 512 records in two ``fakeram_256x64`` macros. Records
with even sequence numbers are stored in the even macro and records with odd
numbers in the odd macro, so that successive writes alternate between the
macros. A ring read of TRACE_DATA_LO reads the oldest record, waiting at most
one cycle when a write holds the same macro, and holds it. A read of
TRACE_DATA_HI returns the upper half of the held record and removes it. A
read of TRACE_DATA_HI without a preceding TRACE_DATA_LO read fetches the
oldest record and removes it. Repeated TRACE_DATA_LO reads return the same
record. A read of either register while the buffer is empty returns 0 and
removes nothing. A TRACE_DATA_LO read of an empty buffer holds no record. TRACE_COUNT does not count a record that the merge holds in
its write register and has not yet written. The round-robin order is slice 0
to 3, starting at slice 0 after reset.

6.5 Timebase
------------

``ts_gen`` keeps a 32-bit timestamp that counts ``clk`` cycles from the end of
the core reset. While ``CONTROL.timebase_enable`` is 1 it raises
``ts_window`` for one cycle every WINDOW_CYCLES cycles and ``ts_sample`` for
one cycle every SAMPLE_CYCLES cycles. The three outputs reach the four slices
through the same number of register stages.

Each timestamp bit is distributed by a buffer tree, not by one net to all
four slices. A root buffer (BUFx8) on the spine's centre row drives a leaf
buffer (BUFx2) beside each slice's pin, so that no wire runs much more than
100 um from its driver. On the first routed top one inverter drove each bit
over about 230 um of wire to the four slices and reached 350 ps of slew at
SS, against the limit of 320 ps. The tree adds no register stage, so every
slice sees the same timestamp in the same cycle as before.

7 Register Ring
===============

7.1 Topology
------------

The ring carries 16-bit flits with a valid bit on ``ring_clk``. It runs from
the root through ``u_slice2``, ``u_slice0``, ``u_slice1`` and ``u_slice3``
back to the root. Each node registers ``ring_in`` and drives ``ring_out`` from
a register, so a flit that passes a node is delayed by one ``ring_clk``
cycle.

7.2 Packets
-----------

The flits of each packet are sent in consecutive cycles. The packets are
listed below.

================  =======  ==================================================================
Packet            Flits    Content
================  =======  ==================================================================
READ              2        header, address
WRITE             4        header, address, data bits 15:0, data bits 31:16
READ_CLEAR        2        header, address
RESPONSE          3        header, data bits 15:0, data bits 31:16
MARKER            1        header
================  =======  ==================================================================

The header fields are listed below.

=======  ===========  ================================================================
Bits     Field        Value
=======  ===========  ================================================================
15:12    opcode       1 READ, 2 WRITE, 3 READ_CLEAR, 4 RESPONSE, 5 MARKER
11:9     target       0 to 3 slice by ``slice_id``, 4 top registers
8:2      reserved     sent as 0, ignored
1:0      status       RESPONSE only, 0 in other headers
=======  ===========  ================================================================

The target field of a RESPONSE carries the target that answered, and that of
a MARKER is 0. The response status codes are 0 ``OK``, 1 ``BUSY``, 2 ``NOT_READY`` and 3
``ERROR``. A READ_CLEAR, a READ or a WRITE answered ``BUSY``, ``NOT_READY``
or ``ERROR`` has no effect, and its data is 0. A WRITE is answered with data 0.

7.3 Nodes
---------

A slice's node takes a READ, WRITE or READ_CLEAR packet whose target equals
its ``slice_id`` off the ring, and sends nothing in those cycles. It passes
every other flit on. It hands the access to the core through a dual-clock
FIFO, receives the core's answer through another, and sends the RESPONSE. The
root keeps at most one access on the whole ring, so a node's RESPONSE never
meets a passing flit.

A flit that passes a node and a RESPONSE flit of the node never meet, because
the root keeps one access on the ring. Should they meet, the passing flit is
sent. A packet whose flits are not in consecutive cycles, which happens only
around a ring reset, is dropped by the node.

A second access to a node that still has one outstanding is answered ``BUSY``.
The node sends one RESPONSE at a time and starts the next only after the last
flit of the one before, so the ``BUSY`` RESPONSE and the RESPONSE of the
outstanding access are both sent whole. They leave in the order in which the
node has them ready, which depends on when the core answers, so either may
come first. The ``BUSY`` RESPONSE is ready in the second ring cycle after the
last flit of the second access was registered, and goes first when the other
is ready in that same cycle. The node holds one refused access while it sends
another RESPONSE. Because a RESPONSE takes three ring cycles and a READ two, a
run of READ or READ_CLEAR packets sent back to back to a node that refuses
them loses RESPONSEs. The root never sends such a run.

The node keeps a flag for the access that it has taken and not yet answered.
When the slice's core domain enters reset, the node answers that access with
``NOT_READY`` as soon as its sender is free (within three ring cycles), and
answers every later access the same way until the core has left reset. A response from the core that arrives after a
``NOT_READY`` answer is discarded.

7.4 Dual-clock FIFOs
--------------------

Every crossing between ``clk`` and ``ring_clk`` is a dual-clock FIFO with
Gray-coded pointers and two-flop synchronizers. A FIFO never writes when full
and never reads when empty. A write attempt when full is refused, and a read
attempt when empty returns nothing. A write and a read in the same cycle of
their own clocks are both performed.

A reset of either domain resets both sides of every FIFO, reader first. The
reset of either domain is first brought into the reader's domain, which resets
the reader's side. The reader's reset is then brought into the writer's
domain, and only that resets the writer's pointer. The writer accepts nothing
until both sides are out of reset, so a stale pointer can never be seen as
data.

7.5 Root
--------

The root connects the host's ring ports to the ring. The host sends the flits
of one packet in consecutive cycles on ``ring_in_valid`` and
``ring_in_data``. It may send the header only in a cycle in which
``ring_out_ready`` is high. The root lowers ``ring_out_ready`` after it has
taken a header and raises it again after it has sent the last flit of the
RESPONSE on ``ring_out_valid`` and ``ring_out_data``. A flit that arrives
while ``ring_out_ready`` is low and that is not part of the packet in
progress is dropped.

``ring_out_ready`` falls in the cycle after the header is on the pins and
rises in the cycle after the last RESPONSE flit.

Accesses to target 4 are answered by the root from the top registers. Accesses
to targets 0 to 3 are sent round the ring, and the root returns the RESPONSE
that comes back. A RESPONSE from another target, and any other flit that
returns to the root, is dropped. An access to a target above 4, a header
whose opcode is not READ, WRITE or READ_CLEAR, and a host packet with a gap
between its flits are answered ``ERROR`` after the root has taken the flits
that the opcode calls for (two for an opcode other than WRITE). The ERROR
RESPONSE carries the target of the header.

After a ring reset the root sends a MARKER (header 0x5000) in its first cycle
out of reset and keeps ``ring_out_ready`` low. Because the nodes leave the ring reset in different
cycles, a marker can be lost, so the root sends a new marker every 64
``ring_clk`` cycles until one returns. The first marker to return raises
``ring_out_ready``. A marker that returns later is dropped.

A ring reset discards an access in progress without a response. The host
sees ``ring_out_ready`` low and starts again when it rises. A WRITE or
READ_CLEAR that the core had already performed when the ring reset arrived
has taken effect, so a host that repeats a READ_CLEAR after a ring reset can
lose the counts that the first one cleared.

7.6 Core-side access interface
------------------------------

Inside each level, the ring agent presents one access at a time to the
level's register target and waits for its answer. The signals are listed
below. They are internal to the RTL and are given here because the slice,
the top and the ring share them.

=====================  ======  ====================================================
Signal                 Width   Meaning
=====================  ======  ====================================================
``access_valid``       1       an access is presented, held until answered
``access_op``          2       0 read, 1 write, 2 read-and-clear
``access_address``     16      register word address
``access_wdata``       32      write data
``access_done``        1       one-cycle pulse, the answer is valid
``access_status``      2       0 OK, 1 BUSY, 2 NOT_READY, 3 ERROR
``access_rdata``       32      read data, 0 unless the status is OK
=====================  ======  ====================================================

``access_done`` may rise at the earliest in the cycle after ``access_valid``
rises, and ``access_valid`` falls in the cycle after ``access_done``. A ring
reset synchronized into the core domain removes a presented access without an
answer.

8 Hazards
=========

The hazards that the design must handle, and their outcomes, are listed
below. Each one is covered by a testbench case named in the design review
record.

=================================================  ==================================================================
Case                                               Outcome
=================================================  ==================================================================
completion one cycle after its request, same tag   matcher bypass supplies the entry in flight, counted normally
request and completion, same tag, same cycle       completion belongs to the older transaction
completion with its valid bit clear                not counted, ``UNMATCHED_RD`` or ``UNMATCHED_WR`` set
completion of an unclassified request              tag freed, nothing counted, no status
two increments of one word in consecutive slots    forwarding on the word address, both counted
increment, read-and-clear, increment of one bin    read returns the first increment, counter ends at 1
ring access against a sustained increment stream   waits, then ``BUSY`` after 4,096 cycles, no clear
W1C write and hardware set of one bit, same cycle  bit stays set
counter wraps                                      counter 0, ``OVERFLOW`` of the bank set
outlier queue full                                 new record dropped, ``OUTLIER_LOST`` set
window end before the previous summary is sent     ``SUMMARY_LOST`` set, counts carried to the next window
trace buffer full                                  merge stops, links fill, slices drop records
trace write and ring read on one macro             read waits one cycle
dual-clock FIFO written when full                  write refused, nothing lost from the FIFO
dual-clock FIFO read when empty                    nothing returned
reset of one domain during a transfer              both FIFO sides reset reader first, no stale data
core reset with an access outstanding              node answers ``NOT_READY``
ring reset with an access waiting for a bank slot  access removed, no clear
nodes leaving ring reset in different cycles       root repeats the marker, ``ring_out_ready`` low until it returns
host access right after a ring reset               held off by ``ring_out_ready``
DMA bus during ``rst_n`` or ``ring_rst_n``         data keeps flowing, two cycles edge to edge
=================================================  ==================================================================

Section 15.4 gives the outcomes that change with the late change.

9 Port Budgets
==============

The slice is hardened once and placed four times, so it is closed alone
against budgets at its pins, and the top is closed later with the slice's
timing views. Every path that crosses the slice boundary is shared between
the two levels. The budgets below split each such path so that a slice that
meets its own budgets and a top that meets the rest also meet timing flat, in
all four placements.

9.1 Basis
---------

A ``clk`` path has 1,215 ps between its launch and capture edges once the
35 ps setup uncertainty is taken from the 1,250 ps period. A ``ring_clk``
path has 4,965 ps of its 5,000 ps period. Both levels count every port delay
from the mean clock arrival at their own registers. The top delays the branch
of its own registers to the slices' insertion delay, so the two references
coincide except for the clock margin below.

Each boundary path carries a clock margin of 60 ps, which neither level may
use. It covers a residual mismatch of up to 30 ps between the mean arrivals of
the two levels, and 5% of variation on each of the two unshared clock
branches (the top's branch to the launching register and the slice's tree to
the capturing one, or the reverse), each planned at 300 ps or less. The margin
must be checked again once the routed slice's insertion delay is known.

Data-path variation is not part of the margin. Each level is timed with a
derate of 5% early and late on cells and nets, and 10% on the typical-only
macro views, so every share below is a derated delay. A share includes the
setup time of the capturing register or the clock-to-output delay of the
launching one, whichever lies on its side of the boundary. The slice's own
check also counts the variation of its tree between the reference register
and the capturing register, so that comes out of the slice's share.

9.2 Top budgets
---------------

The top port budgets are the specification's limits, in mode ``func``. Every
input has a minimum delay of 0. The budgets are listed below with the time
that is left inside the cluster.

=========================  ============  ==========  ===========  ==============
Ports                      Clock         Input (ps)  Output (ps)  Inside (ps)
=========================  ============  ==========  ===========  ==============
``tap*``                   ``clk``       500                      715
``bus*_in``                ``clk``       690                      525
``bus*_out``               ``clk``                   625          590
``irq*``                   ``clk``                   560          655
``ring_in_*``              ``ring_clk``  2,000                    2,965
``ring_out_*``             ``ring_clk``              2,000        2,965
=========================  ============  ==========  ===========  ==============

``ring_out_ready`` is one of the ``ring_out_*`` ports. The ring and interrupt
ports end at registers of the top, so the top keeps the whole of their inside
time. The taps and the DMA buses end at slice registers and are shared as
described in sections 9.3 and 9.4.

9.3 Registered slice ports
--------------------------

Every slice port except the DMA bus is registered at the pins, so the slice's
part of each path is a port buffer, a short route to the port register and
that register's setup time, or the reverse on an output. The slice keeps
250 ps for it on every registered port, which leaves room for the hold buffers
that an input with the minimum delay of section 9.7 needs in front of its
register. The
top receives what is left of the window after the slice's share and the clock
margin. The slice budgets and the top's shares are listed below.

====================================  ============  ===  ======  =====  ======  =====  ========
Ports                                 Clock         Dir  Window  Slice  Margin  Top    SDC (ps)
====================================  ============  ===  ======  =====  ======  =====  ========
``tap_*``                             ``clk``       in   715     250    60      405    965
``ts_time``, ``ts_window``,           ``clk``       in   1,215   250    60      905    965
``ts_sample``
``outlier_ready``,                    ``clk``       in   1,215   250    60      905    965
``summary_ready``
``outlier_valid``, ``outlier_data``,  ``clk``       out  1,215   250    60      905    965
``summary_valid``, ``summary_data``
``ring_in_*``                         ``ring_clk``  in   4,965   750    60      3,905  4,215
``ring_out_*``                        ``ring_clk``  out  4,965   250    60      3,905  4,715
====================================  ============  ===  ======  =====  ======  =====  ========

The SDC column is the input or output delay in the slice's constraints, which
is the window of a whole cycle less the slice's share (1,215 - 250 = 965,
4,965 - 750 = 4,215 and 4,965 - 250 = 4,715). The ring node decodes the
packet header between ``ring_in_*`` and its register, to keep the delay
through a node at one cycle, so the slice keeps 750 ps of the ring input
path. The first placement of the slice missed the 250 ps share there by
71 ps.

A tap path starts at the top's pin with the specification's 500 ps, which
leaves a window of 715 ps. The tap pins of the top stand on the die edge
beside the slice's outer edge, so the top's 405 ps pays for a port buffer and
a route of a few micrometres, and the rest is margin at the top.

The timestamp and the spine links run between a register of the top and a
register of the slice, so their window is the whole cycle. The top's 905 ps
covers the clock-to-output or the setup time of its own register and a
buffered route from the centre of the spine to the far end of the slice's
inner edge, about 150 um away on the trial floorplan.
Because the inner edge faces the spine in every placement, and the east
copies are mirrored about the vertical axis only, the same distance holds for
all four slices.

The ring runs from the root through ``u_slice2``, ``u_slice0``, ``u_slice1``
and ``u_slice3`` back to the root, so most ring paths go from one slice's
``ring_out_*`` register to the next slice's ``ring_in_*`` register. Such a
path spends both slice shares and one clock margin, and the top keeps
4,965 - 250 - 750 - 60 = 3,905 ps for the route between the two inner
edges.

The port delays of sections 9.2 to 9.4 are the same in mode ``shift``, where
the period of 10,000 ps leaves them loose.

9.4 DMA bus
-----------

Each DMA bus passes through one column, and each slice holds one register
stage of its bus (section 10.2), so a bus bit crosses three windows on its
way from the north pin of the top to the south pin. The windows are listed below.

======  =================================================  =============
Window  From, to                                           Length (ps)
======  =================================================  =============
A       top's north pin to the north slice's bus register  1,215 - 690 = 525
B       north slice's register to the south slice's        1,215
C       south slice's register to the top's south pin      1,215 - 625 = 590
======  =================================================  =============

The slice's share of ``bus_in`` is the route from its north edge to the
register and the register's setup time. Its share of ``bus_out`` is the
clock-to-output and the route from the register to its south edge. The top's
share is a port buffer and the straight route between the die edge and the
slice edge in windows A and C, and the route across the channel of at most
12 um between the two slices in window B. The top is given 75 ps at each die
edge. Window A then leaves the slice 525 - 75 - 60 = 390 ps on ``bus_in``, and
window C leaves it 590 - 75 - 60 = 455 ps on ``bus_out``.

One slice design stands in the north and the south of both columns, so the
same two shares must also fit window B, where the north slice's ``bus_out``
meets the south slice's ``bus_in``. The shares in each placement are listed
below.

=============================  ======  ============  ===========  ======  ==========
Placement                      Window  Slice (ps)    Top (ps)     Margin  Spare (ps)
=============================  ======  ============  ===========  ======  ==========
north, ``bus_in``              A       390           75           60      0
north ``bus_out`` to south     B       455 + 390     channel      60      310
``bus_in``
south, ``bus_out``             C       455           75           60      0
=============================  ======  ============  ===========  ======  ==========

Windows A and C bind, and window B leaves 310 ps for the channel route, which
is far more than it needs. The west and east columns differ only by the
mirror about the vertical axis, which keeps north and south, and bit *i* of
``bus_out`` lies directly below bit *i* of ``bus_in`` in every copy, so the
same shares hold in all four placements.

The slice's constraints therefore give ``bus_in`` an input delay of
1,215 - 390 = 825 ps and ``bus_out`` an output delay of 1,215 - 455 = 760 ps.

9.5 Scan ports
--------------

Scan chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``. In mode
``shift`` the chains carry the test data at 10,000 ps on both clocks, and in
mode ``func`` the scan inputs of the flip-flops are still timed at the
functional periods, because the scan flip-flops' Liberty keeps an
unconditional check on the scan input. The scan budgets are therefore given
as shares of the period of the chain's clock, so that they hold in every mode.
The shares are listed below.

===================================  =====================  ===========================
Path                                 Share of the period    In ``func`` on ``clk`` (ps)
===================================  =====================  ===========================
tester and top scan pin              30%                    375
inside the slice, at each scan port  30%                    375
between two slices, or between a     rest, less the margin  405
slice and a top scan pin
===================================  =====================  ===========================

The slice's scan ports therefore have a delay of 70% of the period less the
setup uncertainty (840 ps on ``clk`` and 3,465 ps on ``ring_clk`` in
``func``, 6,965 ps in ``shift``), and the top's scan ports a delay of 30% of
the period. The slice's share requires each chain to start and end at
flip-flops near its scan ports. ``scan_en`` and ``scan_mode`` take the budget
of a scan input. They are held by case analysis in both sign-off modes
(0 in ``func``, 1 in ``shift``) and are timed only in the flow's own
constraints, where they are left free so that the shift paths are repaired for
hold as well.

9.6 Resets and static inputs
----------------------------

``rst_n`` and ``ring_rst_n`` are asynchronous and enter a two-flop
synchronizer in each domain of each level. They have no input delay and no
hold check. The specification bounds every such path to 1,250 ps from the
top's pin, without clock latency. The slice keeps 500 ps of it from its pin to
its synchronizers, and the top keeps 750 ps for the distribution from the
south end of the spine to the four slices. The top's bound of 1,250 ps covers
the whole path when both levels are timed flat.

``slice_id`` is tied at the top and never changes while a clock runs. The
slice bounds it like an asynchronous input, to 1,250 ps without hold, so that
no clocked budget is claimed for a constant. It is not a port of the top.

The crossings between ``clk`` and ``ring_clk`` inside either level are
two-flop synchronizers or Gray-pointer FIFOs. They are bounded to 1,250 ps
without clock latency in both directions and have no hold check.

9.7 Minimum delays
------------------

Every output delay of both levels and every input delay of the top has a
minimum of 0, counted from the level's own mean clock arrival. Every clocked
input of the slice has a minimum delay of -20 ps. In the cluster the slice
registers are clocked later than the top's own, because the top's trunk
balances its register branch against the slices' insertion delay only up to
the residual mismatch of section 9.1. Flat timing of the first routed cluster
read the slices' mean arrival 13 to 22 ps after the top's at SS and 9 to
19 ps after it at FF, and hold missed by up to 18.2 ps on the tap and bus
inputs. A top register that launches at the top's mean arrival therefore
needs up to 30 ps more hold margin inside the slice than a minimum delay of 0
gives. The slice's constraints hold 20 ps of it, and the slice's flow
repairs hold with a further margin of 10 ps, so that its hold repair covers
every placement. A minimum delay of -30 ps left 30 tap inputs of the slice
with no delay cell that setup at SS allowed, because the tap registers'
clock arrivals spread by 60 ps between the early SS and the late FF clock. The top is timed with the slice's timing views,
which carry the slice's hold checks and clock insertion delay, so any
further mismatch is repaired on the top's side.

9.8 Drive and load
------------------

Every input of both levels, clock ports included, is driven by
``BUFx4_ASAP7_75t_L``, a drive of 4 against the limit of 8. The LVT flavour
is named because the logic is mapped to LVT, so its Liberty is loaded in every
timing session of either level. Every output of the slice carries 4 fF, the
input of a top buffer and up to 20 um of route at the platform's signal wire
estimate of 0.173 fF/um. Every output of the top carries 10 fF for the
receiving logic beyond the die edge. The constraints for the slice's timing
views leave out the driving cells, because ``write_timing_model`` would add
the driver's delay to every arc of the view.

9.9 Constraint files
--------------------

The constraints are kept in ``constraints/``. Each level has a flow file and
one file for each sign-off mode, and these set only the mode and the periods
before they read the level's common body. The files are listed below.

=========================  ===========================================================
File                       Use
=========================  ===========================================================
``trout_slice.sdc``        slice flow, functional periods, ``scan_en`` and ``scan_mode`` free
``trout_slice_func.sdc``   slice sign-off, mode ``func``
``trout_slice_shift.sdc``  slice sign-off, mode ``shift``
``trout_slice_views.sdc``  slice timing views, mode ``func`` without driving cells
``trout_slice_body.tcl``   slice ports, resets and macro derates
``trout_top.sdc``          top flow, functional periods, ``scan_en`` and ``scan_mode`` free
``trout_top_func.sdc``     top sign-off, mode ``func``
``trout_top_shift.sdc``    top sign-off, mode ``shift``
``trout_top_body.tcl``     top ports, resets and macro derates
``trout_clocks.tcl``       clocks, case analysis, derates and crossings of both levels
=========================  ===========================================================

The flow files must be read again after the clock tree is built, with
``clock_tree_built`` set to 1, so that every port delay is taken from the
register nearest the mean clock arrival.

10 Floorplan
============

10.1 Slice outline
------------------

The slice outline is a rectangle 1.6 times as tall as wide, at 54%
utilization (cells, taps and macros over the core) on the routed slice. The
trial core is derived as listed below. The cell figures are estimates until
the first full pass, and the macro area is that of the macro abstract.

==========================  ==============  ==================================================
Quantity                    Value           Basis
==========================  ==============  ==================================================
cells at synthesis          3,250 um²       first synthesis estimate of 26,000 cells
growth to routing           8 to 24%        ASAP7, scan netlist to routed slice
routed cells, trial         3,770 um²       16% growth, the middle of the range
macros                      1,685 um²       6 ``fakeregfile_128x64`` of 8.36 um x 33.6 um
utilization                 54%             requirement
core area                   10,100 um²      (3,770 + 1,685) / 0.54
width                       79.5 um         square root of 10,100 / 1.6
height                      127 um          1.6 x width
==========================  ==============  ==================================================

The hold buffers that the macro inputs take after clock-tree synthesis, about
five per input, are part of the growth and alone add about 250 um² (estimate,
from the typical-only macro timing). Across the growth range the trial core
gives 51.5% at 8% and 56.6% at 24%. The outline is therefore recomputed before
it is frozen from the first full pass (design review DR-8). The core area is
then the routed cell and tap area plus 1,685 um², divided by 0.54, at the same
aspect. It is snapped to whole placement sites (0.054 um) and rows (0.27 um),
frozen at RTL freeze, and kept by the late change.

10.2 Slice arrangement
----------------------

The slice is laid out in data-flow order from the outer edge to the inner
edge. Tap capture and the request filters take the outer third. The matcher
column follows, then the binning logic, then the two bank columns with the
bank logic between them, and the ring node, links and summary logic along the
inner edge. The read direction is in the north half and the write direction
in the south half. The macro columns are listed below from the outer edge,
for the west copy.

===========  ===============  ===============  ============  ==========================================
Column       North macro      South macro      Orientation   Pins face
===========  ===============  ===============  ============  ==========================================
matcher      ``matcher_rd``   ``matcher_wr``   R0            outer side, tap capture and filters
latency      ``hist_rdlat``   ``hist_wrlat``   MY            inner side, bank logic
sample       ``hist_bw``      ``hist_occ``     R0            outer side, bank logic
===========  ===============  ===============  ============  ==========================================

The latency and sample columns face each other, so both increment loops sit
in the strip between them, at the pins of their macros. Each macro keeps its
pins on a vertical edge on M4. The north macros are placed against the north
core edge and the south macros against the south core edge. This leaves a
band about 59 um tall at mid-height with no macro, which holds the logic
shared by both directions and the routing between the halves. Placement
puts the bus registers in the south part of the slice, most of them beside
their ``bus_out`` pins at the south core edge, so a bit's net from its
``bus_in`` port buffer to its register is up to about 140 um long.

A strip along the pin edge of each macro is kept at low placement density for
its hold buffers. Row segments between and beside the macros are short, and
the stock tap insertion leaves segments under 14 um without a tap, so a tap is
placed in each segment.

10.3 Slice pins
---------------

The slice pins are listed below by edge for the west copy. In the east copies
(MY) the outer and inner edges change sides.

====================  =============================================  ====  =====
Edge                  Ports                                          Pins  Layer
====================  =============================================  ====  =====
outer, north half     ``tap_ar_*``, ``tap_r_*``                      89    M4
outer, south half     ``tap_aw_*``, ``tap_b_*``                      87    M4
north                 ``bus_in``                                     257   M5
south                 ``bus_out``                                    257   M5
inner                 timestamp, links, ring, clocks, resets,        224   M4
                      ``slice_id``, scan
====================  =============================================  ====  =====

The clock pins sit at mid-height on the inner edge, and the other inner pins
are grouped in the band on either side of them. ``bus_out[i]`` is directly
below ``bus_in[i]``. The slice width is chosen so that a pin on an M5 track
of the west copy is also on an M5 track when the slice is mirrored, so the
top places both orientations on one track grid.

10.4 Bus over the macros
------------------------

The bus runs north to south on M5. The macros block only M1 to M4, so the
bus pins are placed over the macro columns, on M5 tracks clear of the M5
straps, and away from the filter compares of the outer third, which need M5
for their routing. Each bus wire runs straight from its north pin to the
bus stage in the band and from there to its south pin, about half the slice
height each way. No buffer can stand under the macros, so the wires are
buffered only in the band and near the edges.

10.5 Layers
-----------

The layers are listed below.

=========  =============  ===================  ========================
Level      Signals        Supply pins          Power grid
=========  =============  ===================  ========================
slice      M1 to M6       M6                   M1, M5, M6
top        M1 to M7       M9 (bump pads)       M1, M5 to M9
=========  =============  ===================  ========================

10.6 Top die
------------

The top places the four slices in two columns either side of the spine, as
listed below.

=============  ==============  ============
Instance       Position        Orientation
=============  ==============  ============
``u_slice0``   north-west      R0
``u_slice2``   south-west      R0
``u_slice1``   north-east      MY
``u_slice3``   south-east      MY
=============  ==============  ============

The die width is two slice widths plus the spine and two narrow edge margins,
and its height two slice heights plus the channel and two margins. On the
trial outline the die is about 205 um x 270 um. The two columns are mirror images about the spine's centre
line, and the two rows are placed symmetric about the channel's centre line,
so the centre of the spine is the centre of the die.

The spine is about 40 um wide. It holds the two trace buffer macros
(``fakeram_256x64``, 16.72 um x 42.0 um) one above the other in its north
half, with their pins facing the spine logic, the merge and ``ts_gen`` at its
centre, and the ring root, top registers and interrupt outputs at its south
end. Its width is set by routing rather than cells. The top's logic is
about 2,030 um² routed (14,000 cells at the slice's area per cell, grown by
16%) with 1,404 um² of macros, about 32% of the spine, while each slice's
inner edge brings 224 signals into it (estimate).

The channel between two stacked slices holds no cells and carries only the
bus wires of its column, straight on M5, and the top's grid. It is kept at
about 5 um, under the limit of 12 um, because each micron lengthens the bus
path between the stacked stages. The channel is covered by a placement
blockage. The tap ports are on the west and east die edges at the height of
the slice tap pins, the bus ports on the north and south edges in line with
the slice bus pins, and the ring, interrupt, clock, reset and scan ports on
the south edge within the spine.

11 Clock Structure
==================

11.1 Slice trees
----------------

Each slice builds its own ``clk`` and ``ring_clk`` trees from its clock pins
at mid-height on the inner edge. The ``clk`` tree reaches the core
flip-flops, the clock gates and the read and write clock pins of the six
macros. Its farthest sinks are at the outer corners, about 80 um across and
64 um up or down from the pin. The ``ring_clk`` tree is small and stays near
the inner edge, where the ring node and the ring side of the dual-clock FIFOs
are placed. The insertion delay of each tree at each corner is part of the
slice timing model.

11.2 Top trunk
--------------

The top's clock ports are at the spine's south end. A trunk runs up the spine
to its centre, and from there four branches of equal length, about 20 um
across and 68 um up or down, reach the four slice clock pins. The branches
are equal by construction because of the mirror and row symmetry of section
10.6. Each slice has its own branch buffer on the centre line and a buffer
beside its clock pin, so that no long branch wire ends on a slice pin,
which the router would take onto the signal layers. On the first routed top
the shared south branch ran partly on M2, and ``u_slice3``'s clock pin came
6 to 8 ps after the other three. The clock-tree stage tries several sizes of
the four pin buffers on a global route and keeps the set whose pin arrivals
lie closest at SS and FF.

The top's own registers hang from the same centre. Their branch is delayed by
the slices' internal insertion delay, which is read from the slice timing
model and not assumed, so that a spine register and a slice register see the
same clock arrival. The links, the timestamp broadcast and the bus path
between the two stages of a column then see as skew only the variation
between equal branches. The trunk is balanced at SS, and hold is checked at
SS and FF. The ``ring_clk`` trunk is built in the same way to the four slice
``ring_clk`` pins and the ring root.

11.3 Clock gates
----------------

Clock gates are RTL instances of one wrapper, mapped to ``ICGx1_ASAP7_75t_R``,
on register groups with a common enable (class registers, window snapshots,
queue and buffer storage). Their test enable is ``scan_en``, so the gated
flip-flops shift in mode ``shift``. The bus stage is a plain register and is
not gated, because the bus carries no valid bit that the slice could use as
an enable. A gate is a pin of the clock tree for slew, skew and insertion
delay.

12 Power
========

12.1 Grids
----------

Power is VDD and VSS. The grid of each level is listed below.

=====  =======  ===================================================================
Level  Layer    Use
=====  =======  ===================================================================
slice  M1       rails along the rows
slice  M5       vertical straps, joined to the macros' M4 supply pins
slice  M6       horizontal straps, which are the slice supply pins
top    M1       rails along the rows of the spine
top    M5, M6   straps over the spine, as in the slice
top    M7       vertical straps about 10.9 um apart, a VDD and VSS pair on the centre line
                of each slice column, joined to the slices' M6 pins
top    M8       horizontal straps 2.0 um wide every 5.4 um, which carry the supply from
                the M9 straps under the pads across the slices
top    M9       vertical straps 1.6 um wide every 10.8 um, fed at the bump points
=====  =======  ===================================================================

12.2 Supply feed
----------------

The supply reaches the cluster from the SoC's bump array, which places one
VDD and one VSS bump every 50 um on each rail, each a 16 um pad on M9. The
top's feed points are placed along the M9 straps under each pad, not at one
point per bump, so a pad's current enters the mesh through several straps.
The trial die lies under about 20 to 30 bumps of each rail, depending on its
position in the bump array (estimate).

12.3 Static IR drop
-------------------

The slice grid hangs from the top's mesh, so the drops of the two levels add,
and the 3% limit per rail is shared between them. The budget is listed below,
at TT, which is the corner for IR drop.

==================================  ======================================
Item                                Value
==================================  ======================================
supply                              0.70 V
limit per rail                      3.0%, 21 mV
slice share                         0.5%, 3.5 mV
top share                           2.5%, 17.5 mV
``fakeregfile_128x64``              2.5 mW each, 15 mW per slice
``fakeram_256x64``                  3 mW each, 6 mW at the top
macros of the cluster               66 mW, about 94 mA per rail
==================================  ======================================

The split is derived with the figures of design review DR-9. The 24 slice
macros alone give 1.35 to 1.63 W/mm² over the slices. With one feed point per
bump, the top measured 2.7% at 1.6 W/mm² on this kit, above the 2.0% that a
1% slice share would leave it, and a similar slice measured 0.2%. The
current paths in the slice grid are short, because its M6 pins are fed along
their length by the top's M7 straps, so 0.5% leaves the slice more than twice its measured drop for
logic power. Spreading each bump's feed over the straps under its pad lowers
the top's drop, and the top takes the remaining 2.5%. These figures are
estimates, because the macro power is a given figure and the macro Liberty is
typical only. Each level is checked against its share by the sign-off IR run
(the top with its bump points as power sources), and the project adds the two
levels' drops per rail.

The top's IR analysis draws each slice's current at the midpoint of each of
its M6 pins, so a strap pair of M7 is placed on each slice column's centre
line. Over the slices only M8 carries the supply sideways from the M9 straps
under the pads, and it set most of the top's drop. On the first routed top
(R11), with M8 at 1.6 um every 21.6 um, the worst node dropped 26.1 mV
(3.73%), of which 16 mV lay on M8 and 6 mV on the M6 pin between the nearest
M7 strap and the pin's midpoint. The same routed top with the grid above read
8.3 mV (1.19%) on both rails in the sign-off IR run.

13 Link Buffer Depth
====================

``ready`` on a spine link is a register of the receiver and is registered
again at the sender, and the sender may launch a beat only if ``ready`` was
high at the previous edge (section 6). The edges around the last decision to
keep ``ready`` high are listed below, for a receiver that loads ``ready`` 1 at
edge n-1 and 0 at edge n.

=======  ==============================================  =====================================
Edge     Receiver                                        Sender
=======  ==============================================  =====================================
n-1      loads ``ready`` 1 from the occupancy after      launches beat 2
         edge n-2, takes beat 1
n        loads ``ready`` 0, takes beat 2                 registers ``ready`` 1, launches beat 3
n+1      takes beat 3                                    registers ``ready`` 0, launches beat 4
n+2      takes beat 4                                    launches nothing
=======  ==============================================  =====================================

The decision loaded at edge n-1 cannot count the four beats taken at edges
n-1 to n+2, so the receiver may keep ``ready`` high only while at least 4
entries are free. The decision to lower ``ready`` misses three of them, and a
sender launches one beat after ``ready`` falls at its input. A buffer of only
4 entries would lower ``ready`` as soon as it held one beat, and the link would
stop and start on every beat. The other 4 entries let up to 4 beats wait for
the merge with ``ready`` still high, so a link whose beats the merge takes as
they arrive runs at one beat per cycle, and a short wait for the merge's
round-robin turn does not lower ``ready``. The receive buffer therefore holds
8 beats, which is also a power of two for its pointers (design review DR-1).

14 Provisions for the Late Change
=================================

The late change moves the upper half of each latency histogram to
power-of-two bins and makes the counters saturate instead of wrapping,
setting a status bit that the ring reads. It is made as an ECO on the
signed-off slice, with the outline, the pins and the top unchanged, so the
frozen slice is built to take it. The provisions are listed below.

===================  ==========================================================================
Provision            Frozen slice
===================  ==========================================================================
status bits          SATURATED[3:0] in STATUS bits 15:12 is reserved and reads 0
status flip-flops    the four bits are held in the scan flip-flops ``u_csr.status_bits[12]_reg``
                     to ``u_csr.status_bits[15]_reg``, with their clear logic and their
                     read-multiplexer inputs
saturation           the incrementer's prefix tree gives every bit its carry, and a suffix tree
                     beside it (the AND of the bits above) lets each result bit saturate alone
power-of-two bins    E3 registers the scaled latency, so a leading-one detector and the clamp
                     after it fit in the E3 to E4 stage
setup slack          at least 100 ps at SS on the E3 to E4 stage and on the increment loop,
                     repaired from placement on
latency              a completion is in its counter at E5, one edge inside the limit of six
spare cells          312 cells in six groups of 52, placed after global placement at the
                     centres of ``u_lat_bin_rd``, ``u_lat_bin_wr`` and the four ``u_hist_*``
                     banks
===================  ==========================================================================

Every spare group holds the cells listed below. Each group is placed at the
centre of its unit's placed cells. Every input, the flip-flops' clock and data
included, is tied low through one ``TIELOx1`` for every four spares, and every
output is left open. The spare gates and ties are marked dont_touch, so repair
neither removes nor resizes them. The spare flip-flops are plain flip-flops in
no scan chain and no clock tree.

================  =========  =========  ====================================
Cell              Group      Slice      Use
================  =========  =========  ====================================
``INVx2``         10         60         inverter
``NAND2x1``       10         60         NAND
``NOR2x1``        10         60         NOR
``AO22x1``        8          48         multiplexer, with an inverter
``XOR2x1``        6          36         XOR
``DFFHQNx1``      8          48         flip-flop, not a scan flip-flop
``TIELOx1``       13         78         drives the inputs of four spares
total             65         390
================  =========  =========  ====================================

The spare cells and their ties count in the routed utilization, which the
floorplan check holds at 54.0% for the frozen slice and for the ECO slice
alike. R10 was built before the spares were placed and reads 53.8% routed.
With them, R21 read 54.7% routed, since the placement's fanout trees used
BUFx8 on every net over 48 loads (1,263 buffers, 221 um²). The trees now
use BUFx3, and BUFx8 only on nets with macro loads (the SRAMs' write
masks), and R24, built so by the fifth ``make signoff`` at 98508cf, reads
53.7% routed with the same slack and no slew miss (its run record).

The setup reserve is asked for in the flow's own constraints, which set a
setup uncertainty of 135 ps (the clock's 35 ps and the reserve) on the read
and write clocks of the four histogram macros and on the forwarding
registers of the last write (``last_data``). Placement, clock-tree and routed
repair then aim at it. The late-change check times the E3 to E4 stage into
the macros' read address, and the increment loop from the macros' read clock
and the two forwarding registers (``last_data`` and ``prior_data``) to the
macros' write data and mask and to the ``last_data`` inputs. It requires
100 ps at SS on each and fails below, and the frozen slice is not signed off
while either figure is short. R10 kept 556.5 ps on the E3 to E4 stage and
24.6 ps on the loop. The figures of the rebuilt slice are given in the run
record of that pass.

The counter addresses, the bins per class and every register address stay as
they are. The only field that the change adds is VERSION in the ID register,
which reads 0 in the frozen slice (section 15.3). The frozen RTL and scripts
are not edited. The change is a patch applied to a copy and a script run on
the signed-off database, with separate sign-off configurations for the slice
and the top at the same limits. It passes when it meets those limits, when
its slice abstract matches the frozen one, and when flat timing holds with
the new slice in all four placements.

15 Late Change
==============

The late change gives the upper half of each latency histogram power-of-two
bins and makes every counter saturate instead of wrapping, with one status
bit per bank that the ring reads. It is built as the ECO configuration of the
slice, on the signed-off database. The frozen configuration keeps sections 4
to 8 as written, and the rules of this section apply to the ECO
configuration only. The outline, the pins, the top, the pipeline edges of
section 4.4, the six-cycle latency, the counter addresses, the bins per class
and the register addresses are the same in both. The VERSION field of ID tells
the two configurations apart (section 15.3).

15.1 Latency bins
-----------------

The bin depends only on BINS and on the scaled latency ``s``, so software
derives it from BINS and VERSION in the ID register and from the class's
SHIFT. SHIFT is applied first, as in the frozen slice, and the leading-one
detector works on ``s``, which E3 registers. With ``F = floor(BINS / 2)`` the bin is given below.

::

   s   = latency >> SHIFT[c]
   bin = s                                                   for s < F
   bin = min(F + floor(log2 s) - floor(log2 F), BINS - 1)    for s >= F

The counter index is ``c x BINS + bin``, as in the frozen slice. Bins 0 to
``F - 1`` are linear, one scaled unit wide, and a latency of 0 lands in bin 0.
Bin F holds the rest of the octave that contains F, up to
``2^(floor(log2 F) + 1) - 1``, and every later bin holds one whole octave of
``s``. With odd BINS the upper part holds the extra bin (13 of 25 bins, 11
of 21). The clamp to ``BINS - 1`` is applied to the bin after the mapping and
before the class offset is added. It cannot be left out, because the leading
one of ``s`` can stand at more positions than there are upper bins (28
positions for 21 bins at BINS 42), and a larger bin would reach a counter of
the next class or, past index 255, wrap into class 0. The mapping is added to
the two binning units alone. The bandwidth and occupancy bins are formed in
``class_count`` with the linear clamp of section 4.5, by logic of their own
that the change does not touch, so the sample banks keep their linear bins.

The bin map for every accepted class count is listed below. The top bin takes
every scaled value from its lower edge to 2^32 - 1. The last column gives the
bin that the mapping would give for 2^32 - 1 without the clamp.

===============  ====  ===========  ===============  ==================  ============
``NUM_CLASSES``  BINS  Linear bins  First upper bin  Top bin             No clamp
===============  ====  ===========  ===============  ==================  ============
6                42    0 to 20      21, s 21 to 31   41, s from 2^24     48
7                36    0 to 17      18, s 18 to 31   35, s from 2^21     45
8                32    0 to 15      16, s 16 to 31   31, s from 2^19     43
9                28    0 to 13      14, s 14 to 15   27, s from 2^16     42
10               25    0 to 11      12, s 12 to 15   24, s from 2^15     40
11               23    0 to 10      11, s 11 to 15   22, s from 2^14     39
12               21    0 to 9       10, s 10 to 15   20, s from 2^13     38
===============  ====  ===========  ===============  ==================  ============

The bin of every scaled value is listed below for BINS 42, 32, 25 and 21 (6,
8, 10 and 12 classes). An entry "value" means that the bin equals ``s``.

====================  ========  ========  ========  ========
Scaled value          BINS 42   BINS 32   BINS 25   BINS 21
====================  ========  ========  ========  ========
0 to 9                value     value     value     value
10 to 11              value     value     value     10
12 to 15              value     value     12        10
16 to 20              value     16        13        11
21 to 31              21        16        13        11
2^5 to 2^6 - 1        22        17        14        12
2^6 to 2^7 - 1        23        18        15        13
2^7 to 2^8 - 1        24        19        16        14
2^8 to 2^9 - 1        25        20        17        15
2^9 to 2^10 - 1       26        21        18        16
2^10 to 2^11 - 1      27        22        19        17
2^11 to 2^12 - 1      28        23        20        18
2^12 to 2^13 - 1      29        24        21        19
2^13 to 2^14 - 1      30        25        22        20
2^14 to 2^15 - 1      31        26        23        20
2^15 to 2^16 - 1      32        27        24        20
2^16 to 2^17 - 1      33        28        24        20
2^17 to 2^18 - 1      34        29        24        20
2^18 to 2^19 - 1      35        30        24        20
2^19 to 2^20 - 1      36        31        24        20
2^20 to 2^21 - 1      37        31        24        20
2^21 to 2^22 - 1      38        31        24        20
2^22 to 2^23 - 1      39        31        24        20
2^23 to 2^24 - 1      40        31        24        20
2^24 to 2^25 - 1      41        31        24        20
2^25 to 2^32 - 1      41        31        24        20
====================  ========  ========  ========  ========

With class 0 and SHIFT 0, a latency of 40 lands in counter 22 at BINS 42, and
a latency of 13 lands in counter 12 at BINS 25.

15.2 Saturating counters
------------------------

All four banks saturate. The bandwidth and occupancy banks are instances of
the same bank design as the latency banks, and a wrapped counter is wrong in
any histogram, so no bank is left wrapping. An increment of a counter below
0xFFFFFFFF adds 1, including the increment that reaches 0xFFFFFFFF. An
increment that finds its counter at 0xFFFFFFFF is dropped. The counter keeps
0xFFFFFFFF, and the word is written back as it was read, from the macro or a
forwarding register.

The status bits that change in the ECO configuration are listed below. Both
are write-1-to-clear, and a hardware set in the same cycle as the clearing
write wins.

======  ================  ==========================================================
Bit     Name              Set when
======  ================  ==========================================================
11:8    OVERFLOW[3:0]     an increment of bank 0 to 3 finds its counter at 0xFFFFFFFF
15:12   SATURATED[3:0]    an increment of bank 0 to 3 finds its counter at 0xFFFFFFFF
======  ================  ==========================================================

Both bits are set by the dropped increment. This is the condition for which
OVERFLOW is set in the frozen slice, the all-ones detect of the counter before
the increment, so software written for the frozen slice still sees lost counts
through OVERFLOW. The increment that reaches 0xFFFFFFFF sets neither bit,
because the counter is still exact. A counter at 0xFFFFFFFE incremented once
reads 0xFFFFFFFF with SATURATED clear, and the next increment sets SATURATED.
A set SATURATED bit therefore means that its bank has dropped at least one
increment since the bit was last cleared. The bit is set at the edge after the
write of the dropped increment (E6 for a latency increment). While a saturated
counter keeps receiving increments, each of them sets the bit again, so a
clear has no lasting effect until that counter is cleared.

15.3 Software
-------------

Software tells the two configurations apart by the VERSION field of ID (bits
27:24), which reads 1 in the ECO configuration. In the frozen slice these bits
are not listed and read 0. NUM_CLASSES and BINS read the same in both, but a
latency counter stands for different latencies. With BINS 42, class 0 and
SHIFT 0, a latency of 30 is counted in counter 30 of the frozen slice and in
counter 21 of the ECO configuration, where counter 21 holds the latencies 21
to 31. Software therefore reads VERSION before it interprets a latency
histogram, and applies section 15.1 when it reads 1 and section 4.3 when it
reads 0.

Software clears saturation in the order below.

1. Read STATUS.
2. Write 1 to the SATURATED and OVERFLOW bits that were read as 1.
3. In each bank whose SATURATED bit was read as 1, READ every counter and
   READ_CLEAR each counter that reads 0xFFFFFFFF.

An access answered ``BUSY`` has no effect, and software issues it again until
it is answered ``OK``. While the bank takes an increment in every cycle no
free slot comes, so the pass waits until the stream pauses. A core reset
during the pass clears every counter and the SATURATED and OVERFLOW bits,
which ends it.

In this order no counter that has dropped an increment is missed. A dropped
increment leaves its counter at 0xFFFFFFFF, and only a READ_CLEAR or a core
reset moves it from there. A drop before the clearing write of step 2 is
therefore found by the scan of step 3, and a drop in the cycle of that write
or later sets the bits again for the next pass. A drop in a bank whose bit was
read as 0 leaves that bit set, because step 2 does not write it. For example, bank 0 holds
counter 5 at 0xFFFFFFFF after a drop (STATUS 0x1101) and counter 7 at
0xFFFFFFFE, and two increments of counter 7 arrive during the pass. If they
arrive before step 2, the scan finds counter 7 at 0xFFFFFFFF and clears it.
If they arrive after the scan has read counter 7, the second one is dropped
and sets SATURATED[0] and OVERFLOW[0] again. With the scan before the clearing
write, the same increments between the scan and the write would leave counter
7 at 0xFFFFFFFF with STATUS at 0x0001, and no later pass would look at bank 0
until counter 7 is hit again.

A READ_CLEAR that returns 0xFFFFFFFF gives a lower bound of the count. An
increment dropped between the READ and the READ_CLEAR of one counter sets the
bits again, so the next pass can find SATURATED set and no counter at
0xFFFFFFFF.

15.4 Operations that meet a saturating increment
------------------------------------------------

The outcomes where a saturating or dropped increment meets another operation
of its bank are listed below. A free slot is a cycle in which no increment
enters the bank (section 4.6).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - two increments of one counter at 0xFFFFFFFE in consecutive cycles
     - the first makes the counter 0xFFFFFFFF, the second takes that word
       from the forwarding register of the last write and is dropped,
       counter 0xFFFFFFFF, SATURATED and OVERFLOW set once
   * - the same at two-cycle distance
     - the same, the second takes the word from the forwarding register of
       the write before
   * - the same at a distance of three or more cycles
     - the same, the second takes the word from the macro
   * - increments of one counter at 0xFFFFFFFF in every cycle
     - every one dropped, counter 0xFFFFFFFF, SATURATED and OVERFLOW set
       in every cycle, a clearing write has no lasting effect
   * - increment of counter *2k* at 0xFFFFFFFF, counter *2k + 1* at any value
     - *2k* keeps 0xFFFFFFFF, *2k + 1* is written back unchanged, and the
       same with the halves swapped
   * - increments of counter *2k* at 0xFFFFFFFF and *2k + 1* at 0xFFFFFFFE in
       consecutive cycles, in either order
     - both end at 0xFFFFFFFF, only the increment of *2k* is dropped,
       SATURATED and OVERFLOW set once
   * - increment, READ_CLEAR, increment of one counter at 0xFFFFFFFE in
       consecutive cycles, or at two-cycle distance
     - READ_CLEAR returns 0xFFFFFFFF, counter ends at 1, no status
   * - increment, READ_CLEAR, increment of one counter at 0xFFFFFFFF in
       consecutive cycles, or at two-cycle distance
     - READ_CLEAR returns 0xFFFFFFFF, counter ends at 1, SATURATED and
       OVERFLOW set by the first increment
   * - READ of a counter at 0xFFFFFFFF
     - returns 0xFFFFFFFF, counter and status unchanged
   * - READ or READ_CLEAR answered ``BUSY`` after 4,096 cycles without a
       free slot
     - no clear, the counter keeps its value and goes on saturating, and
       software issues the access again (section 15.3)
   * - clearing write to SATURATED in the cycle in which a dropped increment
       sets it
     - bit stays set
   * - reset sweep
     - no increment enters a bank during the sweep, so none meets it, and
       every counter is 0 when ``READY`` rises
   * - core reset
     - SATURATED and OVERFLOW cleared, an increment not yet written is lost,
       the sweep clears every counter
   * - ring reset
     - counters and STATUS unchanged, a READ_CLEAR waiting for a free slot
       is removed without a clear

15.5 Implementation on the Signed-off Slice
-------------------------------------------

The change is made on the routed database of the signed-off frozen slice,
which carries the spare cells of section 14. The logic that it adds is listed
below with the place of its cells. The figures of the binning units and
``csr`` are estimates at BINS 42, with the kit's LVT cell areas (about
0.087 um² for a two-input gate). Those of the banks and the total are from
synthesis of the patched RTL at NUM_CLASSES 6, against the frozen netlist.

==================  =====================================================  =====  =======  ==========================================
Unit                Added logic                                            Cells  Area     Placed
==================  =====================================================  =====  =======  ==========================================
``lat_bin`` (x2)    top-bin detect of ``s[31:24]``, compare ``s < 21``,    80     7.0 um²  spare gates of the unit's group first, the
                    leading-one encoder of ``s[23:4]`` giving bins 21 to                   rest as new cells inside the unit's area
                    40, bin select into the present ``c x BINS + bin``
                    adder
``hist_bank`` (x4)  suffix AND tree of the selected counter and a          476    31 um²   new cells beside each bank's incrementer
                    saturating select of each result bit
``csr``             set input of SATURATED[3:0] from the banks' present    9      0.8 um²  new cells beside the status flip-flops
                    all-ones pulses, VERSION bit of ID                                     and the read multiplexer
slice               total against the frozen netlist (synthesized)         599    48 um²
==================  =====================================================  =====  =======  ==========================================

The ECO itself copies more: its cone compare takes every gate of a cone
whose nets the proof finds different from the frozen ones, so the trials on
R14b (L4 to L6, ``runs/sixth_pass.rst``) took 1,453 gates, 59 of them
spares, added 1,394 new cells and removed 734 frozen cells, 660 cells more
than the frozen slice. The ECO's sign-off configuration records the cells
added and removed as goals without a bound.

Each result bit of the incrementer stays set when every bit of the counter
above it is set, so a counter at all ones is written back as all ones, the
value that it holds. The increment enables of the halves are unchanged. No
flip-flop is added. SATURATED is held in the four
flip-flops of section 14, which already have their clear logic and
read-multiplexer inputs, and the change adds their set input, which takes the
pulse that already sets OVERFLOW. The scan chains, the clock tree and the
reset tree therefore stay as signed off. The four flip-flops are there
because synthesis keeps a register that only holds or clears its own value,
and not because the frozen RTL needs them. The ECO script therefore checks
``u_csr.status_bits[12]_reg`` to ``u_csr.status_bits[15]_reg`` by name, as
scan flip-flops on ``clk``, and stops with an error if one is missing. The
change would then need new flip-flops in a scan chain and the clock tree,
which this section does not provide for.

The spare cells serve where their position and types fit. The binning
units' logic lies in the E3 to E4 stage, which has slack to spare, so it is
mapped onto the spare gate types (inverter, NAND2, NOR2, AO22 and XOR2) and
takes the 44 gates of its own unit's group first. Cells beyond the group's
count of a type are new cells inside the unit's area. A spare that is taken
keeps its place and its master, and its inputs move from the tie net to the
new nets. The bank's gates are in the increment loop, so they are new cells
placed beside the incrementer cells that they extend, where they add the
least wire to the loop. The spare group at the bank's centre is not used for them.
``csr`` has no spare group, and its gates are new cells beside the status
flip-flops and the read multiplexer. No spare flip-flop is used.

The floorplan check allows 54.0% utilization of the routed slice. The spare
cells and their ties are counted in it from the frozen slice on. The ECO's
new cells add to it, a spare gate that the change takes adds nothing, and the
cells that the ECO removes give area back. The ECO slice is held to the same
54.0%, and the figures of the rebuilt frozen slice and of the ECO slice are
given in their run records.

The E3 to E4 stage gains the detector and the bin select, about seven gate
levels (estimate), against 556.5 ps of slack on R10. In the increment loop an
enable gated by the all-ones node of the incrementer's prefix tree would put
one gate and a 32-load select net after the latest signal of the loop. A
first form of the patch did so, and on placement estimates its loop missed
setup by 34 to 64 ps (trial L1). Each result bit is therefore formed from its
carry and the suffix AND of the bits above it, two trees of log depth side by
side. Timed at SS without wires, the worst bank's loop keeps 402.0 ps with
this form, against 201.5 ps in the frozen netlist and -4.1 ps with gated
enables. The frozen loop is still held to the 100 ps of section 14, as the
late-change check measures it. That reserve is what the change spends, so on
the ECO slice, which is held to the sign-off limits as the frozen slice is,
the same check requires no negative slack and reports what the change
left. R10 kept 24.6 ps, and the figure of the
rebuilt slice is given in the run record of that pass. The ECO's own repair times the flow's constraints, whose
135 ps uncertainty on the banks' clocks keeps the late-change check's
reserve, with a further 30 ps setup margin for the gap between the
placement estimate and the routed wires. It may size the new cells and
buffer the new nets, but it never moves or resizes a present cell, so the
margin for the change must be in the frozen slice before the ECO starts.
A present net gains at most two new inputs: where the copied
cones put three or more new inputs on a present net (the root of a
signal's fanout tree in the frozen slice), those inputs move behind one
new buffer on that net (step 4). The ECO L9, which had no such buffers,
put up to 44 new inputs on nets whose frozen drivers had four, and missed
setup by 250 ps at SS. Setup repair toward the reserve in the frozen slice
changes only cells of the banks and the binning units, because a repair that
reaches the port registers moves the boundary arcs of the slice's timing
views, with which the top is signed off. A trial repair on R10 that was not
kept moved the arcs of nine tap inputs by up to 8 ps.

The ECO builds the change in the steps below.

1. The script opens the signed-off database and checks the four SATURATED
   flip-flops by name. It stops if one is missing.
2. The patched RTL is synthesized. The cells of the changed logic (the bin
   select of each binning unit, the result bits of each bank's incrementer, the
   SATURATED set inputs and the VERSION bit) are taken from that netlist into
   the signed-off database and connected to the nets of the present cells.
   The binning units' part is mapped onto spare gates as described above.
   A new input that reads the root net of a frozen fanout tree (a net that
   drives present ``fanout_*`` buffers) reads the output of that tree's
   buffer nearest to the present drivers of its cell's other inputs
   instead, which carries the same value: such roots are driven by small
   cells or flip-flops, and in L11 one more pin on them, routed again, took
   their slew up to 367.7 ps (``u_hist_rdlat.slot_half_reg/QN``: 116.8 ps
   in the frozen slice, 349.4 ps in L11).
3. Present cells whose outputs lose every load are removed. These are the
   cells of the frozen bin clamp of each binning unit that the new bin select
   replaces, and each tie cell whose four spares were all taken.
4. Each present net that takes three or more inputs of new cells or taken
   spares, or one whose start lies more than 10 um from the net's driver,
   drives one new buffer (``eco_cell_split_N``, BUFx4 before sizing), and
   those inputs move to the buffer's output, so that the present driver
   sees one input more than in the frozen slice and the present loads keep
   their net. The buffer starts at the driver's output pin: L11 started it
   at the mean of its loads, which drew the present net out across the
   bank's word (trial P8: 26 pins over the slew limit on the global route,
   the split buffers' own inputs among them).
5. Fill cells are removed only where new cells go: inside the area of each
   binning unit, beside each bank's incrementer, and beside
   the status flip-flops and read multiplexer of ``csr``.
6. The new cells are placed and legalized with every present cell fixed, the
   spare cells included. Each new cell keeps two free sites on either side
   while it is legalized and sized, so that the banks' new cells do not
   crowd the SRAMs' data pins (trial L5, whose route stalled there).
   Repair then fixes slew, load and fanout on the new nets and setup on
   the paths through new cells, by sizing new cells and buffering new
   nets, and the cells that it sized or added are legalized again.
7. The nets whose pins changed lose their wires and get new global routes.
   The new cells are then sized again on the global route's parasitics, and
   the new nets repaired for slew and load, with every present cell locked
   and every present net dont_touch, in two passes, each legalized and
   routed again globally. The placement estimate read the ECO L11's new
   cells 305 ps faster than its routed wires (+9.7 ps against -295.2 ps
   under the flow's constraints), while its global route read -247.0 ps: the
   loop's new nets are many-pin nets across a 64-bit word, whose routes run
   three to five times their half-perimeter. Trial P6 sized L11's new cells
   on its global route and read -9.9 ps there. Where the repair's added
   cells find no place, the fill around them is cleared wider (2, 4, then
   8 um). A present net that the edits gave or took a pin is routed again
   too, and in the banks the global route takes some such nets around the
   new wires (trial P9: ``_12829_``, 24.6 um tall, at 396.1 ps of slew
   from its AO21x1 driver, against 99.8 ps in the frozen slice). The
   combinational driver of each such net whose pins read over 290 ps on
   the global route takes the next larger drive of its function and
   threshold voltage at its own origin, where the sites on its right hold
   only fill; flip-flops, clock gates and macros are not sized, and a net
   that no size mends is listed in the ECO report. Trial P10 with steps 2,
   4 and 7 as written here, on R26: -128.1 ps before this repair and
   +16.6 ps after it at SS under the flow's constraints, no slew violation,
   and two AO21x1 drivers sized to AO21x2, all on the global route (not
   routed).
8. The plain detailed router then runs over the whole slice, as in the
   frozen flow: a route of the new nets alone, with the other nets held as
   special wires, leaves spacing violations against them that the router
   does not judge. Antenna repair, fill, extraction and the views follow as
   in the frozen flow, and sign-off's equivalence check proves the result
   against the patched RTL.

The ECO's sign-off configuration compares the result with the frozen slice's
final database. Pins, pin order and outline must be equal, and placement must
be equal except for the cells listed below, which the configuration names
with their reason.

=================  ===============================================================
Exception          Reason
=================  ===============================================================
removed cells      frozen cells of the replaced cones and tie cells left without
                   a load (step 3)
=================  ===============================================================

Present drivers sized in step 7 keep their origin; the placement comparison
is expected to count them as resized, not moved, and the ECO's sign-off
shows whether it does.

The placement comparison counts a removed start cell as a change, but
neither an added cell nor fill, and an exception that matches no change
fails it. The new cells, the fill that the ECO moves and antenna diodes (the
kit has no antenna rules, so none are inserted) therefore need no
exception. The removed cells differ from build to build, since repair
buffers of the frozen slice are among them, so the ECO writes their names
and ``make late-signoff-config`` writes the configuration that lists them
(``scripts/eco_signoff_config.py``).

A spare that is taken keeps its place and master and changes only its
connections, and no flip-flop is added, so the clock tree and the scan chains
need no exception.
