ECO patches
===========

The frozen v1.1 design (``rtl/``, ``tb/``, ``constraints/`` and the flow
scripts) is never edited. A later functional change lives here as patches
that ``make eco1-src`` applies, in name order, to a copy of ``rtl/``, ``tb/``,
``model/``, ``tests/cases/`` and ``design.json`` in ``build/eco1/src``.

=================  =================================================================
File               Contents
=================  =================================================================
``rtl.patch``      the LOST_LINE log (``rtl/dlt_lost_line.sv`` in the line tracker),
                   its register at 0x024 in the map control, and the file in
                   ``design.json``
``tb.patch``       the register in the scoreboard, 0x024 among the read-only
                   checks, and the lost-line test
``model.patch``    the register in the reference model and its tests
``delta.sv``       the added logic written at v1.1's patch points, for the ECO
                   layout; it instantiates the patched ``dlt_lost_line``
``delta.sdc``      the clock and port delays that it is synthesized against
=================  =================================================================

The method, the patch points and the estimate are in the specification
(Engineering change orders), and the record is ``runs/eco1_lost_line.rst``.
To make a patch, copy the v1.1 files to ``a/`` and ``b/``, edit ``b/``, and
write ``diff -ruN a/rtl b/rtl`` (and the like) here.
