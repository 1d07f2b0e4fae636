run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-23,desp_lane,place,0.367,0.000,0.044,,,,LANES=3 trial; slow corner setup, fast corner hold; 20838 cells synthesized
001,2026-12-23,markab_desp,place,-0.114,-0.457,0.082,,,,LANES=3 trial; worst path in the butterfly's partial products; 21952 cells synthesized
