.. -----------------------------------------------------------------------------
.. tenth_pass.rst : the late ECO's setup miss, its split buffers, sixth make signoff
.. -----------------------------------------------------------------------------

=====================================================================
Late ECO Setup Miss, Split Buffers, Sixth Make Signoff
=====================================================================

This record covers the cause of the setup miss of the late change's ECO
L9 (``ninth_pass.rst``, section 4.3), the parasitics trial P1 on the
frozen slice R24, the change to the ECO stage that followed (3f7e417),
the ECO run L10 with it on R24, which ended with its machine, and the
sixth ``make signoff``, from a clean clone of main at 993d862 (section 4).

1 Cause of L9's setup miss
==========================

L9's worst path at SS (-250.4 ps under the flow's SDC, on its own
extraction) starts at ``u_hist_bw.slot_half_reg``. Its ``QN`` net,
``_00039_``, is the root of that signal's buffer tree in the frozen slice,
with four loads. The stage's cone compare connects each new input to the
present net of the signal that it reads, so that net took 39 new inputs
beside its four present ones; extracted, it carried 47.3 fF, its slew
reached 593 ps and its driver's delay 301 ps. The net ``_11932_`` took 44
new inputs beside 8 present ones. The stage's repair could size only the
new cells: every present cell and net was dont-touch, so neither the
present driver nor the net could be resized or buffered, and the new
inputs had no buffer of their own.

The stage's log of L9 read the estimated setup slack of the new cells'
paths, under the flow's SDC with placement parasitics, as -79.8 ps before
its repair and +6.2 ps after it, against -250.4 ps once routed and
extracted.

2 Trial P1: the placement estimate on the frozen slice
======================================================

P1 read R24's routed database, as the fifth ``make signoff`` left it, in
an OpenROAD session of its own (scratch script, not committed), timed it
at SS under the flow's SDC with R24's SPEF, then ran
``estimate_parasitics -placement`` (the stage's estimate) and timed it
again:

========================  ==================  =====================
Parasitics                ``_00039_``         Worst setup at SS
========================  ==================  =====================
R24's SPEF                9.45 fF             +15.2 ps
placement estimate        8.51 fF             +9.7 ps
========================  ==================  =====================

On the frozen slice, where no net carries more loads than its tree gives
it, the estimate replaces the SPEF's parasitics and reads the worst path
within 6 ps of the extraction. The gap of L9 (+6.2 ps estimated against
-250.4 ps routed) therefore came with the new loads on present nets, not
with the estimate on the frozen wiring. That reading rests on P1 and L9's
figures only; no ECO database was timed both ways.

3 The change to the ECO stage (3f7e417) and run L10
===================================================

The stage (``flow/late_eco.tcl``) now records each new input that the
edits put on a present net. After the removal of cells left without
loads, every present net that takes three or more of them drives one new
buffer, ``eco_cell_split_N`` (BUFx4_ASAP7_75t_L before sizing), on a new
net ``eco_net_split_N``, and those inputs move to the buffer's output. The
present driver sees one input more than in the frozen slice, and the
present loads keep their net. Repair then times the new cells with
placement parasitics: ``repair_design`` with 20% slew and load margins on
the new nets, and ``repair_timing -setup`` with a 30 ps setup margin for
the gap between the estimate and the routed wires, allowed to size the
new cells and to buffer the new nets, with every present cell and net
still dont-touch. The report counts the split buffers, the inputs behind
them and the cells that repair added. The pin of L9's DRT-1231 stop,
``u_ring_node.send_flits\[40\]_reg/SI``, is listed in
``flow/late_eco_access_pins.txt``, so the stage frees its net's wires
from its first run.

L10 ran ``make late-eco ECO_THREADS=14`` with that change on R24, in the
clone of the fifth ``make signoff`` pulled to 3f7e417, from 01:32:50 UTC.
Its log read, before the run ended:

- netlist edits: 1,394 new cells, 59 spares taken, 752 cells removed;
- 1,366 new inputs of 182 present nets moved behind split buffers;
- ``repair_design`` added no cell; ``repair_timing`` found 120 endpoints
  under its margin and took the estimated worst setup slack from
  -51.2 ps to +9.7 ps, with 18 cells resized. The worst path after it ends
  at the frozen register ``read_addr[43]_reg/D``, which the ECO does not
  touch; +9.7 ps is the figure that P1 read for the frozen slice;
- legalization of the new cells done 3.8 minutes into the stage, 33,388
  fill cells removed;
- the detailed route's first pass at 40% with 2,445 markers at 01:48.

The machine was then shut down, and the clone and its build folder went
with it. L10 gives no routed or extracted figure, so it neither shows nor
refutes that the split buffers close the ECO's setup; the sixth
``make signoff`` (section 4) runs the same stage from a clean clone.
