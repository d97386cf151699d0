==========================================
Partition size and the symbol queue depth
==========================================

The first synthesis of ``wdec_partition`` at the slow corner (RVT and LVT,
943.4 ps, registers kept by name) was run at every symbol queue depth that
the specification allows. The partition is estimated at 23,000 cells, and
the depth is the parameter that moves its size most.

The following table gives the cell counts, macros included, from a sweep of
the RTL at commit 73671e5 with hierarchy flattened.

=======  ======  =========
Depth    Cells   Registers
=======  ======  =========
16       16,841  2,911
24       17,740  3,432
32       18,727  3,959
40       20,234  4,482
48       20,981  4,994
=======  ======  =========

The depth nearest the estimate is 48, the largest allowed, so
``SYMBOL_QUEUE_DEPTH`` was set to 48 (commit 0968ec5). The flow's own
synthesis then gave 20,573 cells, 5,013 of them registers, and 6,240 um2 of
area with the macros. The partition remains about 2,400 cells (10%) under
its estimate with the sizing parameter at its upper bound. Nothing else was
added to reach the estimate. The locked ceiling of 46,000 cells is far away.

A depth that is not a power of two left pointer codes 48 to 63 without an
entry. The queue's read select returned an unknown value for them in the
RTL and any value in the netlist, and the equivalence proof of the placed
netlist did not finish in three minutes. The select now returns zero for
those codes, and the proof takes 9 s.

Placement at the new outline of 135.648 x 88.56 um gave a slow-corner WNS of
+16.7 ps with ideal clocks, scan flops, clock gates, OCV and uncertainty,
against -4.6 ps at depth 32 on the smaller outline. The worst path at depth
32 was the lane's 24-bit word counter.

The top's own logic came to 20,354 cells with the partitions as black boxes,
45% over its estimate of 14,000. The five eight-entry slot queues of the
splitter take 8,716 of them. This is recorded and not changed, since each
queue serves the splitter's rate at tensor skew.
