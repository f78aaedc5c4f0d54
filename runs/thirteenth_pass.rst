=======================================================================
Thirteenth pass: the root's host framing, the seventh ``make signoff``
=======================================================================

This record holds the mend of the ring root's host framing (4c3dedf) and
the seventh ``make signoff``, which rebuilt both levels on a new machine
with the mended root: the slice R28, the top R29 and the late-change ECO
L14.

1 The root's host framing
=========================

The root's state COLLECT went to DISPATCH on the first ring cycle without a
host flit and counted idle cycles as flits. A host packet with a gap of two
or more cycles was therefore answered ``ERROR`` during the gap,
``ring_out_ready`` rose again, and the flits after the gap were taken as a
new packet. The root also took the host packet length from the ring's
framing, which gives opcodes 0 and 5 to 15 no flit after the header and
RESPONSE two, where specification 7.5 gives two flits for every opcode but
WRITE.

The root now counts only cycles with a host flit, leaves COLLECT with the
packet's last flit however long its gaps, and still answers a packet with a
gap ``ERROR``. The lengths are those of specification 7.5. The checks that
were run are listed below.

==========================================  ======================  ======================
Check                                       Root before 4c3dedf     Root at 4c3dedf
==========================================  ======================  ======================
top bench ``+test=framing`` (da78d80)       fails, seeds 1 to 3     passes, seeds 1 to 40
ring unit bench, gaps of 1 to 12 cycles     fails, 8 of 8 runs      passes, 8 of 8 runs
top bench, the other seven runs             --                      pass
top ``lock,design,bench,coverage,mutants``  --                      pass, 4 survivors
slice synthesized netlist                   --                      unchanged, byte for byte
==========================================  ======================  ======================

The first miss of the framing run on the old root is a READ with an
8-cycle gap after its header, answered in ring cycle 699, four cycles
before its last flit. With the gapped sweep left out, its look-alike WRITEs
alone made the old root read and clear counter 5 of slices 0 and 1. The
two-flit packets of opcodes 0, 4 and 5 without a gap pass on the old root
too, since its framing cannot be seen at the pins without a gap. The top's
mutant run (``signoff run signoff/trout_top.toml --only
lock,design,bench,coverage,mutants -j 2``, 1,666 s for the mutants) left
the same four survivors as before, one of them the root's marker timing.

2 The seventh ``make signoff``
==============================

``make signoff`` ran in a clone of main (da78d80 from the top's build on),
with ``build/`` an empty folder outside the checkout, in 19,726 s after a
restart that changed only the thread counts (the slice's own build, 6,242 s
at 14 threads, was kept). Every part passed except ``make check-lib-arcs``.

- Slice R28: equal to R26 (same figures), **SIGNOFF PASS**, 27 checks
  (``signoff_trout_slice_r28.txt``).
- Top R29 with the mended root, on R28's views: **SIGNOFF PASS**, 28 checks,
  setup +76.8 ps, hold +5.2 ps, IR sum 1.60% and 1.55%
  (``signoff_trout_top_r29.txt``). Flat timing of R29 with R28 passes
  (``flat_timing_r29_l14.txt``).
- ECO L14 on R28 (flow/late_eco.tcl at 1a0bdeb, 6 threads): routed to 0
  markers in 237.2 min, -54.5 ps at SS under the flow's SDC
  (``eco_l14.txt``). Its sign-off ended **SIGNOFF PASS**, 28 checks, and
  the top's sign-off on it ended **SIGNOFF PASS**. Flat timing with L14
  passes (func SS setup +17.8 ps, FF hold +0.6 ps). Its utilization is
  54.4% against 54.0% (open), and ``make check-lib-arcs`` fails: 2,610
  of 2,736 arcs at SS and 2,343 at FF moved over 0.5 ps, up to 20.86 ps on
  ``bus_in*`` at SS (budget 390 ps).
