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
       (``runs/second_pass.rst``).
     - run, open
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
       (``runs/second_pass.rst``).
     - run, open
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
