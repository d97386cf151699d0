==================
WDEC Specification
==================

1 Function
==========

The WDEC decodes tANS-compressed weight tensors from the weight DMA and
delivers 256-bit weight words to the MAC array. A weight word holds 32 bytes
in INT8 or FP8 format, and byte s of each word of a tensor is decoded from
substream s. The 32 substreams are decoded by 16 lanes in four identical
partitions (``wdec_partition``, instances ``u_partition_0`` to
``u_partition_3``) under the top level ``wdec_top``. A lane alternates
between two substreams, so each substream takes one decode step every second
cycle and the decoder delivers one word every two cycles of ``core_clk``.

Compressed words arrive as tagged 64-bit slots on a 256-bit AXI4-Stream
input (``s_axis``), and decoded words leave on a 256-bit AXI4-Stream output
(``m_axis``). An AHB-Lite slave on the fabric clock holds the control and
status registers. Ports, word formats and registers are given in the WDEC
Interface document.

The main figures are listed below. Measured results, each with its run, are
collected in section 13.

===========================  ======================================================
Item                         Value
===========================  ======================================================
Core clock                   ``core_clk``, 943.4 ps (1.06 GHz) at SS, 0.63 V, 100 C
Core clock, speed grade      833.3 ps (1.2 GHz), WDEC Speed Grade 1200 MHz
Fabric clock                 ``fabric_clk``, 1876 ps (533 MHz), asynchronous
Scan shift                   10 ns (100 MHz) on both clocks
Sustained output rate        one word every 2 core cycles, 135.7 Gbit/s
Substreams                   32, eight a partition, two a lane
Macros                       42, nine a partition and six at the top
Cells, partition             20,573 from synthesis (estimate 23,000)
Cells, top's own logic       about 22,400 from synthesis (estimate 14,000)
Partition outline            135.648 x 88.56 um (12,013 um²)
Die                          283.338 x 226.8 um (64,261 um²)
Compact derivative           126.576 x 79.92 um and 265.194 x 211.68 um, WDEC Compact Derivative
===========================  ======================================================

The rate is 256 bits in two periods of 943.4 ps, which is 256 / 1.8868 ns =
135.7 Gbit/s.


2 Decode Step
=============

A decode table T has 512 entries, one for each 9-bit state x. Entry T[x]
holds a symbol (8 bits), a bit count n (0 to 9) and a next-state base
(9 bits). A decode step at state x emits ``T[x].symbol``, reads the next n
bits of the substream as a value v and moves to the state
``T[x].base + v``. A table is valid when ``base + 2^n - 1 <= 511`` holds for
all entries, so the new state always fits in 9 bits. A bit count of 10 to 15
is decoded as 9. From release 1.5 the splitter refuses a table word that
holds such a count as a framing error (section 3.5).

A substream's bits are taken from its data words in arrival order, starting
at bit 0 of each 64-bit word. Reading n bits gives v with the first bit read
as bit 0 of v.

For a tensor of W words, each substream starts at the first bit of the word
after the last word that it used in the previous tensor. Its first 9 bits,
read as above, are the initial state x0. Steps i = 0 to W - 1 then produce
symbols 0 to W - 1, and symbol i of substream s is byte s of output word i.
After its last step the substream discards the rest of its current 64-bit
word. Nothing is discarded when the last bit used ends a word. A substream
therefore uses ``ceil((9 + sum(n_i)) / 64)`` words in a tensor.

Incompressible data costs 8 bits a symbol, as with a table in which every
symbol has frequency 2 of 512. The power virus is such a stream.


3 Stream and Ordering
=====================

3.1 Structure
-------------

The input stream is a sequence of 64-bit words, four in each beat, processed
in slot order 0 to 3. A tag names each word a data word of substream s, a
table word, a tensor header or an empty slot. A tensor is announced by a
header, which carries the word count W, the format and the restart flag. The
header is followed by the 256 table words of the tensor's table, each
holding two entries. The data words of a tensor carry no tensor number. The
bit fields are given in the WDEC Interface, section 2.

The header and table of the next two tensors may be interleaved with the data
words of the current tensor, so that the next table is staged while the lanes
decode.

3.2 Ordering Rules
------------------

The need index of a data word is the index i of the first decode step that
uses one of its bits, with the bits of x0 counting as step 0. The DMA must
deliver the stream in this order:

1. Data words of one substream arrive in bit order.
2. Data words of different substreams arrive in order of need, sorted by need
   index and then by substream number. All data words of tensor n arrive
   before any data word of tensor n + 1.
3. A header is followed by exactly 256 table words before the next header.
   Other words may be interleaved with them.
4. Table n is complete before the first data word of tensor n.
5. Header n + 1 and header n + 2, with their tables, may be interleaved with
   the data words of tensor n. Header n + 3 must follow the last data word
   of tensor n.
6. After a reset or a flush, the stream starts again at a header with the
   restart flag set.

A violation of rule 3 is detected as a framing error (section 3.5). A
violation of rule 2, 4 or 5 can stop the decoder and is not detected. A
violation of rule 1 gives wrong data. The reference model writes its streams
in this order.

3.3 Progress
------------

Rules 2 and 4 ensure that a stalled input always clears. A decode step reads
at most 9 bits, so no two words of one substream share a need index. When the
splitter waits on a beat whose first data word has need index i, all words
with a lower need index have already been taken. Each substream can then
decode up to step i - 1, and the words still held for a substream are all
needed at or before step i. Decoding to that point reads them out of the word
buffer and returns their credits, and the waiting beat is taken.

