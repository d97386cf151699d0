===========================
WDEC Status Reset ECO (1.1)
===========================

Release 1.1 changes what the register file shows after a core reset. In
release 1.0, STATUS and the counters could show the snapshot taken before a
core reset for up to 27.8 ns after ``core_rst_n`` rose, and software could
not tell that snapshot from the core's own status. In release 1.1 the
register file sees the core reset itself. From the fifth fabric edge after
the pin falls until the first status transfer after the reset, it shows the
reset view, and a sticky bit records that a core reset has been seen. The
partition, the ports, the pins and the outline are unchanged.

The change is an engineering change order (ECO) on the routed top of
release 1.0. The RTL and testbench changes are a patch on a copy of the 1.0
sources (``eco/status_reset.patch``), and the layout change is a scripted
stage on the 1.0 database. The WDEC Specification and the WDEC Interface
describe release 1.1. This document gives the change, its derivation and
how it was made.


1 Function
==========

1.1 Core Reset in the Fabric Domain
-----------------------------------

``core_rst_n`` enters the fabric domain through a two-flop synchronizer of
its own (``u_registers.u_core_reset_sync``, the existing synchronizer
wrapper). Its inverted output, the core reset seen, is 1 while the fabric
side sees the core reset. Two registers of the fabric domain follow it, and
both are reset by the fabric reset. They are listed below.

===================  ===========  ==============================================================
Register             Reset value  Next value
===================  ===========  ==============================================================
``show_reset_data``  0            1 while the core reset is seen, else 0 on a status capture,
                                  else held
``core_reset_flag``  0            1 while the core reset is seen, else 0 on a STATUS write with
                                  bit 9 at 1, else held
===================  ===========  ==============================================================

In both registers the core reset wins over the clearing event in the same
cycle. A status capture while the core reset is seen still loads the
snapshot and sets LINK, as in release 1.0, but it does not clear
``show_reset_data``.

1.2 Reset View
--------------

While ``show_reset_data`` is 1, reads return the reset view, which is
defined as follows. STATUS shows LINK and CORE_RESET as they are held, and
every other STATUS field as 0. DROPPED_WORDS, OUTPUT_WORDS and TENSORS read
0. ``ahb_irq`` follows the FRAMING_ERROR that is read, so it is 0 one fabric
cycle after ``show_reset_data`` rises. After a core reset alone, STATUS
therefore reads 0x0000_0300 (LINK and CORE_RESET), or 0x0000_0100 once
software has cleared CORE_RESET after the reset has ended.

1.3 CORE_RESET
--------------

CORE_RESET is STATUS bit 9, reset value 0, write 1 to clear. A read returns
the value that the current cycle leaves, so a read in the data phase of a
STATUS write returns the value after the write, as for CONTROL. A write of
0, a write to any other STATUS bit and an ERROR transfer leave it unchanged.
The outcome of a write of 1 depends on when its data phase ends, counted in
fabric edges from the pin, as listed below. Edge k is the k-th rising edge
of ``fabric_clk`` after ``core_rst_n`` falls, and edge bk the k-th after it
rises.

==============================  ================================================
Data phase of the write ends    CORE_RESET afterwards
==============================  ================================================
before edge 4                   may clear, and is 1 again from edge 4
from edge 4 to edge b2          stays 1
on edge b3                      cleared or 1
from edge b4                    cleared
==============================  ================================================

1.4 Latency
-----------

The synchronizer's first stage may miss the fall on edge 1, so it takes the
0 on edge 2 at the latest. The core reset is then seen after edge 3 at the
latest and ``show_reset_data`` is 1 after edge 4. A read transfer taken on
edge 5 or later (address phase sampled on that edge) therefore returns the
reset view, at most 5 x 1876 ps = 9.4 ns after the pin falls. The reads
taken earlier return the values listed below.

=============  ===============================================================
Read taken on  Value
=============  ===============================================================
edge 1 to 3    the held snapshot
edge 4         the held snapshot, the reset view, or a snapshot in which some
               fields already read 0
edge 5 on      the reset view, until the first status transfer after the reset
=============  ===============================================================

The mixed snapshot of edge 4 comes from release 1.0. The status sender
resets its data to 0 from the fourth core edge after the pin falls (2.8 ns),
while the fabric side can still see the request high and capture from the
third fabric edge (3.8 ns). The reset view hides such a capture from edge 5.

After the pin rises, the core reset is no longer seen after edge b3 at the
latest (5.6 ns). The first status request after the reset rises on the
seventh core edge after the pin rises, three edges for the synchronizer and
register and three for the refill, at least 5.7 ns after the rise. The
fabric side captures it two edges later. ``show_reset_data`` therefore
clears no earlier than 9.4 ns and no later than 27.8 ns after the pin rises
(WDEC Specification, section 7.5), and in that cycle the core reset is no
longer seen.

1.5 No Stale Snapshot After the Reset
-------------------------------------

