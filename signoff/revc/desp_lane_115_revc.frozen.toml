# Frozen table of a revision C configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revc-frozen); make revc-frozen-check compares it with a new one.
[frozen]
start = "build/flow_lane_115/final/desp_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "spare_*",
  "_0074_",
  "_0077_",
  "_0080_",
  "_0082_",
  "_0083_",
  "_0085_",
  "_0132_",
  "_0207_",
  "_0232_",
  "_0259_",
  "_0316_",
  "_0332_",
  "_0336_",
  "_0342_",
  "_0353_",
  "_0365_",
  "_0380_",
  "_0391_",
  "_0400_",
  "_0415_",
  "_0430_",
  "_0433_",
  "_0448_",
  "_0455_",
  "_0507_",
  "_0532_",
  "_0545_",
  "_0554_",
  "_0558_",
  "_0559_",
  "_0564_",
  "_0565_",
  "_0566_",
  "_0570_",
  "_0571_",
  "_0585_",
  "_0586_",
  "_0587_",
  "_0620_",
  "_0641_",
  "_0643_",
  "_0645_",
  "_0701_",
  "cancel_phase[11]",
  "cancel_phase[12]",
  "cancel_phase[1]",
  "cancel_phase[3]",
  "cancel_phase[6]",
  "cancel_phase[8]",
  "cancel_phase[9]",
  "cancel_start[8]",
  "cancel_valid_pin",
  "cancel_wrap_phase[21]",
  "clknet_leaf_100__0341_",
  "clknet_leaf_102__0341_",
  "clknet_leaf_106__0341_",
  "clknet_leaf_110__0341_",
  "clknet_leaf_111__0341_",
  "clknet_leaf_112__0341_",
  "clknet_leaf_113__0341_",
  "clknet_leaf_118__0341_",
  "clknet_leaf_120__0341_",
  "clknet_leaf_124__0341_",
  "clknet_leaf_125__0341_",
  "clknet_leaf_134__0341_",
  "clknet_leaf_138__0341_",
  "clknet_leaf_139__0341_",
  "clknet_leaf_140__0341_",
  "clknet_leaf_141__0341_",
  "clknet_leaf_148__0341_",
  "clknet_leaf_149__0341_",
  "clknet_leaf_152__0341_",
  "clknet_leaf_153__0341_",
  "clknet_leaf_154__0341_",
  "clknet_leaf_155__0341_",
  "clknet_leaf_160__0341_",
  "clknet_leaf_161__0341_",
  "clknet_leaf_168__0341_",
  "clknet_leaf_169__0341_",
  "clknet_leaf_179__0341_",
  "clknet_leaf_180__0341_",
  "clknet_leaf_181__0341_",
  "clknet_leaf_182__0341_",
  "clknet_leaf_184__0341_",
  "clknet_leaf_186__0341_",
  "clknet_leaf_189__0341_",
  "clknet_leaf_191__0341_",
  "clknet_leaf_193__0341_",
  "clknet_leaf_194__0341_",
  "clknet_leaf_195__0341_",
  "clknet_leaf_197__0341_",
  "clknet_leaf_1__0341_",
  "clknet_leaf_201__0341_",
  "clknet_leaf_203__0341_",
  "clknet_leaf_204__0341_",
  "clknet_leaf_205__0341_",
  "clknet_leaf_206__0341_",
  "clknet_leaf_208__0341_",
  "clknet_leaf_209__0341_",
  "clknet_leaf_20__0341_",
  "clknet_leaf_213__0341_",
  "clknet_leaf_215__0341_",
  "clknet_leaf_217__0341_",
  "clknet_leaf_21__0341_",
  "clknet_leaf_22__0341_",
  "clknet_leaf_231__0341_",
  "clknet_leaf_233__0341_",
  "clknet_leaf_237__0341_",
  "clknet_leaf_239__0341_",
  "clknet_leaf_243__0341_",
  "clknet_leaf_24__0341_",
  "clknet_leaf_25__0341_",
  "clknet_leaf_27__0341_",
  "clknet_leaf_28__0341_",
  "clknet_leaf_29__0341_",
  "clknet_leaf_3__0341_",
  "clknet_leaf_40__0341_",
  "clknet_leaf_41__0341_",
  "clknet_leaf_43__0341_",
  "clknet_leaf_45__0341_",
  "clknet_leaf_49__0341_",
  "clknet_leaf_50__0341_",
  "clknet_leaf_53__0341_",
  "clknet_leaf_55__0341_",
  "clknet_leaf_57__0341_",
  "clknet_leaf_58__0341_",
  "clknet_leaf_59__0341_",
  "clknet_leaf_60__0341_",
  "clknet_leaf_61__0341_",
  "clknet_leaf_62__0341_",
  "clknet_leaf_63__0341_",
  "clknet_leaf_71__0341_",
  "clknet_leaf_74__0341_",
  "clknet_leaf_76__0341_",
  "clknet_leaf_82__0341_",
  "clknet_leaf_83__0341_",
  "clknet_leaf_84__0341_",
  "clknet_leaf_87__0341_",
  "clknet_leaf_8__0341_",
  "clknet_leaf_94__0341_",
  "clknet_leaf_97__0341_",
  "clknet_leaf_99__0341_",
  "desp_freq[18]",
  "desp_freq[7]",
  "desp_freq_pin[14]",
  "desp_phase[10]",
  "desp_phase[11]",
  "desp_phase[6]",
  "desp_phase[9]",
  "held_cancel_phase[12]",
  "held_cancel_phase[1]",
  "held_cancel_phase[3]",
  "held_cancel_phase[8]",
  "held_desp_freq[16]",
  "held_desp_phase[10]",
  "held_lock_thr[5]",
  "net1002",
  "net1012",
  "net1015",
  "net1016",
  "net1021",
  "net1022",
  "net1030",
  "net1031",
  "net1034",
  "net1044",
  "net1049",
  "net1055",
  "net1059",
  "net1062",
  "net1067",
  "net1069",
  "net1071",
  "net1073",
  "net1079",
  "net1091",
  "net1094",
  "net1103",
  "net1104",
  "net1110",
  "net1113",
  "net1119",
  "net1125",
  "net1137",
  "net1161",
  "net1171",
  "net1178",
  "net1182",
  "net1212",
  "net1213",
  "net1220",
  "net1235",
  "net1246",
  "net1265",
  "net1291",
  "net131",
  "net1316",
  "net1327",
  "net1354",
  "net136",
  "net1388",
  "net1389",
  "net1428",
  "net1433",
  "net1447",
  "net1471",
  "net1473",
  "net1480",
  "net1481",
  "net1488",
  "net15",
  "net1515",
  "net1531",
  "net1533",
  "net1538",
  "net1539",
  "net1544",
  "net1549",
  "net1550",
  "net1552",
  "net1576",
  "net1589",
  "net1600",
  "net1601",
  "net1602",
  "net1622",
  "net165",
  "net1741",
  "net1751",
  "net182",
  "net1832",
  "net1849",
  "net1859",
  "net1894",
  "net192",
  "net1971",
  "net1979",
  "net1980",
  "net1982",
  "net1985",
  "net1988",
  "net199",
  "net1990",
  "net1991",
  "net1993",
  "net1994",
  "net2000",
  "net2004",
  "net2007",
  "net2011",
  "net2021",
  "net2035",
  "net2039",
  "net2040",
  "net2041",
  "net2042",
  "net2045",
  "net2049",
  "net2050",
  "net2052",
  "net2054",
  "net2056",
  "net2060",
  "net2065",
  "net2068",
  "net2072",
  "net2073",
  "net2076",
  "net2078",
  "net2083",
  "net2084",
  "net2085",
  "net2091",
  "net2093",
  "net2094",
  "net2097",
  "net2098",
  "net2100",
  "net2102",
  "net211",
  "net2134",
  "net2175",
  "net2179",
  "net2209",
  "net221",
  "net2235",
  "net2269",
  "net2284",
  "net229",
  "net2295",
  "net230",
  "net236",
  "net2383",
  "net2385",
  "net2389",
  "net240",
  "net2404",
  "net2418",
  "net2421",
  "net2425",
  "net2457",
  "net2459",
  "net2468",
  "net2469",
  "net2470",
  "net2479",
  "net2500",
  "net2503",
  "net2540",
  "net2550",
  "net2577",
  "net260",
  "net2612",
  "net2645",
  "net2658",
  "net269",
  "net2712",
  "net273",
  "net2763",
  "net2778",
  "net2790",
  "net2803",
  "net2810",
  "net2812",
  "net2849",
  "net2869",
  "net290",
  "net291",
  "net2930",
  "net2942",
  "net3008",
  "net3036",
  "net3041",
  "net3046",
  "net3052",
  "net3062",
  "net3064",
  "net309",
  "net3092",
  "net3093",
  "net3095",
  "net3103",
  "net3105",
  "net3110",
  "net3111",
  "net3112",
  "net3113",
  "net319",
  "net3206",
  "net326",
  "net3515",
  "net3566",
  "net3622",
  "net3627",
  "net3635",
  "net3807",
  "net3848",
  "net3945",
  "net3961",
  "net3997",
  "net3998",
  "net4004",
  "net4021",
  "net4028",
  "net4029",
  "net4040",
  "net4045",
  "net4082",
  "net4089",
  "net4092",
  "net4093",
  "net4108",
  "net4123",
  "net4146",
  "net4159",
  "net4210",
  "net4309",
  "net619",
  "net624",
  "net626",
  "net629",
  "net65",
  "net659",
  "net663",
  "net673",
  "net687",
  "net692",
  "net694",
  "net770",
  "net834",
  "net864",
  "net870",
  "net873",
  "net901",
  "net940",
  "net942",
  "net943",
  "net944",
  "net972",
  "net99",
  "net998",
  "rst_n_pin",
  "smp_data_pin[15]",
  "spare_0_low",
  "spare_10_low",
  "spare_11_low",
  "spare_12_low",
  "spare_13_low",
  "spare_14_low",
  "spare_15_low",
  "spare_16_low",
  "spare_17_low",
  "spare_18_low",
  "spare_19_low",
  "spare_1_low",
  "spare_20_low",
  "spare_21_low",
  "spare_22_low",
  "spare_23_low",
  "spare_24_low",
  "spare_25_low",
  "spare_26_low",
  "spare_27_low",
  "spare_28_low",
  "spare_29_low",
  "spare_2_low",
  "spare_30_low",
  "spare_31_low",
  "spare_32_low",
  "spare_33_low",
  "spare_34_low",
  "spare_35_low",
  "spare_36_low",
  "spare_37_low",
  "spare_38_low",
  "spare_39_low",
  "spare_3_low",
  "spare_40_low",
  "spare_41_low",
  "spare_42_low",
  "spare_43_low",
  "spare_44_low",
  "spare_45_low",
  "spare_4_low",
  "spare_5_low",
  "spare_6_low",
  "spare_7_low",
  "spare_8_low",
  "spare_9_low",
  "state[1]",
  "u_despread._00080_",
  "u_despread._00114_",
  "u_despread._00127_",
  "u_despread._00128_",
  "u_despread._00158_",
  "u_despread._00165_",
  "u_despread._00180_",
  "u_despread._00220_",
  "u_despread._00237_",
  "u_despread._00239_",
  "u_despread._00240_",
  "u_despread._00242_",
  "u_despread._00275_",
  "u_despread._00344_",
  "u_despread._00382_",
  "u_despread._00388_",
  "u_despread._00398_",
  "u_despread._00406_",
  "u_despread._00408_",
  "u_despread._00417_",
  "u_despread._00420_",
  "u_despread._00424_",
  "u_despread._00433_",
  "u_despread._00434_",
  "u_despread._00439_",
  "u_despread._00443_",
  "u_despread._00476_",
  "u_despread._00917_",
  "u_despread._00925_",
  "u_despread._01122_",
  "u_despread._01444_",
  "u_despread._01470_",
  "u_despread._01497_",
  "u_despread._01661_",
  "u_despread._01721_",
  "u_despread._01731_",
  "u_despread._02001_",
  "u_despread._02006_",
  "u_despread._02009_",
  "u_despread._02028_",
  "u_despread._02030_",
  "u_despread._02313_",
  "u_despread._02349_",
  "u_despread._02350_",
  "u_despread._02356_",
  "u_despread._02362_",
  "u_despread._02366_",
  "u_despread._02367_",
  "u_despread._02434_",
  "u_despread._02540_",
  "u_despread._02862_",
  "u_despread._02863_",
  "u_despread._02954_",
  "u_despread._03017_",
  "u_despread._03019_",
  "u_despread._03020_",
  "u_despread._03045_",
  "u_despread._03075_",
  "u_despread._03118_",
  "u_despread._03124_",
  "u_despread._03451_",
  "u_despread._03486_",
  "u_despread._03534_",
  "u_despread._03710_",
  "u_despread._03755_",
  "u_despread._03773_",
  "u_despread._03795_",
  "u_despread._03801_",
  "u_despread._03847_",
  "u_despread._03864_",
  "u_despread._03989_",
  "u_despread._04061_",
  "u_despread._04087_",
  "u_despread._04088_",
  "u_despread._04159_",
  "u_despread._04210_",
  "u_despread._04242_",
  "u_despread._04339_",
  "u_despread._04401_",
  "u_despread._04402_",
  "u_despread._04466_",
  "u_despread._04770_",
  "u_despread._04837_",
  "u_despread._04838_",
  "u_despread._04913_",
  "u_despread.catch_chip[6]",
  "u_despread.catch_y_q[7]",
  "u_despread.chip1_b",
  "u_despread.early_chip[10][8]",
  "u_despread.early_chip[12][17]",
  "u_despread.early_chip[18][13]",
  "u_despread.early_chip[19][8]",
  "u_despread.early_chip[5][6]",
  "u_despread.early_chip[7][5]",
  "u_despread.early_chip[7][6]",
  "u_despread.early_wrap_phase[11]",
  "u_despread.early_wrap_phase[12]",
  "u_despread.early_wrap_phase[13]",
  "u_despread.early_wrap_phase[6]",
  "u_despread.handover_phase[3]",
  "u_despread.handover_phase[9]",
  "u_despread.nco_word[7]",
  "u_despread.nco_wrap_product[15]",
  "u_despread.nco_wrap_product[16]",
  "u_despread.nco_wrap_product[18]",
  "u_despread.nco_wrap_product[19]",
  "u_despread.nco_wrap_product[20]",
  "u_despread.phase[23]",
  "u_despread.phase[6]",
  "u_despread.phase[8]",
  "u_despread.sin_a[5]",
  "u_despread.sum1_i[2]",
  "u_despread.sum_i[3]",
  "u_despread.sum_i[4]",
  "u_despread.symbol_b[4]",
  "u_despread.symbol_base[10]",
  "u_despread.symbol_base[11]",
  "u_despread.symbol_base[12]",
  "u_despread.symbol_word[0]",
  "u_despread.symbol_word[1]",
  "u_despread.symbol_word[3]",
  "u_despread.symbol_word[9]",
  "u_despread.symbol_wrap_product[16]",
  "u_despread.symbol_wrap_product[18]",
  "u_despread.theta_ready[10]",
  "u_despread.u_step_product.busy",
  "u_despread.u_step_product.shifted[16]",
  "u_despread.u_step_product.shifted[3]",
  "u_despread.u_wrap_product._0053_",
  "u_despread.u_wrap_product._0055_",
  "u_despread.u_wrap_product._0190_",
  "u_despread.u_wrap_product._0221_",
  "u_despread.u_wrap_product.remaining[1]",
  "u_gate._01_",
  "u_loop._0032_",
  "u_loop._0143_",
  "u_loop._0151_",
  "u_loop._0167_",
  "u_loop._0182_",
  "u_loop._0216_",
  "u_loop._0279_",
  "u_loop._0284_",
  "u_loop._0406_",
  "u_loop._0445_",
  "u_loop._0447_",
  "u_loop._0458_",
  "u_loop._0466_",
  "u_loop._0519_",
  "u_loop._0521_",
  "u_loop._0564_",
  "u_loop._0732_",
  "u_loop._0735_",
  "u_loop._0761_",
  "u_loop._0762_",
  "u_loop._0846_",
  "u_loop._0851_",
  "u_loop._1094_",
  "u_loop._1288_",
  "u_loop._1597_",
  "u_loop._1602_",
  "u_loop._1642_",
  "u_loop._1644_",
  "u_loop._1701_",
  "u_loop._1771_",
  "u_loop._1961_",
  "u_loop._1963_",
  "u_loop._2048_",
  "u_loop._2730_",
  "u_loop._2731_",
  "u_loop.amplitude_sum[0]",
  "u_loop.amplitude_sum[13]",
  "u_loop.dot[12]",
  "u_loop.dot[23]",
  "u_loop.error[15]",
  "u_loop.error[16]",
  "u_loop.normalised[15]",
  "u_loop.previous_i[0]",
  "u_loop.previous_q[2]",
  "u_loop.u_cordic._0021_",
  "u_loop.u_cordic._0025_",
  "u_loop.u_cordic._0732_",
  "u_loop.u_cordic._0890_",
  "u_loop.u_cordic.count[1]",
  "u_regen._0051_",
  "u_regen._0058_",
  "u_regen._0063_",
  "u_regen._0066_",
  "u_regen._0068_",
  "u_regen._0465_",
  "u_regen._0479_",
  "u_regen._0501_",
  "u_regen._0805_",
  "u_regen._0809_",
  "u_regen._0814_",
  "u_regen._0815_",
  "u_regen._1018_",
  "u_regen._1030_",
  "u_regen._1043_",
  "u_regen._1045_",
  "u_regen._1250_",
  "u_regen._1288_",
  "u_regen._1289_",
  "u_regen._1291_",
  "u_regen._1769_",
  "u_regen._1958_",
  "u_regen._2430_",
  "u_regen.multiply_start",
  "u_regen.u_start_phase.count[4]",
  "u_store._00123_",
  "u_store._00167_",
  "u_store._00182_",
  "u_store._00186_",
  "u_store._00217_",
  "u_store._00407_",
  "u_store._00413_",
  "u_store._00417_",
  "u_store._00432_",
  "u_store._00614_",
  "u_store._00643_",
  "u_store._00788_",
  "u_store._00928_",
  "u_store._00958_",
  "u_store._00961_",
  "u_store._01036_",
  "u_store._01051_",
  "u_store._01052_",
  "u_store._01133_",
  "u_store._01136_",
  "u_store._01137_",
  "u_store._01140_",
  "u_store._01193_",
  "u_store._01194_",
  "u_store._01245_",
  "u_store._01274_",
  "u_store._01304_",
  "u_store._01308_",
  "u_store._01368_",
  "u_store._01377_",
  "u_store._01400_",
  "u_store._01449_",
  "u_store._01500_",
  "u_store._01502_",
  "u_store._01510_",
  "u_store._01547_",
  "u_store._01570_",
  "u_store._01571_",
  "u_store._01728_",
  "u_store._01798_",
  "u_store._01803_",
  "u_store._01995_",
  "u_store._02012_",
  "u_store._02044_",
  "u_store._02065_",
  "u_store._02090_",
  "u_store._02126_",
  "u_store._02170_",
  "u_store._02172_",
  "u_store._02192_",
  "u_store._02219_",
  "u_store._02235_",
  "u_store._02236_",
  "u_store._02241_",
  "u_store._02259_",
  "u_store._02265_",
  "u_store._02880_",
  "u_store.cancel_map[16][1]",
  "u_store.cancel_map[16][4]",
  "u_store.cancel_map[26][5]",
  "u_store.entry[10][27]",
  "u_store.entry[10][30]",
  "u_store.entry[10][36]",
  "u_store.entry[11][63]",
  "u_store.entry[11][90]",
  "u_store.entry[13][40]",
  "u_store.entry[13][41]",
  "u_store.entry[13][44]",
  "u_store.entry[13][45]",
  "u_store.entry[13][52]",
  "u_store.entry[13][85]",
  "u_store.entry[13][90]",
  "u_store.entry[14][24]",
  "u_store.entry[14][26]",
  "u_store.entry[14][30]",
  "u_store.entry[14][40]",
  "u_store.entry[15][67]",
  "u_store.entry[16][18]",
  "u_store.entry[16][77]",
  "u_store.entry[16][79]",
  "u_store.entry[17][72]",
  "u_store.entry[18][9]",
  "u_store.entry[19][15]",
  "u_store.entry[19][48]",
  "u_store.entry[19][7]",
  "u_store.entry[1][44]",
  "u_store.entry[1][46]",
  "u_store.entry[1][62]",
  "u_store.entry[1][90]",
  "u_store.entry[20][56]",
  "u_store.entry[21][82]",
  "u_store.entry[22][58]",
  "u_store.entry[22][88]",
  "u_store.entry[22][93]",
  "u_store.entry[23][8]",
  "u_store.entry[24][35]",
  "u_store.entry[24][56]",
  "u_store.entry[24][88]",
  "u_store.entry[25][32]",
  "u_store.entry[25][36]",
  "u_store.entry[25][40]",
  "u_store.entry[25][4]",
  "u_store.entry[26][36]",
  "u_store.entry[27][14]",
  "u_store.entry[27][87]",
  "u_store.entry[27][88]",
  "u_store.entry[29][33]",
  "u_store.entry[29][36]",
  "u_store.entry[29][39]",
  "u_store.entry[29][70]",
  "u_store.entry[29][78]",
  "u_store.entry[2][31]",
  "u_store.entry[2][89]",
  "u_store.entry[30][60]",
  "u_store.entry[30][80]",
  "u_store.entry[31][48]",
  "u_store.entry[31][52]",
  "u_store.entry[3][88]",
  "u_store.entry[5][45]",
  "u_store.entry[5][4]",
  "u_store.entry[6][35]",
  "u_store.entry[6][36]",
  "u_store.entry[6][40]",
  "u_store.entry[6][69]",
  "u_store.entry[6][83]",
  "u_store.entry[7][25]",
  "u_store.entry[7][26]",
  "u_store.entry[7][27]",
  "u_store.entry[8][92]",
  "u_store.entry[9][32]",
  "u_store.entry[9][41]",
  "u_store.entry[9][67]",
  "u_store.entry[9][70]",
]
reason = "revision C on the 115 MHz grade's lane: the spare groups, whose flip-flops join leaf nets of the clock tree, and every net routed again (tie nets, those leaf nets, and held nets whose wires shut in a new cell's pins)"
