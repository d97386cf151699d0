===================================
Whole sign-off of both levels
===================================

The sign-off command ran in full on the partition and then on the top, on
the layouts built from commit c22ade3, with ``--record``. The partition
ended OPEN and the top FAIL.

The partition's run passed 26 checks. Its only open item is the mutant bar
of the partition's own draw.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN wdec_partition (not signed off): 26 passed; open: mutants

The top's run passed 26 checks and failed two.

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.1457 % (at most 2), 15 mV at u_staging.g_bank[1].u_ram.u_macro (53.72, 114.048)
   FAIL  drc          3 of 5 items passed
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (223.81, 34.70)
         fail rule/M4.W.3: 1569 of 'M4 vertical width may not be an even integer multiple of its
              minimum width' at (106.00, 183.65) and 1568 more
   SIGNOFF FAIL wdec_top (not signed off): 26 passed; failed: ir, drc; open: levels

The following table gives the main figures of both runs.

==========================  ==============  ==============
Figure                      wdec_partition  wdec_top
==========================  ==============  ==============
Setup slack, SS (func)      +26.2 ps        +21.9 ps
Hold slack, FF (func)       +12.5 ps        +9.5 ps
Setup slack, SS (shift)     +3.72 ns        +6.96 ns
Clock skew                  12.9 ps         27.8 ps
Clock latency               250 ps          388 ps
Clock-pin slew (TT)         35.8 ps         37.4 ps
Power, virus window         27.2 mW         137.5 mW
Static IR drop              0.27%           2.15% (VDD)
Cells placed                23,871          38,344
Cells, all levels                           105,038
==========================  ==============  ==============

The top's power includes the stated macro figures of its six memories and
each partition's own run. The SRAM paths rest on typical-only timing views,
so their slack and all power and IR figures are estimates.

The top's worst drop lies beside the second staging bank. Its M6 straps were
cut back to the bank's halo when the router could not cross the spine there
(runs/2026-12-23-top-route.rst), so that bank is fed only from M5 and the
straps around it. The next step is M5 straps of double width and a short M7
bridge over both banks, which the router can still cross on M5 and M7.

The M4 width markers follow the windows that the top's copy of the partition
abstract opens over each pin. The top's wires step down to M4 inside the
window with a short vertical segment of twice the minimum width. The next
step is an abstract from the partition flow that does not cover its own pins,
so that the windows can go, or pins on M4 that the router enters along the
track.

The project's own checks were run afterwards by ``make check-scan
check-xsim check-slvt check-flat``; their results are in the WDEC Release
Notes, section 1.2.
