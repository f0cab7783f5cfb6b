run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-synth-01,2026-12-25,1c2d6de,adare_lane,synthesis,-13,,,,,1472.1
lane-synth-01-r3,2026-12-25,1c2d6de,adare_lane,synthesis,-12,,,,,1127.4
lane-place-01-compute,2026-12-25,1c2d6de,adare_lane,detailed placement,17.9,0.0,-9.3,0.100,,1652.4
lane-place-01-capture,2026-12-25,1c2d6de,adare_lane,detailed placement,103.3,0.0,-9.3,0.100,,1652.4
lane-place-01-shift,2026-12-25,1c2d6de,adare_lane,detailed placement,2750.5,0.0,-9.3,0.100,,1652.4
top-synth-01,2026-12-25,1c2d6de,adare_wpc,synthesis,0,,,,,4983.2
lane-place-02-compute,2026-12-25,17da99f,adare_lane,detailed placement,17.9,0.0,-9.3,0.100,,1652.4
top-place-01-compute,2026-12-25,e5eecc0,adare_wpc,detailed placement,-116.3,-783.7,-10.9,0.099,,1815.4
top-place-01-capture,2026-12-25,e5eecc0,adare_wpc,detailed placement,-116.3,-783.7,-10.9,0.099,,1815.4
top-place-01-shift,2026-12-25,e5eecc0,adare_wpc,detailed placement,-3267.8,-16201.3,-10.9,0.099,,1815.4
top-place-02-compute,2026-12-25,e9f6944,adare_wpc,detailed placement,-111.5,-1164.6,-10.7,0.091,,1886.9
top-place-02-capture,2026-12-25,e9f6944,adare_wpc,detailed placement,-111.5,-1107.2,-10.7,0.091,,1886.9
top-place-02-shift,2026-12-25,e9f6944,adare_wpc,detailed placement,-3165.2,-15651.9,-10.7,0.091,,1886.9
