.. -----------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their cover
.. -----------------------------------------------------------------------------

=========================
Trout-PMU Design Review
=========================

1 Findings
==========

Each finding below came from reading the plan of Trout-PMU against the
requirements, DR-1 to DR-9 in a first reading and R2-1 to R2-6 in a second
reading of the revised plan, and each was fixed in the plan before design work
began. Sections are those of the Trout-PMU Specification. A case marked tested is
covered by a run that passes at this commit, one marked run, open by a run
that has been made and still misses, and one marked planned by a run that
has not been made yet.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 28 22 7

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - State
   * - DR-1
     - high
     - ``ready`` is a register in the receiver and again in the sender. With
       all four slices sending outliers, a slice not served for three cycles
       launches three beats after the receiver stopped, into a two-entry
       buffer. The third record is lost with no status, and a lost summary
       beat shifts every later class total.
     - The receive buffer holds 8 beats and keeps ``ready`` high only with
       4 entries free. A sender may launch one beat after ``ready`` falls
       (sections 6 and 13).
     - ``trout_top_tb +test=links``, all four slices sending outliers and
       summaries under back-pressure with the trace buffer full.
       ``trout_slice_tb +test=links``, the sender rule under random
       ``ready`` stalls.
     - tested
   * - DR-2
     - high
     - Counters 74 and 75 (class 2, bins 10 and 11) share word 37. A hit on
       74 is followed one cycle later by a hit on 75, which reads word 37
       while it is written. A compare on the bin misses, and the second
       write puts back stale data for 75. With odd BINS the last bin of one
       class and the first of the next share a word.
     - Forwarding compares the 7-bit word address and forwards the whole
       64-bit word, at one- and two-cycle distance (section 4.6).
     - ``trout_slice_tb +test=workload`` and ``+test=hazards``, back-to-back
       and alternate-cycle hits on both counters of one word and on
       the last bin of one class and the first of the next. With 6
       classes BINS is 42, which is even, so no word spans two
       classes; the odd case is not reachable in this build.
     - tested
   * - DR-3
     - high
     - An increment, a ring read-and-clear and an increment hit one counter
       in consecutive slots. The read returns the count before the first
       increment, and the last increment takes v+1 from the forwarding
       register and writes v+2, so events before the clear are counted
       twice.
     - Every bank write (increment, ring clear, reset sweep) loads the
       forwarding register, ring reads use the same forwarding select, and
       the newest matching write wins (section 4.6).
     - ``trout_slice_tb +test=hazards``, increment, read-and-clear and
       increment on one bin in consecutive slots and at two-slot
       spacing, expecting v+1 and a counter of 1.
     - tested
   * - DR-4
     - high
     - A core reset alone resets the core-side writer of the core-to-ring
       FIFO while the ring-side reader still runs. The write pointer jumps
       from Gray 101 to 000, the reader sees a false non-empty state and
       pops stale responses, which the root takes as answers.
     - A reset of either domain resets both FIFO sides, reader first. The
       writer's pointer moves only after the reader's side is in reset, and
       the writer accepts nothing until both sides are out of reset
       (section 7.4).
     - ``trout_slice_tb +test=reset_phases``, each domain reset alone at 24
       phases of an access crossing the clocks, at the minimum length.
       The FIFO and ring unit benches (``make check-units``), resets
       at random phases with a synchronizer that may resolve late.
     - tested
   * - DR-5
     - high
     - A read-and-clear waiting for a bank slot survives a short ring reset
       and later answers the next access with another counter's value and
       clears that counter. A core reset alone loses an access that the node
       has already taken, and nothing answers it.
     - The node keeps a flag for its outstanding access and answers it
       ``NOT_READY`` when its core enters reset. A ring reset, synchronized
       into the core, clears the core-side agent and any waiting access with
       no clear (sections 2.4 and 7.3).
     - ``trout_slice_tb +test=busy`` (ring reset while a read-and-clear waits
       under full increment traffic, no clear), ``+test=resets_core``
       (core reset with an access in flight, access in the first cycle
       after), ``trout_top_tb +test=resets``.
     - tested
   * - DR-6
     - high
     - Each level synchronizes ``ring_rst_n`` itself. The root leaves reset
       one ring cycle before ``u_slice2`` and sends an access at once, which
       ``u_slice2``, still in reset, drops. The ring has no back-pressure,
       so the root waits forever.
     - After its reset the root sends a MARKER round the ring and answers
       no access until it returns, with the repeat of R2-1 and the ready
       output of R2-2 (section 7.5).
     - Ring unit bench (``make check-units``), ring reset released at each
       level in a different cycle, access in the first cycle that
       ``ring_out_ready`` allows. ``trout_top_tb +test=ring`` and
       ``+test=resets`` at the top, where every level releases in the
       same cycle.
     - tested
   * - DR-7
     - medium
     - The late change needs a leading-one detector on the latency, but E3
       registered only the bin, so the E3 to E4 stage had no latency to work
       on. The change would have added about 28 scan flops or crowded the E2
       to E3 stage.
     - E3 registers the class and the scaled latency, and E3 to E4 computes
       the bin and word address. The frozen slice keeps at least 100 ps of
       setup slack at SS on that stage and on the increment loop (sections
       4.4 and 14).
     - Slack report of the E3 to E4 paths and the increment loop on the
       routed slice (``make check-late-change``). On R10 the E3 to E4 stage
       keeps 556.5 ps and the increment loop 24.6 ps; an ECO trial that
       keeps 100 ps at the histogram SRAMs gave 117.1 ps
       (``runs/second_pass.rst``). The flow now asks for the reserve from
       placement on, and R12 keeps 573.4 ps and 117.4 ps
       (``runs/third_pass.rst``).
     - tested
   * - DR-8
     - high
     - An outline sized from the first placed area at 54% (3,281 um² of
       cells on 9,196 um²) ends at 56.9% to 62.6% after routing, because
       ASAP7 cell area grows 8 to 24% from the scan netlist to routing and
       the hold buffers at the macro inputs alone add 7.7%. The outline is
       frozen and the late change must keep it.
     - The trial core is sized for the projected routed area (about
       10,100 um², 79.5 um by 127 um), and the outline is recomputed from
       the routed area of the first full pass before it is frozen (section
       10.1).
     - First full pass of the slice: routed utilization from
       ``scripts/check_floorplan.tcl``, and the outline frozen from
       it. The routed slice R7 read 67.5% on the trial core; R10, built
       at the outline derived from it (90.936 um by 145.530 um), reads
       53.8% routed at aspect 1.6004 (``runs/second_pass.rst``).
     - tested
   * - DR-9
     - medium
     - The 24 slice macros alone give 1.35 to 1.63 W/mm². With one feed point
       per bump at a 50 um pitch the top measured 2.7% at 1.6 W/mm² on this
       kit, over a top share of 2.0% before any logic power. A similar
       slice measured 0.2%.
     - The 3% is split as 0.5% in the slice and 2.5% at the top. Each bump
       feeds points along the M9 straps under its 16 um pad, and the bump
       pitch is fixed (section 12).
     - ``signoff`` ir at both levels with the bump model as the power
       sources, and the project's per-rail sum of the two levels'
       drops (``make check-ir-sum``). The routed slice R7 dropped 1.79%
       with M1 rails alone; R10, with M2 rails and M5 pairs every 2.7 um,
       drops 0.42%. The top R11, fed at the
       bump points of its 10.8 um M9 pairs, drops 3.73% (VDD) and 3.41%
       (VSS) against 2.5%, and the sum is 4.16% and 3.77%
       (``runs/second_pass.rst``). With M8 pairs of 2.0 um every 5.4 um and
       M7 pairs centred on the slice columns, the top R13 drops 1.19% on
       both rails, the slice R12 0.45% and 0.41%, and the sum is 1.64% and
       1.60% (``runs/third_pass.rst``).
     - tested
   * - R2-1
     - high
     - ``ring_rst_n`` rises close to a ``ring_clk`` edge. The root's
       synchronizer releases one edge before that of ``u_slice2``, whose
       reset tree is one register deeper. The root sends its only marker
       while ``u_slice2`` is still in reset, the marker is lost and the ring
       never becomes ready.
     - The root sends a new marker every 64 ``ring_clk`` cycles until one
       returns, and holds ``ring_out_ready`` low until then (sections 2.4
       and 7.5).
     - Ring unit bench (``make check-units``) with the ring reset skewed per
       level and a late-resolving synchronizer. A root that sends one
       marker (``tests/cases/ring_single_marker.patch``) fails it
       (``make test-units``).
     - tested
   * - R2-2
     - high
     - The top ring port had no ready output, so it could not refuse an
       access while the root was in reset. A host starts a multi-flit access
       just after ``ring_rst_n`` rises, the header is lost, and a later flit
       is decoded as a header, reaching a wrong register and possibly
       clearing a counter.
     - A registered ``ring_out_ready`` output, named within ``ring_out_*``
       so that the locked output budget covers it, is low until the root
       can take an access (sections 3.2 and 7.5).
     - ``trout_top_tb +test=ring`` and ``+test=resets``, an access in the
       first cycle that ``ring_out_ready`` allows after each reset.
     - tested
   * - R2-3
     - high
     - The plan did not say whether a PMU reset clears the DMA bus
       registers. The bus has no valid or ready and must deliver its input
       two cycles later, so a cleared stage corrupts the DMA engine's data.
     - ``bus_stage`` has no reset and passes data in every cycle of
       ``func``, including while ``rst_n`` or ``ring_rst_n`` is low
       (section 2.3).
     - ``trout_slice_tb +test=resets_core``, ``+test=resets_ring`` and
       ``+test=resets_both``, ``bus_out`` compared in every cycle
       through the resets. ``trout_top_tb``, ``busN_out`` against
       ``busN_in`` two cycles earlier in every cycle of every run.
     - tested
   * - R2-4
     - high
     - A response leaving a node can collide with a passing flit, and the
       ring has no flow control. The plan set no limit on the accesses on
       the whole ring.
     - The root keeps at most one access on the whole ring and enforces it
       with ``ring_out_ready`` (sections 7.3 and 7.5).
     - ``trout_top_tb +test=ring``, host accesses to every target one after
       another.
     - tested
   * - R2-5
     - medium
     - Outlier records could be lost with no indication, and a full trace
       buffer had no defined behaviour.
     - A full trace buffer stops the merge, so the links fill. A full
       ``outlier_q`` drops the new record and sets ``OUTLIER_LOST``, which
       is write-1-to-clear with a hardware set winning (sections 5.1, 6.1
       and 6.3).
     - ``trout_top_tb +test=links``, trace buffer filled and wrapped.
       ``trout_slice_tb +test=links``, full queue and one free entry
       with two records.
     - tested
   * - R2-6
     - medium
     - Traffic that matches no class was reported as unmatched or counted
       in a wrong class.
     - Every accepted request is written to the matcher with a classified
       bit. A completion with valid set and classified clear frees the tag,
       counts nothing and sets no status (sections 4.2 and 4.3).
     - ``trout_slice_tb +test=workload`` with unclassified traffic mixed in,
       and ``+test=classes``.
     - tested

