.. -----------------------------------------------------------------------------
.. interface.rst : ports, registers and access outcomes
.. -----------------------------------------------------------------------------

===================
Trout-PMU Interface
===================

1 Design
========

Trout-PMU watches four memory-side fabric ports and keeps per-class latency,
bandwidth and occupancy histograms, which software reads over a 16-bit
register ring. The top ``trout_top`` presents four observation taps, two DMA
bus pass-throughs, the ring host port, four interrupts, clocks, resets and
scan. Each hardened slice ``trout_slice`` presents one tap, one stage of a DMA
bus, two spine links to the top, the timestamp inputs and one ring node.

This document gives what is seen at those ports and in the registers, and the
outcome wherever two requests meet on one address or resource. The rules are
those of the Trout-PMU Specification, and a section of the specification is
named where a rule is given there in more detail.

1.1 Conventions
---------------

An edge is a rising edge of the clock named. E\ *n* is the ``clk`` edge *n*
after a completion is registered at the tap pins (specification section 4.4).
A slot is a cycle in which an operation enters a histogram bank. Where the
outcome of two requests depends on which is handled first, the tables state
which one wins. Where they say the order is free, either outcome is correct
and a testbench must accept both.

2 Ports
=======

2.1 Top ports
-------------

The top ports are listed below. ``N`` is the slice number, 0 to 3.

==================  =====  ===  ============  ====================================================
Port                Width  Dir  Clock         Function
==================  =====  ===  ============  ====================================================
``clk``             1      in                 core clock, 800 MHz in ``func``, 100 MHz in ``shift``
``ring_clk``        1      in                 ring clock, 200 MHz in ``func``, 100 MHz in ``shift``
``rst_n``           1      in   async         core reset, active low
``ring_rst_n``      1      in   async         ring reset, active low
``tapN_ar_*``       77     in   ``clk``       AR channel of slice N (section 3)
``tapN_aw_*``       76     in   ``clk``       AW channel of slice N
``tapN_r_*``        12     in   ``clk``       R channel of slice N
``tapN_b_*``        11     in   ``clk``       B channel of slice N
``bus0_in``         257    in   ``clk``       west DMA bus, into ``u_slice0``
``bus0_out``        257    out  ``clk``       west DMA bus, ``bus0_in`` two cycles later
``bus1_in``         257    in   ``clk``       east DMA bus, into ``u_slice1``
``bus1_out``        257    out  ``clk``       east DMA bus, ``bus1_in`` two cycles later
``ring_in_valid``   1      in   ``ring_clk``  host flit valid
``ring_in_data``    16     in   ``ring_clk``  host flit
``ring_out_valid``  1      out  ``ring_clk``  response flit valid
``ring_out_data``   16     out  ``ring_clk``  response flit
``ring_out_ready``  1      out  ``ring_clk``  the root can take the header of an access
``irq``             4      out  ``clk``       interrupts (section 7.5)
``scan_en``         1      in   static        0 in ``func``, 1 in ``shift``
``scan_mode``       1      in   static        0 in ``func``, 1 in ``shift``
``scan_in``         8      in   see function  chain *k*, on ``clk`` for 0 to 6, ``ring_clk`` for 7
``scan_out``        8      out  see function  chain *k*, as ``scan_in``
==================  =====  ===  ============  ====================================================

2.2 Slice ports
---------------

The slice ports are listed below. All ports except the bus are registered at
the pins inside the slice.

===================  =====  ===  ============  ====================================================
Port                 Width  Dir  Clock         Function
===================  =====  ===  ============  ====================================================
``clk``              1      in                 core clock
``ring_clk``         1      in                 ring clock
``rst_n``            1      in   async         core reset, active low
``ring_rst_n``       1      in   async         ring reset, active low
``slice_id``         2      in   static        ring address, tied at the top to the slice number
``tap_ar_*``         77     in   ``clk``       AR channel
``tap_aw_*``         76     in   ``clk``       AW channel
``tap_r_*``          12     in   ``clk``       R channel
``tap_b_*``          11     in   ``clk``       B channel
``bus_in``           257    in   ``clk``       DMA bus stage input
``bus_out``          257    out  ``clk``       ``bus_in`` one cycle later
``ts_time``          32     in   ``clk``       timestamp
``ts_window``        1      in   ``clk``       window-end strobe, one cycle
``ts_sample``        1      in   ``clk``       sample strobe, one cycle
``outlier_valid``    1      out  ``clk``       outlier beat valid, registered
``outlier_ready``    1      in   ``clk``       outlier link ready from the top
``outlier_data``     64     out  ``clk``       outlier record (section 5.2)
``summary_valid``    1      out  ``clk``       summary beat valid, registered
``summary_ready``    1      in   ``clk``       summary link ready from the top
``summary_data``     64     out  ``clk``       window summary beat (section 5.3)
``ring_in_valid``    1      in   ``ring_clk``  ring flit valid from the previous node
``ring_in_data``     16     in   ``ring_clk``  ring flit from the previous node
``ring_out_valid``   1      out  ``ring_clk``  ring flit valid to the next node
``ring_out_data``    16     out  ``ring_clk``  ring flit to the next node
``scan_en``          1      in   static        as at the top
``scan_mode``        1      in   static        as at the top
``scan_in``          8      in   see function  chain *k*, on ``clk`` for 0 to 6, ``ring_clk`` for 7
``scan_out``         8      out  see function  chain *k*, as ``scan_in``
===================  =====  ===  ============  ====================================================