The partition queues and the table-word queue always drain, because a data
word enters a queue only with a credit and a table word only after its header
has reserved a staging macro. A header waits in the splitter until a staging
macro is free. While tensor n is in the lanes, the two staging macros may
hold the tables of tensors n + 1 and n + 2. A staging macro becomes free when the table of tensor n + 1
has been broadcast, which happens after the lanes have finished tensor n.
Rule 5 keeps the data words of tensor n ahead of a header that would wait
for that event, but header n + 3 may share a beat with the last of them.
The splitter therefore takes a beat that holds a header behind data or
table words in two parts, first the words ahead of the header and then the header with
the words after it, each part in one cycle when all of its words fit. The
words ahead never wait for a staging macro. No other resource of a word
depends on an earlier word of its beat: the credits return by the argument
above, and the partition queues and the table-word queue drain on their own.

3.4 Restart and Drop
--------------------

After a core reset or a flush, the splitter is in drop mode. It accepts and
discards all words until a header with the restart flag set, which it takes
as a normal header. The restart flag states that no data word of an earlier
tensor follows the header. A header without the flag may stand among the
data words of the previous tensor (rule 5), and because data words carry no
tensor number, a restart at such a header would decode the rest of the
previous tensor as the new one. The DMA must set the flag on the first header
after a reset or a flush, and may set it on any header that no earlier data
word follows. Outside drop mode the flag has no effect.

3.5 Framing Errors
------------------

The splitter detects three framing errors: a table word while no table is
being loaded, a header while the previous table has fewer than 256 words,
and a header with W = 0. Release 1.5 adds a fourth, a live table word with
an entry's bit count above 9 (WDEC Table Bit Count Change (1.5)). On an
error it refuses the whole beat, sets the
sticky error bit and holds ``s_axis_tready`` low until software requests a
flush. The interrupt follows the error bit when enabled. Because
``s_axis_tready`` is a register behind a two-entry input buffer, the port can
take the offending beat and up to two more before it stays low, and the flush
discards them. The exact behaviour at the ports is given in the WDEC
Interface, section 2.6.


4 Units and Pipeline
====================

4.1 Partition
-------------

Partition p holds substreams s = p + 4k for k = 0 to 7, so the four slots of
a beat, which carry consecutive substreams in a sorted stream, tend to go to
four different partitions. Lane l of a partition decodes k = 2l and
k = 2l + 1. The partition contains the units listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Word buffer
     - One ``fakeregfile_128x64``, 16 words for each of the eight
       substreams, written from the splitter and read by the fetchers. Both
       clock pins are on ``core_clk``.
   * - Read arbiter
     - One word-buffer read a cycle, round robin over the eight fetchers. Each
       read returns one credit to the splitter.
   * - Fetcher (8)
     - A 64-bit bit window and one staged word for its substream. A barrel
       shifter tops the window up from the staged word in the substream's
       idle cycle, and a new word is requested when the staged word is used
       up.
   * - Lane (4)
     - Two substream states. Cycle A reads the table at the state, and cycle
       B extracts the bits and adds them to the base. Table writes arrive
       during a table load.
   * - Lane table
     - Two ``fakeram7_256x32`` per lane, one for even and one for odd states,
       both addressed by x[8:1].
   * - Symbol queue (8)
     - ``SYMBOL_QUEUE_DEPTH`` entries of 8 bits in flip-flops, written every
       second cycle. The parameter is set on ``wdec_partition`` to 48 and
       may range from 16 to 48. The top instantiates the partition without
       an override. The depth sizes the partition but not the rate.
   * - Slice assembler
     - Pops all eight queues together into a 64-bit slice when none is empty
       and a slice credit is held. Byte k of the slice is the symbol of
       substream p + 4k.

The depth of 48 is the allowed value nearest the partition's estimate of
23,000 cells. The partition synthesizes to 20,573 cells at that depth and so
stays about 10% under the estimate with the parameter at its upper bound. No
logic was added to reach the estimate. The top's own logic comes to about
22,400 cells against its estimate of 14,000, and the five eight-entry queues
of the splitter take most of the difference.

Every data and control port of the partition is registered inside it. The
clocks and ``scan_en`` are exempt, because ``scan_en`` must reach the scan
flops and clock gates directly, and it has a separate buffer tree.

4.2 Top Level
-------------

The top level contains the units listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Input buffer
     - Two-entry buffer at the west edge. ``s_axis_tready`` is a register,
       1 when the spare entry will be free, the core-side ENABLE is 1 and no
       framing error is set.
   * - Splitter
     - Decodes the four tags of a beat into a decision register, checks the
       framing, runs drop mode,
       holds a credit counter of 16 for each substream, and sends data words
       to an 8-word queue for each partition, table words to an 8-entry
       table-word queue and headers to the sequencer. Each partition queue
       sends one word a cycle.
   * - Table staging
     - Two ``fakeram_256x64`` in ping-pong. One is written from the stream
       while the other waits or is broadcast. Word k holds entries 2k and
       2k + 1, which are written at address k into the even and the odd
       macro of each lane.
   * - Tensor sequencer
     - Starts each tensor, runs the 256-cycle table broadcast, and tracks
       the tensors in the lanes.
   * - Output descriptor queue
     - Four entries of {W, format}, pushed at tensor start and popped when
       the tensor's last word moves from the realign stage into the output
       skid buffer.
   * - Realign
     - Four ``fakeregfile_64x64`` FIFOs, one for each partition, and an
       output register. A word is read when all four hold a slice. Byte
       4i + p of the word is byte i of partition p's slice.
   * - Output stage
     - Counts the words read from the FIFOs against the head descriptor,
       marks the last word and its format, and drives ``m_axis`` from a
       two-entry skid buffer (the ``m_axis`` register and one spare entry).
   * - Register file
     - AHB-Lite slave in the fabric domain.
   * - Crossings
     - A configuration crossing to the core and a status crossing to the
       fabric, each a request and acknowledge handshake with two-stage
       synchronizers (``wdec_sync``).
   * - Reset
     - One synchronizer for each reset, the flush counter and the reset
       pipeline to the partitions (section 7).

Every top signal to or from a partition is registered in the spine next to
that partition, so each boundary path is one register-to-register hop.

4.3 Data Path
-------------

