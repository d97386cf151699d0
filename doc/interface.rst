==============
WDEC Interface
==============

1 Top-Level Ports
=================

``wdec_top`` has a compressed input stream on the west edge, a weight output
stream on the east edge, an AHB-Lite slave with its interrupt on the south
edge and the scan ports on the north edge. The stream ports are on
``core_clk`` and the AHB-Lite ports on ``fabric_clk``. Each output except
``scan_out`` is driven from a register. The ports are listed below.

==================  ===  =====  ==========  ===============================================
Port                Dir  Width  Clock       Description
==================  ===  =====  ==========  ===============================================
core_clk            in   1                  core clock, 943.4 ps
fabric_clk          in   1                  fabric clock, 1876 ps, asynchronous to core_clk
core_rst_n          in   1      async       core reset, active low, at least 16 core_clk cycles
fabric_rst_n        in   1      async       fabric reset, active low, at least 16 fabric_clk cycles
s_axis_tvalid       in   1      core_clk    input beat valid
s_axis_tready       out  1      core_clk    input beat taken
s_axis_tdata        in   256    core_clk    four 64-bit slots
s_axis_tuser        in   32     core_clk    four 8-bit tags
m_axis_tvalid       out  1      core_clk    output word valid
m_axis_tready       in   1      core_clk    output word taken
m_axis_tdata        out  256    core_clk    byte s is the symbol of substream s
m_axis_tlast        out  1      core_clk    last word of a tensor
m_axis_tuser        out  1      core_clk    format of the tensor, 0 INT8, 1 FP8
ahb_hsel            in   1      fabric_clk  slave select
ahb_haddr           in   8      fabric_clk  byte address
ahb_htrans          in   2      fabric_clk  bit 1 set for NONSEQ and SEQ, bit 0 unused
ahb_hwrite          in   1      fabric_clk  write
ahb_hsize           in   3      fabric_clk  only 3'b010 is allowed
ahb_hwdata          in   32     fabric_clk  write data
ahb_hready          in   1      fabric_clk  bus ready
ahb_hrdata          out  32     fabric_clk  read data
ahb_hreadyout       out  1      fabric_clk  slave ready, 0 during the fabric reset
ahb_hresp           out  1      fabric_clk  1 for ERROR
ahb_irq             out  1      fabric_clk  framing-error interrupt, level
scan_en             in   1                  0 in functional mode, 1 in shift
scan_in             in   19                 chain inputs
scan_out            out  19                 chain outputs
==================  ===  =====  ==========  ===============================================

Scan chain ``4p + c`` is chain c of partition p, chains 16 and 17 are the
top's core chains and chain 18 is the top's fabric chain. The chains are
stitched into the netlist, so in RTL all scan outputs are 0. The top's
``scan_out[15:0]`` pass the partition outputs through, and its other three
are tied to 0.


2 Input Stream
==============

2.1 Beat and Tags
-----------------

A beat is transferred on a rising edge of ``core_clk`` with ``s_axis_tvalid``
and ``s_axis_tready`` both at 1. ``s_axis_tready`` does not depend on
``s_axis_tvalid`` in the same cycle. Slot i of the beat is
``s_axis_tdata[64i+63:64i]`` and its tag is ``s_axis_tuser[8i+7:8i]``. The
slots are processed in the order 0, 1, 2, 3. The tag fields are listed
below.

=====  ===========  ======================================================
Bits   Field        Meaning
=====  ===========  ======================================================
7:6    kind         0 empty, 1 data word, 2 table word, 3 tensor header
5      reserved     ignored
4:0    substream    substream s of a data word, ignored for other kinds
=====  ===========  ======================================================

An empty slot is ignored and is not counted. A beat of four empty slots is
taken like any other beat.

2.2 Tensor Header
-----------------

The header fields are listed below. The other bits are reserved and
ignored.