3 Taps
======

A tap carries the handshake and control fields of the AR, AW, R and B channels
of one fabric port, and no data. The slice only observes it and drives
nothing back. A channel's fields transfer at an edge at which its ``valid``
and its ``ready`` are both high. The fields are listed below.

=======  ====================================================  ====
Channel  Fields (port suffix and width)                        Bits
=======  ====================================================  ====
AR       ``valid`` 1, ``ready`` 1, ``id`` 7, ``addr`` 44,      77
         ``len`` 8, ``size`` 3, ``burst`` 2, ``lock`` 1,
         ``qos`` 4, ``snoop`` 4, ``domain`` 2
AW       as AR, with ``snoop`` 3                               76
R        ``valid`` 1, ``ready`` 1, ``id`` 7, ``last`` 1,       12
         ``resp`` 2
B        ``valid`` 1, ``ready`` 1, ``id`` 7, ``resp`` 2        11
=======  ====================================================  ====

The fields ``burst``, ``lock``, ``snoop``, ``domain`` and ``resp`` are
observed and have no effect. The ``id`` is the fabric's 7-bit tag, unique
among the outstanding transactions of one direction. Read and write tags are
independent, because each direction has its own matcher.

The tap events are listed below. They take effect only while the slice is
``READY``. Before that, and while the core domain is in reset, tap transfers
are ignored.

===================  ===============================  ================================================
Event                Transfer                         Effect
===================  ===============================  ================================================
read request         AR                               start time and class written at the tag
write request        AW                               start time and class written at the tag
read completion      R with ``last`` high             entry of the tag read, tag freed (section 3.1)
write completion     B                                entry of the tag read, tag freed (section 3.1)
===================  ===============================  ================================================

A slice takes one transfer per channel per cycle, so up to two requests and
two completions. An R transfer with ``last`` low has no effect. The start
time is ``ts_time`` registered at the edge of the request. The latency is the
completion's ``ts_time`` minus the start time, modulo 2^32. A completion
registered at E0 is in its counter at E5.

3.1 Classification and completion
---------------------------------

A request matches class *c* when ``QOS[c].enable`` is 1, ``BASE[c] <= addr <=
LIMIT[c]`` (44 bits, unsigned), ``(id & mask) == (match & mask)`` with the
class's ID_FILTER fields, and ``QOS[c].min <= qos <= QOS[c].max``. The lowest
matching class wins. A request is classified when it matches a class and
``CONTROL.enable`` is 1. Every request is written to its matcher and sets the
tag's valid bit, whether classified or not.

A classified request adds 1 to the outstanding count of its class, 1 to the
window transaction count of its direction, and ``(len + 1) << size`` bytes to
the window byte count of its direction and to the sample byte count.

The completion outcomes are listed below.

=========  ==========  ===========================================================================
Valid bit  Classified  Outcome
=========  ==========  ===========================================================================
0          any         nothing counted, ``UNMATCHED_RD`` or ``UNMATCHED_WR`` set
1          0           tag freed, nothing counted, no status
1          1           counter ``c x BINS + min(latency >> SHIFT[c], BINS - 1)`` of the direction's
                       latency bank incremented, outstanding count of the class minus 1
=========  ==========  ===========================================================================

The late-change configuration bins the latency as in section 7.6. A
classified completion is counted even if ``CONTROL.enable`` has been
cleared since its request. A completion of a transaction that was requested
before a core reset, or before ``READY``, finds its valid bit clear and sets
``UNMATCHED_RD`` or ``UNMATCHED_WR``.

