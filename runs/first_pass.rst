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

The whole sign-off run of R7 failed four checks, listed below with the
command's own lines.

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

The other checks passed, among them bench, coverage (100% of lines),
mutants (28 of 30 and 18 of 20), gatesim, equivalence, the RTL proof,
structure, crossings, routing, LVS, clocks and constraints. The slice's
power on the workload was 51.2 mW at TT.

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

@@R7_SIGNOFF@@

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
