.. -----------------------------------------------------------------------------
.. first_pass.rst : record of the first routed runs of both levels
.. -----------------------------------------------------------------------------

====================
First Full Pass
====================

1 First routed slice (R7)
=========================

R7 took the six-class slice of R6 through its clock tree, global and
detailed routing, fill, GDS and views on the trial core, with the grid of
that time: M1 rails and M5 strap pairs every 5.4 um. Detailed routing ended
with no violation. The flow's own timing of the final database is listed
below (``6_timing.txt``).

::

    ss   setup  worst      -9.5 ps   total       -12.9 ps
    ss   hold   worst       4.8 ps   total         0.0 ps
    ff   setup  worst     122.0 ps   total         0.0 ps
    ff   hold   worst       1.7 ps   total         0.0 ps

The whole sign-off run of R7, made at f433ea1 with ``--record``
(``runs/signoff_trout_slice.txt``, ``runs/signoff.csv``), passed 24 checks
and left the four below open, each in ``signoff/pending``.

===========  ================================================================
Check        Result
===========  ================================================================
ir           VDD 1.79%, VSS 1.63% against the slice's 0.5%
slack        setup/func/SS -15.3 ps, ``tap_aw_qos[0]`` to
             ``u_filter_wr.request_qos[0]_reg/D``, 12 of 12,827 endpoints
electrical   114 pins over the 320 ps slew limit at SS, worst 331 ps
drc          17 of V1.M1.EN.1 and 71 of V1.S.3, in 36 of 126 windows
===========  ================================================================

The drop sat at the row ends beside the macros, where the M1 rail
(70 ohm/um) carried the current of a whole row to the next strap. The grid
now has M2 rails under every row and M5 strap pairs every 2.7 um, which is
also the kit's own arrangement of M1, M2, M5 and M6. The V1.S.3 markers that
were looked up lay on rail rows under M5 strap columns (x = 10.905 um and
16.305 um), where the old grid stacked vias from the M1 rail to M5. Every
V1.M1.EN.1 marker lay on the ``SE`` pin (9) or the ``ENA`` pin (8) of an
``ICGx1_ASAP7_75t_R`` clock gate, where the router put a via at the top end
of the 18 nm wide pin with 1 nm of M1 beyond it. Sign-off notes that stock
blocks of the kit have no such markers, and they have no clock gates.

Sign-off read the worst setup path 6 ps slower than the flow did. The worst
paths run from tap pins through two HB4xp67 hold buffers, which took 163 ps
of the 250 ps that the port budget leaves; hold repair now keeps the setup
margin. The slew misses came from global-route repair without margin, which
now keeps 10%. Section 2 records the ECO tried on this database.

The checks that passed include bench, coverage (100% of lines), mutants,
gatesim, equivalence, the RTL proof, structure, crossings, routing, LVS,
clocks and constraints. The slice's power on the workload was 51.2 mW at TT.
That run judged the RTL before the fix of the ring node, which is the RTL of
R7.

2 Routed-database ECO (R7E)
===========================

R7E ran the first version of the ECO stage on R7's routed database, with
threshold-voltage swaps alone. Thirty-four swaps from LVT to SLVT took the
flow's SS setup from -9.5 ps to +15.7 ps, with the SLVT share from 1.5% to
1.6%. Sign-off then found 68 nets open, twice the number of swaps:

::

    fail opens: 68 of 32159 nets open: tap_ar_addr[23] (hold8647/A on M1 at
         2.575 83.358 um does not reach port tap_ar_addr[23]), ...

A database check confirmed it: R7's routed database has no signal net
without wires, and after the stage 68 nets had none. Those swaps had turned
``HB4xp67`` hold buffers into ``BUFx4``, since the flow bars every ``xp``
cell from repair. With the hold buffers' own SLVT layouts opened and the
footprint held, 36 swaps kept every cell and changed only its threshold
voltage, and still 70 nets lost their wires. In this OpenROAD a swap drops
the detailed wires of the cell's nets. Routing those nets again in the same
session was tried twice, from an incremental global route and from a full
one, and both times the detailed router reported about 490,000 markers at
30% of its first pass (489,041 and 493,274), so both trials were stopped. A
trial of buffers in the same stage for the slew and hold misses (16 buffers
on the 8 nets behind the 114 slew misses, and one hold buffer) met the same
router.

The ECO stage now finds the swaps and reports them with the timing they
would give (+15.7 ps at SS on R7, with 36 swaps), and passes the routed
database on unchanged; ``make check-eco`` fails while any swap is left.
Slew and hold misses are counted there and left to the next placement and
routing. A routed-database ECO that keeps the wires of unchanged nets, for
example from a DEF with the swapped masters written in, is open.

3 Slice on the committed grid (R8)
==================================

R8 took the slice with M2 rails and M5 pairs every 2.7 um through placement,
clock tree and global route, with no overflow (M3 the fullest layer at
61.6%). The flow's repaired timing at global route was -3.2 ps at SS and
-6.8 ps of hold at FF. Detailed routing converged far more slowly than R7's:
12,616 markers after the first pass, 2,594 after the second and 90 after the
fourth. The stage reached its two-hour time-out with the 90 markers left, and no
database was written. The time-out is now four hours. A second start was
stopped by hand in its second pass, to give the cores to the top's route,
so the committed grid has no routed slice yet.