When ``CONTROL.outlier_enable`` is 1 and a classified completion's latency is
greater than ``OUTLIER[c]``, the completion also produces an outlier record.

3.2 Samples
-----------

At each ``ts_sample`` strobe the slice takes each class's sample byte count
and outstanding count, clears the sample byte count, and issues one
``hist_bw`` and one ``hist_occ`` increment per cycle, class 0 first. The bins
are ``min(bytes >> BW_SHIFT, BINS - 1)`` and ``min(outstanding >> OCC_SHIFT,
BINS - 1)``. Sample increments are made only while ``CONTROL.enable`` is 1.
``CONTROL.enable`` is taken when the strobe is taken, and the strobe's
increments are issued whole or not at all. A strobe that arrives before the
previous sequence has issued its last increment is ignored, and its bytes are
counted in the next sample. With SAMPLE_CYCLES at 16 or more, no strobe is
ignored at any class count.

4 DMA Bus
=========

Each slice holds one register stage of a 257-bit bus, so ``bus_out`` equals
``bus_in`` one ``clk`` cycle earlier and each top bus output equals its input
two cycles earlier. The bus has no valid bit and no handshake. The stage has
no reset and passes data in every cycle of mode ``func``, including the
cycles in which ``rst_n`` or ``ring_rst_n`` is low. Because it has no reset,
``bus_out`` is unknown until two cycles of ``bus_in`` have passed after
``clk`` starts. In mode ``shift`` the stage is part of a scan chain and
``bus_out`` carries chain data.

5 Spine Links and Timebase
==========================

5.1 Link handshake
------------------

Each slice sends outlier records and window summaries to the top on two links
of ``valid``, ``ready`` and 64-bit ``data``. ``valid`` and ``data`` are
registers of the sender. ``ready`` is a register of the receiver and is
registered again at the sender.

A beat is transferred in every cycle in which ``valid`` is high at the
receiver's input, and the receiver never refuses it. The sender may launch a
beat at an edge only if ``ready`` was high at the previous edge. The figures
that follow from this are listed below. Section 13 of the specification
derives them.

====================================================================  ====================
Quantity                                                              Value
====================================================================  ====================
beats a sender may launch after ``ready`` falls at its input          1, at the next edge
beats that can arrive after the receiver decides to lower ``ready``   up to 3
receive buffer at the top (``link_rx``)                               8 beats
free entries for which the receiver keeps ``ready`` high              at least 4
====================================================================  ====================

5.2 Outlier records
-------------------

An outlier record is one beat with the fields listed below.

=====  =========  ============================================================
Bits   Field      Value
=====  =========  ============================================================
63:32  time       ``ts_time`` registered with the completion
31:30  slice      ``slice_id``
29     direction  0 read, 1 write
28:25  class      class of the transaction
24:18  tag        transaction tag
17:0   latency    latency in cycles, saturated at 2^18 - 1
=====  =========  ============================================================

The slice queue ``outlier_q`` holds 8 records. When it is full, a new record
is dropped and ``OUTLIER_LOST`` is set.

5.3 Window summaries
--------------------

At each ``ts_window`` strobe a ``READY`` slice copies its window counts,
clears them and sends ``2 x NUM_CLASSES`` beats, class 0 first, whether
counting is enabled or not. The beats are listed below. The fields saturate
at 2^32 - 1.

===========  ================================  ================================
Beat         Bits 31:0                         Bits 63:32
===========  ================================  ================================
``2c``       read transactions of class *c*    write transactions of class *c*
``2c + 1``   read bytes of class *c*           write bytes of class *c*
===========  ================================  ================================

A request registered at the same edge as the window strobe is counted in the
window that ends.

5.4 Timebase
------------

``ts_time`` counts ``clk`` cycles from the end of the top's core reset. While
the top's ``CONTROL.timebase_enable`` is 1, ``ts_window`` is high for one
cycle every WINDOW_CYCLES cycles and ``ts_sample`` for one cycle every
SAMPLE_CYCLES cycles. The three signals reach the four slices through the same
number of register stages, so the four slices see a strobe at the same edge.

6 Register Ring
===============

6.1 Packets
-----------

The ring carries 16-bit flits with a valid bit on ``ring_clk``, in the order
root, ``u_slice2``, ``u_slice0``, ``u_slice1``, ``u_slice3``, root. A node
delays a passing flit by one cycle. The flits of a packet are sent in
consecutive cycles. The packets are listed below.

