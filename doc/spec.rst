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
slice package with the accepted range 6 to 12 and the default 8. Each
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

=================================  ======  =====  ===========  ===================================
Port                               Width   Dir    Clock        Edge
=================================  ======  =====  ===========  ===================================
``tap_ar_*`` (section 3.3)         77      in     ``clk``      outer, north half
``tap_r_*``                        12      in     ``clk``      outer, north half
``tap_aw_*``                       76      in     ``clk``      outer, south half
``tap_b_*``                        11      in     ``clk``      outer, south half
``bus_in``                         257     in     ``clk``      north
``bus_out``                        257     out    ``clk``      south, bit *i* below ``bus_in[i]``
``ts_time``                        32      in     ``clk``      inner
``ts_window``                      1       in     ``clk``      inner
``ts_sample``                      1       in     ``clk``      inner
``outlier_valid``                  1       out    ``clk``      inner
``outlier_ready``                  1       in     ``clk``      inner
``outlier_data``                   64      out    ``clk``      inner
``summary_valid``                  1       out    ``clk``      inner
``summary_ready``                  1       in     ``clk``      inner
``summary_data``                   64      out    ``clk``      inner
``ring_in_valid``                  1       in     ``ring_clk`` inner
``ring_in_data``                   16      in     ``ring_clk`` inner
``ring_out_valid``                 1       out    ``ring_clk`` inner
``ring_out_data``                  16      out    ``ring_clk`` inner
``clk``, ``ring_clk``              2       in                  inner, mid-height
``rst_n``, ``ring_rst_n``          2       in     async        inner
``slice_id``                       2       in     static       inner
``scan_en``, ``scan_mode``         2       in     static       inner
``scan_in``                        8       in     ``clk``/ring inner
``scan_out``                       8       out    ``clk``/ring inner
=================================  ======  =====  ===========  ===================================

``slice_id`` is tied at the top (``u_slice0`` 0, ``u_slice1`` 1, ``u_slice2``
2, ``u_slice3`` 3) and gives the ring node its address.

3.2 Top ports
-------------

The top ports keep the slice names, with the slice number after the
interface name. The top ports are listed below.

===================================  ======  =====  ===========  ==========================
Port                                 Width   Dir    Clock        Edge
===================================  ======  =====  ===========  ==========================
``tap0_*`` to ``tap3_*``             4x176   in     ``clk``      west (0, 2), east (1, 3)
``bus0_in``, ``bus1_in``             2x257   in     ``clk``      north
``bus0_out``, ``bus1_out``           2x257   out    ``clk``      south
``ring_in_valid``                    1       in     ``ring_clk`` south, spine
``ring_in_data``                     16      in     ``ring_clk`` south, spine
``ring_out_valid``                   1       out    ``ring_clk`` south, spine
``ring_out_data``                    16      out    ``ring_clk`` south, spine
``ring_out_ready``                   1       out    ``ring_clk`` south, spine
``irq``                              4       out    ``clk``      south, spine
``clk``, ``ring_clk``                2       in                  south, spine
``rst_n``, ``ring_rst_n``            2       in     async        south, spine
``scan_en``, ``scan_mode``           2       in     static       south, spine
``scan_in``, ``scan_out``            8, 8    in/out ``clk``/ring south, spine
===================================  ======  =====  ===========  ==========================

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

==========  =================================================  ======
Channel     Fields (port suffix and width)                     Bits
==========  =================================================  ======
AR          ``valid`` 1, ``ready`` 1, ``id`` 7, ``addr`` 44,   77
            ``len`` 8, ``size`` 3, ``burst`` 2, ``lock`` 1,
            ``qos`` 4, ``snoop`` 4, ``domain`` 2
AW          as AR, with ``snoop`` 3                            76
R           ``valid`` 1, ``ready`` 1, ``id`` 7, ``last`` 1,   12
            ``resp`` 2
B           ``valid`` 1, ``ready`` 1, ``id`` 7, ``resp`` 2     11
Total                                                          176
==========  =================================================  ======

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

* ``CLASS_QOS[c].enable`` is 1.
* ``CLASS_BASE[c] <= addr <= CLASS_LIMIT[c]`` (44-bit unsigned compare).
* ``(id & CLASS_ID[c].mask) == (CLASS_ID[c].match & CLASS_ID[c].mask)``.
* ``CLASS_QOS[c].min <= qos <= CLASS_QOS[c].max``.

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

The latency is the completion's ``ts_time`` minus the start time, modulo
2^32. The scaled latency is the latency shifted right by
``CLASS_SHIFT[c]``. The bin is the scaled latency clamped to ``BINS - 1``.
The counter index is ``c * BINS + bin``. The counter of that index in the
latency histogram of the direction is incremented.

