==================
WDEC Design Review
==================

Each row below is a failing case found by review of the architecture, with
its severity, the fix or the reason for none, and the bench run (by its
plusarg) or flow check that covers it. Sections are those of the WDEC
Specification, and coverage stays planned until its run is recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A closed clock gate hides the synchronous reset from idle lanes,
       fetchers and the register file, so ``m_axis_tvalid`` and
       ``s_axis_tready`` come out unknown. A lane gate closed during a table
       load loses the broadcast writes.
     - serious
     - Each gate enable includes the domain's reset, and a lane's enable
       includes the table load. The minimum reset length covers the gate
       latch (section 7.4).
     - Four-state simulation after reset, ``test=basic``,
       ``test=reset_min`` (planned)
   * - R2
     - A core reset in mid-tensor with the stream running leaves the rest of
       the tensor stalled on credits or shifts all later tensors. Data
       before the first header, or a short table, never starts a broadcast.
     - serious
     - Drop mode after a reset or flush (refined by C2). Framing errors are
       sticky, raise the interrupt and stop the input until a flush.
     - ``test=core_reset``, ``test=framing`` (planned)
   * - R3
     - The core samples CONTROL while the host writes it or while the fabric
       resets, and keeps mixed bits for a whole tensor. After a short reset
       of one side the first transfer looks acknowledged.
     - moderate
     - Configuration reaches the core only through the handshake, with the
       rules after a reset of section 7.3 (refined by C5).
     - ``test=edge`` with a CONTROL write as a header arrives,
       ``test=core_reset``, ``test=fabric_reset``, crossing check with the
       handshake as a qualified crossing (planned)
   * - R4
     - The Liberty's internal power of 2.85 mW a macro clock pin is added to
       the stated macro power, so macro power is about three times too high
       and the IR figures about double.
     - moderate
     - Run-time Liberty copies without internal power, with the stated
       figures as the macro power (section 9.3).
     - Power report of both levels, IR runs (planned)
   * - R5
     - An IR split of 0.6% and 1.8% leaves the top short, since about 1.9%
       is expected there even with a bump at every grid point, and the
       checkerboard gives about 13 bumps a rail.
     - moderate
     - Split of 0.4% in the partition and 2.0% in the top. M8 and M9 sized
       from the first top IR run.
     - IR runs at both levels with the bumps as placed, IR maps (planned)
   * - R6
     - The platform memory models OR a write into the old word and start
       as X, so each table load after the first corrupts entries.
     - moderate
     - Behavioural models of the project in which a write replaces the
       word (section 5).
     - ``test=basic`` on RTL and netlists (planned)
   * - R7
     - The queues cannot hide a table load, so each tensor boundary shows
       256 cycles plus the pipeline, and a rate window across it reads 2.07
       to 2.26 cycles a word.
     - minor
     - The gap is stated, and ``cycles_per_word`` is measured inside one
       tensor (section 4.5).
     - ``test=workload`` with the rate and gap figures (planned)
   * - R8
     - With the next table sent after a tensor's last data word, the virus
       kept the lanes busy through staging by only 3 to 30 cycles.
     - minor
     - The next two headers and tables may be interleaved with the data.
     - ``test=workload`` (planned)
   * - R9
     - A registered ``scan_en`` at the partition boundary would be a scan
       flop itself and break all chains.
     - minor
     - Clocks and ``scan_en`` are not registered, and ``scan_en`` has its
       separate buffer tree.
     - Scan shift simulation through all 19 chains (planned)
   * - R10
     - Macro orientations limited to R0 and MY conflict with the MX south
       row, whose macros appear as MX or R180.
     - minor
     - Allowed orientations are R0, MY, MX and R180, with no rotation.
     - Floorplan check in CI (planned)
   * - R11
     - The partition clock pin and the word buffer were both placed at the
       middle of the port edge.
     - minor
     - The clock pin sits beside the word buffer, clear of it.
     - Floorplan check of pin sides, partition clock tree report (planned)
   * - C1
     - A valid table of one 7-bit, two 9-bit and 253 8-bit symbols, with
       partition p's substreams starting with 16p 7-bit symbols, gives runs
       of eight words for one partition. With one word a partition a cycle,
       a beat of four such words takes four cycles, and the output falls to
       one word in four cycles.
     - serious
     - An 8-word queue for each partition after the credit check. A beat is
       taken in one cycle when its words fit.
     - ``test=skew`` with the rate figure (planned)
   * - C2
     - A restart at a header interleaved with the previous tensor's data
       decodes that data as the new tensor, because data words carry no
       tensor number.
     - serious
     - Restart flag in the header. After a reset or flush the splitter
       drops words until a flagged header.
     - ``test=core_reset`` on the restart stream (planned)
   * - C3
     - While the MAC array holds ``m_axis_tready`` low, waiting words take
       the next tensor's format and ``m_axis_tlast``. The FIFOs carry no
       tensor tag and can hold 64 one-word tensors.
     - serious
     - Output descriptor queue of four {W, format}, popped at the last
       word. The sequencer waits while it is full.
     - ``test=edge`` and ``test=random`` with ``m_axis`` back-pressure
       (planned)
   * - C4
     - A third header ahead of the current tensor's data waits for a
       staging macro that frees only after that data has been decoded, and
       the stream stops.
     - serious
     - None in hardware. Input rules 4 and 5 (section 3.2) require header
       n + 3 after tensor n's last data word and table n before tensor n's
       data, and are not detected.
     - ``test=workload``, ``test=random`` with streams at the interleave
       limit (planned)
   * - C5
     - After a reset of one domain, a synchronizer reset to 0 reads the
       acknowledge as low while the real one is still high, and the stale
       acknowledge completes a new transfer before its data is taken.
     - serious
     - Synchronizers have no reset. After its own reset each side ignores
       its synchronized input for 3 cycles, and a requester then waits for
       it to be low. The minimum reset
       length covers the handshake's return to idle (section 7.4).
     - ``test=reset_sweep``, ``test=reset_min``, ``test=core_reset``,
       ``test=fabric_reset`` (planned)
   * - C6
     - A flush clears the output skid buffer and withdraws
       ``m_axis_tvalid`` before the word is taken, which AXI4-Stream
       forbids.
     - moderate
     - The flush spares the skid buffer, so offered words stay valid and
       stable until taken.
     - ``test=framing`` with ``m_axis_tready`` low across the flush, stream
       protocol assertions in all runs (planned)
