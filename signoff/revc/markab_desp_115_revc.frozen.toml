# Frozen table of a revision C configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revc-frozen); make revc-frozen-check compares it with a new one.
[frozen]
start = "build/flow_top_115/final_revb/markab_desp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "_2053_",
  "_2071_",
  "_2077_",
  "_2078_",
  "_2084_",
  "_2086_",
  "_2087_",
  "_2089_",
  "_2090_",
  "_2092_",
  "_2093_",
  "_2094_",
  "_2095_",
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
  "_2117_",
  "_2118_",
  "_2119_",
  "_2120_",
  "_2121_",
  "_2123_",
  "_2125_",
  "load_slew10493",
  "load_slew10494",
  "load_slew10496",
  "load_slew10510",
  "load_slew10511",
  "load_slew10518",
  "load_slew10519",
  "load_slew10524",
  "load_slew10526",
  "load_slew10555",
  "load_slew18258",
  "load_slew18288",
  "load_slew8868",
  "load_slew8869",
  "load_slew8870",
  "load_slew8871",
  "load_slew8872",
  "load_slew8875",
  "load_slew8878",
  "rebuffer1137",
  "rebuffer14421",
  "rebuffer14422",
  "rebuffer14423",
  "rebuffer14424",
  "rebuffer14425",
  "rebuffer14426",
  "rebuffer14715",
  "remap16994",
  "remap16995",
  "remap16998",
  "remap16999",
  "remap17000",
  "remap17001",
  "remap17002",
  "remap17003",
  "remap17004",
  "remap17009",
  "remap17010",
  "remap17011",
  "remap17022",
  "remap17023",
  "remap17024",
  "remap17025",
  "remap17026",
  "remap17028",
  "remap17029",
  "remap17030",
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
  "_0018_",
  "_0019_",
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
  "_0067_",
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
  "_0133_",
  "_0177_",
  "_0178_",
  "_0179_",
  "_0245_",
  "_0276_",
  "_0296_",
  "_0340_",
  "_0348_",
  "_0351_",
  "_0353_",
  "_0360_",
  "_0384_",
  "_0421_",
  "_0433_",
  "_0442_",
  "_0444_",
  "_0449_",
  "_0459_",
  "_0470_",
  "_0516_",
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
  "_0583_",
  "_0590_",
  "_0747_",
  "_0748_",
  "_0782_",
  "_0786_",
  "_0984_",
  "_0986_",
  "_1000_",
  "_1009_",
  "_1013_",
  "_1032_",
  "_1137_",
  "_1186_",
  "_1187_",
  "_1197_",
  "_1219_",
  "_1239_",
  "_1272_",
  "_1276_",
  "_1307_",
  "_1320_",
  "_1321_",
  "_1346_",
  "_1363_",
  "_1379_",
  "_1381_",
  "_1482_",
  "_1483_",
  "_1485_",
  "_1495_",
  "_1522_",
  "_1527_",
  "_1856_",
  "_1858_",
  "_1862_",
  "_1863_",
  "_1864_",
  "_1866_",
  "_1881_",
  "_1882_",
  "_1883_",
  "_1888_",
  "_1889_",
  "_1890_",
  "_1891_",
  "_1892_",
  "_1893_",
  "_1894_",
  "_1895_",
  "_1896_",
  "_1897_",
  "_1898_",
  "_1899_",
  "_1900_",
  "_1901_",
  "_1902_",
  "_1903_",
  "_1905_",
  "_1906_",
  "_1907_",
  "_1908_",
  "_1909_",
  "_1910_",
  "_1911_",
  "_1912_",
  "_1913_",
  "_1915_",
  "_1916_",
  "_1917_",
  "_1918_",
  "_1919_",
  "_1920_",
  "_1924_",
  "_1926_",
  "_1938_",
  "_1940_",
  "_1967_",
  "_1983_",
  "_2001_",
  "_2023_",
  "_2032_",
  "clknet_leaf_0__1854_",
  "clknet_leaf_100__1853_",
  "clknet_leaf_100_core_clk",
  "clknet_leaf_102_core_clk",
  "clknet_leaf_103_core_clk",
  "clknet_leaf_104_core_clk",
  "clknet_leaf_105_core_clk",
  "clknet_leaf_106_core_clk",
  "clknet_leaf_107_core_clk",
  "clknet_leaf_108_core_clk",
  "clknet_leaf_109__1853_",
  "clknet_leaf_109_core_clk",
  "clknet_leaf_10_core_clk",
  "clknet_leaf_110__1853_",
  "clknet_leaf_110_core_clk",
  "clknet_leaf_113_core_clk",
  "clknet_leaf_114__1853_",
  "clknet_leaf_114_core_clk",
  "clknet_leaf_115_core_clk",
  "clknet_leaf_116__1853_",
  "clknet_leaf_116_core_clk",
  "clknet_leaf_117__1853_",
  "clknet_leaf_118__1853_",
  "clknet_leaf_118_core_clk",
  "clknet_leaf_119__1853_",
  "clknet_leaf_11__1853_",
  "clknet_leaf_11_core_clk",
  "clknet_leaf_120__1853_",
  "clknet_leaf_122_core_clk",
  "clknet_leaf_125__1853_",
  "clknet_leaf_126_core_clk",
  "clknet_leaf_127_core_clk",
  "clknet_leaf_128_core_clk",
  "clknet_leaf_129_core_clk",
  "clknet_leaf_12__1851_",
  "clknet_leaf_12__1852_",
  "clknet_leaf_12__1853_",
  "clknet_leaf_130__1853_",
  "clknet_leaf_130_core_clk",
  "clknet_leaf_131__1853_",
  "clknet_leaf_131_core_clk",
  "clknet_leaf_132__1853_",
  "clknet_leaf_132_core_clk",
  "clknet_leaf_133__1853_",
  "clknet_leaf_133_core_clk",
  "clknet_leaf_134__1853_",
  "clknet_leaf_135__1853_",
  "clknet_leaf_138_core_clk",
  "clknet_leaf_139_core_clk",
  "clknet_leaf_13__1851_",
  "clknet_leaf_13__1853_",
  "clknet_leaf_13_hclk",
  "clknet_leaf_140_core_clk",
  "clknet_leaf_141_core_clk",
  "clknet_leaf_144_core_clk",
  "clknet_leaf_145_core_clk",
  "clknet_leaf_146_core_clk",
  "clknet_leaf_147_core_clk",
  "clknet_leaf_149_core_clk",
  "clknet_leaf_14__1851_",
  "clknet_leaf_14__1853_",
  "clknet_leaf_150_core_clk",
  "clknet_leaf_152_core_clk",
  "clknet_leaf_154_core_clk",
  "clknet_leaf_157_core_clk",
  "clknet_leaf_158_core_clk",
  "clknet_leaf_159_core_clk",
  "clknet_leaf_15__1851_",
  "clknet_leaf_15_hclk",
  "clknet_leaf_161_core_clk",
  "clknet_leaf_168_core_clk",
  "clknet_leaf_16__1852_",
  "clknet_leaf_16_hclk",
  "clknet_leaf_171_core_clk",
  "clknet_leaf_172_core_clk",
  "clknet_leaf_173_core_clk",
  "clknet_leaf_175_core_clk",
  "clknet_leaf_176_core_clk",
  "clknet_leaf_179_core_clk",
  "clknet_leaf_17__1851_",
  "clknet_leaf_17__1852_",
  "clknet_leaf_17_core_clk",
  "clknet_leaf_184_core_clk",
  "clknet_leaf_185_core_clk",
  "clknet_leaf_187_core_clk",
  "clknet_leaf_18__1851_",
  "clknet_leaf_18_core_clk",
  "clknet_leaf_19__1853_",
  "clknet_leaf_19_hclk",
  "clknet_leaf_1__1851_",
  "clknet_leaf_1__1853_",
  "clknet_leaf_1__1854_",
  "clknet_leaf_20__1853_",
  "clknet_leaf_21__1852_",
  "clknet_leaf_22__1851_",
  "clknet_leaf_24__1853_",
  "clknet_leaf_24_hclk",
  "clknet_leaf_25__1851_",
  "clknet_leaf_25__1852_",
  "clknet_leaf_26__1851_",
  "clknet_leaf_27__1851_",
  "clknet_leaf_27__1853_",
  "clknet_leaf_29__1852_",
  "clknet_leaf_29__1853_",
  "clknet_leaf_29_core_clk",
  "clknet_leaf_2__1851_",
  "clknet_leaf_2__1852_",
  "clknet_leaf_2__1853_",
  "clknet_leaf_2__1854_",
  "clknet_leaf_30__1852_",
  "clknet_leaf_30_core_clk",
  "clknet_leaf_31__1853_",
  "clknet_leaf_31_core_clk",
  "clknet_leaf_32__1851_",
  "clknet_leaf_32__1853_",
  "clknet_leaf_33__1851_",
  "clknet_leaf_33__1853_",
  "clknet_leaf_35_core_clk",
  "clknet_leaf_36__1851_",
  "clknet_leaf_36__1853_",
  "clknet_leaf_37__1852_",
  "clknet_leaf_37_core_clk",
  "clknet_leaf_38__1852_",
  "clknet_leaf_39__1853_",
  "clknet_leaf_3__1854_",
  "clknet_leaf_40__1852_",
  "clknet_leaf_40_core_clk",
  "clknet_leaf_41__1853_",
  "clknet_leaf_41_core_clk",
  "clknet_leaf_42__1851_",
  "clknet_leaf_43__1853_",
  "clknet_leaf_43_core_clk",
  "clknet_leaf_45__1851_",
  "clknet_leaf_45_core_clk",
  "clknet_leaf_46_core_clk",
  "clknet_leaf_47_core_clk",
  "clknet_leaf_48__1852_",
  "clknet_leaf_49__1851_",
  "clknet_leaf_49__1852_",
  "clknet_leaf_49__1853_",
  "clknet_leaf_4__1852_",
  "clknet_leaf_4__1853_",
  "clknet_leaf_4__1854_",
  "clknet_leaf_50__1851_",
  "clknet_leaf_50__1852_",
  "clknet_leaf_50__1853_",
  "clknet_leaf_50_core_clk",
  "clknet_leaf_51__1851_",
  "clknet_leaf_51__1853_",
  "clknet_leaf_51_core_clk",
  "clknet_leaf_52__1851_",
  "clknet_leaf_53_core_clk",
  "clknet_leaf_54__1853_",
  "clknet_leaf_54_core_clk",
  "clknet_leaf_55__1851_",
  "clknet_leaf_55_core_clk",
  "clknet_leaf_56_core_clk",
  "clknet_leaf_57__1851_",
  "clknet_leaf_58__1853_",
  "clknet_leaf_58_core_clk",
  "clknet_leaf_59__1852_",
  "clknet_leaf_59__1853_",
  "clknet_leaf_59_core_clk",
  "clknet_leaf_5__1853_",
  "clknet_leaf_5__1854_",
  "clknet_leaf_60_core_clk",
  "clknet_leaf_62__1851_",
  "clknet_leaf_62__1853_",
  "clknet_leaf_62_core_clk",
  "clknet_leaf_64__1851_",
  "clknet_leaf_69_core_clk",
  "clknet_leaf_6__1854_",
  "clknet_leaf_70__1853_",
  "clknet_leaf_71_core_clk",
  "clknet_leaf_73__1853_",
  "clknet_leaf_73_core_clk",
  "clknet_leaf_74_core_clk",
  "clknet_leaf_75__1853_",
  "clknet_leaf_75_core_clk",
  "clknet_leaf_76__1853_",
  "clknet_leaf_78__1853_",
  "clknet_leaf_78_core_clk",
  "clknet_leaf_79_core_clk",
  "clknet_leaf_7__1853_",
  "clknet_leaf_81__1853_",
  "clknet_leaf_81_core_clk",
  "clknet_leaf_86_core_clk",
  "clknet_leaf_87__1853_",
  "clknet_leaf_88__1853_",
  "clknet_leaf_88_core_clk",
  "clknet_leaf_8_core_clk",
  "clknet_leaf_90__1853_",
  "clknet_leaf_90_core_clk",
  "clknet_leaf_91__1853_",
  "clknet_leaf_93__1853_",
  "clknet_leaf_94_core_clk",
  "clknet_leaf_95_core_clk",
  "clknet_leaf_96_core_clk",
  "clknet_leaf_98__1853_",
  "clknet_leaf_99__1853_",
  "clknet_leaf_9_core_clk",
  "hrdata[12]",
  "m_axis_rpt_tdata[16]",
  "m_axis_rpt_tdata[17]",
  "m_axis_rpt_tdata[20]",
  "m_axis_rpt_tdata[36]",
  "m_axis_rpt_tdata[39]",
  "m_axis_rpt_tdata[42]",
  "m_axis_rpt_tdata[57]",
  "m_axis_rpt_tdata[59]",
  "m_axis_rpt_tdata[9]",
  "m_axis_rpt_tlast",
  "macro_output_26_net",
  "net1",
  "net1003",
  "net10081",
  "net10138",
  "net1033",
  "net1034",
  "net10443",
  "net10444",
  "net10446",
  "net10458",
  "net1047",
  "net10477",
  "net10478",
  "net10480",
  "net10482",
  "net10486",
  "net10487",
  "net10492",
  "net10493",
  "net10494",
  "net10495",
  "net1050",
  "net10502",
  "net10503",
  "net10505",
  "net10508",
  "net10510",
  "net10514",
  "net10518",
  "net10535",
  "net10536",
  "net10537",
  "net10539",
  "net10552",
  "net10553",
  "net10558",
  "net10734",
  "net10740",
  "net10778",
  "net10805",
  "net10814",
  "net10815",
  "net10843",
  "net10844",
  "net10904",
  "net10905",
  "net10983",
  "net11000",
  "net11010",
  "net11051",
  "net11053",
  "net11057",
  "net11076",
  "net11134",
  "net11147",
  "net11188",
  "net1121",
  "net11215",
  "net1133",
  "net11360",
  "net11368",
  "net11369",
  "net1139",
  "net11393",
  "net11394",
  "net11428",
  "net11433",
  "net11457",
  "net11469",
  "net1149",
  "net1150",
  "net11507",
  "net11516",
  "net11518",
  "net11559",
  "net11561",
  "net11573",
  "net11584",
  "net1163",
  "net11637",
  "net11649",
  "net1169",
  "net1183",
  "net11845",
  "net1189",
  "net11894",
  "net11905",
  "net11931",
  "net1194",
  "net11950",
  "net1196",
  "net12013",
  "net12023",
  "net12026",
  "net1203",
  "net12107",
  "net12110",
  "net12121",
  "net12124",
  "net12179",
  "net1218",
  "net12183",
  "net12184",
  "net12212",
  "net1223",
  "net12279",
  "net12294",
  "net12314",
  "net1238",
  "net12390",
  "net1243",
  "net12462",
  "net12493",
  "net12607",
  "net12610",
  "net12632",
  "net12634",
  "net12637",
  "net12639",
  "net12641",
  "net12643",
  "net12680",
  "net12749",
  "net12751",
  "net1276",
  "net12773",
  "net12783",
  "net12861",
  "net12891",
  "net12913",
  "net12918",
  "net12921",
  "net12925",
  "net12953",
  "net1296",
  "net12975",
  "net12985",
  "net12995",
  "net130",
  "net1306",
  "net13063",
  "net13094",
  "net1310",
  "net13102",
  "net13110",
  "net13130",
  "net1318",
  "net13187",
  "net1321",
  "net1322",
  "net1325",
  "net1326",
  "net1328",
  "net13285",
  "net1329",
  "net13305",
  "net13332",
  "net13336",
  "net13355",
  "net13370",
  "net13382",
  "net13407",
  "net1341",
  "net1342",
  "net13433",
  "net13434",
  "net13465",
  "net13484",
  "net13490",
  "net1351",
  "net1354",
  "net13541",
  "net13542",
  "net13579",
  "net1362",
  "net1363",
  "net13646",
  "net13648",
  "net13649",
  "net13653",
  "net1367",
  "net1368",
  "net1371",
  "net13710",
  "net1374",
  "net13744",
  "net1375",
  "net13779",
  "net1380",
  "net13826",
  "net13848",
  "net1387",
  "net1388",
  "net13900",
  "net1398",
  "net1399",
  "net1401",
  "net14056",
  "net14110",
  "net1413",
  "net14234",
  "net1424",
  "net14247",
  "net14272",
  "net14273",
  "net1430",
  "net14304",
  "net1431",
  "net14311",
  "net14330",
  "net14343",
  "net14347",
  "net14405",
  "net14406",
  "net14407",
  "net14408",
  "net14409",
  "net14410",
  "net14413",
  "net14415",
  "net1442",
  "net14422",
  "net14429",
  "net14430",
  "net14432",
  "net14440",
  "net14456",
  "net14457",
  "net14462",
  "net14464",
  "net14465",
  "net14466",
  "net14470",
  "net14471",
  "net14477",
  "net14478",
  "net14479",
  "net14486",
  "net14489",
  "net14501",
  "net14506",
  "net14508",
  "net14512",
  "net14513",
  "net1454",
  "net14596",
  "net14602",
  "net14603",
  "net14604",
  "net14605",
  "net14612",
  "net14622",
  "net14633",
  "net14641",
  "net14643",
  "net14645",
  "net14646",
  "net14657",
  "net14662",
  "net14666",
  "net14692",
  "net14698",
  "net14699",
  "net14701",
  "net14711",
  "net14725",
  "net14726",
  "net14728",
  "net14729",
  "net14730",
  "net14731",
  "net14738",
  "net14739",
  "net14741",
  "net14744",
  "net14745",
  "net14746",
  "net14747",
  "net14748",
  "net14749",
  "net14753",
  "net14754",
  "net14755",
  "net14756",
  "net14757",
  "net14760",
  "net14765",
  "net14766",
  "net14770",
  "net14790",
  "net14853",
  "net14861",
  "net14884",
  "net14899",
  "net14911",
  "net1493",
  "net14933",
  "net1494",
  "net14949",
  "net14954",
  "net1496",
  "net14982",
  "net14984",
  "net14985",
  "net1500",
  "net15017",
  "net15019",
  "net15021",
  "net15022",
  "net15025",
  "net15027",
  "net15029",
  "net15031",
  "net15032",
  "net15065",
  "net15066",
  "net1507",
  "net15076",
  "net15080",
  "net15087",
  "net15093",
  "net15097",
  "net15098",
  "net15105",
  "net15107",
  "net15108",
  "net15109",
  "net1511",
  "net15112",
  "net15114",
  "net1514",
  "net15161",
  "net15174",
  "net15182",
  "net15196",
  "net15198",
  "net15240",
  "net15241",
  "net15244",
  "net15246",
  "net15247",
  "net15248",
  "net15262",
  "net15269",
  "net15292",
  "net1530",
  "net15317",
  "net15333",
  "net1534",
  "net15340",
  "net15342",
  "net15344",
  "net1535",
  "net15350",
  "net15352",
  "net15354",
  "net15356",
  "net15364",
  "net15365",
  "net15366",
  "net15367",
  "net15378",
  "net15392",
  "net15399",
  "net15419",
  "net15422",
  "net15425",
  "net15437",
  "net1546",
  "net15466",
  "net15470",
  "net15475",
  "net1548",
  "net15489",
  "net15515",
  "net15521",
  "net15526",
  "net15535",
  "net15542",
  "net15543",
  "net1555",
  "net15581",
  "net15596",
  "net15598",
  "net15600",
  "net15608",
  "net15614",
  "net15621",
  "net15622",
  "net15623",
  "net15626",
  "net15632",
  "net15635",
  "net1564",
  "net15675",
  "net15678",
  "net15680",
  "net15684",
  "net15692",
  "net15694",
  "net15699",
  "net15702",
  "net15706",
  "net15708",
  "net15720",
  "net15727",
  "net15729",
  "net15734",
  "net15773",
  "net15780",
  "net15788",
  "net15800",
  "net15801",
  "net15804",
  "net15819",
  "net15827",
  "net15831",
  "net15843",
  "net15844",
  "net15847",
  "net15848",
  "net15852",
  "net15876",
  "net15905",
  "net15915",
  "net15918",
  "net15924",
  "net15927",
  "net15938",
  "net15952",
  "net15953",
  "net15971",
  "net15992",
  "net16024",
  "net16059",
  "net16068",
  "net16075",
  "net16080",
  "net16087",
  "net16112",
  "net16166",
  "net16182",
  "net16183",
  "net16189",
  "net16190",
  "net16191",
  "net16193",
  "net16195",
  "net16196",
  "net1621",
  "net1632",
  "net16359",
  "net16364",
  "net16371",
  "net16376",
  "net16381",
  "net16386",
  "net16388",
  "net16393",
  "net16407",
  "net16418",
  "net16423",
  "net16454",
  "net16455",
  "net16470",
  "net16482",
  "net16489",
  "net16496",
  "net1650",
  "net16513",
  "net16529",
  "net16536",
  "net16537",
  "net16546",
  "net16547",
  "net1656",
  "net16563",
  "net16573",
  "net16575",
  "net1658",
  "net16592",
  "net16593",
  "net16599",
  "net16621",
  "net16637",
  "net16646",
  "net16651",
  "net16661",
  "net16665",
  "net16670",
  "net16676",
  "net16680",
  "net16702",
  "net1671",
  "net16716",
  "net16731",
  "net16739",
  "net16757",
  "net16758",
  "net16766",
  "net16776",
  "net16777",
  "net16778",
  "net16779",
  "net16780",
  "net16781",
  "net16789",
  "net16794",
  "net16801",
  "net16807",
  "net16821",
  "net16826",
  "net16827",
  "net16828",
  "net16831",
  "net16837",
  "net16864",
  "net16866",
  "net16880",
  "net16882",
  "net16888",
  "net16896",
  "net16903",
  "net16908",
  "net16919",
  "net16924",
  "net16936",
  "net16939",
  "net16958",
  "net16960",
  "net16969",
  "net16976",
  "net16979",
  "net16980",
  "net16981",
  "net16984",
  "net16985",
  "net16993",
  "net16994",
  "net16995",
  "net16996",
  "net16997",
  "net16998",
  "net17070",
  "net17114",
  "net17184",
  "net17198",
  "net17200",
  "net17203",
  "net17204",
  "net17210",
  "net17211",
  "net17212",
  "net17217",
  "net17218",
  "net17227",
  "net17229",
  "net17230",
  "net17237",
  "net17238",
  "net17245",
  "net17248",
  "net17254",
  "net17259",
  "net1726",
  "net17261",
  "net17264",
  "net17266",
  "net17276",
  "net17319",
  "net17322",
  "net17337",
  "net17344",
  "net17345",
  "net17366",
  "net17367",
  "net17373",
  "net17392",
  "net17395",
  "net17404",
  "net17414",
  "net1743",
  "net17431",
  "net17432",
  "net17455",
  "net17458",
  "net17460",
  "net17465",
  "net17472",
  "net17483",
  "net1749",
  "net1751",
  "net1761",
  "net1763",
  "net1764",
  "net1765",
  "net1770",
  "net1773",
  "net1778",
  "net1781",
  "net1784",
  "net17858",
  "net17859",
  "net17863",
  "net17864",
  "net17880",
  "net17886",
  "net17892",
  "net17893",
  "net1791",
  "net17914",
  "net1793",
  "net17944",
  "net17946",
  "net17951",
  "net17956",
  "net17970",
  "net17971",
  "net17975",
  "net1798",
  "net17981",
  "net17985",
  "net1800",
  "net1804",
  "net18048",
  "net18058",
  "net18059",
  "net18109",
  "net18203",
  "net18221",
  "net18222",
  "net18233",
  "net18301",
  "net18321",
  "net18322",
  "net18345",
  "net18360",
  "net18367",
  "net18368",
  "net18369",
  "net18371",
  "net18381",
  "net18395",
  "net18409",
  "net18419",
  "net18424",
  "net18439",
  "net18472",
  "net18479",
  "net18530",
  "net18532",
  "net18534",
  "net18536",
  "net18569",
  "net18580",
  "net18584",
  "net18599",
  "net18621",
  "net18622",
  "net18628",
  "net18633",
  "net18636",
  "net18638",
  "net18639",
  "net18641",
  "net18642",
  "net18650",
  "net18654",
  "net18662",
  "net18663",
  "net18671",
  "net18686",
  "net18692",
  "net18770",
  "net18792",
  "net18839",
  "net18853",
  "net18855",
  "net18880",
  "net18905",
  "net18915",
  "net18946",
  "net18947",
  "net18981",
  "net1899",
  "net19017",
  "net19027",
  "net19035",
  "net19040",
  "net19094",
  "net19114",
  "net19115",
  "net19116",
  "net19125",
  "net19163",
  "net19167",
  "net19190",
  "net19275",
  "net19355",
  "net19407",
  "net19425",
  "net19443",
  "net19458",
  "net19493",
  "net19529",
  "net19536",
  "net19539",
  "net19542",
  "net19577",
  "net19611",
  "net19621",
  "net19624",
  "net19632",
  "net19637",
  "net19651",
  "net19676",
  "net1968",
  "net19687",
  "net19708",
  "net19710",
  "net19718",
  "net1972",
  "net19737",
  "net19748",
  "net19761",
  "net19766",
  "net19794",
  "net19830",
  "net19844",
  "net19848",
  "net19863",
  "net19877",
  "net199",
  "net19901",
  "net19902",
  "net19906",
  "net19954",
  "net19955",
  "net19959",
  "net19961",
  "net19965",
  "net20030",
  "net20073",
  "net20088",
  "net20100",
  "net20101",
  "net20108",
  "net20109",
  "net20111",
  "net20142",
  "net20156",
  "net20257",
  "net20263",
  "net20280",
  "net20281",
  "net20291",
  "net20294",
  "net20311",
  "net20312",
  "net20377",
  "net20381",
  "net20400",
  "net20404",
  "net20651",
  "net2073",
  "net208",
  "net20800",
  "net20840",
  "net20844",
  "net21077",
  "net21362",
  "net21364",
  "net21365",
  "net21366",
  "net21369",
  "net21371",
  "net2151",
  "net2159",
  "net226",
  "net2269",
  "net2284",
  "net2285",
  "net2286",
  "net231",
  "net2364",
  "net2369",
  "net2376",
  "net2382",
  "net2383",
  "net2384",
  "net2385",
  "net2430",
  "net2434",
  "net2438",
  "net2441",
  "net2446",
  "net2453",
  "net2466",
  "net2492",
  "net2500",
  "net2599",
  "net2600",
  "net2603",
  "net2612",
  "net2629",
  "net264",
  "net2641",
  "net2656",
  "net2657",
  "net2662",
  "net2665",
  "net2666",
  "net2667",
  "net2670",
  "net2671",
  "net2684",
  "net269",
  "net2690",
  "net275",
  "net2808",
  "net2822",
  "net2824",
  "net2852",
  "net2853",
  "net2859",
  "net2898",
  "net2906",
  "net2948",
  "net2951",
  "net2975",
  "net3026",
  "net3047",
  "net3058",
  "net3076",
  "net3087",
  "net3094",
  "net3137",
  "net3140",
  "net3146",
  "net3155",
  "net3171",
  "net3238",
  "net3241",
  "net3250",
  "net3252",
  "net3270",
  "net3286",
  "net3288",
  "net3521",
  "net3526",
  "net3555",
  "net3593",
  "net3602",
  "net3615",
  "net3637",
  "net3650",
  "net3674",
  "net3697",
  "net3702",
  "net3718",
  "net3723",
  "net3731",
  "net3745",
  "net3774",
  "net3781",
  "net3812",
  "net3814",
  "net384",
  "net385",
  "net3859",
  "net386",
  "net3867",
  "net387",
  "net3877",
  "net388",
  "net3884",
  "net389",
  "net3898",
  "net390",
  "net3909",
  "net3910",
  "net395",
  "net4008",
  "net4009",
  "net4010",
  "net4012",
  "net4022",
  "net4024",
  "net406",
  "net4078",
  "net4079",
  "net4082",
  "net409",
  "net4094",
  "net410",
  "net4101",
  "net411",
  "net4114",
  "net4115",
  "net4116",
  "net412",
  "net4122",
  "net4124",
  "net4126",
  "net4127",
  "net413",
  "net4131",
  "net4134",
  "net414",
  "net4140",
  "net4144",
  "net415",
  "net4154",
  "net4155",
  "net4159",
  "net4167",
  "net4170",
  "net4191",
  "net4200",
  "net4201",
  "net4233",
  "net4257",
  "net4259",
  "net4299",
  "net4304",
  "net4306",
  "net4502",
  "net4517",
  "net4520",
  "net4529",
  "net4544",
  "net4551",
  "net4553",
  "net4564",
  "net4573",
  "net4574",
  "net4576",
  "net4578",
  "net4580",
  "net4640",
  "net4653",
  "net4662",
  "net4694",
  "net4710",
  "net4711",
  "net4714",
  "net4726",
  "net473",
  "net4732",
  "net4737",
  "net4771",
  "net4793",
  "net4798",
  "net4815",
  "net4817",
  "net4833",
  "net4845",
  "net4862",
  "net4863",
  "net4865",
  "net4867",
  "net4869",
  "net4874",
  "net4944",
  "net4966",
  "net5066",
  "net5076",
  "net5103",
  "net5118",
  "net5120",
  "net5128",
  "net5262",
  "net5270",
  "net5271",
  "net5279",
  "net5283",
  "net5307",
  "net5309",
  "net5332",
  "net5336",
  "net5349",
  "net5359",
  "net5373",
  "net538",
  "net5383",
  "net5388",
  "net5394",
  "net5395",
  "net5396",
  "net5400",
  "net5415",
  "net5419",
  "net5444",
  "net545",
  "net5455",
  "net5460",
  "net5464",
  "net5474",
  "net5479",
  "net5515",
  "net5520",
  "net553",
  "net5534",
  "net5587",
  "net5602",
  "net5630",
  "net5692",
  "net572",
  "net5726",
  "net5735",
  "net5795",
  "net5824",
  "net5872",
  "net5890",
  "net5896",
  "net5903",
  "net5905",
  "net5918",
  "net5924",
  "net5946",
  "net5959",
  "net599",
  "net6003",
  "net6014",
  "net6018",
  "net6019",
  "net6059",
  "net6060",
  "net6064",
  "net6088",
  "net6091",
  "net6109",
  "net6113",
  "net6118",
  "net618",
  "net6182",
  "net6183",
  "net6187",
  "net6236",
  "net6248",
  "net6283",
  "net6309",
  "net6321",
  "net6324",
  "net6330",
  "net6332",
  "net6362",
  "net6390",
  "net6423",
  "net6435",
  "net6478",
  "net6490",
  "net6493",
  "net6500",
  "net6506",
  "net651",
  "net6544",
  "net6561",
  "net663",
  "net6635",
  "net6641",
  "net6646",
  "net6657",
  "net6754",
  "net6771",
  "net6775",
  "net6789",
  "net6790",
  "net6791",
  "net6805",
  "net6809",
  "net6812",
  "net6814",
  "net6823",
  "net6826",
  "net6831",
  "net684",
  "net6853",
  "net6856",
  "net6871",
  "net6891",
  "net6896",
  "net6898",
  "net6899",
  "net6902",
  "net6906",
  "net6921",
  "net6922",
  "net6946",
  "net7065",
  "net7070",
  "net7081",
  "net7097",
  "net7104",
  "net7123",
  "net7124",
  "net7127",
  "net7146",
  "net7172",
  "net7194",
  "net7218",
  "net723",
  "net7244",
  "net7255",
  "net7267",
  "net7269",
  "net7277",
  "net7315",
  "net7366",
  "net7409",
  "net741",
  "net742",
  "net7425",
  "net7426",
  "net749",
  "net7545",
  "net7555",
  "net7556",
  "net7577",
  "net7586",
  "net7599",
  "net7629",
  "net765",
  "net7698",
  "net770",
  "net7745",
  "net7754",
  "net7803",
  "net7804",
  "net7813",
  "net7821",
  "net7837",
  "net7853",
  "net7870",
  "net7872",
  "net7878",
  "net7895",
  "net7901",
  "net799",
  "net8017",
  "net8019",
  "net8045",
  "net8055",
  "net8098",
  "net8101",
  "net8102",
  "net8110",
  "net8133",
  "net8142",
  "net815",
  "net816",
  "net8162",
  "net8174",
  "net8198",
  "net8202",
  "net8210",
  "net8214",
  "net8216",
  "net8269",
  "net827",
  "net8271",
  "net8275",
  "net8279",
  "net8283",
  "net8284",
  "net8288",
  "net8291",
  "net8304",
  "net831",
  "net8328",
  "net8329",
  "net8331",
  "net836",
  "net8366",
  "net8371",
  "net8376",
  "net8383",
  "net8389",
  "net8392",
  "net8394",
  "net8397",
  "net8400",
  "net8403",
  "net8404",
  "net8406",
  "net8409",
  "net841",
  "net8411",
  "net8421",
  "net8422",
  "net8429",
  "net8441",
  "net8444",
  "net8449",
  "net846",
  "net8472",
  "net8479",
  "net8481",
  "net8482",
  "net8485",
  "net8494",
  "net8495",
  "net8503",
  "net8531",
  "net8542",
  "net8565",
  "net8586",
  "net8588",
  "net8589",
  "net8592",
  "net8596",
  "net8638",
  "net8639",
  "net8646",
  "net8648",
  "net8655",
  "net8672",
  "net8723",
  "net8743",
  "net8745",
  "net8752",
  "net876",
  "net877",
  "net8775",
  "net8776",
  "net879",
  "net8797",
  "net8806",
  "net8809",
  "net881",
  "net8812",
  "net8834",
  "net884",
  "net8842",
  "net8852",
  "net8853",
  "net8854",
  "net8855",
  "net8856",
  "net8858",
  "net8859",
  "net8860",
  "net8862",
  "net8865",
  "net8868",
  "net8872",
  "net888",
  "net8881",
  "net8944",
  "net8955",
  "net9087",
  "net910",
  "net913",
  "net9142",
  "net916",
  "net9186",
  "net921",
  "net9255",
  "net9273",
  "net934",
  "net935",
  "net937",
  "net939",
  "net9392",
  "net9425",
  "net9448",
  "net9451",
  "net9481",
  "net951",
  "net9519",
  "net9686",
  "net9724",
  "net977",
  "net9874",
  "net9894",
  "net9917",
  "revb_1864_",
  "revb_1984_",
  "revc_1855_",
  "revc_1857_",
  "revc_1858_",
  "revc_1859_",
  "revc_1860_",
  "revc_1861_",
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
  "revc_1875_",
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
  "revc_1892_",
  "revc_1893_",
  "revc_1894_",
  "revc_1895_",
  "revc_1896_",
  "revc_1897_",
  "revc_1898_",
  "revc_1900_",
  "revc_1901_",
  "revc_1902_",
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
  "revc_1920_",
  "revc_1921_",
  "revc_1922_",
  "revc_1923_",
  "revc_1925_",
  "revc_1927_",
  "revc_1928_",
  "revc_1929_",
  "revc_1930_",
  "revc_1931_",
  "revc_1932_",
  "revc_1933_",
  "revc_1934_",
  "revc_1935_",
  "revc_1936_",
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
  "s_axis_tdata[11]",
  "s_axis_tdata[15]",
  "spare_0_low",
  "spare_100_low",
  "spare_101_clk",
  "spare_101_low",
  "spare_102_low",
  "spare_103_low",
  "spare_104_clk",
  "spare_104_low",
  "spare_105_clk",
  "spare_105_low",
  "spare_106_clk",
  "spare_106_low",
  "spare_107_low",
  "spare_108_clk",
  "spare_108_low",
  "spare_109_clk",
  "spare_109_low",
  "spare_10_low",
  "spare_110_clk",
  "spare_110_low",
  "spare_111_low",
  "spare_112_clk",
  "spare_112_low",
  "spare_113_clk",
  "spare_113_low",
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
  "spare_121_clk",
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
  "spare_127_low",
  "spare_128_clk",
  "spare_128_low",
  "spare_129_low",
  "spare_12_low",
  "spare_130_clk",
  "spare_130_low",
  "spare_131_low",
  "spare_132_clk",
  "spare_132_low",
  "spare_133_clk",
  "spare_133_low",
  "spare_134_clk",
  "spare_134_low",
  "spare_135_clk",
  "spare_135_low",
  "spare_136_clk",
  "spare_136_low",
  "spare_137_clk",
  "spare_137_low",
  "spare_138_clk",
  "spare_138_low",
  "spare_139_clk",
  "spare_139_low",
  "spare_13_low",
  "spare_140_low",
  "spare_141_clk",
  "spare_141_low",
  "spare_142_low",
  "spare_143_clk",
  "spare_143_low",
  "spare_144_clk",
  "spare_144_low",
  "spare_145_clk",
  "spare_145_low",
  "spare_146_clk",
  "spare_146_low",
  "spare_147_clk",
  "spare_147_low",
  "spare_148_low",
  "spare_149_clk",
  "spare_149_low",
  "spare_14_low",
  "spare_150_clk",
  "spare_150_low",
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
  "spare_158_low",
  "spare_159_clk",
  "spare_159_low",
  "spare_15_low",
  "spare_160_clk",
  "spare_160_low",
  "spare_161_clk",
  "spare_161_low",
  "spare_162_clk",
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
  "spare_184_clk",
  "spare_184_low",
  "spare_185_clk",
  "spare_185_low",
  "spare_186_low",
  "spare_187_clk",
  "spare_187_low",
  "spare_188_clk",
  "spare_188_low",
  "spare_189_low",
  "spare_18_low",
  "spare_190_clk",
  "spare_190_low",
  "spare_191_clk",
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
  "spare_200_clk",
  "spare_200_low",
  "spare_201_clk",
  "spare_201_low",
  "spare_202_clk",
  "spare_202_low",
  "spare_203_clk",
  "spare_203_low",
  "spare_204_low",
  "spare_205_clk",
  "spare_205_low",
  "spare_206_clk",
  "spare_206_low",
  "spare_207_clk",
  "spare_207_low",
  "spare_208_clk",
  "spare_208_low",
  "spare_209_clk",
  "spare_209_low",
  "spare_20_low",
  "spare_210_low",
  "spare_211_clk",
  "spare_211_low",
  "spare_212_clk",
  "spare_212_low",
  "spare_213_clk",
  "spare_213_low",
  "spare_214_clk",
  "spare_214_low",
  "spare_215_clk",
  "spare_215_low",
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
  "spare_40_clk",
  "spare_40_low",
  "spare_41_clk",
  "spare_41_low",
  "spare_42_low",
  "spare_43_low",
  "spare_44_low",
  "spare_45_clk",
  "spare_45_low",
  "spare_46_low",
  "spare_47_low",
  "spare_48_low",
  "spare_49_clk",
  "spare_49_low",
  "spare_4_low",
  "spare_50_clk",
  "spare_50_low",
  "spare_51_low",
  "spare_52_low",
  "spare_53_clk",
  "spare_53_low",
  "spare_54_clk",
  "spare_54_low",
  "spare_55_low",
  "spare_56_clk",
  "spare_56_low",
  "spare_57_clk",
  "spare_57_low",
  "spare_58_clk",
  "spare_58_low",
  "spare_59_low",
  "spare_5_low",
  "spare_60_low",
  "spare_61_clk",
  "spare_61_low",
  "spare_62_low",
  "spare_63_clk",
  "spare_63_low",
  "spare_64_clk",
  "spare_64_low",
  "spare_65_clk",
  "spare_65_low",
  "spare_66_clk",
  "spare_66_low",
  "spare_67_clk",
  "spare_67_low",
  "spare_68_low",
  "spare_69_low",
  "spare_6_low",
  "spare_70_clk",
  "spare_70_low",
  "spare_71_clk",
  "spare_71_low",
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
  "spare_79_low",
  "spare_7_low",
  "spare_80_clk",
  "spare_80_low",
  "spare_81_clk",
  "spare_81_low",
  "spare_82_clk",
  "spare_82_low",
  "spare_83_clk",
  "spare_83_low",
  "spare_84_low",
  "spare_85_low",
  "spare_86_clk",
  "spare_86_low",
  "spare_87_clk",
  "spare_87_low",
  "spare_88_clk",
  "spare_88_low",
  "spare_89_clk",
  "spare_89_low",
  "spare_8_low",
  "spare_90_clk",
  "spare_90_low",
  "spare_91_low",
  "spare_92_clk",
  "spare_92_low",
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
  "u_cdc._0003_",
  "u_cdc._0005_",
  "u_cdc._0007_",
  "u_cdc._0012_",
  "u_cdc._0016_",
  "u_cdc._0026_",
  "u_cdc._0034_",
  "u_cdc._0037_",
  "u_cdc._0067_",
  "u_cdc._0107_",
  "u_cdc._0115_",
  "u_cdc._0124_",
  "u_cdc._0207_",
  "u_cdc._0219_",
  "u_cdc._0226_",
  "u_cdc._0251_",
  "u_cdc._0275_",
  "u_cdc._0278_",
  "u_cdc.acc_crdata[13]",
  "u_cdc.acc_haddr[3]",
  "u_cdc.acc_haddr[6]",
  "u_cdc.cfg_hold[0]",
  "u_cdc.cfg_hold[19]",
  "u_cdc.cfg_hold[20]",
  "u_cdc.cfg_hold[23]",
  "u_cdc.cfg_hold[40]",
  "u_cdc.cfg_hold[42]",
  "u_cdc.cfg_hold[45]",
  "u_cdc.cfg_hold[52]",
  "u_cdc.cfg_hold[54]",
  "u_cdc.cfg_state[0]",
  "u_cdc.cmd_seen[0]",
  "u_cdc.cmd_seen[1]",
  "u_cdc.g_sync_irq_ack[0].u_sync.stage1",
  "u_cdc.g_sync_irq_ack[1].u_sync.stage1",
  "u_cdc.irq_creq[1]",
  "u_cdc.irq_hack[0]",
  "u_fft._0027_",
  "u_fft._0068_",
  "u_fft._0069_",
  "u_fft._0099_",
  "u_fft._0102_",
  "u_fft._0121_",
  "u_fft._0355_",
  "u_fft._0383_",
  "u_fft._0402_",
  "u_fft._0412_",
  "u_fft._0415_",
  "u_fft._0416_",
  "u_fft._0486_",
  "u_fft._0534_",
  "u_fft._0555_",
  "u_fft._0556_",
  "u_fft._0571_",
  "u_fft._0620_",
  "u_fft._0623_",
  "u_fft._0624_",
  "u_fft._0714_",
  "u_fft._1125_",
  "u_fft._1158_",
  "u_fft.acc_extra[20]",
  "u_fft.acc_extra[22]",
  "u_fft.acc_sum[22]",
  "u_fft.acc_sum[23]",
  "u_fft.sample_odd[28]",
  "u_fft.u_butterfly._00025_",
  "u_fft.u_butterfly._00105_",
  "u_fft.u_butterfly._00108_",
  "u_fft.u_butterfly._00207_",
  "u_fft.u_butterfly._00374_",
  "u_fft.u_butterfly._00783_",
  "u_fft.u_butterfly._01317_",
  "u_fft.u_butterfly._02032_",
  "u_fft.u_butterfly._02039_",
  "u_fft.u_butterfly._02043_",
  "u_fft.u_butterfly._02144_",
  "u_fft.u_butterfly._02145_",
  "u_fft.u_butterfly._02153_",
  "u_fft.u_butterfly._02171_",
  "u_fft.u_butterfly._02186_",
  "u_fft.u_butterfly._02378_",
  "u_fft.u_butterfly._02381_",
  "u_fft.u_butterfly._02610_",
  "u_fft.u_butterfly._02616_",
  "u_fft.u_butterfly._02860_",
  "u_fft.u_butterfly._02873_",
  "u_fft.u_butterfly._02910_",
  "u_fft.u_butterfly._02926_",
  "u_fft.u_butterfly._02980_",
  "u_fft.u_butterfly._02990_",
  "u_fft.u_butterfly._03562_",
  "u_fft.u_butterfly._03755_",
  "u_fft.u_butterfly._03820_",
  "u_fft.u_butterfly._03829_",
  "u_fft.u_butterfly._03831_",
  "u_fft.u_butterfly._03832_",
  "u_fft.u_butterfly._03836_",
  "u_fft.u_butterfly._03955_",
  "u_fft.u_butterfly._04848_",
  "u_fft.u_butterfly._05022_",
  "u_fft.u_butterfly._05080_",
  "u_fft.u_butterfly._05089_",
  "u_fft.u_butterfly._05095_",
  "u_fft.u_butterfly._05096_",
  "u_fft.u_butterfly._05101_",
  "u_fft.u_butterfly._05104_",
  "u_fft.u_butterfly._05164_",
  "u_fft.u_butterfly._05166_",
  "u_fft.u_butterfly._05360_",
  "u_fft.u_butterfly._05375_",
  "u_fft.u_butterfly.op_w_im[15]",
  "u_fft.u_butterfly.op_w_re[9]",
  "u_fft.u_butterfly.op_x_im[2]",
  "u_fft.u_butterfly.op_y_im[15]",
  "u_fft.u_butterfly.op_y_re[1]",
  "u_fft.u_butterfly.part_re_x_high[13]",
  "u_fft.u_butterfly.part_re_x_high[6]",
  "u_fft.u_butterfly.part_re_x_high[8]",
  "u_fft.u_butterfly.part_re_x_middle[20]",
  "u_fft.u_butterfly.part_re_x_middle[22]",
  "u_fft.u_butterfly.part_re_y_high[1]",
  "u_fft.u_butterfly.part_re_y_high[6]",
  "u_fft.u_butterfly.product_im_y[22]",
  "u_fft.u_butterfly.product_im_y[28]",
  "u_fft.u_butterfly.product_im_y[29]",
  "u_fft.u_butterfly.product_re_x[27]",
  "u_fft.u_butterfly.product_re_y[10]",
  "u_fft.u_butterfly.sum_im[28]",
  "u_fft.u_code._021_",
  "u_fft.u_code._069_",
  "u_fft.u_code._095_",
  "u_fft.u_code._142_",
  "u_fft.u_code._222_",
  "u_fft.u_code.state_a[2]",
  "u_fft.u_code.state_a[3]",
  "u_fft.u_control._0033_",
  "u_fft.u_control._0050_",
  "u_fft.u_control.count[4]",
  "u_fft.u_control.pipe[1][37]",
  "u_fft.u_spec1._067_",
  "u_fft.u_twiddle._0005_",
  "u_fft.u_twiddle._0025_",
  "u_fft.u_twiddle._0037_",
  "u_fft.u_twiddle._0040_",
  "u_fft.u_twiddle._0095_",
  "u_fft.u_twiddle._0105_",
  "u_fft.u_twiddle._0138_",
  "u_fft.u_twiddle._0145_",
  "u_fft.u_twiddle._0150_",
  "u_fft.u_twiddle._0156_",
  "u_fft.u_twiddle._0192_",
  "u_fft.u_twiddle._0243_",
  "u_fft.u_twiddle._0308_",
  "u_fft.u_twiddle._0417_",
  "u_fft.u_twiddle.fold_index[4]",
  "u_fft.u_twiddle.fold_index[5]",
  "u_fft.u_work1._067_",
  "u_frame._0013_",
  "u_frame._0025_",
  "u_frame._0026_",
  "u_frame._0131_",
  "u_frame._0204_",
  "u_frame._0213_",
  "u_frame._0268_",
  "u_frame._0273_",
  "u_frame._0281_",
  "u_frame._0292_",
  "u_frame._0319_",
  "u_frame._0326_",
  "u_frame._0340_",
  "u_frame._0347_",
  "u_frame._0356_",
  "u_frame._0368_",
  "u_frame.g_bank[0].u_bank.write_mask[1]",
  "u_frame.g_bank[1].u_bank._006_",
  "u_frame.g_bank[1].u_bank._007_",
  "u_frame.g_bank[1].u_bank._025_",
  "u_frame.g_bank[1].u_bank._069_",
  "u_frame.g_bank[1].u_bank._092_",
  "u_frame.g_bank[1].u_bank._101_",
  "u_frame.g_bank[2].u_bank.u_sram._075_",
  "u_frame.g_bank[3].u_bank._005_",
  "u_frame.g_bank[3].u_bank._024_",
  "u_frame.g_bank[3].u_bank._026_",
  "u_frame.g_bank[3].u_bank._101_",
  "u_frame.g_bank[3].u_bank._105_",
  "u_frame.g_bank[3].u_bank._107_",
  "u_frame.g_bank[3].u_bank._119_",
  "u_frame.g_bank[3].u_bank.write_addr[6]",
  "u_frame.g_bank[4].u_bank._099_",
  "u_frame.g_bank[4].u_bank._123_",
  "u_frame.g_bank[4].u_bank.u_sram._067_",
  "u_frame.g_bank[5].u_bank._016_",
  "u_frame.g_bank[5].u_bank._035_",
  "u_frame.g_bank[5].u_bank._036_",
  "u_frame.g_bank[5].u_bank._038_",
  "u_frame.g_bank[5].u_bank._061_",
  "u_frame.g_bank[5].u_bank._068_",
  "u_frame.g_bank[5].u_bank._069_",
  "u_frame.g_bank[5].u_bank.write_addr[3]",
  "u_frame.g_bank[6].u_bank._031_",
  "u_frame.g_bank[6].u_bank._124_",
  "u_frame.g_bank[6].u_bank.u_sram._080_",
  "u_frame.g_bank[7].u_bank._050_",
  "u_frame.g_bank[7].u_bank._056_",
  "u_frame.g_bank[7].u_bank._060_",
  "u_frame.g_bank[7].u_bank._078_",
  "u_frame.g_lane[0].u_addr._047_",
  "u_frame.g_lane[1].u_addr._089_",
  "u_frame.g_lane[1].u_addr._134_",
  "u_frame.g_lane[1].u_rxbar._002_",
  "u_frame.g_lane[1].u_rxbar._020_",
  "u_frame.g_lane[2].u_addr.issue_count[0]",
  "u_frame.g_lane[2].u_addr.issue_count[12]",
  "u_frame.g_lane[2].u_addr.issue_count[1]",
  "u_frame.g_lane[2].u_addr.issue_count[2]",
  "u_ingest.beat_data[4]",
  "u_ingest.beat_sample[3]",
  "u_ingest.beat_sample[6]",
  "u_ingest.beat_sample[9]",
  "u_ingest.first_half[13]",
  "u_ingest.sample[12]",
  "u_out._051_",
  "u_out._055_",
  "u_out._057_",
  "u_out.u_report_fifo._0071_",
  "u_out.u_report_fifo._0085_",
  "u_out.u_report_fifo._0086_",
  "u_out.u_report_fifo._0096_",
  "u_out.u_report_fifo._0098_",
  "u_out.u_report_fifo._0162_",
  "u_out.u_report_fifo._0174_",
  "u_out.u_report_fifo._0289_",
  "u_out.u_report_fifo._0314_",
  "u_out.u_report_fifo._0347_",
  "u_out.u_report_fifo.net21158",
  "u_out.u_report_fifo.store[0][22]",
  "u_out.u_report_fifo.store[0][50]",
  "u_out.u_report_fifo.store[2][24]",
  "u_out.u_report_fifo.store[5][39]",
  "u_out.u_report_fifo.store[5][59]",
  "u_out.u_report_fifo.store[6][10]",
  "u_out.u_symbol_fifo._0126_",
  "u_out.u_symbol_fifo._0140_",
  "u_out.u_symbol_fifo._0494_",
  "u_out.u_symbol_fifo._0496_",
  "u_out.u_symbol_fifo._0554_",
  "u_out.u_symbol_fifo._0556_",
  "u_out.u_symbol_fifo._0562_",
  "u_out.u_symbol_fifo._0640_",
  "u_out.u_symbol_fifo._0654_",
  "u_out.u_symbol_fifo._0659_",
  "u_out.u_symbol_fifo._0738_",
  "u_out.u_symbol_fifo.store[1][39]",
  "u_out.u_symbol_fifo.store[3][39]",
  "u_out.u_symbol_fifo.store[5][8]",
  "u_out.u_symbol_fifo.store[6][8]",
  "u_out.u_symbol_fifo.store[8][5]",
  "u_out.u_symbol_fifo.store[8][7]",
  "u_out.u_symbol_fifo.store[9][22]",
  "u_out.u_symbol_fifo.tail[0]",
  "u_out.u_symbol_fifo.tail[3]",
  "u_peak._0098_",
  "u_peak._0100_",
  "u_peak._0101_",
  "u_peak._0120_",
  "u_peak._0122_",
  "u_peak._0124_",
  "u_peak._0125_",
  "u_peak._0210_",
  "u_peak._0278_",
  "u_peak._0300_",
  "u_peak._0427_",
  "u_peak._0575_",
  "u_peak._0578_",
  "u_peak._0594_",
  "u_peak._0598_",
  "u_peak._0709_",
  "u_peak._0725_",
  "u_peak._0740_",
  "u_peak._0743_",
  "u_peak._0746_",
  "u_peak._0747_",
  "u_peak._0748_",
  "u_peak._0749_",
  "u_peak._0816_",
  "u_peak._0818_",
  "u_peak._0819_",
  "u_peak._0831_",
  "u_peak._1135_",
  "u_peak._1172_",
  "u_peak._1175_",
  "u_peak._1406_",
  "u_peak._1407_",
  "u_peak._1409_",
  "u_peak._1536_",
  "u_peak._1537_",
  "u_peak._1538_",
  "u_peak._1544_",
  "u_peak._1680_",
  "u_peak._1835_",
  "u_peak._1900_",
  "u_peak._1940_",
  "u_peak._2033_",
  "u_peak.bin[6]",
  "u_peak.level[10]",
  "u_peak.level[12]",
  "u_peak.level[15]",
  "u_peak.level[16]",
  "u_peak.level[3]",
  "u_peak.level[5]",
  "u_peak.level[9]",
  "u_peak.peak_amp[11]",
  "u_peak.peak_amp[12]",
  "u_peak.peak_amp[4]",
  "u_peak.peak_amp[7]",
  "u_peak.product[10]",
  "u_peak.product[11]",
  "u_peak.product[12]",
  "u_peak.product[14]",
  "u_peak.product[17]",
  "u_peak.product[20]",
  "u_peak.report_amp[11]",
  "u_peak.report_amp[15]",
  "u_peak.sum_top[1]",
  "u_peak.sum_valid2",
  "u_peak.value_next[1]",
  "u_peak.value_next[2]",
  "u_peak.value_next[3]",
  "u_peak.value_peak[0]",
  "u_peak.value_peak[1]",
  "u_peak.value_prev[26]",
  "u_regs._005_",
  "u_regs._011_",
  "u_regs._012_",
  "u_regs._016_",
  "u_regs._017_",
  "u_regs._025_",
  "u_regs._029_",
  "u_regs._032_",
  "u_regs._077_",
  "u_regs._078_",
  "u_regs._133_",
  "u_regs._139_",
  "u_regs._142_",
  "u_regs._143_",
  "u_regs._144_",
  "u_regs._155_",
  "u_regs.cmd_count[0]",
  "u_regs.cmd_count[1]",
  "u_regs.cmd_queue[0][2]",
  "u_regs.u_ahb.revb_007_",
  "u_regs.u_ahb.revb_043_",
  "u_regs.u_ahb.revb_044_",
  "u_regs.u_ahb.revb_055_",
  "u_regs.u_ahb.revb_056_",
  "u_regs.u_ahb.revb_057_",
  "u_sched._0072_",
  "u_sched._0233_",
  "u_sched._0235_",
  "u_sched._0243_",
  "u_sched._0244_",
  "u_sched._0275_",
  "u_sched._0277_",
  "u_sched._0278_",
  "u_sched._0335_",
  "u_sched._0336_",
  "u_sched._0486_",
  "u_sched._0587_",
  "u_sched._0717_",
  "u_sched._0770_",
  "u_sched._0935_",
  "u_sched._1006_",
  "u_sched._1160_",
  "u_sched._1370_",
  "u_sched._1393_",
  "u_sched._1394_",
  "u_sched._1395_",
  "u_sched._1435_",
  "u_sched._1436_",
  "u_sched._1449_",
  "u_sched._1504_",
  "u_sched._1505_",
  "u_sched._1523_",
  "u_sched.cancel_user[1][4]",
  "u_sched.distance[1][3]",
  "u_sched.distance[1][4]",
  "u_sched.distance[1][8]",
  "u_sched.distance[2][4]",
  "u_sched.net19486",
  "u_sched.next_freq[0][4]",
  "u_sched.next_freq[0][6]",
  "u_sched.next_freq[2][22]",
  "u_sched.next_offset[2][10]",
  "u_sched.next_offset[2][2]",
  "u_sched.next_offset[2][3]",
  "u_sched.next_offset[2][7]",
  "u_sched.next_user[2][5]",
  "u_sched.plan_user[4]",
  "u_sched.result_amp[0][12]",
  "u_sched.result_amp[0][1]",
  "u_sched.result_freq[0][14]",
  "u_seq._0016_",
  "u_seq._0020_",
  "u_seq._0064_",
  "u_seq._0065_",
  "u_seq._0077_",
  "u_seq._0238_",
  "u_seq._0326_",
  "u_seq._0329_",
  "u_seq._0330_",
  "u_seq._0333_",
  "u_users._0035_",
  "u_users._0040_",
  "u_users._0072_",
  "u_users._0074_",
  "u_users._0164_",
  "u_users._0174_",
  "u_users._0267_",
  "u_users._0268_",
  "u_users._0338_",
  "u_users._0391_",
  "u_users._0392_",
  "u_users._0464_",
  "u_users._0470_",
  "u_users._0508_",
  "u_users._0629_",
  "u_users._0662_",
  "u_users.port_wr_data[1]",
  "u_users.port_wr_data[7]",
]
reason = "revision C on revision B of the 115 MHz top: the revision field's patch (its cells and the cells that it removed), the spare groups, whose flip-flops join leaf nets of the clock trees, and every net routed again (the patch's, tie nets, those leaf nets, and held nets whose wires shut in a new cell's pins)"