The splitter classifies the beat at the head of the input buffer into its
decision register, and takes it from there in one cycle when all of its words
fit, or in two parts when a header stands behind other words (section 3.3).
A data word
needs a credit of its substream and a place in its partition queue, with
several words of a beat for one partition counted together. A table word
needs a place in the table-word queue, and a header needs a free staging
macro. When a word does not fit, its whole part of the beat waits and no slot
of that part is taken. A credit returned in a cycle can be used from the next
cycle.

A data word passes from its partition queue through the spine register and
the partition's port register into the word buffer. The read arbiter moves
one word a cycle from the word buffer to a fetcher's staged word, and the
credit goes back to the splitter through the same two boundary registers.

A lane runs the state loop of section 11.3. In cycle A the state of one
substream addresses both table macros of the lane. In cycle B the macro
outputs are selected by x[0], n bits are taken from the bottom of the window,
the new state ``base + v`` is written, and the window shifts by n. The
window is topped up from the staged word in the substream's other cycle. The
two substreams of a lane are one cycle apart, so both macros of a lane are
read every cycle at full rate.

Symbols enter the symbol queues, the slice assembler sends a slice through
the boundary registers into the partition's realign FIFO, and the output
stage issues a word when all four FIFOs hold a slice. The partition starts
with 64 slice credits, one for each FIFO entry, and gets one back when its
FIFO entry is read.

4.4 Tensor Sequence
-------------------

A header is taken when a staging macro is free. Its 256 table words are
written into that macro, so up to two tables are staged ahead of the tensor
in the lanes. The sequencer starts tensor n + 1 when its table is complete,
each partition has signalled that all its lanes have made their last table
read of tensor n, and the output descriptor queue has a free entry. It then
broadcasts the table, one word a cycle for 256 cycles, to all lanes,
pushes {W, format} into the descriptor queue and starts the lanes. The
staging macro is free again when its broadcast ends.

The output stage counts the words read from the realign FIFOs against the
tensor at the head of the descriptor queue and marks the W-th as the last.
The entry is popped when that word moves from the realign output register
into the output skid buffer, from where it leaves with ``m_axis_tlast``.
Each word carries the tensor's format on ``m_axis_tuser``. The realign FIFOs carry no tensor tag, so the queue is the
only record of tensor boundaries at the output. Four entries cover the
tensors that can be between the lanes and the output while the MAC array
holds ``m_axis_tready`` low. The sequencer waits while the queue is full.

4.5 Rate and Table-Load Gap
---------------------------

Within a tensor each lane completes a decode step for both of its
substreams every two cycles, which gives one word every two cycles. The
input is not a limit: 32 substreams need at most 9 bits every two cycles,
144 bits a cycle or 2.25 of the four slots of a beat, and a partition needs
at most 36 bits a cycle against one 64-bit word-buffer read. Sixteen words a
substream hold 1024 bits, which last at least 227 cycles, far longer than
the credit round trip through the boundary registers.

The output can take a word every cycle while decode fills one every two, so
the symbol queues and realign FIFOs hold about one entry in steady state and
do not hide a table load. At each tensor boundary the output therefore pauses
for the 256 cycles of the broadcast plus the pipeline latency from the last
table read of a tensor to the first word of the next. The workload run
(``test=workload``) measures this gap at 269 cycles from the last word of
one tensor to the first word of the next. The rate of one word
every two cycles holds within a tensor, and ``cycles_per_word`` is measured
inside one tensor with a limit of 2.0. The workload run measures 2.000 on the
power virus, and the skew run (``test=skew``) measures 2.000 on the skew case
and on the maxbits case, in which every step reads 9 bits.

Back-pressure on ``m_axis`` stops the decoder without loss. The skid buffer,
the realign FIFOs, the symbol queues and the word buffers fill in turn, the
credits run out, and the splitter stops taking beats.

4.6 Word-Buffer Reads
---------------------

A fetcher requests a read when its staged word is empty, the word buffer
holds a word of its substream, and no read of its substream is under way. A
read is under way for the two cycles after its grant, in which the word is
read from the macro and then loaded into the staged word. The read arbiter
grants one request a cycle. After a grant to fetcher k it searches the
fetchers in the order k + 1, k + 2 and so on, modulo 8, and grants the first
request that it finds. After a reset the last grant counts as fetcher 7, so
the search starts at fetcher 0.

While a fetcher requests, every other fetcher is granted at most once before
it, so a request is granted at the latest in its eighth cycle, and the word
is in the staged register two cycles after the grant. Within a tensor a
fetcher's staged word runs empty only in a top-up that leaves at least 55
bits in the window, which last six steps (12 cycles) of its substream. The
wait of at most 10 cycles from request to staged word therefore never stalls
a substream whose next word is already in the buffer.

Fetchers read ahead of the first decode step, so before it each substream
holds 18 of its words: 16 in the word buffer, one in the window and one
staged.

The word-buffer macro is read only in the cycle after a grant, at the
granted fetcher's read pointer, and in no other cycle. Each read returns one
credit, so outside a reset the macro's read enable is 1 in exactly the cycles
before those in which ``credit_valid`` is 1 at the partition port.


5 Memories
==========

The design contains 42 macros of the ASAP7 platform, each behind a wrapper of
the project, as listed below.

=============  ===================  ==================  ============  =========  =====  ======
Use            Wrapper              Macro               Size (um)     Level      Count  Power
=============  ===================  ==================  ============  =========  =====  ======
Lane table     wdec_ram_256x32      fakeram7_256x32     8.36 x 42.0   partition  8      1.5 mW
Word buffer    wdec_regfile_128x64  fakeregfile_128x64  8.36 x 33.6   partition  1      2.5 mW
Table staging  wdec_ram_256x64      fakeram_256x64      16.72 x 42.0  top        2      2.5 mW
Realign FIFO   wdec_regfile_64x64   fakeregfile_64x64   8.36 x 28.0   top        4      2.0 mW
=============  ===================  ==================  ============  =========  =====  ======

