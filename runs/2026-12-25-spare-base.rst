==============================================
Spare Base: Layouts and Sign-off
==============================================

The spare base is the compact derivative (release 1.3) with spare cell
groups in its base layers at both levels, in the same outlines and with
the same pins (doc/spares.rst). ``make spare`` builds both levels with the
release's scripts, the derivative's settings and ``SPARES=1``, beside the
other builds. After each flow change below, the final DEFs of
``wdec_partition``, ``wdec_top``, ``wdec_top_eco``, ``wdec_partition_1200``,
``wdec_top_1200``, ``wdec_partition_compact`` and ``wdec_top_compact`` were
compared by checksum with those of the clean release 1.3 build and were
equal. Every run used four threads.

The runs that decided something are listed below. Figures are the flow's
own timing after the named stage, at SS for setup and FF for hold, except
the sign-off rows.

=====================  ============  ==================================================  ==========================
Run                    Commit        What changed                                        Result
=====================  ============  ==================================================  ==========================
spare-first-place      working tree  16 partition groups (lanes 3 each, word buffer      reach 38.9 um in the word
                                     and fetchers 2, control 2), placed, not yet         buffer and fetchers; cells
                                     legal                                               in a bus band
spare-plan-2           working tree  groups legal and FIRM on rows; word buffer and      partition +28.95 ps placed,
                                     fetchers 4 groups; top register file 4 groups       +26.8 / +9.3 ps routed
spare-control          c015977       the spare base's path with SPARES=0, both levels    partition +16.41 / +6.52,
                                     (review row S6), not signed off                     top +20.32 / +10.97 ps
spare-signoff          8e22642       whole sign-off of both levels, --record             see section 3
spare-release          a4e9bf8       clean make signoff, all nine levels; --release on   39 of 39 steps; PASS
                                     both spare configurations                           (sections 5 and 6)
=====================  ============  ==================================================  ==========================


1 First Placement with Spares
=============================

The first partition with spares inserted its groups after global
placement at the registers' k-means centres and left them PLACED for the
legal placement to move. The spare check then failed on two rules. The
legal placement had moved cells of ``spare_lane0_1`` and ``spare_lane0_2``
down into the bus bands, because each group had been sized to the band's
edge without a row to spare:

::

   FAIL  places       37 faults: spare_lane0_1_and2x2_0 in keep-out 0.0 53.28 126.576 66.6, ...
   INFO  reach wordfetch   1258 registers, farthest 38.9 um (g_substream[2].u_fetcher.window[11]$_SDFF_PP0_)
   FAIL  reach        beyond 30.0 um: wordfetch 38.9 um

The fetchers are spread over the whole partition, each beside the lane
that it feeds, so two groups could not reach the fetchers of substreams 2
and 4 under the tables. Two changes went into the next run. Each group is
placed on its rows, on the site grid and in the row's orientation, and is
set FIRM, so that the legal placement goes round it and the group stays
where the search put it, clear of the taps. The word buffer and fetchers
get four groups. At the top, the register file got four groups instead of
two, one fabric and one core flop in each, because the status reset change
of release 1.1 needed both and its 62 cells stood near that block.

A first sign-off attempt stopped in its netlist reading, because a tie cell
and its net had the same name. The tie nets are now ``..._tielo_<k>``.


2 Placement and Routing
=======================

Both levels placed and routed without overflow and with no router
violation. The partition's placed setup fell from +39.5 ps to +28.95 ps.
Its worst placed path moved from a fetcher's window to the word buffer's
occupancy logic, 15 logic levels behind ``read_valid``, with no long wire
on it. After routing, the worst path is a lane's table read into its state
adder, as in 1.3. The top's placed worst path moved from the splitter's
header logic to a splitter-to-input-buffer path. Both layouts are compared
with the derivative's below, from the flow's logs.

==============================  ==================  ==================
Figure                          Compact (1.3)       Spare base
==============================  ==================  ==================
Partition placed setup / hold   +39.46 / +8.64 ps   +28.95 / +7.72 ps
Partition GR tightest spot      116%, 1.0% > 100%   113%, 1.0% > 100%
Partition GR overflow           0                   0
Partition routed setup / hold   +39.77 / +14.23 ps  +26.81 / +9.34 ps
Partition design area           7,066 um2 (70%)     7,107 um2 (70%)
Top placed setup / hold         +49.67 / +37.37 ps  +36.33 / +37.25 ps
Top GR tightest spot            123%, 2.1% > 100%   124%, 2.0% > 100%
Top GR overflow                 0                   0
Top routed setup / hold         +14.32 / +11.15 ps  +34.07 / +10.75 ps
Top design area                 48,328 um2 (86%)    48,436 um2 (86%)
==============================  ==================  ==================