A status transfer that the core requested before its reset carries the
status from before it. Its request falls at the core on the fifth core edge
after the pin falls at the latest (4.7 ns), and the fabric side's last
capture of it is on the third fabric edge after that, at most
4.7 + 3 x 1.876 = 10.4 ns after the fall. A capture of such a transfer on
edge 1 or 2, before the core reset is seen, comes before ``show_reset_data``
is set. Every later one lies before 10.4 ns, while the core reset is seen
until at least 15.1 + 1.876 = 17.0 ns after the fall, because the minimum
core reset is 15.1 ns (WDEC Specification, section 7.4). No such capture can
therefore clear ``show_reset_data``, and the capture that clears it is of a
transfer that the core requested after its reset, with its own status.

1.6 Resets Together
-------------------

The fabric reset clears ``show_reset_data``, CORE_RESET, LINK and the
snapshot. The register file leaves the fabric reset after the third or
fourth fabric edge after ``fabric_rst_n`` rises, and on the next edge
CORE_RESET and ``show_reset_data`` are set if the core reset is still seen.
With d the time from the rise of ``fabric_rst_n`` to the rise of
``core_rst_n``, the first STATUS read after both resets returns the values
below.

===============================  ==========================================
Rise of the core reset pin       First STATUS read after both resets
===============================  ==========================================
d at most 0                      0x0000_0000, CORE_RESET 0
d from 0 to 5.6 ns               0x0000_0000 or 0x0000_0200
d over 3 x 1876 ps = 5.6 ns      0x0000_0200, CORE_RESET 1, LINK 0
===============================  ==========================================

A core reset that lies wholly inside a fabric reset is not recorded. A
system that releases the fabric reset first at power-on starts with
CORE_RESET at 1. The first status capture after both resets sets LINK and,
once the core reset is no longer seen, clears ``show_reset_data``.


2 Crossing
==========

``core_rst_n`` into the fabric domain is a new crossing of the
synchroniser scheme, from the pin into ``u_registers.u_core_reset_sync``.
The first stage feeds only the second. The crossing's output is a level
that lasts the whole reset, and the minimum core reset of 15.1 ns is over 8
fabric cycles, so every core reset is seen. The path is already bounded by
the constraints of release 1.0 (a maximum delay from both reset pins, and no
hold check from them), so the constraints are unchanged. The entry for the
reset scheme stays, since the core reset still enters its own domain's
synchronizer as before.


3 Scan
======

The four new flip-flops are fabric-domain scan flip-flops and join chain 18
just ahead of ``rst_n``, after the flip-flop that the layout stitched
before it (the chains are stitched by location; in the layout of release
1.8 it is ``write_word[2]``), in the order first stage, second stage,
``show_reset_data``, ``core_reset_flag``. The first stage's output
then feeds only the second stage, on both its data and its scan input. Chain
18 grows from 163 to 167 flip-flops. After a scan shift the four registers
hold shifted values, so the core reset can appear to be seen for two cycles.
Functional operation after scan begins with a fabric reset of the minimum
length, during which the synchronizer refills.


4 Layout Change
===============

4.1 Steps
---------

The ECO starts from the routed and filled database of the release 1.0 top
and keeps its pins, pin order, outline and the place of every cell. One
script, ``flow/wdec_top_eco/eco.tcl``, takes these steps.

1. Create the new cells and connect them to the existing nets. The read
   data and interrupt registers get an AND gate in front of their data
   input, and bit 9 an AND-OR gate that adds CORE_RESET. Write data bit 9,
   unread until now, gets an input buffer.
2. Give the four new flip-flops a leaf buffer of their own on the fabric
   clock tree, driven from the parent of ``write_pending``'s leaf, so that
   no existing leaf takes more load. Stitch them into chain 18.
3. Take the fill cells out of a window around the new cells' targets, lock
   every other cell, and legalize the new cells into the free sites. Fill
   that no new cell overlaps goes back under its own name and place.
4. Delete the wires of every net whose pins changed, and route those nets
   again, incrementally, with every other wire kept.
5. Fill the remaining gaps, check, write the database, the netlist and the
   parasitics. The GDS is streamed as for the release top.

4.2 Sign-off
------------

The ECO'd top has its own sign-off configuration,
``signoff/wdec_top_eco.toml``. It includes the top's limits unchanged, reads
the patched RTL and testbench, proves the ECO's netlist equal to the
synthesis of the patched RTL, and holds a ``[frozen]`` table with the 1.0
database as its start. Its own goals are listed below.

=================  =====  =====================================================
Figure             Bound  Reason
=================  =====  =====================================================
``cells_moved``    0      no cell of release 1.0 moves
``cells_added``    64     the 62 cells of the change and two spare
``nets_rerouted``  120    the 114 nets whose pins change, and a few neighbours
                          that the router may touch
=================  =====  =====================================================

Setup at SS in both modes and hold at FF are timed again on the ECO'd
layout, together with the crossings, DRC, LVS, the drop at the virus load
and the project's own checks (scan shift through all 19 chains, the
four-state run, SLVT share and flat timing over every register).
