run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
synth-d16,2026-12-20,702d145,synthesis,-40.0,-201.0,,,,11966,35154,TRACKER_DEPTH 16; ideal clocks before layout
synth-d32,2026-12-20,702d145,synthesis,-58.6,-169.0,,,,14690,54923,TRACKER_DEPTH 32 chosen; ideal clocks before layout
synth-d48,2026-12-20,702d145,synthesis,-42.0,-312.0,,,,18391,81032,TRACKER_DEPTH 48; ideal clocks before layout
place-1,2026-12-20,3a068a0,detailed placement,-54.3,-73.0,,,,,,cpl_ready into the completion buffer fill count
place-2,2026-12-20,9110884,detailed placement,32.5,0.0,,,,14783,55193,core 221.94 x 138.24 um at 52.00%