=====  ===========  ======================================================
Bits   Field        Meaning
=====  ===========  ======================================================
23:0   W            number of 256-bit output words, 1 to 2^24 - 1
32     format       0 INT8, 1 FP8, sent on ``m_axis_tuser``
33     restart      1 when no data word of an earlier tensor follows
=====  ===========  ======================================================

2.3 Table Word
--------------

Table word k, the k-th table word after a header for k = 0 to 255, holds
entry 2k in bits 31:0 and entry 2k + 1 in bits 63:32. The entry fields are
listed below.

=====  ===========  ======================================================
Bits   Field        Meaning
=====  ===========  ======================================================
7:0    symbol       decoded byte
11:8   nbits        bit count n, 0 to 9 (10 to 15, see below)
20:12  base         next-state base
31:21  reserved     written as 0, ignored
=====  ===========  ======================================================

A table must satisfy ``base + 2^n - 1 <= 511`` in all entries. A bit count
of 10 to 15 comes only from a corrupt table. Up to release 1.4 the lanes
take it as 9. From release 1.5 a table word that holds such an entry is a
framing error (section 2.6, condition d), so the word never reaches a lane.

2.4 Data Word
-------------

A data word of substream s carries the next 64 bits of that substream's bit
stream, with bit 0 first. The decode step and the bit order within a value
are given in the WDEC Specification, section 2. The DMA must follow the
ordering rules of the WDEC Specification, section 3.2.

2.5 Acceptance
--------------

The port takes beats into a two-entry input buffer. ``s_axis_tready`` is a
register. It is 1 when, as of the previous edge, the buffer's spare entry is
free, CONTROL.ENABLE as held by the core is 1 and no framing error is set.
It is also low during a flush and during the core reset.

The splitter takes the beat at the head of the buffer in one cycle when all
of its words fit. A beat that holds a header behind data or table words is
taken in two parts, first the words ahead of the header and then the header
with the words after it, each in one cycle when all of its words fit. Words
that drop mode discards do not count, so a beat in drop mode is taken in one
cycle (section 2.7). A data
word needs a credit of its substream and room in its partition's queue, a
table word needs room in the table-word queue and a header needs a free
staging macro. Otherwise the beat, or its second part, waits whole and no
slot of it is taken, the buffer fills and ``s_axis_tready`` falls. ENABLE = 0
holds only ``s_axis_tready`` low, and the beats already in the buffer are
processed.

While the splitter waits on a beat, the input buffer takes exactly two more
beats, however many idle cycles lie between them, before ``s_axis_tready``
falls.

2.6 Framing Errors
------------------

The following conditions are framing errors. Condition (d) holds from
release 1.5 on.

a. a table word when no table is being loaded, that is after 256 table words
   and before the next header,
b. a header while the previous table has fewer than 256 words,
c. a header with W = 0,
d. a table word, taken as a live table word of a table being loaded, in which
   either entry has a bit count above 9 (bits 11:8 or 43:40 of the slot).

The splitter refuses the beat that holds the offending slot whole, including
any slots before it, and processes no later beat. Because ``s_axis_tready``
is a register, the port can take the offending beat and up to two more
before ``s_axis_tready`` stays low. These beats wait in the input buffer and
the splitter, and the flush discards them. ``s_axis_tready`` stays low until
a flush. STATUS.FRAMING_ERROR is set and stays set until the flush, and
``ahb_irq`` follows it when IRQ_ENABLE bit 0 is set. Decoding of the words
already taken goes on, and their output words are delivered. Several
conditions in one beat give one error.

On condition (d) every beat before the offending one has been taken. The
tensor whose table holds the bad word delivers no word, because its table
stays incomplete. The output words of earlier tensors whose data words were
all taken are delivered, also when the bad word shares its beat with its
tensor's header. A table word dropped in drop mode (section 2.7) is not
checked.

2.7 Drop Mode
-------------

