====================================================
Top clock tree, routing and the staging bank position
====================================================

The top ``wdec_top`` was taken from its placed database through the clock
tree, routing and the final database with the partition's routed views
(abstract, timing models of SS, TT and FF). Placement had met the slow
corner with +62.6 ps. Six routing runs were needed before the router's
check came out clean.

Congestion at the staging banks
-------------------------------

With the two staging banks facing each other 16 um apart behind the
splitter, global routing ended with 2,584 gcell edges one track short, all
on the horizontal layers around the eastern bank. Every wire along the spine
crosses a bank either on M6 or in the strips of 3.4 and 4.3 um beside it,
and 674 nets spanned the eastern bank. A wider gap of 30 um only moved the
overflow with the bank (1,666 edges), and the detailed router stopped at
10,270 violations, 10,197 of them M6 shorts over the bank::

    [INFO DRT-9984] Why: the count falls too little from its peak (7644 to 17618 in 14 passes).
    Cure: fewer wires over blocks (most over u_staging.g_bank\[1\].u_ram.u_macro) ...

Two changes cured it. The M6 straps over each bank were cut back to its
halo, with their vias, which left global routing without overflow but the
router still at 4,105 violations over the bank. The banks were then moved to
the west end of the spine, both MY with their pins east, where only the
input stream crosses them.

Pin access at the partition edge
--------------------------------

The remaining 1,357 violations were M5 and M6 shorts at the partition pins
along both spine edges. The partition's abstract covers its whole outline on
M1 to M6, 23 nm past its edges and over its own pins, so no wire of the top
could reach a pin without touching the obstruction. The top now reads a copy
of the abstract (``flow/wdec_top/partition_lef.py``) whose obstructions are
clipped to the outline and opened over every pin on M5. Windows of 50 nm
beside a pin left 1,254 M5 spacing markers against the obstruction; windows
of 150 nm beside and 100 nm past each pin routed clean.

Partition clock pins
--------------------

The first tree put each partition clock pin on a shared leaf driven by a
BUFx3 at a slew of 311 ps, which slowed the partition's clock to output until
the scan outputs of ``u_partition_1`` missed by 112 ps at SS. Each pin now
has a BUFx12f of its own in the spine beside it, inserted before the tree is
built, so that the tree balances it with the partition's insertion delay. The
four pins arrive at 162 to 166 ps at SS against a mean of 376 ps at the top's
registers, and the model's insertion delay of 195 to 245 ps puts the
partition registers around that mean.

Port buffers and the scan enable
--------------------------------

The first whole sign-off run of the top failed ``electrical`` twice. Seventeen
ports met logic without a buffer, so ``buffer_ports`` now runs before the
repairs of placement (638 buffers). The ``scan_en`` tree then broke the
slow-corner slew limit at 121 scan-enable pins (worst 361 ps against 320 ps),
because case analysis holds ``scan_en`` in both modes and the repairs left its
net alone. The clock tree and routing stages release the case analysis for
``repair_design`` and read the constraints again after it. The next
``--only slack,electrical,clocks`` run passed ``electrical`` (13 of 13).

Memory clock pins
-----------------

The memories' clock pins leave the net for the tree build and join the
register tree after it. Hung directly on the nearest leaf, both staging banks
shared one leaf, which the whole sign-off run measured at 124.9 ps of slew at
TT (154 of 6,251 clock pins over 60 ps) and whose input registers stood
54.1 ps after the mean (10 of 837 port registers over 47.2 ps). Each memory
now has a BUFx8 of its own beside its pins, driven from the net one level
above that leaf. The worst clock-pin slew at TT is then 52.4 ps by the flow's
own measure, and the memories are clocked 16 to 30 ps after the registers'
mean at SS.

Results
-------

The table compares the runs on the horizontal congestion and the router's
violations.

================================  ===============  ==================
Run                               GRT overflow     Router violations
================================  ===============  ==================
Banks 16 um apart, straps         2,584 edges      not run
Banks 30 um apart, straps         1,666 edges      10,270
M6 straps cut over the banks      0                4,105
Banks at the west end             0                1,357
Pin windows of 50 nm              0                1,640
Pin windows of 150 nm             0                0
================================  ===============  ==================

The final database (``build/wdec_top/final.def``, on the partition's latest
views) times as follows with the partition's timing models and extracted
parasitics, and flat with both levels' netlists and parasitics
(``make check-flat``, functional mode).

==========  ==========  ==========  ==========  ==========  ==========
Corner      Setup top   Hold top    Setup flat  Hold flat   Skew flat
==========  ==========  ==========  ==========  ==========  ==========
SS          +4.7 ps     +29.5 ps    +15.7 ps    +23.8 ps    32.7 ps
FF          +202.6 ps   +9.8 ps     +227.9 ps   +9.8 ps     26.9 ps
==========  ==========  ==========  ==========  ==========  ==========

The router's check reports no marker, and the antenna and wiring checks are
clean. The layout has 42,170 cells without fill (3,816 of them taps) and 87%
utilization with the partitions and memories. The flat check failed as it
must with the skew limit lowered to 50 ps (70.6 ps measured) and with the
parasitics of ``u_partition_3`` left out.

In scan shift the flat timing sees only the 5,180 registers that no clock
gate drives, because OpenSTA passes no clock edge through a gate whose test
enable is held at 1. Shift hold of the gated registers rests on the sign-off
command, which times them.

Sign-off
--------

The whole run of the top (``build/signoff_top_4``) ran on the layout before
the memory clock buffers. The following lines are from its report.

::

    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: wdec_partition is not drawn as in its library
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.054076 ns (at most 0.04717) ...; 10 of 837 port registers over
            fail slew/func/TT: 124.91 ps (at most 60) ...; 154 of 6251 pins over
    PASS  ir           2 of 2 items passed

The partition's GDS had been rebuilt after the top's merge, and the layout
merged again passed ``lvs`` 7 of 7. Static drop at the virus power was 12.71
mV (1.82%) on VDD and 7.80 mV (1.11%) on VSS against the top's share of 2.0%,
with the worst VDD drop in the strips beside the staging banks, where the M6
straps are cut.

On the final layout, with the memory clock buffers, a run of ``slack``,
``electrical``, ``clocks`` and ``lvs`` (``build/signoff_top_final``) passed all
four: slack 36 of 36 (setup +21.9 ps, hold +9.5 ps), electrical 13 of 13,
clocks 16 of 16 and lvs 7 of 7. DRC, mutants and levels of the whole run were
still running when this record was written.
