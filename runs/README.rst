====
Runs
====

Each run of the flow that decided something has a record in this folder. The
table below lists every run with the stage it reached and its figures. Setup
is the worst setup slack in ps at SS (0.63 V, 100 C) with 5% OCV and 30 ps
uncertainty, and hold the worst hold slack in ps at FF with 10 ps; before
the clock tree the clocks are ideal. Figures that rest
on the SRAMs' typical-only models are estimates.

==========  ==========  ========  ========  ========  ========  =====  ==========  ================================
Run         Stage       Setup     TNS (ps)  Hold      Overflow  DRC    Area (um2)  Record
==========  ==========  ========  ========  ========  ========  =====  ==========  ================================
flow-01     placement   -18.2     -178.3    -11.6     0.099     n/a    13,157      `flow-01.rst <flow-01.rst>`_
flow-02     clock tree  0.0       0.0       5.1       0.099     n/a    13,563      `flow-02.rst <flow-02.rst>`_
flow-03     routed      +21.4     0.0       6.6       0         0      13,673      `flow-03.rst <flow-03.rst>`_
flow-04     GDS         +29.9     0.0       6.6       0         0      13,652      `flow-04.rst <flow-04.rst>`_
signoff-01  sign-off    +32.2     0.0       7.0       19        0      13,523      `signoff-01.rst <signoff-01.rst>`_
vt-01       Vt ECO      +10.3     0.0       7.0       19        0      13,523      `vt-01.rst <vt-01.rst>`_
signoff-02  sign-off    +32.2     0.0       8.5       19        0      13,531      `signoff-02.rst <signoff-02.rst>`_
signoff-02  Vt ECO      +32.4     0.0       8.5       19        0      13,531      `signoff-02.rst <signoff-02.rst>`_
signoff-03  sign-off    +31.9     0.0       12.5      19        0      13,554      `signoff-03.rst <signoff-03.rst>`_
signoff-03  Vt ECO      +32.3     0.0       12.5      19        0      13,554      `signoff-03.rst <signoff-03.rst>`_
release-01  sign-off    +31.9     0.0       12.5      19        0      13,554      `release-01.rst <release-01.rst>`_
release-01  Vt ECO      +32.3     0.0       12.5      19        0      13,554      `release-01.rst <release-01.rst>`_
spares-01   sign-off    +26.1     0.0       12.8      16        0      13,659      `signoff-04.rst <signoff-04.rst>`_
spares-01   Vt ECO      +25.9     0.0       12.8      16        0      13,659      `signoff-04.rst <signoff-04.rst>`_
signoff-04  sign-off    +26.0     0.0       11.8      19        0      13,671      `signoff-04.rst <signoff-04.rst>`_
signoff-04  Vt ECO      +25.3     0.0       11.8      19        0      13,671      `signoff-04.rst <signoff-04.rst>`_
vt-02       Vt ECO      +26.3     0.0       11.8      19        0      13,671      `signoff-04.rst <signoff-04.rst>`_
views-01    views       n/a       n/a       n/a       n/a       n/a    n/a         `views-01.rst <views-01.rst>`_
release-02  sign-off    +26.0     0.0       11.8      19        0      13,671      `release-02.rst <release-02.rst>`_
release-02  Vt ECO      +26.3     0.0       11.8      19        0      13,671      `release-02.rst <release-02.rst>`_
eco-01      metal ECO   +13.9     0.0       11.9      19        0      13,671      `eco-01.rst <eco-01.rst>`_
signoff-05  sign-off    +26.0     0.0       11.9      19        0      13,671      `signoff-05.rst <signoff-05.rst>`_
signoff-05  Vt ECO      +12.8     0.0       11.9      19        0      13,671      `signoff-05.rst <signoff-05.rst>`_
release-03  sign-off    +26.0     0.0       11.9      19        0      13,671      `release-03.rst <release-03.rst>`_
release-03  Vt ECO      +12.8     0.0       11.9      19        0      13,671      `release-03.rst <release-03.rst>`_
signoff-06  sign-off    +26.0     0.0       11.9      19        0      13,671      `signoff-06.rst <signoff-06.rst>`_
signoff-06  Vt ECO      +12.8     0.0       11.9      19        0      13,671      `signoff-06.rst <signoff-06.rst>`_
grade-01    clock tree  -1.7      -4.0      -28.7     0.099     n/a    13,926      `grade-01.rst <grade-01.rst>`_
signoff-07  sign-off    +26.0     0.0       11.9      19        0      13,671      `signoff-07.rst <signoff-07.rst>`_
signoff-07  Vt ECO      +12.8     0.0       11.9      19        0      13,671      `signoff-07.rst <signoff-07.rst>`_
timing-04   ECO stage   +0.8      0.0       -16.4     15        0      13,857      `timing-01.rst <timing-01.rst>`_
timing-05   ECO stage   +13.2     0.0       -12.9     32        0      13,852      `timing-01.rst <timing-01.rst>`_
grid-01     GDS         -8.6      -99.6     -24.2     n/a       0      13,897      `grid-01.rst <grid-01.rst>`_
depth-01    global rte  +4.5      0.0       -16.7     47        n/a    14,860      `depth-01.rst <depth-01.rst>`_
signoff-08  sign-off    +13.5     0.0       -8.3      47        0      14,860      `signoff-08.rst <signoff-08.rst>`_
signoff-09  sign-off    +1.7      0.0       -1.5      71        0      15,454      `signoff-09.rst <signoff-09.rst>`_
signoff-09  Vt ECO      +1.8      0.0       -1.6      71        0      15,454      `signoff-09.rst <signoff-09.rst>`_
window-01   ECO stage   +7.3      0.0       +6.5      39        0      15,485      `window-01.rst <window-01.rst>`_
signoff-10  sign-off    +8.7      0.0       +2.4      39        0      15,461      `signoff-10.rst <signoff-10.rst>`_
signoff-10  Vt ECO      +9.6      0.0       +2.7      39        0      15,461      `signoff-10.rst <signoff-10.rst>`_
release-04  sign-off    +8.7      0.0       +2.4      39        0      15,461      `release-04.rst <release-04.rst>`_
release-04  Vt ECO      +9.6      0.0       +2.7      39        0      15,461      `release-04.rst <release-04.rst>`_
power-01    power       n/a       n/a       n/a       39        n/a    15,461      `power-01.rst <power-01.rst>`_
route-01    ECO stage   +4.4      0.0       +5.6      0         0      15,495      `route-01.rst <route-01.rst>`_
signoff-11  sign-off    +4.2      0.0       -0.003    0         0      14,916      `signoff-11.rst <signoff-11.rst>`_
468be42     slack       +8.5      0.0       +1.1      0         0      14,892      `signoff-11.rst <signoff-11.rst>`_
signoff-12  sign-off    +8.5      0.0       +1.1      0         0      14,920      `signoff-12.rst <signoff-12.rst>`_
rtune2      slack       +8.7      0.0       +3.1      0         0      n/a         `recover-01.rst <recover-01.rst>`_
ck1         slack       +0.3      0.0       +11.8     0         n/a    n/a         `recover-01.rst <recover-01.rst>`_
ck3         slack       +6.8      0.0       +3.7      0         n/a    n/a         `recover-01.rst <recover-01.rst>`_
ck4         slack       +5.6      0.0       +6.1      0         n/a    n/a         `recover-01.rst <recover-01.rst>`_
signoff-13  sign-off    +6.8      0.0       +3.7      0         0      14,922      `signoff-13.rst <signoff-13.rst>`_
signoff-13  Vt ECO      +5.5      0.0       +3.8      0         0      14,922      `signoff-13.rst <signoff-13.rst>`_
ck5         slack       +8.6      0.0       +7.4      0         n/a    n/a         `recover-02.rst <recover-02.rst>`_
ck5         Vt slack    +9.7      0.0       +7.3      0         n/a    n/a         `recover-02.rst <recover-02.rst>`_
signoff-14  sign-off    +8.6      0.0       +7.4      0         0      14,982      `signoff-14.rst <signoff-14.rst>`_
signoff-14  Vt ECO      +9.7      0.0       +7.3      0         0      14,982      `signoff-14.rst <signoff-14.rst>`_
mend1       slack       +3.7      0.0       +5.9      0         n/a    n/a         `recover-03.rst <recover-03.rst>`_
mend2       slack       +5.4      0.0       +6.0      0         n/a    n/a         `recover-03.rst <recover-03.rst>`_
signoff-15  sign-off    +5.4      0.0       +6.0      0         0      14,830      `signoff-15.rst <signoff-15.rst>`_
signoff-15  Vt ECO      +5.4      0.0       +5.9      0         0      14,830      `signoff-15.rst <signoff-15.rst>`_
b9          slack       +18.2     0.0       +6.9      0         n/a    n/a         `recover-04.rst <recover-04.rst>`_
b10         slack       +14.9     0.0       +3.9      0         n/a    n/a         `recover-04.rst <recover-04.rst>`_
signoff-16  sign-off    +18.2     0.0       +6.9      0         0      14,862      `signoff-16.rst <signoff-16.rst>`_
signoff-17  sign-off    +5.4      0.0       +6.0      0         0      14,830      `signoff-17.rst <signoff-17.rst>`_
signoff-17  Vt ECO      +5.4      0.0       +5.9      0         0      14,830      `signoff-17.rst <signoff-17.rst>`_
==========  ==========  ========  ========  ========  ========  =====  ==========  ================================

