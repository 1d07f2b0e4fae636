# Frozen table of a revision B configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revb-frozen); make revb-frozen-check compares it with a new one.
[frozen]
start = "build/flow_top_115/final_timing/markab_desp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "hold18143",
  "hold18164",
  "load_slew10457",
  "load_slew18248",
  "load_slew18249",
  "u_regs.u_ahb._089_",
  "u_regs.u_ahb._095_",
  "u_regs.u_ahb._097_",
  "u_regs.u_ahb._098_",
  "u_regs.u_ahb._115_",
  "u_regs.u_ahb._116_",
  "u_regs.u_ahb._117_",
  "u_regs.u_ahb._118_",
  "u_regs.u_ahb._119_",
  "u_regs.u_ahb._120_",
  "u_regs.u_ahb._121_",
  "u_regs.u_ahb._122_",
  "u_regs.u_ahb._123_",
  "u_regs.u_ahb._124_",
  "u_regs.u_ahb._127_",
  "u_regs.u_ahb._128_",
  "u_regs.u_ahb._129_",
  "u_regs.u_ahb._130_",
  "u_regs.u_ahb._131_",
  "u_regs.u_ahb._132_",
  "u_regs.u_ahb._133_",
  "u_regs.u_ahb._134_",
  "u_regs.u_ahb._135_",
  "u_regs.u_ahb._136_",
  "u_regs.u_ahb._137_",
  "u_regs.u_ahb._138_",
  "u_regs.u_ahb._139_",
  "u_regs.u_ahb._140_",
  "u_regs.u_ahb._142_",
  "u_regs.u_ahb._143_",
  "u_regs.u_ahb._144_",
  "u_regs.u_ahb._145_",
  "u_regs.u_ahb._146_",
  "u_regs.u_ahb._147_",
  "u_regs.u_ahb._148_",
  "u_regs.u_ahb._151_",
  "u_regs.u_ahb._152_",
  "u_regs.u_ahb._153_",
  "u_regs.u_ahb._154_",
  "u_regs.u_ahb._155_",
  "u_regs.u_ahb._156_",
  "u_regs.u_ahb._159_",
  "u_regs.u_ahb._160_",
  "u_regs.u_ahb._161_",
  "u_regs.u_ahb._162_",
  "u_regs.u_ahb._163_",
  "u_regs.u_ahb.load_slew10570",
  "u_regs.u_ahb.load_slew18260",
  "u_regs.u_ahb.load_slew9482",
  "u_regs.u_ahb.rebuffer14442",
  "u_regs.u_ahb.remap17020",
  "u_regs.u_ahb.remap17021",
  "u_regs.u_ahb.started[0]$_DFF_P_",
  "u_regs.u_ahb.started[1]$_DFF_P_",
  "_0018_",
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
  "_1884_",
  "_1885_",
  "_1937_",
  "_2029_",
  "clknet_leaf_10_hclk",
  "clknet_leaf_9_hclk",
  "net10441",
  "net10444",
  "net10480",
  "net10481",
  "net10484",
  "net10518",
  "net10527",
  "net10528",
  "net10530",
  "net10554",
  "net10639",
  "net14405",
  "net14413",
  "net14414",
  "net14415",
  "net14416",
  "net14419",
  "net14425",
  "net14426",
  "net1497",
  "net1508",
  "net16766",
  "net16992",
  "net17264",
  "net17799",
  "net17820",
  "net17904",
  "net17905",
  "net17914",
  "net17916",
  "net17917",
  "net18200",
  "net2857",
  "net297",
  "net298",
  "net299",
  "net300",
  "net301",
  "net302",
  "net303",
  "net304",
  "net305",
  "net306",
  "net307",
  "net308",
  "net309",
  "net311",
  "net312",
  "net313",
  "net314",
  "net315",
  "net348",
  "net416",
  "net5959",
  "net6362",
  "net831",
  "net8854",
  "net896",
  "net9466",
  "net9591",
  "revb_1862_",
  "revb_1863_",
  "revb_1864_",
  "revb_1879_",
  "revb_1880_",
  "revb_1881_",
  "revb_1956_",
  "revb_1984_",
  "u_cdc._0115_",
  "u_cdc._0120_",
  "u_cdc._0124_",
  "u_cdc._0175_",
  "u_cdc._0199_",
  "u_cdc._0227_",
  "u_cdc._0228_",
  "u_cdc.acc_haddr[6]",
  "u_cdc.cfg_hold[2]",
  "u_cdc.cmd_toggle[2]",
  "u_regs._001_",
  "u_regs._021_",
  "u_regs.cmd_count[0]",
  "u_regs.cmd_count[1]",
  "u_regs.cmd_count[2]",
  "u_regs.u_ahb._001_",
  "u_regs.u_ahb._003_",
  "u_regs.u_ahb._005_",
  "u_regs.u_ahb._006_",
  "u_regs.u_ahb._007_",
  "u_regs.u_ahb._008_",
  "u_regs.u_ahb._010_",
  "u_regs.u_ahb._011_",
  "u_regs.u_ahb._012_",
  "u_regs.u_ahb._013_",
  "u_regs.u_ahb._014_",
  "u_regs.u_ahb._015_",
  "u_regs.u_ahb._016_",
  "u_regs.u_ahb._017_",
  "u_regs.u_ahb._018_",
  "u_regs.u_ahb._022_",
  "u_regs.u_ahb._024_",
  "u_regs.u_ahb._026_",
  "u_regs.u_ahb._028_",
  "u_regs.u_ahb._029_",
  "u_regs.u_ahb._031_",
  "u_regs.u_ahb._032_",
  "u_regs.u_ahb._033_",
  "u_regs.u_ahb._034_",
  "u_regs.u_ahb._035_",
  "u_regs.u_ahb._036_",
  "u_regs.u_ahb._037_",
  "u_regs.u_ahb._038_",
  "u_regs.u_ahb._039_",
  "u_regs.u_ahb._040_",
  "u_regs.u_ahb._042_",
  "u_regs.u_ahb._043_",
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
  "u_regs.u_ahb._070_",
  "u_regs.u_ahb._071_",
  "u_regs.u_ahb._072_",
  "u_regs.u_ahb._075_",
  "u_regs.u_ahb._076_",
  "u_regs.u_ahb._077_",
  "u_regs.u_ahb._078_",
  "u_regs.u_ahb._079_",
  "u_regs.u_ahb._081_",
  "u_regs.u_ahb.cmd_q",
  "u_regs.u_ahb.core_q",
  "u_regs.u_ahb.legal_q",
  "u_regs.u_ahb.revb_001_",
  "u_regs.u_ahb.revb_003_",
  "u_regs.u_ahb.revb_004_",
  "u_regs.u_ahb.revb_005_",
  "u_regs.u_ahb.revb_006_",
  "u_regs.u_ahb.revb_007_",
  "u_regs.u_ahb.revb_008_",
  "u_regs.u_ahb.revb_009_",
  "u_regs.u_ahb.revb_010_",
  "u_regs.u_ahb.revb_012_",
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
  "u_regs.u_ahb.revb_073_",
  "u_regs.u_ahb.revb_074_",
  "u_regs.u_ahb.revb_077_",
  "u_regs.u_ahb.revb_078_",
  "u_regs.u_ahb.revb_079_",
  "u_regs.u_ahb.revb_080_",
  "u_regs.u_ahb.revb_081_",
  "u_regs.u_ahb.started[0]$_DFF_P__q",
  "u_regs.u_ahb.started[1]$_DFF_P__q",
]
reason = "the fixed AHB slave on the 115 MHz grade's top after its timing ECO: the cells that its patch removed, the registers that it added to the hclk tree and the nets that it rerouted"
