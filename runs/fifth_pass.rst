.. -----------------------------------------------------------------------------
.. fifth_pass.rst : record of the first make signoff from a clean checkout
.. -----------------------------------------------------------------------------

=====================================
Make Signoff from a Clean Checkout
=====================================

R16 (slice) and R17 (top) are the first databases that ``make signoff``
built from a clean clone of main, with ``build/`` a link to a new, empty
build folder outside the checkout. Nothing was copied in from earlier runs.
The run did not end in one piece: R17 stopped in its clock-tree stage.
The run started at 2ad69ce. A first run at 1afe6c1 (S1) was stopped by
hand after 85 minutes, in the slice's detailed route, once the held ECO
route below had been tried: with the plain ECO route of 1afe6c1 the whole
run was estimated at about 6.7 hours.

1 ECO route with held nets
==========================

A plain ``detailed_route`` on a routed block sweeps the whole die in every
pass. On R12 the ECO stage's round of 49 nets took 49 minutes at 14
threads, of which the first pass over the die took 18 (``runs/fourth_pass.rst``).
At 2ad69ce, which this run built, ``flow/held_route.tcl`` routed an ECO's
nets with every other net held:

1. Each untouched signal net's wire is set aside and its shapes are put in
   as special wires, which the router keeps as they are.
2. Nets with M1 or M2 shapes over a new, resized or moved cell are freed
   and routed again, since a held shape there could block a new pin.
3. The router's access points of the earlier route are removed. With held
   nets and those access points in the database, the router crashed after
   its last iteration, in ``dbITerm::setAccessPoint`` (signal 11). A
   one-net test on R12's database crashed with them and passed without
   them.
4. The held nets that a pass's markers name are freed and routed in the
   next pass. If markers remain after the last pass, every net is
   released and the plain route runs on the whole block.

Trial E4 ran the ECO stage's first round on R12's swapped database at 4
threads, beside the S1 run:

=======================  ===========================  ===========================
Figure                   Plain route (R14, 14 thr.)   Held route (E4, 4 thr.)
=======================  ===========================  ===========================
cells added              28                           39
nets routed              49                           70 and 83 freed
router passes            5 iterations, 0 markers      6 iterations, 0 markers
CPU time of the route    5:53 h                       1:35 h
FF hold after            +3.9 ps                      +3.0 ps
SS setup after           +15.1 ps                     +10.8 ps
=======================  ===========================  ===========================

Both rounds added the same 18 slew buffers on 11 nets. E4 ran with the
flow constraints that keep the clock's 8 ps of hold uncertainty on the
histogram SRAMs (9b68b60), so its hold repair took 24 endpoints where
R14's took 10, the five SRAM inputs that R14b needed a further round for
among them.

2 Slice R16
===========

The slice was built from synthesis to views in 7,375 s at 14 threads
(``build/signoff_all/times.txt``). Its stages' wall times, from the
stages' ``logs/*.time``:

==========================  =========
Stage                       Time (s)
==========================  =========
synthesis to pins           158
global placement            216
placement and repair        138
clock tree                  282
global route and repair     306
detailed route              4,108
threshold-voltage swaps     171
ECO round 1 (held route)    1,354
ECO round 2 (nothing left)  107
fill, final, GDS            163
views, three corners        366
==========================  =========

The detailed route ended with 0 markers after its stubborn-tiles pass
(14,028 markers after the first pass). The ECO stage's first round repaired
what the routed wires missed:

::

    before, on the extracted wires:
    ss   hold   worst      -1.2 ps   total        -1.5 ps
    ff   hold   worst      -8.4 ps   total       -30.0 ps
    slew and load misses    3

    after, on the new wires:
    ss   setup  worst      13.0 ps   total         0.0 ps
    ss   hold   worst      10.1 ps   total         0.0 ps
    ff   setup  worst     122.8 ps   total         0.0 ps
    ff   hold   worst       4.2 ps   total         0.0 ps
    slew and load misses    0

    cells added            50
    nets rerouted          85   (110 held nets freed, 0 more after DRT-1231)
    route              held nets
    router markers          0

Its held route reached 0 markers in one pass, after 23 router iterations
(three markers stood from the seventh to the 21st), in 16 minutes at 14
threads with the access points computed again. The second round found
nothing to repair. R16 holds 32,030 cells, 54.4% of the core, SLVT 2.3%.
Its routed layout is ``runs/final_trout_slice_r16.png``.

3 Top R17: clock tree stage failed
==================================

The top's build on R16's views stopped after 883 s in its clock-tree stage,
on the stage's own clock slew check:

::

    clock slew: 10 pins of clknet_leaf_17_clk_regs on a buffer of their own
    clock slew: 10 pins of clk_split_net_09446 on a buffer of their own
    clock slew: 10 pins of clk_split_net_19447 on a buffer of their own
    clk       ss   mean  465.4   least  395.3   most  621.2   skew  225.9 ps
    clock pin slew worst 103.5 ps at u_trace_buf.write_pointer[8]_reg/CLK, 10 of 6686 pins over 60 ps
    Error: top_cts.tcl, 399 10 clock pins over the 60 ps slew limit

The tree builder had strung one leaf, ``clknet_leaf_17_clk_regs``, 117 um
along the spine (12 registers from y = 128 to 245 um, its BUFx8 at
y = 177 um), and 10 of its pins read 64 to 73 ps before the stage's own
repair. That repair gives the pins that miss a buffer at their centre. The
10 pins lie in two groups, at y = 128 to 142 um and 211 to 245 um, whose
common centre is beside the leaf's own driver, so the new buffer drove the
same wire, missed again, and the next two rounds put two more buffers in
series before the same pins (most 621.2 ps). On R13 the same repair had
split 1 and 5 pins of two leaves, each a single group.

