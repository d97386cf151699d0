run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
partition-synth-q32,2026-12-23,73671e5,wdec_partition,synthesis,,,,,,5852,18494,SYMBOL_QUEUE_DEPTH 32; 3973 registers
partition-place-q32,2026-12-23,c82b780,wdec_partition,placement,-4.6,-4.6,-5.1,,,,18494,outline 130.032 x 86.4; worst path lane word counter
partition-synth-q48,2026-12-23,0968ec5,wdec_partition,synthesis,,,,,,6240,20573,SYMBOL_QUEUE_DEPTH 48; 5013 registers
partition-place-q48,2026-12-23,0968ec5,wdec_partition,placement,16.7,0.0,-4.5,,,,20573,outline 135.648 x 88.56; 55.5% after scan swap and taps
top-synth-own,2026-12-23,73671e5,wdec_top,synthesis,,,,,,,20354,own logic with the partitions as black boxes
top-route-banks16,2026-12-23,6d1d7a9,wdec_top,global route,,,,2584,,,,staging banks 16 um apart behind the splitter; horizontal overflow around the eastern bank
top-route-banks30,2026-12-23,6d1d7a9,wdec_top,detailed route,,,,1666,10270,,,banks 30 um apart; router stalled with M6 shorts over the eastern bank
top-route-m6cut,2026-12-23,6d1d7a9,wdec_top,detailed route,,,,0,4105,,,M6 straps cut over both banks
top-route-west,2026-12-23,6d1d7a9,wdec_top,detailed route,,,,0,1357,,,banks at the west end; shorts at the partition pins against the abstract's obstruction
top-route-window50,2026-12-23,6d1d7a9,wdec_top,detailed route,,,,0,1640,,,partition clock buffers; pin windows of 50 nm left M5 spacing markers
top-final,2026-12-23,6d1d7a9,wdec_top,final,4.7,0.0,9.8,0,0,55968,42170,pin windows of 150 nm; port buffers; scan_en repaired; memory clock buffers; setup at SS and hold at FF with the partition models
partition-route-gap10nm,2026-12-23,c82b780,wdec_partition,detailed route,,,,0,12,,,back-to-back lane tables 10 nm apart; spacing markers on M1 to M4 between their obstructions
partition-signoff-1,2026-12-23,ce0c5b5,wdec_partition,final,14.5,0.0,9.1,0,0,7031,23231,tables 72 nm apart; sign-off fails port_buffers (163 ports) and lvs wells (251); bench lacked the top's macro models
partition-signoff-2,2026-12-23,ce0c5b5,wdec_partition,final,31.2,0.0,10.5,0,0,7041,23319,port buffers and filled pin strips; IR 0.55% VDD and 0.56% VSS in the lower bus band
partition-ir-m5-2p7,2026-12-23,6d1d7a9,wdec_partition,final,20.4,0.0,8.3,0,0,,,M5 straps at 2.7 um; IR 0.41% VDD and 0.40% VSS
partition-signoff-4,2026-12-23,6d1d7a9,wdec_partition,final,31.4,0.0,10.1,0,0,7023,23288,M5 straps 0.216 um wide; IR VDD passes and VSS 0.49% at the row ends west of the word buffer
partition-signoff-5,2026-12-24,6d1d7a9,wdec_partition,final,24.2,0.0,5.8,0,0,7034,23340,M5 pair midway beside the word buffer; IR 0.27% VDD and 0.24% VSS
partition-signoff-6,2026-12-24,6d1d7a9,wdec_partition,final,26.2,0.0,12.5,0,0,7080,23871,hold repair margin 15 ps; IR 0.27% VDD and 0.24% VSS; open only mutants (25 of 30)
partition-signoff-final,2026-12-24,c22ade3,wdec_partition,sign-off,26.2,0.0,12.5,0,0,7080,23871,SIGNOFF OPEN; only the partition's mutant draw open (25 of 30); IR 0.27%
top-signoff-final,2026-12-24,c22ade3,wdec_top,sign-off,21.9,0.0,9.5,0,1571,55968,38344,SIGNOFF FAIL; IR VDD 2.15% beside staging bank 1; M4.W.3 1569 and M4.S.2 2 markers; levels open
top-ir-m6-third,2026-12-24,c20769d,wdec_top,sign-off ir,22.5,0.0,8.7,0,0,,,every third M6 pair over the staging banks; drop 0.57% VDD and 0.68% VSS (was 2.15% and 1.40%); eight threads
top-drc-macro-lef,2026-12-24,c22ade3,wdec_top,sign-off drc,,,,,1571,,,the partition memories' LEF named in the top's macro entries; markers unchanged
partition-drc-drawn-pins,2026-12-24,c20769d,wdec_partition,sign-off drc,,,,,146,,,uncommitted trial: memory LEF pins drawn into the GDS; M4.S.2 102 and M4.W.5 44 at the memories' own pins; withdrawn
partition-single-cut,2026-12-24,f086f87,wdec_partition,final,22.9,0.0,11.0,0,0,,,single-cut supply vias on the memories and none within 0.15 um of their sides; drc lvs grid and ir pass; drop 0.27% VDD and 0.25% VSS
top-single-cut,2026-12-24,f086f87,wdec_top,final,31.9,0.0,10.3,0,0,,,on the single-cut partition; drc and ir pass; drop 0.75% VDD and 0.76% VSS; four threads
partition-signoff-record,2026-12-24,dc21352,wdec_partition,sign-off,28.0,0.0,9.9,0,0,3927,23855,clean build; --record; SIGNOFF PASS; drop 0.27% VDD and 0.25% VSS
top-signoff-record,2026-12-24,dc21352,wdec_top,sign-off,46.6,0.0,9.4,0,0,5409,37788,clean build; --record; SIGNOFF PASS; drop 0.96% VDD and 1.04% VSS
partition-signoff-clean,2026-12-24,d9597b1,wdec_partition,sign-off,28.0,0.0,9.9,0,0,3927,23855,make signoff from a clean checkout; SIGNOFF PASS; same figures as the record round
top-signoff-clean,2026-12-24,d9597b1,wdec_top,sign-off,46.6,0.0,9.4,0,0,5409,37788,make signoff from a clean checkout; SIGNOFF PASS; own checks 8 of 8 pass; flat +23.6 ps setup and +10.3 ps hold
partition-release,2026-12-24,d9597b1,wdec_partition,release,28.0,0.0,9.9,0,0,3927,23855,signoff run --release after make signoff; SIGNOFF PASS
top-release,2026-12-24,d9597b1,wdec_top,release,46.6,0.0,9.4,0,0,5409,37788,signoff run --release after make signoff; SIGNOFF PASS
eco-layout,2026-12-24,aaa49d9,wdec_top_eco,eco,31.9,0.0,10.3,0,0,5415,37850,62 cells added by make eco-layout; router 0 violations; flow's own final report
eco-signoff-partial,2026-12-24,b8465db,wdec_top_eco,sign-off,46.9,0.0,9.4,0,,5415,37850,--only logic layout timing project; 22 passed; goals and record failed for want of the bench and a record row
eco-signoff,2026-12-24,4bc48ba,wdec_top_eco,sign-off,46.9,0.0,9.4,0,0,5415,37850,whole run with --record; SIGNOFF PASS 30 passed; mutants 29 of 30
partition-signoff-clean-1.1,2026-12-24,d2566af,wdec_partition,sign-off,28.0,0.0,9.9,0,0,3927,23855,make signoff from a clean checkout; SIGNOFF PASS 29 passed
top-signoff-clean-1.1,2026-12-24,d2566af,wdec_top,sign-off,46.6,0.0,9.4,0,0,5409,37788,make signoff from a clean checkout; SIGNOFF PASS 30 passed; own checks pass
eco-signoff-clean,2026-12-24,d2566af,wdec_top_eco,sign-off,46.9,0.0,9.4,0,0,5415,37850,make signoff from a clean checkout; SIGNOFF PASS 31 passed; 14 of 14 steps; flat +23.6 setup +10.3 hold +6.4 shift hold; ir-instances 1.546%
partition-release-1.1,2026-12-24,d2566af,wdec_partition,release,28.0,0.0,9.9,0,0,3927,23855,signoff run --release after make signoff; SIGNOFF PASS
eco-release,2026-12-24,d2566af,wdec_top_eco,release,46.9,0.0,9.4,0,0,5415,37850,signoff run --release after make signoff; SIGNOFF PASS 31 passed
top-release-1.1,2026-12-24,d2566af,wdec_top,release,46.6,0.0,9.4,0,0,5409,37788,signoff run --release after make signoff; SIGNOFF PASS 30 passed
grade-first-pass,2026-12-24,a44e4f1,wdec_partition_1200,route,9.6,0.0,11.7,0,0,,23676,flow timing at 833.3 ps; SLVT read by every step; 2.9% SLVT; top withdrawn (built from the 1.x netlist and abstract)
grade-vt-plan,2026-12-24,0091bcd,wdec_partition_1200,route,15.2,0.0,11.6,0,0,,23806,flow timing; released partition pins kept; SLVT only in setup repair; 1.8% SLVT; placed +21.2
grade-vt-plan,2026-12-24,0091bcd,wdec_top_1200,route,10.4,0.0,9.9,0,0,,38724,flow timing; grade netlist and abstract; 7.7% SLVT; frozen pins then failed (589 changes)
grade-top-pins,2026-12-24,f0b8a2b,wdec_top_1200,route,10.0,0.0,9.0,0,0,,38201,flow timing; 1.1 top pins copied; 6.9% SLVT; placed +19.6; after clock tree -43.7 on scan_in
grade-signoff,2026-12-24,f0b8a2b,wdec_partition_1200,sign-off,18.2,0.0,12.1,0,0,3919,23806,signoff run --record; SIGNOFF PASS 28 passed; power 30.68 mW; ir 0.307%
grade-signoff,2026-12-24,f0b8a2b,wdec_top_1200,sign-off,12.4,0.0,8.5,0,0,5494,38201,signoff run --record; SIGNOFF PASS 30 passed; flat +11.0 setup +9.0 hold +6.8 shift hold; skew 23.4/24.6; ir-instances 1.745%
partition-signoff-clean-1.2,2026-12-25,b14035b,wdec_partition,sign-off,28.0,0.0,9.9,0,0,3927,23855,make signoff from a clean checkout; SIGNOFF PASS 29 passed
top-signoff-clean-1.2,2026-12-25,b14035b,wdec_top,sign-off,46.6,0.0,9.4,0,0,5409,37788,make signoff from a clean checkout; SIGNOFF PASS 30 passed
eco-signoff-clean-1.2,2026-12-25,b14035b,wdec_top_eco,sign-off,46.9,0.0,9.4,0,0,5415,37850,make signoff from a clean checkout; SIGNOFF PASS 31 passed
grade-signoff-clean,2026-12-25,b14035b,wdec_partition_1200,sign-off,18.2,0.0,12.1,0,0,3919,23806,make signoff from a clean checkout; SIGNOFF PASS 29 passed; record 23 of 23
grade-signoff-clean,2026-12-25,b14035b,wdec_top_1200,sign-off,12.4,0.0,8.5,0,0,5494,38201,make signoff from a clean checkout; SIGNOFF PASS 31 passed; record 24 of 24; own checks pass; make exited 2 on the tally miscount (22 steps; 21 expected); flat +11.0 setup +9.0 hold +6.8 shift hold; skew 23.4/24.6; ir-instances 1.745%
grade-release,2026-12-25,b14035b,wdec_partition_1200,release,18.2,0.0,12.1,0,0,3919,23806,signoff run --release after make signoff; SIGNOFF PASS 29 passed
grade-release,2026-12-25,b14035b,wdec_top_1200,release,12.4,0.0,8.5,0,0,5494,38201,signoff run --release after make signoff; SIGNOFF PASS 31 passed
grade-signoff-rerun,2026-12-25,fc534a7,wdec_partition_1200,sign-off,18.2,0.0,12.1,0,0,3919,23806,make signoff from a clean checkout of the tally fix; SIGNOFF PASS 29 passed; record 23 of 23; stopped before the tops ended
compact-first-pass,2026-12-25,24c8d34,wdec_partition_compact,route,29.3,0.0,14.1,0,0,10389,,outline 126.576 x 82.08; GR tightest 114%; flow figures
compact-first-pass,2026-12-25,24c8d34,wdec_top_compact,global route,,,,721,11238,56136,,spine 47.52; GR overflow 721 rising to 1089 over the second staging memory; detailed route stopped at 11238 violations
compact-spine,2026-12-25,124f8f9,wdec_partition_compact,route,20.4,0.0,12.8,0,0,10116,,outline 126.576 x 79.92; GR tightest 116%; flow figures
compact-spine,2026-12-25,124f8f9,wdec_top_compact,route,29.4,0.0,6.8,0,0,56136,,spine 51.84; GR tightest 122%; flow figures
compact-signoff-1,2026-12-25,124f8f9,wdec_partition_compact,sign-off,28.1,0.0,12.7,0,0,3918,23869,SIGNOFF PASS 28 passed; ir 0.317%
compact-signoff-1,2026-12-25,124f8f9,wdec_top_compact,sign-off,40.8,0.0,8.7,0,1526,5475,38670,SIGNOFF FAIL on drc M4.W.3 (1526 markers at memory via pads); ir 1.05%/1.09%
compact-signoff,2026-12-25,7683c48,wdec_partition_compact,sign-off,41.9,0.0,13.8,0,0,3915,23852,SIGNOFF PASS 28 passed; ir 0.320%; power 26.8 mW; record written
compact-signoff,2026-12-25,7683c48,wdec_top_compact,sign-off,17.8,0.0,10.7,0,0,5416,38063,29 checks passed; levels power ir rerun after the partition's run: pass; ir 1.05%/1.09%; power 135.8 mW; own checks pass; flat +24.0/+11.1/+4.8; skew 34.8/24.3; ir-instances 1.712%
compact-release,2026-12-25,38f487f,wdec_partition_compact,release,41.9,0.0,13.8,0,0,3915,23852,make signoff from a clean checkout passed 30 of 30 steps; then signoff run --release: SIGNOFF PASS 29 passed
compact-release,2026-12-25,38f487f,wdec_top_compact,release,17.8,0.0,10.7,0,0,5416,38063,make signoff from a clean checkout passed 30 of 30 steps; then signoff run --release: SIGNOFF PASS 31 passed; ir-instances 1.712%
spare-first-place,2026-12-25,working tree,wdec_partition_spare,place,,,,0,,,,16 groups PLACED for legal placement; spare check failed places (cells in a bus band) and reach (38.9 um > 30 um)
spare-plan-2,2026-12-25,working tree,wdec_partition_spare,route,26.8,0.0,9.3,0,0,7107,,18 groups FIRM on rows; placed +28.95 ps; GR tightest 113%; spare check pass; reach 21.5 um
spare-plan-2,2026-12-25,working tree,wdec_top_spare,route,34.1,0.0,10.8,0,0,48436,,12 groups; placed +36.33 ps; GR tightest 124%; spare check pass; reach 52.8 um
spare-control,2026-12-25,c015977,wdec_partition_spare0,route,16.4,0.0,6.5,0,0,7052,,spare base path with SPARES=0; not signed off
spare-control,2026-12-25,c015977,wdec_top_spare0,route,20.3,0.0,11.0,0,0,48373,,spare base path with SPARES=0; not signed off
spare-signoff,2026-12-25,8e22642,wdec_partition_spare,sign-off,27.9,0.0,8.1,0,0,3955,24288,SIGNOFF PASS 29 passed; ir 0.31%; power 26.9 mW; record written
spare-signoff,2026-12-25,8e22642,wdec_top_spare,sign-off,45.2,0.0,10.3,0,0,,39167,SIGNOFF PASS 30 passed; ir 1.09%; power 136.5 mW; own checks pass; flat +26.8/+10.2/+5.3; skew 30.0/31.2; ir-instances 1.701%
spare-release,2026-12-25,a4e9bf8,wdec_partition_spare,release,27.9,0.0,8.1,0,0,3955,24288,make signoff from a clean checkout passed 39 of 39 steps; signoff run --release: SIGNOFF PASS 30 passed
spare-release,2026-12-25,a4e9bf8,wdec_top_spare,release,45.2,0.0,10.3,0,0,,39167,make signoff from a clean checkout passed 39 of 39 steps; signoff run --release: SIGNOFF PASS 31 passed; ir-instances 1.701%
table-bits-first,2026-12-25,working tree,wdec_top_spare_eco,ECO route,-42.2,,10.75,0,0,,,table kinds from decide_table D nets; changed nets on M2-M7; decide_error path misses
table-bits-layers,2026-12-25,d3f6fd0,wdec_top_spare_eco,ECO route,34.1,0.0,10.75,0,0,,,table kinds from AO32 A terms; M2-M5 with every other net FIXED; decision path +55.6 ps; frozen 63 nets
table-bits-layout,2026-12-25,8b99799,wdec_top_spare_eco,ECO route,34.1,0.0,10.75,0,0,,,second route of 35 nets with the clock rule; 14 places at single clock spacing; decision path +38.9 ps
table-bits-signoff,2026-12-25,8b99799,wdec_top_spare_eco,sign-off,45.6,0.0,10.3,0,0,,39167,all 30 checks pass but record (no row yet); ir 1.09%; power 136.6 mW; masks V1-M5; own checks pass
table-bits-bench,2026-12-25,4b8a028,wdec_top_spare_eco,sign-off,,,,,,,,bench rounds for review rows T6 and T7; --only function checks with --record: PASS; record equal; mutants 29/30; bench runs 48 s under load
table-bits-release,2026-12-26,068b49d,wdec_top_spare_eco,release,45.6,0.0,10.3,0,0,,39167,make signoff from a clean checkout passed 50 of 50 steps; then signoff run --release: SIGNOFF PASS 31 passed; ir-instances 1.701%; masks V1-M5
repair-layout,2026-12-26,daa094a,wdec_top_repair,route,27.64,0.0,9.35,0,0,5963.8,23314,first layout of the repaired RTL on the spare base partition; flow timing; spare groups placed again
repair-signoff-runs,2026-12-26,daa094a,wdec_top_repair,sign-off,39.5,0.0,9.5,0,0,,23304,design check failed: 15 bench runs against at most 12; every other check passed; ir 1.09%
repair-signoff,2026-12-26,d0dcbd8,wdec_top_repair,sign-off,39.5,0.0,9.5,0,0,,23304,rounds in the framing core_reset fabric_reset runs; SIGNOFF PASS 30 passed with --record; power 137.0 mW; own checks pass; ir-instances 1.702%
repair-release,2026-12-26,1264f68,wdec_top_repair,release,39.5,0.0,9.5,0,0,,23304,make signoff from a clean checkout passed 47 of 47 steps; then signoff run --release: SIGNOFF PASS 31 passed in 2672 s
edge-spacing-before,2026-12-27,ca43dca,wdec_top_repair,spacing,,,,,5,,23304,make check-spacing on a clean build of ca43dca: M3 gaps of 14 nm at the partition edges; 1 in wdec_top wdec_top_eco wdec_top_1200 wdec_top_spare; 5 in wdec_top_repair; none in wdec_top_compact or the partitions
edge-spacing-layout,2026-12-27,b1b9a91,wdec_top_1200,route,-9.9,,10.3,0,0,,,partition abstract kept past the outline; every top laid out again; timing-only sign-offs: grade setup -6.8 ps; ECO'd top -105.6 ps from the input21750 name
edge-spacing-route-repair,2026-12-27,73610e0,wdec_top_1200,route,5.4,0.0,10.3,0,0,,,route_repair stage: 59 cells resized; pins swapped on 7; 7 hold buffers; 161 nets routed again; other tops unchanged
edge-spacing-model-flat,2026-12-27,aeb1004,wdec_top,models,,,,,,,,model-against-flat on the release; grade and derivative tops: register classes up to 5.0/1.7/1.1 ps; scan ports up to 4.3/9.0/20.0 ps
edge-spacing-release,2026-12-27,aeb1004,wdec_top_repair,release,35.1,0.0,9.8,0,0,5611.3,23304,make signoff SIGNOFF_FLAGS=--record from a clean checkout passed 53 of 53 steps in 10325 s; every level SIGNOFF PASS; spacing check clean on all ten levels; records committed in cb3775f
edge-spacing-repair-release,2026-12-27,aeb1004,wdec_top_repair,release,35.1,0.0,9.8,0,0,,23304,signoff run --release in the checkout of the record run; with the records that cb3775f commits: SIGNOFF PASS 31 passed in 2195 s; record 24 of 24
abstract-metal-before,2026-12-27,aeb1004,wdec_top_repair,abstract,,,,,,,23304,make check-abstract on the build folder of the release 1.7 run (clean clone of aeb1004): fails on all ten hand-off copies and the 1.0 top; tops M1 18 M2 18 M3 90-96 M4 311-465 M5 160-170 pieces up to 23 nm past the die; partitions M5 88-135 pieces in the pin windows
abstract-metal-layout,2026-12-27,c28328a,wdec_top_1200,route,10.7,0.0,10.4,0,0,,,abstracts keep their extent past the die and show the metal in their openings; every top laid out again; routed timing met in every top; ECO stopped on the write_pending chain assumption (562c438)
abstract-metal-compact-clock,2026-12-27,f480807,wdec_top_compact,cts,49.5,0.0,9.2,0,0,,,partition clock pins give no leaf for the memory clocks; realign FIFO 2 from -172.8 to +34.4 ps of the register mean at SS; other tops byte-equal
abstract-metal-model-flat,2026-12-27,f480807,wdec_top,models,,,,,,,,model-against-flat on the release grade and derivative tops: register classes up to 6.4/1.7/0.9 ps; scan ports up to 14.8/10.9/14.2 ps
abstract-metal-release,2026-12-27,f480807,wdec_top_repair,release,45.8,0.0,10.2,0,0,5631.0,23304,make signoff SIGNOFF_FLAGS=--record from a clean checkout passed 59 of 59 steps in 10185 s; every level SIGNOFF PASS; abstract check clean on every level and hand-off copy; spacing check clean on all ten levels; records committed in 49971b0
abstract-metal-repair-release,2026-12-27,f480807,wdec_top_repair,release,45.8,0.0,10.2,0,0,,23304,signoff run --release in the checkout of the record run; with the records that 49971b0 commits: SIGNOFF PASS 31 passed in 2121 s; record 24 of 24