Up to flow-02 the overflow is the placer's final density overflow and no
route exists; from flow-03 on it is the global router's, and the DRC count is
the detailed router's. The slack of flow-03 is the sign-off command's, on
extracted wires; the earlier ones are the flow's, on estimated wires. Area is
the cell and macro area at the end of the stage. Hold before the clock tree
(flow-01) is taken with ideal clocks and says little.

The Vt ECO (vt-01) swaps cells of one footprint on the routed database of
signoff-01, so its overflow, router DRC count and area are those of the
closed design, and its slack is the sign-off command's.

From signoff-02 on, each run is one ``make signoff`` from a fresh clone
with an empty build folder: the layout from the RTL through the ECO stage,
the sign-off of the closed macro (first row), the Vt recovery and the
sign-off of the recovered macro (second row), with the own checks on both
databases. The first row's slack is the closed macro's after the ECO stage.

The overflow from signoff-01 on is the global router's final figure (GRT-9010
in the log of global routing): 19 tracks over the adjusted capacity on 19
gcell edges of M2, out of about 2.9 million track resources, each edge with
free tracks left. Detailed routing then ends with no violation. The edges are
single tracks scattered over the FFT and canceller, where the M2 followpins
leave few M2 tracks in a gcell. Lower M2 adjustments, tried on the clock-tree
database of release-01, left 9 to 11 such tracks at 0.2, 8 to 10 at 0.1 and
3 at 0, so the flow keeps its adjustment of 0.3. The records of flow-03 and
flow-04 gave no overflow, and their logs were not kept.