==========  =====  ====================================================
Packet      Flits  Content
==========  =====  ====================================================
READ        2      header, address
WRITE       4      header, address, data bits 15:0, data bits 31:16
READ_CLEAR  2      header, address
RESPONSE    3      header, data bits 15:0, data bits 31:16
MARKER      1      header, inside the ring only
==========  =====  ====================================================

The header fields are listed below.

=====  ========  ================================================================
Bits   Field     Value
=====  ========  ================================================================
15:12  opcode    1 READ, 2 WRITE, 3 READ_CLEAR, 4 RESPONSE, 5 MARKER
11:9   target    0 to 3 slice by ``slice_id``, 4 top registers
8:2    reserved  sent as 0, ignored
1:0    status    RESPONSE only, 0 in other headers
=====  ========  ================================================================

The response status codes are listed below.

====  ==============  ===========================================================
Code  Name            Meaning
====  ==============  ===========================================================
0     ``OK``          access performed
1     ``BUSY``        counter not reachable (before ``READY``, or no bank slot)
2     ``NOT_READY``   the target's core domain is in reset
3     ``ERROR``       unmapped address, write to a counter, or target above 4
====  ==============  ===========================================================

An access answered with a status other than ``OK`` has no effect, and its
data is 0. A WRITE answered ``OK`` returns data 0.

6.2 Host protocol at the top
----------------------------

The host sends a packet on ``ring_in_valid`` and ``ring_in_data``, one flit
per cycle. It may send a header only in a cycle in which ``ring_out_ready`` is
high. The root lowers ``ring_out_ready`` after it has taken a header, and
raises it again after it has sent the last flit of the RESPONSE on
``ring_out_valid`` and ``ring_out_data``. The root therefore holds at most one
access on the whole ring, and a RESPONSE never meets a passing flit.

``ring_out_ready`` is low while the ring domain is in reset and stays low
after the reset until the root's MARKER has gone round the ring. A flit that
arrives while ``ring_out_ready`` is low and that is not part of the packet in
progress is dropped. A ring reset discards an access in progress without a
response. A host that sees ``ring_out_ready`` rise before the RESPONSE of its
access has arrived must take that access as discarded and may issue it again.

Accesses to target 4 are answered by the root from the top registers.
Accesses to targets 0 to 3 go round the ring. A slice node takes a READ,
WRITE or READ_CLEAR addressed to its ``slice_id`` off the ring, sends nothing
in those cycles, passes all other flits, and later sends the RESPONSE.

6.3 Access outcomes
-------------------

The outcome of an access depends on its target and the target's state, as
listed below.

=========================================================  ===========================================
Access                                                     Outcome
=========================================================  ===========================================
target above 4                                             ``ERROR``, from the root
opcode other than READ, WRITE or READ_CLEAR                ``ERROR``, from the root after two flits
host packet with a gap between its flits                   ``ERROR``, from the root after the last flit
unmapped address                                           ``ERROR``
WRITE to a counter                                         ``ERROR``, counter unchanged
WRITE to a read-only register                              ``OK``, ignored
READ_CLEAR of a register other than a counter              acts as a READ
READ or READ_CLEAR of a counter before ``READY``           ``BUSY``, data 0, no clear
other slice register before ``READY``                      served
any access to a slice whose core is in reset               ``NOT_READY``, no effect
counter access with no bank slot in 4,096 ``clk`` cycles   ``BUSY``, data 0, no clear
=========================================================  ===========================================

7 Registers
===========

7.1 Access types
----------------

Registers are 32 bits wide at a 16-bit word address. Fields not listed read 0
and ignore writes. The access types are listed below.

====  ===========================================================================
Type  Behaviour
====  ===========================================================================
RO    read returns the value, a write is ignored and answered ``OK``
RW    read and write
W1C   a write of 1 clears the bit, a write of 0 leaves it, a hardware set in the
      same cycle as the clearing write wins
RC    counter, READ returns it, READ_CLEAR returns it and writes 0, WRITE is ``ERROR``
====  ===========================================================================

7.2 Slice registers
-------------------

The slice registers are listed below. *c* is the class, 0 to ``NUM_CLASSES -
1``. Reset values are 0.

===========================  =========  ====  =====================================================
Address                      Name       Type  Fields
===========================  =========  ====  =====================================================
0x0000 + 256 x bank + index  COUNTER    RC    counter, bank 0 rdlat, 1 wrlat, 2 bw, 3 occ
0x0400                       ID         RO    [1:0] slice_id, [11:8] NUM_CLASSES, [23:16] BINS,
                                              [27:24] VERSION (section 7.6)