4 Top on the first routed slice (R9)
====================================

R9 built the top from its synthesized netlist on R7's views (abstract, SS,
FF and TT Liberty), with M2 rails under its own rows and its M9 pairs still
every 21.6 um. The trunk of each clock runs from the spine's centre, and the
top's own branch was balanced to the slices' insertion delay read from the
views.

::

    clk        1 balance buffers, slices 407.6 ps, spine 403.4 ps at SS (gap 4.2 ps)
    ring_clk   3 balance buffers, slices 292.0 ps, spine 295.2 ps at SS (gap -3.3 ps)

Global routing had no overflow on any layer (M3 the fullest at 35.8%), and
the flow's repaired timing there was +11.2 ps of setup at SS and +10.0 ps of
hold at FF. The top's own cells fill 47.7% of the core outside the slices
and the channels between stacked slices are 3.510 um
(``scripts/check_floorplan.tcl``). Detailed routing went from 7,760 markers
after the first pass to 799, 326, 16 and 3, and to none in its stubborn-tile
passes, in about three hours on six threads beside other runs. The ECO
stage found no setup swap to make, and it ran as a report beside fill,
since it passes the routed database on unchanged. The flow's timing of the
final database is listed below (``6_timing.txt``).

::

    ss   setup  worst      27.5 ps   total         0.0 ps
    ss   hold   worst      12.0 ps   total         0.0 ps
    ff   setup  worst     394.6 ps   total         0.0 ps
    ff   hold   worst      -6.4 ps   total      -139.3 ps

Hold at FF, met by 10.0 ps at global route, missed by up to 6.4 ps on the
routed wires, and the ECO stage cannot add hold buffers yet. The top's own
clock reached its registers with 146.4 ps of skew at SS, and 3 of 6,692
clock pins came out over 60 ps of slew (worst 61.0 ps).

The top's sign-off was made in two runs on R9, from the sources of
f433ea1 (``runs/signoff_trout_top.txt``), so that the checks that need only
the sources ran while the top was still being routed. Together they ran
every check. Twenty-one passed, among them bench, coverage, mutants,
equivalence, crossings, routing, LVS, power (218.4 mW at TT), clocks and
constraints. The misses are listed below.

===========  ================================================================
Check        Result
===========  ================================================================
ir           VDD 4.68%, VSS 6.57% against the top's 2.5%
slack        hold/func/FF -0.5 ps, ``scan_in[0]`` to ``u_slice2/scan_in[0]``
electrical   4 pins over the 320 ps slew limit at SS, worst 387 ps on a
             scan input of a link buffer register
drc          8 of V1.M1.EN.1 and 42 of V1.S.3, in 118 of 588 windows
rtl          ``ring_out_ready`` differs, through three unnamed registers
gatesim      every run failed: ``ring_out_valid is high while the ring
             domain is in reset`` at time 0
levels       the slice's own run is not a pass
goals        no completions figure in the second run, which ran no bench
===========  ================================================================

The VSS drop is worst where the VSS pads at x = 83.48 um fed no strap: with
M9 pairs every 21.6 um such a pad covered no VSS strap. The M9 pitch is now
10.8 um, so that both rails lie under every pad. The V1 markers are those
of the slice (V1.S.3 inside the slices' R7 layout) and of the clock gates'
pins. Synthesis had extracted and recoded the state machines of the ring
root and the top's register block, which the RTL comparison cannot match.
The gate simulation failed because the bench judged ``ring_out_valid``
from the first ring cycle after time 0, before the synchronous reset had
reached the register, which random starting values expose. The bench now
counts both resets as falling at time 0, and ``--only gatesim`` on R9 then
passed all 14 runs. The completions goal read 2.0 in the first run.

The per-rail sum over both levels (``make check-ir-sum``) is 6.47% on VDD
and 8.20% on VSS, against 3%.

5 Flat timing (R9 with R7)
==========================

``make flat-timing`` read the routed top of R9 and the routed slice of R7
in all four places, each copy with its SPEF under its instance path
(``runs/flat_timing_r9.txt``). In ``func`` setup met at SS by 20.8 ps, inside
a slice, and hold missed at FF by up to 12.1 ps on 454 endpoints, on paths
from the top into the slices such as ``u_slice3/read_addr[18]_reg/D``. The
slices' clock now reaches their registers 35 ps after the top's own, against
the 30 ps that the clock margin allows. The top's branch had been balanced
to within 4.2 ps at its clock-tree stage, where clock wires are estimated,
and the top's own mean arrival fell from 403.5 ps to 372.0 ps at SS once
the wires were extracted, while the slices' views kept their arrivals.
``shift`` is not timed flat: OpenSTA cuts the rising edge through every clock
gate whose ``SE`` is held at 1, so 15,411 endpoints stay unconstrained and
the check fails.

6 Scan shift
============

The scan shift simulation pushed a pattern through every chain of the
routed netlists: the slice of R7 alone (8 chains, 845 to 239 flops), and the
top of R9 flat with R7's netlist in all four slice places
(``runs/scan_shift_r9.txt``), where each of the top's chains runs through
the four slices' chains of its number in ring order and then through the
top's own flops. All chains passed.
