==================================
WDEC Table Bit Count Change (1.5)
==================================


1 Design
========

Release 1.5 is the spare base of release 1.4 with one functional change made
in metal: a table word that holds an entry with a bit count (nbits) above 9
is a framing error. Such a count can only come from a corrupt table. Up to
release 1.4 the lanes take it as 9 and decode wrong symbols without any
sign (WDEC Interface, section 2.3).

The check belongs in the splitter, which already refuses a beat for framing
conditions (a) to (c) (WDEC Interface, section 2.6). The splitter is top
logic, so the change is made on the top alone. The spare base partition,
its GDS and its views are used as they are, and the lanes keep their clamp.

The RTL, model and testbench change is ``eco/table_bits.patch``, applied
after ``eco/status_reset.patch`` to a copy of the released sources in
``build/spare_eco/source``. ``make spare-eco`` synthesizes the patched RTL
and then makes the change as a scripted stage
(``flow/wdec_top_spare_eco/eco.tcl``) on the routed database of
``build/wdec_top_spare``, into ``build/wdec_top_spare_eco``. The sign-off
configuration is ``signoff/wdec_top_spare_eco.toml``.


2 Function
==========

Condition (d) is a table word, taken as a live table word of a table being
loaded, in which either entry has nbits above 9. It is reported like (a) to
(c). The beat that holds the offending slot is refused whole, with any
slots before it, no later beat is processed, and the beats already in the
input buffer wait there until the flush discards them. Every beat before
the offending one has been taken. The tensor whose table holds the bad
word delivers no word, because its table stays incomplete. The output words
of earlier tensors whose data words were all taken are delivered, also when
the bad word shares its beat with its tensor's header.

A refused beat that holds a restart header in drop mode still ends drop
mode, because the drop state follows each beat as it enters the decision
stage, and the slots that it would have dropped are not counted in
DROPPED_WORDS, because the count is taken with the beat. Condition (c)
behaves the same way.

A table word dropped in drop mode is not checked. A table word when no
table is being loaded is already condition (a). Several conditions in one
beat give one error.

The beat is refused whole because the splitter's decision path closes with
the check at SS (section 5).


3 Logic and Spare Cells
=======================

For slot i the check is the following, with ``b`` the slot's 64 bits as the
input buffer's head register holds them.

.. code-block:: text

   over(i)  = b[11] & (b[10] | b[9])  |  b[43] & (b[42] | b[41])
   error(d) = over(0) & table(0) | ... | over(3) & table(3)

``table(i)`` is the slot's live table kind. The head register's flops have
QN alone, so the change reads every beat bit inverted. It takes
``table(i)`` from the nets that feed the A term of the AO32 on each
``decide_table`` flop's D, each of which is the slot's live table kind or
that kind with the reset (``_20524_``, ``_20528_``, ``_20531_``,
``_20533_``). Error (d) joins the OR of the other slot errors (net
``_23066_``) ahead of pin A2 of the AO32 on ``decide_error``'s D, whose A1
and A3 are the decision stage's load and the reset. Equivalence of the
changed layout with the synthesis of the patched RTL proves the mapping.

The cells come from three groups, as listed in the table below. The first
slot of a group uses AND2, AO21 and OAI21, and the second uses two AND2,
two NOR2 and OR2, so that one group serves two slots.

==========================  ========================================  ==============================
Spare cell                  Function                                  Output net
==========================  ========================================  ==============================
spare_splitter_0_and2x2_0   slot 0, ~b10 & ~b9                        table_bits_slot0_low_both
spare_splitter_0_ao21x1_0   slot 0, ~b42 & ~b41 | ~b43                table_bits_slot0_high_under
spare_splitter_0_oai21x1_0  slot 0, over(0)                           table_bits_slot0_over
spare_splitter_0_and2x2_1   slot 1, ~b10 & ~b9                        table_bits_slot1_low_both
spare_splitter_0_nor2x1_0   slot 1, low entry over 9                  table_bits_slot1_low_over
spare_splitter_0_and2x2_2   slot 1, ~b42 & ~b41                       table_bits_slot1_high_both
spare_splitter_0_nor2x1_1   slot 1, high entry over 9                 table_bits_slot1_high_over
spare_splitter_0_or2x2_0    slot 1, over(1)                           table_bits_slot1_over
spare_staging_0 (8 cells)   slots 2 and 3, as slots 0 and 1           table_bits_slot2_*, _slot3_*
spare_splitter_1_ao22x1_0   over(0) & table(0) | over(1) & table(1)   table_bits_error_low
spare_splitter_1_ao22x1_1   over(2) & table(2) | over(3) & table(3)   table_bits_error_high
spare_splitter_1_nor2x1_0   NOR of both                               table_bits_error_n
spare_splitter_1_invx1_0    error(d)                                  table_bits_error
spare_splitter_1_or2x2_0    error(d) | other slot errors              table_bits_slot_errors
==========================  ========================================  ==============================

