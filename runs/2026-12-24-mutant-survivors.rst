=====================================
Mutant Survivors Answered at the Ports
=====================================

The closing sign-off of release 1.0 left three survivors in the top's draw
and four in the partition's. Each was applied by hand to a scratch copy of
the RTL, and every bench run was compared with the unmutated design at the
ports (beats taken, output words, ``s_axis_tready``, ``m_axis_tvalid``,
``ahb_hreadyout``, ``ahb_irq`` and ``ahb_hrdata``). Tests were added only
where a stated behaviour differs, inside the existing twelve runs.

The survivors and their answers are listed below.

=====================================================  ===========================================  ==========================================
Survivor                                               Test                                         Result
=====================================================  ===========================================  ==========================================
top 17, event counter carry above 0x0FFFF000           none                                         survives, needs 268,431,360 output words
top 19, status settle count bit 0 stuck at 1           STATUS from the first ready cycle after a    caught by ``test=fabric_reset``
                                                       fabric reset (also ``reset_min``)
top 21, ``!beat_valid`` stuck at 0 in the input        prefill case with idle cycles between        caught by ``test=framing``
buffer's free flag                                     beats
partition 5, fetcher 4's request blocked in a load     none                                         survives, only timing the specification
                                                                                                    leaves free differs
partition 7, round robin turned to fixed priority      none                                         survives, only ``s_axis_tready`` timing
                                                                                                    differs (3 cycles)
partition 10, word-buffer read enable held high        none                                         survives, no port difference
partition 24, lane table written during reset          none                                         survives, every table is broadcast again
                                                                                                    before a read
=====================================================  ===========================================  ==========================================

The top's mutant check on the new bench caught 29 of 30 (control 18 of 20),
and the partition's 26 of 30 (control 18 of 20), both above their bars. The
control survivors top 91 and 110 and partition 97 and 107 also stay: top 110
is killed from a zero start but not from the check's all-ones start, and
partition 107 needs a tensor of at least 2^21 words. Gate simulation and
coverage of the 1.0 configuration were not rerun on the new bench; the
ECO's whole sign-off ran both on the patched bench and passed.