The count is 4 x 9 + 6 = 42. The power figures are estimates at full read
rate and are the macro power used for IR analysis (section 9). The macro
Liberty is typical only, so the macros carry 10% OCV and the figures that
rest on them are estimates.

All macro pins are on M4 at the left edge. Because M4 is horizontal, macros
are never rotated, and the allowed orientations are R0, MY, MX and R180. The
south partitions are placed MX, so their macros appear as MX or R180 in the
die.

The project writes a behavioural model for each macro type in
``rtl/models/``, for simulation only, because the platform models OR a write
into the old word. In these models a write replaces the word, read data
changes on a clock edge with the enable at 1 and holds otherwise, and X
appears only on an unknown control or address. The array starts as X. The
register file's write mask is tied to all ones.

The design never reads and writes one memory address in the same cycle. A
lane table is written only between the last table read of a tensor and the
start of the next. A word buffer or realign FIFO entry is read no earlier
than the cycle after its write. A staging macro is written and broadcast in
different periods of the ping-pong.

A lane table macro is written only by the table broadcast. It takes a write
in exactly the cycles after those in which the partition receives
``table_write`` at its port, so it is never written during a reset. The word
buffer is read only as section 4.6 states.


6 Clocking
==========

The design has two functional clocks and one shift mode, listed below.

============  =========  ==========  =================================================
Clock         Period     Domain      Notes
============  =========  ==========  =================================================
core_clk      943.4 ps   core        data path, partitions, all macros, both ports
fabric_clk    1876 ps    fabric      register file and the fabric side of the crossings
shift         10 ns      both        both clocks, ``scan_en`` held at 1
============  =========  ==========  =================================================

Clock uncertainty is 28 ps for setup and 8 ps for hold in every mode, with 5%
OCV on cells and nets and 10% on the macros. The two functional clocks are
asynchronous, and only the two handshake crossings join them.

``core_clk`` enters at the south edge, runs up the vertical channel to the
centre of the spine and is distributed from there to the spine's registers
and macros and to the four partition clock pins. Each partition clock pin
is driven by a ``BUFx12f`` of its own in the spine beside it, placed before
the top's tree is built, so that the tree balances the pin against the
insertion delay of the partition's timing model. The skew target of 100 ps
holds across the hierarchy, because the realign paths cross partitions, and
is measured by flat timing of the whole design. ``fabric_clk`` enters beside
``core_clk`` and serves the register file in the middle of the spine.

The partition's tree is built at the slow corner to a slew of 60 ps at the
register pins with a skew bound of 30 ps. The macro clock pins stay on the
tree, and the clock stage fails if one lies more than the skew bound from the
registers' mean arrival. The resulting trees are given in section 13.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``wdec_clock_gate``,
with the test enable on ``scan_en``. They gate each symbol-queue entry, each
entry of the splitter's word and table-word queues, each fetcher, each idle
lane, the partition's slice output register, the staging write register, and
the register file's snapshot and read data. Each gate enable includes the
domain's reset (for the data path, the core reset or a flush), so that gated
registers take the synchronous reset. A lane's enable also includes the table
load and the tensor start, so that an idle lane takes the broadcast writes.


7 Reset
=======

7.1 Structure
-------------

Every register has a synchronous reset. ``core_rst_n`` and ``fabric_rst_n``
are asynchronous and active low at the pins. Each passes a two-flop
synchronizer (``wdec_sync``, which has no reset). The core reset then passes
the registers listed below, counted from the pin.

=====  ==============================  ==============================================================
Stage  Register                        Serves
=====  ==============================  ==============================================================
1, 2   synchronizer
3      core reset                      core-side configuration, counters, status crossing, output skid buffer
3      data path reset                 synchronized reset and no flush running
4      unit copies                     input buffer, splitter, staging, sequencer, realign, descriptor queue
4      spine reset beside a partition  spine boundary registers and the partition port ``core_rst_n``
5, 6   partition reset pipeline        every register of the partition
=====  ==============================  ==============================================================

The top therefore takes 4 core cycles from the pin to the partition ports,
and the partition adds two registers of its own. The fabric reset passes its
synchronizer and one register, which resets the register file and the fabric
side of both crossings.

A flush starts in the cycle after the core takes a configuration transfer
that carries a flush request. A counter then holds the data path reset
register low for 16 core cycles, and the reset reaches the units and the
partitions through the same pipeline as the core reset. The output skid
buffer, the crossings, the core-side configuration and the counters take only
the core reset. At the port a flush shows as one stretch of
``s_axis_tready`` low of 16 to 20 cycles, the flush and the reset pipeline.

7.2 Reset of One Domain
-----------------------

The effect of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Effect
   * - ``core_rst_n`` alone
     - The whole core domain is reset. ``m_axis_tvalid`` and
       ``s_axis_tready`` are low, and the splitter is in drop mode
       afterwards. The register file keeps its values and sets CORE_RESET.
       From the fifth fabric edge after the pin falls until the first status
       transfer after the reset arrives, the status registers show the reset
       view (section 7.5). The core-side ENABLE is 0 until a
       configuration transfer that is not stale delivers CONTROL again, so
       no beat is taken before the core has its configuration (section
       7.3).
   * - ``fabric_rst_n`` alone
     - The register file is reset (CONTROL = 0x1, IRQ_ENABLE = 0, status
       snapshots and LINK 0) and ``ahb_hreadyout`` is low during the reset.
       The core keeps decoding with its last ENABLE until the next
       configuration transfer, which carries ENABLE = 1. A transfer that was
       in flight at the reset is taken by the core with either its old data
       or CONTROL's reset value (section 7.3), so it gives at most one
       flush. A flush request that had not yet started a transfer is lost.
       A status transfer that waited through the reset is dropped, and the
       first one requested after it sets LINK.
   * - Both resets
     - Both domains are reset. A side that leaves its reset first may raise
       a request that the other side sees high when its refill ends, and
       that side takes it as stale (section 7.3).
   * - Flush
     - The core data path is reset as by ``core_rst_n``, except the output
       skid buffer, the crossings, the core-side configuration and the
       counters. Words already offered on ``m_axis`` stay valid and stable
       until accepted.