The change uses 21 of the top's 228 spare gates, in 3 of its 12 groups,
with 49 inputs, and cuts 13 tie nets. It adds no cell and uses no spare
flop. The committed list of
the cells is ``flow/wdec_top_spare_eco/used_spares.txt``.


4 Places
========

Each group's distance from the logic that it joins is given in the table
below, as the straight distance from the group's centre to the farthest
cell of the base that drives one of its inputs or takes one of its
outputs. The routed lengths follow the table.

================  ================  =====  ==================================================
Group             Centre (um)       Pins   Farthest joined cell
================  ================  =====  ==================================================
spare_splitter_0  83.48, 108.41     12     30.2 um, ``u_input_buffer.beat_data[9]``
spare_staging_0   80.73, 110.03     12     39.6 um, ``u_input_buffer.beat_data[170]``
spare_splitter_1  117.50, 104.09    6      25.6 um, the AO32 on ``decide_error``'s D
================  ================  =====  ==================================================

The head register spreads the 24 beat bits over x = 41 to 88 um and
y = 84 to 130 um, west of every group, and the two groups nearest to it
(``spare_splitter_0`` and ``spare_staging_0``) stand 3.2 um apart. The
table kinds come from the splitter's decision logic at x = 113 to 117 um,
next to ``spare_splitter_1``.

The picture below shows the new nets over the input buffer and the
splitter, with the second staging memory at the left (``make
spare-eco-picture``).

.. image:: images/spare_eco/change.png
   :width: 600
   :alt: New nets of the change between the three spare groups and the error flop's gate

The 21 new nets have 339 um of routed wire. The four slot results run from
the western groups to ``spare_splitter_1`` (58.2 to 68.4 um each), and the
slot errors run there and back: ``_23066_`` grows from 3.9 um to 44.6 um,
and ``table_bits_slot_errors`` has 52.5 um.


5 Timing
========

The change lengthens every path through the nets that it joins. The table
below gives the worst setup slack at SS and the worst hold slack at FF
through each group of nets, in a timing session of the routed spare base
and of the changed top with the layout flow's own parasitics. The
functional mode is given, and the hold slack in shift mode is the same on
every row. The worst setup path of the whole top does not change (+34.1 ps
in both sessions). The sign-off figures are in the run record.

===============================  ==========  =========  =========  =========
Nets joined                      Setup base  Setup 1.5  Hold base  Hold 1.5
===============================  ==========  =========  =========  =========
other slot errors (``_23066_``)  +211.9 ps   +38.9 ps   +86.6 ps   +165.7 ps
table kinds (4 nets)             +141.2 ps   +71.0 ps   +55.5 ps   +65.0 ps
beat bits 9 to 11 (12 nets)      +329.4 ps   +96.0 ps   +21.6 ps   +47.2 ps
beat bits 41 to 43 (12 nets)     +642.1 ps   +249.1 ps  +20.7 ps   +31.5 ps
===============================  ==========  =========  =========  =========

The decision path into ``decide_error`` falls from +211.9 ps to +38.9 ps.
Its detour takes about 93 um of extra wire and one OR2x2 and costs 173 ps,
about 1.9 ps/um, where the WDEC Spare Base (1.4), section 6.2, estimates
4 ps/um for a single gate's detour. A first layout that took the table
kinds from the ``decide_table`` D nets, which carry the decision stage's
load, missed by 42.2 ps at SS and was replaced. Shift mode has a period of
several nanoseconds, so its setup slack through these nets stays above
9 ns. Every net joined is in the core clock's domain.