0x0401                       CONTROL    RW    [0] enable, [1] outlier_enable
0x0402                       STATUS     W1C   section 7.3
0x0403                       BW_SHIFT   RW    [4:0] bandwidth bin exponent
0x0404                       OCC_SHIFT  RW    [4:0] occupancy bin exponent
0x0500 + 16 x c + 0          BASE_LO    RW    [31:0] address base, bits 31:0
0x0500 + 16 x c + 1          BASE_HI    RW    [11:0] address base, bits 43:32
0x0500 + 16 x c + 2          LIMIT_LO   RW    [31:0] address limit, bits 31:0
0x0500 + 16 x c + 3          LIMIT_HI   RW    [11:0] address limit, bits 43:32
0x0500 + 16 x c + 4          ID_FILTER  RW    [6:0] match, [14:8] mask
0x0500 + 16 x c + 5          QOS        RW    [3:0] min, [7:4] max, [8] enable
0x0500 + 16 x c + 6          SHIFT      RW    [4:0] latency bin exponent
0x0500 + 16 x c + 7          OUTLIER    RW    [31:0] outlier threshold in cycles
===========================  =========  ====  =====================================================

Counter *i* of a bank lives in word ``i >> 1`` of its macro, in bits 31:0 when
*i* is even and bits 63:32 when *i* is odd. The counter addresses 0x0000 to
0x03FF are all mapped, including indices at or above ``NUM_CLASSES x BINS``,
which read 0. Class addresses of classes at or above ``NUM_CLASSES``, and
offsets 8 to 15, are unmapped.

7.3 Slice status
----------------

The STATUS fields are listed below. All fields except ``READY`` are
write-1-to-clear.

=====  ==============  ================================================================
Bit    Name            Set when
=====  ==============  ================================================================
0      READY           read-only, 1 after the reset sweep of the banks has ended
1      UNMATCHED_RD    a read completion finds its tag's valid bit clear
2      UNMATCHED_WR    a write completion finds its tag's valid bit clear
3      OUTLIER_LOST    an outlier record is dropped because the queue is full
4      SUMMARY_LOST    a window ends while the previous summary is still being sent
11:8   OVERFLOW[3:0]   a counter of bank 0 to 3 wraps from 0xFFFFFFFF to 0 (section 7.6 for the late change)
15:12  SATURATED[3:0]  reserved for the late change, reads 0 (section 7.6)
=====  ==============  ================================================================

7.4 Top registers
-----------------

The top registers are listed below. *c* is the class and *f* the field of a
window total (0 read transactions, 1 write transactions, 2 read bytes, 3
write bytes). Reset values are 0 unless stated.

=================  =============  ====  ===============================================================
Address            Name           Type  Fields
=================  =============  ====  ===============================================================
0x0000             ID             RO    [3:0] NUM_CLASSES, [15:8] BINS
0x0001             CONTROL        RW    [0] timebase enable
0x0002             WINDOW_CYCLES  RW    [23:0] window length, reset 65,536, below 256 acts as 256
0x0003             SAMPLE_CYCLES  RW    [15:0] sample period, reset 1,024, below 16 acts as 16
0x0004             IRQ_STATUS     W1C   [3:0] interrupt sources (section 7.5)
0x0005             IRQ_ENABLE     RW    [3:0] interrupt enables
0x0006             TRACE_LEVEL    RW    [9:0] record count for the trace interrupt
0x0007             TRACE_COUNT    RO    [9:0] records held
0x0008             TRACE_DATA_LO  RO    bits 31:0 of the oldest record, which is then held
0x0009             TRACE_DATA_HI  RO    bits 63:32 of the held record, which is then removed
0x000A             WINDOW_COUNT   RO    [31:0] windows completed
0x000B             TIMESTAMP      RO    [31:0] current ``ts_time``
0x0100 + 4c + f    WINDOW_TOTAL   RO    [31:0] sum of the four slices, saturating
0x0200 + 2c + 0    BW_THRESHOLD   RW    [31:0] read plus write bytes, 0 disables
0x0200 + 2c + 1    TXN_THRESHOLD  RW    [31:0] read plus write transactions, 0 disables
=================  =============  ====  ===============================================================

A read of TRACE_DATA_LO or TRACE_DATA_HI while the trace buffer is empty
returns 0 and removes nothing. A TRACE_DATA_LO read of an empty buffer holds no
record. The merge adds the window summaries of the four
slices when all four summary links hold a beat, adds them field by field and
writes the sums to WINDOW_TOTAL of that beat's class.

7.5 Interrupts
--------------