After a core reset or a flush the splitter is in drop mode, and
STATUS.DROPPING is 1. In drop mode each beat is taken in one cycle while
ENABLE is 1. Each non-empty slot is discarded and counted in DROPPED_WORDS,
up to the first header with the restart flag set. That header is taken as a normal header,
including the check for W = 0, and the slots after it in the same beat are
processed normally. Headers without the restart flag, table words and data
words are dropped without a framing error. Outside drop mode the restart
flag has no effect. A refused beat (section 2.6) that holds a restart header
still ends drop mode, and the slots before the header in that beat are not
counted in DROPPED_WORDS.


3 Output Stream
===============

A word is transferred on a rising edge of ``core_clk`` with ``m_axis_tvalid``
and ``m_axis_tready`` both at 1. Byte s of ``m_axis_tdata`` is the symbol of
substream s, and word i of a tensor holds symbol i of every substream.
``m_axis_tlast`` is 1 on the W-th word of a tensor, and ``m_axis_tuser``
carries the tensor's format on each word of it. Once ``m_axis_tvalid`` is
1, it stays 1 and the word stays stable until the word is taken, through a
flush as well. Only the core reset withdraws it.

The decoder delivers one word every two cycles within a tensor, and pauses
between tensors for the table load (WDEC Specification, section 4.5). It
stops without loss while ``m_axis_tready`` is low.


4 Registers
===========

4.1 AHB-Lite Transfers
----------------------

The register file is an AHB-Lite slave in the fabric domain with 32-bit
registers at word addresses. A transfer is taken on a rising edge of
``fabric_clk`` with ``ahb_hsel`` at 1, ``ahb_htrans[1]`` at 1 and
``ahb_hready`` at 1. Reads and writes complete with zero wait states and an
OKAY response. Read data is registered and appears in the data phase. A write
takes effect at the end of its data phase.

A transfer with ``ahb_hsize`` other than 3'b010 or with ``ahb_haddr[1:0]``
not 0 gets a two-cycle ERROR response: ``ahb_hreadyout`` 0 with
``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 with ``ahb_hresp`` 1. Its write is
discarded. Unmapped word addresses read as 0 and ignore writes with an OKAY
response, and so do writes to read-only registers. STATUS bit 9 is the only
bit of a status register that a write changes.

4.2 Register Map
----------------

The registers are listed below.

======  =============  ======  ===========  ==============================================
Offset  Name           Access  Reset        Content
======  =============  ======  ===========  ==============================================
0x00    ID             RO      0x5744_4543  constant, "WDEC" in ASCII
0x04    CONTROL        RW      0x0000_0001  enable and flush
0x08    STATUS         RO/W1C  0x0000_0000  snapshot of the core's status, core reset flag
0x0C    IRQ_ENABLE     RW      0x0000_0000  interrupt enable
0x10    DROPPED_WORDS  RO      0x0000_0000  snapshot, words dropped in drop mode
0x14    OUTPUT_WORDS   RO      0x0000_0000  snapshot, words taken on ``m_axis``
0x18    TENSORS        RO      0x0000_0000  snapshot, last words taken on ``m_axis``
======  =============  ======  ===========  ==============================================

Bits not named in the field tables read as 0 and ignore writes.

4.3 CONTROL
-----------

The CONTROL fields are listed below.

=====  ======  ======  =====  ===========================================================
Bit    Name    Access  Reset  Meaning
=====  ======  ======  =====  ===========================================================
0      ENABLE  RW      1      0 holds ``s_axis_tready`` low, beats already taken are processed
1      FLUSH   RW      0      writing 1 requests a flush, reads 1 until the core takes it
=====  ======  ======  =====  ===========================================================

Writing 0 to FLUSH has no effect, and a request cannot be withdrawn. A write
of 1 sets a pending request, which the next configuration transfer carries to
the core. The core starts a flush in the cycle after it takes a transfer
with the request, and FLUSH reads 0 once that transfer is acknowledged.
Several writes of 1 before a transfer with the request starts give one
flush. A write of 1 after that transfer has started keeps FLUSH at 1 and
gives a second flush with a later transfer. A read in the data phase of a
CONTROL write returns the value that the write leaves. While the core-side
ENABLE is 1, beats that the port takes before the flush reaches the input
buffer are discarded with it, so software then offers the stream that
follows a flush only after FLUSH reads 0, when the flush holds the input
buffer in reset. A transfer that brings ENABLE = 1 with the flush while the
core-side ENABLE is 0 takes no beat ahead of the flush (section 7).

