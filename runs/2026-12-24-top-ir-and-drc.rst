=========================================
Top static drop and DRC at the memories
=========================================

The whole sign-off on the layouts of commit c22ade3 failed the top on the
VDD drop beside the second staging bank and on two M4 rules. Both were
closed on the layouts of commit f086f87, judged by the sign-off's own ir
and drc checks run alone (``--only``) on each layout.

1 Static Drop Beside the Staging Banks
======================================

The top's worst VDD point was a pin of ``u_staging.g_bank[1]``:

.. code-block:: text

   fail drop/VDD: 2.1457 % (at most 2), 15 mV at u_staging.g_bank[1].u_ram.u_macro (53.72, 114.048)
   pass drop/VSS: 1.3997 % (at most 2), 9.8 mV at u_staging.g_bank[0].u_ram.u_macro (21.32, 113.664)

The M6 straps over both banks had been cut back to the banks' halo so that
the router could cross the spine. Each bank's 2.5 mW then reached the M6
straps in the strips beside it over its M5 straps alone, 21 um of 0.12 um
M5 at 0.463 ohm a square, which accounts for about 9 mV of the 15 mV. The
flow's own drop estimate at placement stayed at 0.83% with or without the
straps, so it could not judge this, and each candidate went to the
sign-off's ir check on the routed layout.

Every third M6 pair now stays over each bank (three pairs a bank, 12 of
the 40 straps), which cuts the M5 runs to a third and leaves nine tenths of
the M6 tracks over the banks to the wires along the spine. Wider M5 or an
M7 bridge were not needed. Global route had no overflow and the router
ended with no violation.

============================  ==================  ==================  ==================
Figure                        c22ade3             c20769d             f086f87
============================  ==================  ==================  ==================
M6 straps over the banks      0 of 40             12 of 40            12 of 40
Top drop, VDD                 2.15% (15.0 mV)     0.57% (4.0 mV)      0.75% (5.3 mV)
Top drop, VSS                 1.40% (9.8 mV)      0.68% (4.8 mV)      0.76% (5.4 mV)
Worst VDD point               bank 1 pin          memory clock        clock buffer
                              (53.72, 114.05)     buffer (187.0,      (213.4, 102.3)
                                                  125.6)
Global route overflow         0                   0                   0
Router violations             0                   0                   0
============================  ==================  ==================  ==================

The layouts of f086f87 were built with four threads, as a clean build is,
and their clock tree differs from that of c20769d, which was built with
eight. The worst points are now clock buffers of the spine.

2 DRC at the Partition Memories
===============================

The top failed two M4 rules:

.. code-block:: text

   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (223.81, 34.70)
   fail rule/M4.W.3: 1569 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (106.00, 183.65), (105.78, 183.65), (103.30, 183.65) and 1566 more
   note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64

The earlier record put the markers at the partition pin windows. They lie
inside the partitions. Each M4.W.3 pair marks the two sides of a two-cut
supply via (216 x 96 nm of M4) on an M4 supply pin of a lane table or word
buffer, and the M4.S.2 pair lies between a one-cut via at the east end of a
lane table's VSS pin and a wire that reaches the signal pin on the same
track, 29 nm away. The partition's own drc draws its memories' LEF pins,
which cover both vias, and passes. The top's drc draws the LEF pins of its
own memories only (the note above), so the partition's memories are empty
there and the vias stand alone.

The attempts are listed below.

=================================================  ===========================================
Attempt                                            Result
=================================================  ===========================================
``lef`` of the partition's memories named in the   unchanged: 1,569 and 2 markers (2,606 s);
top's macro entries                                the top's drc still draws only its own
                                                   memories' pins
The memories' LEF pins drawn into their cells in   partition drc fails: M4.S.2 102 and M4.W.5
both GDS files                                     44 markers between the memories' own pins,
                                                   which the sign-off leaves out only when it
                                                   draws them itself; withdrawn
Single-cut via (``VIA45``, 46 x 24 nm of M4) on    partition drc, lvs, grid and ir pass; top
the memories' supply pins, and no via within       drc and ir pass (1,965 s)
0.15 um of a memory's side (110 vias)
=================================================  ===========================================

The last is in the partition's power grid script. Each memory keeps its
connections on the other straps over it, and the partition's drop is
unchanged (0.27% VDD, 0.25% VSS at the virus power).

3 Partition Abstract
====================

The top used to edit its own copy of the partition abstract with windows
over the pins. The partition's views stage now opens the abstract itself and
writes build/wdec_partition/views/wdec_partition.lef, which the top's
layout, its GDS merge and its sign-off read and which is handed to
integration. The file equals the top's former copy.

4 Not Checked
=============

The drc check runs the deck on a sample of windows (36 of 126 in the
partition, 134 of 667 in the top). The same rules in windows outside the
sample were not checked.