The interrupt sources are listed below. ``irq[i]`` is the registered AND of
IRQ_STATUS[i] and IRQ_ENABLE[i], so it follows them one ``clk`` cycle later.

===  ============  ==================================================================
Bit  Name          Set when
===  ============  ==================================================================
0    TRACE         TRACE_COUNT is at least TRACE_LEVEL and TRACE_LEVEL is not 0
1    WINDOW        the last beat of a window's summaries has been added, exactly
                   2 x NUM_CLASSES + 9 ``clk`` cycles after ``ts_gen`` raises
                   ``ts_window``, whatever the outlier traffic
2    BANDWIDTH     a class's read plus write bytes reach its nonzero BW_THRESHOLD
3    TRANSACTIONS  a class's read plus write transactions reach its nonzero TXN_THRESHOLD
===  ============  ==================================================================

7.6 Late-Change Configuration
-----------------------------

The ECO configuration of the slice changes the latency bins and makes the
counters saturate. The frozen configuration keeps sections 3.1, 7.3 and 8.2
as written. The addresses are the same in both. ID bits 27:24 (VERSION) read
1 in the ECO configuration and 0 in the frozen configuration, where they are
not listed. NUM_CLASSES and BINS read the same in both, but a latency counter
stands for different latencies. With BINS 42, class 0 and SHIFT 0, a latency
of 30 is counted in counter 30 of the frozen configuration and in counter 21
of the ECO configuration, which holds the latencies 21 to 31. Software
therefore reads VERSION before it interprets a latency histogram.

A counted completion of class *c* increments counter ``c x BINS + bin`` of
its direction's latency bank. With ``s = latency >> SHIFT[c]`` and
``F = floor(BINS / 2)``, the bin is ``s`` for ``s < F`` and
``min(F + floor(log2 s) - floor(log2 F), BINS - 1)`` for ``s >= F``. Section
15.1 of the specification lists the bins of every class count. The bandwidth
and occupancy bins are those of section 3.2.

Every counter of the four banks saturates. An increment that finds its
counter at 0xFFFFFFFF is dropped and the counter keeps 0xFFFFFFFF. The status
bits that change are listed below. Both are write-1-to-clear, and a hardware
set in the same cycle as the clearing write wins.

=====  ==============  ================================================================
Bit    Name            Set when
=====  ==============  ================================================================
11:8   OVERFLOW[3:0]   an increment of bank 0 to 3 finds its counter at 0xFFFFFFFF
15:12  SATURATED[3:0]  an increment of bank 0 to 3 finds its counter at 0xFFFFFFFF
=====  ==============  ================================================================

The increment that reaches 0xFFFFFFFF sets neither bit. The bits are set at
the edge after the write of the dropped increment (E6 for a latency
increment). A counter that keeps receiving increments at 0xFFFFFFFF sets its
bank's bits again in each such cycle. Software clears saturation in the order
below.

1. Read STATUS.
2. Write 1 to the SATURATED and OVERFLOW bits that were read as 1.
3. In each bank whose SATURATED bit was read as 1, READ every counter and
   READ_CLEAR each counter that reads 0xFFFFFFFF.

An access answered ``BUSY`` has no effect and is issued again until it is
answered ``OK``. A counter that has dropped an increment stays at 0xFFFFFFFF
until a READ_CLEAR or a core reset, so a drop before the clearing write is
found by the scan, and a drop in the cycle of the write or later sets the bits
again for the next pass. The reverse order, scan before clear, can leave a
counter at 0xFFFFFFFF with its bits clear (specification section 15.3). A
READ_CLEAR that returns 0xFFFFFFFF gives a lower bound of the count.

The outcomes where a saturating or dropped increment meets another operation
of its bank are listed below. A free slot is a cycle in which no increment
enters the bank.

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
       software issues the access again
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

8 Requests That Meet
====================

8.1 Matcher
-----------

A request is registered at E0, classified at E1 and written to its matcher at
E2. A completion reads its tag's entry and clears the valid bit at E1. The
outcomes on one tag of one direction are listed below.

====================================================  ===========================================================
Case                                                  Outcome
====================================================  ===========================================================
request and completion of one tag in the same cycle   two transactions, the completion ends the older one and
                                                      reads the entry before the request writes it, the tag
                                                      stays valid with the new entry
completion one cycle after the request of its tag     the matcher's bypass supplies the entry in flight,
                                                      counted normally
completion two or more cycles after its request       entry read from the macro, counted normally
request in the cycle after the completion of its tag  allowed, a new transaction
completion of a tag whose valid bit is clear          nothing counted, ``UNMATCHED_RD`` or ``UNMATCHED_WR`` set
completion of an unclassified request                 tag freed, nothing counted, no status
read and write events on equal tag values             independent
====================================================  ===========================================================