A flush resets the core data path for 16 core cycles: the input buffer, the
splitter, the table staging, the sequencer, the partitions, the realign
FIFOs, the output descriptor queue and the framing error. The output skid
buffer, the crossings, the core-side configuration and the counters are
kept. ``s_axis_tready`` is low for one stretch of 16 to 20 cycles, the flush
and the reset pipeline, and the splitter is in drop mode after it.

4.4 STATUS
----------

The STATUS fields are listed below. Bits 0 to 5 are a snapshot from the
core, LINK and CORE_RESET are kept in the register file, and every field has
reset value 0. Only CORE_RESET is written.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - FRAMING_ERROR
     - A framing error has stopped the input. Cleared by a flush.
   * - 1
     - DROPPING
     - The splitter is in drop mode, waiting for a restart header.
   * - 2
     - BUSY
     - A staging macro has been given a header and its broadcast has not
       ended, a broadcast is running, or a broadcast has ended and some
       partition has not yet made its last table read of that tensor.
       Words in the symbol queues, the realign FIFOs or the skid buffer do
       not count.
   * - 5:4
     - TABLES_STAGED
     - Staging macros that hold a complete table (all 256 words written)
       whose broadcast has not ended, 0 to 2.
   * - 8
     - LINK
     - A status transfer has arrived since the fabric reset.
   * - 9
     - CORE_RESET
     - A core reset has been seen since this bit was cleared. Write 1 to
       clear (section 4.8).

From the fifth ``fabric_clk`` edge after ``core_rst_n`` falls until the
first status transfer after the core reset arrives, STATUS and the counters
read the reset view: LINK and CORE_RESET as held, every other STATUS field
0 and every counter 0. Reads taken on the first three edges after the pin
falls return the held snapshot, and a read on the fourth edge returns the
held snapshot, the reset view, or a snapshot in which some fields already
read 0. The first status transfer after the reset arrives between 9.4 ns and
27.8 ns after the pin rises (WDEC Specification, section 7.5).

4.5 Interrupt
-------------

IRQ_ENABLE bit 0, reset 0, enables the framing-error interrupt. ``ahb_irq``
is a registered level that is 1 while STATUS.FRAMING_ERROR and IRQ_ENABLE
bit 0 are both 1, one fabric cycle after either changes. It falls after a flush, once a
new status snapshot has arrived.

The interrupt also falls within five fabric edges after ``core_rst_n``
falls, since FRAMING_ERROR then reads 0.

4.6 Counters
------------

DROPPED_WORDS counts one for each non-empty slot discarded in drop mode.
OUTPUT_WORDS counts words taken on ``m_axis``, and TENSORS counts words taken
with ``m_axis_tlast`` at 1. The counters are 32 bits wide, wrap, and live in
the core. Only the core reset clears them, and the registers show their
snapshots.

4.7 Crossing Latency
--------------------

Configuration reaches the core only through the configuration crossing, and
status reaches the registers only through the status crossing. Each side
repeats its transfers without pause. A pass through a synchronizer takes 2
to 3 cycles of the receiving clock, from the edge that changes a request or
an acknowledge to the edge on which the receiving side's register reacts to
it. A requester raises its next request on the edge that ends the pass of
the falling acknowledge. A round trip is two passes each way, between
4 x 1876 + 4 x 943.4 = 11.27 ns and 6 x 1876 + 6 x 943.4 = 16.92 ns. The data
of a transfer is fixed when its request rises, so a CONTROL write made
during a transfer goes with the next one.

