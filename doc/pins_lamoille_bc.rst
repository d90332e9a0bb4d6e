.. Written by scripts/views/pin_table.tcl at commit 8c45dafdef83e75860590cfe4f3305f97667cd94 from build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb

Pin order of lamoille_bc
========================

The die of lamoille_bc measures 3420.960 um by 2320.920 um and has 572 signal pins (100 north, 166 east, 42 south and 264 west).
The table lists them edge by edge, in order along each edge: west to east on the north and south edges, south to north on the east and west edges.
A pin's position is the centre of its shape, measured along the edge from the die's south-west corner, and its width is the shape's extent along the edge.

====================  ====  =============  ======  ==========
Pin                   Edge  Position (um)  Layer   Width (um)
====================  ====  =============  ======  ==========
``aclk``              N     3093.120       Metal4  0.200
``aresetn``           N     3094.080       Metal4  0.200
``s_axil_araddr[0]``  N     3095.040       Metal4  0.200
``s_axil_araddr[1]``  N     3096.000       Metal4  0.200
``s_axil_araddr[2]``  N     3096.960       Metal4  0.200
``s_axil_araddr[3]``  N     3097.920       Metal4  0.200
``s_axil_araddr[4]``  N     3098.880       Metal4  0.200
``s_axil_araddr[5]``  N     3099.840       Metal4  0.200
``s_axil_araddr[6]``  N     3100.800       Metal4  0.200
``s_axil_araddr[7]``  N     3101.760       Metal4  0.200
``s_axil_arready``    N     3102.720       Metal4  0.200
``s_axil_arvalid``    N     3103.680       Metal4  0.200
``s_axil_awaddr[0]``  N     3104.640       Metal4  0.200
``s_axil_awaddr[1]``  N     3105.600       Metal4  0.200
``s_axil_awaddr[2]``  N     3106.560       Metal4  0.200
``s_axil_awaddr[3]``  N     3107.520       Metal4  0.200
``s_axil_awaddr[4]``  N     3108.480       Metal4  0.200
``s_axil_awaddr[5]``  N     3109.440       Metal4  0.200
``s_axil_awaddr[6]``  N     3110.400       Metal4  0.200
``s_axil_awaddr[7]``  N     3111.360       Metal4  0.200
``s_axil_awready``    N     3112.320       Metal4  0.200
``s_axil_awvalid``    N     3113.280       Metal4  0.200
``s_axil_bready``     N     3114.240       Metal4  0.200
``s_axil_bresp[0]``   N     3115.200       Metal4  0.200
``s_axil_bresp[1]``   N     3116.160       Metal4  0.200
``s_axil_bvalid``     N     3117.120       Metal4  0.200
``s_axil_rdata[0]``   N     3118.080       Metal4  0.200
``s_axil_rdata[1]``   N     3119.040       Metal4  0.200
``s_axil_rdata[2]``   N     3120.000       Metal4  0.200
``s_axil_rdata[3]``   N     3120.960       Metal4  0.200
``s_axil_rdata[4]``   N     3121.920       Metal4  0.200
``s_axil_rdata[5]``   N     3122.880       Metal4  0.200
``s_axil_rdata[6]``   N     3123.840       Metal4  0.200
``s_axil_rdata[7]``   N     3124.800       Metal4  0.200
``s_axil_rdata[8]``   N     3125.760       Metal4  0.200
``s_axil_rdata[9]``   N     3126.720       Metal4  0.200
``s_axil_rdata[10]``  N     3127.680       Metal4  0.200
``s_axil_rdata[11]``  N     3128.640       Metal4  0.200
``s_axil_rdata[12]``  N     3129.600       Metal4  0.200
``s_axil_rdata[13]``  N     3130.560       Metal4  0.200
``s_axil_rdata[14]``  N     3131.520       Metal4  0.200
``s_axil_rdata[15]``  N     3132.480       Metal4  0.200
``s_axil_rdata[16]``  N     3133.440       Metal4  0.200
``s_axil_rdata[17]``  N     3134.400       Metal4  0.200
``s_axil_rdata[18]``  N     3135.360       Metal4  0.200
``s_axil_rdata[19]``  N     3136.320       Metal4  0.200
``s_axil_rdata[20]``  N     3137.280       Metal4  0.200
``s_axil_rdata[21]``  N     3138.240       Metal4  0.200
``s_axil_rdata[22]``  N     3139.200       Metal4  0.200
``s_axil_rdata[23]``  N     3140.160       Metal4  0.200
``s_axil_rdata[24]``  N     3141.120       Metal4  0.200
``s_axil_rdata[25]``  N     3142.080       Metal4  0.200
``s_axil_rdata[26]``  N     3143.040       Metal4  0.200
``s_axil_rdata[27]``  N     3144.000       Metal4  0.200
``s_axil_rdata[28]``  N     3144.960       Metal4  0.200
``s_axil_rdata[29]``  N     3145.920       Metal4  0.200
``s_axil_rdata[30]``  N     3146.880       Metal4  0.200
``s_axil_rdata[31]``  N     3147.840       Metal4  0.200
``s_axil_rready``     N     3148.800       Metal4  0.200
``s_axil_rresp[0]``   N     3149.760       Metal4  0.200
``s_axil_rresp[1]``   N     3150.720       Metal4  0.200
``s_axil_rvalid``     N     3151.680       Metal4  0.200
``s_axil_wdata[0]``   N     3152.640       Metal4  0.200
``s_axil_wdata[1]``   N     3153.600       Metal4  0.200
``s_axil_wdata[2]``   N     3154.560       Metal4  0.200
``s_axil_wdata[3]``   N     3155.520       Metal4  0.200
``s_axil_wdata[4]``   N     3156.480       Metal4  0.200
``s_axil_wdata[5]``   N     3157.440       Metal4  0.200
``s_axil_wdata[6]``   N     3158.400       Metal4  0.200
``s_axil_wdata[7]``   N     3159.360       Metal4  0.200
``s_axil_wdata[8]``   N     3160.320       Metal4  0.200
``s_axil_wdata[9]``   N     3161.280       Metal4  0.200
``s_axil_wdata[10]``  N     3162.240       Metal4  0.200
``s_axil_wdata[11]``  N     3163.200       Metal4  0.200
``s_axil_wdata[12]``  N     3164.160       Metal4  0.200
``s_axil_wdata[13]``  N     3165.120       Metal4  0.200
``s_axil_wdata[14]``  N     3166.080       Metal4  0.200
``s_axil_wdata[15]``  N     3167.040       Metal4  0.200
``s_axil_wdata[16]``  N     3168.000       Metal4  0.200
``s_axil_wdata[17]``  N     3168.960       Metal4  0.200
``s_axil_wdata[18]``  N     3169.920       Metal4  0.200
``s_axil_wdata[19]``  N     3170.880       Metal4  0.200
``s_axil_wdata[20]``  N     3171.840       Metal4  0.200
``s_axil_wdata[21]``  N     3172.800       Metal4  0.200
``s_axil_wdata[22]``  N     3173.760       Metal4  0.200
``s_axil_wdata[23]``  N     3174.720       Metal4  0.200
``s_axil_wdata[24]``  N     3175.680       Metal4  0.200
``s_axil_wdata[25]``  N     3176.640       Metal4  0.200
``s_axil_wdata[26]``  N     3177.600       Metal4  0.200
``s_axil_wdata[27]``  N     3178.560       Metal4  0.200
``s_axil_wdata[28]``  N     3179.520       Metal4  0.200
``s_axil_wdata[29]``  N     3180.480       Metal4  0.200
``s_axil_wdata[30]``  N     3181.440       Metal4  0.200
``s_axil_wdata[31]``  N     3182.400       Metal4  0.200
``s_axil_wready``     N     3183.360       Metal4  0.200
``s_axil_wstrb[0]``   N     3184.320       Metal4  0.200
``s_axil_wstrb[1]``   N     3185.280       Metal4  0.200
``s_axil_wstrb[2]``   N     3186.240       Metal4  0.200
``s_axil_wstrb[3]``   N     3187.200       Metal4  0.200
``s_axil_wvalid``     N     3188.160       Metal4  0.200
``out_tdata[0]``      E     1084.860       Metal3  0.200
``out_tdata[1]``      E     1085.700       Metal3  0.200
``out_tdata[2]``      E     1086.540       Metal3  0.200
``out_tdata[3]``      E     1087.380       Metal3  0.200
``out_tdata[4]``      E     1088.220       Metal3  0.200
``out_tdata[5]``      E     1089.060       Metal3  0.200
``out_tdata[6]``      E     1089.900       Metal3  0.200
``out_tdata[7]``      E     1090.740       Metal3  0.200
``out_tdata[8]``      E     1091.580       Metal3  0.200
``out_tdata[9]``      E     1092.420       Metal3  0.200
``out_tdata[10]``     E     1093.260       Metal3  0.200
``out_tdata[11]``     E     1094.100       Metal3  0.200
``out_tdata[12]``     E     1094.940       Metal3  0.200
``out_tdata[13]``     E     1095.780       Metal3  0.200
``out_tdata[14]``     E     1096.620       Metal3  0.200
``out_tdata[15]``     E     1097.460       Metal3  0.200
``out_tdata[16]``     E     1098.300       Metal3  0.200
``out_tdata[17]``     E     1099.140       Metal3  0.200
``out_tdata[18]``     E     1099.980       Metal3  0.200
``out_tdata[19]``     E     1100.820       Metal3  0.200
``out_tdata[20]``     E     1101.660       Metal3  0.200
``out_tdata[21]``     E     1102.500       Metal3  0.200
``out_tdata[22]``     E     1103.340       Metal3  0.200
``out_tdata[23]``     E     1104.180       Metal3  0.200
``out_tdata[24]``     E     1105.020       Metal3  0.200
``out_tdata[25]``     E     1105.860       Metal3  0.200
``out_tdata[26]``     E     1106.700       Metal3  0.200
``out_tdata[27]``     E     1107.540       Metal3  0.200
``out_tdata[28]``     E     1108.380       Metal3  0.200
``out_tdata[29]``     E     1109.220       Metal3  0.200
``out_tdata[30]``     E     1110.060       Metal3  0.200
``out_tdata[31]``     E     1110.900       Metal3  0.200
``out_tdata[32]``     E     1111.740       Metal3  0.200
``out_tdata[33]``     E     1112.580       Metal3  0.200
``out_tdata[34]``     E     1113.420       Metal3  0.200
``out_tdata[35]``     E     1114.260       Metal3  0.200
``out_tdata[36]``     E     1115.100       Metal3  0.200
``out_tdata[37]``     E     1115.940       Metal3  0.200
``out_tdata[38]``     E     1116.780       Metal3  0.200
``out_tdata[39]``     E     1117.620       Metal3  0.200
``out_tdata[40]``     E     1118.460       Metal3  0.200
``out_tdata[41]``     E     1119.300       Metal3  0.200
``out_tdata[42]``     E     1120.140       Metal3  0.200
``out_tdata[43]``     E     1120.980       Metal3  0.200
``out_tdata[44]``     E     1121.820       Metal3  0.200
``out_tdata[45]``     E     1122.660       Metal3  0.200
``out_tdata[46]``     E     1123.500       Metal3  0.200
``out_tdata[47]``     E     1124.340       Metal3  0.200
``out_tdata[48]``     E     1125.180       Metal3  0.200
``out_tdata[49]``     E     1126.020       Metal3  0.200
``out_tdata[50]``     E     1126.860       Metal3  0.200
``out_tdata[51]``     E     1127.700       Metal3  0.200
``out_tdata[52]``     E     1128.540       Metal3  0.200
``out_tdata[53]``     E     1129.380       Metal3  0.200
``out_tdata[54]``     E     1130.220       Metal3  0.200
``out_tdata[55]``     E     1131.060       Metal3  0.200
``out_tdata[56]``     E     1131.900       Metal3  0.200
``out_tdata[57]``     E     1132.740       Metal3  0.200
``out_tdata[58]``     E     1133.580       Metal3  0.200
``out_tdata[59]``     E     1134.420       Metal3  0.200
``out_tdata[60]``     E     1135.260       Metal3  0.200
``out_tdata[61]``     E     1136.100       Metal3  0.200
``out_tdata[62]``     E     1136.940       Metal3  0.200
``out_tdata[63]``     E     1137.780       Metal3  0.200
``out_tdata[64]``     E     1138.620       Metal3  0.200
``out_tdata[65]``     E     1139.460       Metal3  0.200
``out_tdata[66]``     E     1140.300       Metal3  0.200
``out_tdata[67]``     E     1141.140       Metal3  0.200
``out_tdata[68]``     E     1141.980       Metal3  0.200
``out_tdata[69]``     E     1142.820       Metal3  0.200
``out_tdata[70]``     E     1143.660       Metal3  0.200
``out_tdata[71]``     E     1144.500       Metal3  0.200
``out_tdata[72]``     E     1145.340       Metal3  0.200
``out_tdata[73]``     E     1146.180       Metal3  0.200
``out_tdata[74]``     E     1147.020       Metal3  0.200
``out_tdata[75]``     E     1147.860       Metal3  0.200
``out_tdata[76]``     E     1148.700       Metal3  0.200
``out_tdata[77]``     E     1149.540       Metal3  0.200
``out_tdata[78]``     E     1150.380       Metal3  0.200
``out_tdata[79]``     E     1151.220       Metal3  0.200
``out_tdata[80]``     E     1152.060       Metal3  0.200
``clk_a``             E     1158.780       Metal3  0.200
``clk_b``             E     1159.620       Metal3  0.200
``scan_clk``          E     1160.460       Metal3  0.200
``rst_n``             E     1161.300       Metal3  0.200
``out_tdata[81]``     E     1168.860       Metal3  0.200
``out_tdata[82]``     E     1169.700       Metal3  0.200
``out_tdata[83]``     E     1170.540       Metal3  0.200
``out_tdata[84]``     E     1171.380       Metal3  0.200
``out_tdata[85]``     E     1172.220       Metal3  0.200
``out_tdata[86]``     E     1173.060       Metal3  0.200
``out_tdata[87]``     E     1173.900       Metal3  0.200
``out_tdata[88]``     E     1174.740       Metal3  0.200
``out_tdata[89]``     E     1175.580       Metal3  0.200
``out_tdata[90]``     E     1176.420       Metal3  0.200
``out_tdata[91]``     E     1177.260       Metal3  0.200
``out_tdata[92]``     E     1178.100       Metal3  0.200
``out_tdata[93]``     E     1178.940       Metal3  0.200
``out_tdata[94]``     E     1179.780       Metal3  0.200
``out_tdata[95]``     E     1180.620       Metal3  0.200
``out_tdata[96]``     E     1181.460       Metal3  0.200
``out_tdata[97]``     E     1182.300       Metal3  0.200
``out_tdata[98]``     E     1183.140       Metal3  0.200
``out_tdata[99]``     E     1183.980       Metal3  0.200
``out_tdata[100]``    E     1184.820       Metal3  0.200
``out_tdata[101]``    E     1185.660       Metal3  0.200
``out_tdata[102]``    E     1186.500       Metal3  0.200
``out_tdata[103]``    E     1187.340       Metal3  0.200
``out_tdata[104]``    E     1188.180       Metal3  0.200
``out_tdata[105]``    E     1189.020       Metal3  0.200
``out_tdata[106]``    E     1189.860       Metal3  0.200
``out_tdata[107]``    E     1190.700       Metal3  0.200
``out_tdata[108]``    E     1191.540       Metal3  0.200
``out_tdata[109]``    E     1192.380       Metal3  0.200
``out_tdata[110]``    E     1193.220       Metal3  0.200
``out_tdata[111]``    E     1194.060       Metal3  0.200
``out_tdata[112]``    E     1194.900       Metal3  0.200
``out_tdata[113]``    E     1195.740       Metal3  0.200
``out_tdata[114]``    E     1196.580       Metal3  0.200
``out_tdata[115]``    E     1197.420       Metal3  0.200
``out_tdata[116]``    E     1198.260       Metal3  0.200
``out_tdata[117]``    E     1199.100       Metal3  0.200
``out_tdata[118]``    E     1199.940       Metal3  0.200
``out_tdata[119]``    E     1200.780       Metal3  0.200
``out_tdata[120]``    E     1201.620       Metal3  0.200
``out_tdata[121]``    E     1202.460       Metal3  0.200
``out_tdata[122]``    E     1203.300       Metal3  0.200
``out_tdata[123]``    E     1204.140       Metal3  0.200
``out_tdata[124]``    E     1204.980       Metal3  0.200
``out_tdata[125]``    E     1205.820       Metal3  0.200
``out_tdata[126]``    E     1206.660       Metal3  0.200
``out_tdata[127]``    E     1207.500       Metal3  0.200
``out_tdata[128]``    E     1208.340       Metal3  0.200
``out_tdata[129]``    E     1209.180       Metal3  0.200
``out_tdata[130]``    E     1210.020       Metal3  0.200
``out_tdata[131]``    E     1210.860       Metal3  0.200
``out_tdata[132]``    E     1211.700       Metal3  0.200
``out_tdata[133]``    E     1212.540       Metal3  0.200
``out_tdata[134]``    E     1213.380       Metal3  0.200
``out_tdata[135]``    E     1214.220       Metal3  0.200
``out_tdata[136]``    E     1215.060       Metal3  0.200
``out_tdata[137]``    E     1215.900       Metal3  0.200
``out_tdata[138]``    E     1216.740       Metal3  0.200
``out_tdata[139]``    E     1217.580       Metal3  0.200
``out_tdata[140]``    E     1218.420       Metal3  0.200
``out_tdata[141]``    E     1219.260       Metal3  0.200
``out_tdata[142]``    E     1220.100       Metal3  0.200
``out_tdata[143]``    E     1220.940       Metal3  0.200
``out_tdata[144]``    E     1221.780       Metal3  0.200
``out_tdata[145]``    E     1222.620       Metal3  0.200
``out_tdata[146]``    E     1223.460       Metal3  0.200
``out_tdata[147]``    E     1224.300       Metal3  0.200
``out_tdata[148]``    E     1225.140       Metal3  0.200
``out_tdata[149]``    E     1225.980       Metal3  0.200
``out_tdata[150]``    E     1226.820       Metal3  0.200
``out_tdata[151]``    E     1227.660       Metal3  0.200
``out_tdata[152]``    E     1228.500       Metal3  0.200
``out_tdata[153]``    E     1229.340       Metal3  0.200
``out_tdata[154]``    E     1230.180       Metal3  0.200
``out_tdata[155]``    E     1231.020       Metal3  0.200
``out_tdata[156]``    E     1231.860       Metal3  0.200
``out_tdata[157]``    E     1232.700       Metal3  0.200
``out_tdata[158]``    E     1233.540       Metal3  0.200
``out_tdata[159]``    E     1234.380       Metal3  0.200
``out_tvalid``        E     1235.220       Metal3  0.200
``out_tuser``         E     1236.060       Metal3  0.200
``test_mode``         S     3120.960       Metal4  0.200
``scan_en``           S     3121.920       Metal4  0.200
``scan_in[0]``        S     3122.880       Metal4  0.200
``scan_in[1]``        S     3123.840       Metal4  0.200
``scan_in[2]``        S     3124.800       Metal4  0.200
``scan_in[3]``        S     3125.760       Metal4  0.200
``scan_in[4]``        S     3126.720       Metal4  0.200
``scan_in[5]``        S     3127.680       Metal4  0.200
``scan_in[6]``        S     3128.640       Metal4  0.200
``scan_in[7]``        S     3129.600       Metal4  0.200
``scan_in[8]``        S     3130.560       Metal4  0.200
``scan_in[9]``        S     3131.520       Metal4  0.200
``scan_in[10]``       S     3132.480       Metal4  0.200
``scan_in[11]``       S     3133.440       Metal4  0.200
``scan_in[12]``       S     3134.400       Metal4  0.200
``scan_in[13]``       S     3135.360       Metal4  0.200
``scan_in[14]``       S     3136.320       Metal4  0.200
``scan_in[15]``       S     3137.280       Metal4  0.200
``scan_in[16]``       S     3138.240       Metal4  0.200
``scan_in[17]``       S     3139.200       Metal4  0.200
``scan_in[18]``       S     3140.160       Metal4  0.200
``scan_in[19]``       S     3141.120       Metal4  0.200
``scan_out[0]``       S     3142.080       Metal4  0.200
``scan_out[1]``       S     3143.040       Metal4  0.200
``scan_out[2]``       S     3144.000       Metal4  0.200
``scan_out[3]``       S     3144.960       Metal4  0.200
``scan_out[4]``       S     3145.920       Metal4  0.200
``scan_out[5]``       S     3146.880       Metal4  0.200
``scan_out[6]``       S     3147.840       Metal4  0.200
``scan_out[7]``       S     3148.800       Metal4  0.200
``scan_out[8]``       S     3149.760       Metal4  0.200
``scan_out[9]``       S     3150.720       Metal4  0.200
``scan_out[10]``      S     3151.680       Metal4  0.200
``scan_out[11]``      S     3152.640       Metal4  0.200
``scan_out[12]``      S     3153.600       Metal4  0.200
``scan_out[13]``      S     3154.560       Metal4  0.200
``scan_out[14]``      S     3155.520       Metal4  0.200
``scan_out[15]``      S     3156.480       Metal4  0.200
``scan_out[16]``      S     3157.440       Metal4  0.200
``scan_out[17]``      S     3158.400       Metal4  0.200
``scan_out[18]``      S     3159.360       Metal4  0.200
``scan_out[19]``      S     3160.320       Metal4  0.200
``ap0_tdata[0]``      W     262.920        Metal3  0.200
``ap0_tdata[1]``      W     263.760        Metal3  0.200
``ap0_tdata[2]``      W     264.600        Metal3  0.200
``ap0_tdata[3]``      W     265.440        Metal3  0.200
``ap0_tdata[4]``      W     266.280        Metal3  0.200
``ap0_tdata[5]``      W     267.120        Metal3  0.200
``ap0_tdata[6]``      W     267.960        Metal3  0.200
``ap0_tdata[7]``      W     268.800        Metal3  0.200
``ap0_tdata[8]``      W     269.640        Metal3  0.200
``ap0_tdata[9]``      W     270.480        Metal3  0.200
``ap0_tdata[10]``     W     271.320        Metal3  0.200
``ap0_tdata[11]``     W     272.160        Metal3  0.200
``ap0_tdata[12]``     W     273.000        Metal3  0.200
``ap0_tdata[13]``     W     273.840        Metal3  0.200
``ap0_tdata[14]``     W     274.680        Metal3  0.200
``ap0_tdata[15]``     W     275.520        Metal3  0.200
``ap0_tdata[16]``     W     276.360        Metal3  0.200
``ap0_tdata[17]``     W     277.200        Metal3  0.200
``ap0_tdata[18]``     W     278.040        Metal3  0.200
``ap0_tdata[19]``     W     278.880        Metal3  0.200
``ap0_tdata[20]``     W     279.720        Metal3  0.200
``ap0_tdata[21]``     W     280.560        Metal3  0.200
``ap0_tdata[22]``     W     281.400        Metal3  0.200
``ap0_tdata[23]``     W     282.240        Metal3  0.200
``ap0_tdata[24]``     W     283.080        Metal3  0.200
``ap0_tdata[25]``     W     283.920        Metal3  0.200
``ap0_tdata[26]``     W     284.760        Metal3  0.200
``ap0_tdata[27]``     W     285.600        Metal3  0.200
``ap0_tdata[28]``     W     286.440        Metal3  0.200
``ap0_tdata[29]``     W     287.280        Metal3  0.200
``ap0_tdata[30]``     W     288.120        Metal3  0.200
``ap0_tdata[31]``     W     288.960        Metal3  0.200
``ap0_tdata[32]``     W     289.800        Metal3  0.200
``ap0_tdata[33]``     W     290.640        Metal3  0.200
``ap0_tdata[34]``     W     291.480        Metal3  0.200
``ap0_tdata[35]``     W     292.320        Metal3  0.200
``ap0_tdata[36]``     W     293.160        Metal3  0.200
``ap0_tdata[37]``     W     294.000        Metal3  0.200
``ap0_tdata[38]``     W     294.840        Metal3  0.200
``ap0_tdata[39]``     W     295.680        Metal3  0.200
``ap0_tdata[40]``     W     296.520        Metal3  0.200
``ap0_tdata[41]``     W     297.360        Metal3  0.200
``ap0_tdata[42]``     W     298.200        Metal3  0.200
``ap0_tdata[43]``     W     299.040        Metal3  0.200
``ap0_tdata[44]``     W     299.880        Metal3  0.200
``ap0_tdata[45]``     W     300.720        Metal3  0.200
``ap0_tdata[46]``     W     301.560        Metal3  0.200
``ap0_tdata[47]``     W     302.400        Metal3  0.200
``ap0_tdata[48]``     W     303.240        Metal3  0.200
``ap0_tdata[49]``     W     304.080        Metal3  0.200
``ap0_tdata[50]``     W     304.920        Metal3  0.200
``ap0_tdata[51]``     W     305.760        Metal3  0.200
``ap0_tdata[52]``     W     306.600        Metal3  0.200
``ap0_tdata[53]``     W     307.440        Metal3  0.200
``ap0_tdata[54]``     W     308.280        Metal3  0.200
``ap0_tdata[55]``     W     309.120        Metal3  0.200
``ap0_tdata[56]``     W     309.960        Metal3  0.200
``ap0_tdata[57]``     W     310.800        Metal3  0.200
``ap0_tdata[58]``     W     311.640        Metal3  0.200
``ap0_tdata[59]``     W     312.480        Metal3  0.200
``ap0_tdata[60]``     W     313.320        Metal3  0.200
``ap0_tdata[61]``     W     314.160        Metal3  0.200
``ap0_tdata[62]``     W     315.000        Metal3  0.200
``ap0_tdata[63]``     W     315.840        Metal3  0.200
``ap0_tuser``         W     316.680        Metal3  0.200
``ap0_tvalid``        W     317.520        Metal3  0.200
``ap1_tdata[0]``      W     842.520        Metal3  0.200
``ap1_tdata[1]``      W     843.360        Metal3  0.200
``ap1_tdata[2]``      W     844.200        Metal3  0.200
``ap1_tdata[3]``      W     845.040        Metal3  0.200
``ap1_tdata[4]``      W     845.880        Metal3  0.200
``ap1_tdata[5]``      W     846.720        Metal3  0.200
``ap1_tdata[6]``      W     847.560        Metal3  0.200
``ap1_tdata[7]``      W     848.400        Metal3  0.200
``ap1_tdata[8]``      W     849.240        Metal3  0.200
``ap1_tdata[9]``      W     850.080        Metal3  0.200
``ap1_tdata[10]``     W     850.920        Metal3  0.200
``ap1_tdata[11]``     W     851.760        Metal3  0.200
``ap1_tdata[12]``     W     852.600        Metal3  0.200
``ap1_tdata[13]``     W     853.440        Metal3  0.200
``ap1_tdata[14]``     W     854.280        Metal3  0.200
``ap1_tdata[15]``     W     855.120        Metal3  0.200
``ap1_tdata[16]``     W     855.960        Metal3  0.200
``ap1_tdata[17]``     W     856.800        Metal3  0.200
``ap1_tdata[18]``     W     857.640        Metal3  0.200
``ap1_tdata[19]``     W     858.480        Metal3  0.200
``ap1_tdata[20]``     W     859.320        Metal3  0.200
``ap1_tdata[21]``     W     860.160        Metal3  0.200
``ap1_tdata[22]``     W     861.000        Metal3  0.200
``ap1_tdata[23]``     W     861.840        Metal3  0.200
``ap1_tdata[24]``     W     862.680        Metal3  0.200
``ap1_tdata[25]``     W     863.520        Metal3  0.200
``ap1_tdata[26]``     W     864.360        Metal3  0.200
``ap1_tdata[27]``     W     865.200        Metal3  0.200
``ap1_tdata[28]``     W     866.040        Metal3  0.200
``ap1_tdata[29]``     W     866.880        Metal3  0.200
``ap1_tdata[30]``     W     867.720        Metal3  0.200
``ap1_tdata[31]``     W     868.560        Metal3  0.200
``ap1_tdata[32]``     W     869.400        Metal3  0.200
``ap1_tdata[33]``     W     870.240        Metal3  0.200
``ap1_tdata[34]``     W     871.080        Metal3  0.200
``ap1_tdata[35]``     W     871.920        Metal3  0.200
``ap1_tdata[36]``     W     872.760        Metal3  0.200
``ap1_tdata[37]``     W     873.600        Metal3  0.200
``ap1_tdata[38]``     W     874.440        Metal3  0.200
``ap1_tdata[39]``     W     875.280        Metal3  0.200
``ap1_tdata[40]``     W     876.120        Metal3  0.200
``ap1_tdata[41]``     W     876.960        Metal3  0.200
``ap1_tdata[42]``     W     877.800        Metal3  0.200
``ap1_tdata[43]``     W     878.640        Metal3  0.200
``ap1_tdata[44]``     W     879.480        Metal3  0.200
``ap1_tdata[45]``     W     880.320        Metal3  0.200
``ap1_tdata[46]``     W     881.160        Metal3  0.200
``ap1_tdata[47]``     W     882.000        Metal3  0.200
``ap1_tdata[48]``     W     882.840        Metal3  0.200
``ap1_tdata[49]``     W     883.680        Metal3  0.200
``ap1_tdata[50]``     W     884.520        Metal3  0.200
``ap1_tdata[51]``     W     885.360        Metal3  0.200
``ap1_tdata[52]``     W     886.200        Metal3  0.200
``ap1_tdata[53]``     W     887.040        Metal3  0.200
``ap1_tdata[54]``     W     887.880        Metal3  0.200
``ap1_tdata[55]``     W     888.720        Metal3  0.200
``ap1_tdata[56]``     W     889.560        Metal3  0.200
``ap1_tdata[57]``     W     890.400        Metal3  0.200
``ap1_tdata[58]``     W     891.240        Metal3  0.200
``ap1_tdata[59]``     W     892.080        Metal3  0.200
``ap1_tdata[60]``     W     892.920        Metal3  0.200
``ap1_tdata[61]``     W     893.760        Metal3  0.200
``ap1_tdata[62]``     W     894.600        Metal3  0.200
``ap1_tdata[63]``     W     895.440        Metal3  0.200
``ap1_tuser``         W     896.280        Metal3  0.200
``ap1_tvalid``        W     897.120        Metal3  0.200
``ap2_tdata[0]``      W     1421.700       Metal3  0.200
``ap2_tdata[1]``      W     1422.540       Metal3  0.200
``ap2_tdata[2]``      W     1423.380       Metal3  0.200
``ap2_tdata[3]``      W     1424.220       Metal3  0.200
``ap2_tdata[4]``      W     1425.060       Metal3  0.200
``ap2_tdata[5]``      W     1425.900       Metal3  0.200
``ap2_tdata[6]``      W     1426.740       Metal3  0.200
``ap2_tdata[7]``      W     1427.580       Metal3  0.200
``ap2_tdata[8]``      W     1428.420       Metal3  0.200
``ap2_tdata[9]``      W     1429.260       Metal3  0.200
``ap2_tdata[10]``     W     1430.100       Metal3  0.200
``ap2_tdata[11]``     W     1430.940       Metal3  0.200
``ap2_tdata[12]``     W     1431.780       Metal3  0.200
``ap2_tdata[13]``     W     1432.620       Metal3  0.200
``ap2_tdata[14]``     W     1433.460       Metal3  0.200
``ap2_tdata[15]``     W     1434.300       Metal3  0.200
``ap2_tdata[16]``     W     1435.140       Metal3  0.200
``ap2_tdata[17]``     W     1435.980       Metal3  0.200
``ap2_tdata[18]``     W     1436.820       Metal3  0.200
``ap2_tdata[19]``     W     1437.660       Metal3  0.200
``ap2_tdata[20]``     W     1438.500       Metal3  0.200
``ap2_tdata[21]``     W     1439.340       Metal3  0.200
``ap2_tdata[22]``     W     1440.180       Metal3  0.200
``ap2_tdata[23]``     W     1441.020       Metal3  0.200
``ap2_tdata[24]``     W     1441.860       Metal3  0.200
``ap2_tdata[25]``     W     1442.700       Metal3  0.200
``ap2_tdata[26]``     W     1443.540       Metal3  0.200
``ap2_tdata[27]``     W     1444.380       Metal3  0.200
``ap2_tdata[28]``     W     1445.220       Metal3  0.200
``ap2_tdata[29]``     W     1446.060       Metal3  0.200
``ap2_tdata[30]``     W     1446.900       Metal3  0.200
``ap2_tdata[31]``     W     1447.740       Metal3  0.200
``ap2_tdata[32]``     W     1448.580       Metal3  0.200
``ap2_tdata[33]``     W     1449.420       Metal3  0.200
``ap2_tdata[34]``     W     1450.260       Metal3  0.200
``ap2_tdata[35]``     W     1451.100       Metal3  0.200
``ap2_tdata[36]``     W     1451.940       Metal3  0.200
``ap2_tdata[37]``     W     1452.780       Metal3  0.200
``ap2_tdata[38]``     W     1453.620       Metal3  0.200
``ap2_tdata[39]``     W     1454.460       Metal3  0.200
``ap2_tdata[40]``     W     1455.300       Metal3  0.200
``ap2_tdata[41]``     W     1456.140       Metal3  0.200
``ap2_tdata[42]``     W     1456.980       Metal3  0.200
``ap2_tdata[43]``     W     1457.820       Metal3  0.200
``ap2_tdata[44]``     W     1458.660       Metal3  0.200
``ap2_tdata[45]``     W     1459.500       Metal3  0.200
``ap2_tdata[46]``     W     1460.340       Metal3  0.200
``ap2_tdata[47]``     W     1461.180       Metal3  0.200
``ap2_tdata[48]``     W     1462.020       Metal3  0.200
``ap2_tdata[49]``     W     1462.860       Metal3  0.200
``ap2_tdata[50]``     W     1463.700       Metal3  0.200
``ap2_tdata[51]``     W     1464.540       Metal3  0.200
``ap2_tdata[52]``     W     1465.380       Metal3  0.200
``ap2_tdata[53]``     W     1466.220       Metal3  0.200
``ap2_tdata[54]``     W     1467.060       Metal3  0.200
``ap2_tdata[55]``     W     1467.900       Metal3  0.200
``ap2_tdata[56]``     W     1468.740       Metal3  0.200
``ap2_tdata[57]``     W     1469.580       Metal3  0.200
``ap2_tdata[58]``     W     1470.420       Metal3  0.200
``ap2_tdata[59]``     W     1471.260       Metal3  0.200
``ap2_tdata[60]``     W     1472.100       Metal3  0.200
``ap2_tdata[61]``     W     1472.940       Metal3  0.200
``ap2_tdata[62]``     W     1473.780       Metal3  0.200
``ap2_tdata[63]``     W     1474.620       Metal3  0.200
``ap2_tuser``         W     1475.460       Metal3  0.200
``ap2_tvalid``        W     1476.300       Metal3  0.200
``ap3_tdata[0]``      W     2001.300       Metal3  0.200
``ap3_tdata[1]``      W     2002.140       Metal3  0.200
``ap3_tdata[2]``      W     2002.980       Metal3  0.200
``ap3_tdata[3]``      W     2003.820       Metal3  0.200
``ap3_tdata[4]``      W     2004.660       Metal3  0.200
``ap3_tdata[5]``      W     2005.500       Metal3  0.200
``ap3_tdata[6]``      W     2006.340       Metal3  0.200
``ap3_tdata[7]``      W     2007.180       Metal3  0.200
``ap3_tdata[8]``      W     2008.020       Metal3  0.200
``ap3_tdata[9]``      W     2008.860       Metal3  0.200
``ap3_tdata[10]``     W     2009.700       Metal3  0.200
``ap3_tdata[11]``     W     2010.540       Metal3  0.200
``ap3_tdata[12]``     W     2011.380       Metal3  0.200
``ap3_tdata[13]``     W     2012.220       Metal3  0.200
``ap3_tdata[14]``     W     2013.060       Metal3  0.200
``ap3_tdata[15]``     W     2013.900       Metal3  0.200
``ap3_tdata[16]``     W     2014.740       Metal3  0.200
``ap3_tdata[17]``     W     2015.580       Metal3  0.200
``ap3_tdata[18]``     W     2016.420       Metal3  0.200
``ap3_tdata[19]``     W     2017.260       Metal3  0.200
``ap3_tdata[20]``     W     2018.100       Metal3  0.200
``ap3_tdata[21]``     W     2018.940       Metal3  0.200
``ap3_tdata[22]``     W     2019.780       Metal3  0.200
``ap3_tdata[23]``     W     2020.620       Metal3  0.200
``ap3_tdata[24]``     W     2021.460       Metal3  0.200
``ap3_tdata[25]``     W     2022.300       Metal3  0.200
``ap3_tdata[26]``     W     2023.140       Metal3  0.200
``ap3_tdata[27]``     W     2023.980       Metal3  0.200
``ap3_tdata[28]``     W     2024.820       Metal3  0.200
``ap3_tdata[29]``     W     2025.660       Metal3  0.200
``ap3_tdata[30]``     W     2026.500       Metal3  0.200
``ap3_tdata[31]``     W     2027.340       Metal3  0.200
``ap3_tdata[32]``     W     2028.180       Metal3  0.200
``ap3_tdata[33]``     W     2029.020       Metal3  0.200
``ap3_tdata[34]``     W     2029.860       Metal3  0.200
``ap3_tdata[35]``     W     2030.700       Metal3  0.200
``ap3_tdata[36]``     W     2031.540       Metal3  0.200
``ap3_tdata[37]``     W     2032.380       Metal3  0.200
``ap3_tdata[38]``     W     2033.220       Metal3  0.200
``ap3_tdata[39]``     W     2034.060       Metal3  0.200
``ap3_tdata[40]``     W     2034.900       Metal3  0.200
``ap3_tdata[41]``     W     2035.740       Metal3  0.200
``ap3_tdata[42]``     W     2036.580       Metal3  0.200
``ap3_tdata[43]``     W     2037.420       Metal3  0.200
``ap3_tdata[44]``     W     2038.260       Metal3  0.200
``ap3_tdata[45]``     W     2039.100       Metal3  0.200
``ap3_tdata[46]``     W     2039.940       Metal3  0.200
``ap3_tdata[47]``     W     2040.780       Metal3  0.200
``ap3_tdata[48]``     W     2041.620       Metal3  0.200
``ap3_tdata[49]``     W     2042.460       Metal3  0.200
``ap3_tdata[50]``     W     2043.300       Metal3  0.200
``ap3_tdata[51]``     W     2044.140       Metal3  0.200
``ap3_tdata[52]``     W     2044.980       Metal3  0.200
``ap3_tdata[53]``     W     2045.820       Metal3  0.200
``ap3_tdata[54]``     W     2046.660       Metal3  0.200
``ap3_tdata[55]``     W     2047.500       Metal3  0.200
``ap3_tdata[56]``     W     2048.340       Metal3  0.200
``ap3_tdata[57]``     W     2049.180       Metal3  0.200
``ap3_tdata[58]``     W     2050.020       Metal3  0.200
``ap3_tdata[59]``     W     2050.860       Metal3  0.200
``ap3_tdata[60]``     W     2051.700       Metal3  0.200
``ap3_tdata[61]``     W     2052.540       Metal3  0.200
``ap3_tdata[62]``     W     2053.380       Metal3  0.200
``ap3_tdata[63]``     W     2054.220       Metal3  0.200
``ap3_tuser``         W     2055.060       Metal3  0.200
``ap3_tvalid``        W     2055.900       Metal3  0.200
====================  ====  =============  ======  ==========

Supply pins
-----------

The supply pins are the stripes of the power grid's top layer, which lie over the core and not on an edge.

=======  ======  =========  =======  ==========
Pin      Use     Layer      Stripes  Width (um)
=======  ======  =========  =======  ==========
``VSS``  ground  TopMetal2  31       5.000
``VDD``  power   TopMetal2  30       5.000
=======  ======  =========  =======  ==========