8.2 Histogram banks
-------------------

A bank takes one operation per slot. It latches the word address at the first
edge of the operation (E4 for an increment) and writes the word at the second
(E5). Every write loads the forwarding registers with the whole 64-bit word,
and each operation takes the newest word written at one- or two-cycle
distance to the same word address, or the macro's data otherwise. Increments
always have priority, and a ring access takes a slot in which no increment
enters. Each bank has one increment source, so it never receives two
increments in one cycle. The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Case
     - Outcome
   * - two increments of one counter in consecutive slots
     - both counted
   * - increments of the two counters of one word, in consecutive slots or
       two slots apart
     - both counted, neither half overwritten
   * - increment, READ_CLEAR, increment of one counter in consecutive slots,
       or at two-slot spacing
     - READ_CLEAR returns the count with the first increment, counter ends
       at 1
   * - increment of counter *2k* and READ_CLEAR of counter *2k + 1* in
       adjacent slots
     - increment kept, counter *2k + 1* cleared
   * - ring READ or READ_CLEAR while increments take every slot
     - the access waits, then completes ``BUSY`` with data 0 and no clear
       after 4,096 ``clk`` cycles without a slot
   * - counter incremented from 0xFFFFFFFF
     - counter 0, ``OVERFLOW`` of the bank set (section 7.6 for the
       late-change configuration)

A READ or READ_CLEAR returns the count of all increments that entered the
bank before its slot and of none after it. After a READ_CLEAR the counter
holds the increments that entered after its slot.

8.3 Status bits
---------------

The W1C outcomes are listed below. They hold for STATUS in the slice and
IRQ_STATUS at the top.

=====================================================  ===================================
Case                                                   Outcome
=====================================================  ===================================
write of 1 and hardware set of one bit, same cycle     bit stays set
write of 1 and hardware set of different bits          written bit cleared, other bit set
write of 0                                             bit unchanged
write to ``READY``                                     ignored
=====================================================  ===================================

A source whose condition still holds, such as TRACE while TRACE_COUNT is at
least TRACE_LEVEL, sets its bit again in each cycle, so a clear has no lasting
effect until the condition ends.

8.4 Queues and trace buffer
---------------------------

The outcomes at the outlier queue, the summaries and the trace buffer are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - outlier record when ``outlier_q`` is full
     - record dropped, ``OUTLIER_LOST`` set
   * - read and write records with one entry free
     - read record kept, write record dropped, ``OUTLIER_LOST`` set
   * - window strobe while the previous summary is still being sent
     - ``SUMMARY_LOST`` set, counts kept and added to the next window
   * - trace buffer holding 512 records
     - merge takes no record, link buffers fill, slice queues drop records
       with ``OUTLIER_LOST``
   * - merge write and TRACE_DATA_LO read on the same macro
     - read waits one cycle
   * - merge write and TRACE_DATA_LO read on different macros
     - both in the same cycle
   * - TRACE_DATA_HI read
     - upper half of the held record, record removed

Records with even sequence numbers go to one ``fakeram_256x64`` and odd ones
to the other, so successive writes alternate and a read never waits more than
one cycle.

8.5 Dual-clock FIFOs
--------------------

Each crossing between ``clk`` and ``ring_clk`` is a dual-clock FIFO with
Gray-coded pointers and two-flop synchronizers. Full is the writer's view and
empty is the reader's view, each through the synchronized pointer of the other
side. The outcomes are listed below, as in the test sequence of *Testbench
for a Mixed Clock FIFO Buffer* (phases 3, 5, 6 and 8).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - write when full
     - refused, the stored entries unchanged
   * - read when empty
     - nothing returned
   * - write and read in the same cycle of their clocks, neither full nor
       empty
     - both performed
   * - write and read at once when empty
     - write performed, read returns nothing
   * - write and read at once when full
     - read performed, write refused
   * - reset of either domain during a transfer
     - both sides reset, reader first, no stale entry read

A reset of either domain is first brought into the reader's domain and resets
the reader's side. The reader's reset is then brought into the writer's
domain, and only that resets the writer's pointer. The writer accepts nothing
until both sides are out of reset.

8.6 Ring
--------

The outcomes on the ring are listed below.