7.3 Crossings After a Reset
---------------------------

Each crossing is a four-phase handshake with its data held stable from the
rise of the request to the rise of the acknowledge. The fabric side requests
on the configuration crossing and the core side requests on the status
crossing, and both repeat their transfers without pause. The synchronizers
have no reset, so after a reset they may still show a value from before it.

After its own reset, each side ignores its synchronized input for 3 cycles
while the synchronizer refills. A requesting side then waits until it reads
the acknowledge low before it raises a new request. This keeps a stale high
acknowledge from completing a new transfer before its data has been taken.

An acknowledging side acknowledges a request that its synchronizer shows
high when the refill ends, because the requester waits for that
acknowledge, but takes the transfer as stale. Its request was raised before
or during the reset, so its data can be as old as the reset. Once the side
has read the request low, it takes transfers normally again. The status
side drops a stale transfer. The core side takes only the flush request of a
stale configuration transfer and leaves ENABLE at 0, because a flush request
stays pending until the core takes it, while ENABLE may have been written
during the reset. ENABLE comes
with the next transfer. A stale flush request may be applied twice, once
before and once after the core reset. This is harmless, because the repeated
flush follows a reset that has already cleared the data path, with no beat
taken in between since the core-side ENABLE is 0 after the reset.

A transfer that is not stale and brings ENABLE = 1 and a flush request
while the core-side ENABLE is 0 starts the flush as any flush request does,
and applies ENABLE three cycles after the capture. Counted in core edges
from the capture on edge c, the flush counter is loaded on edge c + 1, the
data path reset register falls on c + 2 and the input buffer's copy on
c + 3, so the buffer is in reset on edge c + 4. ``s_axis_tready`` is
computed on c + 3 from ENABLE still at 0, so it stays low, and no beat is
taken ahead of the flush.

A reset of the requesting side drops its request, while the other side's
synchronizer can still show it high for two cycles and take the data. The
sender's data register therefore resets to the source's own reset value. For
the configuration crossing that is CONTROL's reset value (ENABLE 1, no
flush), so a capture after a fabric reset sees each bit either as it was or
at its reset value. The bits can differ, because the request falls on the
edge on which the data changes and the core's synchronizer still shows it
high for up to three core cycles. With a data reset of 0, a fabric reset 15
fabric cycles after a flush request let the core take ENABLE = 0 and hold
``s_axis_tready`` low as if a second flush ran (design review, row B1).

7.4 Minimum Reset Length
------------------------

Each reset must be held long enough for every register of its domain to be in
reset at the same time. The core reset reaches its registers through the
pipeline of section 7.1, so they enter the reset on different edges. The
edges are listed below, counted from the pin's fall, with one edge allowed
for the synchronizer to capture it.

=====================================================================  ==========
Registers                                                              First edge
=====================================================================  ==========
core-side configuration, counters, status sender, output skid buffer   5
input buffer, splitter, staging, sequencer, realign, spine boundary    6
partition registers                                                    8
=====================================================================  ==========

A reset held for N cycles at the pin keeps each register in reset for N
cycles from its first edge, so the whole domain is in reset together for
N - 3 cycles. The clock gates add no cycle, because each enable includes the
reset and passes the gate latch while the clock is low. The crossings add no
term, because after its own reset each side relies on the refill and, on the
requesting side, on the acknowledge reading low (section 7.3), not on the
length of the reset. The minimum length of ``core_rst_n`` is 16 core_clk
cycles (15.1 ns), which keeps the whole domain in reset together for 13
cycles.

Every register of the fabric domain takes the reset from the same register,
on the fifth edge after the pin falls at the latest. The minimum length of
``fabric_rst_n`` is 16 fabric_clk cycles (30.0 ns). Both minimum lengths
hold with the resets alone, together and in any cycle of a transfer between
the clocks, and the testbench applies exactly these lengths. A flush holds
the data path reset for 16 core cycles in the same way and does not touch the
crossings.

7.5 Status After a Core Reset
-----------------------------

A core reset drops the request of the status crossing and sets its data to
0. The sender enters the reset on the fifth core edge after the pin falls at
the latest, and the fabric side sees the request fall within three fabric
edges after that, at most 5 x 943.4 ps + 3 x 1876 ps = 10.3 ns after the pin
falls. A reset of the minimum length (15.1 ns) has therefore ended this
exchange before the pin rises.

The register file also takes ``core_rst_n`` through a two-flop synchronizer
of the fabric domain. While it sees the core reset it sets CORE_RESET
(STATUS bit 9) and shows the reset view: LINK and CORE_RESET as held, every
other STATUS field 0 and every counter 0. It keeps the reset view until the
first status capture after it no longer sees the core reset. The reads after
the pin falls return the values listed below, counted in rising edges of
``fabric_clk`` after the fall.

=============  ===============================================================
Read taken on  Value
=============  ===============================================================
edge 1 to 3    the held snapshot
edge 4         the held snapshot, the reset view, or a snapshot in which some
               fields already read 0
edge 5 on      the reset view, until the first status transfer after the reset
=============  ===============================================================

The synchronizer's first stage may miss the fall on edge 1 and takes it on
edge 2 at the latest, its second stage shows it after edge 3, and the reset
view is set after edge 4, so a read taken on edge 5 (9.4 ns) sees it. A
transfer that the core requested before the reset is captured at most
10.3 ns after the fall, while the reset is seen until at least
15.1 + 1.876 = 17.0 ns after it, so no such transfer ends the reset view.