2 Late Change
=============

DR-10 is the review of the late change of section 15 (power-of-two upper
latency bins, saturating counters and the SATURATED bits), which is taken as
an ECO on the signed-off slice. Cases DR-10.1 to DR-10.5 came from a first
reading of the specification, the RTL and the R10 netlist. Cases DR-10.6 to
DR-10.14 came from a fresh review by a reviewer who had only the requirements
and the changed sections (sections 14 and 15 of the specification and section
7.6 of the Trout-PMU Interface). That review worked the bin map for every
class count and a cycle model of one bank through concrete cases, and
reported only faults shown with a failing case. The bin map and the
saturation rules were found consistent and are unchanged.

The outcome of each case is fixed in the specification, already handled, or
wrong, and no case was found wrong. Where a figure of the rebuilt slice is
still to be measured, the outcome says open and the fix says "see runs". The
state of a case is tested where its runs pass at this commit, run where a run
has been made and misses, and planned where no run has been made. The bench
runs were made at 920b765 by ``signoff run signoff/trout_slice_eco.toml
--only lock,design,bench,coverage,mutants`` (bench 16 of 16 runs, lines and
branches 100%, mutants 28 of 30 and 19 of 20), ``make test-late-bench-cases``
(10 of 10 planted bugs caught) and ``make late-bench-classes``, outside
``make signoff``. The ECO bench is ``trout_slice_tb`` built on the patched RTL
at 6 classes (BINS 42), with copies at 8, 10 and 12 classes where a case says
so. A counter is
preloaded by writing its word into the bank's SRAM model after ``READY``.
STATUS values include ``READY`` (bit 0).