The core applies a written CONTROL value at most 25 ns after the write. A
write on the edge on which a request rises waits for that transfer's round
trip, which ends with the next request (16.92 ns), and for that request's
pass into the core (3 x 943.4 ps), 19.75 ns in all. ENABLE = 1 written
together with FLUSH = 1 while the core-side ENABLE is 0 is applied three
core cycles after the capture, 22.58 ns in all. A write made during a core
reset is applied by the later of these bounds and the one after the reset
(section 5).

A status register shows the state of the core at most 25 ns old. The core
takes the snapshot when its request rises, the register file captures it
within one pass (3 x 1876 ps), and the next snapshot replaces it at most one
round trip after that request, 22.55 ns in all. This holds for reads with
LINK at 1 outside the reset view (sections 4.4 and 5). The fields of one
register come from one snapshot. Two registers read one after the other may
come from different snapshots.

4.8 CORE_RESET
--------------

CORE_RESET is set in every fabric cycle in which the register file sees the
core reset, through a synchronizer of its own, and a write of 1 to STATUS
bit 9 clears it. A read returns the value that the current cycle leaves, so
a read in the data phase of a STATUS write returns the value after the
write. A write of 0, a write to any other STATUS bit and an ERROR transfer
leave it unchanged. The outcome of a write of 1 depends on the edge on which
its data phase ends, as listed below. Edge k is the k-th rising edge of
``fabric_clk`` after ``core_rst_n`` falls, and edge bk the k-th after it
rises.

==============================  ================================================
Data phase of the write ends    CORE_RESET afterwards
==============================  ================================================
before edge 4                   may clear, and is 1 again from edge 4
from edge 4 to edge b2          stays 1
on edge b3                      cleared or 1
from edge b4                    cleared
==============================  ================================================

The fabric reset clears CORE_RESET. If the core reset is still seen when the
register file leaves the fabric reset, CORE_RESET is set again on the next
edge (section 5).


5 Reset at the Ports
====================

The ports behave as listed below during and after each reset. A transfer in
flight when a reset starts may be lost.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour at the ports
   * - ``core_rst_n``
     - ``m_axis_tvalid`` is 0 from at the latest the fifth and
       ``s_axis_tready`` from the sixth rising ``core_clk`` edge after the
       pin falls, until the core has left the reset. The count allows one
       edge for the synchronizer to capture the fall. The core-side ENABLE
       is 0 after the reset, so ``s_axis_tready`` rises only after a
       configuration transfer has delivered ENABLE = 1, and the splitter is
       then in drop mode. A configuration request that is high when the
       core's refill ends was raised before or during the reset, and its
       data can be older than a CONTROL write made during the reset. The
       core acknowledges it, takes only its flush request, and takes
       ENABLE from the next transfer. The core reset register leaves the
       reset on the third core edge after the pin rises, the refill ends
       three edges later, and the stale transfer's acknowledge and the next
       transfer take one round trip (section 4.7). ENABLE is therefore
       applied at most 7 x 943.4 ps + 16.92 ns = 23.53 ns after the pin
       rises, or three core cycles later when that transfer brings a flush
       (26.36 ns). ``s_axis_tready`` rises one core cycle after ENABLE is
       applied, or after the flush when one runs. The register file keeps
       its values and serves
       AHB-Lite transfers with zero wait states. From the fifth
       ``fabric_clk`` edge after the pin falls until the first status
       transfer after the reset arrives, within 27.8 ns of the pin rising,
       the status registers show the reset view (section 4.4), and
       CORE_RESET is 1. A flush request stays pending until the core takes
       it.
   * - ``fabric_rst_n``
     - ``ahb_hreadyout`` is 0 from at the latest the fifth rising
       ``fabric_clk`` edge after the pin falls, and rises on the fourth or
       fifth edge after the pin rises, so no transfer is accepted in
       between. ``ahb_irq`` is 0. The registers take their reset values, and
       STATUS and the counters read 0 with LINK 0 until the first status
       transfer arrives. The status side ignores its synchronizer for the
       three fabric cycles after the register file leaves the reset, one
       cycle before ``ahb_hreadyout`` rises. It then acknowledges and drops
       a status request that is high when the refill ends, and takes the
       next one, which the core raises after it has seen that acknowledge
       go low. That transfer arrives, and LINK is set, on the edge that ends
       the fourth pass through a synchronizer after the refill, at most
       3 x 1876 ps + 16.92 ns = 22.55 ns after ``ahb_hreadyout`` rises
       (section 4.7). STATUS reads until then return 0 with LINK 0. The
       core keeps decoding with its last ENABLE until
       the next configuration transfer, which carries ENABLE = 1. A transfer
       in flight at the reset is taken with each bit either as it was or at
       CONTROL's reset value (ENABLE 1, no flush), so a flush request in it
       gives at most one flush. A flush request that had not started a
       transfer is lost.
   * - Both
     - Both of the above. The side that leaves its reset later can take a
       request of the other side as stale, so each bound counts from the
       later reset. ENABLE is applied by the later of 23.53 ns
       after ``core_rst_n`` rises and 3 x 1876 + 3 x 943.4 = 8.46 ns after
       ``ahb_hreadyout`` rises. LINK is set by the later of 22.55 ns after
       ``ahb_hreadyout`` rises and 7 x 943.4 + 3 x 1876 = 12.24 ns after
       ``core_rst_n`` rises, by the first status transfer that is not
       stale. With d the
       time from the rise of ``fabric_rst_n`` to the rise of
       ``core_rst_n``, the first STATUS read after both resets returns
       0x0000_0000 for d of at most 0, 0x0000_0200 (CORE_RESET 1, LINK 0)
       for d over 5.6 ns (3 fabric cycles), and either value in between. A
       core reset wholly inside a fabric reset is not recorded.

