run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-23,desp_lane,place,0.367,0.000,0.044,,,,"LANES=3 trial; slow corner setup, fast corner hold; 20838 cells synthesized"
001,2026-12-23,markab_desp,place,-0.114,-0.457,0.082,,,,LANES=3 trial; worst path in the butterfly's partial products; 21952 cells synthesized
002,2026-12-23,desp_lane,route,-0.087,-0.087,0.148,0,0,335509,first route; slow corner on max-RC extraction; repair on estimates only
002,2026-12-23,markab_desp,route,-0.228,,0.128,0,0,438295,first route with routed lane views; GRT kept to tracks
003,2026-12-23,desp_lane,route,0.041,0.000,0.158,0,0,,repair on extracted wires after detailed routing; func and shift pass at both corners
003,2026-12-23,markab_desp,route,0.161,0.000,0.146,0,0,,repair on extracted wires after detailed routing; func and shift pass at both corners
004,2026-12-23,markab_desp,signoff,0.256,,0.147,,0,,"whole sign-off run; FAIL on mutants, structure, antenna, electrical, equiv, crossings, gatesim, lvs (lane evidence), levels"
004,2026-12-23,desp_lane,signoff,0.206,,0.164,,0,,whole sign-off run; FAIL on structure and on the bench-based checks (SRAM models not named)
005,2026-12-23,desp_lane,signoff,0.274,,0.146,,0,,whole sign-off run after the stitch and antenna fixes; FAIL on mutants (23 of 30) and unrecorded figures
005,2026-12-23,markab_desp,route,-0.150,-0.388,0.331,0,0,,first rebuild with the fixes; gated FFT clock branch 1.19 ns late at the launching register
005,2026-12-23,markab_desp,signoff,0.425,,0.108,,0,,whole sign-off run; FAIL on mutants (24 of 30) and one SRAM output load at the typical corner; levels open
006,2026-12-23,markab_desp,route,0.108,0.000,0.133,0,0,,"SRAM output buffers, slew margin 50% and 1.0 ns from the tree on; flow's own routed check"
006,2026-12-23,desp_lane,signoff,0.274,,0.146,,0,328830,whole sign-off run with recorded figures; SIGNOFF PASS
006,2026-12-23,markab_desp,signoff,0.344,,0.128,,0,404270,"whole sign-off run; all checks passed but lvs inside/desp_lane and levels, which found no lane run for the GDS while the lane ran beside it"
007,2026-12-23,markab_desp,signoff,0.344,,0.128,,0,404270,whole sign-off run after the lane's run 006 had written its report; SIGNOFF PASS; own flat timing -0.050 ns on one port path (listed)
008,2026-12-24,desp_lane,signoff,0.322,,0.153,,0,327920,frozen database: clean make signoff at 515f535; SIGNOFF PASS
008,2026-12-24,markab_desp,signoff,0.514,,0.114,,0,408090,frozen database: clean make signoff at 515f535; SIGNOFF FAIL on port skew (4 of 218 port registers up to 0.864 ns against 0.5; listed); own checks and flat timing pass
009,2026-12-24,desp_lane_eco,signoff,0.203,,0.123,,0,328220,kit-update ECO on the updated kit at 515f535; SIGNOFF PASS; 111 banned replaced; budget 0.57%
009,2026-12-24,markab_desp_eco,signoff,0.132,,0.119,,0,408770,kit-update ECO on the updated kit at 515f535; SIGNOFF PASS; 269 banned replaced; budget 1.24%; leaf arrival check fails (listed)
010,2026-12-24,desp_lane,signoff,0.322,,0.153,,0,327916,frozen database at 22b0864 (same as run 008): clean make signoff; SIGNOFF PASS; release run PASS
010,2026-12-24,markab_desp,signoff,0.307,,0.128,,0,405439,frozen database at 22b0864: clean make signoff; scan outputs gated by test_mode; SIGNOFF PASS (port skew 0.354 ns); release run PASS; own checks and flat timing pass
010,2026-12-24,desp_lane_eco,signoff,0.195,,0.162,,0,328025,"kit-update ECO with tree sizing, clean make signoff at 22b0864; SIGNOFF PASS; 111 banned replaced; budget 0.54%; release run PASS; leaf arrival 0.116/0.038 ns (listed)"
010,2026-12-24,markab_desp_eco,signoff,0.245,,0.113,,0,404513,"kit-update ECO with tree sizing, clean make signoff at 22b0864; SIGNOFF PASS; 271 banned replaced; budget 0.39%; leaf arrival 0.152/0.091 ns (listed); flat timing passes"
011,2026-12-24,desp_lane_115,place,0.095,0.000,0.045,,,,trial at 8.70 ns on the updated kit with the 105 MHz RTL and flow settings; despread derotation worst; routed +0.107 by the flow's extraction
011,2026-12-24,markab_desp_115,place,-0.626,-13.372,0.091,,,,"trial at 8.70 ns on the updated kit with the 105 MHz RTL and flow settings; scheduler -0.626, butterfly -0.591, peak -0.439, spectrum write -0.149; 58 failing ends"
011,2026-12-24,markab_desp_115,place,-0.615,,,,,,"synthesis 0.6 ns short of the period, 105 MHz RTL; 2 failing ends (lane sym_valid into the symbol FIFO); routed +0.175 by the flow's extraction"
012,2026-12-24,markab_desp,power,0.307,,0.128,,,405439,database of run 010 with SRAM views without their own power; --only slack (unchanged) and power; 113.84 mW (196.23 with the kit's views); IR 0.42%
012,2026-12-24,markab_desp_eco,power,0.245,,0.113,,,404513,ECO database of run 010 with the same views; --only slack (unchanged) and power; 115.58 mW (197.97 in run 010); IR 0.43%
013,2026-12-24,desp_lane_115,signoff,0.206,,0.142,,0,336408,"grade lane with the 105 MHz RTL at 8.70 ns on the updated kit, pins of the 105 MHz lane; SIGNOFF PASS; release run PASS"
013,2026-12-24,markab_desp_115,signoff,0.052,,0.136,,0,422704,grade top before its timing ECO; SIGNOFF PASS; flat timing -0.059 ns on the report port (failed)
013,2026-12-24,markab_desp_115,signoff,0.199,,0.136,,0,422526,grade top after its timing ECO (24 buffers off 3 report pins); SIGNOFF PASS; port skew 0.442 ns; 123.7 mW; own checks and flat timing pass
014,2026-12-24,markab_desp_eco,release,0.245,,0.113,,0,404513,release run of the ECO top of run 010 with the SRAM power views; SIGNOFF PASS (32 checks)
014,2026-12-24,desp_lane_115,release,0.206,,0.142,,0,336408,release run of the grade lane of run 013; SIGNOFF PASS (30 checks)
014,2026-12-24,markab_desp_115,release,0.199,,0.136,,0,422526,release run of the grade top after its timing ECO; SIGNOFF PASS (32 checks)
015,2026-12-24,desp_lane,signoff,0.322,,0.153,,0,327916,clean make signoff of all six at 26af4c8; same database as run 010; SIGNOFF PASS (28 checks); record unchanged
015,2026-12-24,markab_desp,signoff,0.307,,0.128,,0,405439,clean make signoff of all six at 26af4c8; first whole run on the SRAM power views; SIGNOFF PASS (30 checks); 113.84 mW; own checks and flat timing pass
015,2026-12-24,desp_lane_eco,signoff,0.195,,0.162,,0,328025,clean make signoff of all six at 26af4c8; SIGNOFF PASS (29 checks); leaf arrival fails as listed
015,2026-12-24,markab_desp_eco,signoff,0.245,,0.113,,0,404513,clean make signoff of all six at 26af4c8; SIGNOFF PASS (31 checks); 115.58 mW; leaf arrival fails as listed; flat timing passes
015,2026-12-24,desp_lane_115,signoff,0.206,,0.142,,0,336408,clean make signoff of all six at 26af4c8; same database as run 013; SIGNOFF PASS (29 checks)
015,2026-12-24,markab_desp_115,signoff,0.199,,0.136,,0,422526,clean make signoff of all six at 26af4c8; timing ECO database of run 013; SIGNOFF PASS (31 checks); 123.73 mW; own checks and flat timing pass
016,2026-12-25,markab_desp_revb,signoff,0.245,,0.113,,0,404699,revision B on the ECO top's routed database (functional ECO of the AHB slave's reset); SIGNOFF PASS (31 checks) and release run PASS (32 checks); 86 cells added and 57 removed; 244 nets rerouted; own checks and flat timing pass
016,2026-12-25,markab_desp_115_revb,signoff,0.198,,0.136,,0,422724,revision B on the 115 MHz top's timing ECO database; SIGNOFF PASS (31 checks) and release run PASS (32 checks); 86 cells added and 57 removed; 260 nets rerouted; own checks and flat timing pass
017,2026-12-25,desp_lane,signoff,0.322,,0.153,,0,327916,clean make signoff of all eight at 03f7521; same database as run 015; SIGNOFF PASS (28 checks); record unchanged
017,2026-12-25,markab_desp,signoff,0.307,,0.128,,0,405439,clean make signoff of all eight at 03f7521; same database as run 015; SIGNOFF PASS (30 checks); 113.84 mW; own checks and flat timing pass; four-state run on the routed netlists open as listed
017,2026-12-25,desp_lane_eco,signoff,0.195,,0.162,,0,328025,clean make signoff of all eight at 03f7521; same database as run 015; SIGNOFF PASS (29 checks); leaf arrival fails as listed
017,2026-12-25,markab_desp_eco,signoff,0.245,,0.113,,0,404513,clean make signoff of all eight at 03f7521; same database as run 015; SIGNOFF PASS (31 checks); 115.58 mW; leaf arrival fails as listed; flat timing passes
017,2026-12-25,desp_lane_115,signoff,0.206,,0.142,,0,336408,clean make signoff of all eight at 03f7521; same database as run 015; SIGNOFF PASS (29 checks)
017,2026-12-25,markab_desp_115,signoff,0.199,,0.136,,0,422526,clean make signoff of all eight at 03f7521; timing ECO database of run 015; SIGNOFF PASS (31 checks); 123.73 mW; own checks and flat timing pass
017,2026-12-25,markab_desp_revb,signoff,0.245,,0.113,,0,404699,clean make signoff of all eight at 03f7521; same database as run 016; SIGNOFF PASS (31 checks); 115.59 mW; checks-revb and the slave's test pass
017,2026-12-25,markab_desp_115_revb,signoff,0.198,,0.136,,0,422724,clean make signoff of all eight at 03f7521; same database as run 016; SIGNOFF PASS (31 checks); 123.74 mW; checks-revb and the slave's test pass
018,2026-12-25,desp_lane_revc,signoff,0.202,,0.166,,0,333405,revision C on desp_lane_eco: 43 spare groups (559 cells); SIGNOFF PASS (29 checks); 2.72 mW
018,2026-12-25,desp_lane_115_revc,signoff,0.195,,0.140,,0,342163,revision C on desp_lane_115: 46 spare groups (598 cells); SIGNOFF PASS (29 checks); 2.91 mW
018,2026-12-25,markab_desp_revc,signoff,-0.253,,,,,,revision C on markab_desp_revb: 229 spare groups and 153 feed buffers (3130 cells); second run: FAIL on slack (one endpoint); electrical; clocks (spare clock slew 642 ps); frozen (except names); LVS passed
018,2026-12-25,markab_desp_115_revc,signoff,,,,,,,revision C on markab_desp_115_revb: 216 spare groups and 137 feed buffers (2945 cells); second run: slack passed; FAIL on clocks (spare clock slew 626 ps) and frozen (except names); LVS passed
019,2026-12-26,markab_desp_revd,signoff,0.237,,0.113,,0,406330,revision D on markab_desp_revb (stop rule and reset copy of lock_threshold; 132 SRAM pin buffers; 400 cells added; 84 removed); SIGNOFF PASS (31 checks); 115.54 mW; SRAM pin slew 0.353 ns; own leaf arrival and floorplan checks listed as misses
019,2026-12-26,markab_desp_115_revd,signoff,0.049,,0.136,,0,424640,revision D on markab_desp_115_revb (132 SRAM pin buffers; 412 cells added; 83 removed); SIGNOFF PASS (31 checks); 123.78 mW; SRAM pin slew 0.354 ns; own leaf arrival and floorplan checks listed as misses
020,2026-12-26,desp_lane,signoff,0.322,,0.153,,0,327916,clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF PASS (28 checks)
020,2026-12-26,markab_desp,signoff,0.307,,0.128,,0,405439,"clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF OPEN (29 passed; electrical open: SRAM pin slew, listed); 113.84 mW"
020,2026-12-26,desp_lane_eco,signoff,0.195,,0.162,,0,328025,clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF PASS (29 checks)
020,2026-12-26,markab_desp_eco,signoff,0.245,,0.113,,0,404513,"clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF OPEN (30 passed; electrical open: SRAM pin slew, listed); 115.58 mW"
020,2026-12-26,desp_lane_115,signoff,0.206,,0.142,,0,336408,clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF PASS (29 checks)
020,2026-12-26,markab_desp_115,signoff,0.199,,0.136,,0,422526,"clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF OPEN (30 passed; electrical open: SRAM pin slew, listed); 123.73 mW"
020,2026-12-26,markab_desp_revb,signoff,0.245,,0.113,,0,404699,"clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF OPEN (30 passed; electrical open: SRAM pin slew, listed); 115.59 mW"
020,2026-12-26,markab_desp_115_revb,signoff,0.198,,0.136,,0,422724,"clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF OPEN (30 passed; electrical open: SRAM pin slew, listed); 123.74 mW"
020,2026-12-26,markab_desp_revd,signoff,0.237,,0.113,,0,406327,clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF PASS (31 checks); 115.54 mW
020,2026-12-26,markab_desp_115_revd,signoff,0.049,,0.136,,0,424639,clean make signoff of all ten at d76387f; same database as earlier runs; SIGNOFF PASS (31 checks); 123.78 mW
