=========================================
Closing sign-off and release 1.0
=========================================

Three rounds of the whole sign-off ran on clean checkouts, each with an
empty build folder and the default of four threads.

=========================  ========  ==============================================  ==================
Run                        Commit    What ran                                        Verdict
=========================  ========  ==============================================  ==================
partition-signoff-record   dc21352   ``make all``, then ``signoff run --record``     PASS
top-signoff-record         dc21352   the same, after the partition                   PASS
partition-signoff-clean    d9597b1   ``make signoff``                                PASS
top-signoff-clean          d9597b1   ``make signoff``                                PASS
partition-release          d9597b1   ``signoff run --release`` after make signoff    PASS
top-release                d9597b1   ``signoff run --release`` after make signoff    PASS
=========================  ========  ==============================================  ==================

The first round renewed ``runs/signoff.csv``, because the top's setup slack
had moved by 24.7 ps since the figures of c22ade3, more than the record
allows, and the workload run gives two new figures. Commit d9597b1 differs
from dc21352 only in that file and the run records, so the clean round built
the same layouts and gave the same figures. The clean round is the sign-off
of the design, and d9597b1 is release 1.0.

1 Verdicts
==========

The clean round printed the lines below, the sign-off's verdicts and the
summary lines of the own checks. ``make signoff`` took 55 minutes from an
empty build folder.

.. code-block:: text

   SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS check-scan wdec_top: 19 chains, 26303 flops shifted
   PASS check-xsim wdec_top: 1586 core and 798 fabric cycles checked, 144 of 144 words and 3 tensors taken
   PASS check-slvt all levels: 0.0% SLVT (0 of 133208 cells, limit 25%)
   PASS check-flat
   PASS ir-instances: 10 of 10 within 3.0% at 1.25 times the run's power, worst u_partition_0 VDD 1.546%
   8 passed, 0 failed

The release runs, ``signoff run signoff/NAME.toml --release`` with their
own output folders in the same checkout, printed the lines below. The
partition's ran beside the top's clean run, and the top's after it.

.. code-block:: text

   SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Worst Paths
=============

``make worst-paths`` lists the five worst setup paths at SS and hold paths
at FF in functional mode of each level's clean run. The slack is the margin
left against a limit of 0. The top's paths end at its own registers or at a
partition, which the top times by the partition's model.

The partition's paths are listed below.

=====  =====  =================================================  ===================================================
Check  Slack  Start                                              End
=====  =====  =================================================  ===================================================
setup  28.0   ``g_lane[2].u_lane.u_table_odd.u_macro``           ``g_substream[4].u_fetcher.window[19]``
setup  28.8   ``g_lane[1].u_lane.u_table_odd.u_macro``           ``g_substream[3].u_fetcher.window[2]``
setup  29.7   ``g_lane[1].u_lane.u_table_odd.u_macro``           ``g_substream[3].u_fetcher.window[45]``
setup  33.4   ``g_lane[2].u_lane.u_table_odd.u_macro``           ``g_substream[4].u_fetcher.window[18]``
setup  34.3   ``g_lane[3].u_lane.u_table_odd.u_macro``           ``g_substream[7].u_fetcher.window[6]``
hold   9.9    ``u_ports.table_addr_q[5]``                        ``g_substream[6].u_fetcher.staged[54]``
hold   12.6   ``g_substream[0].u_symbol_queue.g_entry[9]``       ``g_substream[0].u_fetcher.window[13]``
hold   12.9   ``u_ports.table_data_q[28]``                       ``g_lane[2].u_lane.u_table_even.u_macro``
hold   13.1   ``g_lane[3].u_lane.x[0]``                          ``g_substream[4].u_symbol_queue.g_entry[7]``
hold   13.4   ``u_ports.table_data_q[25]``                       ``g_substream[6].u_fetcher.staged[51]``
=====  =====  =================================================  ===================================================

The top's paths are listed below.

=====  =====  =================================================  ===================================================
Check  Slack  Start                                              End
=====  =====  =================================================  ===================================================
setup  46.6   ``u_core_control.u_tensors.count[1]``              ``u_core_control.u_tensors.count[31]``
setup  52.2   ``m_axis_tready``                                  ``u_output_stage.m_axis_tdata[167]``
setup  56.5   ``m_axis_tready``                                  ``u_output_stage.m_axis_tdata[41]``
setup  58.1   ``scan_in[9]``                                     ``u_partition_2``
setup  65.1   ``scan_in[8]``                                     ``u_partition_2``
hold   9.4    ``u_splitter.credit[7][3]``                        ``u_splitter.decide_credit_need[26][0]``
hold   9.9    ``u_splitter.g_word_queue[3]`` entry 5, bit 65     ``u_splitter.g_word_queue[3]`` entry 7, bit 12
hold   10.1   ``u_splitter.credit[19][3]``                       ``u_splitter.credit[31][4]``
hold   10.2   ``u_splitter.g_word_queue[3]`` entry 5, bit 34     ``u_splitter.g_word_queue[3]`` entry 0, bit 31
hold   10.5   ``u_sequencer.tensor_words[14]``                   ``g_spine[3].u_spine.slice_data_out[46]``
=====  =====  =================================================  ===================================================

Slacks are in ps. The partition's worst setup paths run from a lane table's
read data into the fetcher's window, the cycle B of the state loop, and rest
on the typical-only timing views of the tables. Flat timing of both levels
gives +23.6 ps for setup at SS and +10.3 ps for hold at FF in functional
mode, and +5,669 ps and +7.2 ps in shift, over all 26,345 registers.

3 Static Drop
=============

The drop at the virus power, as the sign-off's ir check gives it, is listed
below.

==============  ======  ======  ===================================================
Level           Rail    Drop    Worst point
==============  ======  ======  ===================================================
wdec_partition  VDD     0.27%   1.91 mV at ``clkbuf_leaf_4__05721_`` (91.58, 87.75)
wdec_partition  VSS     0.25%   1.72 mV at ``rebuffer404`` (96.39, 28.08)
wdec_top        VDD     0.96%   6.75 mV at the supply node of ``u_partition_0``
                                (67.82, 163.93)
wdec_top        VSS     1.04%   7.30 mV at ``clkbuf_3_2__f_core_clk`` (213.41, 102.06)
==============  ======  ======  ===================================================

``make ir-instances`` gives at most 1.55% at 1.25 times the virus power
(``u_partition_0``, VDD), against the limit of 3%. The maps in doc/images
were drawn from the clean round by ``make ir-maps``.

4 Not Checked
=============

The drc check runs the kit's deck on a sample of windows (36 of 126 in the
partition, 134 of 667 in the top). Paths, power and drop that touch the SRAM
macros rest on typical-only views and the stated macro power. Four mutants
of the partition's draw survive: a fetcher's read request held on, round
robin turned to fixed priority, the word buffer's read enable held high and
a lane table write during reset. Each changes only behaviour inside the
partition that the specification states (sections 4.6 and 5). Testbench
assertions on the memory pins showed each of them in a scratch copy of the
bench, but the sign-off's design check refuses a bench that reaches inside
the design, so none of them landed. Three mutants of the top's draw survive
as well (an event counter carry beyond 0x0FFFF000, a handshake settle count
and the input buffer's free flag).
