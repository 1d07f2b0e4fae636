# Frozen table of a revision C configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revc-frozen); make revc-frozen-check compares it with a new one.
[frozen]
start = "build/flow_lane/final_eco/desp_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "spare_*",
  "_0012_",
  "_0019_",
  "_0038_",
  "_0062_",
  "_0070_",
  "_0094_",
  "_0095_",
  "_0098_",
  "_0099_",
  "_0135_",
  "_0150_",
  "_0170_",
  "_0192_",
  "_0225_",
  "_0260_",
  "_0293_",
  "_0307_",
  "_0334_",
  "_0335_",
  "_0336_",
  "_0350_",
  "_0362_",
  "_0372_",
  "_0375_",
  "_0376_",
  "_0522_",
  "_0529_",
  "_0531_",
  "_0535_",
  "_0536_",
  "_0552_",
  "_0555_",
  "_0557_",
  "_0701_",
  "_0702_",
  "_0705_",
  "_0716_",
  "_0722_",
  "_0742_",
  "cancel_start[1]",
  "cancel_start[4]",
  "cancel_start[5]",
  "cancel_wrap[5]",
  "clkbuf_leaf_117__0341__eco_net",
  "clkbuf_leaf_12__0341__eco_net",
  "clkbuf_leaf_132__0341__eco_net",
  "clkbuf_leaf_134__0341__eco_net",
  "clkbuf_leaf_149__0341__eco_net",
  "clkbuf_leaf_152__0341__eco_net",
  "clkbuf_leaf_153__0341__eco_net",
  "clkbuf_leaf_157__0341__eco_net",
  "clkbuf_leaf_176__0341__eco_net",
  "clkbuf_leaf_202__0341__eco_net",
  "clkbuf_leaf_47__0341__eco_net",
  "clknet_leaf_107__0341_",
  "clknet_leaf_115__0341_",
  "clknet_leaf_117__0341_",
  "clknet_leaf_11__0341_",
  "clknet_leaf_120__0341_",
  "clknet_leaf_123__0341_",
  "clknet_leaf_12__0341_",
  "clknet_leaf_132__0341_",
  "clknet_leaf_134__0341_",
  "clknet_leaf_136__0341_",
  "clknet_leaf_137__0341_",
  "clknet_leaf_138__0341_",
  "clknet_leaf_13__0341_",
  "clknet_leaf_144__0341_",
  "clknet_leaf_149__0341_",
  "clknet_leaf_14__0341_",
  "clknet_leaf_151__0341_",
  "clknet_leaf_152__0341_",
  "clknet_leaf_153__0341_",
  "clknet_leaf_160__0341_",
  "clknet_leaf_162__0341_",
  "clknet_leaf_164__0341_",
  "clknet_leaf_171__0341_",
  "clknet_leaf_178__0341_",
  "clknet_leaf_179__0341_",
  "clknet_leaf_17__0341_",
  "clknet_leaf_184__0341_",
  "clknet_leaf_185__0341_",
  "clknet_leaf_19__0341_",
  "clknet_leaf_1__0341_",
  "clknet_leaf_200__0341_",
  "clknet_leaf_204__0341_",
  "clknet_leaf_206__0341_",
  "clknet_leaf_20__0341_",
  "clknet_leaf_213__0341_",
  "clknet_leaf_218__0341_",
  "clknet_leaf_220__0341_",
  "clknet_leaf_221__0341_",
  "clknet_leaf_223__0341_",
  "clknet_leaf_225__0341_",
  "clknet_leaf_22__0341_",
  "clknet_leaf_230__0341_",
  "clknet_leaf_231__0341_",
  "clknet_leaf_232__0341_",
  "clknet_leaf_233__0341_",
  "clknet_leaf_236__0341_",
  "clknet_leaf_27__0341_",
  "clknet_leaf_29__0341_",
  "clknet_leaf_32__0341_",
  "clknet_leaf_33__0341_",
  "clknet_leaf_34__0341_",
  "clknet_leaf_35__0341_",
  "clknet_leaf_3__0341_",
  "clknet_leaf_43__0341_",
  "clknet_leaf_44__0341_",
  "clknet_leaf_48__0341_",
  "clknet_leaf_49__0341_",
  "clknet_leaf_50__0341_",
  "clknet_leaf_55__0341_",
  "clknet_leaf_58__0341_",
  "clknet_leaf_59__0341_",
  "clknet_leaf_5__0341_",
  "clknet_leaf_60__0341_",
  "clknet_leaf_61__0341_",
  "clknet_leaf_67__0341_",
  "clknet_leaf_69__0341_",
  "clknet_leaf_6__0341_",
  "clknet_leaf_70__0341_",
  "clknet_leaf_71__0341_",
  "clknet_leaf_72__0341_",
  "clknet_leaf_82__0341_",
  "clknet_leaf_86__0341_",
  "clknet_leaf_88__0341_",
  "clknet_leaf_94__0341_",
  "clknet_leaf_95__0341_",
  "clknet_leaf_96__0341_",
  "clknet_leaf_97__0341_",
  "net1002",
  "net1006",
  "net1008",
  "net1025",
  "net1064",
  "net1070",
  "net1075",
  "net1077",
  "net1081",
  "net109",
  "net1120",
  "net1123",
  "net113",
  "net1133",
  "net1154",
  "net1157",
  "net1162",
  "net1177",
  "net1180",
  "net1203",
  "net1211",
  "net1215",
  "net1222",
  "net1223",
  "net1224",
  "net1233",
  "net1242",
  "net1259",
  "net1268",
  "net1289",
  "net130",
  "net133",
  "net135",
  "net136",
  "net1369",
  "net1396",
  "net142",
  "net1478",
  "net1501",
  "net1503",
  "net1513",
  "net1519",
  "net1537",
  "net1541",
  "net1551",
  "net1557",
  "net1558",
  "net1559",
  "net1564",
  "net1579",
  "net1582",
  "net1584",
  "net1588",
  "net16",
  "net1601",
  "net1624",
  "net1626",
  "net1629",
  "net1631",
  "net1635",
  "net1638",
  "net1648",
  "net1649",
  "net1650",
  "net1652",
  "net1660",
  "net1662",
  "net1665",
  "net1678",
  "net1686",
  "net1688",
  "net1693",
  "net1695",
  "net1699",
  "net1704",
  "net1708",
  "net1718",
  "net1720",
  "net1721",
  "net1738",
  "net1739",
  "net1756",
  "net1757",
  "net1769",
  "net1775",
  "net1782",
  "net1796",
  "net1800",
  "net1806",
  "net1808",
  "net1817",
  "net1819",
  "net1824",
  "net1828",
  "net1839",
  "net1843",
  "net1844",
  "net1851",
  "net1852",
  "net1853",
  "net1854",
  "net1855",
  "net1859",
  "net1861",
  "net1864",
  "net1866",
  "net1869",
  "net1871",
  "net1872",
  "net1873",
  "net1874",
  "net1882",
  "net1885",
  "net1890",
  "net1895",
  "net1936",
  "net1938",
  "net2007",
  "net2046",
  "net2106",
  "net2107",
  "net2109",
  "net2118",
  "net2129",
  "net2140",
  "net2192",
  "net2194",
  "net2222",
  "net2692",
  "net2721",
  "net2722",
  "net2746",
  "net2757",
  "net2758",
  "net2761",
  "net2825",
  "net350",
  "net36",
  "net366",
  "net385",
  "net400",
  "net405",
  "net406",
  "net432",
  "net451",
  "net454",
  "net474",
  "net491",
  "net498",
  "net525",
  "net562",
  "net564",
  "net585",
  "net611",
  "net620",
  "net635",
  "net641",
  "net649",
  "net662",
  "net663",
  "net664",
  "net692",
  "net694",
  "net700",
  "net715",
  "net738",
  "net744",
  "net745",
  "net762",
  "net764",
  "net768",
  "net779",
  "net781",
  "net786",
  "net804",
  "net807",
  "net808",
  "net814",
  "net817",
  "net839",
  "net843",
  "net866",
  "net871",
  "net888",
  "net893",
  "net899",
  "net924",
  "net937",
  "net943",
  "net962",
  "net964",
  "net975",
  "net987",
  "net989",
  "net994",
  "read_wrap_valid",
  "residual_copy[13]",
  "residual_copy[5]",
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
  "spare_4_low",
  "spare_5_low",
  "spare_6_low",
  "spare_7_low",
  "spare_8_low",
  "spare_9_low",
  "state[0]",
  "take_count[12]",
  "take_count[2]",
  "u_despread._00007_",
  "u_despread._00013_",
  "u_despread._00016_",
  "u_despread._00018_",
  "u_despread._00165_",
  "u_despread._00264_",
  "u_despread._00267_",
  "u_despread._00274_",
  "u_despread._00302_",
  "u_despread._00303_",
  "u_despread._00311_",
  "u_despread._00329_",
  "u_despread._00548_",
  "u_despread._00566_",
  "u_despread._00586_",
  "u_despread._00587_",
  "u_despread._00588_",
  "u_despread._00605_",
  "u_despread._00606_",
  "u_despread._00607_",
  "u_despread._00609_",
  "u_despread._00680_",
  "u_despread._00694_",
  "u_despread._00697_",
  "u_despread._00704_",
  "u_despread._00705_",
  "u_despread._00715_",
  "u_despread._00726_",
  "u_despread._00729_",
  "u_despread._00746_",
  "u_despread._01034_",
  "u_despread._01065_",
  "u_despread._01075_",
  "u_despread._01403_",
  "u_despread._01407_",
  "u_despread._01410_",
  "u_despread._02608_",
  "u_despread._02614_",
  "u_despread._02753_",
  "u_despread._02757_",
  "u_despread._02759_",
  "u_despread._02765_",
  "u_despread._02766_",
  "u_despread._02771_",
  "u_despread._02794_",
  "u_despread._02831_",
  "u_despread._02905_",
  "u_despread._02953_",
  "u_despread._02956_",
  "u_despread._03004_",
  "u_despread._03065_",
  "u_despread._03102_",
  "u_despread._03103_",
  "u_despread._03119_",
  "u_despread._03147_",
  "u_despread._03156_",
  "u_despread._03313_",
  "u_despread._03361_",
  "u_despread._03665_",
  "u_despread._03727_",
  "u_despread._03728_",
  "u_despread._03838_",
  "u_despread._03969_",
  "u_despread._03972_",
  "u_despread._03976_",
  "u_despread._03978_",
  "u_despread._04109_",
  "u_despread._04110_",
  "u_despread._04130_",
  "u_despread._04131_",
  "u_despread._04312_",
  "u_despread._04323_",
  "u_despread.catch_chip[11]",
  "u_despread.catch_chip[14]",
  "u_despread.catch_phase[10]",
  "u_despread.catch_phase[11]",
  "u_despread.catch_phase[14]",
  "u_despread.catch_phase[9]",
  "u_despread.catch_y_q[8]",
  "u_despread.early_chip[0][6]",
  "u_despread.early_chip[13][11]",
  "u_despread.early_chip[14][11]",
  "u_despread.early_chip[16][11]",
  "u_despread.early_chip[18][11]",
  "u_despread.early_chip[19][0]",
  "u_despread.early_chip[19][11]",
  "u_despread.early_chip[5][11]",
  "u_despread.early_chip[7][11]",
  "u_despread.early_chip[7][5]",
  "u_despread.early_chip[9][14]",
  "u_despread.early_symbol[3]",
  "u_despread.early_wrap",
  "u_despread.nco_word[11]",
  "u_despread.nco_word[14]",
  "u_despread.nco_word[23]",
  "u_despread.sum0_i[1]",
  "u_despread.sum0_q[12]",
  "u_despread.sum_q[3]",
  "u_despread.sum_q[4]",
  "u_despread.symbol_word[9]",
  "u_despread.symbol_wrap_product[17]",
  "u_despread.symbol_wrap_product[6]",
  "u_despread.theta_active[7]",
  "u_despread.theta_active[9]",
  "u_despread.u_code._019_",
  "u_despread.u_code._034_",
  "u_despread.u_code._048_",
  "u_despread.u_code._142_",
  "u_despread.u_code._169_",
  "u_despread.u_code.jump_bits[10]",
  "u_despread.u_code.jump_bits[1]",
  "u_despread.u_code.jump_bits[2]",
  "u_despread.u_code.jump_bits[4]",
  "u_despread.u_code.jumping",
  "u_despread.u_code.state_b[3]",
  "u_despread.u_code.state_b[7]",
  "u_despread.u_code.state_b[8]",
  "u_despread.u_step_product._016_",
  "u_despread.u_step_product._411_",
  "u_despread.u_step_product.shifted[11]",
  "u_despread.u_wrap_product._0148_",
  "u_despread.u_wrap_product._0414_",
  "u_despread.u_wrap_product.busy",
  "u_despread.u_wrap_product.count[2]",
  "u_despread.u_wrap_product.shifted[19]",
  "u_despread.u_wrap_product.shifted[20]",
  "u_despread.word_start[16]",
  "u_despread.word_start[18]",
  "u_despread.word_start[22]",
  "u_despread.y_i_b[2]",
  "u_loop._0002_",
  "u_loop._0041_",
  "u_loop._0042_",
  "u_loop._0044_",
  "u_loop._0047_",
  "u_loop._0075_",
  "u_loop._0088_",
  "u_loop._0094_",
  "u_loop._0095_",
  "u_loop._0096_",
  "u_loop._0098_",
  "u_loop._0107_",
  "u_loop._0109_",
  "u_loop._0202_",
  "u_loop._0205_",
  "u_loop._0207_",
  "u_loop._0229_",
  "u_loop._0260_",
  "u_loop._0371_",
  "u_loop._0385_",
  "u_loop._0401_",
  "u_loop._0408_",
  "u_loop._0409_",
  "u_loop._0410_",
  "u_loop._0423_",
  "u_loop._0426_",
  "u_loop._0433_",
  "u_loop._0447_",
  "u_loop._0448_",
  "u_loop._0449_",
  "u_loop._0495_",
  "u_loop._0499_",
  "u_loop._0508_",
  "u_loop._0546_",
  "u_loop._0552_",
  "u_loop._0569_",
  "u_loop._0794_",
  "u_loop._0885_",
  "u_loop._0894_",
  "u_loop._1009_",
  "u_loop._1013_",
  "u_loop._1017_",
  "u_loop._1025_",
  "u_loop._1287_",
  "u_loop._1363_",
  "u_loop._1494_",
  "u_loop._1521_",
  "u_loop._1866_",
  "u_loop._2473_",
  "u_loop._2635_",
  "u_loop._2646_",
  "u_loop._2672_",
  "u_loop.amplitude_sum[13]",
  "u_loop.dot[0]",
  "u_loop.dot[20]",
  "u_loop.dot[2]",
  "u_loop.dot[3]",
  "u_loop.turned[15]",
  "u_loop.u_cordic._0124_",
  "u_loop.u_cordic._0163_",
  "u_loop.u_cordic._0171_",
  "u_loop.u_cordic._0172_",
  "u_loop.u_cordic._0189_",
  "u_loop.u_cordic._0190_",
  "u_loop.u_cordic._0193_",
  "u_regen._0027_",
  "u_regen._0071_",
  "u_regen._0101_",
  "u_regen._0102_",
  "u_regen._0104_",
  "u_regen._0111_",
  "u_regen._0118_",
  "u_regen._0157_",
  "u_regen._0178_",
  "u_regen._0181_",
  "u_regen._0200_",
  "u_regen._0259_",
  "u_regen._0322_",
  "u_regen._0549_",
  "u_regen._0576_",
  "u_regen._0596_",
  "u_regen._0633_",
  "u_regen._0634_",
  "u_regen._0639_",
  "u_regen._0658_",
  "u_regen._0674_",
  "u_regen._1731_",
  "u_regen._1745_",
  "u_regen._1746_",
  "u_regen._1824_",
  "u_regen._2177_",
  "u_regen.current[34]",
  "u_regen.current[72]",
  "u_regen.current[74]",
  "u_regen.u_start_phase._003_",
  "u_regen.u_start_phase._181_",
  "u_regen.u_start_phase._238_",
  "u_regen.u_start_phase.remaining[6]",
  "u_regen.u_start_phase.shifted[0]",
  "u_store._00012_",
  "u_store._00029_",
  "u_store._00040_",
  "u_store._00051_",
  "u_store._00055_",
  "u_store._00101_",
  "u_store._00107_",
  "u_store._00109_",
  "u_store._00112_",
  "u_store._00113_",
  "u_store._00123_",
  "u_store._00124_",
  "u_store._00163_",
  "u_store._00165_",
  "u_store._00309_",
  "u_store._00313_",
  "u_store._00326_",
  "u_store._00327_",
  "u_store._00342_",
  "u_store._00381_",
  "u_store._00395_",
  "u_store._00401_",
  "u_store._00696_",
  "u_store._00697_",
  "u_store._01057_",
  "u_store._01061_",
  "u_store._01130_",
  "u_store._01162_",
  "u_store._01249_",
  "u_store._01250_",
  "u_store._01347_",
  "u_store._01377_",
  "u_store._01378_",
  "u_store._01428_",
  "u_store._01440_",
  "u_store._01756_",
  "u_store._01948_",
  "u_store._01998_",
  "u_store._02080_",
  "u_store._02089_",
  "u_store._02098_",
  "u_store._02100_",
  "u_store._02107_",
  "u_store._02122_",
  "u_store._02129_",
  "u_store._02267_",
  "u_store._02272_",
  "u_store._02276_",
  "u_store._02357_",
  "u_store._02359_",
  "u_store._02372_",
  "u_store._02440_",
  "u_store._02442_",
  "u_store._02449_",
  "u_store._02472_",
  "u_store._02481_",
  "u_store._02510_",
  "u_store._02635_",
  "u_store._02649_",
  "u_store._02683_",
  "u_store._02717_",
  "u_store._03004_",
  "u_store._03005_",
  "u_store._03012_",
  "u_store._03310_",
  "u_store.cancel_map[18][0]",
  "u_store.cancel_map[19][0]",
  "u_store.cancel_map[19][4]",
  "u_store.cancel_map[23][2]",
  "u_store.cancel_map[4][0]",
  "u_store.cancel_map[5][0]",
  "u_store.cancel_map[5][1]",
  "u_store.cancel_map[5][3]",
  "u_store.cancel_map[5][5]",
  "u_store.cancel_map[6][3]",
  "u_store.cancel_map[6][4]",
  "u_store.cancel_map[7][1]",
  "u_store.cancel_map[7][5]",
  "u_store.despread_map[21][1]",
  "u_store.despread_map[6][0]",
  "u_store.despread_map[7][1]",
  "u_store.despread_map[7][4]",
  "u_store.entry[10][50]",
  "u_store.entry[11][92]",
  "u_store.entry[12][33]",
  "u_store.entry[12][36]",
  "u_store.entry[12][79]",
  "u_store.entry[12][8]",
  "u_store.entry[13][28]",
  "u_store.entry[13][92]",
  "u_store.entry[15][1]",
  "u_store.entry[15][37]",
  "u_store.entry[16][8]",
  "u_store.entry[17][33]",
  "u_store.entry[17][38]",
  "u_store.entry[17][80]",
  "u_store.entry[18][46]",
  "u_store.entry[18][4]",
  "u_store.entry[19][29]",
  "u_store.entry[19][50]",
  "u_store.entry[19][85]",
  "u_store.entry[19][92]",
  "u_store.entry[19][94]",
  "u_store.entry[1][81]",
  "u_store.entry[20][73]",
  "u_store.entry[20][8]",
  "u_store.entry[22][29]",
  "u_store.entry[22][5]",
  "u_store.entry[22][76]",
  "u_store.entry[23][17]",
  "u_store.entry[23][38]",
  "u_store.entry[23][42]",
  "u_store.entry[24][36]",
  "u_store.entry[24][51]",
  "u_store.entry[24][57]",
  "u_store.entry[26][1]",
  "u_store.entry[27][29]",
  "u_store.entry[27][38]",
  "u_store.entry[28][36]",
  "u_store.entry[28][46]",
  "u_store.entry[28][76]",
  "u_store.entry[29][1]",
  "u_store.entry[29][22]",
  "u_store.entry[29][33]",
  "u_store.entry[29][38]",
  "u_store.entry[29][50]",
  "u_store.entry[30][46]",
  "u_store.entry[30][7]",
  "u_store.entry[30][88]",
  "u_store.entry[31][37]",
  "u_store.entry[31][38]",
  "u_store.entry[31][3]",
  "u_store.entry[32][36]",
  "u_store.entry[32][8]",
  "u_store.entry[32][94]",
  "u_store.entry[3][76]",
  "u_store.entry[4][8]",
  "u_store.entry[5][51]",
  "u_store.entry[5][81]",
  "u_store.entry[5][92]",
  "u_store.entry[6][50]",
  "u_store.entry[6][81]",
  "u_store.entry[6][94]",
  "u_store.entry[8][81]",
  "u_store.entry[9][28]",
  "u_store.entry[9][51]",
  "u_store.free_entry[1]",
]
reason = "revision C on the kit-update ECO lane: the spare groups, whose flip-flops join leaf nets of the clock tree, and every net routed again (tie nets, those leaf nets, and held nets whose wires shut in a new cell's pins)"
