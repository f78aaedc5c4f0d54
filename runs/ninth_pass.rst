.. -----------------------------------------------------------------------------
.. ninth_pass.rst : the late ECO's filler stall, slice trials, fifth make signoff
.. -----------------------------------------------------------------------------

=====================================================================
Late ECO Filler Stall, Slice Utilization Trials, Fifth Make Signoff
=====================================================================

This record covers the cause of the filler stall that stopped the late
change's ECO L7 (``eighth_pass.rst``, section 3) and its fix (21e8e69),
the ECO run L8 with that fix on the same frozen slice R21 and the slice
build R23, which both ended with their machine, trials at global route
towards the slice's utilization (U1 to U3, whose result is 98508cf), and
the fifth ``make signoff``, from a clean clone of 98508cf (section 4).
L8 ran stage by stage in the clone of the fourth ``make signoff``
(6830594, pulled to 21e8e69), on that run's R21 and R22 databases, views
and reports, not in a ``make signoff`` of its own.

1 Cause of the filler stall
===========================

``flow/late_eco.tcl`` was copied to a scratch script that writes the
database after each of its steps and stops after the global route; each
database was then read in a session of its own and given
``filler_placement -prefix ECO_FILLER_`` with the stage's six filler
masters (scratch scripts, ``openroad -no_init``, not committed). Where the
database had no gaps yet or still carried the dont-touch marks of the
sizing step, every sixth filler was destroyed (and the marks cleared)
first; the later databases were filled as they were:

=====================================================  =========================
Database written after                                 ``filler_placement``
=====================================================  =========================
the netlist edits                                      31,909 placed in 1.2 s
the removal of cells left without loads                34,999 placed in 1.1 s
legalization of the new cells (fill cleared)           56,946 placed in 0.9 s
setup repair of the new cells                          56,946 placed in 0.9 s
clearing of the dont-touch marks                       30,367 placed in 0.7 s
the second legalization                                30,366 placed in 0.8 s
release of the locked cells                            no end within 100 s
the stage's ``eco_placed.odb``, after global route     no end within 300 s
=====================================================  =========================

The stage locked every placed cell before it cleared fill around the new
cells, and kept the locked cells as a list of handles. The fill cells that
it then destroyed stayed in that list, and the release loop set the
placement status of each of them through its stale handle: 31,956 writes
into freed slots of the instance table. The table's free list was then
broken, new instances took slots that were still in use, and
``dbInst::create``'s name check walked a looped hash chain (the stack
samples of L7 and of these runs: ``dbHashTable<_dbInst>::hasMember``, with
the memory flat). The database written that way keeps the fault, so the
stall came back in a fresh session.

The stage now keeps the locked cells by name and releases only those that
still exist. The same scratch script with that change wrote its database
after the release, and ``filler_placement`` placed 30,366 fillers in it in
0.7 s. A DEF written from the faulty ``eco_placed.odb`` and read into a
new database filled in 1.1 s as well, since the DEF reader builds a new
table. The frozen flow's routed ECO rounds (``flow/eco_buffers.tcl``) keep
their cells by name already.

The same commit lists the pin of L7's DRT-1231 stop in
``flow/late_eco_access_pins.txt``; the stage frees its net's wires from its
first run, so the first 82-minute run of L7, which only found that pin, is
not repeated on R21. The file is an input of the stage's content hash.

2 ECO L8 and slice R23, ended with their machine
=================================================

L8 ran the late-change stage with that fix (21e8e69) on R21 at 6 threads,
from 18:41:54 UTC, in the clone of the fourth ``make signoff``. Its log
read, before the run ended: the line ``ECO: 1 nets of an earlier run's
DRT-1231 pins lose their wires too`` (the listed pin's net), placement of
the new cells done 2.8 minutes into the stage and global route 3.5
minutes in, and the detailed route's first pass at 90% with 6,406
markers at about 19:20. R23, a build of the slice at 98508cf
(``make slice-gds slice-views FLOW_THREADS=5``, its own clone), started
at about 19:13. Both runs ended when their machine was shut down, before
either wrote a routed database, and their build folders went with it, so
neither gives a figure beyond those lines, and L8 neither shows nor
refutes that the fix ends the stall in the stage itself (the scratch
runs of section 1 show it on the stage's own steps).

3 Slice trials towards the utilization
======================================

R21's routed utilization is 54.7% against the 54.0% that the floorplan
check holds (``signoff/pending``). Its netlist's cell area by instance
prefix (``6_final.v`` against the kit's LEF sizes) put 221.0 um2 in 1,263
``fanout_*`` buffers, all BUFx8: the flow's own trees for nets over 48
loads (``flow/fanout_tree.tcl``) give each group of 16 loads a BUFx8, and
no later repair sizes them down. The core needs 92 um2 less cell area for
54.0%. Three trials ran the slice's placement, clock tree and global route
(``flow/place.tcl``, ``flow/slice_cts.tcl``, ``flow/groute.tcl``, 4
threads) from R21's global placement, with only the trees' buffer changed:

=====  ===========================  ========  ========  ========  =====================  =========
Trial  Trees' buffer                Placed    Tree      Global    Slack at global route  Slew
                                                        route     (setup SS, hold SS/FF)  misses
=====  ===========================  ========  ========  ========  =====================  =========
R21    BUFx8                        51.2%     54.3%     54.7%     +5.1, +22.1/+3.5 ps    0
U1     BUFx4                        50.4%     53.4%     53.8%     +2.4, +3.1/-14.2 ps    4
U2     BUFx3                        50.3%     53.3%     53.7%     +4.3, +21.4/+0.7 ps    20
U3     BUFx3, BUFx8 on macro loads  50.3%     53.3%     53.7%     +4.5, +22.0/+4.5 ps    0
=====  ===========================  ========  ========  ========  =====================  =========

In U1 and U2 every slew miss is on one tree, ``_23268_``: a tie cell's
output to 384 write-mask pins of several SRAMs, whose groups of 16 take
pins on two macros' edges, far apart (up to 456 ps against 320 ps with
BUFx3). U3 gives the trees of nets with a macro load BUFx8 (one net of
101) and every other tree BUFx3; it reads 53.7% with the slack of R21 and
no slew miss, and its global route has no overflow (307,883 um of wire
against R21's 309,633). The change is in 98508cf. The routed ECO stage of
R21 added no area after global route (5,228.1 um2 at both), so 53.7% is
the expected routed figure; the slice is built with it in R24 (section 4).
