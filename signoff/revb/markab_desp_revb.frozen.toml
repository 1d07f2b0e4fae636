# Frozen table of a revision B configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revb-frozen); make revb-frozen-check compares it with a new one.
[frozen]
start = "build/flow_top/final_eco/markab_desp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "hold18098",
  "hold18104",
  "load_slew10228",
  "u_regs.u_ahb._097_",
  "u_regs.u_ahb._099_",
  "u_regs.u_ahb._103_",
  "u_regs.u_ahb._104_",
  "u_regs.u_ahb._105_",
  "u_regs.u_ahb._106_",
  "u_regs.u_ahb._107_",
  "u_regs.u_ahb._108_",
  "u_regs.u_ahb._109_",
  "u_regs.u_ahb._110_",
  "u_regs.u_ahb._111_",
  "u_regs.u_ahb._112_",
  "u_regs.u_ahb._113_",
  "u_regs.u_ahb._114_",
  "u_regs.u_ahb._116_",
  "u_regs.u_ahb._117_",
  "u_regs.u_ahb._118_",
  "u_regs.u_ahb._119_",
  "u_regs.u_ahb._120_",
  "u_regs.u_ahb._121_",
  "u_regs.u_ahb._122_",
  "u_regs.u_ahb._129_",
  "u_regs.u_ahb._130_",
  "u_regs.u_ahb._132_",
  "u_regs.u_ahb._135_",
  "u_regs.u_ahb._136_",
  "u_regs.u_ahb._137_",
  "u_regs.u_ahb._141_",
  "u_regs.u_ahb._142_",
  "u_regs.u_ahb._143_",
  "u_regs.u_ahb._144_",
  "u_regs.u_ahb._145_",
  "u_regs.u_ahb._146_",
  "u_regs.u_ahb._147_",
  "u_regs.u_ahb._148_",
  "u_regs.u_ahb._149_",
  "u_regs.u_ahb._150_",
  "u_regs.u_ahb._151_",
  "u_regs.u_ahb._153_",
  "u_regs.u_ahb._154_",
  "u_regs.u_ahb._155__eco_0",
  "u_regs.u_ahb._155__eco_1",
  "u_regs.u_ahb._156_",
  "u_regs.u_ahb._157_",
  "u_regs.u_ahb._158_",
  "u_regs.u_ahb._159_",
  "u_regs.u_ahb.load_slew10320",
  "u_regs.u_ahb.load_slew10359",
  "u_regs.u_ahb.load_slew11276",
  "u_regs.u_ahb.load_slew18309",
  "u_regs.u_ahb.load_slew9123",
  "u_regs.u_ahb.remap16438_eco_0",
  "u_regs.u_ahb.remap16438_eco_1",
  "u_regs.u_ahb.remap16439",
  "u_regs.u_ahb.started[0]$_DFF_P_",
  "u_regs.u_ahb.started[1]$_DFF_P_",
  "_0035_",
  "_0529_",
  "_0530_",
  "_0531_",
  "_0532_",
  "_0533_",
  "_0534_",
  "_0535_",
  "_0536_",
  "_0537_",
  "_0538_",
  "_1320_",
  "_1321_",
  "_1450_",
  "_1451_",
  "_1452_",
  "_1482_",
  "_1483_",
  "_1484_",
  "_1485_",
  "_1486_",
  "_1487_",
  "_1536_",
  "_1855_",
  "_1940_",
  "_1957_",
  "clkbuf_leaf_4_hclk_eco_net",
  "clknet_leaf_5_hclk",
  "haddr[7]",
  "hsize[0]",
  "htrans[1]",
  "hwdata[5]",
  "net10212",
  "net10261",
  "net10304",
  "net10343",
  "net10352",
  "net11260",
  "net1329",
  "net1348",
  "net1350",
  "net15055",
  "net16420",
  "net17477",
  "net17483",
  "net17688",
  "net17702",
  "net17703",
  "net17801",
  "net17924",
  "net219",
  "net220",
  "net221",
  "net222",
  "net223",
  "net224",
  "net225",
  "net226",
  "net227",
  "net228",
  "net229",
  "net230",
  "net231",
  "net233",
  "net234",
  "net235",
  "net236",
  "net237",
  "net265",
  "net270",
  "net338",
  "net479",
  "net5178",
  "net750",
  "net7758",
  "net8331",
  "net8530",
  "net9107",
  "revb_1871_",
  "revb_1872_",
  "revb_1946_",
  "revb_1947_",
  "revb_1948_",
  "revb_1949_",
  "u_cdc.fab_state[0]",
  "u_regs._001_",
  "u_regs.cmd_count[0]",
  "u_regs.cmd_count[1]",
  "u_regs.cmd_count[2]",
  "u_regs.revb_004_",
  "u_regs.u_ahb._001_",
  "u_regs.u_ahb._002_",
  "u_regs.u_ahb._005_",
  "u_regs.u_ahb._006_",
  "u_regs.u_ahb._008_",
  "u_regs.u_ahb._009_",
  "u_regs.u_ahb._012_",
  "u_regs.u_ahb._013_",
  "u_regs.u_ahb._015_",
  "u_regs.u_ahb._016_",
  "u_regs.u_ahb._017_",
  "u_regs.u_ahb._018_",
  "u_regs.u_ahb._019_",
  "u_regs.u_ahb._020_",
  "u_regs.u_ahb._021_",
  "u_regs.u_ahb._022_",
  "u_regs.u_ahb._023_",
  "u_regs.u_ahb._024_",
  "u_regs.u_ahb._025_",
  "u_regs.u_ahb._026_",
  "u_regs.u_ahb._027_",
  "u_regs.u_ahb._028_",
  "u_regs.u_ahb._029_",
  "u_regs.u_ahb._030_",
  "u_regs.u_ahb._031_",
  "u_regs.u_ahb._032_",
  "u_regs.u_ahb._034_",
  "u_regs.u_ahb._035_",
  "u_regs.u_ahb._036_",
  "u_regs.u_ahb._037_",
  "u_regs.u_ahb._038_",
  "u_regs.u_ahb._039_",
  "u_regs.u_ahb._040_",
  "u_regs.u_ahb._041_",
  "u_regs.u_ahb._042_",
  "u_regs.u_ahb._044_",
  "u_regs.u_ahb._045_",
  "u_regs.u_ahb._046_",
  "u_regs.u_ahb._047_",
  "u_regs.u_ahb._048_",
  "u_regs.u_ahb._049_",
  "u_regs.u_ahb._050_",
  "u_regs.u_ahb._051_",
  "u_regs.u_ahb._052_",
  "u_regs.u_ahb._053_",
  "u_regs.u_ahb._054_",
  "u_regs.u_ahb._055_",
  "u_regs.u_ahb._056_",
  "u_regs.u_ahb._057_",
  "u_regs.u_ahb._058_",
  "u_regs.u_ahb._059_",
  "u_regs.u_ahb._060_",
  "u_regs.u_ahb._061_",
  "u_regs.u_ahb._062_",
  "u_regs.u_ahb._063_",
  "u_regs.u_ahb._064_",
  "u_regs.u_ahb._065_",
  "u_regs.u_ahb._066_",
  "u_regs.u_ahb._067_",
  "u_regs.u_ahb._068_",
  "u_regs.u_ahb._069_",
  "u_regs.u_ahb._071_",
  "u_regs.u_ahb._072_",
  "u_regs.u_ahb._073_",
  "u_regs.u_ahb._074_",
  "u_regs.u_ahb._075_",
  "u_regs.u_ahb._076_",
  "u_regs.u_ahb._077_",
  "u_regs.u_ahb._078_",
  "u_regs.u_ahb._080_",
  "u_regs.u_ahb._155__eco_net",
  "u_regs.u_ahb.cmd_q",
  "u_regs.u_ahb.core_q",
  "u_regs.u_ahb.legal_q",
  "u_regs.u_ahb.remap16438_eco_net",
  "u_regs.u_ahb.revb_001_",
  "u_regs.u_ahb.revb_002_",
  "u_regs.u_ahb.revb_004_",
  "u_regs.u_ahb.revb_005_",
  "u_regs.u_ahb.revb_006_",
  "u_regs.u_ahb.revb_007_",
  "u_regs.u_ahb.revb_008_",
  "u_regs.u_ahb.revb_009_",
  "u_regs.u_ahb.revb_010_",
  "u_regs.u_ahb.revb_011_",
  "u_regs.u_ahb.revb_012_",
  "u_regs.u_ahb.revb_013_",
  "u_regs.u_ahb.revb_014_",
  "u_regs.u_ahb.revb_015_",
  "u_regs.u_ahb.revb_016_",
  "u_regs.u_ahb.revb_017_",
  "u_regs.u_ahb.revb_018_",
  "u_regs.u_ahb.revb_019_",
  "u_regs.u_ahb.revb_020_",
  "u_regs.u_ahb.revb_021_",
  "u_regs.u_ahb.revb_022_",
  "u_regs.u_ahb.revb_023_",
  "u_regs.u_ahb.revb_024_",
  "u_regs.u_ahb.revb_025_",
  "u_regs.u_ahb.revb_026_",
  "u_regs.u_ahb.revb_027_",
  "u_regs.u_ahb.revb_028_",
  "u_regs.u_ahb.revb_029_",
  "u_regs.u_ahb.revb_030_",
  "u_regs.u_ahb.revb_031_",
  "u_regs.u_ahb.revb_032_",
  "u_regs.u_ahb.revb_033_",
  "u_regs.u_ahb.revb_034_",
  "u_regs.u_ahb.revb_035_",
  "u_regs.u_ahb.revb_036_",
  "u_regs.u_ahb.revb_037_",
  "u_regs.u_ahb.revb_038_",
  "u_regs.u_ahb.revb_039_",
  "u_regs.u_ahb.revb_040_",
  "u_regs.u_ahb.revb_041_",
  "u_regs.u_ahb.revb_042_",
  "u_regs.u_ahb.revb_043_",
  "u_regs.u_ahb.revb_044_",
  "u_regs.u_ahb.revb_045_",
  "u_regs.u_ahb.revb_046_",
  "u_regs.u_ahb.revb_047_",
  "u_regs.u_ahb.revb_048_",
  "u_regs.u_ahb.revb_049_",
  "u_regs.u_ahb.revb_050_",
  "u_regs.u_ahb.revb_051_",
  "u_regs.u_ahb.revb_052_",
  "u_regs.u_ahb.revb_053_",
  "u_regs.u_ahb.revb_054_",
  "u_regs.u_ahb.revb_055_",
  "u_regs.u_ahb.revb_056_",
  "u_regs.u_ahb.revb_057_",
  "u_regs.u_ahb.revb_058_",
  "u_regs.u_ahb.revb_059_",
  "u_regs.u_ahb.revb_060_",
  "u_regs.u_ahb.revb_061_",
  "u_regs.u_ahb.revb_062_",
  "u_regs.u_ahb.revb_063_",
  "u_regs.u_ahb.revb_064_",
  "u_regs.u_ahb.revb_065_",
  "u_regs.u_ahb.revb_066_",
  "u_regs.u_ahb.revb_067_",
  "u_regs.u_ahb.revb_068_",
  "u_regs.u_ahb.revb_069_",
  "u_regs.u_ahb.revb_070_",
  "u_regs.u_ahb.revb_071_",
  "u_regs.u_ahb.revb_072_",
  "u_regs.u_ahb.revb_076_",
  "u_regs.u_ahb.revb_077_",
  "u_regs.u_ahb.revb_078_",
  "u_regs.u_ahb.revb_079_",
  "u_regs.u_ahb.revb_080_",
  "u_regs.u_ahb.revb_081_",
  "u_regs.u_ahb.started[0]$_DFF_P__q",
  "u_regs.u_ahb.started[1]$_DFF_P__q",
]
reason = "the fixed AHB slave on the kit-update ECO top: the cells that its patch removed, the registers that it added to the hclk tree and the nets that it rerouted"