From signoff-04 on the layout holds the spare cells of release 1.1. Run
spares-01 was a ``make signoff`` in a working checkout, with the spares put
in after global placement. It showed that the clock trees then differ from
release 1.0's, and the spares were moved to the clock-tree stage
(signoff-04.rst, section 2). Its overflow of 16 tracks on 15 edges is that
layout's. vt-02 ran the recovery again on the closed database of signoff-04
with floors timed as sign-off times them, and views-01 studied the minimum
period of the timing views on the databases of release-01 and vt-02.

From signoff-05 on, each ``make signoff`` builds both release 1.1 bases and
makes the metal change of release 1.2 on each: the first row is the changed
closed macro, the second the changed recovered one. The overflow is that of
the base's global route, which the change keeps; its own routing of the
changed nets ends with no violation. eco-01 lists the partial sign-off of
the first trial of the change on the recovered base (section 4 of its
record).

grade-01 is a trial of the 1.2 GHz speed grade on the release 1.2 RTL,
with clk at 833 ps and the other limits unchanged, taken through the clock
tree and its repair. Its setup and hold are those of the reference port,
timed on the saved database with the constraints read again, and its
overflow is the placer's.

signoff-06 and signoff-07 rebuilt release 1.2 with the testbench made
correct at any core period. Their layouts are signoff-05's byte for byte.
From signoff-07 on, the workload's power is taken over its stimulus and
drain, and the drop item is pending (signoff-07.rst).