The tightest spot of the partition's global route is still in lane 2's
cluster under the odd table, at 113%, and the spare groups stand clear of
it. The top's tightest spot moved to (159.6, 109.4) um, in the spine
beside the realign FIFOs, 5 um east of ``spare_splitter_2``. Both levels'
spare checks passed on the routed DEFs (``make spare-check``). Every
cluster register of the partition is within 21.5 um of a group and every
one of the top within 48.3 um, against bounds of 30 and 60 um.


2.1 Control without Spares
--------------------------

Review row S6 asked what the spares themselves cost, because the spare
base copies the derivative's pins at both levels and so takes another path
through the flow than the derivative did. Both levels were laid out once
more on that path with ``SPARES`` at 0, in build folders of their own::

   make partition-layout partition-shift-sdc top-layout top-views <spare.mk's SPARE_VARS> \
     PARTITION_BUILD=build/wdec_partition_spare0 TOP_BUILD=build/wdec_top_spare0 SPARES=0

The flow's routed figures of the three layouts are listed below.

==============================  ==================  ==================  ==================
Figure                          Compact (1.3)       Control, no spares  Spare base
==============================  ==================  ==================  ==================
Partition setup / hold          +39.77 / +14.23 ps  +16.41 / +6.52 ps   +26.81 / +9.34 ps
Partition GR tightest spot      116%                116%                113%
Partition design area           7,066 um2           7,052 um2           7,107 um2
Top setup / hold                +14.32 / +11.15 ps  +20.32 / +10.97 ps  +34.07 / +10.75 ps
Top GR tightest spot            123%                121%                124%
Top design area                 48,328 um2          48,373 um2          48,436 um2
==============================  ==================  ==================  ==================

Without spares the same path lands below the spare base on setup and hold
at the partition, so the spread against 1.3 is the placer's response to a
different start, and not a cost of the spares. The spares cost 55 um2 of
design area at the partition and 63 um2 at the top against the control.
The control was not signed off.


3 Sign-off
==========