The first status transfer after the reset carries the core's own status. Its
request rises on the seventh core edge after the pin rises, three edges for
the synchronizer and register and three for the refill, and the fabric side
captures it two edges later. It arrives between 9.4 ns and the latency of a
status register (WDEC Interface, section 4.7) counted from the core reset
register on the third core edge after the pin rises, that is
25 ns + 3 x 943.4 ps = 27.8 ns, after the pin rises.

The derivation, the effect of both resets together and the release 1.0
behaviour that this replaces are given in the WDEC Status Reset ECO.


8 Floorplan
===========

8.1 Die and Partitions
----------------------

The top is a landscape die of 5:4. The four partitions sit in a 2x2 grid
around a horizontal spine between the two rows, and a vertical channel of
12 um separates the two columns. The north row is placed R0 and the south
row MX, so that the port edge of each partition faces the spine. Die and
core coincide in the partition, so the partitions abut the spine and the
channel directly.

The outlines were derived from the first synthesis at
``SYMBOL_QUEUE_DEPTH`` = 48 as listed below.

=============================================  ==================================
Quantity                                       Value
=============================================  ==================================
Macro area of a partition                      8 x 8.36 x 42.0 + 8.36 x 33.6 = 3,090 um²
Standard-cell area from synthesis              3,150 um²
Synthesized area with macros                   6,240 um²
Partition area at 52% utilization              12,000 um²
Partition at the planned aspect of 134:87      135.6 x 88.6 um
Partition outline, on the grid                 135.648 x 88.56 um (12,013 um²)
Die width, two partitions and the channel      283.338 um
Spine, from a 5:4 die                          49.68 um
Die height, two partitions and the spine       226.8 um
Die                                            283.338 x 226.8 um (64,261 um²)
=============================================  ==================================

The partition width is a multiple of 0.432 um (sites and M5 tracks) and its
height a multiple of 2.16 um (rows and M4 tracks). The east column starts on
the M5 pin grid 12 um east of the west column, and the die width is rounded
to whole sites. The spine takes the height that a 5:4 die leaves between the
rows, 283.338 / 1.25 - 2 x 88.56 = 49.55 um, rounded to the 2.16 um grid on
which the north row then stands. The die is 1.249:1. The spine and channel
cover 16,209 um², and the top's six macros take 2,341 um² of it.

8.2 Spine and Channel
---------------------

The spine holds the top logic and macros in data-flow order from west to
east: input registers, the two table staging macros, splitter and sequencer,
register file, then the realign FIFOs in two facing pairs and the output
stage. The staging macros stand at the west end, turned MY with their pins
east, where only the input stream crosses them. Placed between the splitter
and the realign FIFOs, a staging macro was crossed by some 670 nets and
stalled the detailed router. For the same reason only every third M6 pair
of the top's grid stays over a staging macro (section 9.1). The register file sits at the channel,
where the AHB signals, clocks and resets come up from the south edge. The
boundary registers of each partition sit in the spine next to it, on the
spine's side nearest that partition. The channel carries only routes and
clock buffers.

8.3 Partition
-------------

Inside a partition each lane is a cluster of its two table macros with the
lane logic between them. The macros face each other, MY on the left and R0
on the right, so that both pin edges face the lane logic. The four clusters
stand in a row along the edge away from the spine, lane 0 to the west. The
odd table of one cluster and the even table of the next stand at least
72 nm apart, the wide-metal spacing of M4 and M5, because their obstructions
at 10 nm broke the metal spacing. The word buffer stands at the middle of
the port edge, with the fetchers and symbol queues between it and the lanes.
The clock pin sits on the port edge 2 um east of the word buffer's halo.
A strip of 3 um along the pin edge of every macro is kept at half density
for the hold buffers of the macro inputs.

8.4 Activation Bus
------------------

The NPU's activation bus owns one third of the M6 tracks over each
partition. It runs west to east in two horizontal bands, from 14.76 to
29.52 um and from 59.04 to 73.8 um in the partition's own coordinates, which
together take 29.52 um, one third of the 88.56 um height. The bands are
placed symmetric about the partition's horizontal centre line, so that one
partition layout serves the R0 and the MX row at the same heights. The top
keeps M6 free in the same bands across the channel. Partitions route signals
on M2 to M6 outside the bands, and the top routes up to M7 and crosses
partitions on M7 only.

8.5 Pins
--------

The top's pins are placed by interface as listed below.

=======  =======================================================  ====
Edge     Ports                                                    Pins
=======  =======================================================  ====
West     ``s_axis_*``                                             290
East     ``m_axis_*``                                             260
South    ``ahb_*``, ``core_clk``, ``fabric_clk``, both resets     87
North    ``scan_*``                                               39
=======  =======================================================  ====

The west and east pins are placed on the spine's part of the edge. The
south pins come up the channel with the clocks and resets in their middle,
and the north pins come down it. The partition's 248 pins are all on its
port edge on M5. The clock pin is placed first, and the others follow a
rough placement of the cells that read them, with none under the word
buffer or next to the clock pin. The partition's supply rails straddle its
port edge and the opposite edge, and the via stacks on them reach past the
outline: 9 nm on M1 and M2, 17 nm on M3 and 12 nm on M4 and M5. The
abstract's obstructions keep that extent, so that the top's wires keep
their spacing to this metal. The top reads a copy whose obstructions are
opened around every pin on M5, from their outer edge to 100 nm past the
pin and 150 nm beside it, because the abstract's own obstruction covered
the pins. The partition's metal inside those windows is shown again: a
wire that runs on from a pin is drawn as more of that pin, and any other
metal as an obstruction. The top's abstract follows the same rules at the
die: its obstructions reach as far past the die edge as the top's metal,
its pin windows start at their outer edge, and the top's metal inside its
windows and other openings is shown again. Every piece of a level's metal
thus lies inside its abstract's obstructions and pins.


9 Power Grid and IR Budget
==========================

9.1 Grid
--------

