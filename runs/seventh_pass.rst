.. -----------------------------------------------------------------------------
.. seventh_pass.rst : third make signoff, the slice R20 and the late-change ECO
.. -----------------------------------------------------------------------------

=====================================================
Third Make Signoff, Slice R20, Late-Change ECO on R20
=====================================================

This pass started ``make signoff`` from a clean clone of main at 97688ac,
with ``build/`` a new, empty folder under ``/var/cache``. Its slice (R20)
stopped twice in the routed ECO stage's first round. Each stop was fixed
in the flow, committed, pulled into the same clone and run again there, so
that make redid only the stages whose inputs had changed. The run is
therefore not one whole ``make signoff`` from a clean checkout: section 1
gives each piece with the commit it ran at.

1 The slice R20
===============

1.1 Make signoff at 97688ac
---------------------------

The run started at 05:36:10 UTC, the slice at 14 threads. Up to the
detailed route R20 is W1 of the sixth pass (e4371de's long-net split), and
its global route read the same figures: setup +5.1 ps and hold +22.1 ps at
SS, hold +3.5 ps at FF, 32,291 cells with 635 SLVT (2.0%), 54.7%
utilization. Stage wall times from the stages' ``logs/*.time``:

==========================  =========
Stage                       R20 (s)
==========================  =========
synthesis to pins           134
global placement            184
placement and repair        113
clock tree                  196
global route and repair     323
detailed route              4,132
==========================  =========

The detailed route's passes left 14,203, 2,533, 2,034, 93, 12, 12 and then
0 markers. The ECO stage read the routed slice at setup +6.2 ps (SS) and
hold +1.9 ps (FF), with no slew or load miss; its 44 threshold-voltage
swaps took setup to +15.0 ps. Hold at +1.9 ps is under the routed ECO
round's 3 ps margin, so round 1 repaired. Its route stopped five minutes
in with DRT-1231 on ``u_class_count.read_bytes_count\[129\]_reg/SE``, a
scan-enable pin on a net that the round had not touched, and the stage's
retry freed no net: it looked the instance up without the backslashes of
the log, while the database keeps them. The part ``slice_build`` failed
after 5,945 s, and nothing else ran. Fix: 4d29f3c looks the name up as
logged, and without the backslashes as well (both ECO stages).

1.2 Slice ECO round again at 4d29f3c
------------------------------------

The same clone, pulled to 4d29f3c, ran ``make signoff`` again from
07:20:23; make redid the ECO stage from its start. Round 1 inserted 18
slew buffers on nine nets (``repair_design`` with its 10% margins and the
100 um split; none of the nets missed a limit), two hold buffers and one
delay cell. Its route met DRT-1231 on the same pin, freed that net's
wires and ran again: 591, 423, 407, 182 and 169 markers, then 169 for 60
more passes, 36 minutes. The 169 markers (98 metal spacing, 35 shorts, 30
end-of-line keep-outs and 6 others, on M1 to M4) lie beside the new slew
buffers at the west edge (x 4.6 to 11.7 um, y 40 to 95 um), between the
buffers' nets, the register file's gated clock nets and the rails. The
stage stopped on them and ``slice_build`` failed after 3,210 s. Fix:
a6112ba lets the routed ECO stage insert slew buffers only where a net
misses its slew or load limit, so that a hold-only round adds hold cells
alone.

1.3 Slice ECO round again at a6112ba
------------------------------------

The same clone, pulled to a6112ba, ran ``make slice-gds slice-views`` at
14 threads from 08:36 (the rest of ``make signoff`` was to follow by
hand). Round 1 now added no slew buffer: ``repair_timing -hold`` found one
endpoint under the 3 ps margin (``read_completion_tag[6]_reg/D``, +1.95 ps
at FF) and could not raise it, and ``mend_hold`` added one delay cell. The
route stopped on DRT-1231 on the same scan-enable pin, the stage freed its
net and routed again: 338, 320, 320, 95, 92 and 92 markers. The log shows
why the second route never ended clean: the aborted route had already
left 88 markers by 30% of its first pass, and the second route began its
first pass with those 88 and doubled them in the same regions
("Completing 10% with 88 violations", then 176 at 30%). The run was
stopped by hand after that sixth pass (09:33).

The retry of both ECO stages therefore no longer routes twice in one
session (1debb6f, b151599): on DRT-1231 the stage lists the nets of the
logged pins and stops, and make runs it again from its input, where those
nets lose their wires with the touched ones, at most three runs in all.

1.4 Slice ECO round again at 1debb6f
------------------------------------

The same clone, pulled to 1debb6f, ran ``make slice-gds slice-views`` at 14
threads from 09:36:11 to 10:40:36 (3,865 s). Round 1 (one delay cell, no
slew buffer) stopped on DRT-1231 on the same pin in its first run and
listed the pin's net; its second run took that net's wires off with the
other two touched nets and routed with 250, 232, 232, 7, 4, 4 and 0
markers (2,808 s). Round 2 found nothing to repair. Both runs' first
passes showed 88 markers at 30% of the die, so those markers come from
the route of the touched nets and not from the aborted route; what the
second route of one session added were the aborted route's wires.

The slice R20 at the end of its build (``5_2_eco_buffers_2.txt``,
``5_3_fill.txt``):

::

    ss   setup  worst      15.1 ps   total         0.0 ps
    ss   hold   worst      13.5 ps   total         0.0 ps
    ff   setup  worst     122.8 ps   total         0.0 ps
    ff   hold   worst       3.0 ps   total         0.0 ps
    slew and load misses    0
    cell area              5228.1 um2   (taps included, fill left out)
    utilization              54.7 %
    standard cells          32292
    SLVT cells                679      (2.1 %)

The routed slice R20 (``final_trout_slice_r20.png``, drawn from its
``6_final.odb`` by ``flow/layout_image.py`` at 360 pixels, the command of
``make images-final``): the six register-file macros in grey at the north
and south edges, the cells as density between them.

R20's stages up to the detailed route ran at 97688ac, its ECO stage and
everything after it at 1debb6f; the sign-off configuration and the own
checks' scripts were those of 1efb9f7, whose changes from 1debb6f touch
only a comment of ``flow/eco_buffers.tcl``.

1.5 What ran after the slice
----------------------------

The rest of ``make signoff`` was run by hand in the clone with the parts'
own commands (``lanes.sh`` beside the build folder, not committed): the
slice's sign-off and checks beside the late-change ECO. Two faults ended
that at once:

- The sign-off command of ``scripts/signoff_all.sh`` added ``--release``
  to a configuration without a pending row, beside ``--record``, and
  ``signoff`` refused the pair: "SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own". Fix: 39850ac
  (sign-off runs record only; ``make release`` runs the release bars in
  runs of their own).
- The clone had been pulled to 1efb9f7 before the lanes started, whose
  change of a comment in ``flow/eco_buffers.tcl`` changed the content hash
  of the slice's ECO stage. ``make late-eco`` and ``make check-late-change``
  both started that stage again, side by side, and one of them failed on
  the other's half-written ``5_2_eco_before.spef``. Both were stopped by
  hand within a minute; the slice's final database, parasitics, GDS and
  views (written at 10:36 to 10:40) were not touched.

The slice's sign-off then ran on R20's final files with ``--record`` and
8 jobs, and the slice's own checks were started with their scripts'
commands directly (``scripts/late_change_slack.tcl``,
``scripts/latency_sim.tcl``, ``scripts/scan_shift_sim.tcl``), not through
make. The late-change ECO, the top and everything after them did not run
in this pass.

2 The slice R20's own checks
============================

Run at 10:41 on R20's final database with the commands that the make
targets use, the scripts' summary lines:

::

    scripts/late_change_slack.tcl (mode func, SS, R20's own SPEF):
    PASS E3 to E4          550.7 ps (at least 100)  u_lat_bin_rd.scaled[7]_reg/QN to u_hist_rdlat.u_regfile.u_macro/raddr_in[4]
    PASS increment loop    117.1 ps (at least 100)  u_hist_rdlat.u_regfile.u_macro/rdata_out[3] to u_hist_rdlat.u_regfile.u_macro/wdata_in[62]

    scripts/latency_sim.tcl -view netlist (R20's routed netlist):
      read  completions at  5 edges: 391
      write completions at  5 edges: 397
      worst 5 edges, limit 6
    LATENCY PASS

    scripts/scan_shift_sim.tcl -level trout_slice -stage final:
    trout_slice scan flops 6153, as many as its chain list holds
    chains 0 to 5: 845 flops each, chain 6: 841, chain 7: 242, all PASS
    SCAN SHIFT PASS

2.1 Sign-off of R20
-------------------

``signoff run signoff/trout_slice.toml -j 8 --record`` on R20's final
files, 10:41 to 10:57 (939 s), ended in SIGNOFF PASS: 27 checks passed,
lock, frozen, antenna, rebuilt, levels, faults and record not applicable
(``runs/signoff_trout_slice_r20.txt``). Its figures went to
``runs/signoff.csv``: setup +13.6 ps and hold +3.0 ps, 26,490 timed
endpoints, cell area 5,136.9 um2, 51.371 mW at TT, IR drop 0.427% (VDD)
and 0.365% (VSS) against 0.5%, 0 routing violations, 0 DRC markers of
258 rules.

3 The hand-off recipe of the slice
==================================

Before this pass's run, ``make slice-handoff`` was run in the clone of the
second ``make signoff`` (8684467, slice R18), whose hand-off recipe equals
main's. It wrote the slice's GDS, LEF, netlist, the three Liberty views,
three SPEF copies and six stand-alone SDC files (``func`` and ``shift`` at
SS, FF and TT) in about five minutes, one timer session a file. The top's
and the ECO's hand-off recipes have not been run.

4 Open after this pass
======================

- The top was not built on R20's views, and the late-change ECO did not
  run on R20, so neither has a database, a sign-off or flat timing from
  this pass; the top of record stays R13 (not signed off) and the ECO has
  never written a database.
- ``make signoff`` has not run in one piece from a clean checkout. With
  this pass's fixes (4d29f3c, 1debb6f, b151599, 39850ac), its parts' wall
  times at 14 threads read about 1 h 50 min for the slice with one ECO
  round, then the top and the ECO side by side.
- The ECO round's first pass makes 88 markers on R20 from the route of
  three nets, whose cause is not found (section 1.4).
- ``make release`` and the top's and ECO's hand-off recipes have not run.