When ``CONTROL.outlier_enable`` is 1 and the latency is greater than
``CLASS_OUTLIER[c]``, the completion also produces an outlier record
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

A completion registered at E0 is in its counter at E5, which meets the limit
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
1)``. Sample increments are made only when ``CONTROL.enable`` is 1. A
``ts_sample`` strobe that arrives before the previous sequence has issued its
last increment is ignored, and its bytes are counted in the next sample.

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
``OVERFLOW`` status bit.

Increments always have priority. A ring read or read-and-clear of a counter
takes a free slot, a cycle in which no increment enters the bank. Under a
sustained increment stream the ring access waits. After 4,096 ``clk`` cycles
without a slot it completes with status ``BUSY``, returns 0 and clears
nothing. An increment, a read-and-clear and an increment of one counter in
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
15:12   SATURATED[3:0]    reserved for the saturating counters, reads 0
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
below 16 acts as 16.

The interrupt sources are listed below. Each IRQ_STATUS bit is
write-1-to-clear, and a hardware set in the same cycle wins. ``irq[i]`` is
the registered AND of IRQ_STATUS[i] and IRQ_ENABLE[i].

====  ==============  ==================================================================
Bit   Name            Set when
====  ==============  ==================================================================
0     TRACE           TRACE_COUNT is at least TRACE_LEVEL and TRACE_LEVEL is not 0
1     WINDOW          the last beat of a window's summaries has been added
2     BANDWIDTH       a class's read plus write bytes reach its nonzero BW_THRESHOLD
3     TRANSACTIONS    a class's read plus write transactions reach its nonzero TXN_THRESHOLD
====  ==============  ==================================================================

6 Spine Links
=============

Each slice sends outlier records and window summaries to the top, each on a
link of ``valid``, ``ready`` and 64-bit ``data``. ``valid`` and ``data`` are
registered outputs of the sender. ``ready`` is a registered output of the
receiver and is registered again at the sender.

A beat is transferred in every cycle in which ``valid`` is high at the
receiver's input. The receiver never refuses a beat. The sender may launch a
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

The ``outlier_q`` holds 8 records. A read and a write outlier can arrive in
the same cycle. When the queue is full, a new record is dropped and
``OUTLIER_LOST`` is set. When one entry is free and two records arrive, the
read record is kept and the write record is dropped.

6.2 Window summaries
--------------------

At each ``ts_window`` strobe the slice copies its window counts into the
snapshot registers, clears the counts and sends the snapshot as
``2 x NUM_CLASSES`` beats, class 0 first. Beat ``2c`` carries the read
transaction count in bits 31:0 and the write transaction count in bits 63:32.
Beat ``2c + 1`` carries the read bytes in bits 31:0 and the write bytes in
bits 63:32. Counts and bytes saturate at 2^32 - 1. A request registered at the
same edge as the window strobe is counted in the window that ends.

A slice that is ``READY`` sends a summary for every window strobe, whether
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
``READY``, so that all four slices see the same window strobes.

6.4 Trace buffer
----------------

The trace buffer holds 512 records in two ``fakeram_256x64`` macros. Records
with even sequence numbers are stored in the even macro and records with odd
numbers in the odd macro, so that successive writes alternate between the
macros. A ring read of TRACE_DATA_LO reads the oldest record, waiting at most
one cycle when a write holds the same macro, and holds it. A read of
TRACE_DATA_HI returns the upper half of the held record and removes it. A
read of either register while the buffer is empty returns 0 and removes
nothing.

6.5 Timebase
------------

``ts_gen`` keeps a 32-bit timestamp that counts ``clk`` cycles from the end of
the core reset. While ``CONTROL.timebase_enable`` is 1 it raises
``ts_window`` for one cycle every WINDOW_CYCLES cycles and ``ts_sample`` for
one cycle every SAMPLE_CYCLES cycles. The three outputs reach the four slices
through the same number of register stages.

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

The response status codes are 0 ``OK``, 1 ``BUSY``, 2 ``NOT_READY`` and 3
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

The node keeps a flag for the access that it has taken and not yet answered.
When the slice's core domain enters reset, the node answers that access at
once with ``NOT_READY``, and answers every later access the same way until the
core has left reset. A response from the core that arrives after a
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

Accesses to target 4 are answered by the root from the top registers. Accesses
to targets 0 to 3 are sent round the ring, and the root returns the RESPONSE
that comes back. An access to a target above 4 is answered ``ERROR``.

After a ring reset the root sends a MARKER round the ring and keeps
``ring_out_ready`` low. Because the nodes leave the ring reset in different
cycles, a marker can be lost, so the root sends a new marker every 64
``ring_clk`` cycles until one returns. The first marker to return raises
``ring_out_ready``. A marker that returns later is dropped.

A ring reset discards an access in progress without a response. The host
sees ``ring_out_ready`` low and starts again when it rises.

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
