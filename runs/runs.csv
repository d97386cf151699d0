run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
partition-synth-q32,2026-12-23,73671e5,wdec_partition,synthesis,,,,,,5852,18494,SYMBOL_QUEUE_DEPTH 32; 3973 registers
partition-place-q32,2026-12-23,c82b780,wdec_partition,placement,-4.6,-4.6,-5.1,,,,18494,outline 130.032 x 86.4; worst path lane word counter
partition-synth-q48,2026-12-23,0968ec5,wdec_partition,synthesis,,,,,,6240,20573,SYMBOL_QUEUE_DEPTH 48; 5013 registers
partition-place-q48,2026-12-23,0968ec5,wdec_partition,placement,16.7,0.0,-4.5,,,,20573,outline 135.648 x 88.56; 55.5% after scan swap and taps
top-synth-own,2026-12-23,73671e5,wdec_top,synthesis,,,,,,,20354,own logic with the partitions as black boxes