``wdec_partition_spare`` passed its whole sign-off with ``--record``:
SIGNOFF PASS, 29 checks passed, in 777 s. ``wdec_top_spare`` then passed
its whole sign-off with ``--record``: SIGNOFF PASS, 30 checks passed (the
levels check found the partition's run), in about 30 minutes with no other
sign-off beside it. The frozen check kept the routed 1.3 pins, pin order
and outline at both levels. The partition's figures against the
derivative's are listed below.

============================  ==================  ==================
Figure                        Compact (1.3)       Spare base
============================  ==================  ==================
Setup at SS, functional       +41.9 ps            +27.9 ps
Hold at FF                    +13.8 ps            +8.1 ps
Clock skew                    21.4 ps             21.0 ps
Drop at virus power           0.32%               0.31%
Power at the virus load       26.8 mW             26.9 mW
Utilization (sign-off size)   69.9%               70.3%
Mutants                       26 of 30            26 of 30
============================  ==================  ==================

The top's figures against the derivative's are listed below.

============================  ==================  ==================
Figure                        Compact (1.3)       Spare base
============================  ==================  ==================
Setup at SS, functional       +17.8 ps            +45.2 ps
Hold at FF                    +10.7 ps            +10.3 ps
Clock skew                    16.1 ps             24.3 ps
Drop at virus power (worst)   1.09%               1.09%
Power at the virus load       135.8 mW            136.5 mW
Utilization (sign-off size)   86.1%               86.3%
Mutants                       29 of 30            29 of 30
============================  ==================  ==================

The equivalence and rtl checks passed at both levels with the spare flops
in the final netlists and no entry for them.


4 Own Checks
============

The scan check traced and shifted all four chains of the partition (5,013
flops) and all 19 of the top (26,307 flops) on the spare base's routed
netlists, with 36 spare flops in each partition and 24 at the top standing
off the chains (168 in all). Run without the spare prefix on the same
netlists it failed at both levels, on ``spare_control_0_sdfhx1_0`` and
``spare_output_0_sdfhx1_0``, as it must. The spare check's own test
(``make spare-check-selftest``) planted a removed group and a loaded spare
output in copies of the placed partition, and the check failed on each::

   PASS spare-check-selftest drop_group: the check failed, FAIL  inventory    1 faults: spare_lane0_0 missing
   PASS spare-check-selftest load_output: the check failed, FAIL  outputs      1 faults: spare_lane0_0_invx1_0/Y drives 1 loads on bad_base_load

The other own checks on the spare top passed on the same layouts: the
four-state run (``make check-xsim`` on the patched RTL), the SLVT share
(0.0%, 0 of 136,319 cells), the spare check on both routed levels, and
flat timing over all 26,517 registers in both modes, listed below.

==========================  ==========  ==========
Flat timing                 SS          FF
==========================  ==========  ==========
Functional setup            +26.8 ps    +240.3 ps
Functional hold             +21.6 ps    +10.2 ps
Scan shift hold             +15.8 ps    +5.3 ps
Core clock skew             30.0 ps     31.2 ps
==========================  ==========  ==========

The drop of every instance at 1.25 times the virus power passed
(``make ir-instances``), worst ``u_partition_1`` on VDD at 1.701%, and the
drop maps in doc/images/spare were drawn from the two sign-off runs.


5 Release Checks
================

On commit a4e9bf8, whose layouts are byte-equal to those of 8e22642,
``signoff run --release`` ran on both spare configurations in the working
checkout, each with its own ``--out``. It ran while the clean ``make
signoff`` of the same commit built its levels and started its first
sign-offs, so three sign-off runs went side by side for a while.

==============================  ==========================  ========
Configuration                   Verdict                     Time
==============================  ==========================  ========
``wdec_partition_spare.toml``   SIGNOFF PASS, 30 passed     1,250 s
``wdec_top_spare.toml``         SIGNOFF PASS, 31 passed     2,645 s
==============================  ==========================  ========

The record check was equal on both (23 and 24 figures). The top's timing
audit sessions (functional and shift, read from the creation and last
write of their logs) took 38.0 and 35.6 minutes with the other runs beside
them, within the doubled time-out of 120 minutes.

A CI dry run of a4e9bf8 (fresh clone, empty ``HOME``) passed 23 of 23
steps in about 18 minutes, beside the clean run and the release checks.
It adds the spare base's placed partition with its spare check, the
check's planted-fault test, and ``--early`` on the placed spare partition
and on the synthesized spare top. A second dry run, of aff9056 after the
release run, passed 23 of 23 in about 13 minutes.


6 Release Run
=============

``make signoff`` from a clean checkout of a4e9bf8 (``build/`` an empty
folder, four threads, at most two sign-off runs at a time) built all nine
levels in about 36 minutes. The seven final DEFs of releases 1.0 to 1.3
were byte-equal to the clean release 1.3 build, and both spare levels to
the layouts signed off in section 3. All 39 steps passed, and the tally
reported 39 of 39 and exited 0 after 13,178 s.

=======================================  ========  ==============================================
Step                                     Result    Note
=======================================  ========  ==============================================
``wdec_partition``                       PASS      29 checks, record 23 of 23, 1,813 s
``wdec_partition_spare``                 PASS      30 checks, record 23 of 23, 1,897 s
``wdec_top``                             PASS      30 checks, record 24 of 24, 2,635 s
``wdec_top_spare``                       PASS      31 checks, record 24 of 24, 2,642 s
``wdec_top_eco``                         PASS      31 checks, record 24 of 24, 2,769 s
``wdec_partition_compact``               PASS      29 checks, record 23 of 23, 6,042 s with its wait
``wdec_top_compact``                     PASS      31 checks, record 24 of 24, 2,711 s
``wdec_partition_1200``                  PASS      29 checks, record 23 of 23, 8,810 s with its wait
``wdec_top_1200``                        PASS      31 checks, record 24 of 24, 1,685 s
own checks of all five tops              PASS      scan, four-state, SLVT, flat, drop, spare check
=======================================  ========  ==============================================

Every figure of the spare base equals those of section 3 and 4: partition
setup +27.9 ps, hold +8.1 ps, 26.9 mW; top setup +45.2 ps, hold +10.3 ps,
136.5 mW; flat SS setup +26.8 ps, FF hold +10.2 ps and +5.3 ps in shift;
skew 30.0 and 31.2 ps; ``make ir-instances`` worst 1.701%
(``u_partition_1``, VDD). The spare base's drop maps in
``doc/images/spare/`` were drawn by this run and name its commit.

This was the first whole clean run with ``patience = 2`` in the top
configurations. At most two sign-off runs went side by side from this run,
and for its first hour the release checks of section 5 made a third. The
load, read at intervals, stayed between 11 and 46 on the 15 cores. The tops' timing audits,
read from the creation and last write of their functional and shift
session logs, took the times below, all within the doubled time-out of
120 minutes. No priority was changed by hand.

====================  ==========  ==========
Top                   Functional  Shift
====================  ==========  ==========
``wdec_top``          37.3 min    36.6 min
``wdec_top_spare``    36.0 min    35.7 min
``wdec_top_eco``      39.3 min    38.5 min
``wdec_top_compact``  22.6 min    21.0 min
``wdec_top_1200``     22.2 min    20.5 min
====================  ==========  ==========

``signoff/pending`` is empty. Release 1.4 is commit a4e9bf8.