An AHB-Lite transfer in the first cycle with ``ahb_hreadyout`` at 1 after the
fabric reset completes normally with the reset values. A beat offered in the
first cycle after the core reset is not taken.


6 Partition Ports
=================

``wdec_partition`` decodes substreams s = p + 4k for k = 0 to 7, where p is
the partition number. All ports are on ``core_clk``, and each data and
control port is registered inside the partition, so each adds one cycle.
``core_rst_n`` passes two registers inside the partition, so its outputs are
0 from the third edge after the port falls. Its inputs are taken from the
third core_clk edge after core_rst_n rises. The top holds it low for at
least 16 cycles. The ports are listed below.

================  ===  =====  ==================================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================================
core_clk          in   1      core clock
core_rst_n        in   1      synchronous data path reset, active low, from the top's reset pipeline
scan_en           in   1      scan enable, not registered
scan_in           in   4      chain inputs
scan_out          out  4      chain outputs, tied to 0 in RTL
word_valid        in   1      a data word for this partition
word_substream    in   3      k of the word
word_data         in   64     the data word
credit_valid      out  1      one word-buffer read done, one credit back
credit_substream  out  3      k of that credit
table_write       in   1      broadcast table write
table_addr        in   8      table word number k
table_data        in   64     bits 31:0 to the even macros at k, bits 63:32 to the odd macros at k
tensor_start      in   1      pulse, a new tensor with its table loaded
tensor_words      in   24     W, valid with ``tensor_start``
tensor_done       out  1      pulse, every lane has made its last table read of the tensor
slice_valid       out  1      a slice
slice_data        out  64     byte k is the symbol of substream p + 4k
slice_credit      in   1      pulse, the realign FIFO of this partition freed one entry
================  ===  =====  ==================================================================

The top keeps these rules at the partition ports:

* ``word_valid`` is sent only with a credit, and each substream has 16
  credits after the reset.
* ``table_write`` is never sent between ``tensor_start`` and
  ``tensor_done``. The first table write may come in the cycle in which
  ``tensor_done`` is 1.
* ``tensor_start`` follows the 256 table writes of its table, in any order,
  one for each ``table_addr``.

The partition keeps these rules:

* ``credit_valid`` is at most one a cycle, one for each word-buffer read.
* ``slice_valid`` is sent only with a slice credit. The partition holds 64
  after the reset.
