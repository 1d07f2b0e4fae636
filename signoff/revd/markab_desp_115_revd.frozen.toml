# Frozen table of a revision D configuration against its base database.
# Written by scripts/revb_frozen.py from the ECO's change list (make
# revd-frozen); make revd-frozen-check compares it with a new one.
[frozen]
start = "build/flow_top_115/final_revb/markab_desp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "_2262_",
  "hold18187",
  "hold21156",
  "ingest_beat$_SDFF_PP0_",
  "load_slew12925",
  "rebuffer15025",
  "rebuffer15026",
  "rebuffer15316",
  "rebuffer20251",
  "rebuffer2405",
  "rebuffer2406",
  "rebuffer5077",
  "rebuffer5078",
  "u_cdc._0423_",
  "u_cdc.cfg_lock_thr[7]$_SDFFE_PP0P_",
  "u_cdc.cfg_lock_thr[7]$_SDFFE_PP1P_",
  "u_ingest._123_",
  "u_seq._0543_",
  "u_seq._0545_",
  "u_seq._0546_",
  "u_seq._0548_",
  "u_seq._0549_",
  "u_seq._0550_",
  "u_seq._0551_",
  "u_seq._0552_",
  "u_seq._0553_",
  "u_seq._0554_",
  "u_seq._0555_",
  "u_seq._0556_",
  "u_seq._0557_",
  "u_seq._0558_",
  "u_seq._0559_",
  "u_seq._0560_",
  "u_seq._0561_",
  "u_seq._0562_",
  "u_seq._0563_",
  "u_seq._0564_",
  "u_seq._0565_",
  "u_seq._0566_",
  "u_seq._0567_",
  "u_seq._0568_",
  "u_seq._0569_",
  "u_seq._0570_",
  "u_seq._0571_",
  "u_seq._0698_",
  "u_seq._0699_",
  "u_seq._0700_",
  "u_seq._0701_",
  "u_seq._0702_",
  "u_seq._0703_",
  "u_seq._0704_",
  "u_seq._0705_",
  "u_seq._0706_",
  "u_seq._0707_",
  "u_seq._0708_",
  "u_seq._0709_",
  "u_seq._0710_",
  "u_seq._0711_",
  "u_seq._0713_",
  "u_seq._0714_",
  "u_seq._0715_",
  "u_seq._0716_",
  "u_seq._0717_",
  "u_seq._0718_",
  "u_seq._0719_",
  "u_seq._0725_",
  "u_seq._0726_",
  "u_seq._0727_",
  "u_seq._0728_",
  "u_seq._0729_",
  "u_seq._0730_",
  "u_seq._0731_",
  "u_seq._0732_",
  "u_seq._0733_",
  "u_seq._0734_",
  "u_seq._0752_",
  "u_seq._0753_",
  "u_seq.clear_held$_SDFFE_PP0P_",
  "u_seq.load_slew13484",
  "u_seq.load_slew19183",
  "u_seq.rebuffer16659",
  "u_seq.rebuffer16660",
  "u_seq.rebuffer5271",
  "u_seq.rebuffer6020",
  "u_seq.running$_SDFFE_PP0P_",
  "u_seq.running$_SDFF_PP0_",
  "u_seq.started$_SDFFE_PP0P_",
  "u_seq.state[3]$_SDFFE_PP0P__104",
  "_0088_",
  "_0206_",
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
  "_0323_",
  "_0347_",
  "_0367_",
  "_0373_",
  "_0465_",
  "_0567_",
  "_0590_",
  "_1272_",
  "_1316_",
  "_1317_",
  "_1318_",
  "_1319_",
  "_1323_",
  "_1327_",
  "_1335_",
  "_1345_",
  "_1354_",
  "_1360_",
  "_1364_",
  "_1371_",
  "_1377_",
  "_1378_",
  "_1390_",
  "_1391_",
  "_1404_",
  "_1409_",
  "_1411_",
  "_1419_",
  "_1427_",
  "_1429_",
  "_1430_",
  "_1436_",
  "_1457_",
  "_1458_",
  "_1459_",
  "_1460_",
  "_1463_",
  "_1477_",
  "_1478_",
  "_1479_",
  "_1480_",
  "_1481_",
  "_1492_",
  "_1493_",
  "_1497_",
  "_1503_",
  "_1505_",
  "_1506_",
  "_1508_",
  "_1534_",
  "_1535_",
  "_1870_",
  "_1906_",
  "_1915_",
  "_1923_",
  "_1939_",
  "_1942_",
  "_1944_",
  "_1945_",
  "_1946_",
  "_1947_",
  "_1948_",
  "_1949_",
  "_1952_",
  "_1978_",
  "_1984_",
  "_1993_",
  "_1994_",
  "_1996_",
  "_1997_",
  "_2004_",
  "_2006_",
  "_2007_",
  "_2021_",
  "_2025_",
  "_2030_",
  "_2035_",
  "_2041_",
  "clknet_0_hclk",
  "clknet_4_1_0_core_clk",
  "clknet_leaf_0__1854_",
  "clknet_leaf_127__1853_",
  "clknet_leaf_133__1853_",
  "clknet_leaf_143_core_clk",
  "clknet_leaf_154_core_clk",
  "clknet_leaf_23_core_clk",
  "clknet_leaf_24_core_clk",
  "clknet_leaf_2__1854_",
  "clknet_leaf_31_hclk",
  "clknet_leaf_40_core_clk",
  "clknet_leaf_41_core_clk",
  "clknet_leaf_47_core_clk",
  "clknet_leaf_6__1854_",
  "ingest_beat",
  "macro_output_26_net",
  "macro_output_8_net",
  "net10",
  "net10004",
  "net10008",
  "net10027",
  "net10049",
  "net10132",
  "net10481",
  "net10811",
  "net10828",
  "net10835",
  "net10837",
  "net10843",
  "net10886",
  "net11",
  "net11051",
  "net11052",
  "net11053",
  "net11057",
  "net11219",
  "net1132",
  "net1136",
  "net11366",
  "net11559",
  "net11742",
  "net11750",
  "net11781",
  "net11823",
  "net11903",
  "net1198",
  "net12",
  "net1203",
  "net12059",
  "net12096",
  "net12097",
  "net12098",
  "net1218",
  "net12188",
  "net12229",
  "net12231",
  "net12233",
  "net12279",
  "net12363",
  "net12452",
  "net12524",
  "net1255",
  "net12565",
  "net12641",
  "net12744",
  "net12773",
  "net12786",
  "net12788",
  "net12832",
  "net12892",
  "net12909",
  "net1291",
  "net1293",
  "net1296",
  "net13",
  "net13099",
  "net131",
  "net13102",
  "net13137",
  "net13138",
  "net1318",
  "net132",
  "net1325",
  "net133",
  "net13332",
  "net13370",
  "net13381",
  "net134",
  "net1346",
  "net13468",
  "net13484",
  "net13495",
  "net1360",
  "net137",
  "net13726",
  "net1375",
  "net138",
  "net13818",
  "net139",
  "net14",
  "net140",
  "net141",
  "net142",
  "net14234",
  "net143",
  "net144",
  "net14435",
  "net14637",
  "net1467",
  "net14723",
  "net14726",
  "net14731",
  "net14745",
  "net1476",
  "net14809",
  "net14811",
  "net14814",
  "net14817",
  "net14880",
  "net149",
  "net14907",
  "net14926",
  "net14940",
  "net1495",
  "net1496",
  "net14976",
  "net15009",
  "net15010",
  "net15038",
  "net15057",
  "net15069",
  "net15087",
  "net15093",
  "net15097",
  "net15100",
  "net15101",
  "net15107",
  "net15109",
  "net15112",
  "net15114",
  "net15117",
  "net15120",
  "net1514",
  "net15143",
  "net152",
  "net15213",
  "net15293",
  "net15300",
  "net15314",
  "net1532",
  "net15321",
  "net1534",
  "net15342",
  "net15388",
  "net15418",
  "net15444",
  "net15476",
  "net15479",
  "net15521",
  "net15571",
  "net15595",
  "net15617",
  "net15638",
  "net15801",
  "net15858",
  "net15863",
  "net15867",
  "net15911",
  "net15952",
  "net15953",
  "net16",
  "net16042",
  "net16052",
  "net16053",
  "net16057",
  "net16084",
  "net16177",
  "net16182",
  "net16195",
  "net16203",
  "net1621",
  "net16293",
  "net16321",
  "net16322",
  "net16323",
  "net16327",
  "net16411",
  "net16427",
  "net16452",
  "net16470",
  "net16472",
  "net16518",
  "net16522",
  "net16596",
  "net16643",
  "net16644",
  "net16653",
  "net16655",
  "net16662",
  "net16764",
  "net16797",
  "net16841",
  "net16843",
  "net16869",
  "net16873",
  "net16936",
  "net16976",
  "net17223",
  "net17229",
  "net17252",
  "net17274",
  "net17353",
  "net17368",
  "net17386",
  "net17393",
  "net17398",
  "net17439",
  "net17476",
  "net17477",
  "net17843",
  "net17870",
  "net17887",
  "net17891",
  "net17896",
  "net17898",
  "net1793",
  "net1794",
  "net17946",
  "net18036",
  "net18078",
  "net18088",
  "net18128",
  "net18242",
  "net18275",
  "net18288",
  "net18360",
  "net18365",
  "net18510",
  "net18547",
  "net18613",
  "net18621",
  "net18622",
  "net18630",
  "net18654",
  "net18664",
  "net18692",
  "net18770",
  "net18839",
  "net18901",
  "net19",
  "net19812",
  "net19906",
  "net19907",
  "net19948",
  "net19955",
  "net19975",
  "net2",
  "net20",
  "net20073",
  "net20128",
  "net20149",
  "net20157",
  "net20349",
  "net20718",
  "net20840",
  "net21002",
  "net21213",
  "net21361",
  "net21366",
  "net22",
  "net221",
  "net222",
  "net223",
  "net224",
  "net228",
  "net229",
  "net232",
  "net233",
  "net2362",
  "net2366",
  "net2368",
  "net2369",
  "net2389",
  "net2390",
  "net2392",
  "net24",
  "net2405",
  "net2416",
  "net2430",
  "net2437",
  "net2441",
  "net2442",
  "net26",
  "net27",
  "net28",
  "net29",
  "net2950",
  "net2970",
  "net2991",
  "net3",
  "net30",
  "net3000",
  "net3002",
  "net31",
  "net3119",
  "net3125",
  "net3130",
  "net3195",
  "net3276",
  "net3285",
  "net3287",
  "net3289",
  "net3292",
  "net33",
  "net3331",
  "net3342",
  "net3397",
  "net34",
  "net3401",
  "net3414",
  "net3415",
  "net3461",
  "net35",
  "net3555",
  "net3569",
  "net3593",
  "net3650",
  "net3661",
  "net367",
  "net368",
  "net37",
  "net3734",
  "net3737",
  "net38",
  "net3879",
  "net3884",
  "net3887",
  "net39",
  "net3964",
  "net4",
  "net40",
  "net4013",
  "net41",
  "net4107",
  "net4111",
  "net4144",
  "net4164",
  "net4191",
  "net4192",
  "net42",
  "net4207",
  "net4211",
  "net4212",
  "net4299",
  "net43",
  "net44",
  "net45",
  "net4546",
  "net46",
  "net48",
  "net4862",
  "net4867",
  "net4872",
  "net49",
  "net5",
  "net50",
  "net5061",
  "net5062",
  "net51",
  "net52",
  "net5255",
  "net53",
  "net535",
  "net54",
  "net547",
  "net5473",
  "net552",
  "net56",
  "net5622",
  "net5682",
  "net5698",
  "net5699",
  "net57",
  "net5720",
  "net5722",
  "net5728",
  "net5730",
  "net5733",
  "net5735",
  "net5793",
  "net5799",
  "net58",
  "net5816",
  "net5826",
  "net5827",
  "net5854",
  "net5858",
  "net5863",
  "net5865",
  "net5874",
  "net59",
  "net6",
  "net60",
  "net6003",
  "net6004",
  "net6060",
  "net61",
  "net6183",
  "net63",
  "net6362",
  "net6387",
  "net6389",
  "net6507",
  "net6513",
  "net6559",
  "net6572",
  "net6587",
  "net6588",
  "net6589",
  "net6592",
  "net6595",
  "net6657",
  "net6725",
  "net7",
  "net70",
  "net7062",
  "net7096",
  "net71",
  "net7112",
  "net7115",
  "net7195",
  "net72",
  "net724",
  "net7266",
  "net7267",
  "net73",
  "net733",
  "net737",
  "net74",
  "net7402",
  "net7434",
  "net75",
  "net7514",
  "net7535",
  "net7547",
  "net7550",
  "net76",
  "net7754",
  "net78",
  "net784",
  "net7866",
  "net7889",
  "net7899",
  "net79",
  "net799",
  "net8",
  "net80",
  "net8002",
  "net8008",
  "net8024",
  "net8035",
  "net8064",
  "net8068",
  "net81",
  "net8110",
  "net8162",
  "net82",
  "net8236",
  "net8242",
  "net83",
  "net8371",
  "net84",
  "net8445",
  "net8451",
  "net8471",
  "net85",
  "net8503",
  "net8535",
  "net86",
  "net8637",
  "net8656",
  "net8668",
  "net87",
  "net8723",
  "net8769",
  "net8776",
  "net8777",
  "net88",
  "net884",
  "net8853",
  "net8858",
  "net8860",
  "net8994",
  "net9",
  "net91",
  "net9152",
  "net9158",
  "net9195",
  "net92",
  "net9255",
  "net9258",
  "net9273",
  "net928",
  "net937",
  "net9470",
  "net9668",
  "net9794",
  "net9817",
  "net986",
  "net991",
  "net9936",
  "revd_0313__leaf",
  "revd_0314__leaf",
  "revd_0316__leaf",
  "revd_0317__leaf",
  "revd_0318__leaf",
  "revd_0319__leaf",
  "revd_0590__leaf",
  "revd_1153__leaf",
  "revd_1154__leaf",
  "revd_1156__leaf",
  "revd_1159__leaf",
  "revd_1160__leaf",
  "revd_1330__leaf",
  "revd_1331__leaf",
  "revd_1332__leaf",
  "revd_1494__leaf",
  "revd_1503__leaf",
  "revd_1519__leaf",
  "revd_1520__leaf",
  "revd_1521__leaf",
  "revd_1888__leaf",
  "revd_1952_",
  "revd_1953_",
  "revd_1954_",
  "revd_1955_",
  "revd_1956_",
  "revd_1957_",
  "revd_1959_",
  "revd_1960_",
  "revd_1965_",
  "revd_1966_",
  "revd_1967_",
  "revd_1968_",
  "revd_1969_",
  "revd_1970_",
  "revd_1971_",
  "revd_1973__leaf",
  "revd_1974_",
  "revd_1976_",
  "revd_1978_",
  "revd_1980_",
  "revd_1981_",
  "revd_1982_",
  "revd_1988__leaf",
  "revd_2036_",
  "revd_2037_",
  "revd_2038_",
  "revd_2039_",
  "revd_2083_",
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
  "revds_axis_tlast_leaf",
  "revds_axis_tready_leaf",
  "u_cdc._0001_",
  "u_cdc._0034_",
  "u_cdc._0105_",
  "u_cdc._0120_",
  "u_cdc._0146_",
  "u_cdc._0257_",
  "u_cdc.acc_hwdata[17]",
  "u_cdc.cfg_hold[35]",
  "u_cdc.cfg_hold[46]",
  "u_cdc.revd_0145_",
  "u_fft._0015_",
  "u_fft._0365_",
  "u_fft._0486_",
  "u_fft._0493_",
  "u_fft._0498_",
  "u_fft._0499_",
  "u_fft._0638_",
  "u_fft.u_acc0._071_",
  "u_fft.u_acc1._069_",
  "u_frame.g_bank[0].u_bank.write_mask[1]",
  "u_frame.g_bank[0].u_bank.write_mask[3]",
  "u_frame.g_bank[1].u_bank.write_mask[2]",
  "u_frame.g_bank[2].u_bank.write_mask[2]",
  "u_frame.g_bank[2].u_bank.write_mask[3]",
  "u_frame.g_bank[3].u_bank.u_sram._082_",
  "u_frame.g_bank[3].u_bank.write_mask[0]",
  "u_frame.g_bank[3].u_bank.write_mask[3]",
  "u_frame.g_bank[4].u_bank.u_sram._071_",
  "u_frame.g_bank[4].u_bank.u_sram._074_",
  "u_frame.g_bank[4].u_bank.u_sram._076_",
  "u_frame.g_bank[4].u_bank.u_sram._082_",
  "u_frame.g_bank[4].u_bank.write_data[1]",
  "u_frame.g_bank[4].u_bank.write_mask[0]",
  "u_frame.g_bank[4].u_bank.write_mask[1]",
  "u_frame.g_bank[5].u_bank.u_sram._075_",
  "u_frame.g_bank[5].u_bank.u_sram._079_",
  "u_frame.g_bank[5].u_bank.u_sram._083_",
  "u_frame.g_bank[5].u_bank.write_mask[0]",
  "u_frame.g_bank[5].u_bank.write_mask[1]",
  "u_frame.g_bank[5].u_bank.write_mask[2]",
  "u_frame.g_bank[6].u_bank.write_mask[0]",
  "u_frame.g_bank[7].u_bank.write_addr[8]",
  "u_frame.g_bank[7].u_bank.write_mask[3]",
  "u_frame.g_lane[2].u_addr._080_",
  "u_ingest._012_",
  "u_ingest._020_",
  "u_ingest._023_",
  "u_ingest._059_",
  "u_ingest.beat_data[3]",
  "u_ingest.beat_data[4]",
  "u_ingest.beat_sample[3]",
  "u_ingest.complete",
  "u_ingest.discarding",
  "u_ingest.first_half[8]",
  "u_ingest.revd_001_",
  "u_ingest.revd_002_",
  "u_ingest.revd_006_",
  "u_ingest.revd_007_",
  "u_ingest.revd_008_",
  "u_ingest.revd_011_",
  "u_ingest.revd_013_",
  "u_ingest.revd_014_",
  "u_ingest.revd_015_",
  "u_ingest.revd_059_",
  "u_ingest.revd_060_",
  "u_ingest.revd_061_",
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
  "u_peak._0003_",
  "u_peak._0009_",
  "u_peak._0011_",
  "u_peak._0095_",
  "u_peak._0278_",
  "u_peak._0354_",
  "u_peak._0375_",
  "u_peak._0378_",
  "u_peak._0387_",
  "u_peak._0391_",
  "u_peak._0427_",
  "u_peak._1242_",
  "u_peak._2067_",
  "u_peak.peak_phase[3]",
  "u_seq._0002_",
  "u_seq._0064_",
  "u_seq._0065_",
  "u_seq._0075_",
  "u_seq._0164_",
  "u_seq._0165_",
  "u_seq._0166_",
  "u_seq._0167_",
  "u_seq._0168_",
  "u_seq._0169_",
  "u_seq._0170_",
  "u_seq._0171_",
  "u_seq._0172_",
  "u_seq._0173_",
  "u_seq._0174_",
  "u_seq._0175_",
  "u_seq._0176_",
  "u_seq._0177_",
  "u_seq._0178_",
  "u_seq._0179_",
  "u_seq._0180_",
  "u_seq._0181_",
  "u_seq._0182_",
  "u_seq._0183_",
  "u_seq._0184_",
  "u_seq._0185_",
  "u_seq._0186_",
  "u_seq._0187_",
  "u_seq._0188_",
  "u_seq._0189_",
  "u_seq._0190_",
  "u_seq._0191_",
  "u_seq._0192_",
  "u_seq._0226_",
  "u_seq._0227_",
  "u_seq._0275_",
  "u_seq._0276_",
  "u_seq._0277_",
  "u_seq._0278_",
  "u_seq._0280_",
  "u_seq._0281_",
  "u_seq._0282_",
  "u_seq._0285_",
  "u_seq._0286_",
  "u_seq._0287_",
  "u_seq._0290_",
  "u_seq._0291_",
  "u_seq._0292_",
  "u_seq._0293_",
  "u_seq._0296_",
  "u_seq._0297_",
  "u_seq._0298_",
  "u_seq._0301_",
  "u_seq._0302_",
  "u_seq._0303_",
  "u_seq._0304_",
  "u_seq._0306_",
  "u_seq._0307_",
  "u_seq._0308_",
  "u_seq._0309_",
  "u_seq._0311_",
  "u_seq._0312_",
  "u_seq._0313_",
  "u_seq._0314_",
  "u_seq._0318_",
  "u_seq._0319_",
  "u_seq._0320_",
  "u_seq._0321_",
  "u_seq._0322_",
  "u_seq._0323_",
  "u_seq._0324_",
  "u_seq._0325_",
  "u_seq._0326_",
  "u_seq._0327_",
  "u_seq._0328_",
  "u_seq._0329_",
  "u_seq._0330_",
  "u_seq._0331_",
  "u_seq._0332_",
  "u_seq._0333_",
  "u_seq._0334_",
  "u_seq._0335_",
  "u_seq._0336_",
  "u_seq._0337_",
  "u_seq._0338_",
  "u_seq._0339_",
  "u_seq._0340_",
  "u_seq._0346_",
  "u_seq._0347_",
  "u_seq._0348_",
  "u_seq._0349_",
  "u_seq._0350_",
  "u_seq._0351_",
  "u_seq._0352_",
  "u_seq._0353_",
  "u_seq._0354_",
  "u_seq._0355_",
  "u_seq._0369_",
  "u_seq._0373_",
  "u_seq._0374_",
  "u_seq.clear_held$_SDFFE_PP0P__q",
  "u_seq.hyp_index[0]",
  "u_seq.hyp_index[1]",
  "u_seq.hyp_index[2]",
  "u_seq.hyp_index[3]",
  "u_seq.hyp_index[4]",
  "u_seq.net21107",
  "u_seq.net88",
  "u_seq.revd_0007_",
  "u_seq.revd_0009_",
  "u_seq.revd_0068_",
  "u_seq.revd_0070_",
  "u_seq.revd_0071_",
  "u_seq.revd_0072_",
  "u_seq.revd_0073_",
  "u_seq.revd_0074_",
  "u_seq.revd_0075_",
  "u_seq.revd_0076_",
  "u_seq.revd_0077_",
  "u_seq.revd_0078_",
  "u_seq.revd_0171_",
  "u_seq.revd_0172_",
  "u_seq.revd_0174_",
  "u_seq.revd_0175_",
  "u_seq.revd_0176_",
  "u_seq.revd_0177_",
  "u_seq.revd_0178_",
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
  "u_seq.revd_0192_",
  "u_seq.revd_0193_",
  "u_seq.revd_0194_",
  "u_seq.revd_0195_",
  "u_seq.revd_0196_",
  "u_seq.revd_0197_",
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
  "u_seq.revd_0246__leaf",
  "u_seq.revd_0247__leaf",
  "u_seq.revd_0248__leaf",
  "u_seq.revd_0249__leaf",
  "u_seq.revd_0250_",
  "u_seq.revd_0251__leaf",
  "u_seq.revd_0252__leaf",
  "u_seq.revd_0253__leaf",
  "u_seq.revd_0254__leaf",
  "u_seq.revd_0255_",
  "u_seq.revd_0256__leaf",
  "u_seq.revd_0257__leaf",
  "u_seq.revd_0258__leaf",
  "u_seq.revd_0259__leaf",
  "u_seq.revd_0260_",
  "u_seq.revd_0261_",
  "u_seq.revd_0262__leaf",
  "u_seq.revd_0263__leaf",
  "u_seq.revd_0265__leaf",
  "u_seq.revd_0266_",
  "u_seq.revd_0268__leaf",
  "u_seq.revd_0269__leaf",
  "u_seq.revd_0270__leaf",
  "u_seq.revd_0271_",
  "u_seq.revd_0272__leaf",
  "u_seq.revd_0274__leaf",
  "u_seq.revd_0275__leaf",
  "u_seq.revd_0276_",
  "u_seq.revd_0277_",
  "u_seq.revd_0280__leaf",
  "u_seq.revd_0281__leaf",
  "u_seq.revd_0282_",
  "u_seq.revd_0284__leaf",
  "u_seq.revd_0285__leaf",
  "u_seq.revd_0286__leaf",
  "u_seq.revd_0287_",
  "u_seq.revd_0288_",
  "u_seq.revd_0289_",
  "u_seq.revd_0290_",
  "u_seq.revd_0291_",
  "u_seq.revd_0319_",
  "u_seq.revd_0320_",
  "u_seq.revd_0327_",
  "u_seq.revd_0328_",
  "u_seq.revd_0329_",
  "u_seq.revd_0330_",
  "u_seq.revd_0331_",
  "u_seq.revd_0332_",
  "u_seq.revd_0333_",
  "u_seq.revd_0334_",
  "u_seq.revd_0335_",
  "u_seq.revd_0336_",
  "u_seq.revd_0337_",
  "u_seq.revd_0338_",
  "u_seq.revd_0339_",
  "u_seq.revd_0340_",
  "u_seq.revd_0341_",
  "u_seq.revd_0342_",
  "u_seq.revd_0343_",
  "u_seq.revd_0344_",
  "u_seq.revd_0345_",
  "u_seq.revd_0347_",
  "u_seq.revd_0364_",
  "u_seq.revd_0365_",
  "u_seq.revdclear_held_leaf",
  "u_seq.running",
  "u_seq.started",
  "u_users._0011_",
  "u_users._0013_",
  "u_users._0202_",
  "u_users._0237_",
  "u_users._0244_",
  "u_users.port_wr_mask[0]",
]
reason = "the stop rule and the lock threshold's reset copy on the grade's revision B top, with the SRAM pins' nets repaired: the cells that its patch removed, the registers that it added to a leaf net of core_clk or took off one, and the nets that it rerouted"