M1 and M2 carry the cell rails. The straps of both levels are listed below.

=========  =====  ==========  ===========  ================================================
Level      Layer  Width (um)  Pitch (um)   Notes
=========  =====  ==========  ===========  ================================================
Partition  M5     0.216       2.7          vertical, one extra pair beside each side of the word buffer
Partition  M6     0.288       5.4          horizontal, outside the bus bands, the partition's supply pins
Partition  M6     0.288       5.4          extra straps between the core ones over the lane clusters
Top        M5     0.12        2.16         vertical, spine and channel
Top        M6     0.288       4.32         horizontal, a third of the pairs over staging
Top        M7     0.544       5.4          vertical, joins the partition's M6 pins
Top        M8     1.6         6.25         horizontal mesh
Top        M9     1.6         6.25         vertical mesh, carries the bumps
=========  =====  ==========  ===========  ================================================

The pitch is that of one VDD and VSS pair. No M6 strap of the partition may
run inside the bus bands, so below a band the nearest M6 strap is up to
7.4 um away. The partition's M5 straps therefore stand at half the M6 pitch
and at the second width of the layer's width table. The extra pair beside
the word buffer feeds the row ends at the root of the clock tree, whose
rails otherwise ran 2.5 um past their last strap.

The memories' M4 supply pins join the M5 straps through single-cut vias,
and no such via stands within 0.15 um of a memory's side. A via that fills
the 96 nm pin height, or one at the end of a pin next to a signal pin on the
same track, breaks the M4 rules wherever the pins are not drawn, as in the
top's GDS, where the partition's memories stay black boxes. Over each table
staging macro only every third M6 pair of the top is kept, so the wires
along the spine keep most M6 tracks there and the macro's M5 straps are fed
every 13 um.

The top's M8 and M9 mesh is fed from the VDD and VSS bump array at 50 um
pitch. The bumps form a checkerboard with a VDD bump on the die centre, and
a bump is kept only where its whole landing pad lies on the die, which gives
13 VDD and 12 VSS bumps. Each bump is modelled as feed points 4 um apart on
the M9 straps of its net under its 16 um landing pad. The M9 straps repeat
every 6.25 um, an eighth of the bump pitch, so every pad covers straps of its
own net alike.

9.2 IR Budget
-------------

The limit is 3% static drop per rail at 1.25 times the power-virus power.
Static drop scales with current, so at the virus power itself the two levels
together may drop 3% / 1.25 = 2.4%. The partition and top drops add, because
the partition grid hangs from the top's M7 straps. The budget is shared as
listed below.

=========  ============  ==========================================================
Level      Drop          Reason
=========  ============  ==========================================================
Partition  0.4%          an ASAP7 block's grid drops about 0.2 to 0.3% at this density
Top        2.0%          the whole die current reaches the grid through about 13 bumps a rail
Sum        2.4%          3% at 1.25 times the virus power
=========  ============  ==========================================================

The first power estimate was 30 mW a partition and 25 mW for the top. The
power report of the partition gives 27.2 mW over the window of the workload
run, an estimate because its macros count at the stated figures. With the
top still at its planned 25 mW, the die takes about 134 mW, or about
2.1 W/mm² over 0.0643 mm².

9.3 Macro Power
---------------

The macro power for IR is the set of figures in section 5, at full read rate
under the virus. That is 8 x 1.5 + 2.5 = 14.5 mW in a partition and
2 x 2.5 + 4 x 2.0 = 13.0 mW at the top. The platform Liberty already gives
1.345 pJ on each edge of each macro clock pin, which is 2.85 mW a clock pin
at 1.06 GHz and 5.7 mW for a two-clock register file. The flow therefore
uses a run-time copy of each macro Liberty without internal power, and the
sign-off configuration names that copy and adds the figures above. Under the
virus every lane reads its table every cycle, so the lane clusters and the
spine are the hot spots.


10 Scan
=======

The design has full scan with SDFH flops, swapped in after the floorplan and
stitched by location after global placement, with one clock domain per
chain. Shift runs at 100 MHz on both clocks with ``scan_en`` at 1, and the
clock gates are held open by their test enable. The 19 chains are listed
below.

=======  =============  ======  ==========================================
Chain    Level          Domain  Ports
=======  =============  ======  ==========================================
4p + c   u_partition_p  core    ``scan_in[4p+c]``, ``scan_out[4p+c]``, c = 0 to 3
16, 17   top            core    ``scan_in[17:16]``, ``scan_out[17:16]``
18       top            fabric  ``scan_in[18]``, ``scan_out[18]``
=======  =============  ======  ==========================================

The top passes the 16 partition chains through to its north pins. The chains
exist only in the stitched netlist, so in RTL the partition's
``scan_out`` and the top's three scan outputs are tied to 0. As stitched, a
partition's four chains hold 1,253 or 1,254 flops (5,013 in all), the top's
core chains 16 and 17 hold 3,044 flops each, and its fabric chain 18 holds
167 (163 in release 1.0, before the status reset ECO added four).


11 Timing Budgets
=================

11.1 Top Ports
--------------

Port budgets count from the mean clock arrival at the port registers. The
top's budgets and the time left inside for the path between the pin and its
register are listed below, with the 28 ps setup uncertainty taken off.

===================  =====  ==========  ===========  ============  ============
Ports                Edge   Clock       Input delay  Output delay  Left inside
===================  =====  ==========  ===========  ============  ============
``s_axis_*``         west   core_clk    470 ps       470 ps        445 ps
``m_axis_*``         east   core_clk    375 ps       375 ps        540 ps
``ahb_*``            south  fabric_clk  845 ps       845 ps        1003 ps
``scan_*`` in func   north  either      50%          50%
every port in shift         10 ns       2.5 ns       2.5 ns        7472 ps
===================  =====  ==========  ===========  ============  ============

The minimum input and output delays are 0 ps. Each port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. All top ports are registered
except the clocks, the resets, which enter their synchronizers, and the scan
pins.

