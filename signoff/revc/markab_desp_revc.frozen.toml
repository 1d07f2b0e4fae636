# Frozen table of a revision C configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revc-frozen); make revc-frozen-check compares it with a new one.
[frozen]
start = "build/flow_top/final_revb/markab_desp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "_2059_",
  "_2060_",
  "_2065_",
  "_2066_",
  "_2067_",
  "_2068_",
  "_2069_",
  "_2070_",
  "_2083_",
  "_2084_",
  "_2085_",
  "_2086_",
  "_2087_",
  "_2088_",
  "_2089_",
  "_2090_",
  "_2091_",
  "_2094_",
  "_2095_",
  "_2096_",
  "_2097_",
  "_2098_",
  "_2099_",
  "_2100_",
  "_2101_",
  "_2102_",
  "_2103_",
  "_2104_",
  "_2105_",
  "_2106_",
  "_2107_",
  "_2108_",
  "_2109_",
  "_2110_",
  "_2111_",
  "_2112_",
  "_2113_",
  "_2114_",
  "_2115_",
  "_2117_",
  "_2118_",
  "load_slew10259",
  "load_slew10260",
  "load_slew10261",
  "load_slew10262",
  "load_slew10263",
  "load_slew10264",
  "load_slew10266",
  "load_slew10268",
  "load_slew10282",
  "load_slew10285",
  "load_slew18301",
  "load_slew8343",
  "load_slew8345",
  "load_slew8346",
  "load_slew8347",
  "load_slew8351",
  "load_slew8353",
  "rebuffer13915",
  "rebuffer13916",
  "rebuffer13917",
  "rebuffer13918",
  "spare_*",
  "_0001_",
  "_0002_",
  "_0003_",
  "_0004_",
  "_0005_",
  "_0006_",
  "_0007_",
  "_0008_",
  "_0009_",
  "_0010_",
  "_0011_",
  "_0012_",
  "_0013_",
  "_0014_",
  "_0015_",
  "_0016_",
  "_0019_",
  "_0032_",
  "_0033_",
  "_0034_",
  "_0035_",
  "_0036_",
  "_0037_",
  "_0038_",
  "_0039_",
  "_0040_",
  "_0041_",
  "_0042_",
  "_0043_",
  "_0044_",
  "_0045_",
  "_0046_",
  "_0047_",
  "_0048_",
  "_0049_",
  "_0050_",
  "_0051_",
  "_0052_",
  "_0053_",
  "_0054_",
  "_0055_",
  "_0056_",
  "_0057_",
  "_0058_",
  "_0059_",
  "_0060_",
  "_0061_",
  "_0062_",
  "_0063_",
  "_0064_",
  "_0073_",
  "_0074_",
  "_0075_",
  "_0076_",
  "_0077_",
  "_0078_",
  "_0079_",
  "_0080_",
  "_0081_",
  "_0082_",
  "_0083_",
  "_0084_",
  "_0085_",
  "_0094_",
  "_0149_",
  "_0189_",
  "_0190_",
  "_0218_",
  "_0220_",
  "_0238_",
  "_0239_",
  "_0417_",
  "_0420_",
  "_0430_",
  "_0440_",
  "_0447_",
  "_0500_",
  "_0508_",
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
  "_0542_",
  "_0544_",
  "_0554_",
  "_0584_",
  "_0588_",
  "_0599_",
  "_0685_",
  "_0779_",
  "_0783_",
  "_0836_",
  "_0868_",
  "_0884_",
  "_0930_",
  "_1061_",
  "_1102_",
  "_1202_",
  "_1204_",
  "_1275_",
  "_1276_",
  "_1277_",
  "_1309_",
  "_1311_",
  "_1318_",
  "_1320_",
  "_1321_",
  "_1330_",
  "_1331_",
  "_1333_",
  "_1352_",
  "_1358_",
  "_1359_",
  "_1363_",
  "_1387_",
  "_1389_",
  "_1395_",
  "_1405_",
  "_1416_",
  "_1418_",
  "_1428_",
  "_1433_",
  "_1446_",
  "_1449_",
  "_1480_",
  "_1482_",
  "_1483_",
  "_1485_",
  "_1486_",
  "_1502_",
  "_1515_",
  "_1518_",
  "_1530_",
  "_1601_",
  "_1834_",
  "_1855_",
  "_1864_",
  "_1865_",
  "_1866_",
  "_1868_",
  "_1870_",
  "_1871_",
  "_1872_",
  "_1875_",
  "_1877_",
  "_1878_",
  "_1879_",
  "_1880_",
  "_1891_",
  "_1892_",
  "_1893_",
  "_1894_",
  "_1895_",
  "_1896_",
  "_1897_",
  "_1898_",
  "_1899_",
  "_1901_",
  "_1902_",
  "_1903_",
  "_1904_",
  "_1905_",
  "_1906_",
  "_1907_",
  "_1908_",
  "_1909_",
  "_1910_",
  "_1911_",
  "_1912_",
  "_1913_",
  "_1914_",
  "_1916_",
  "_1924_",
  "_1930_",
  "_1952_",
  "_1962_",
  "_1974_",
  "_1976_",
  "_2010_",
  "clkbuf_leaf_109_core_clk_eco_net",
  "clkbuf_leaf_158_core_clk_eco_net",
  "clkbuf_leaf_162_core_clk_eco_net",
  "clkbuf_leaf_164_core_clk_eco_net",
  "clkbuf_leaf_165_core_clk_eco_net",
  "clkbuf_leaf_180_core_clk_eco_net",
  "clkbuf_leaf_1_hclk_eco_net",
  "clkbuf_leaf_20_core_clk_eco_net",
  "clkbuf_leaf_228_core_clk_eco_net",
  "clkbuf_leaf_229_core_clk_eco_net",
  "clkbuf_leaf_232_core_clk_eco_net",
  "clkbuf_leaf_233_core_clk_eco_net",
  "clkbuf_leaf_44_core_clk_eco_net",
  "clkbuf_leaf_50__1851__eco_net",
  "clkbuf_leaf_5_hclk_eco_net",
  "clkbuf_leaf_6_hclk_eco_net",
  "clkbuf_leaf_74_core_clk_eco_net",
  "clkbuf_leaf_7_hclk_eco_net",
  "clkbuf_leaf_89_core_clk_eco_net",
  "clkbuf_leaf_9_hclk_eco_net",
  "clknet_leaf_0__1854_",
  "clknet_leaf_100_core_clk",
  "clknet_leaf_101__1853_",
  "clknet_leaf_104__1853_",
  "clknet_leaf_105__1853_",
  "clknet_leaf_106__1853_",
  "clknet_leaf_108__1853_",
  "clknet_leaf_109__1853_",
  "clknet_leaf_109_core_clk",
  "clknet_leaf_10__1851_",
  "clknet_leaf_10__1852_",
  "clknet_leaf_10__1853_",
  "clknet_leaf_10_hclk",
  "clknet_leaf_111__1853_",
  "clknet_leaf_111_core_clk",
  "clknet_leaf_112_core_clk",
  "clknet_leaf_115_core_clk",
  "clknet_leaf_119_core_clk",
  "clknet_leaf_11_hclk",
  "clknet_leaf_121__1853_",
  "clknet_leaf_126__1853_",
  "clknet_leaf_128__1853_",
  "clknet_leaf_129__1853_",
  "clknet_leaf_12__1852_",
  "clknet_leaf_132__1853_",
  "clknet_leaf_132_core_clk",
  "clknet_leaf_133__1853_",
  "clknet_leaf_134__1853_",
  "clknet_leaf_135__1853_",
  "clknet_leaf_136__1853_",
  "clknet_leaf_136_core_clk",
  "clknet_leaf_139__1853_",
  "clknet_leaf_13__1851_",
  "clknet_leaf_13__1853_",
  "clknet_leaf_140_core_clk",
  "clknet_leaf_142_core_clk",
  "clknet_leaf_149_core_clk",
  "clknet_leaf_14__1851_",
  "clknet_leaf_14__1852_",
  "clknet_leaf_14_core_clk",
  "clknet_leaf_152_core_clk",
  "clknet_leaf_154_core_clk",
  "clknet_leaf_156_core_clk",
  "clknet_leaf_157_core_clk",
  "clknet_leaf_158_core_clk",
  "clknet_leaf_159_core_clk",
  "clknet_leaf_15__1852_",
  "clknet_leaf_15__1853_",
  "clknet_leaf_160_core_clk",
  "clknet_leaf_162_core_clk",
  "clknet_leaf_163_core_clk",
  "clknet_leaf_165_core_clk",
  "clknet_leaf_166_core_clk",
  "clknet_leaf_167_core_clk",
  "clknet_leaf_169_core_clk",
  "clknet_leaf_16__1851_",
  "clknet_leaf_16__1852_",
  "clknet_leaf_16__1853_",
  "clknet_leaf_171_core_clk",
  "clknet_leaf_173_core_clk",
  "clknet_leaf_174_core_clk",
  "clknet_leaf_175_core_clk",
  "clknet_leaf_180_core_clk",
  "clknet_leaf_182_core_clk",
  "clknet_leaf_184_core_clk",
  "clknet_leaf_188_core_clk",
  "clknet_leaf_189_core_clk",
  "clknet_leaf_190_core_clk",
  "clknet_leaf_192_core_clk",
  "clknet_leaf_194_core_clk",
  "clknet_leaf_195_core_clk",
  "clknet_leaf_196_core_clk",
  "clknet_leaf_197_core_clk",
  "clknet_leaf_198_core_clk",
  "clknet_leaf_199_core_clk",
  "clknet_leaf_1__1854_",
  "clknet_leaf_203_core_clk",
  "clknet_leaf_205_core_clk",
  "clknet_leaf_206_core_clk",
  "clknet_leaf_209_core_clk",
  "clknet_leaf_210_core_clk",
  "clknet_leaf_21__1851_",
  "clknet_leaf_21__1853_",
  "clknet_leaf_223_core_clk",
  "clknet_leaf_224_core_clk",
  "clknet_leaf_226_core_clk",
  "clknet_leaf_228_core_clk",
  "clknet_leaf_22__1851_",
  "clknet_leaf_22__1852_",
  "clknet_leaf_231_core_clk",
  "clknet_leaf_236_core_clk",
  "clknet_leaf_237_core_clk",
  "clknet_leaf_23__1851_",
  "clknet_leaf_23__1852_",
  "clknet_leaf_240_core_clk",
  "clknet_leaf_241_core_clk",
  "clknet_leaf_246_core_clk",
  "clknet_leaf_248_core_clk",
  "clknet_leaf_24__1851_",
  "clknet_leaf_254_core_clk",
  "clknet_leaf_256_core_clk",
  "clknet_leaf_25_core_clk",
  "clknet_leaf_261_core_clk",
  "clknet_leaf_262_core_clk",
  "clknet_leaf_263_core_clk",
  "clknet_leaf_268_core_clk",
  "clknet_leaf_269_core_clk",
  "clknet_leaf_26__1853_",
  "clknet_leaf_28__1853_",
  "clknet_leaf_29__1852_",
  "clknet_leaf_2__1854_",
  "clknet_leaf_30__1852_",
  "clknet_leaf_30_core_clk",
  "clknet_leaf_31_core_clk",
  "clknet_leaf_32__1852_",
  "clknet_leaf_34__1853_",
  "clknet_leaf_35__1851_",
  "clknet_leaf_35__1853_",
  "clknet_leaf_35_core_clk",
  "clknet_leaf_36__1851_",
  "clknet_leaf_39_core_clk",
  "clknet_leaf_3__1851_",
  "clknet_leaf_3__1854_",
  "clknet_leaf_40__1851_",
  "clknet_leaf_40__1853_",
  "clknet_leaf_41__1853_",
  "clknet_leaf_41_core_clk",
  "clknet_leaf_42__1851_",
  "clknet_leaf_42__1853_",
  "clknet_leaf_43__1853_",
  "clknet_leaf_43_core_clk",
  "clknet_leaf_44_core_clk",
  "clknet_leaf_45_core_clk",
  "clknet_leaf_46_core_clk",
  "clknet_leaf_47__1853_",
  "clknet_leaf_48__1853_",
  "clknet_leaf_49__1853_",
  "clknet_leaf_4__1853_",
  "clknet_leaf_4__1854_",
  "clknet_leaf_52__1851_",
  "clknet_leaf_52_core_clk",
  "clknet_leaf_53__1853_",
  "clknet_leaf_55__1853_",
  "clknet_leaf_56__1853_",
  "clknet_leaf_56_core_clk",
  "clknet_leaf_57_core_clk",
  "clknet_leaf_58__1853_",
  "clknet_leaf_58_core_clk",
  "clknet_leaf_59__1851_",
  "clknet_leaf_59_core_clk",
  "clknet_leaf_5__1851_",
  "clknet_leaf_5__1852_",
  "clknet_leaf_60__1851_",
  "clknet_leaf_61__1851_",
  "clknet_leaf_61__1853_",
  "clknet_leaf_61_core_clk",
  "clknet_leaf_62_core_clk",
  "clknet_leaf_63__1851_",
  "clknet_leaf_63_core_clk",
  "clknet_leaf_64_core_clk",
  "clknet_leaf_66_core_clk",
  "clknet_leaf_68__1853_",
  "clknet_leaf_6__1852_",
  "clknet_leaf_70__1853_",
  "clknet_leaf_71_core_clk",
  "clknet_leaf_72__1853_",
  "clknet_leaf_72_core_clk",
  "clknet_leaf_73__1853_",
  "clknet_leaf_74__1853_",
  "clknet_leaf_75_core_clk",
  "clknet_leaf_76__1853_",
  "clknet_leaf_78__1853_",
  "clknet_leaf_79__1853_",
  "clknet_leaf_79_core_clk",
  "clknet_leaf_7__1851_",
  "clknet_leaf_7_hclk",
  "clknet_leaf_80__1853_",
  "clknet_leaf_82_core_clk",
  "clknet_leaf_84_core_clk",
  "clknet_leaf_87__1853_",
  "clknet_leaf_87_core_clk",
  "clknet_leaf_88__1853_",
  "clknet_leaf_88_core_clk",
  "clknet_leaf_89__1853_",
  "clknet_leaf_89_core_clk",
  "clknet_leaf_8__1851_",
  "clknet_leaf_8_core_clk",
  "clknet_leaf_90__1853_",
  "clknet_leaf_90_core_clk",
  "clknet_leaf_91_core_clk",
  "clknet_leaf_94__1853_",
  "clknet_leaf_99_core_clk",
  "clknet_leaf_9__1851_",
  "clknet_leaf_9__1852_",
  "clknet_leaf_9_core_clk",
  "m_axis_rpt_tdata[3]",
  "m_axis_rpt_tdata[47]",
  "m_axis_rpt_tdata[49]",
  "m_axis_rpt_tdata[51]",
  "m_axis_rpt_tdata[54]",
  "m_axis_rpt_tdata[55]",
  "m_axis_rpt_tdata[57]",
  "m_axis_rpt_tdata[60]",
  "m_axis_sym_tdata[21]",
  "m_axis_sym_tdata[2]",
  "m_axis_sym_tready",
  "macro_output_39_net",
  "macro_output_56_net",
  "net1",
  "net10104",
  "net10243",
  "net10244",
  "net10245",
  "net10246",
  "net10247",
  "net10248",
  "net10250",
  "net10251",
  "net10252",
  "net10253",
  "net10262",
  "net10263",
  "net10264",
  "net10266",
  "net10269",
  "net10270",
  "net10271",
  "net10274",
  "net10276",
  "net10277",
  "net10286",
  "net1029",
  "net10295",
  "net10296",
  "net10312",
  "net10313",
  "net10314",
  "net1032",
  "net1042",
  "net10451",
  "net1047",
  "net10498",
  "net10529",
  "net10535",
  "net10549",
  "net10596",
  "net10632",
  "net1064",
  "net1066",
  "net1067",
  "net10698",
  "net10699",
  "net10708",
  "net1071",
  "net10726",
  "net10734",
  "net10757",
  "net10772",
  "net10804",
  "net10832",
  "net1085",
  "net10867",
  "net10869",
  "net10877",
  "net10881",
  "net10887",
  "net10891",
  "net10893",
  "net1090",
  "net1091",
  "net10918",
  "net10929",
  "net10995",
  "net11014",
  "net11027",
  "net11056",
  "net11057",
  "net11058",
  "net1106",
  "net11148",
  "net11186",
  "net11197",
  "net11215",
  "net11217",
  "net1122",
  "net1124",
  "net1126",
  "net11262",
  "net11303",
  "net1133",
  "net11342",
  "net11384",
  "net1139",
  "net11402",
  "net11421",
  "net11425",
  "net1143",
  "net11450",
  "net11467",
  "net11470",
  "net11520",
  "net11534",
  "net11548",
  "net11586",
  "net11630",
  "net11637",
  "net11653",
  "net11660",
  "net11661",
  "net11662",
  "net11679",
  "net11704",
  "net11705",
  "net11707",
  "net11710",
  "net11734",
  "net11749",
  "net11815",
  "net11823",
  "net11831",
  "net11856",
  "net11857",
  "net11862",
  "net11867",
  "net11880",
  "net11885",
  "net11929",
  "net11932",
  "net1196",
  "net11963",
  "net1197",
  "net11984",
  "net12010",
  "net12025",
  "net1204",
  "net1205",
  "net12072",
  "net12084",
  "net1209",
  "net12100",
  "net1211",
  "net12112",
  "net12148",
  "net12163",
  "net12177",
  "net12180",
  "net12185",
  "net12191",
  "net1224",
  "net12243",
  "net1227",
  "net1229",
  "net12295",
  "net12305",
  "net12317",
  "net12320",
  "net12358",
  "net12359",
  "net12362",
  "net12379",
  "net1238",
  "net1239",
  "net1243",
  "net12437",
  "net12448",
  "net1245",
  "net12468",
  "net12473",
  "net1250",
  "net1253",
  "net1255",
  "net1260",
  "net12610",
  "net12611",
  "net12622",
  "net12625",
  "net12634",
  "net12666",
  "net12671",
  "net12672",
  "net12681",
  "net12728",
  "net12787",
  "net1279",
  "net12797",
  "net12819",
  "net12823",
  "net12825",
  "net12828",
  "net1286",
  "net1287",
  "net12886",
  "net1289",
  "net12895",
  "net129",
  "net1290",
  "net1292",
  "net12926",
  "net12933",
  "net12977",
  "net130",
  "net1300",
  "net1302",
  "net13041",
  "net1306",
  "net13079",
  "net13095",
  "net13103",
  "net1311",
  "net13118",
  "net1313",
  "net13140",
  "net13170",
  "net13222",
  "net13228",
  "net1325",
  "net1326",
  "net1329",
  "net13310",
  "net1332",
  "net13321",
  "net1335",
  "net1338",
  "net1342",
  "net13434",
  "net1344",
  "net13453",
  "net13454",
  "net13528",
  "net13575",
  "net13588",
  "net1362",
  "net13624",
  "net13630",
  "net1364",
  "net1366",
  "net13723",
  "net13754",
  "net13759",
  "net13762",
  "net1377",
  "net13777",
  "net13844",
  "net13848",
  "net13859",
  "net1386",
  "net13867",
  "net13899",
  "net139",
  "net13900",
  "net13901",
  "net13902",
  "net13905",
  "net13908",
  "net13909",
  "net1391",
  "net13913",
  "net13914",
  "net13917",
  "net13926",
  "net13929",
  "net13946",
  "net13947",
  "net13951",
  "net13980",
  "net14020",
  "net1403",
  "net14036",
  "net14048",
  "net14052",
  "net14056",
  "net14057",
  "net14064",
  "net14069",
  "net1407",
  "net14071",
  "net14078",
  "net14082",
  "net14083",
  "net14090",
  "net14091",
  "net14092",
  "net14094",
  "net14096",
  "net1410",
  "net14100",
  "net14102",
  "net14108",
  "net14109",
  "net14113",
  "net14114",
  "net14115",
  "net14118",
  "net1413",
  "net14176",
  "net14210",
  "net14211",
  "net14220",
  "net14221",
  "net14226",
  "net14234",
  "net14243",
  "net14249",
  "net14250",
  "net14263",
  "net14264",
  "net14267",
  "net14268",
  "net14269",
  "net14273",
  "net14279",
  "net14280",
  "net14281",
  "net14282",
  "net14286",
  "net14287",
  "net14288",
  "net14292",
  "net14295",
  "net14296",
  "net14297",
  "net14298",
  "net14303",
  "net14304",
  "net14307",
  "net14311",
  "net14318",
  "net14321",
  "net14323",
  "net14325",
  "net14331",
  "net14334",
  "net14359",
  "net14365",
  "net14369",
  "net14389",
  "net14402",
  "net14413",
  "net14414",
  "net14425",
  "net14446",
  "net14520",
  "net14530",
  "net14562",
  "net14587",
  "net14600",
  "net14612",
  "net14614",
  "net1462",
  "net1463",
  "net14642",
  "net14647",
  "net14680",
  "net14717",
  "net14719",
  "net1473",
  "net14734",
  "net14747",
  "net14748",
  "net14750",
  "net14781",
  "net14828",
  "net1483",
  "net14848",
  "net14857",
  "net14862",
  "net14867",
  "net14868",
  "net14871",
  "net1488",
  "net14894",
  "net14897",
  "net1492",
  "net14923",
  "net14926",
  "net14927",
  "net14934",
  "net14935",
  "net1495",
  "net14953",
  "net14954",
  "net14980",
  "net14985",
  "net15002",
  "net15025",
  "net15027",
  "net15028",
  "net1503",
  "net15035",
  "net15036",
  "net15041",
  "net15047",
  "net15054",
  "net15056",
  "net15065",
  "net1507",
  "net15082",
  "net15088",
  "net15091",
  "net15096",
  "net15117",
  "net15143",
  "net15151",
  "net15153",
  "net15157",
  "net15159",
  "net15161",
  "net15165",
  "net15168",
  "net15170",
  "net15174",
  "net15177",
  "net15178",
  "net15184",
  "net15186",
  "net15188",
  "net1519",
  "net15211",
  "net15225",
  "net15229",
  "net1523",
  "net15239",
  "net15240",
  "net15263",
  "net15264",
  "net15266",
  "net15280",
  "net15283",
  "net15301",
  "net15306",
  "net15308",
  "net15309",
  "net15310",
  "net15313",
  "net15316",
  "net15317",
  "net15319",
  "net15321",
  "net15323",
  "net15327",
  "net15334",
  "net15337",
  "net15341",
  "net15343",
  "net15347",
  "net15357",
  "net15361",
  "net15363",
  "net15367",
  "net1537",
  "net15396",
  "net15416",
  "net1543",
  "net15447",
  "net15462",
  "net15474",
  "net15484",
  "net15503",
  "net15504",
  "net15541",
  "net1555",
  "net15584",
  "net15601",
  "net15608",
  "net15612",
  "net15617",
  "net1562",
  "net15627",
  "net15645",
  "net1568",
  "net15707",
  "net15709",
  "net15710",
  "net15711",
  "net15712",
  "net15713",
  "net15715",
  "net15720",
  "net15723",
  "net1573",
  "net15771",
  "net15782",
  "net15798",
  "net1580",
  "net15801",
  "net15803",
  "net15804",
  "net15805",
  "net15806",
  "net15820",
  "net15832",
  "net15833",
  "net1584",
  "net15845",
  "net15866",
  "net15868",
  "net15874",
  "net1588",
  "net15886",
  "net15918",
  "net15926",
  "net15936",
  "net15938",
  "net15941",
  "net15943",
  "net15957",
  "net15961",
  "net15976",
  "net15977",
  "net15999",
  "net160",
  "net16006",
  "net16016",
  "net16019",
  "net16021",
  "net16024",
  "net16028",
  "net16036",
  "net16048",
  "net1605",
  "net1606",
  "net16061",
  "net1609",
  "net16099",
  "net1611",
  "net16111",
  "net16114",
  "net16115",
  "net16116",
  "net1612",
  "net16153",
  "net16159",
  "net16160",
  "net16172",
  "net1618",
  "net1619",
  "net16210",
  "net16212",
  "net1623",
  "net1625",
  "net16252",
  "net16260",
  "net16262",
  "net16278",
  "net1629",
  "net16295",
  "net16306",
  "net16315",
  "net1632",
  "net16333",
  "net16343",
  "net16350",
  "net16372",
  "net16402",
  "net16416",
  "net16431",
  "net16486",
  "net16488",
  "net165",
  "net1650",
  "net16596",
  "net16770",
  "net16774",
  "net16784",
  "net16789",
  "net16801",
  "net16807",
  "net16810",
  "net16817",
  "net16822",
  "net16826",
  "net16830",
  "net16862",
  "net16869",
  "net16877",
  "net16882",
  "net16884",
  "net16934",
  "net16935",
  "net16946",
  "net1698",
  "net17020",
  "net17021",
  "net17042",
  "net17055",
  "net17056",
  "net1707",
  "net1709",
  "net17097",
  "net17125",
  "net1718",
  "net17187",
  "net1728",
  "net1740",
  "net17570",
  "net17571",
  "net17576",
  "net17577",
  "net17581",
  "net17589",
  "net17610",
  "net17612",
  "net17615",
  "net17629",
  "net17667",
  "net17680",
  "net17684",
  "net17685",
  "net17689",
  "net17693",
  "net17696",
  "net17701",
  "net17728",
  "net17741",
  "net17780",
  "net17789",
  "net17799",
  "net17801",
  "net17806",
  "net17809",
  "net17813",
  "net17827",
  "net17834",
  "net17841",
  "net17845",
  "net17868",
  "net17879",
  "net17933",
  "net17935",
  "net17940",
  "net17958",
  "net17972",
  "net17977",
  "net17989",
  "net17990",
  "net18002",
  "net18018",
  "net1802",
  "net18035",
  "net18039",
  "net1805",
  "net18054",
  "net18062",
  "net18069",
  "net18076",
  "net18083",
  "net18086",
  "net1810",
  "net18108",
  "net18113",
  "net18114",
  "net18115",
  "net18117",
  "net18119",
  "net18121",
  "net1813",
  "net1814",
  "net18155",
  "net1817",
  "net18174",
  "net18175",
  "net1818",
  "net18182",
  "net18192",
  "net18193",
  "net18195",
  "net18199",
  "net18209",
  "net1821",
  "net18211",
  "net1822",
  "net18238",
  "net18242",
  "net18293",
  "net18296",
  "net18306",
  "net18328",
  "net18352",
  "net18377",
  "net18386",
  "net18390",
  "net18407",
  "net18409",
  "net18410",
  "net18449",
  "net18465",
  "net18467",
  "net18482",
  "net18500",
  "net18568",
  "net18578",
  "net18581",
  "net18632",
  "net18634",
  "net18641",
  "net18657",
  "net18663",
  "net18667",
  "net18674",
  "net18695",
  "net18723",
  "net18733",
  "net18895",
  "net18952",
  "net18958",
  "net18960",
  "net18984",
  "net18986",
  "net18999",
  "net19013",
  "net19041",
  "net19070",
  "net19075",
  "net19082",
  "net19083",
  "net19096",
  "net19101",
  "net19105",
  "net19106",
  "net19107",
  "net19112",
  "net19131",
  "net19133",
  "net19141",
  "net19147",
  "net19166",
  "net19168",
  "net1947",
  "net19599",
  "net19606",
  "net19767",
  "net1982",
  "net1996",
  "net19965",
  "net1998",
  "net19989",
  "net2",
  "net20139",
  "net20144",
  "net20159",
  "net20354",
  "net20361",
  "net20363",
  "net2051",
  "net2058",
  "net2061",
  "net2076",
  "net2077",
  "net2081",
  "net2082",
  "net2086",
  "net2091",
  "net2095",
  "net2118",
  "net2142",
  "net2157",
  "net2158",
  "net2162",
  "net2233",
  "net2237",
  "net2239",
  "net2242",
  "net2246",
  "net2265",
  "net2268",
  "net2271",
  "net2282",
  "net2294",
  "net2313",
  "net238",
  "net2455",
  "net2456",
  "net2467",
  "net249",
  "net2533",
  "net2536",
  "net2547",
  "net2558",
  "net2568",
  "net2588",
  "net2617",
  "net2625",
  "net266",
  "net267",
  "net2727",
  "net2735",
  "net2742",
  "net2755",
  "net2782",
  "net2784",
  "net2787",
  "net2793",
  "net2796",
  "net2797",
  "net2810",
  "net2842",
  "net2846",
  "net2936",
  "net2960",
  "net2980",
  "net2990",
  "net3",
  "net3001",
  "net3049",
  "net306",
  "net307",
  "net308",
  "net309",
  "net310",
  "net3109",
  "net311",
  "net3110",
  "net312",
  "net317",
  "net3230",
  "net328",
  "net3282",
  "net329",
  "net3293",
  "net3300",
  "net3305",
  "net3306",
  "net331",
  "net332",
  "net333",
  "net334",
  "net335",
  "net3350",
  "net3358",
  "net336",
  "net337",
  "net3451",
  "net3457",
  "net3479",
  "net3485",
  "net3497",
  "net3560",
  "net3562",
  "net3566",
  "net3578",
  "net3624",
  "net3635",
  "net3637",
  "net3664",
  "net3666",
  "net3674",
  "net3684",
  "net3693",
  "net3695",
  "net3730",
  "net376",
  "net3761",
  "net3765",
  "net3767",
  "net3782",
  "net3785",
  "net3786",
  "net3856",
  "net3895",
  "net3896",
  "net3900",
  "net3909",
  "net3947",
  "net3975",
  "net3981",
  "net3983",
  "net3984",
  "net3986",
  "net4",
  "net4012",
  "net4035",
  "net4050",
  "net4051",
  "net4064",
  "net4069",
  "net4080",
  "net4090",
  "net4102",
  "net4113",
  "net4114",
  "net4115",
  "net4116",
  "net4135",
  "net4141",
  "net4205",
  "net4218",
  "net4223",
  "net4281",
  "net4378",
  "net4408",
  "net4424",
  "net4444",
  "net451",
  "net4552",
  "net4555",
  "net459",
  "net4594",
  "net4611",
  "net4612",
  "net4624",
  "net4625",
  "net4632",
  "net4642",
  "net4652",
  "net4655",
  "net4661",
  "net4662",
  "net4668",
  "net4670",
  "net4680",
  "net4687",
  "net4688",
  "net4690",
  "net4695",
  "net4704",
  "net471",
  "net4713",
  "net4714",
  "net4745",
  "net4758",
  "net4765",
  "net4769",
  "net4827",
  "net4852",
  "net4853",
  "net4855",
  "net4857",
  "net4878",
  "net4895",
  "net4896",
  "net4901",
  "net4919",
  "net4922",
  "net4924",
  "net4925",
  "net4959",
  "net4995",
  "net5",
  "net5010",
  "net5023",
  "net5039",
  "net5062",
  "net5088",
  "net511",
  "net5133",
  "net5150",
  "net516",
  "net5160",
  "net5173",
  "net5177",
  "net5179",
  "net518",
  "net5199",
  "net5242",
  "net5245",
  "net5294",
  "net5297",
  "net5310",
  "net5315",
  "net5323",
  "net5353",
  "net5383",
  "net546",
  "net550",
  "net5532",
  "net5540",
  "net5544",
  "net5546",
  "net5565",
  "net5567",
  "net5578",
  "net5609",
  "net5633",
  "net5680",
  "net5694",
  "net5706",
  "net5707",
  "net5723",
  "net5724",
  "net5766",
  "net5800",
  "net5828",
  "net5831",
  "net5832",
  "net5940",
  "net5952",
  "net5964",
  "net5966",
  "net5972",
  "net5974",
  "net5976",
  "net5979",
  "net5982",
  "net5986",
  "net5990",
  "net5999",
  "net6",
  "net6002",
  "net6011",
  "net6043",
  "net6067",
  "net6073",
  "net609",
  "net6132",
  "net6252",
  "net6256",
  "net6296",
  "net630",
  "net6303",
  "net6308",
  "net6337",
  "net6383",
  "net6393",
  "net6402",
  "net6406",
  "net6445",
  "net650",
  "net6505",
  "net6507",
  "net6554",
  "net6556",
  "net6558",
  "net6559",
  "net6560",
  "net6562",
  "net6563",
  "net6565",
  "net6567",
  "net6568",
  "net6569",
  "net6571",
  "net6594",
  "net6595",
  "net6596",
  "net6599",
  "net6639",
  "net6643",
  "net6652",
  "net6656",
  "net6673",
  "net6698",
  "net6706",
  "net6721",
  "net6765",
  "net678",
  "net6786",
  "net6799",
  "net681",
  "net6823",
  "net6824",
  "net6836",
  "net6842",
  "net6846",
  "net6848",
  "net6867",
  "net6890",
  "net694",
  "net696",
  "net6960",
  "net6963",
  "net6964",
  "net6967",
  "net6973",
  "net6977",
  "net6986",
  "net700",
  "net7007",
  "net7021",
  "net7070",
  "net7075",
  "net7081",
  "net7096",
  "net7132",
  "net7134",
  "net7142",
  "net7156",
  "net7157",
  "net716",
  "net7188",
  "net7194",
  "net7234",
  "net7239",
  "net7251",
  "net7252",
  "net7253",
  "net7290",
  "net7296",
  "net730",
  "net7304",
  "net7383",
  "net740",
  "net7400",
  "net7401",
  "net7402",
  "net7403",
  "net7404",
  "net7406",
  "net7410",
  "net742",
  "net7451",
  "net7460",
  "net7469",
  "net7470",
  "net7471",
  "net7480",
  "net7481",
  "net7485",
  "net7486",
  "net7489",
  "net751",
  "net7523",
  "net7528",
  "net753",
  "net7532",
  "net7534",
  "net757",
  "net758",
  "net7580",
  "net7583",
  "net7584",
  "net7588",
  "net7589",
  "net7590",
  "net7591",
  "net7618",
  "net7667",
  "net7668",
  "net767",
  "net7671",
  "net7675",
  "net7680",
  "net7681",
  "net7701",
  "net7709",
  "net7715",
  "net7718",
  "net7723",
  "net7726",
  "net7728",
  "net7733",
  "net7734",
  "net7735",
  "net7737",
  "net7743",
  "net7787",
  "net7788",
  "net7799",
  "net7800",
  "net7811",
  "net7815",
  "net7831",
  "net7845",
  "net7846",
  "net7848",
  "net785",
  "net787",
  "net7883",
  "net7933",
  "net7941",
  "net7946",
  "net7947",
  "net795",
  "net7987",
  "net7988",
  "net7991",
  "net8003",
  "net8043",
  "net8049",
  "net809",
  "net8126",
  "net8131",
  "net8155",
  "net8157",
  "net8161",
  "net8171",
  "net8172",
  "net8173",
  "net818",
  "net8197",
  "net822",
  "net8277",
  "net8286",
  "net8299",
  "net8301",
  "net8305",
  "net8306",
  "net8327",
  "net8328",
  "net8329",
  "net8330",
  "net8331",
  "net8334",
  "net8335",
  "net8337",
  "net8352",
  "net8358",
  "net8359",
  "net8360",
  "net8375",
  "net8379",
  "net8386",
  "net8405",
  "net8450",
  "net8459",
  "net8480",
  "net8555",
  "net8606",
  "net8628",
  "net8635",
  "net8638",
  "net865",
  "net870",
  "net8708",
  "net8736",
  "net8768",
  "net8789",
  "net883",
  "net8879",
  "net8882",
  "net8904",
  "net891",
  "net8912",
  "net894",
  "net8944",
  "net8955",
  "net8994",
  "net8996",
  "net900",
  "net9035",
  "net905",
  "net9053",
  "net9056",
  "net9173",
  "net9205",
  "net9239",
  "net9245",
  "net9270",
  "net9273",
  "net9274",
  "net9301",
  "net943",
  "net944",
  "net9464",
  "net9493",
  "net9495",
  "net9510",
  "net9516",
  "net9538",
  "net9561",
  "net9773",
  "net9792",
  "net9811",
  "net984",
  "net9859",
  "net9864",
  "net9875",
  "net9879",
  "net9883",
  "net9884",
  "revc_1855_",
  "revc_1856_",
  "revc_1860_",
  "revc_1861_",
  "revc_1862_",
  "revc_1865_",
  "revc_1866_",
  "revc_1867_",
  "revc_1868_",
  "revc_1869_",
  "revc_1870_",
  "revc_1871_",
  "revc_1872_",
  "revc_1873_",
  "revc_1874_",
  "revc_1876_",
  "revc_1877_",
  "revc_1878_",
  "revc_1879_",
  "revc_1880_",
  "revc_1881_",
  "revc_1882_",
  "revc_1883_",
  "revc_1884_",
  "revc_1885_",
  "revc_1888_",
  "revc_1889_",
  "revc_1890_",
  "revc_1891_",
  "revc_1892_",
  "revc_1893_",
  "revc_1894_",
  "revc_1895_",
  "revc_1896_",
  "revc_1897_",
  "revc_1898_",
  "revc_1899_",
  "revc_1900_",
  "revc_1902_",
  "revc_1903_",
  "revc_1904_",
  "revc_1905_",
  "revc_1906_",
  "revc_1907_",
  "revc_1908_",
  "revc_1909_",
  "revc_1910_",
  "revc_1911_",
  "revc_1912_",
  "revc_1913_",
  "revc_1914_",
  "revc_1915_",
  "revc_1916_",
  "revc_1917_",
  "revc_1918_",
  "revc_1919_",
  "revc_1920_",
  "revc_1921_",
  "revc_1922_",
  "revc_1923_",
  "revc_1924_",
  "revc_1925_",
  "revc_1926_",
  "revc_1927_",
  "revc_1928_",
  "revc_1929_",
  "revc_1931_",
  "revc_1932_",
  "revc_1933_",
  "revc_1934_",
  "revc_1935_",
  "revchrdata[0]",
  "revchrdata[10]",
  "revchrdata[11]",
  "revchrdata[12]",
  "revchrdata[13]",
  "revchrdata[14]",
  "revchrdata[15]",
  "revchrdata[1]",
  "revchrdata[2]",
  "revchrdata[3]",
  "revchrdata[4]",
  "revchrdata[5]",
  "revchrdata[6]",
  "revchrdata[7]",
  "revchrdata[8]",
  "revchrdata[9]",
  "scan_out_net_0",
  "spare_0_low",
  "spare_100_clk",
  "spare_100_low",
  "spare_101_low",
  "spare_102_clk",
  "spare_102_low",
  "spare_103_clk",
  "spare_103_low",
  "spare_104_clk",
  "spare_104_low",
  "spare_105_clk",
  "spare_105_low",
  "spare_106_clk",
  "spare_106_low",
  "spare_107_clk",
  "spare_107_low",
  "spare_108_clk",
  "spare_108_low",
  "spare_109_clk",
  "spare_109_low",
  "spare_10_low",
  "spare_110_clk",
  "spare_110_low",
  "spare_111_clk",
  "spare_111_low",
  "spare_112_clk",
  "spare_112_low",
  "spare_113_clk",
  "spare_113_low",
  "spare_114_clk",
  "spare_114_low",
  "spare_115_clk",
  "spare_115_low",
  "spare_116_clk",
  "spare_116_low",
  "spare_117_clk",
  "spare_117_low",
  "spare_118_clk",
  "spare_118_low",
  "spare_119_clk",
  "spare_119_low",
  "spare_11_low",
  "spare_120_clk",
  "spare_120_low",
  "spare_121_low",
  "spare_122_clk",
  "spare_122_low",
  "spare_123_clk",
  "spare_123_low",
  "spare_124_clk",
  "spare_124_low",
  "spare_125_low",
  "spare_126_clk",
  "spare_126_low",
  "spare_127_clk",
  "spare_127_low",
  "spare_128_low",
  "spare_129_clk",
  "spare_129_low",
  "spare_12_low",
  "spare_130_clk",
  "spare_130_low",
  "spare_131_clk",
  "spare_131_low",
  "spare_132_clk",
  "spare_132_low",
  "spare_133_clk",
  "spare_133_low",
  "spare_134_clk",
  "spare_134_low",
  "spare_135_low",
  "spare_136_clk",
  "spare_136_low",
  "spare_137_clk",
  "spare_137_low",
  "spare_138_clk",
  "spare_138_low",
  "spare_139_low",
  "spare_13_low",
  "spare_140_clk",
  "spare_140_low",
  "spare_141_clk",
  "spare_141_low",
  "spare_142_clk",
  "spare_142_low",
  "spare_143_clk",
  "spare_143_low",
  "spare_144_low",
  "spare_145_clk",
  "spare_145_low",
  "spare_146_clk",
  "spare_146_low",
  "spare_147_clk",
  "spare_147_low",
  "spare_148_clk",
  "spare_148_low",
  "spare_149_low",
  "spare_14_low",
  "spare_150_clk",
  "spare_150_low",
  "spare_151_clk",
  "spare_151_low",
  "spare_152_clk",
  "spare_152_low",
  "spare_153_clk",
  "spare_153_low",
  "spare_154_clk",
  "spare_154_low",
  "spare_155_clk",
  "spare_155_low",
  "spare_156_clk",
  "spare_156_low",
  "spare_157_clk",
  "spare_157_low",
  "spare_158_clk",
  "spare_158_low",
  "spare_159_low",
  "spare_15_low",
  "spare_160_clk",
  "spare_160_low",
  "spare_161_clk",
  "spare_161_low",
  "spare_162_low",
  "spare_163_clk",
  "spare_163_low",
  "spare_164_clk",
  "spare_164_low",
  "spare_165_clk",
  "spare_165_low",
  "spare_166_clk",
  "spare_166_low",
  "spare_167_clk",
  "spare_167_low",
  "spare_168_clk",
  "spare_168_low",
  "spare_169_clk",
  "spare_169_low",
  "spare_16_low",
  "spare_170_clk",
  "spare_170_low",
  "spare_171_clk",
  "spare_171_low",
  "spare_172_clk",
  "spare_172_low",
  "spare_173_clk",
  "spare_173_low",
  "spare_174_clk",
  "spare_174_low",
  "spare_175_clk",
  "spare_175_low",
  "spare_176_clk",
  "spare_176_low",
  "spare_177_clk",
  "spare_177_low",
  "spare_178_clk",
  "spare_178_low",
  "spare_179_clk",
  "spare_179_low",
  "spare_17_low",
  "spare_180_clk",
  "spare_180_low",
  "spare_181_clk",
  "spare_181_low",
  "spare_182_clk",
  "spare_182_low",
  "spare_183_clk",
  "spare_183_low",
  "spare_184_low",
  "spare_185_clk",
  "spare_185_low",
  "spare_186_clk",
  "spare_186_low",
  "spare_187_clk",
  "spare_187_low",
  "spare_188_low",
  "spare_189_low",
  "spare_18_low",
  "spare_190_clk",
  "spare_190_low",
  "spare_191_low",
  "spare_192_clk",
  "spare_192_low",
  "spare_193_clk",
  "spare_193_low",
  "spare_194_clk",
  "spare_194_low",
  "spare_195_clk",
  "spare_195_low",
  "spare_196_clk",
  "spare_196_low",
  "spare_197_clk",
  "spare_197_low",
  "spare_198_clk",
  "spare_198_low",
  "spare_199_clk",
  "spare_199_low",
  "spare_19_low",
  "spare_1_low",
  "spare_200_low",
  "spare_201_clk",
  "spare_201_low",
  "spare_202_low",
  "spare_203_clk",
  "spare_203_low",
  "spare_204_clk",
  "spare_204_low",
  "spare_205_clk",
  "spare_205_low",
  "spare_206_low",
  "spare_207_clk",
  "spare_207_low",
  "spare_208_clk",
  "spare_208_low",
  "spare_209_clk",
  "spare_209_low",
  "spare_20_low",
  "spare_210_clk",
  "spare_210_low",
  "spare_211_clk",
  "spare_211_low",
  "spare_212_clk",
  "spare_212_low",
  "spare_213_clk",
  "spare_213_low",
  "spare_214_low",
  "spare_215_clk",
  "spare_215_low",
  "spare_216_clk",
  "spare_216_low",
  "spare_217_clk",
  "spare_217_low",
  "spare_218_low",
  "spare_219_clk",
  "spare_219_low",
  "spare_21_low",
  "spare_220_clk",
  "spare_220_low",
  "spare_221_low",
  "spare_222_low",
  "spare_223_clk",
  "spare_223_low",
  "spare_224_clk",
  "spare_224_low",
  "spare_225_low",
  "spare_226_clk",
  "spare_226_low",
  "spare_227_clk",
  "spare_227_low",
  "spare_228_clk",
  "spare_228_low",
  "spare_22_low",
  "spare_23_low",
  "spare_24_low",
  "spare_25_low",
  "spare_26_low",
  "spare_27_low",
  "spare_28_low",
  "spare_29_clk",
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
  "spare_41_clk",
  "spare_41_low",
  "spare_42_clk",
  "spare_42_low",
  "spare_43_low",
  "spare_44_clk",
  "spare_44_low",
  "spare_45_low",
  "spare_46_low",
  "spare_47_clk",
  "spare_47_low",
  "spare_48_low",
  "spare_49_clk",
  "spare_49_low",
  "spare_4_low",
  "spare_50_clk",
  "spare_50_low",
  "spare_51_clk",
  "spare_51_low",
  "spare_52_clk",
  "spare_52_low",
  "spare_53_low",
  "spare_54_clk",
  "spare_54_low",
  "spare_55_low",
  "spare_56_clk",
  "spare_56_low",
  "spare_57_low",
  "spare_58_clk",
  "spare_58_low",
  "spare_59_clk",
  "spare_59_low",
  "spare_5_low",
  "spare_60_clk",
  "spare_60_low",
  "spare_61_clk",
  "spare_61_low",
  "spare_62_clk",
  "spare_62_low",
  "spare_63_clk",
  "spare_63_low",
  "spare_64_clk",
  "spare_64_low",
  "spare_65_clk",
  "spare_65_low",
  "spare_66_low",
  "spare_67_clk",
  "spare_67_low",
  "spare_68_clk",
  "spare_68_low",
  "spare_69_clk",
  "spare_69_low",
  "spare_6_low",
  "spare_70_clk",
  "spare_70_low",
  "spare_71_low",
  "spare_72_clk",
  "spare_72_low",
  "spare_73_clk",
  "spare_73_low",
  "spare_74_clk",
  "spare_74_low",
  "spare_75_clk",
  "spare_75_low",
  "spare_76_clk",
  "spare_76_low",
  "spare_77_clk",
  "spare_77_low",
  "spare_78_clk",
  "spare_78_low",
  "spare_79_clk",
  "spare_79_low",
  "spare_7_low",
  "spare_80_low",
  "spare_81_clk",
  "spare_81_low",
  "spare_82_clk",
  "spare_82_low",
  "spare_83_clk",
  "spare_83_low",
  "spare_84_clk",
  "spare_84_low",
  "spare_85_low",
  "spare_86_low",
  "spare_87_low",
  "spare_88_clk",
  "spare_88_low",
  "spare_89_clk",
  "spare_89_low",
  "spare_8_low",
  "spare_90_low",
  "spare_91_clk",
  "spare_91_low",
  "spare_92_clk",
  "spare_92_low",
  "spare_93_clk",
  "spare_93_low",
  "spare_94_clk",
  "spare_94_low",
  "spare_95_clk",
  "spare_95_low",
  "spare_96_clk",
  "spare_96_low",
  "spare_97_clk",
  "spare_97_low",
  "spare_98_clk",
  "spare_98_low",
  "spare_99_clk",
  "spare_99_low",
  "spare_9_low",
  "u_cdc._0037_",
  "u_cdc._0038_",
  "u_cdc._0093_",
  "u_cdc._0104_",
  "u_cdc._0111_",
  "u_cdc._0121_",
  "u_cdc._0199_",
  "u_cdc._0200_",
  "u_cdc._0201_",
  "u_cdc._0245_",
  "u_cdc._0249_",
  "u_cdc.acc_crdata[15]",
  "u_cdc.acc_haddr[3]",
  "u_cdc.acc_hwdata[25]",
  "u_cdc.cfg_hold[10]",
  "u_cdc.cfg_hold[24]",
  "u_cdc.cfg_hold[26]",
  "u_cdc.cfg_hold[27]",
  "u_cdc.cfg_hold[30]",
  "u_cdc.cfg_hold[8]",
  "u_cdc.cfg_state[0]",
  "u_cdc.irq_pending[0]",
  "u_cdc.irq_pending[3]",
  "u_fft._0071_",
  "u_fft._0073_",
  "u_fft._0077_",
  "u_fft._0166_",
  "u_fft._0219_",
  "u_fft._0227_",
  "u_fft._0228_",
  "u_fft._0229_",
  "u_fft._0278_",
  "u_fft._0280_",
  "u_fft._0293_",
  "u_fft._0297_",
  "u_fft._0302_",
  "u_fft._0303_",
  "u_fft._0304_",
  "u_fft._0305_",
  "u_fft._0307_",
  "u_fft._0349_",
  "u_fft._0355_",
  "u_fft._0370_",
  "u_fft._0382_",
  "u_fft._0430_",
  "u_fft._0452_",
  "u_fft._0454_",
  "u_fft._0485_",
  "u_fft._0519_",
  "u_fft._0523_",
  "u_fft._0535_",
  "u_fft._0536_",
  "u_fft._0542_",
  "u_fft._0546_",
  "u_fft._0549_",
  "u_fft._0554_",
  "u_fft._0557_",
  "u_fft._0640_",
  "u_fft._0660_",
  "u_fft.abs_re[10]",
  "u_fft.abs_re[9]",
  "u_fft.acc_extra[12]",
  "u_fft.acc_sum[15]",
  "u_fft.sample_even[17]",
  "u_fft.sample_even[19]",
  "u_fft.sample_even[31]",
  "u_fft.sample_odd[14]",
  "u_fft.sample_odd[15]",
  "u_fft.u_acc0._071_",
  "u_fft.u_butterfly._00018_",
  "u_fft.u_butterfly._00075_",
  "u_fft.u_butterfly._00082_",
  "u_fft.u_butterfly._00086_",
  "u_fft.u_butterfly._00097_",
  "u_fft.u_butterfly._00141_",
  "u_fft.u_butterfly._00220_",
  "u_fft.u_butterfly._00282_",
  "u_fft.u_butterfly._00341_",
  "u_fft.u_butterfly._00666_",
  "u_fft.u_butterfly._00973_",
  "u_fft.u_butterfly._01051_",
  "u_fft.u_butterfly._01052_",
  "u_fft.u_butterfly._01353_",
  "u_fft.u_butterfly._01429_",
  "u_fft.u_butterfly._01462_",
  "u_fft.u_butterfly._01564_",
  "u_fft.u_butterfly._01655_",
  "u_fft.u_butterfly._01656_",
  "u_fft.u_butterfly._01663_",
  "u_fft.u_butterfly._01667_",
  "u_fft.u_butterfly._02213_",
  "u_fft.u_butterfly._02216_",
  "u_fft.u_butterfly._02233_",
  "u_fft.u_butterfly._02971_",
  "u_fft.u_butterfly._03027_",
  "u_fft.u_butterfly._03042_",
  "u_fft.u_butterfly._03195_",
  "u_fft.u_butterfly._03220_",
  "u_fft.u_butterfly._03343_",
  "u_fft.u_butterfly._03347_",
  "u_fft.u_butterfly._03355_",
  "u_fft.u_butterfly._03361_",
  "u_fft.u_butterfly._03555_",
  "u_fft.u_butterfly._03556_",
  "u_fft.u_butterfly._03672_",
  "u_fft.u_butterfly._03677_",
  "u_fft.u_butterfly._03678_",
  "u_fft.u_butterfly._03679_",
  "u_fft.u_butterfly._03681_",
  "u_fft.u_butterfly._03692_",
  "u_fft.u_butterfly._03747_",
  "u_fft.u_butterfly._03764_",
  "u_fft.u_butterfly._03813_",
  "u_fft.u_butterfly._04429_",
  "u_fft.u_butterfly._04559_",
  "u_fft.u_butterfly.op_hold_re[4]",
  "u_fft.u_butterfly.op_hold_re[9]",
  "u_fft.u_butterfly.op_mode[0]",
  "u_fft.u_butterfly.op_mode[1]",
  "u_fft.u_butterfly.op_w_im[10]",
  "u_fft.u_butterfly.op_w_im[7]",
  "u_fft.u_butterfly.op_y_re[1]",
  "u_fft.u_butterfly.op_y_re[2]",
  "u_fft.u_butterfly.part_im_x_high[23]",
  "u_fft.u_butterfly.part_im_x_low[4]",
  "u_fft.u_butterfly.part_im_y_high[6]",
  "u_fft.u_butterfly.part_im_y_high[8]",
  "u_fft.u_butterfly.sum_hold_im[16]",
  "u_fft.u_butterfly.sum_im[17]",
  "u_fft.u_butterfly.sum_mode[0]",
  "u_fft.u_code._053_",
  "u_fft.u_code._057_",
  "u_fft.u_code._070_",
  "u_fft.u_code.jump_bits[0]",
  "u_fft.u_code.jump_count[3]",
  "u_fft.u_code.state_b[1]",
  "u_fft.u_code.state_b[2]",
  "u_fft.u_control._0010_",
  "u_fft.u_control._0127_",
  "u_fft.u_control.hyp_held[7]",
  "u_fft.u_control.pipe_valid[4]",
  "u_frame._0001_",
  "u_frame._0017_",
  "u_frame._0055_",
  "u_frame._0082_",
  "u_frame._0106_",
  "u_frame._0113_",
  "u_frame._0116_",
  "u_frame._0117_",
  "u_frame._0121_",
  "u_frame._0122_",
  "u_frame._0123_",
  "u_frame._0146_",
  "u_frame._0147_",
  "u_frame._0153_",
  "u_frame._0158_",
  "u_frame._0160_",
  "u_frame._0172_",
  "u_frame._0203_",
  "u_frame._0233_",
  "u_frame._0234_",
  "u_frame._0275_",
  "u_frame._0291_",
  "u_frame._0321_",
  "u_frame._0328_",
  "u_frame._0336_",
  "u_frame._0338_",
  "u_frame._0341_",
  "u_frame._0377_",
  "u_frame.g_bank[0].u_bank._010_",
  "u_frame.g_bank[0].u_bank._011_",
  "u_frame.g_bank[0].u_bank.u_sram._068_",
  "u_frame.g_bank[0].u_bank.u_sram._079_",
  "u_frame.g_bank[0].u_bank.write_data[16]",
  "u_frame.g_bank[0].u_bank.write_data[24]",
  "u_frame.g_bank[1].u_bank._019_",
  "u_frame.g_bank[1].u_bank._069_",
  "u_frame.g_bank[1].u_bank._076_",
  "u_frame.g_bank[1].u_bank._085_",
  "u_frame.g_bank[1].u_bank._086_",
  "u_frame.g_bank[1].u_bank.read_addr[0]",
  "u_frame.g_bank[1].u_bank.u_sram._074_",
  "u_frame.g_bank[1].u_bank.u_sram.net20267",
  "u_frame.g_bank[3].u_bank._011_",
  "u_frame.g_bank[3].u_bank._012_",
  "u_frame.g_bank[3].u_bank.write_data[26]",
  "u_frame.g_bank[3].u_bank.write_data[29]",
  "u_frame.g_bank[3].u_bank.write_mask[3]",
  "u_frame.g_bank[4].u_bank.read_addr[1]",
  "u_frame.g_bank[4].u_bank.read_addr[8]",
  "u_frame.g_bank[4].u_bank.read_en",
  "u_frame.g_bank[4].u_bank.u_sram._081_",
  "u_frame.g_bank[4].u_bank.u_sram._082_",
  "u_frame.g_bank[4].u_bank.u_sram._083_",
  "u_frame.g_bank[5].u_bank._086_",
  "u_frame.g_bank[5].u_bank._091_",
  "u_frame.g_bank[5].u_bank.u_sram._081_",
  "u_frame.g_bank[5].u_bank.write_data[11]",
  "u_frame.g_bank[5].u_bank.write_data[18]",
  "u_frame.g_bank[6].u_bank.read_addr[7]",
  "u_frame.g_bank[6].u_bank.u_sram._084_",
  "u_frame.g_bank[7].u_bank._075_",
  "u_frame.g_bank[7].u_bank._098_",
  "u_frame.g_bank[7].u_bank.read_addr[7]",
  "u_frame.g_bank[7].u_bank.u_sram._085_",
  "u_frame.g_bank[7].u_bank.write_data[16]",
  "u_frame.g_bank[7].u_bank.write_data[29]",
  "u_frame.g_bank[7].u_bank.write_data[7]",
  "u_frame.g_lane[0].u_addr.phase[7]",
  "u_frame.g_lane[0].u_addr.return_low_1[1]",
  "u_frame.g_lane[0].u_addr.return_low_2[0]",
  "u_frame.g_lane[0].u_addr.return_low_2[1]",
  "u_frame.g_lane[0].u_rxbar._068_",
  "u_frame.g_lane[1].u_addr._110_",
  "u_frame.g_lane[1].u_addr.phase[7]",
  "u_frame.g_lane[1].u_addr.return_low_1[3]",
  "u_frame.g_lane[2].u_addr._013_",
  "u_frame.g_lane[2].u_addr._182_",
  "u_frame.g_lane[2].u_rxbar._068_",
  "u_ingest._022_",
  "u_ingest.beat_data[8]",
  "u_ingest.first_half[4]",
  "u_out.u_report_fifo._0050_",
  "u_out.u_report_fifo._0247_",
  "u_out.u_report_fifo._0252_",
  "u_out.u_report_fifo._0267_",
  "u_out.u_report_fifo._0307_",
  "u_out.u_report_fifo._0359_",
  "u_out.u_report_fifo.store[0][22]",
  "u_out.u_report_fifo.store[0][52]",
  "u_out.u_report_fifo.store[0][53]",
  "u_out.u_report_fifo.store[1][62]",
  "u_out.u_report_fifo.store[2][14]",
  "u_out.u_report_fifo.store[2][1]",
  "u_out.u_report_fifo.store[2][21]",
  "u_out.u_report_fifo.store[2][35]",
  "u_out.u_report_fifo.store[2][51]",
  "u_out.u_report_fifo.store[2][53]",
  "u_out.u_report_fifo.store[2][62]",
  "u_out.u_report_fifo.store[3][39]",
  "u_out.u_report_fifo.store[4][0]",
  "u_out.u_report_fifo.store[4][31]",
  "u_out.u_report_fifo.store[4][38]",
  "u_out.u_report_fifo.store[6][0]",
  "u_out.u_report_fifo.store[6][11]",
  "u_out.u_report_fifo.store[6][62]",
  "u_out.u_symbol_fifo._0048_",
  "u_out.u_symbol_fifo._0088_",
  "u_out.u_symbol_fifo._0128_",
  "u_out.u_symbol_fifo._0155_",
  "u_out.u_symbol_fifo._0254_",
  "u_out.u_symbol_fifo._0305_",
  "u_out.u_symbol_fifo._0306_",
  "u_out.u_symbol_fifo._0336_",
  "u_out.u_symbol_fifo._0346_",
  "u_out.u_symbol_fifo._0351_",
  "u_out.u_symbol_fifo._0488_",
  "u_out.u_symbol_fifo._0539_",
  "u_out.u_symbol_fifo._0578_",
  "u_out.u_symbol_fifo._0610_",
  "u_out.u_symbol_fifo._0644_",
  "u_out.u_symbol_fifo._0691_",
  "u_out.u_symbol_fifo.store[0][44]",
  "u_out.u_symbol_fifo.store[1][16]",
  "u_out.u_symbol_fifo.store[2][5]",
  "u_out.u_symbol_fifo.store[4][15]",
  "u_out.u_symbol_fifo.store[5][20]",
  "u_out.u_symbol_fifo.store[5][44]",
  "u_out.u_symbol_fifo.store[5][6]",
  "u_out.u_symbol_fifo.store[7][11]",
  "u_out.u_symbol_fifo.store[9][0]",
  "u_out.u_symbol_fifo.store[9][15]",
  "u_out.user[1][3]",
  "u_out.user[2][0]",
  "u_peak._0061_",
  "u_peak._0063_",
  "u_peak._0079_",
  "u_peak._0480_",
  "u_peak._0496_",
  "u_peak._0616_",
  "u_peak._0700_",
  "u_peak._0750_",
  "u_peak._0751_",
  "u_peak._1223_",
  "u_peak._1227_",
  "u_peak._1290_",
  "u_peak._1382_",
  "u_peak._1440_",
  "u_peak._1466_",
  "u_peak._1483_",
  "u_peak._1593_",
  "u_peak._1595_",
  "u_peak._1652_",
  "u_peak._1863_",
  "u_peak._1865_",
  "u_peak._1866_",
  "u_peak.acc_data[14]",
  "u_peak.acc_data[15]",
  "u_peak.acc_data[17]",
  "u_peak.acc_data[18]",
  "u_peak.acc_data[28]",
  "u_peak.acc_data[29]",
  "u_peak.acc_data[30]",
  "u_peak.level[13]",
  "u_peak.product[14]",
  "u_peak.product[17]",
  "u_peak.sum_bin[9]",
  "u_peak.sum_carry0",
  "u_peak.sum_part0[5]",
  "u_peak.sum_part1[10]",
  "u_peak.sum_part1[11]",
  "u_peak.sum_upper[11]",
  "u_peak.sum_upper[12]",
  "u_peak.sum_upper[14]",
  "u_peak.sum_upper[16]",
  "u_peak.sum_upper[1]",
  "u_peak.sum_upper[2]",
  "u_peak.sum_upper[3]",
  "u_peak.sum_upper[4]",
  "u_peak.sum_upper[8]",
  "u_peak.upper_shifted[3]",
  "u_peak.value_next[22]",
  "u_peak.value_peak[25]",
  "u_peak.value_peak[27]",
  "u_peak.value_prev[25]",
  "u_peak_gate._02_",
  "u_regs._016_",
  "u_regs._017_",
  "u_regs._018_",
  "u_regs._021_",
  "u_regs._025_",
  "u_regs._040_",
  "u_regs._052_",
  "u_regs._135_",
  "u_regs._137_",
  "u_regs._150_",
  "u_regs.cmd_queue[2][0]",
  "u_regs.cmd_queue[2][1]",
  "u_regs.u_ahb._002_",
  "u_regs.u_ahb._033_",
  "u_regs.u_ahb.revb_023_",
  "u_regs.u_ahb.revb_039_",
  "u_regs.u_ahb.revb_055_",
  "u_regs.u_ahb.revb_059_",
  "u_sched._0025_",
  "u_sched._0072_",
  "u_sched._0150_",
  "u_sched._0151_",
  "u_sched._0153_",
  "u_sched._0165_",
  "u_sched._0171_",
  "u_sched._0205_",
  "u_sched._0230_",
  "u_sched._0245_",
  "u_sched._0332_",
  "u_sched._0443_",
  "u_sched._0550_",
  "u_sched._0598_",
  "u_sched._0761_",
  "u_sched._0768_",
  "u_sched._0791_",
  "u_sched._0804_",
  "u_sched._1018_",
  "u_sched._1234_",
  "u_sched._1345_",
  "u_sched._1370_",
  "u_sched._1464_",
  "u_sched.next_user[2][4]",
  "u_sched.next_user[2][6]",
  "u_sched.offset[10]",
  "u_sched.plan_go",
  "u_sched.plan_state[0]",
  "u_sched.plan_state[1]",
  "u_sched.plan_state[3]",
  "u_sched.result_amp[0][11]",
  "u_sched.result_freq[0][22]",
  "u_sched.result_freq[0][4]",
  "u_sched.result_freq[0][6]",
  "u_sched.result_freq[2][17]",
  "u_seq.framing_errors[11]",
  "u_users._0018_",
  "u_users._0282_",
  "u_users._0308_",
  "u_users._0339_",
  "u_users._0430_",
  "u_users._0533_",
  "u_users._0534_",
  "u_users._0606_",
  "u_users._0612_",
  "u_users._0724_",
  "u_users.port_rd_addr[5]",
  "u_users.port_rd_addr[7]",
  "u_users.port_wr_data[7]",
  "u_users.used[117]",
  "u_users.used[39]",
]
reason = "revision C on revision B of the 105 MHz top: the revision field's patch (its cells and the cells that it removed), the spare groups, whose flip-flops join leaf nets of the clock trees, and every net routed again (the patch's, tie nets, those leaf nets, and held nets whose wires shut in a new cell's pins)"
