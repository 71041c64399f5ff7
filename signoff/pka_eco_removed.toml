# Cells of release 1.1's routed layout that the ECO removed
# Written by scripts/eco_frozen.py from the ECO's list of removed cells; make eco-frozen-check
# compares it with a new list.
[frozen]
reason = "the ECO rewires the changed registers to the scrub's new cones, and the gates, buffers, delay cells and antenna diodes of the old cones then drive nothing and are removed"
except = [
    # rebuffer buffers: 11 cells
    "rebuffer11352",
    "rebuffer11355",
    "rebuffer11356",
    "rebuffer11365",
    "rebuffer11371",
    "rebuffer11980",
    "rebuffer4507",
    "rebuffer6901",
    "rebuffer8134",
    "rebuffer8137",
    "rebuffer8290",
    # top-level gates: 1 cells
    "_3100_",
    # u_bank_k: 38 cells
    "u_bank_k/_0564_",
    "u_bank_k/_0589_",
    "u_bank_k/_0795_",
    "u_bank_k/_0797_",
    "u_bank_k/_0801_",
    "u_bank_k/_0802_",
    "u_bank_k/_0803_",
    "u_bank_k/_0804_",
    "u_bank_k/_0805_",
    "u_bank_k/_0806_",
    "u_bank_k/_0807_",
    "u_bank_k/_0808_",
    "u_bank_k/_0809_",
    "u_bank_k/_0810_",
    "u_bank_k/_0811_",
    "u_bank_k/_0812_",
    "u_bank_k/_0817_",
    "u_bank_k/_0822_",
    "u_bank_k/_0823_",
    "u_bank_k/_0824_",
    "u_bank_k/_0825_",
    "u_bank_k/_0826_",
    "u_bank_k/_0827_",
    "u_bank_k/_0828_",
    "u_bank_k/_0829_",
    "u_bank_k/_0830_",
    "u_bank_k/_0831_",
    "u_bank_k/_0832_",
    "u_bank_k/_0834_",
    "u_bank_k/_0835_",
    "u_bank_k/_0836_",
    "u_bank_k/_0837_",
    "u_bank_k/_0838_",
    "u_bank_k/_0839_",
    "u_bank_k/rebuffer11986",
    "u_bank_k/rebuffer5121",
    "u_bank_k/rebuffer5122",
    "u_bank_k/rebuffer5364",
    # u_bank_x: 250 cells
    "u_bank_x/_0750_",
    "u_bank_x/_0751_",
    "u_bank_x/_0752_",
    "u_bank_x/_0966_",
    "u_bank_x/_0977_",
    "u_bank_x/_0979_",
    "u_bank_x/_0988_",
    "u_bank_x/_0989_",
    "u_bank_x/_0990_",
    "u_bank_x/_0991_",
    "u_bank_x/_0992_",
    "u_bank_x/_0993_",
    "u_bank_x/_0997_",
    "u_bank_x/_0998_",
    "u_bank_x/_1024_",
    "u_bank_x/_1025_",
    "u_bank_x/_1026_",
    "u_bank_x/_1027_",
    "u_bank_x/_1028_",
    "u_bank_x/_1029_",
    "u_bank_x/_1032_",
    "u_bank_x/_1033_",
    "u_bank_x/_1036_",
    "u_bank_x/_1037_",
    "u_bank_x/_1038_",
    "u_bank_x/_1039_",
    "u_bank_x/_1040_",
    "u_bank_x/_1046_",
    "u_bank_x/_1047_",
    "u_bank_x/_1048_",
    "u_bank_x/_1050_",
    "u_bank_x/_1051_",
    "u_bank_x/_1052_",
    "u_bank_x/_1056_",
    "u_bank_x/_1058_",
    "u_bank_x/_1059_",
    "u_bank_x/_1061_",
    "u_bank_x/_1065_",
    "u_bank_x/_1068_",
    "u_bank_x/_1070_",
    "u_bank_x/_1073_",
    "u_bank_x/_1074_",
    "u_bank_x/_1075_",
    "u_bank_x/_1079_",
    "u_bank_x/_1080_",
    "u_bank_x/_1086_",
    "u_bank_x/_1087_",
    "u_bank_x/_1089_",
    "u_bank_x/_1090_",
    "u_bank_x/_1091_",
    "u_bank_x/_1095_",
    "u_bank_x/_1096_",
    "u_bank_x/_1101_",
    "u_bank_x/_1103_",
    "u_bank_x/_1107_",
    "u_bank_x/_1108_",
    "u_bank_x/_1109_",
    "u_bank_x/_1115_",
    "u_bank_x/_1116_",
    "u_bank_x/_1117_",
    "u_bank_x/_1120_",
    "u_bank_x/_1121_",
    "u_bank_x/_1122_",
    "u_bank_x/_1123_",
    "u_bank_x/_1125_",
    "u_bank_x/_1126_",
    "u_bank_x/_1127_",
    "u_bank_x/_1128_",
    "u_bank_x/_1131_",
    "u_bank_x/_1133_",
    "u_bank_x/_1134_",
    "u_bank_x/_1138_",
    "u_bank_x/_1142_",
    "u_bank_x/_1143_",
    "u_bank_x/_1144_",
    "u_bank_x/_1147_",
    "u_bank_x/_1148_",
    "u_bank_x/_1149_",
    "u_bank_x/_1152_",
    "u_bank_x/_1153_",
    "u_bank_x/_1154_",
    "u_bank_x/_1163_",
    "u_bank_x/_1169_",
    "u_bank_x/_1175_",
    "u_bank_x/_1176_",
    "u_bank_x/_1182_",
    "u_bank_x/_1194_",
    "u_bank_x/_1195_",
    "u_bank_x/_1196_",
    "u_bank_x/_1197_",
    "u_bank_x/_1199_",
    "u_bank_x/_1200_",
    "u_bank_x/_1201_",
    "u_bank_x/_1202_",
    "u_bank_x/_1205_",
    "u_bank_x/_1208_",
    "u_bank_x/_1210_",
    "u_bank_x/_1212_",
    "u_bank_x/_1213_",
    "u_bank_x/_1214_",
    "u_bank_x/_1217_",
    "u_bank_x/_1219_",
    "u_bank_x/_1221_",
    "u_bank_x/_1223_",
    "u_bank_x/_1229_",
    "u_bank_x/_1230_",
    "u_bank_x/_1232_",
    "u_bank_x/_1233_",
    "u_bank_x/_1234_",
    "u_bank_x/_1237_",
    "u_bank_x/_1238_",
    "u_bank_x/_1239_",
    "u_bank_x/_1242_",
    "u_bank_x/_1243_",
    "u_bank_x/_1244_",
    "u_bank_x/_1246_",
    "u_bank_x/_1247_",
    "u_bank_x/_1248_",
    "u_bank_x/_1249_",
    "u_bank_x/_1252_",
    "u_bank_x/_1253_",
    "u_bank_x/_1254_",
    "u_bank_x/_1255_",
    "u_bank_x/_1259_",
    "u_bank_x/_1263_",
    "u_bank_x/_1264_",
    "u_bank_x/_1265_",
    "u_bank_x/_1268_",
    "u_bank_x/_1269_",
    "u_bank_x/_1271_",
    "u_bank_x/_1273_",
    "u_bank_x/_1275_",
    "u_bank_x/_1276_",
    "u_bank_x/_1278_",
    "u_bank_x/_1280_",
    "u_bank_x/_1281_",
    "u_bank_x/_1283_",
    "u_bank_x/_1284_",
    "u_bank_x/_1285_",
    "u_bank_x/_1288_",
    "u_bank_x/_1293_",
    "u_bank_x/_1294_",
    "u_bank_x/_1295_",
    "u_bank_x/_1299_",
    "u_bank_x/_1300_",
    "u_bank_x/_1301_",
    "u_bank_x/_1303_",
    "u_bank_x/_1304_",
    "u_bank_x/_1305_",
    "u_bank_x/_1307_",
    "u_bank_x/_1308_",
    "u_bank_x/_1311_",
    "u_bank_x/_1312_",
    "u_bank_x/_1315_",
    "u_bank_x/_1317_",
    "u_bank_x/_1318_",
    "u_bank_x/_1320_",
    "u_bank_x/_1321_",
    "u_bank_x/_1322_",
    "u_bank_x/_1325_",
    "u_bank_x/_1326_",
    "u_bank_x/_1327_",
    "u_bank_x/_1331_",
    "u_bank_x/_1332_",
    "u_bank_x/_1333_",
    "u_bank_x/_1334_",
    "u_bank_x/_1335_",
    "u_bank_x/_1342_",
    "u_bank_x/_1344_",
    "u_bank_x/_1347_",
    "u_bank_x/_1348_",
    "u_bank_x/_1349_",
    "u_bank_x/_1350_",
    "u_bank_x/_1352_",
    "u_bank_x/_1353_",
    "u_bank_x/_1354_",
    "u_bank_x/_1355_",
    "u_bank_x/_1356_",
    "u_bank_x/_1358_",
    "u_bank_x/fanout11087",
    "u_bank_x/fanout11163",
    "u_bank_x/load_slew10741",
    "u_bank_x/load_slew10742",
    "u_bank_x/load_slew11107",
    "u_bank_x/rebuffer11990",
    "u_bank_x/rebuffer11991",
    "u_bank_x/rebuffer11992",
    "u_bank_x/rebuffer12015",
    "u_bank_x/rebuffer12027",
    "u_bank_x/rebuffer12028",
    "u_bank_x/rebuffer12029",
    "u_bank_x/rebuffer12046",
    "u_bank_x/rebuffer12073",
    "u_bank_x/rebuffer12074",
    "u_bank_x/rebuffer12075",
    "u_bank_x/rebuffer12076",
    "u_bank_x/rebuffer12097",
    "u_bank_x/rebuffer12701",
    "u_bank_x/rebuffer4016",
    "u_bank_x/rebuffer4019",
    "u_bank_x/rebuffer4023",
    "u_bank_x/rebuffer4388",
    "u_bank_x/rebuffer4389",
    "u_bank_x/rebuffer4390",
    "u_bank_x/rebuffer4391",
    "u_bank_x/rebuffer4401",
    "u_bank_x/rebuffer4402",
    "u_bank_x/rebuffer4403",
    "u_bank_x/rebuffer4405",
    "u_bank_x/rebuffer4406",
    "u_bank_x/rebuffer4626",
    "u_bank_x/rebuffer4784",
    "u_bank_x/rebuffer4785",
    "u_bank_x/rebuffer4786",
    "u_bank_x/rebuffer4963",
    "u_bank_x/rebuffer4971",
    "u_bank_x/rebuffer7794",
    "u_bank_x/rebuffer7984",
    "u_bank_x/rebuffer7985",
    "u_bank_x/rebuffer7986",
    "u_bank_x/rebuffer7987",
    "u_bank_x/rebuffer8090",
    "u_bank_x/rebuffer8520",
    "u_bank_x/rebuffer8521",
    "u_bank_x/rebuffer8523",
    "u_bank_x/rebuffer8604",
    "u_bank_x/rebuffer8605",
    "u_bank_x/remap12345",
    "u_bank_x/remap12361",
    "u_bank_x/remap12362",
    "u_bank_x/remap12363",
    "u_bank_x/remap12364",
    "u_bank_x/remap12365",
    "u_bank_x/remap12366",
    "u_bank_x/remap12394",
    "u_bank_x/remap12395",
    "u_bank_x/remap12486",
    "u_bank_x/remap12494",
    "u_bank_x/remap12495",
    "u_bank_x/remap12496",
    "u_bank_x/remap12497",
    "u_bank_x/remap12498",
    "u_bank_x/remap12499",
    "u_bank_x/remap12505",
    "u_bank_x/remap12535",
    "u_bank_x/remap12536",
    "u_bank_x/remap12537",
    "u_bank_x/remap12545",
    "u_bank_x/remap12546",
    "u_bank_x/remap12547",
    # u_sequencer: 45 cells
    "u_sequencer/_0726_",
    "u_sequencer/_0727_",
    "u_sequencer/_0733_",
    "u_sequencer/_0734_",
    "u_sequencer/_0735_",
    "u_sequencer/_0736_",
    "u_sequencer/_0737_",
    "u_sequencer/_0747_",
    "u_sequencer/_0748_",
    "u_sequencer/_0749_",
    "u_sequencer/_0750_",
    "u_sequencer/_0751_",
    "u_sequencer/_0752_",
    "u_sequencer/_0753_",
    "u_sequencer/_0754_",
    "u_sequencer/_0755_",
    "u_sequencer/_0757_",
    "u_sequencer/_0758_",
    "u_sequencer/_0759_",
    "u_sequencer/_0760_",
    "u_sequencer/_0761_",
    "u_sequencer/_0762_",
    "u_sequencer/_0763_",
    "u_sequencer/_0764_",
    "u_sequencer/_0766_",
    "u_sequencer/_0767_",
    "u_sequencer/_0768_",
    "u_sequencer/_0769_",
    "u_sequencer/_0770_",
    "u_sequencer/_0771_",
    "u_sequencer/_0772_",
    "u_sequencer/_0773_",
    "u_sequencer/_1090_",
    "u_sequencer/_1091_",
    "u_sequencer/_1092_",
    "u_sequencer/_1093_",
    "u_sequencer/_1094_",
    "u_sequencer/_1115_",
    "u_sequencer/_1116_",
    "u_sequencer/_1117_",
    "u_sequencer/_1118_",
    "u_sequencer/_1119_",
    "u_sequencer/_1120_",
    "u_sequencer/rebuffer11924",
    "u_sequencer/wire10896",
]