6 Flops and Scan
================

The change uses no spare flop, so no chain grows, no register is renamed
and the scan chains are those of the spare base (19 chains, 26,307 flops).
Review row S12 (renaming a used spare flop) is not exercised by this
change.


7 Masks
=======

The changed nets are routed on M2 to M5 and reach the spare pins through
V1. The router holds every other net as fixed, so that no neighbour's wire
moves. The router keeps a clock's double spacing only while it routes the
clock, so the 35 nets that are routed anew (the new nets, the ties and
``_23066_``) are routed a second time from scratch with the clock's rule,
with M5 as the top layer and the branch nets held too. The 28 nets that
keep their wires and gain a branch do not take it, and at 14 places a
changed net runs at single spacing beside a held clock wire (33 places
after the first route). The layer-by-layer comparison of the two GDS files
(``make spare-eco-masks``) finds changes on the eight masks listed below
and none on any other layer.

=========  ========================================================
Masks      Status
=========  ========================================================
V1 to M5   changed: V1, M2, V2, M3, V3, M4, V4, M5
M1         unchanged in the GDS (new V1 pads lie inside the cells' pins)
V5 to M9   held, with the supply mesh on M8 and M9
base       held: wells, active, gate, local interconnect, V0, thresholds
=========  ========================================================

The sign-off's frozen check compares wires and vias by layer. It counts the
V1 pads on M1 as M1 changes, so its held layers are V5 to V9.


8 Steps and Checks
==================

The change follows the WDEC Spare Base (1.4), section 8. The script takes
dont_touch off the 21 cells alone, cuts each used input from its tie net,
joins the pins and sets dont_touch again on the 21 cells and on the tie
nets, which still tie the cells' other neighbours. In the changed database
all 300 spare gates and tie cells of the top and its 72 tie nets are
dont_touch. It deletes the wires of the nets that lost a
pin (the 13 tie nets and ``_23066_``), keeps those of the nets that only
gain one, and routes the 63 changed nets. No cell is added, moved, removed
or resized, and fill is not touched.

The sign-off configuration starts from the routed spare base top and
keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``, with V5 to
V9 held. Its goals hold ``cells_added``, ``cells_moved``,
``cells_removed`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 63
(21 new nets, 13 ties, 24 beat bits, 4 table kinds and ``_23066_``).

The spare check takes the committed list of used cells
(``make spare-eco-check``). It holds every other spare cell to the base's
plan and each listed cell as joined, with every input off its tie and
driven and its output loaded. ``make spare-eco-check-selftest`` sees it
fail on a list without ``spare_staging_0_or2x2_0`` and on a list with an
unused XOR2.


9 Cells Left
============

The three groups keep the cells listed below for a later change. They are
the only groups within 60 um of the input buffer's head register, whose
next groups (``spare_splitter_2`` and ``spare_staging_1``) stand more than
60 um east of it. A later change there has one AND2 in each western group
and must build OR functions from NAND2 with inverted inputs.

==================  ================================================================
Group               Cells left
==================  ================================================================
spare_splitter_0    2 SDFHx1, AND2x2, 2 NAND2x1, AND3x1, 2 XOR2x1, 2 AO22x1, 2 INVx1, BUFx2
spare_staging_0     2 SDFHx1, AND2x2, 2 NAND2x1, AND3x1, 2 XOR2x1, 2 AO22x1, 2 INVx1, BUFx2
spare_splitter_1    2 SDFHx1, 4 AND2x2, 2 NAND2x1, NOR2x1, AND3x1, 2 XOR2x1, AO21x1,
                    OAI21x1, INVx1, BUFx2
==================  ================================================================


10 Hand-off
===========

``make handoff`` writes ``build/handoff/spare_eco``. The partition's files
are those of release 1.4, because the partition does not change. The top
has its new GDS, its abstract, netlist, constraints, Liberty and parasitics
from the changed database, its drop maps and the list of used spare
cells. The masks
V1 to M5 of the top change, and every other mask of the top and every mask
of the partition is that of release 1.4. Software sees condition (d) like
conditions (a) to (c) and clears it with a flush.
