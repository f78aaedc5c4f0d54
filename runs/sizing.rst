.. -----------------------------------------------------------------------------
.. sizing.rst : record of the class count choice
.. -----------------------------------------------------------------------------

=====================
Sizing by Class Count
=====================

The requirements estimate 26,000 cells per slice and let the class count move
between 6 and 12. The slice was synthesized by ``make slice-synth`` at the
plan's 8 classes (R1) and again at 6 (R2), with the same RTL otherwise.

The synthesis reports gave the figures below.

=======  =======  ========  ======  ==========
Run      Classes  Cells     Flops   Scan flops
=======  =======  ========  ======  ==========
R1       8        29,907    7,139   7,125
R2       6        25,651    6,164   6,150
=======  =======  ========  ======  ==========

About 500 cells go with each class: its filter registers and compares, its
window and sample counters and its summary snapshot. Six classes come nearest
the estimate, so ``NUM_CLASSES`` is 6 and each histogram has 42 bins per
class. Seven classes would land about 1,800 cells above the estimate. A later
synthesis of the same six-class RTL in the flow gave 25,533 cells, after the
RTL's timing fixes.

The top's own logic came to 17,773 cells at synthesis (R5), against an
estimate of 14,000. Most of the excess is the eight 8-entry link buffers of
64-bit beats (4,096 flip-flops), which the registered ``ready`` at both ends
of each link requires.
