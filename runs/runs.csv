run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-23,desp_lane,place,0.367,0.000,0.044,,,,LANES=3 trial; slow corner setup, fast corner hold; 20838 cells synthesized
001,2026-12-23,markab_desp,place,-0.114,-0.457,0.082,,,,LANES=3 trial; worst path in the butterfly's partial products; 21952 cells synthesized
002,2026-12-23,desp_lane,route,-0.087,-0.087,0.148,0,0,335509,first route; slow corner on max-RC extraction; repair on estimates only
002,2026-12-23,markab_desp,route,-0.228,,0.128,0,0,438295,first route with routed lane views; GRT kept to tracks
003,2026-12-23,desp_lane,route,0.041,0.000,0.158,0,0,,repair on extracted wires after detailed routing; func and shift pass at both corners
003,2026-12-23,markab_desp,route,0.161,0.000,0.146,0,0,,repair on extracted wires after detailed routing; func and shift pass at both corners
004,2026-12-23,markab_desp,signoff,0.256,,0.147,,0,,whole sign-off run; FAIL on mutants, structure, antenna, electrical, equiv, crossings, gatesim, lvs (lane evidence), levels
004,2026-12-23,desp_lane,signoff,0.206,,0.164,,0,,whole sign-off run; FAIL on structure and on the bench-based checks (SRAM models not named)
