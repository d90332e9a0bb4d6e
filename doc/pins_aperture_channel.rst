.. Written by scripts/views/pin_table.tcl at commit 8c45dafdef83e75860590cfe4f3305f97667cd94 from build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/eco/6_final.odb

Pin order of aperture_channel
=============================

The die of aperture_channel measures 2831.520 um by 559.440 um and has 388 signal pins (0 north, 322 east, 0 south and 66 west).
The table lists them edge by edge, in order along each edge: west to east on the north and south edges, south to north on the east and west edges.
A pin's position is the centre of its shape, measured along the edge from the die's south-west corner, and its width is the shape's extent along the edge.

=======================  ====  =============  ======  ==========
Pin                      Edge  Position (um)  Layer   Width (um)
=======================  ====  =============  ======  ==========
``soft_tvalid``          E     95.760         Metal3  0.200
``soft_tuser_early``     E     96.600         Metal3  0.200
``soft_tuser``           E     97.440         Metal3  0.200
``soft_tdata[127]``      E     98.280         Metal3  0.200
``soft_tdata[126]``      E     99.120         Metal3  0.200
``soft_tdata[125]``      E     99.960         Metal3  0.200
``soft_tdata[124]``      E     100.800        Metal3  0.200
``soft_tdata[123]``      E     101.640        Metal3  0.200
``soft_tdata[122]``      E     102.480        Metal3  0.200
``soft_tdata[121]``      E     103.320        Metal3  0.200
``soft_tdata[120]``      E     104.160        Metal3  0.200
``soft_tdata[119]``      E     105.000        Metal3  0.200
``soft_tdata[118]``      E     105.840        Metal3  0.200
``soft_tdata[117]``      E     106.680        Metal3  0.200
``soft_tdata[116]``      E     107.520        Metal3  0.200
``soft_tdata[115]``      E     108.360        Metal3  0.200
``soft_tdata[114]``      E     109.200        Metal3  0.200
``soft_tdata[113]``      E     110.040        Metal3  0.200
``soft_tdata[112]``      E     110.880        Metal3  0.200
``soft_tdata[111]``      E     111.720        Metal3  0.200
``soft_tdata[110]``      E     112.560        Metal3  0.200
``soft_tdata[109]``      E     113.400        Metal3  0.200
``soft_tdata[108]``      E     114.240        Metal3  0.200
``soft_tdata[107]``      E     115.080        Metal3  0.200
``soft_tdata[106]``      E     115.920        Metal3  0.200
``soft_tdata[105]``      E     116.760        Metal3  0.200
``soft_tdata[104]``      E     117.600        Metal3  0.200
``soft_tdata[103]``      E     118.440        Metal3  0.200
``soft_tdata[102]``      E     119.280        Metal3  0.200
``soft_tdata[101]``      E     120.120        Metal3  0.200
``soft_tdata[100]``      E     120.960        Metal3  0.200
``soft_tdata[99]``       E     121.800        Metal3  0.200
``soft_tdata[98]``       E     122.640        Metal3  0.200
``soft_tdata[97]``       E     123.480        Metal3  0.200
``soft_tdata[96]``       E     124.320        Metal3  0.200
``soft_tdata[95]``       E     125.160        Metal3  0.200
``soft_tdata[94]``       E     126.000        Metal3  0.200
``soft_tdata[93]``       E     126.840        Metal3  0.200
``soft_tdata[92]``       E     127.680        Metal3  0.200
``soft_tdata[91]``       E     128.520        Metal3  0.200
``soft_tdata[90]``       E     129.360        Metal3  0.200
``soft_tdata[89]``       E     130.200        Metal3  0.200
``soft_tdata[88]``       E     131.040        Metal3  0.200
``soft_tdata[87]``       E     131.880        Metal3  0.200
``soft_tdata[86]``       E     132.720        Metal3  0.200
``soft_tdata[85]``       E     133.560        Metal3  0.200
``soft_tdata[84]``       E     134.400        Metal3  0.200
``soft_tdata[83]``       E     135.240        Metal3  0.200
``soft_tdata[82]``       E     136.080        Metal3  0.200
``soft_tdata[81]``       E     136.920        Metal3  0.200
``soft_tdata[80]``       E     137.760        Metal3  0.200
``soft_tdata[79]``       E     138.600        Metal3  0.200
``soft_tdata[78]``       E     139.440        Metal3  0.200
``soft_tdata[77]``       E     140.280        Metal3  0.200
``soft_tdata[76]``       E     141.120        Metal3  0.200
``soft_tdata[75]``       E     141.960        Metal3  0.200
``soft_tdata[74]``       E     142.800        Metal3  0.200
``soft_tdata[73]``       E     143.640        Metal3  0.200
``soft_tdata[72]``       E     144.480        Metal3  0.200
``soft_tdata[71]``       E     145.320        Metal3  0.200
``soft_tdata[70]``       E     146.160        Metal3  0.200
``soft_tdata[69]``       E     147.000        Metal3  0.200
``soft_tdata[68]``       E     147.840        Metal3  0.200
``soft_tdata[67]``       E     148.680        Metal3  0.200
``soft_tdata[66]``       E     149.520        Metal3  0.200
``soft_tdata[65]``       E     150.360        Metal3  0.200
``soft_tdata[64]``       E     151.200        Metal3  0.200
``soft_tdata[63]``       E     152.040        Metal3  0.200
``soft_tdata[62]``       E     152.880        Metal3  0.200
``soft_tdata[61]``       E     153.720        Metal3  0.200
``soft_tdata[60]``       E     154.560        Metal3  0.200
``soft_tdata[59]``       E     155.400        Metal3  0.200
``soft_tdata[58]``       E     156.240        Metal3  0.200
``soft_tdata[57]``       E     157.080        Metal3  0.200
``soft_tdata[56]``       E     157.920        Metal3  0.200
``soft_tdata[55]``       E     158.760        Metal3  0.200
``soft_tdata[54]``       E     159.600        Metal3  0.200
``soft_tdata[53]``       E     160.440        Metal3  0.200
``soft_tdata[52]``       E     161.280        Metal3  0.200
``soft_tdata[51]``       E     162.120        Metal3  0.200
``soft_tdata[50]``       E     162.960        Metal3  0.200
``soft_tdata[49]``       E     163.800        Metal3  0.200
``soft_tdata[48]``       E     164.640        Metal3  0.200
``soft_tdata[47]``       E     165.480        Metal3  0.200
``soft_tdata[46]``       E     166.320        Metal3  0.200
``soft_tdata[45]``       E     167.160        Metal3  0.200
``soft_tdata[44]``       E     168.000        Metal3  0.200
``soft_tdata[43]``       E     168.840        Metal3  0.200
``soft_tdata[42]``       E     169.680        Metal3  0.200
``soft_tdata[41]``       E     170.520        Metal3  0.200
``soft_tdata[40]``       E     171.360        Metal3  0.200
``soft_tdata[39]``       E     172.200        Metal3  0.200
``soft_tdata[38]``       E     173.040        Metal3  0.200
``soft_tdata[37]``       E     173.880        Metal3  0.200
``soft_tdata[36]``       E     174.720        Metal3  0.200
``soft_tdata[35]``       E     175.560        Metal3  0.200
``soft_tdata[34]``       E     176.400        Metal3  0.200
``soft_tdata[33]``       E     177.240        Metal3  0.200
``soft_tdata[32]``       E     178.080        Metal3  0.200
``soft_tdata[31]``       E     178.920        Metal3  0.200
``soft_tdata[30]``       E     179.760        Metal3  0.200
``soft_tdata[29]``       E     180.600        Metal3  0.200
``soft_tdata[28]``       E     181.440        Metal3  0.200
``soft_tdata[27]``       E     182.280        Metal3  0.200
``soft_tdata[26]``       E     183.120        Metal3  0.200
``soft_tdata[25]``       E     183.960        Metal3  0.200
``soft_tdata[24]``       E     184.800        Metal3  0.200
``soft_tdata[23]``       E     185.640        Metal3  0.200
``soft_tdata[22]``       E     186.480        Metal3  0.200
``soft_tdata[21]``       E     187.320        Metal3  0.200
``soft_tdata[20]``       E     188.160        Metal3  0.200
``soft_tdata[19]``       E     189.000        Metal3  0.200
``soft_tdata[18]``       E     189.840        Metal3  0.200
``soft_tdata[17]``       E     190.680        Metal3  0.200
``soft_tdata[16]``       E     191.520        Metal3  0.200
``soft_tdata[15]``       E     192.360        Metal3  0.200
``soft_tdata[14]``       E     193.200        Metal3  0.200
``soft_tdata[13]``       E     194.040        Metal3  0.200
``soft_tdata[12]``       E     194.880        Metal3  0.200
``soft_tdata[11]``       E     195.720        Metal3  0.200
``soft_tdata[10]``       E     196.560        Metal3  0.200
``soft_tdata[9]``        E     197.400        Metal3  0.200
``soft_tdata[8]``        E     198.240        Metal3  0.200
``soft_tdata[7]``        E     199.080        Metal3  0.200
``soft_tdata[6]``        E     199.920        Metal3  0.200
``soft_tdata[5]``        E     200.760        Metal3  0.200
``soft_tdata[4]``        E     201.600        Metal3  0.200
``soft_tdata[3]``        E     202.440        Metal3  0.200
``soft_tdata[2]``        E     203.280        Metal3  0.200
``soft_tdata[1]``        E     204.120        Metal3  0.200
``soft_tdata[0]``        E     204.960        Metal3  0.200
``fold_phase[7]``        E     214.200        Metal3  0.200
``fold_phase[6]``        E     215.040        Metal3  0.200
``fold_phase[5]``        E     215.880        Metal3  0.200
``fold_phase[4]``        E     216.720        Metal3  0.200
``fold_phase[3]``        E     217.560        Metal3  0.200
``fold_phase[2]``        E     218.400        Metal3  0.200
``fold_phase[1]``        E     219.240        Metal3  0.200
``fold_phase[0]``        E     220.080        Metal3  0.200
``fold_end``             E     220.920        Metal3  0.200
``fold_copy``            E     221.760        Metal3  0.200
``offset_integer[11]``   E     231.000        Metal3  0.200
``offset_integer[10]``   E     231.840        Metal3  0.200
``offset_integer[9]``    E     232.680        Metal3  0.200
``offset_integer[8]``    E     233.520        Metal3  0.200
``offset_integer[7]``    E     234.360        Metal3  0.200
``offset_integer[6]``    E     235.200        Metal3  0.200
``offset_integer[5]``    E     236.040        Metal3  0.200
``offset_integer[4]``    E     236.880        Metal3  0.200
``offset_integer[3]``    E     237.720        Metal3  0.200
``offset_integer[2]``    E     238.560        Metal3  0.200
``offset_integer[1]``    E     239.400        Metal3  0.200
``offset_integer[0]``    E     240.240        Metal3  0.200
``offset_fraction[2]``   E     241.080        Metal3  0.200
``offset_fraction[1]``   E     241.920        Metal3  0.200
``offset_fraction[0]``   E     242.760        Metal3  0.200
``cfg_period_code[2]``   E     243.600        Metal3  0.200
``cfg_period_code[1]``   E     244.440        Metal3  0.200
``cfg_period_code[0]``   E     245.280        Metal3  0.200
``cfg_hist_shift[3]``    E     246.120        Metal3  0.200
``cfg_hist_shift[2]``    E     246.960        Metal3  0.200
``cfg_hist_shift[1]``    E     247.800        Metal3  0.200
``cfg_hist_shift[0]``    E     248.640        Metal3  0.200
``cfg_gain[7]``          E     249.480        Metal3  0.200
``cfg_gain[6]``          E     250.320        Metal3  0.200
``cfg_gain[5]``          E     251.160        Metal3  0.200
``cfg_gain[4]``          E     252.000        Metal3  0.200
``cfg_gain[3]``          E     252.840        Metal3  0.200
``cfg_gain[2]``          E     253.680        Metal3  0.200
``cfg_gain[1]``          E     254.520        Metal3  0.200
``cfg_gain[0]``          E     255.360        Metal3  0.200
``cfg_disc_shift[4]``    E     256.200        Metal3  0.200
``cfg_disc_shift[3]``    E     257.040        Metal3  0.200
``cfg_disc_shift[2]``    E     257.880        Metal3  0.200
``cfg_disc_shift[1]``    E     258.720        Metal3  0.200
``cfg_disc_shift[0]``    E     259.560        Metal3  0.200
``cfg_corr_shift[3]``    E     260.400        Metal3  0.200
``cfg_corr_shift[2]``    E     261.240        Metal3  0.200
``cfg_corr_shift[1]``    E     262.080        Metal3  0.200
``cfg_corr_shift[0]``    E     262.920        Metal3  0.200
``rst_n``                E     272.160        Metal3  0.200
``test_mode``            E     273.000        Metal3  0.200
``scan_en``              E     273.840        Metal3  0.200
``scan_in[3]``           E     274.680        Metal3  0.200
``scan_in[2]``           E     275.520        Metal3  0.200
``scan_in[1]``           E     276.360        Metal3  0.200
``scan_in[0]``           E     277.200        Metal3  0.200
``clk_core``             E     279.720        Metal3  0.200
``scan_out[0]``          E     282.240        Metal3  0.200
``scan_out[1]``          E     283.080        Metal3  0.200
``scan_out[2]``          E     283.920        Metal3  0.200
``scan_out[3]``          E     284.760        Metal3  0.200
``search_base[0]``       E     294.000        Metal3  0.200
``search_base[1]``       E     294.840        Metal3  0.200
``search_base[2]``       E     295.680        Metal3  0.200
``search_base[3]``       E     296.520        Metal3  0.200
``search_base[4]``       E     297.360        Metal3  0.200
``search_base[5]``       E     298.200        Metal3  0.200
``search_fine``          E     299.040        Metal3  0.200
``template_first``       E     299.880        Metal3  0.200
``template_last``        E     300.720        Metal3  0.200
``template_valid``       E     301.560        Metal3  0.200
``template_window[0]``   E     302.400        Metal3  0.200
``template_window[1]``   E     303.240        Metal3  0.200
``template_window[2]``   E     304.080        Metal3  0.200
``template_window[3]``   E     304.920        Metal3  0.200
``template_window[4]``   E     305.760        Metal3  0.200
``template_window[5]``   E     306.600        Metal3  0.200
``template_window[6]``   E     307.440        Metal3  0.200
``template_window[7]``   E     308.280        Metal3  0.200
``template_window[8]``   E     309.120        Metal3  0.200
``template_window[9]``   E     309.960        Metal3  0.200
``template_window[10]``  E     310.800        Metal3  0.200
``template_window[11]``  E     311.640        Metal3  0.200
``template_window[12]``  E     312.480        Metal3  0.200
``template_window[13]``  E     313.320        Metal3  0.200
``template_window[14]``  E     314.160        Metal3  0.200
``template_window[15]``  E     315.000        Metal3  0.200
``template_window[16]``  E     315.840        Metal3  0.200
``template_window[17]``  E     316.680        Metal3  0.200
``template_window[18]``  E     317.520        Metal3  0.200
``template_window[19]``  E     318.360        Metal3  0.200
``template_window[20]``  E     319.200        Metal3  0.200
``template_window[21]``  E     320.040        Metal3  0.200
``template_window[22]``  E     320.880        Metal3  0.200
``template_window[23]``  E     321.720        Metal3  0.200
``template_window[24]``  E     322.560        Metal3  0.200
``template_window[25]``  E     323.400        Metal3  0.200
``template_window[26]``  E     324.240        Metal3  0.200
``template_window[27]``  E     325.080        Metal3  0.200
``template_window[28]``  E     325.920        Metal3  0.200
``template_window[29]``  E     326.760        Metal3  0.200
``template_window[30]``  E     327.600        Metal3  0.200
``template_window[31]``  E     328.440        Metal3  0.200
``template_window[32]``  E     329.280        Metal3  0.200
``template_window[33]``  E     330.120        Metal3  0.200
``template_window[34]``  E     330.960        Metal3  0.200
``template_window[35]``  E     331.800        Metal3  0.200
``template_window[36]``  E     332.640        Metal3  0.200
``template_window[37]``  E     333.480        Metal3  0.200
``template_window[38]``  E     334.320        Metal3  0.200
``template_window[39]``  E     335.160        Metal3  0.200
``template_window[40]``  E     336.000        Metal3  0.200
``template_window[41]``  E     336.840        Metal3  0.200
``template_window[42]``  E     337.680        Metal3  0.200
``template_window[43]``  E     338.520        Metal3  0.200
``template_window[44]``  E     339.360        Metal3  0.200
``template_window[45]``  E     340.200        Metal3  0.200
``template_window[46]``  E     341.040        Metal3  0.200
``template_window[47]``  E     341.880        Metal3  0.200
``template_window[48]``  E     342.720        Metal3  0.200
``template_window[49]``  E     343.560        Metal3  0.200
``template_window[50]``  E     344.400        Metal3  0.200
``template_window[51]``  E     345.240        Metal3  0.200
``template_window[52]``  E     346.080        Metal3  0.200
``template_window[53]``  E     346.920        Metal3  0.200
``template_window[54]``  E     347.760        Metal3  0.200
``template_window[55]``  E     348.600        Metal3  0.200
``template_window[56]``  E     349.440        Metal3  0.200
``template_window[57]``  E     350.280        Metal3  0.200
``template_window[58]``  E     351.120        Metal3  0.200
``template_window[59]``  E     351.960        Metal3  0.200
``template_window[60]``  E     352.800        Metal3  0.200
``template_window[61]``  E     353.640        Metal3  0.200
``template_window[62]``  E     354.480        Metal3  0.200
``template_window[63]``  E     355.320        Metal3  0.200
``result_data[0]``       E     364.560        Metal3  0.200
``result_data[1]``       E     365.400        Metal3  0.200
``result_data[2]``       E     366.240        Metal3  0.200
``result_data[3]``       E     367.080        Metal3  0.200
``result_data[4]``       E     367.920        Metal3  0.200
``result_data[5]``       E     368.760        Metal3  0.200
``result_data[6]``       E     369.600        Metal3  0.200
``result_data[7]``       E     370.440        Metal3  0.200
``result_data[8]``       E     371.280        Metal3  0.200
``result_data[9]``       E     372.120        Metal3  0.200
``result_data[10]``      E     372.960        Metal3  0.200
``result_data[11]``      E     373.800        Metal3  0.200
``result_data[12]``      E     374.640        Metal3  0.200
``result_data[13]``      E     375.480        Metal3  0.200
``result_data[14]``      E     376.320        Metal3  0.200
``result_data[15]``      E     377.160        Metal3  0.200
``result_data[16]``      E     378.000        Metal3  0.200
``result_data[17]``      E     378.840        Metal3  0.200
``result_data[18]``      E     379.680        Metal3  0.200
``result_data[19]``      E     380.520        Metal3  0.200
``result_data[20]``      E     381.360        Metal3  0.200
``result_data[21]``      E     382.200        Metal3  0.200
``result_data[22]``      E     383.040        Metal3  0.200
``result_data[23]``      E     383.880        Metal3  0.200
``result_data[24]``      E     384.720        Metal3  0.200
``result_data[25]``      E     385.560        Metal3  0.200
``result_data[26]``      E     386.400        Metal3  0.200
``result_data[27]``      E     387.240        Metal3  0.200
``result_data[28]``      E     388.080        Metal3  0.200
``result_data[29]``      E     388.920        Metal3  0.200
``result_data[30]``      E     389.760        Metal3  0.200
``result_data[31]``      E     390.600        Metal3  0.200
``result_disc[0]``       E     391.440        Metal3  0.200
``result_disc[1]``       E     392.280        Metal3  0.200
``result_disc[2]``       E     393.120        Metal3  0.200
``result_disc[3]``       E     393.960        Metal3  0.200
``result_disc[4]``       E     394.800        Metal3  0.200
``result_disc[5]``       E     395.640        Metal3  0.200
``result_disc[6]``       E     396.480        Metal3  0.200
``result_disc[7]``       E     397.320        Metal3  0.200
``result_disc[8]``       E     398.160        Metal3  0.200
``result_disc[9]``       E     399.000        Metal3  0.200
``result_disc[10]``      E     399.840        Metal3  0.200
``result_disc[11]``      E     400.680        Metal3  0.200
``result_disc[12]``      E     401.520        Metal3  0.200
``result_disc[13]``      E     402.360        Metal3  0.200
``result_disc[14]``      E     403.200        Metal3  0.200
``result_disc[15]``      E     404.040        Metal3  0.200
``result_disc_valid``    E     404.880        Metal3  0.200
``result_lag[0]``        E     405.720        Metal3  0.200
``result_lag[1]``        E     406.560        Metal3  0.200
``result_lag[2]``        E     407.400        Metal3  0.200
``result_lag[3]``        E     408.240        Metal3  0.200
``result_lag[4]``        E     409.080        Metal3  0.200
``result_lag[5]``        E     409.920        Metal3  0.200
``result_valid``         E     410.760        Metal3  0.200
``ap_tdata[0]``          W     252.000        Metal3  0.200
``ap_tdata[1]``          W     252.840        Metal3  0.200
``ap_tdata[2]``          W     253.680        Metal3  0.200
``ap_tdata[3]``          W     254.520        Metal3  0.200
``ap_tdata[4]``          W     255.360        Metal3  0.200
``ap_tdata[5]``          W     256.200        Metal3  0.200
``ap_tdata[6]``          W     257.040        Metal3  0.200
``ap_tdata[7]``          W     257.880        Metal3  0.200
``ap_tdata[8]``          W     258.720        Metal3  0.200
``ap_tdata[9]``          W     259.560        Metal3  0.200
``ap_tdata[10]``         W     260.400        Metal3  0.200
``ap_tdata[11]``         W     261.240        Metal3  0.200
``ap_tdata[12]``         W     262.080        Metal3  0.200
``ap_tdata[13]``         W     262.920        Metal3  0.200
``ap_tdata[14]``         W     263.760        Metal3  0.200
``ap_tdata[15]``         W     264.600        Metal3  0.200
``ap_tdata[16]``         W     265.440        Metal3  0.200
``ap_tdata[17]``         W     266.280        Metal3  0.200
``ap_tdata[18]``         W     267.120        Metal3  0.200
``ap_tdata[19]``         W     267.960        Metal3  0.200
``ap_tdata[20]``         W     268.800        Metal3  0.200
``ap_tdata[21]``         W     269.640        Metal3  0.200
``ap_tdata[22]``         W     270.480        Metal3  0.200
``ap_tdata[23]``         W     271.320        Metal3  0.200
``ap_tdata[24]``         W     272.160        Metal3  0.200
``ap_tdata[25]``         W     273.000        Metal3  0.200
``ap_tdata[26]``         W     273.840        Metal3  0.200
``ap_tdata[27]``         W     274.680        Metal3  0.200
``ap_tdata[28]``         W     275.520        Metal3  0.200
``ap_tdata[29]``         W     276.360        Metal3  0.200
``ap_tdata[30]``         W     277.200        Metal3  0.200
``ap_tdata[31]``         W     278.040        Metal3  0.200
``ap_tdata[32]``         W     278.880        Metal3  0.200
``ap_tdata[33]``         W     279.720        Metal3  0.200
``ap_tdata[34]``         W     280.560        Metal3  0.200
``ap_tdata[35]``         W     281.400        Metal3  0.200
``ap_tdata[36]``         W     282.240        Metal3  0.200
``ap_tdata[37]``         W     283.080        Metal3  0.200
``ap_tdata[38]``         W     283.920        Metal3  0.200
``ap_tdata[39]``         W     284.760        Metal3  0.200
``ap_tdata[40]``         W     285.600        Metal3  0.200
``ap_tdata[41]``         W     286.440        Metal3  0.200
``ap_tdata[42]``         W     287.280        Metal3  0.200
``ap_tdata[43]``         W     288.120        Metal3  0.200
``ap_tdata[44]``         W     288.960        Metal3  0.200
``ap_tdata[45]``         W     289.800        Metal3  0.200
``ap_tdata[46]``         W     290.640        Metal3  0.200
``ap_tdata[47]``         W     291.480        Metal3  0.200
``ap_tdata[48]``         W     292.320        Metal3  0.200
``ap_tdata[49]``         W     293.160        Metal3  0.200
``ap_tdata[50]``         W     294.000        Metal3  0.200
``ap_tdata[51]``         W     294.840        Metal3  0.200
``ap_tdata[52]``         W     295.680        Metal3  0.200
``ap_tdata[53]``         W     296.520        Metal3  0.200
``ap_tdata[54]``         W     297.360        Metal3  0.200
``ap_tdata[55]``         W     298.200        Metal3  0.200
``ap_tdata[56]``         W     299.040        Metal3  0.200
``ap_tdata[57]``         W     299.880        Metal3  0.200
``ap_tdata[58]``         W     300.720        Metal3  0.200
``ap_tdata[59]``         W     301.560        Metal3  0.200
``ap_tdata[60]``         W     302.400        Metal3  0.200
``ap_tdata[61]``         W     303.240        Metal3  0.200
``ap_tdata[62]``         W     304.080        Metal3  0.200
``ap_tdata[63]``         W     304.920        Metal3  0.200
``ap_tuser``             W     305.760        Metal3  0.200
``ap_tvalid``            W     306.600        Metal3  0.200
=======================  ====  =============  ======  ==========

Supply pins
-----------

The supply pins are the stripes of the power grid's top layer, which lie over the core and not on an edge.

=======  ======  =========  =======  ==========
Pin      Use     Layer      Stripes  Width (um)
=======  ======  =========  =======  ==========
``VSS``  ground  TopMetal1  38       2.200
``VDD``  power   TopMetal1  37       2.200
=======  ======  =========  =======  ==========
