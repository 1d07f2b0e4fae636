# Frozen table of a revision D configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revd-frozen); make revd-frozen-check compares it with a new one.
[frozen]
start = "build/flow_top/final_revb/markab_desp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "_2256_",
  "_2260_",
  "clkbuf_13_29__f_core_clk",
  "clkbuf_leaf_198_core_clk",
  "clkbuf_leaf_199_core_clk",
  "hold20728",
  "ingest_beat$_SDFF_PP0_",
  "load_slew11525",
  "load_slew12844",
  "rebuffer17267",
  "rebuffer17268",
  "rebuffer2069",
  "rebuffer2094",
  "rebuffer3522",
  "rebuffer3523",
  "rebuffer3524",
  "rebuffer6980",
  "u_cdc._0408_",
  "u_cdc.cfg_lock_thr[7]$_SDFFE_PP0P_",
  "u_cdc.cfg_lock_thr[7]$_SDFFE_PP1P_",
  "u_ingest._138_",
  "u_seq._0367_",
  "u_seq._0377_",
  "u_seq._0422_",
  "u_seq._0423_",
  "u_seq._0436_",
  "u_seq._0437_",
  "u_seq._0580_",
  "u_seq._0581_",
  "u_seq._0582_",
  "u_seq._0583_",
  "u_seq._0585_",
  "u_seq._0586_",
  "u_seq._0587_",
  "u_seq._0588_",
  "u_seq._0589_",
  "u_seq._0590_",
  "u_seq._0591_",
  "u_seq._0592_",
  "u_seq._0593_",
  "u_seq._0594_",
  "u_seq._0595_",
  "u_seq._0596_",
  "u_seq._0597_",
  "u_seq._0598_",
  "u_seq._0599_",
  "u_seq._0600_",
  "u_seq._0601_",
  "u_seq._0602_",
  "u_seq._0603_",
  "u_seq._0604_",
  "u_seq._0605_",
  "u_seq._0606_",
  "u_seq._0607_",
  "u_seq._0638_",
  "u_seq._0640_",
  "u_seq._0642_",
  "u_seq._0643_",
  "u_seq._0644_",
  "u_seq._0645_",
  "u_seq._0646_",
  "u_seq._0647_",
  "u_seq._0648_",
  "u_seq._0649_",
  "u_seq._0650_",
  "u_seq._0651_",
  "u_seq._0671_",
  "u_seq._0672_",
  "u_seq._0673_",
  "u_seq._0674_",
  "u_seq._0675_",
  "u_seq._0681_",
  "u_seq._0682_",
  "u_seq._0683_",
  "u_seq._0684_",
  "u_seq._0685_",
  "u_seq._0686_",
  "u_seq._0703_",
  "u_seq.clear_held$_SDFFE_PP0P_",
  "u_seq.hold20550",
  "u_seq.hold20676",
  "u_seq.hold20678",
  "u_seq.load_slew12767",
  "u_seq.load_slew13054",
  "u_seq.load_slew9857",
  "u_seq.running$_SDFFE_PP0P_",
  "u_seq.running$_SDFF_PP0_",
  "u_seq.started$_SDFFE_PP0P_",
  "u_seq.state[3]$_SDFFE_PP0P__104",
  "_0103_",
  "_0173_",
  "_0238_",
  "_0239_",
  "_0268_",
  "_0269_",
  "_0270_",
  "_0271_",
  "_0312_",
  "_0313_",
  "_0314_",
  "_0315_",
  "_0316_",
  "_0317_",
  "_0318_",
  "_0319_",
  "_0322_",
  "_0359_",
  "_0465_",
  "_0590_",
  "_0743_",
  "_0789_",
  "_0790_",
  "_0815_",
  "_0820_",
  "_1119_",
  "_1316_",
  "_1317_",
  "_1318_",
  "_1319_",
  "_1330_",
  "_1338_",
  "_1339_",
  "_1343_",
  "_1347_",
  "_1348_",
  "_1358_",
  "_1359_",
  "_1363_",
  "_1365_",
  "_1384_",
  "_1390_",
  "_1396_",
  "_1397_",
  "_1405_",
  "_1410_",
  "_1433_",
  "_1438_",
  "_1439_",
  "_1457_",
  "_1458_",
  "_1459_",
  "_1460_",
  "_1470_",
  "_1473_",
  "_1477_",
  "_1478_",
  "_1479_",
  "_1480_",
  "_1481_",
  "_1492_",
  "_1493_",
  "_1500_",
  "_1503_",
  "_1505_",
  "_1508_",
  "_1534_",
  "_1535_",
  "_1882_",
  "_1934_",
  "_1935_",
  "_1941_",
  "_1942_",
  "_1944_",
  "_1945_",
  "_1946_",
  "_1947_",
  "_1953_",
  "_1955_",
  "_1956_",
  "_1964_",
  "_1978_",
  "_1979_",
  "_1980_",
  "_1981_",
  "_1982_",
  "_1983_",
  "_1984_",
  "_1985_",
  "_1986_",
  "_1991_",
  "_1992_",
  "_1994_",
  "_2005_",
  "_2012_",
  "_2014_",
  "_2015_",
  "_2020_",
  "_2021_",
  "_2027_",
  "_2036_",
  "_2040_",
  "antnet20987",
  "clkbuf_13_29__f_core_clk_eco_net",
  "clkbuf_leaf_232_core_clk_eco_net",
  "clknet_0_hclk",
  "clknet_12_18_0_core_clk",
  "clknet_13_29__f_core_clk",
  "clknet_8_12_0_core_clk",
  "clknet_leaf_138__1853_",
  "clknet_leaf_196_core_clk",
  "clknet_leaf_198_core_clk",
  "clknet_leaf_199_core_clk",
  "clknet_leaf_1__1852_",
  "clknet_leaf_212_core_clk",
  "clknet_leaf_214_core_clk",
  "clknet_leaf_21__1852_",
  "clknet_leaf_251_core_clk",
  "clknet_leaf_252_core_clk",
  "clknet_leaf_255_core_clk",
  "clknet_leaf_265_core_clk",
  "clknet_leaf_2__1852_",
  "clknet_leaf_3__1854_",
  "clknet_leaf_45__1853_",
  "clknet_leaf_6_hclk",
  "clknet_leaf_85_core_clk",
  "ingest_beat",
  "macro_output_29_net",
  "macro_output_30_net",
  "macro_output_38_net",
  "macro_output_41_net",
  "net1",
  "net10",
  "net10098",
  "net102",
  "net10214",
  "net10244",
  "net10248",
  "net10251",
  "net103",
  "net1032",
  "net104",
  "net1042",
  "net1049",
  "net105",
  "net10581",
  "net10660",
  "net10661",
  "net10670",
  "net10681",
  "net107",
  "net10777",
  "net108",
  "net10877",
  "net10887",
  "net10895",
  "net109",
  "net10902",
  "net11",
  "net110",
  "net11042",
  "net1111",
  "net11145",
  "net11174",
  "net11184",
  "net11188",
  "net11201",
  "net11202",
  "net11217",
  "net11246",
  "net113",
  "net11324",
  "net1135",
  "net11355",
  "net11399",
  "net114",
  "net1140",
  "net115",
  "net11501",
  "net11502",
  "net11509",
  "net11544",
  "net11545",
  "net116",
  "net1169",
  "net117",
  "net11880",
  "net1191",
  "net11932",
  "net1197",
  "net11979",
  "net12",
  "net12107",
  "net12138",
  "net12144",
  "net12146",
  "net12159",
  "net12160",
  "net1220",
  "net12244",
  "net1227",
  "net1229",
  "net12311",
  "net12320",
  "net12398",
  "net124",
  "net12488",
  "net12613",
  "net12634",
  "net12712",
  "net12733",
  "net12751",
  "net12773",
  "net12774",
  "net12828",
  "net12870",
  "net1288",
  "net12895",
  "net12913",
  "net1292",
  "net13",
  "net130",
  "net13038",
  "net13049",
  "net13053",
  "net1307",
  "net1325",
  "net13271",
  "net13289",
  "net13336",
  "net13356",
  "net1339",
  "net1346",
  "net1364",
  "net13821",
  "net13844",
  "net13861",
  "net13865",
  "net14069",
  "net14099",
  "net14256",
  "net14258",
  "net14262",
  "net14268",
  "net14279",
  "net14281",
  "net14282",
  "net14288",
  "net14290",
  "net14296",
  "net14300",
  "net14303",
  "net14312",
  "net14323",
  "net14516",
  "net14744",
  "net14770",
  "net14771",
  "net14804",
  "net14844",
  "net14856",
  "net14869",
  "net14873",
  "net14897",
  "net14899",
  "net14905",
  "net14913",
  "net14914",
  "net14937",
  "net14938",
  "net14986",
  "net15002",
  "net15011",
  "net15078",
  "net15149",
  "net15187",
  "net15188",
  "net15280",
  "net15406",
  "net15421",
  "net15436",
  "net15614",
  "net15644",
  "net15760",
  "net15761",
  "net15762",
  "net15797",
  "net15833",
  "net15922",
  "net15954",
  "net15975",
  "net15979",
  "net16",
  "net16028",
  "net16037",
  "net16072",
  "net16074",
  "net16130",
  "net16153",
  "net16168",
  "net1619",
  "net16227",
  "net16232",
  "net16234",
  "net16252",
  "net16276",
  "net16292",
  "net16372",
  "net16375",
  "net16406",
  "net16811",
  "net16813",
  "net16854",
  "net16855",
  "net16901",
  "net16975",
  "net17",
  "net17033",
  "net17099",
  "net17106",
  "net17576",
  "net17585",
  "net17629",
  "net17701",
  "net17828",
  "net17848",
  "net17948",
  "net17956",
  "net17960",
  "net18015",
  "net1805",
  "net18062",
  "net18086",
  "net1810",
  "net18143",
  "net18152",
  "net18159",
  "net18174",
  "net18177",
  "net18199",
  "net18433",
  "net18446",
  "net18447",
  "net18449",
  "net18453",
  "net18592",
  "net18885",
  "net18947",
  "net18958",
  "net19",
  "net19007",
  "net19035",
  "net191",
  "net19151",
  "net19172",
  "net19847",
  "net2",
  "net20",
  "net2006",
  "net20142",
  "net20349",
  "net20361",
  "net2051",
  "net2053",
  "net2062",
  "net2063",
  "net2072",
  "net2078",
  "net2079",
  "net2080",
  "net21",
  "net2122",
  "net22",
  "net23",
  "net2532",
  "net2538",
  "net2578",
  "net2581",
  "net26",
  "net2679",
  "net2697",
  "net27",
  "net2727",
  "net2755",
  "net2784",
  "net2793",
  "net2834",
  "net2839",
  "net2841",
  "net2843",
  "net2847",
  "net2848",
  "net289",
  "net290",
  "net2952",
  "net2954",
  "net2957",
  "net2958",
  "net2959",
  "net2960",
  "net2966",
  "net2968",
  "net2995",
  "net3",
  "net3001",
  "net3050",
  "net3087",
  "net3093",
  "net3098",
  "net3105",
  "net3106",
  "net3110",
  "net3120",
  "net3132",
  "net32",
  "net3256",
  "net33",
  "net3350",
  "net34",
  "net35",
  "net3506",
  "net3507",
  "net3508",
  "net3511",
  "net3528",
  "net36",
  "net3683",
  "net37",
  "net38",
  "net3808",
  "net3896",
  "net39",
  "net3925",
  "net3936",
  "net3973",
  "net4",
  "net40",
  "net42",
  "net4217",
  "net4224",
  "net43",
  "net44",
  "net4423",
  "net4448",
  "net45",
  "net4544",
  "net4555",
  "net4562",
  "net4568",
  "net457",
  "net4571",
  "net4572",
  "net46",
  "net47",
  "net48",
  "net4856",
  "net4857",
  "net49",
  "net4901",
  "net4923",
  "net4925",
  "net4926",
  "net4996",
  "net5",
  "net50",
  "net5015",
  "net5026",
  "net5027",
  "net5047",
  "net5058",
  "net5060",
  "net5061",
  "net5062",
  "net5073",
  "net5074",
  "net5093",
  "net51",
  "net5113",
  "net5122",
  "net513",
  "net52",
  "net5242",
  "net5245",
  "net5250",
  "net53",
  "net5409",
  "net5479",
  "net5493",
  "net55",
  "net5674",
  "net57",
  "net58",
  "net59",
  "net6",
  "net60",
  "net6064",
  "net6102",
  "net6149",
  "net6219",
  "net6224",
  "net63",
  "net6381",
  "net6383",
  "net6386",
  "net64",
  "net6402",
  "net6465",
  "net6492",
  "net6494",
  "net6495",
  "net65",
  "net6556",
  "net66",
  "net6658",
  "net6690",
  "net6695",
  "net67",
  "net6703",
  "net6721",
  "net678",
  "net682",
  "net69",
  "net696",
  "net6963",
  "net6964",
  "net6977",
  "net7",
  "net70",
  "net71",
  "net7142",
  "net7148",
  "net7153",
  "net7160",
  "net7194",
  "net72",
  "net7246",
  "net73",
  "net737",
  "net74",
  "net7403",
  "net742",
  "net7421",
  "net7422",
  "net76",
  "net7614",
  "net77",
  "net7788",
  "net78",
  "net7800",
  "net7855",
  "net787",
  "net79",
  "net7906",
  "net7942",
  "net8",
  "net80",
  "net8021",
  "net81",
  "net8132",
  "net8197",
  "net83",
  "net8328",
  "net8330",
  "net8358",
  "net8359",
  "net8360",
  "net8533",
  "net866",
  "net8676",
  "net8716",
  "net875",
  "net8764",
  "net8788",
  "net88",
  "net89",
  "net8920",
  "net8922",
  "net8980",
  "net9",
  "net90",
  "net91",
  "net9183",
  "net9288",
  "net9392",
  "net9507",
  "net9508",
  "net9509",
  "net9510",
  "net9511",
  "net9513",
  "net9543",
  "net9559",
  "net9561",
  "net9672",
  "net9677",
  "net9769",
  "net9785",
  "net9814",
  "net9841",
  "net9909",
  "revd_0268__leaf",
  "revd_0269__leaf",
  "revd_0312__leaf",
  "revd_0313__leaf",
  "revd_0314__leaf",
  "revd_0315__leaf",
  "revd_0316__leaf",
  "revd_0317__leaf",
  "revd_0318__leaf",
  "revd_0319__leaf",
  "revd_0590__leaf",
  "revd_1154__leaf",
  "revd_1162__leaf",
  "revd_1329__leaf",
  "revd_1330__leaf",
  "revd_1471__leaf",
  "revd_1472__leaf",
  "revd_1473__leaf",
  "revd_1503__leaf",
  "revd_1520__leaf",
  "revd_1884__leaf",
  "revd_1946_",
  "revd_1947_",
  "revd_1948_",
  "revd_1949_",
  "revd_1950_",
  "revd_1951_",
  "revd_1952_",
  "revd_1953_",
  "revd_1954_",
  "revd_1956__leaf",
  "revd_1957_",
  "revd_1958_",
  "revd_1960__leaf",
  "revd_1961_",
  "revd_2012_",
  "revd_2045_",
  "revd_2046_",
  "revd_2047_",
  "revd_2048_",
  "revd_2058_",
  "revd_2059_",
  "revd_2060_",
  "revd_2061_",
  "revd_2062_",
  "revd_2063_",
  "revd_2064__leaf",
  "revd_2065_",
  "revd_2066_",
  "revd_2067_",
  "revd_2068_",
  "revd_2069_",
  "revd_2075_",
  "revd_2079_",
  "revd_2088_",
  "revd_sram_net_0",
  "revd_sram_net_1",
  "revd_sram_net_10",
  "revd_sram_net_100",
  "revd_sram_net_101",
  "revd_sram_net_102",
  "revd_sram_net_103",
  "revd_sram_net_104",
  "revd_sram_net_105",
  "revd_sram_net_106",
  "revd_sram_net_107",
  "revd_sram_net_108",
  "revd_sram_net_109",
  "revd_sram_net_11",
  "revd_sram_net_110",
  "revd_sram_net_111",
  "revd_sram_net_112",
  "revd_sram_net_113",
  "revd_sram_net_114",
  "revd_sram_net_115",
  "revd_sram_net_116",
  "revd_sram_net_117",
  "revd_sram_net_118",
  "revd_sram_net_119",
  "revd_sram_net_12",
  "revd_sram_net_120",
  "revd_sram_net_121",
  "revd_sram_net_122",
  "revd_sram_net_123",
  "revd_sram_net_124",
  "revd_sram_net_125",
  "revd_sram_net_126",
  "revd_sram_net_127",
  "revd_sram_net_128",
  "revd_sram_net_129",
  "revd_sram_net_13",
  "revd_sram_net_130",
  "revd_sram_net_131",
  "revd_sram_net_14",
  "revd_sram_net_15",
  "revd_sram_net_16",
  "revd_sram_net_17",
  "revd_sram_net_18",
  "revd_sram_net_19",
  "revd_sram_net_2",
  "revd_sram_net_20",
  "revd_sram_net_21",
  "revd_sram_net_22",
  "revd_sram_net_23",
  "revd_sram_net_24",
  "revd_sram_net_25",
  "revd_sram_net_26",
  "revd_sram_net_27",
  "revd_sram_net_28",
  "revd_sram_net_29",
  "revd_sram_net_3",
  "revd_sram_net_30",
  "revd_sram_net_31",
  "revd_sram_net_32",
  "revd_sram_net_33",
  "revd_sram_net_34",
  "revd_sram_net_35",
  "revd_sram_net_36",
  "revd_sram_net_37",
  "revd_sram_net_38",
  "revd_sram_net_39",
  "revd_sram_net_4",
  "revd_sram_net_40",
  "revd_sram_net_41",
  "revd_sram_net_42",
  "revd_sram_net_43",
  "revd_sram_net_44",
  "revd_sram_net_45",
  "revd_sram_net_46",
  "revd_sram_net_47",
  "revd_sram_net_48",
  "revd_sram_net_49",
  "revd_sram_net_5",
  "revd_sram_net_50",
  "revd_sram_net_51",
  "revd_sram_net_52",
  "revd_sram_net_53",
  "revd_sram_net_54",
  "revd_sram_net_55",
  "revd_sram_net_56",
  "revd_sram_net_57",
  "revd_sram_net_58",
  "revd_sram_net_59",
  "revd_sram_net_6",
  "revd_sram_net_60",
  "revd_sram_net_61",
  "revd_sram_net_62",
  "revd_sram_net_63",
  "revd_sram_net_64",
  "revd_sram_net_65",
  "revd_sram_net_66",
  "revd_sram_net_67",
  "revd_sram_net_68",
  "revd_sram_net_69",
  "revd_sram_net_7",
  "revd_sram_net_70",
  "revd_sram_net_71",
  "revd_sram_net_72",
  "revd_sram_net_73",
  "revd_sram_net_74",
  "revd_sram_net_75",
  "revd_sram_net_76",
  "revd_sram_net_77",
  "revd_sram_net_78",
  "revd_sram_net_79",
  "revd_sram_net_8",
  "revd_sram_net_80",
  "revd_sram_net_81",
  "revd_sram_net_82",
  "revd_sram_net_83",
  "revd_sram_net_84",
  "revd_sram_net_85",
  "revd_sram_net_86",
  "revd_sram_net_87",
  "revd_sram_net_88",
  "revd_sram_net_89",
  "revd_sram_net_9",
  "revd_sram_net_90",
  "revd_sram_net_91",
  "revd_sram_net_92",
  "revd_sram_net_93",
  "revd_sram_net_94",
  "revd_sram_net_95",
  "revd_sram_net_96",
  "revd_sram_net_97",
  "revd_sram_net_98",
  "revd_sram_net_99",
  "revds_axis_tvalid_leaf",
  "u_cdc._0118_",
  "u_cdc._0119_",
  "u_cdc._0143_",
  "u_cdc.cfg_hold[46]",
  "u_cdc.revd_0126__leaf",
  "u_cdc.revd_0148_",
  "u_fft._0341_",
  "u_fft._0432_",
  "u_fft._0433_",
  "u_fft._0458_",
  "u_fft._0460_",
  "u_fft._0461_",
  "u_fft._0463_",
  "u_fft._0825_",
  "u_fft._0862_",
  "u_fft.sample_even[26]",
  "u_fft.u_acc0._071_",
  "u_frame.g_bank[0].u_bank.write_mask[2]",
  "u_frame.g_bank[1].u_bank.write_mask[2]",
  "u_frame.g_bank[1].u_bank.write_mask[3]",
  "u_frame.g_bank[2].u_bank.u_sram._083_",
  "u_frame.g_bank[2].u_bank.write_mask[1]",
  "u_frame.g_bank[2].u_bank.write_mask[2]",
  "u_frame.g_bank[4].u_bank.write_mask[2]",
  "u_frame.g_bank[5].u_bank.u_sram._073_",
  "u_frame.g_bank[6].u_bank.write_mask[2]",
  "u_frame.g_bank[7].u_bank.write_mask[2]",
  "u_frame.g_bank[7].u_bank.write_mask[3]",
  "u_frame.g_lane[0].u_addr.phase[9]",
  "u_ingest._019_",
  "u_ingest._066_",
  "u_ingest.complete",
  "u_ingest.discarding",
  "u_ingest.revd_003_",
  "u_ingest.revd_004_",
  "u_ingest.revd_005_",
  "u_ingest.revd_007_",
  "u_ingest.revd_008_",
  "u_ingest.revd_010_",
  "u_ingest.revd_020_",
  "u_ingest.revd_023_",
  "u_ingest.revd_024_",
  "u_ingest.revd_057_",
  "u_ingest.revd_058_",
  "u_ingest.revd_059_",
  "u_ingest.sample[0]",
  "u_ingest.sample[10]",
  "u_ingest.sample[11]",
  "u_ingest.sample[12]",
  "u_ingest.sample[1]",
  "u_ingest.sample[2]",
  "u_ingest.sample[3]",
  "u_ingest.sample[4]",
  "u_ingest.sample[5]",
  "u_ingest.sample[6]",
  "u_ingest.sample[7]",
  "u_ingest.sample[8]",
  "u_ingest.sample[9]",
  "u_peak._0011_",
  "u_peak._0158_",
  "u_peak._0171_",
  "u_peak._0174_",
  "u_peak._0247_",
  "u_peak._0356_",
  "u_peak._0364_",
  "u_peak._0368_",
  "u_peak._0375_",
  "u_peak._0550_",
  "u_peak._0555_",
  "u_peak._0629_",
  "u_peak._1207_",
  "u_peak._1483_",
  "u_peak._1593_",
  "u_peak._1595_",
  "u_peak._1652_",
  "u_peak._1779_",
  "u_peak._1953_",
  "u_peak._1977_",
  "u_peak.cursor[6]",
  "u_peak.cursor[7]",
  "u_peak.level[13]",
  "u_peak.level[1]",
  "u_peak.lookup_index_1[2]",
  "u_peak.lookup_index_4[2]",
  "u_peak.lookup_index_4[5]",
  "u_peak.match_found",
  "u_peak.match_index[4]",
  "u_peak.match_index[5]",
  "u_peak.product[17]",
  "u_peak.product[4]",
  "u_peak.report_state[3]",
  "u_peak.upper_shifted[3]",
  "u_peak_gate._02_",
  "u_seq._0011_",
  "u_seq._0012_",
  "u_seq._0013_",
  "u_seq._0016_",
  "u_seq._0023_",
  "u_seq._0024_",
  "u_seq._0025_",
  "u_seq._0026_",
  "u_seq._0027_",
  "u_seq._0029_",
  "u_seq._0030_",
  "u_seq._0031_",
  "u_seq._0032_",
  "u_seq._0034_",
  "u_seq._0035_",
  "u_seq._0036_",
  "u_seq._0037_",
  "u_seq._0039_",
  "u_seq._0040_",
  "u_seq._0041_",
  "u_seq._0042_",
  "u_seq._0045_",
  "u_seq._0046_",
  "u_seq._0047_",
  "u_seq._0048_",
  "u_seq._0050_",
  "u_seq._0051_",
  "u_seq._0052_",
  "u_seq._0053_",
  "u_seq._0055_",
  "u_seq._0056_",
  "u_seq._0058_",
  "u_seq._0060_",
  "u_seq._0061_",
  "u_seq._0062_",
  "u_seq._0063_",
  "u_seq._0067_",
  "u_seq._0068_",
  "u_seq._0069_",
  "u_seq._0082_",
  "u_seq._0083_",
  "u_seq._0084_",
  "u_seq._0148_",
  "u_seq._0149_",
  "u_seq._0226_",
  "u_seq._0227_",
  "u_seq._0228_",
  "u_seq._0229_",
  "u_seq._0230_",
  "u_seq._0231_",
  "u_seq._0232_",
  "u_seq._0233_",
  "u_seq._0234_",
  "u_seq._0235_",
  "u_seq._0236_",
  "u_seq._0237_",
  "u_seq._0238_",
  "u_seq._0239_",
  "u_seq._0240_",
  "u_seq._0241_",
  "u_seq._0242_",
  "u_seq._0243_",
  "u_seq._0244_",
  "u_seq._0245_",
  "u_seq._0246_",
  "u_seq._0247_",
  "u_seq._0248_",
  "u_seq._0249_",
  "u_seq._0250_",
  "u_seq._0251_",
  "u_seq._0252_",
  "u_seq._0253_",
  "u_seq._0255_",
  "u_seq._0284_",
  "u_seq._0286_",
  "u_seq._0288_",
  "u_seq._0289_",
  "u_seq._0290_",
  "u_seq._0291_",
  "u_seq._0292_",
  "u_seq._0293_",
  "u_seq._0294_",
  "u_seq._0295_",
  "u_seq._0296_",
  "u_seq._0297_",
  "u_seq._0317_",
  "u_seq._0318_",
  "u_seq._0319_",
  "u_seq._0320_",
  "u_seq._0321_",
  "u_seq._0327_",
  "u_seq._0328_",
  "u_seq._0329_",
  "u_seq._0330_",
  "u_seq._0331_",
  "u_seq._0332_",
  "u_seq._0345_",
  "u_seq._0349_",
  "u_seq._0351_",
  "u_seq._0353_",
  "u_seq.clear_held$_SDFFE_PP0P__q",
  "u_seq.hyp_index[0]",
  "u_seq.hyp_index[1]",
  "u_seq.hyp_index[2]",
  "u_seq.hyp_index[3]",
  "u_seq.hyp_index[4]",
  "u_seq.net19669",
  "u_seq.net19795",
  "u_seq.net19797",
  "u_seq.net88",
  "u_seq.revd_0062_",
  "u_seq.revd_0064_",
  "u_seq.revd_0065_",
  "u_seq.revd_0066_",
  "u_seq.revd_0067_",
  "u_seq.revd_0069_",
  "u_seq.revd_0070_",
  "u_seq.revd_0071_",
  "u_seq.revd_0072_",
  "u_seq.revd_0073_",
  "u_seq.revd_0076_",
  "u_seq.revd_0077_",
  "u_seq.revd_0078_",
  "u_seq.revd_0079_",
  "u_seq.revd_0080_",
  "u_seq.revd_0081_",
  "u_seq.revd_0082_",
  "u_seq.revd_0083_",
  "u_seq.revd_0084_",
  "u_seq.revd_0085_",
  "u_seq.revd_0086_",
  "u_seq.revd_0087_",
  "u_seq.revd_0095_",
  "u_seq.revd_0179_",
  "u_seq.revd_0180_",
  "u_seq.revd_0181_",
  "u_seq.revd_0182_",
  "u_seq.revd_0183_",
  "u_seq.revd_0184_",
  "u_seq.revd_0185_",
  "u_seq.revd_0186_",
  "u_seq.revd_0187_",
  "u_seq.revd_0188_",
  "u_seq.revd_0189_",
  "u_seq.revd_0190_",
  "u_seq.revd_0191_",
  "u_seq.revd_0198_",
  "u_seq.revd_0199_",
  "u_seq.revd_0200_",
  "u_seq.revd_0201_",
  "u_seq.revd_0202_",
  "u_seq.revd_0203_",
  "u_seq.revd_0204_",
  "u_seq.revd_0205_",
  "u_seq.revd_0206_",
  "u_seq.revd_0207_",
  "u_seq.revd_0208_",
  "u_seq.revd_0209_",
  "u_seq.revd_0210_",
  "u_seq.revd_0211_",
  "u_seq.revd_0212_",
  "u_seq.revd_0213_",
  "u_seq.revd_0245_",
  "u_seq.revd_0246_",
  "u_seq.revd_0247__leaf",
  "u_seq.revd_0248__leaf",
  "u_seq.revd_0249__leaf",
  "u_seq.revd_0250__leaf",
  "u_seq.revd_0251_",
  "u_seq.revd_0253__leaf",
  "u_seq.revd_0254__leaf",
  "u_seq.revd_0255__leaf",
  "u_seq.revd_0256_",
  "u_seq.revd_0257__leaf",
  "u_seq.revd_0258__leaf",
  "u_seq.revd_0260__leaf",
  "u_seq.revd_0262__leaf",
  "u_seq.revd_0264__leaf",
  "u_seq.revd_0265__leaf",
  "u_seq.revd_0266_",
  "u_seq.revd_0269__leaf",
  "u_seq.revd_0270__leaf",
  "u_seq.revd_0271__leaf",
  "u_seq.revd_0272_",
  "u_seq.revd_0273__leaf",
  "u_seq.revd_0274__leaf",
  "u_seq.revd_0275__leaf",
  "u_seq.revd_0276__leaf",
  "u_seq.revd_0277_",
  "u_seq.revd_0278__leaf",
  "u_seq.revd_0279__leaf",
  "u_seq.revd_0280__leaf",
  "u_seq.revd_0281__leaf",
  "u_seq.revd_0282_",
  "u_seq.revd_0283__leaf",
  "u_seq.revd_0284__leaf",
  "u_seq.revd_0285__leaf",
  "u_seq.revd_0286__leaf",
  "u_seq.revd_0287_",
  "u_seq.revd_0290_",
  "u_seq.revd_0291_",
  "u_seq.revd_0295_",
  "u_seq.revd_0296_",
  "u_seq.revd_0297_",
  "u_seq.revd_0298_",
  "u_seq.revd_0299_",
  "u_seq.revd_0300_",
  "u_seq.revd_0301_",
  "u_seq.revd_0302_",
  "u_seq.revd_0303_",
  "u_seq.revd_0334_",
  "u_seq.revd_0342_",
  "u_seq.revd_0343_",
  "u_seq.revd_0344_",
  "u_seq.revd_0345_",
  "u_seq.revd_0346_",
  "u_seq.revd_0347_",
  "u_seq.revd_0348_",
  "u_seq.revd_0349_",
  "u_seq.revd_0350_",
  "u_seq.revd_0352_",
  "u_seq.revd_0371_",
  "u_seq.revdclear_held_leaf",
  "u_seq.running",
  "u_seq.started",
  "u_users._0195_",
  "u_users._0199_",
  "u_users._0762_",
  "u_users.port_wr_data[5]",
  "u_users.port_wr_mask[1]",
]
reason = "the stop rule and the lock threshold's reset copy on the 105 MHz revision B top, with the SRAM pins' nets repaired: the cells that its patch removed, the registers that it added to a leaf net of core_clk or took off one, and the nets that it rerouted"