* ``tensor_done`` is sent once for each ``tensor_start``.


7 Concurrent Requests
=====================

Where two requests meet on one address or resource, the outcome is as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A data word and a returned credit for one substream in one cycle
     - The counter takes both, +1 and -1, and is unchanged.
   * - A slice and a slice credit at one partition in one cycle
     - The partition's credit count takes both and is unchanged.
   * - A descriptor push and pop in one cycle
     - Both take effect. While the queue holds four entries the sequencer
       starts no tensor.
   * - A table write and a table read of a lane macro
     - Cannot happen. The sequencer starts a broadcast only after every
       lane's last table read of the previous tensor.
   * - A write and a read of one word-buffer or realign FIFO entry
     - Cannot happen. An entry is read no earlier than the cycle after its
       write.
   * - A table write from the stream and a broadcast read of staging
     - They use the two different staging macros.
   * - A header behind data or table words of its beat, while no staging
       macro is free
     - The words ahead of the header are taken first, and the header with
       the words after it waits for a free staging macro (section 2.5).
   * - A header arriving while the host writes CONTROL
     - The header is taken with whichever ENABLE the core holds. The new
       value reaches the core only through the configuration crossing.
   * - A CONTROL write during a configuration transfer
     - The transfer keeps its data, and the new value goes with the next
       transfer.
   * - A write of FLUSH = 1 while a transfer with a flush request is in
       flight, or in the cycle its acknowledge clears it
     - The new request is kept, FLUSH stays 1, and a second flush follows
       with a later transfer.
   * - A fabric reset while a configuration transfer is in flight
     - The core takes each bit of the transfer either as it was or at
       CONTROL's reset value (ENABLE 1, no flush), so the transfer gives at
       most one flush.
   * - A fabric reset while a status transfer waits
     - The transfer is acknowledged and dropped. The first snapshot after
       the reset comes from the next transfer (section 5).
   * - A CONTROL write during a core reset
     - A configuration transfer that waited through the reset delivers only
       its flush request. The written value goes with the next transfer
       (section 5).
   * - A transfer with ENABLE = 1 and a flush request, taken while the
       core-side ENABLE is 0 and not stale
     - The flush starts first, and ENABLE is applied once the flush holds
       the input buffer in reset, so no beat is taken ahead of the flush.
   * - A read of a status register in the cycle its snapshot changes
     - The read returns the snapshot held in the address phase.
   * - A read in the data phase of a write to the same register
     - The read returns the value that the write leaves, and for STATUS the
       value of CORE_RESET that the write leaves.
   * - A write of 1 to CORE_RESET while the core reset is seen
     - CORE_RESET stays 1 (section 4.8).
   * - An AHB-Lite transfer during the core reset
     - Completes with zero wait states. From the fifth fabric edge after the
       pin falls the status registers show the reset view, and a flush
       request stays pending until the core takes it.
   * - An AHB-Lite transfer during the fabric reset
     - Not accepted, ``ahb_hreadyout`` is 0.
   * - A flush during traffic
     - Words already offered on ``m_axis``, at most two, stay valid and
       stable until taken. The rest of the core data path is cleared, and a
       tensor whose last word had not reached the skid buffer gets no
       ``m_axis_tlast`` word. The splitter is in drop mode afterwards.
   * - A flush while ENABLE is 0
     - The flush runs, and ``s_axis_tready`` stays low until ENABLE is 1.
   * - A core reset during a flush
     - The core reset wins, and the skid buffer is cleared too.
   * - Back-pressure on ``m_axis``
     - The decoder stalls without loss. The skid buffer, realign FIFOs,
       symbol queues and word buffers fill, and ``s_axis_tready`` falls once
       a beat's words no longer fit because the credits have run out.
   * - A framing error
     - The beat is refused whole and the input stops until a flush, as in
       section 2.6.
   * - Drop mode
     - Each beat is taken and its non-empty slots are counted, as in
       section 2.7.