11.2 Partition Ports
--------------------

Every partition port is registered inside the partition, and the spine
registers each top signal next to the partition, so a boundary path is one
register-to-register hop of one core period. The period is split as a budget
between the two sides. The top side carries the spine register's clock to
output, the spine wire to the pin and the clock skew between the levels (up
to 100 ps), while the partition side carries only the wire from its pin to a
register placed beside it, or back. The top side therefore gets the larger
share, as derived below.

==========================================  ==========
Quantity                                    Value
==========================================  ==========
Core period                                 943.4 ps
Setup uncertainty                           28 ps
Top side (input and output delay, 60%)      566 ps
Of which skew between the levels            100 ps
Left for spine register and wire            466 ps
Partition side (943.4 - 566 - 28)           349 ps
==========================================  ==========

The partition is therefore constrained with an input delay and an output
delay of 566 ps (60% of the period) on all data and control ports, and 0 ps
minimum. In shift mode the same share of the 10 ns period gives 6.0 ns.
``scan_en`` is static within each mode, so the constraints hold it by case
analysis in both modes, and no sign-off mode times its net. The flat timing
check times the clock gates' SE pins in shift.

11.3 State Loop
---------------

The state loop of each substream (table read, bit extraction and add) must
close in two cycles (1887 ps), because a lane alternates only two substreams. The
budgets of the two cycles are listed below.

=======  ==============================================================  =========
Cycle    Path                                                            Budget
=======  ==============================================================  =========
A        period less uncertainty                                         915 ps
A        macro address setup (50 ps plus 10%)                            55 ps
A        left for state clock to output, state select and wire to macro  860 ps
B        period less uncertainty                                         915 ps
B        macro clock to output (218 ps plus 10%)                         240 ps
B        left for parity select, bit extraction, add and state setup     675 ps
=======  ==============================================================  =========

Cycle B is the critical one. Its path is estimated at about 600 ps with
uncertainty and OCV, which leaves about 340 ps. The window update follows
the bit count out of the macro in cycle B, and the top-up from the staged
word goes into the idle cycle. The state registers must sit close to their
macro pins, which is why each lane is a cluster with its macros. The routed
partition meets setup at SS over all its paths, the state loop included
(section 13), and paths through the macros are estimates because their
timing views are typical only.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must
be within 5% of the period (47 ps) before routing starts. Placement gave
+16.7 ps in the partition and +62.6 ps at the top.


12 RTL Freeze
=============

The RTL is frozen at the commit named in the README. From that commit on,
the partition outline of 135.648 x 88.56 um (12,013 um²) and the die of
283.338 x 226.8 um (64,261 um², 5:4) are fixed, with the activation bus
bands at 14.76 to 29.52 um and 59.04 to 73.8 um in the partition. The
outline comes from 52% utilization of the synthesized area with macros
(6,240 um²) at the aspect of 134:87, and the die from two partition widths
and the 12 um channel by two partition heights and the 49.68 um spine
(section 8.1). An RTL change after the freeze needs a reason from a report,
a review or a failing test, and its commit names that reason.


13 Results
==========

The measured figures are listed below against their targets. Runs are named
as in the table of runs in ``runs/``. The sign-off figures come from the
closing runs partition-signoff-clean and top-signoff-clean, made by
``make signoff`` from a clean checkout, and the bench figures from the
testbench run named, as executed in those runs. Release 1.8 lays the top
out again with the partition unchanged; the figures of that layout are in
the WDEC Release Notes, section 9. Figures marked (est.) rest
on the typical-only timing views or on the stated power of the SRAM macros,
so they are estimates.

=================================  =====================  ==================================  ======================
Figure                             Target                 Measured                            Run
=================================  =====================  ==================================  ======================
Output rate, power virus           2.0 cycles a word      2.000                               ``test=workload``
Table reads a lane a cycle, virus  1 (every cycle)        1.000                               ``test=workload``
Output rate, skew case             2.0 cycles a word      2.000                               ``test=skew``
Output rate, maxbits case          2.0 cycles a word      2.000                               ``test=skew``
Gap between tensors                256 plus pipeline      269 cycles                          ``test=workload``
Partition cells                    estimate 23,000        20,676                              partition-signoff-clean
Top's own cells                    estimate 14,000        22,363                              top-signoff-clean
Partition setup, SS                at least 0             +28.0 ps (est.)                     partition-signoff-clean
Partition hold, FF                 at least 0             +9.9 ps (est.)                      partition-signoff-clean
Partition IR drop                  0.4%                   0.27% VDD, 0.25% VSS (est.)         partition-signoff-clean
Partition power, workload window   30 mW planned          27.2 mW (est.)                      partition-signoff-clean
Partition clock, TT                slew 60 ps             slew 35.9 ps                        partition-signoff-clean
Top setup SS, hold FF              at least 0             +46.6 ps, +9.4 ps (est.)            top-signoff-clean
Flat setup SS, hold FF             at least 0             +23.6 ps, +10.3 ps (est.)           flat timing
Flat shift setup SS, hold FF       at least 0             +5,669 ps, +7.2 ps                  flat timing
Core clock skew, flat, SS and FF   100 ps                 29.8 ps, 31.3 ps                    flat timing
Top IR drop                        2.0%                   0.96% VDD, 1.04% VSS (est.)         top-signoff-clean
IR drop at 1.25 times the virus    3% in every instance   at most 1.55% (est.)                drop by instance
Power of the whole block           none                   137.5 mW (est.)                     top-signoff-clean
SLVT share                         25% of cells           0.0%                                SLVT check
=================================  =====================  ==================================  ======================

The top's setup and hold use the partition's timing models, and the flat
timing joins both levels' netlists and parasitics and times every register
of both levels in both modes. Both levels are signed off. The partition's
mutant draw catches 26 of 30 and the top's 27 of 30, against a bar of 85%.