The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 25 10 22 24 6

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Fix or reason for none
     - Covered by
     - State
   * - DR-10.1
     - high
     - Saturation drives the 32 result bits of each half from the last node
       of the incrementer's prefix tree, one gate and a 32-load net after
       the latest signal of the one-cycle increment loop. R10 keeps 24.6 ps
       on that loop at SS, and the ECO stage holds back 15 ps as extraction
       margin. A trial repair that recovered the slack moved nine tap input
       arcs by up to 8 ps.
     - fixed in the RTL patch, figure open
     - Section 14 already asks 100 ps at SS on the loop (DR-7). The flow's
       constraints set 135 ps of setup uncertainty on the histogram macros'
       clocks and the ``last_data`` registers from placement on, repair
       toward it is kept to the banks and binning units, and the late-change
       check times the loop from the macros' read clock and both forwarding
       registers (sections 14 and 15.5). Rebuilt slice: see runs. The first
       form of the patch gated the increment enables as described and missed
       setup by 34 to 64 ps on the placed ECO (trial L1). The patch now forms
       each result bit from its carry and the AND of the bits above it, so
       no late signal fans out to a half. Timed at SS without wires, the
       worst bank's loop keeps 402.0 ps, against 201.5 ps in the frozen
       netlist and -4.1 ps with gated enables (section 15.5).
     - ``make check-late-change`` on the rebuilt slice, at least 100 ps on
       both paths. ECO bench ``+test=late_saturation``: rdlat counter 7
       preloaded 0xFFFFFFFE and two completions of latency 7, in
       consecutive cycles, two cycles apart and four cycles apart, each from
       a fresh preload. Each run ends with counter 7 at 0xFFFFFFFF, counter 6
       unchanged and STATUS 0x1101. The ECO slice's SS and FF Liberty arcs
       against the frozen slice's, with no tap, bus or link arc moved.
     - planned
   * - DR-10.2
     - high
     - The power-of-two bin edges were undefined. At BINS 42, class 0 and
       SHIFT 0, a latency of 40 lands in counter 22 with one bin per octave
       of the scaled value, or in counter 25 with widths doubling from the
       linear edge. With odd BINS the upper half has 12 or 13 bins, so a
       latency of 13 at BINS 25 lands in counter 13 or 12.
     - fixed in the specification
     - One bin per octave of ``s = latency >> SHIFT``, with SHIFT applied
       before the leading-one detector and the extra bin of odd BINS in the
       upper part. The edges are tabled for every class count and for each
       scaled value at BINS 42, 32, 25 and 21 (section 15.1).
     - ``+test=late_bins``: one completion at each edge of the tables of
       section 15.1 (0, the last linear bin, the first upper bin and one
       below, every octave edge and one below, the top bin's edge,
       2^32 - 1) in class 0 and class 5, expecting that counter at 1 and its
       neighbours at 0. Latency 40 gives counter 22 and leaves 25 at 0.
       SHIFT 3 puts 167 in bin 20 and 168 in bin 21, and counter 25 stays at
       0. ``make late-bench-classes`` runs the same at 8, 10 and 12 classes,
       where latency 13 at BINS 25 gives counter 12, and fails on
       ``late_doubling`` at each count. The bench fails on the planted bug
       ``late_doubling``.
     - tested
   * - DR-10.3
     - high
     - The leading one of the scaled latency can stand at 28 positions above
       the linear range, but BINS 42 has 21 upper bins. Unclamped, class 0
       at latency 2^25 lands in class 1 bin 0, and class 5 at 2^31 gives
       index 258, which wraps to class 0 bin 2.
     - fixed in the specification
     - The bin is clamped to BINS - 1 after the mapping and before the class
       offset. The mapping is added to the binning units alone, and the
       bandwidth and occupancy bins stay linear (section 15.1).
     - ``+test=late_bins``: class 0 at latency 2^25 gives counter 41 and
       leaves counter 42 at 0. Class 5 at 2^25, 2^31 and 2^32 - 1 gives
       counter 251 and leaves counters 2 and 252 at 0. The bench fails on the
       planted bug ``late_no_clamp``.
     - tested
   * - DR-10.4
     - high
     - SATURATED and OVERFLOW were undefined. Set on reaching all ones, a
       counter at 0xFFFFFFFE incremented once reads SATURATED 1. Set on each
       dropped increment, it reads 0, and under continuous increments a
       clearing write never lasts. The banks that saturate and the meaning
       of OVERFLOW were unstated, and synthesis might have removed the
       constant flip-flops of STATUS bits 15:12.
     - fixed in the specification, flip-flops already handled
     - All four banks saturate. The dropped increment sets SATURATED and
       OVERFLOW, the increment that reaches 0xFFFFFFFF sets neither, and a
       hardware set wins over a clearing write (section 15.2). R10's netlist
       holds ``u_csr.status_bits[12]_reg`` to ``[15]_reg`` as scan
       flip-flops, so no flip-flop is added (section 15.5).
     - ``+test=late_saturation``: rdlat counter 7 preloaded 0xFFFFFFFE, one
       completion gives 0xFFFFFFFF and STATUS 0x0001, a second keeps
       0xFFFFFFFF and gives 0x1101. A counter of each other bank preloaded
       0xFFFFFFFF and incremented once gives 0x2201 (wrlat), 0x4401 (bw) and
       0x8801 (occ). ``+test=late_status``: a dropped increment moved a cycle
       at a time across a STATUS write of 0xFF00, with the write aligned to
       ``clk``, leaves exactly 0x0001 while it comes first and 0x1101 from the
       common cycle on. The bench fails on the planted bugs
       ``late_sat_on_reach``,
       ``late_sat_clear_wins``, ``late_clear_wins``, ``late_one_bank_wraps``,
       ``late_sat_never``, ``late_lower_wraps`` and ``late_upper_wraps``.
     - tested
   * - DR-10.5
     - medium
     - The plan's spare cells were not placed by the frozen flow, and the
       ECO stage only swapped cells, while the change needs new cells
       (roughly 300 at first estimate) in a filled database.
     - fixed in the specification
     - The frozen flow places 312 spare cells after global placement, six
       groups of 52 at the centres of the binning units and the banks
       (section 14). The ECO maps the binning units' logic onto their
       groups' spare gates, places the other new cells in fill removed
       beside their drivers with every present cell fixed, and routes only
       new and changed nets. The change is about 185 cells and no flip-flop
       (section 15.5).
     - ECO slice sign-off with its [frozen] table: pins, pin order and
       outline equal, placement equal except the listed cells, equivalence
       with the patched RTL, and the cells added as a goal. The floorplan
       check on the ECO database, utilization at most 54.0%.
     - planned
   * - DR-10.6
     - high
     - Bank 0 holds counter 5 at 0xFFFFFFFF after a drop (STATUS 0x1101) and
       counter 7 at 0xFFFFFFFE. Software reads STATUS and scans, which
       leaves counter 7 and clears counter 5. Two completions then hit
       counter 7, the first makes it 0xFFFFFFFF and the second is dropped
       into bits already set. The clearing write of 0x1100 then leaves
       counter 7 at 0xFFFFFFFF with STATUS 0x0001, and no later pass scans
       bank 0 unless counter 7 is hit again.
     - fixed in the specification
     - Clear first, then scan. Software reads STATUS, writes 1 to the bits
       read as 1, and then reads those banks and clears every counter at
       0xFFFFFFFF. A dropped count holds its counter at 0xFFFFFFFF until a
       READ_CLEAR, so a drop before the clear is found by the scan and a
       drop after it sets the bits again (section 15.3, interface section
       7.6).
     - ``+test=late_status``: the case above in the new order, with the two
       completions of counter 7 placed before the clearing write, between
       the write and the scan, and after the scan. In the first two the
       scan's READ_CLEAR of counter 7 returns 0xFFFFFFFF and leaves 0, and
       STATUS ends at 0x0001 and 0x1101. In the third counter 7 stays at
       0xFFFFFFFF and STATUS ends at 0x1101. No planted bug targets it.
     - tested
   * - DR-10.7
     - medium
     - Under an increment into the bank in every cycle, a READ or READ_CLEAR
       of the scan ends ``BUSY`` after 4,096 cycles, returns 0 and clears
       nothing. The sequence went on to the clearing write, so a counter
       left at 0xFFFFFFFF that gets no more increments was lost as in
       DR-10.6.
     - fixed in the specification
     - An access answered ``BUSY`` has no effect and is issued again until
       it is answered ``OK``. With the order of DR-10.6 the bits may stay
       clear meanwhile, because the counter keeps 0xFFFFFFFF (section 15.3).
     - ``+test=late_status``: rdlat counter 7 at 0xFFFFFFFF after a drop,
       read completions into other rdlat counters in every cycle for 5,000
       cycles, and the scan's READ_CLEAR of counter 7 issued at the start.
       It is answered ``BUSY`` with data 0, issued again, and answered
       ``OK`` with 0xFFFFFFFF, leaving counter 7 at 0. The run does not check
       that the ``OK`` comes after the stream has ended. No planted bug
       targets it.
     - tested
   * - DR-10.8
     - high
     - Section 14 listed 312 spare cells as a provision while section 15.5
       said that R10 holds none and that the change would not use them. At
       the kit's LVT areas the six groups take about 38 um² before their
       ties, and R10's 6,794.9 um² of cells with the spares comes to about
       54.1% of its 12,631.9 um² core, over the floorplan check's 54.0%.
     - fixed in the specification, utilization open
     - The frozen flow now places the spares, so they are kept rather than
       dropped. Sections 14 and 15.5 agree that the spares and their 78 ties
       count in the routed utilization of the frozen slice, that the ECO's
       new cells add to it, and that both slices are held to 54.0%. The ECO
       takes the binning units' spare gates. Whether the rebuilt slice stays
       under the limit is measured: see runs.
     - ``make check-floorplan-final`` on the rebuilt frozen slice and the
       floorplan check on the ECO database, each at most 54.0% with the
       spares counted.
     - planned
   * - DR-10.9
     - low
     - A slot was defined as a cycle in which an operation enters the bank
       (section 15.4) and as a cycle with no increment (section 4.6). Under
       the first, a ``BUSY`` after 4,096 cycles without a slot cannot happen
       under a sustained stream, and increments at t and t + 5 with nothing
       between were consecutive slots, for which the table named the
       forwarding register while the word comes from the macro.
     - fixed in the specification
     - Section 15.4 and interface section 7.6 speak of consecutive cycles,
       two-cycle distance and free slots (a cycle in which no increment
       enters the bank), and give the macro path a row of its own.
     - ``+test=late_saturation`` with the completions four cycles apart
       (DR-10.1) for the macro path, and ``+test=late_status`` for
       ``BUSY`` under a sustained stream (DR-10.7).
     - tested
   * - DR-10.10
     - medium
     - ID read NUM_CLASSES 6 and BINS 42 in both configurations. With class
       0 and SHIFT 0 a latency of 30 goes to counter 30 in the frozen slice
       and to counter 21 in the ECO slice, where counter 21 holds 21 to 31,
       yet section 15.1 said that software derives the bin from the ID
       register.
     - fixed in the specification
     - ID bits 27:24 (VERSION) read 1 in the ECO configuration and 0 in the
       frozen slice, where they are an unlisted field. No address changes
       (section 15.3, interface sections 7.2 and 7.6).
     - ``+test=late_registers``: ID reads 0x012A0600 plus ``slice_id``;
       the frozen bench reads 0x002A0600 plus ``slice_id`` on the frozen
       slice. ``+test=late_bins``: latency 30 in class 0 gives counter 21.
       The bench fails on the planted bug ``late_version0``.
     - tested
   * - DR-10.11
     - medium
     - The ECO stage repaired the ECO slice while every present cell was
       fixed, and the placement comparison allowed only new cells, so a
       resized or buffered loop cell, an antenna diode or fill inserted
       again would fail the comparison. The frozen bin clamp of each
       binning unit, which the new select replaces, was neither removed nor
       listed.
     - fixed in the specification
     - The ECO's repair sizes only new cells and buffers only new nets, and
       never changes a present cell. Present cells left without a load (the
       replaced clamp cells and the ties of taken spares) are removed. The
       [frozen] comparison lists new cells, removed cells, antenna diodes
       and fill as exceptions, each with its reason (section 15.5).
     - ECO slice sign-off: [frozen] placement passes with only those
       exceptions, and the ECO's run record lists each removed cell.
     - planned
   * - DR-10.12
     - medium
     - "No flip-flop is added" rests on the four SATURATED flip-flops being
       in the frozen netlist, which holds only because synthesis kept
       registers that hold their own value. A rebuild with sequential
       constant propagation would drop them, and the ECO would then need
       four flip-flops and a change of the scan chains and the clock tree.
     - fixed in the specification
     - The flip-flops are listed as a provision (section 14). The ECO script
       checks ``u_csr.status_bits[12]_reg`` to ``[15]_reg`` by name, as scan
       flip-flops on ``clk``, and stops with an error if one is missing
       (section 15.5).
     - The ECO script passes the check on the signed-off database, and
       ``make test-late-eco-flops`` requires it to stop on a copy from which
       ``u_csr.status_bits[14]_reg`` is removed
       (``tests/cases/late_status_flop_removed.tcl``). The target's commands,
       run by hand on the sixth ``make signoff``'s slice R26, stopped with
       ``ECO: flip-flop u_csr.status_bits[14]_reg is missing``, and the ECO
       L11 passed the check on R26 itself.
     - tested
   * - DR-10.13
     - medium
     - Section 15.5 gave R10's E3 to E4 slack but not its loop slack, which
       the change needs at 100 ps (40 to 60 ps for the saturation select and
       the 15 ps margin). R10 keeps 24.6 ps on the loop.
     - fixed in the specification, figure open
     - Sections 14 and 15.5 give the loop figure from the late-change check
       (24.6 ps on R10). The check fails below 100 ps, and the frozen slice
       is not signed off until the loop has the reserve. Rebuilt slice: see
       runs.
     - ``make check-late-change`` on the rebuilt slice, and the same script
       on the ECO database.
     - planned
   * - DR-10.14
     - low
     - Section 15.1 said that the counter index which the bandwidth and
       occupancy banks share with the latency banks is not changed, but
       those banks share no counters with the latency banks.
     - fixed in the specification
     - The mapping is added to the binning units alone, and the sample bins
       are formed in ``class_count`` with their linear clamp, by logic that
       the change does not touch (section 15.1).
     - ``+test=late_bins``: one class-0 request of 40 bytes before a sample,
       with BW_SHIFT 0, gives hist_bw counter 40, and 30 outstanding
       requests with OCC_SHIFT 0 give hist_occ counter 30, where latencies
       of 40 and 30 would give bins 22 and 21. No planted bug targets it.
     - tested

