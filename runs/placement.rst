.. -----------------------------------------------------------------------------
.. placement.rst : record of the placement runs
.. -----------------------------------------------------------------------------

==================
Placement Runs
==================

1 First slice placement
=======================

R3 placed the eight-class slice on the trial core of 79.272 um x 127.170 um.
It missed setup at SS by 71.2 ps, on the ring input path.

::

    Startpoint: ring_in_data[9] (input port clocked by ring_clk)
    Endpoint: ring_out_data[12]_reg
                             -71.2   slack (VIOLATED)

The ring node decodes the header between ``ring_in_*`` and its register, to
keep one cycle per hop, and the budget had given the slice only 250 ps of that
path. The budget was moved to 750 ps inside the slice, which still leaves the
top 3,905 ps for each hop between slices (specification section 9). R3 also
showed the slice at 71.4% utilization, which led to the class count of
``sizing.rst``.

2 Six-class slice and the top
=============================

R4 placed the six-class slice with the new budget. The worst path is the
saturating read byte count of ``class_count``, at -0.6 ps, inside the 5% of
the period that the trial allows (-62 ps). The resizer had built the
``scan_en`` net (about 7,200 loads) as a chain of buffers some 30 deep, which
the flow replaced by a three-level tree (``flow/fanout_tree.tcl``). R6 then
took the enable's port share out of the flow's constraints, since the enable
switches only in shift, whose 10 ns period leaves its tree 3 ns. The sign-off
modes keep the share.

R5 placed the top with the abstract and the SS and FF views of R4's placed
slice, and met setup at SS with 130.9 ps to spare. Its worst path runs from
the trace count to the merge's trace write register.

The figures of the three runs are listed below.

=====  =========  ========  =========  ============  ==========
Run    WNS (ps)   TNS (ps)  FF hold    Cells placed  SLVT share
=====  =========  ========  =========  ============  ==========
R4     -0.6       -1.4      -7.6 ps    28,181        0.4%
R5     +130.9     0.0       -5.3 ps    20,896        0.0%
R6     -0.2       -0.2      -8.0 ps    28,181        0.4%
=====  =========  ========  =========  ============  ==========

3 Open after placement
======================

The slice fills 63.4% of the trial core against the target of 54%. The plan
recomputes the outline from the routed area of the first full pass, so the
miss is listed in ``signoff/pending``. Hold at FF misses by up to 8 ps at the
SRAM inputs before the clock tree, which placement does not repair. The
slice views that the top used are written from the placed slice, so the top's
figures are estimates until the routed slice's views replace them.
