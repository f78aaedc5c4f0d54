=====================================================================
Twelfth pass: split buffers at the driver, fanout leaves, the ECO L12
=====================================================================

This record holds the trials P9 and P10, which changed the late-change
ECO stage (``flow/late_eco.tcl``) at f75c096, and the ECO L12 that ``make``
then built with it. P9 and P10 ran the stage itself on the signed-off slice
R26 (the sixth ``make signoff`` at 993d862) in a clone outside the flow, at
eight threads, and stopped after its repair on the global route, before
the detailed route: their figures are of the global route's parasitics,
not routed. Setup is at SS under the flow's SDC (the clock's 35 ps and the
late change's 100 ps of uncertainty on the banks' clocks). Hold read in
these sessions is -30.6 ps at FF on present paths from ``bus_in*`` to the
bus registers, which no ECO cell touches and which the frozen slice meets
on its extracted wires; it is the global route's estimate of unchanged
nets, and the ECO's extraction settles it (P8 read the same gap).

1 Where the present nets' slew came from
========================================

After P8, the pins over the 320 ps slew limit were on four present nets.
Their slews in the frozen slice R26, on its own SPEF, and in L11, routed:

=================  ======================================  ========  ========
Net                Driver                                  R26 (ps)  L11 (ps)
=================  ======================================  ========  ========
``_12829_``        ``_29679_`` AO21x1                      99.8      358.5
``_13173_``        ``_30054_`` NAND2x1 (fanout tree root)  103.3     367.7
``_00030_``        ``u_hist_rdlat.slot_half_reg`` QN        117.0     365.8
``_14884_``        fanout tree root                        286.2     340.4
=================  ======================================  ========  ========

(each net's worst pin in L11's sign-off report, and the same pin in R26,
read with a 50 ps limit set in the session so that every pin was listed). In L11, ``_12829_`` lost one load to
the replaced cone and took one split buffer, and its wire capacitance rose
from 5.2 fF to 23.7 fF for pins that span the same 24.6 um. The global
route of P9 took ``_13173_`` from its driver at (54, 107) um east on M6 to
66 um, north on M3 to 145 um and back to a load at (59, 121) um: a present
net that the edits touched is routed again after the new cells' nets have
taken the tracks above the banks, and goes round them. Section 1 of
``eleventh_pass.rst`` found no such detour for the new many-pin nets; for
these present nets there is one.

2 Trials
========

- P9: split buffers start at the present driver's output pin instead of
  the mean of their loads, and a present net also splits for a single new
  input that starts more than 10 um from the driver: 1,650 inputs behind
  420 buffers (L11: 1,366 behind 182; 238 split for distance alone). The
  global route read -67.1 ps before its repair and +5.0 ps after (L11's
  placed database with P8's repair: -247.0 and -2.5 ps). 19 pins on the
  four present nets above still read up to 396.1 ps.
- P10: as P9, and a new input that reads the root of a frozen fanout tree
  reads the output of that tree's buffer nearest to its cell's other
  present drivers instead (315 inputs); the repair's added cells are
  legalized with fill cleared at 2, 4 and then 8 um (P10's first run
  stopped on DPL-0036 with 2 um, 3 of 6 buffers unplaced); and the
  combinational driver of a present net still over 290 ps takes the next
  larger drive at its own origin where fill alone lies to its right. It
  read -128.1 ps before the repair (one fanout buffer more on the moved
  inputs' paths) and +16.6 ps after, with 36 new cells resized and 6
  added, two present drivers sized (``_29679_`` and ``_29929_``, AO21x1 to
  AO21x2) and no pin over the slew limit, all on the global route. Its
  new inputs sit behind 412 split buffers (216 for distance alone).

Both trials put the new cells in place with 48,000 to 49,000 fill cells
removed, and their legalization needed 8 um of cleared fill (L11: 1 um).
The committed stage is P10's.

3 The ECO L12
=============

L12 ran ``make late-eco`` (``ECO_THREADS=8``) in a clone of main at f6dfab6,
on the sixth run's build (R26 and its patched netlist), from 16:30 UTC,
through a shell driver outside the repository that calls the late lane's
make targets in the order of ``make signoff``; ``make release`` of the frozen configurations ran beside it from
16:37 to 17:58 at six cores, and both ended in SIGNOFF PASS
(``release_frozen_r26_r27.txt``). Its stage log excerpt is ``eco_stage_l12.txt``.

- The stage repeated P10 exactly up to its detailed route: 315 inputs on
  fanout leaves, 1,623 inputs behind 412 split buffers, 48,262 fill cells
  removed, -128.1 ps before and +16.6 ps after the repair on the global
  route at SS under the flow's SDC, two AO21x1 drivers sized to AO21x2,
  no present net over 290 ps.
- Its detailed route over the whole slice reached 0 violations after 14
  passes (9,564 after the first, 23 in the two before the last) and ended
  165.4 minutes into the stage (L11: 0 after 13 passes, 112.7 minutes,
  with nothing beside it).
- The stage then stopped on DPL-0033 after placing 46,863 fill cells: the
  two sized drivers overlapped two of the new fill cells. The legalizer
  keeps the cells that it read at its last call, which came before the
  sizing, so ``filler_placement`` filled the sites that the wider cells
  now cover. No database was written after the route, so L12 left no
  routed database, no extraction and no sign-off figure, and the late
  lane's later parts did not run (``late_eco FAIL 9950`` s).

The stage now (i) runs a legalization that may move nothing, with the
present cells locked, after sizing present drivers, so that the legalizer
reads the sized cells again, and checks the placement there, before the
route, and (ii) writes ``eco_routed.odb`` right after the detailed route.
A session on R26 that legalized once, sized ``_29679_`` to AO21x2 at its
origin and placed fill reproduced the overlap (DPL-0033); with the added
legalization the fill went round it and the check passed. Trial P11 ran
the changed stage up to its global route and placed and checked fill
there; the check passed, and there was no slew or capacitance violator on the
global route (excerpt ``eco_global_repair_p11.txt``; its placed database,
before the trial's fill, is ``placed_trout_slice_eco_p11.png``: the new
cells in the banks' middle rows, white where fill was taken out around
them and not yet put back).

4 The ECO L13
=============

L13 ran ``make late-eco`` with the mended stage (1a0bdeb) on R26 in the same
clone, at 14 threads, from 19:27 UTC. Up to its route it repeated L12
exactly (+16.6 ps at SS on the global route, the same two drivers sized),
and the placement check after the sizing passed. Its route stood at 903
violations after four passes at 20:44 (L12: 942), at about 16 to 20
minutes a pass, and was ended unfinished at 20:44 so that this pass's
work could land; it has no routed database or figure either. A route of
the whole slice after this ECO takes about two to three hours on this
machine, so the stage's next run needs a session of its own with the
sign-off runs after it.

A local ``.ci/run`` on a clean clone of 61dbe2a, with an empty HOME and
``CI_CORES=8`` beside L13's route, passed 17 of 17 steps in 1,690 s.