3 Closure Changes
=================

The first routed pass (slice R10, top R11) missed static IR drop at the top,
hold at the slice boundary, slew on the timestamp bus and the setup reserve
for the late change. The changes that closed them are design decisions of
the same weight as the findings above, so they are listed here with the
section of the specification that now carries them and the run that covers
them. R24 and R25 were built at 98508cf, and the frozen design's RTL,
constraints and flow have not changed since; the sixth ``make signoff``
builds them again at 993d862.

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Miss on the first pass
     - Change
     - Covered by
     - State
   * - CL-1
     - R11 dropped 3.73% (VDD) and 3.41% (VSS) against the top's 2.5%, with
       16 mV of its worst node's 26.1 mV on the M8 straps over the slices.
     - M8 straps 2.0 um wide every 5.4 um, M9 every 10.8 um, an M7 pair on
       each slice column's centre line, and feed points along the M9 straps
       under each pad (sections 12.1 to 12.3).
     - ``signoff`` ir on R24 (0.40% and 0.35%) and R25 (1.20% on both
       rails), and ``make check-ir-sum`` on them (1.60% and 1.55% against
       3%), fifth ``make signoff``.
     - tested
   * - CL-2
     - Flat timing of R11 with R10 missed hold by up to 18.2 ps at FF on
       tap and bus inputs, since the slices' registers were clocked 13 to
       22 ps after the top's own, and ``u_slice3``'s pin 6 ps after the
       others.
     - A minimum input delay of -20 ps on the slice's clocked inputs and a
       further 10 ps hold margin in its flow (section 9.7), the four slice
       pin buffers sized for the closest arrivals (section 11.2), and
       timing views written one corner a session from constraints without
       driving cells (section 9.8).
     - ``make flat-timing`` on R25 with R24 in all four placements: hold
       +18.4 ps at SS and +4.1 ps at FF, mean slice arrivals within 4.6 ps
       at SS; the top's sign-off hold +5.7 ps.
     - tested
   * - CL-3
     - Six drivers of the timestamp bus reached 350 ps of slew at SS
       against 320 ps, each driving one net to all four slices.
     - A buffer tree for each timestamp bit, a root on the spine's centre
       row and a leaf beside each slice's pin, with no register stage added
       (section 6.5).
     - ``signoff`` electrical on R25 with no slew miss at any corner, and
       the top bench on RTL and netlist.
     - tested
   * - CL-4
     - R10 kept 24.6 ps at SS on the increment loop against the 100 ps
       reserved for the late change.
     - 135 ps of setup uncertainty on the histogram macros' clocks and the
       forwarding registers in the flow's constraints from placement on,
       with repair kept to the banks and binning units (section 14).
     - ``make check-late-change`` on R24: 555.6 ps on E3 to E4 and 117.4 ps
       on the loop.
     - tested
   * - CL-5
     - The plan's spare cells were not placed, and R21 read 54.7% routed
       with them against 54.0%.
     - 312 spare cells placed after global placement (section 14), and the
       placement's fanout trees built of BUFx3, with BUFx8 only on nets with
       macro loads.
     - ``make check-floorplan-final`` on R24: 53.7% with the spares and
       their ties counted.
     - tested
