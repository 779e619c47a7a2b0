=====================================================
views-01: minimum period of the timing views
=====================================================

The integration notes of release 1.0 recorded that an SS view written with
``scan_en`` held gave ``clk`` a minimum period of 1,016.0 ps against 990.0 ps
with it released, on the database of run vt-01, and that the cause was not
found. Holding a pin at a constant only removes paths, so the view writer
had to be timing something else. This run found the cause on the recovered
database of release 1.0 (run release-01), mended how the views are written,
and repeated the measurement on the recovered database of release 1.1.

1. Reproduction on release 1.0
==============================

The SS view was written again from the release-01 database and parasitics,
in one layout-tool session each, as ``make handoff`` writes it. The view
written with the shipped constraints equalled the shipped ``otdr_ss.lib``
byte for byte. The minimum periods of the variants are listed below.

=============================================  ============  ===============
Constraints of the session                     ``clk`` (ps)  ``ring_clk`` (ps)
=============================================  ============  ===============
shipped (``scan_en`` released, no drivers)     968.20        747.66
``scan_en`` held at 0                          987.29        747.66
whole functional file (held, with drivers)     987.29        747.66
released, with drivers                         968.20        747.66
released, joint switching off                  967.76        747.66
held, joint switching off                      967.76        747.66
=============================================  ============  ===============

OpenSTA, on the final netlist and the same SPEF, gave 967.72 ps for ``clk``
with ``scan_en`` held or released, which equals 1 ns less sign-off's
+32.28 ps of setup slack at SS. The database of vt-01 was not kept, so its
figures were not reproduced. The gap seen here (19.1 ps) has the same sign.

2. Cause
========

Held, the binding path runs from ``coef_cos[3]`` to ``prod_re_cos[27]`` in
the twiddle stage 6 of the FFT, at +12.71 ps. Released, the same path has
+37.56 ps. Its clock lines (launch 396.99 ps, capture 343.31 ps, CRPR
44.57 ps, setup 30.19 ps) and every clock arrival of the view are the same
in both sessions, so neither the case analysis through the clock gates nor
the arcs of the scan flops changes anything. Two gate delays differ, and
they add up to the whole 24.85 ps:

::

   released  62.75  580.12 v u_fft._17263_/Y (AO33x2_ASAP7_75t_SL)   held  77.40  594.77
   released  62.52  673.98 ^ u_fft._19711_/Y (OA222x2_ASAP7_75t_R)   held  72.04  698.58

``report_dcalc`` at AO33x2 ``_17263_`` gave the layout tool's delay for inputs
that switch together as 0.153 ps released and 14.105 ps held, and 8.9 ps more
at OA222x2 ``_19711_``. The layout tool models the inputs of a gate that
carry one signal as switching together, and sign-off's timer has no such
model. The flops ``coef_cos[1]`` to ``coef_cos[4]`` share one D net and one
clock. With their scan enables held at 0 the tool takes them for one
signal, so all six inputs of ``_17263_`` switch together. Released, scan can
load them apart. Holding the enable of ``coef_cos[3]`` alone changed
nothing, and holding it on ``coef_cos[1]`` to ``coef_cos[3]`` gave the full
penalty. The penalised edge cannot occur, because the AO33's output is 0
whenever the three flops agree.

3. Fix
======

The view sessions now turn the model off (tools/view_timing.tcl, sourced by
flow/handoff.tcl through flow/handoff.mk). The views then give sign-off's
minimum period whether ``scan_en`` is held or not, and a held view differs
from a released one only by the ``scan_en`` arcs. On the release 1.0
database only the ``res_ready`` setup and hold arcs and the period figures
moved, as listed below.

==========  ===========================  ==================================
Corner      ``clk`` before / after (ps)  Other arcs that moved
==========  ===========================  ==================================
SS          968.20 / 967.76              ``res_ready`` hold 5.8 to 7.4 ps,
                                         setup 0.4 to 0.7 ps lower
TT          696.39 / 696.35              ``res_ready`` hold up to 3.8 ps
                                         lower
FF          554.98 / 554.56              ``res_ready`` hold up to 2.5 ps
                                         lower
==========  ===========================  ==================================

The ``res_ready`` arcs had carried delay that only the layout tool's model
computed. Its hold at FF now reads +25.5 ps in the view against sign-off's
+22.8 ps, the same gap, from the clock port's driving cell, that every
other input shows.

4. Release 1.1
==============

The views of the 1.1 base were written in the same sessions from the
recovered database of run vt-02, with the model off (as ``make handoff``
writes them) and on. The shipped views are the first row of each corner,
and they equalled the views that ``make handoff`` wrote byte for byte.

======  ======================  =====================  ============  ===============
Corner  ``scan_en``             Joint-input model      ``clk`` (ps)  ``ring_clk`` (ps)
======  ======================  =====================  ============  ===============
SS      released (shipped)      off                    973.75        747.98
SS      held at 0               off                    973.75        747.98
SS      released                on                     989.21        747.98
SS      held at 0               on                     990.11        747.98
TT      released (shipped)      off                    698.14        503.21
TT      held at 0               off                    698.14        503.21
FF      released (shipped)      off                    552.10        370.93
FF      held at 0               off                    552.10        370.93
======  ======================  =====================  ============  ===============

OpenSTA on the final netlist and the SS parasitics gives ``clk`` 973.71 ps
with ``scan_en`` held or released, and sign-off's +26.29 ps of setup slack
at SS corresponds to the same 973.71 ps. The shipped SS view states
973.75 ps, 0.04 ps on the safe side. With the model off, a held view lacks
only the eight setup and hold tables of ``scan_en`` and no other figure
moves by more than 0.01 ps, at every corner. With the model on, the period
of ``clk`` read 15 to 16 ps long here whether ``scan_en`` was held or not.

The shipped views' minimum period is therefore the one that the top meets in
its functional mode, where ``scan_en`` is held at 0: 973.75 ps at SS against
the 1,000 ps of the clock. The TT and FF views were not compared with a
sign-off figure, because sign-off's worst setup at those corners ends at an
input port. No whole sign-off run was made of the views themselves.