===================================================  ===========================================================
Case                                                 Outcome
===================================================  ===========================================================
header sent while ``ring_out_ready`` is low          never taken as a header; it and each later flit that
                                                     arrives while ``ring_out_ready`` is low are dropped unless
                                                     they are part of the packet in progress (section 6.2), and
                                                     a flit that arrives after the rise is taken as a header
second access while one is in progress               held off by ``ring_out_ready``, one access on the ring
core reset of a slice with an access taken           node answers ``NOT_READY`` at once
core answer arriving after a ``NOT_READY``           discarded
ring reset with an access in progress                access discarded, no RESPONSE, ``ring_out_ready`` low
ring reset with a counter access waiting for a slot  access removed, no clear
nodes leaving a ring reset in different cycles       root sends a MARKER every 64 ``ring_clk`` cycles until one
                                                     returns, ``ring_out_ready`` rises with the first
MARKER returning after the first                     dropped
===================================================  ===========================================================

9 Resets
========

9.1 Timing
----------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each level
synchronizes each reset with two flip-flops in its own domain and distributes
it through two register stages, so a domain enters and leaves reset four to
five of its own cycles after the pin changes. Traffic in the cycles before a
domain enters reset is handled normally and then cleared. The levels may enter
and leave reset one cycle apart. Both clocks must run while either reset is
low. The minimum lengths are listed below.

==============  =======================  ==================
Reset           Minimum low time         In ``func``
==============  =======================  ==================
``rst_n``       32 ``clk`` cycles        40 ns
``ring_rst_n``  8 ``ring_clk`` cycles    40 ns
==============  =======================  ==================

9.2 Each reset alone
--------------------

What each reset alone does at the top ports is listed below.

===================  =========================================  ===============================================
Port                 ``rst_n`` low, ``ring_rst_n`` high         ``ring_rst_n`` low, ``rst_n`` high
===================  =========================================  ===============================================
``tapN_*``           ignored until ``READY``                    observed and counted as usual
``busN_*``           passes, two cycles                         passes, two cycles
``ring_in_*``        taken. An access that reaches its core     dropped
                     before the core has left reset is
                     answered ``NOT_READY``, and a later one
                     is served
``ring_out_ready``   unchanged                                  low until the MARKER returns
``ring_out_*``       RESPONSEs continue                         no flit, a RESPONSE in progress is cut
``irq``              low, IRQ_STATUS and IRQ_ENABLE cleared     unchanged
===================  =========================================  ===============================================

The same is listed below for the slice ports.

=============================  ===========================================  ================================
Port                           ``rst_n`` low, ``ring_rst_n`` high           ``ring_rst_n`` low, ``rst_n`` high
=============================  ===========================================  ================================
``tap_*``                      ignored until ``READY``                      observed and counted as usual
``bus_in``, ``bus_out``        passes, one cycle                            passes, one cycle
``outlier_*``, ``summary_*``   no beat sent, the top holds ``ready`` low    unchanged
``ts_*``                       timestamp cleared, no strobe                 unchanged
``ring_in_*``, ``ring_out_*``  node passes flits, answers ``NOT_READY``     flits dropped, no flit sent
=============================  ===========================================  ================================

A core reset returns the core registers of its level to their reset values, so
class and control registers become 0 and counting stops. The slice then clears
its four banks in a 128-cycle sweep and sets ``READY``. At the top the trace
buffer, window totals, interrupt status and timestamp are cleared. A ring
reset leaves counters, histograms, class registers and the spine untouched. It
clears the core-side ring agent of each level and any counter access waiting
for a bank slot, without a clear.

9.3 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. How each
port refuses is listed below.

=======================  =================================================================
Port                     Held off by
=======================  =================================================================
taps                     ignored while the core is in reset and until ``READY``
spine links              the top holds ``ready`` low
top ring port            the root holds ``ring_out_ready`` low
slice ring node          answers ``NOT_READY`` while its core is in reset
DMA bus                  no reset, always passes
=======================  =================================================================

9.4 First access after a reset
------------------------------

The outcome of an access in the first cycle after a reset ends is listed
below.

======================================  ============================================================
Access after the reset                  Outcome
======================================  ============================================================
tap transfer after ``rst_n``            ignored until ``READY``, which follows the 128-cycle sweep
counter access after ``rst_n``          ``NOT_READY`` until the slice core has left reset, then
                                        ``BUSY`` until ``READY``, either answer correct in the
                                        cycles in which the synchronizers release
other slice register after ``rst_n``    ``NOT_READY`` until the slice core has left reset, then served
host header after ``ring_rst_n``        dropped, ``ring_out_ready`` low until the MARKER returns
first access once ready has risen       served normally
======================================  ============================================================