The repair now groups a net's pins by place (pins within 20 um, chained)
and gives each group a BUFx8 at its centre. A split net that still misses
has its buffer made larger and is not split again.

4 Sign-off of R16
=================

The slice's whole sign-off ran beside the top's build (``-j 3 --record``,
2,478 s, ``runs/signoff_trout_slice_r16.txt``) and failed two checks of
29. Setup is +14.6 ps at SS, hold +1.9 ps at FF, IR drop 0.45%, power
51.2 mW at TT, coverage 100% and 100%, mutants 28 of 30 and 19 of 20;
equivalence, LVS, gate-level simulation and the timing checks pass. The
routing check found 140 violations and the DRC deck 55:

::

    FAIL  routing      5 of 17 items passed, 1729 s
    FAIL  drc          3 of 7 items passed, 2224 s
      routing rules/Corner_Spacing/M3: 64 ... _00227_ and fanout_0_17_net5619_net at 3.555 92.813 um ...
      routing rules/Lef58EolKeepOut/M4: 15 ... _00657_ and net9435 at 13.826 66.000 um ...
      drc rule/M3.S.6: 36 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The detailed route of R16 had ended with 0 markers, and its ECO round
reported 0 markers too. The router does not judge corner spacing,
end-of-line keep-out and some spacing rules against the special wires that
stand in for held nets, so the held route left violations between the
rerouted nets and their held neighbours (``net9435`` and ``net9455`` are
nets of the round's new buffers). The ECO stage is back to the plain route
of 6483ac6 (e999a29). The late-change ECO keeps a held first pass and now
always follows it with a plain route of the whole slice. ``--record``
wrote R16's figures into the clone's ``runs/signoff.csv``; they were not
copied to main, whose figures stay those of R14b, since R16 did not pass.

A plain route of the whole slice was then tried on R16's ECO database
(C1, 7 threads, every net's guides read back). Its first pass took 18 min
53 s, about what the first pass of a plain ECO round takes, and left 408
markers, so a held pass followed by a plain one saves nothing on the
slice. C1 was stopped before it ended.

The slice lane's own checks passed on R16: ``make check-late-change``
kept 569.5 ps on E3 to E4 and 117.8 ps on the increment loop, the
six-cycle latency 5 edges, and scan shift all 8 chains
(``runs/make_signoff_2ad69ce.txt``).

5 Late change
=============

The first form of the RTL patch gated both increment enables with the
all-ones node of the incrementer's prefix tree, which put one gate and a
32-load select after the latest signal of the one-cycle loop (L1 missed
setup there by 34 to 64 ps on placement estimates). The patch now forms
each result bit from its carry and the AND of the bits above it, so a
counter at all ones writes back all ones and the increment enables stay as
frozen (569747c). Timed at SS without wires, ideal clock, the loop of each
bank keeps:

=============  ==============  ===================  ==============
Bank           Frozen netlist  Gated enables (L1)   Per-bit form
=============  ==============  ===================  ==============
rdlat          201.5 ps        6.2 ps               402.0 ps
wrlat          201.5 ps        6.2 ps               429.3 ps
bw             218.4 ps        -4.1 ps              451.9 ps
occ            218.4 ps        6.2 ps               472.6 ps
=============  ==============  ===================  ==============

Synthesis of the patched RTL gives 26,170 cells and 4,285.3 um2 (frozen
25,571 and 4,237.1 um2). The late bench passes 16 of 16 runs, coverage
100% and 100%, mutants 28 of 30 and 19 of 20, and the seven planted bugs
are caught (the two wrap cases now plant a plain increment in a half's
result). The latency bench learns the new bins from ID's VERSION, and it
passes on the patched slice's synthesized netlist (5 edges), where the
frozen bench counts 251 errors. The reset simulation of that netlist
passes.

The ECO script was tried on R14b (L2) and on R16 (L3), at 3 threads beside
the other runs: 1,394 new cells and 59 spares, 734 and 752 cells removed,
about 32,000 fill cells cleared. L3's held route went from 2,726 markers
after its first iteration to 8 after its fifth. Both trials were stopped:
L2 to start L3 on the slice that this run built, and L3 when the held
route was found to leave violations that the router does not see, so no
ECO database was written.

6 What this run leaves open
===========================

No level of this run signs off: R16 fails routing and DRC through its
held ECO route, and the top stopped in its clock-tree stage. Both causes
are fixed in later commits (e999a29 and 601fca4), checked only as far as
the stage that failed: R17's placement with the new split passes its
clock-tree stage and global route (R17b), and no slice has been routed
again with the plain ECO route since R14b. The next ``make signoff``
therefore has to run from a clean checkout again. On this run's wall
times it takes about 2 h 40 min for the slice with one plain ECO round
(50 min), about 2 h 45 min for the top with one (about 60 min) and about
35 min for the top's sign-off, close to six hours in all.

Both levels' ECO rounds exist because the detailed route reads some nets
differently from the global route: on R12's slice the bus register
``bus_out[234]_reg`` met hold by 4.9 ps at FF on the global route and
missed it by 10.7 ps on the routed wires (24.8 against 15.7 fF on its
data net), and ``bus_out[2]_reg/D`` read 214 ps of slew on the estimate and
395.6 ps routed; the top's scan input of R13 read 220 ps and 404.5 ps.
Repair with margins aimed at those nets before the detailed route would
leave the ECO rounds nothing to do, which the stage then passes through in
about two minutes.
