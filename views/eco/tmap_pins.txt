# tmap_pins.txt : signal pins of tmap, written by scripts/pin_list.py from the routed DEF
pin                      direction layer side       x_um      y_um
s_axis_tdata[44]         input     M4    west      0.042   103.980
s_axis_tdata[0]          input     M4    west      0.042   105.036
s_axis_tdata[21]         input     M4    west      0.042   105.228
s_axis_tdata[32]         input     M4    west      0.042   105.420
s_axis_tdata[60]         input     M4    west      0.042   105.516
s_axis_tdata[23]         input     M4    west      0.042   105.612
s_axis_tdata[62]         input     M4    west      0.042   105.708
s_axis_tdata[61]         input     M4    west      0.042   105.804
s_axis_tdata[18]         input     M4    west      0.042   105.900
s_axis_tdata[20]         input     M4    west      0.042   105.996
s_axis_tdata[30]         input     M4    west      0.042   106.092
s_axis_tdata[5]          input     M4    west      0.042   106.188
s_axis_tdata[17]         input     M4    west      0.042   106.284
s_axis_tdata[2]          input     M4    west      0.042   106.380
s_axis_tdata[58]         input     M4    west      0.042   106.476
s_axis_tdata[52]         input     M4    west      0.042   106.572
s_axis_tdata[50]         input     M4    west      0.042   106.668
s_axis_tdata[55]         input     M4    west      0.042   106.764
s_axis_tdata[1]          input     M4    west      0.042   106.860
s_axis_tdata[49]         input     M4    west      0.042   106.956
s_axis_tdata[56]         input     M4    west      0.042   107.052
s_axis_tdata[22]         input     M4    west      0.042   107.148
s_axis_tdata[26]         input     M4    west      0.042   107.244
s_axis_tdata[24]         input     M4    west      0.042   107.340
s_axis_tdata[6]          input     M4    west      0.042   107.436
s_axis_tdata[19]         input     M4    west      0.042   107.532
s_axis_tdata[35]         input     M4    west      0.042   107.628
s_axis_tdata[63]         input     M4    west      0.042   107.724
s_axis_tdata[13]         input     M4    west      0.042   107.820
s_axis_tdata[9]          input     M4    west      0.042   107.916
s_axis_tdata[41]         input     M4    west      0.042   108.012
s_axis_tdata[16]         input     M4    west      0.042   108.108
s_axis_tdata[28]         input     M4    west      0.042   108.204
s_axis_tdata[47]         input     M4    west      0.042   108.300
s_axis_tdata[53]         input     M4    west      0.042   108.396
s_axis_tdata[54]         input     M4    west      0.042   108.492
s_axis_tdata[57]         input     M4    west      0.042   108.588
s_axis_tdata[7]          input     M4    west      0.042   108.684
s_axis_tdata[43]         input     M4    west      0.042   108.780
s_axis_tdata[42]         input     M4    west      0.042   108.876
s_axis_tdata[10]         input     M4    west      0.042   108.972
s_axis_tdata[36]         input     M4    west      0.042   109.068
s_axis_tuser[1]          input     M4    west      0.042   109.164
s_axis_tdata[46]         input     M4    west      0.042   109.260
s_axis_tdata[40]         input     M4    west      0.042   109.356
s_axis_tdata[14]         input     M4    west      0.042   109.452
s_axis_tdata[12]         input     M4    west      0.042   109.548
s_axis_tdata[29]         input     M4    west      0.042   109.644
s_axis_tdata[37]         input     M4    west      0.042   109.740
s_axis_tlast             input     M4    west      0.042   109.836
s_axis_tuser[2]          input     M4    west      0.042   109.932
s_axis_tdata[4]          input     M4    west      0.042   110.028
s_axis_tdata[27]         input     M4    west      0.042   110.124
s_axis_tdata[25]         input     M4    west      0.042   110.316
s_axis_tdata[59]         input     M4    west      0.042   111.276
s_axis_tdata[31]         input     M4    west      0.042   111.372
s_axis_tdata[3]          input     M4    west      0.042   111.564
sym_strobe               input     M4    west      0.042   112.140
s_axis_tdata[15]         input     M4    west      0.042   113.196
s_axis_tready            output    M4    west      0.042   114.732
s_axis_tdata[45]         input     M4    west      0.042   114.828
s_axis_tvalid            input     M4    west      0.042   114.924
s_axis_tdata[51]         input     M4    west      0.042   117.036
s_axis_tdata[33]         input     M4    west      0.042   118.476
s_axis_tdata[48]         input     M4    west      0.042   121.452
s_axis_tdata[34]         input     M4    west      0.042   121.740
s_axis_tdata[38]         input     M4    west      0.042   123.660
s_axis_tdata[11]         input     M4    west      0.042   125.676
s_axis_tdata[39]         input     M4    west      0.042   127.020
s_axis_tdata[8]          input     M4    west      0.042   127.308
s_axis_tuser[4]          input     M4    west      0.042   193.452
s_axis_tuser[0]          input     M4    west      0.042   197.676
s_axis_tuser[3]          input     M4    west      0.042   201.996
s_axil_araddr[0]         input     M5    south     2.028     0.042
s_axil_araddr[1]         input     M5    south     2.124     0.042
s_axil_awaddr[0]         input     M5    south     2.220     0.042
scan_en                  input     M5    south    83.340     0.042
core_rst_n               input     M5    south   117.132     0.042
s_axil_rdata[29]         output    M5    south   124.044     0.042
s_axil_rdata[30]         output    M5    south   124.140     0.042
s_axil_rdata[28]         output    M5    south   124.236     0.042
s_axil_rdata[22]         output    M5    south   124.332     0.042
s_axil_rdata[26]         output    M5    south   124.428     0.042
s_axil_rdata[27]         output    M5    south   124.524     0.042
s_axil_rdata[17]         output    M5    south   124.620     0.042
s_axil_rdata[20]         output    M5    south   124.716     0.042
s_axil_rdata[21]         output    M5    south   124.812     0.042
s_axil_rdata[16]         output    M5    south   125.004     0.042
s_axil_rdata[24]         output    M5    south   125.196     0.042
s_axil_rdata[25]         output    M5    south   125.484     0.042
s_axil_rdata[18]         output    M5    south   126.348     0.042
s_axil_wdata[22]         input     M5    south   127.020     0.042
s_axil_wdata[20]         input     M5    south   127.116     0.042
s_axil_wdata[21]         input     M5    south   127.212     0.042
s_axil_wdata[17]         input     M5    south   127.308     0.042
s_axil_wstrb[2]          input     M5    south   127.596     0.042
s_axil_wdata[18]         input     M5    south   127.692     0.042
s_axil_wstrb[3]          input     M5    south   127.980     0.042
s_axil_wdata[16]         input     M5    south   128.076     0.042
s_axil_wdata[24]         input     M5    south   128.460     0.042
s_axil_wdata[25]         input     M5    south   129.036     0.042
s_axil_wdata[30]         input     M5    south   129.132     0.042
s_axil_wdata[26]         input     M5    south   129.804     0.042
s_axil_wdata[27]         input     M5    south   129.900     0.042
s_axil_wdata[31]         input     M5    south   130.284     0.042
s_axil_rdata[31]         output    M5    south   131.052     0.042
s_axil_awready           output    M5    south   132.492     0.042
s_axil_wready            output    M5    south   148.428     0.042
cfg_rst_n                input     M5    south   150.060     0.042
s_axil_wdata[7]          input     M5    south   150.924     0.042
s_axil_rdata[2]          output    M5    south   154.284     0.042
s_axil_wdata[10]         input     M5    south   154.380     0.042
s_axil_rdata[14]         output    M5    south   154.476     0.042
s_axil_wdata[11]         input     M5    south   154.572     0.042
s_axil_rdata[23]         output    M5    south   154.668     0.042
s_axil_rdata[13]         output    M5    south   154.764     0.042
s_axil_rdata[0]          output    M5    south   154.860     0.042
s_axil_wdata[8]          input     M5    south   154.956     0.042
cfg_clk                  input     M5    south   155.052     0.042
s_axil_rdata[10]         output    M5    south   155.148     0.042
s_axil_rdata[11]         output    M5    south   155.340     0.042
s_axil_wdata[9]          input     M5    south   155.436     0.042
s_axil_rdata[7]          output    M5    south   156.396     0.042
s_axil_rdata[15]         output    M5    south   156.492     0.042
core_clk                 input     M5    south   156.684     0.042
s_axil_rdata[1]          output    M5    south   156.780     0.042
s_axil_arvalid           input     M5    south   156.876     0.042
s_axil_rready            input     M5    south   156.972     0.042
s_axil_rvalid            output    M5    south   157.068     0.042
s_axil_rdata[9]          output    M5    south   157.164     0.042
s_axil_rdata[3]          output    M5    south   157.260     0.042
s_axil_arready           output    M5    south   157.356     0.042
s_axil_wvalid            input     M5    south   157.452     0.042
s_axil_rdata[12]         output    M5    south   157.548     0.042
s_axil_rdata[8]          output    M5    south   157.644     0.042
s_axil_rdata[19]         output    M5    south   157.740     0.042
s_axil_bvalid            output    M5    south   157.836     0.042
s_axil_araddr[11]        input     M5    south   157.932     0.042
s_axil_araddr[10]        input     M5    south   158.028     0.042
s_axil_bresp[0]          output    M5    south   158.124     0.042
s_axil_bready            input     M5    south   158.220     0.042
s_axil_awvalid           input     M5    south   158.316     0.042
s_axil_awaddr[7]         input     M5    south   158.412     0.042
s_axil_awaddr[3]         input     M5    south   158.508     0.042
s_axil_araddr[8]         input     M5    south   158.604     0.042
s_axil_araddr[3]         input     M5    south   158.700     0.042
s_axil_awaddr[9]         input     M5    south   158.796     0.042
s_axil_araddr[6]         input     M5    south   158.892     0.042
s_axil_awaddr[8]         input     M5    south   158.988     0.042
s_axil_awaddr[6]         input     M5    south   159.084     0.042
s_axil_wdata[4]          input     M5    south   159.180     0.042
s_axil_wstrb[0]          input     M5    south   159.276     0.042
s_axil_wdata[6]          input     M5    south   159.372     0.042
s_axil_araddr[2]         input     M5    south   159.468     0.042
s_axil_araddr[7]         input     M5    south   159.564     0.042
s_axil_awaddr[10]        input     M5    south   159.660     0.042
s_axil_araddr[9]         input     M5    south   159.756     0.042
s_axil_awaddr[11]        input     M5    south   159.852     0.042
s_axil_awaddr[2]         input     M5    south   159.948     0.042
s_axil_araddr[4]         input     M5    south   160.044     0.042
s_axil_araddr[5]         input     M5    south   160.140     0.042
s_axil_awaddr[4]         input     M5    south   160.236     0.042
s_axil_awaddr[5]         input     M5    south   160.332     0.042
s_axil_bresp[1]          output    M5    south   160.428     0.042
s_axil_rdata[5]          output    M5    south   160.524     0.042
s_axil_rdata[4]          output    M5    south   160.620     0.042
s_axil_wdata[0]          input     M5    south   160.716     0.042
s_axil_wdata[1]          input     M5    south   160.812     0.042
s_axil_rdata[6]          output    M5    south   160.908     0.042
s_axil_wdata[2]          input     M5    south   161.004     0.042
s_axil_wdata[3]          input     M5    south   161.100     0.042
s_axil_wdata[5]          input     M5    south   161.196     0.042
s_axil_wstrb[1]          input     M5    south   161.292     0.042
scan_out[13]             output    M5    south   161.484     0.042
scan_out[9]              output    M5    south   161.580     0.042
scan_out[4]              output    M5    south   162.060     0.042
s_axil_rresp[0]          output    M5    south   162.348     0.042
scan_out[3]              output    M5    south   162.636     0.042
scan_out[11]             output    M5    south   163.020     0.042
scan_out[6]              output    M5    south   163.884     0.042
scan_out[15]             output    M5    south   163.980     0.042
scan_out[1]              output    M5    south   164.268     0.042
scan_out[5]              output    M5    south   166.476     0.042
scan_out[7]              output    M5    south   166.572     0.042
scan_out[0]              output    M5    south   166.860     0.042
scan_out[2]              output    M5    south   166.956     0.042
s_axil_rresp[1]          output    M5    south   167.244     0.042
scan_out[10]             output    M5    south   167.340     0.042
scan_out[8]              output    M5    south   167.532     0.042
scan_out[14]             output    M5    south   167.628     0.042
scan_out[12]             output    M5    south   167.724     0.042
s_axil_awaddr[1]         input     M5    south   327.948     0.042
s_axil_wdata[12]         input     M5    south   328.044     0.042
s_axil_wdata[13]         input     M5    south   328.140     0.042
s_axil_wdata[14]         input     M5    south   328.236     0.042
s_axil_wdata[15]         input     M5    south   328.332     0.042
s_axil_wdata[19]         input     M5    south   328.428     0.042
s_axil_wdata[23]         input     M5    south   328.524     0.042
s_axil_wdata[28]         input     M5    south   328.620     0.042
s_axil_wdata[29]         input     M5    south   328.716     0.042
scan_in[0]               input     M5    south   328.812     0.042
scan_in[10]              input     M5    south   328.908     0.042
scan_in[11]              input     M5    south   329.004     0.042
scan_in[12]              input     M5    south   329.100     0.042
scan_in[13]              input     M5    south   329.196     0.042
scan_in[14]              input     M5    south   329.292     0.042
scan_in[15]              input     M5    south   329.484     0.042
scan_in[1]               input     M5    south   329.580     0.042
scan_in[2]               input     M5    south   329.676     0.042
scan_in[3]               input     M5    south   329.772     0.042
scan_in[4]               input     M5    south   329.868     0.042
scan_in[5]               input     M5    south   329.964     0.042
scan_in[6]               input     M5    south   330.060     0.042
scan_in[7]               input     M5    south   330.156     0.042
scan_in[8]               input     M5    south   330.252     0.042
scan_in[9]               input     M5    south   330.348     0.042
m_axis_tdata[43]         output    M4    east    332.382    48.204
m_axis_tdata[41]         output    M4    east    332.382    48.300
m_axis_tdata[32]         output    M4    east    332.382    48.396
m_axis_tdata[34]         output    M4    east    332.382    48.492
m_axis_tdata[79]         output    M4    east    332.382    48.588
m_axis_tdata[74]         output    M4    east    332.382    48.684
m_axis_tdata[36]         output    M4    east    332.382    48.780
m_axis_tdata[73]         output    M4    east    332.382    48.876
m_axis_tdata[66]         output    M4    east    332.382    48.972
m_axis_tdata[65]         output    M4    east    332.382    49.356
m_axis_tdata[77]         output    M4    east    332.382    49.452
m_axis_tdata[45]         output    M4    east    332.382    49.644
m_axis_tdata[44]         output    M4    east    332.382    49.740
m_axis_tdata[37]         output    M4    east    332.382    49.836
m_axis_tdata[75]         output    M4    east    332.382    49.932
m_axis_tdata[42]         output    M4    east    332.382    50.028
m_axis_tdata[164]        output    M4    east    332.382    50.124
m_axis_tdata[162]        output    M4    east    332.382    50.220
m_axis_tdata[68]         output    M4    east    332.382    50.316
m_axis_tdata[175]        output    M4    east    332.382    50.604
m_axis_tdata[35]         output    M4    east    332.382    50.892
m_axis_tdata[171]        output    M4    east    332.382    50.988
m_axis_tdata[76]         output    M4    east    332.382    51.084
m_axis_tdata[170]        output    M4    east    332.382    51.276
m_axis_tdata[165]        output    M4    east    332.382    51.756
m_axis_tdata[64]         output    M4    east    332.382    52.044
m_axis_tdata[69]         output    M4    east    332.382    52.332
m_axis_tdata[172]        output    M4    east    332.382    52.812
m_axis_tdata[160]        output    M4    east    332.382    53.196
m_axis_tdata[67]         output    M4    east    332.382    53.484
m_axis_tdata[161]        output    M4    east    332.382    53.868
m_axis_tdata[169]        output    M4    east    332.382    54.156
m_axis_tdata[168]        output    M4    east    332.382    54.348
m_axis_tdata[173]        output    M4    east    332.382    55.020
m_axis_tdata[33]         output    M4    east    332.382    55.308
m_axis_tdata[72]         output    M4    east    332.382    55.500
m_axis_tdata[163]        output    M4    east    332.382    55.596
m_axis_tdata[40]         output    M4    east    332.382    56.076
m_axis_tdata[70]         output    M4    east    332.382    56.460
m_axis_tdata[166]        output    M4    east    332.382    56.556
m_axis_tdata[38]         output    M4    east    332.382    56.748
m_axis_tdata[78]         output    M4    east    332.382    57.228
m_axis_tdata[174]        output    M4    east    332.382    57.324
m_axis_tdata[47]         output    M4    east    332.382    57.516
m_axis_tdata[46]         output    M4    east    332.382    57.900
m_axis_tdata[71]         output    M4    east    332.382    58.092
m_axis_tdata[167]        output    M4    east    332.382    58.188
m_axis_tdata[39]         output    M4    east    332.382    58.572
m_axis_tdata[80]         output    M4    east    332.382    59.148
m_axis_tdata[177]        output    M4    east    332.382    59.244
m_axis_tdata[48]         output    M4    east    332.382    59.436
m_axis_tdata[81]         output    M4    east    332.382    59.628
m_axis_tdata[49]         output    M4    east    332.382    60.012
m_axis_tdata[176]        output    M4    east    332.382    60.204
m_axis_tdata[55]         output    M4    east    332.382    61.644
m_axis_tdata[84]         output    M4    east    332.382    61.740
m_axis_tdata[180]        output    M4    east    332.382    61.836
m_axis_tdata[82]         output    M4    east    332.382    62.124
m_axis_tdata[178]        output    M4    east    332.382    62.316
m_axis_tdata[179]        output    M4    east    332.382    62.508
m_axis_tdata[83]         output    M4    east    332.382    62.892
m_axis_tdata[87]         output    M4    east    332.382    63.372
m_axis_tdata[183]        output    M4    east    332.382    63.468
m_axis_tdata[52]         output    M4    east    332.382    63.756
m_axis_tdata[50]         output    M4    east    332.382    64.044
m_axis_tdata[51]         output    M4    east    332.382    64.140
m_axis_tdata[184]        output    M4    east    332.382    64.908
m_axis_tdata[88]         output    M4    east    332.382    65.004
m_axis_tdata[56]         output    M4    east    332.382    65.196
m_axis_tdata[190]        output    M4    east    332.382    65.772
m_axis_tdata[62]         output    M4    east    332.382    65.868
m_axis_tdata[94]         output    M4    east    332.382    66.060
m_axis_tdata[187]        output    M4    east    332.382    66.828
m_axis_tdata[91]         output    M4    east    332.382    66.924
m_axis_tdata[59]         output    M4    east    332.382    67.020
m_axis_tdata[92]         output    M4    east    332.382    67.596
m_axis_tdata[182]        output    M4    east    332.382    67.788
m_axis_tdata[54]         output    M4    east    332.382    67.884
m_axis_tdata[86]         output    M4    east    332.382    68.172
m_axis_tdata[60]         output    M4    east    332.382    68.364
m_axis_tdata[188]        output    M4    east    332.382    68.556
m_axis_tdata[90]         output    M4    east    332.382    68.940
m_axis_tdata[189]        output    M4    east    332.382    69.228
m_axis_tdata[186]        output    M4    east    332.382    69.420
m_axis_tdata[63]         output    M4    east    332.382    69.708
m_axis_tdata[93]         output    M4    east    332.382    69.804
m_axis_tdata[61]         output    M4    east    332.382    70.092
m_axis_tdata[89]         output    M4    east    332.382    70.668
m_axis_tdata[191]        output    M4    east    332.382    70.764
m_axis_tdata[57]         output    M4    east    332.382    70.860
m_axis_tdata[181]        output    M4    east    332.382    70.956
m_axis_tdata[95]         output    M4    east    332.382    71.244
m_axis_tdata[85]         output    M4    east    332.382    71.436
m_axis_tdata[53]         output    M4    east    332.382    71.628
m_axis_tdata[185]        output    M4    east    332.382    72.204
m_axis_tdata[58]         output    M4    east    332.382    72.396
m_axis_tdata[108]        output    M4    east    332.382    73.452
m_axis_tdata[106]        output    M4    east    332.382    73.644
m_axis_tdata[109]        output    M4    east    332.382    73.740
m_axis_tdata[103]        output    M4    east    332.382    73.932
m_axis_tdata[100]        output    M4    east    332.382    74.508
m_axis_tdata[121]        output    M4    east    332.382    74.892
m_axis_tdata[101]        output    M4    east    332.382    75.084
m_axis_tdata[231]        output    M4    east    332.382    75.564
m_axis_tdata[127]        output    M4    east    332.382    75.660
m_axis_tdata[104]        output    M4    east    332.382    75.852
m_axis_tdata[238]        output    M4    east    332.382    75.948
m_axis_tdata[117]        output    M4    east    332.382    76.044
m_axis_tdata[224]        output    M4    east    332.382    76.140
m_axis_tdata[102]        output    M4    east    332.382    76.620
m_axis_tdata[125]        output    M4    east    332.382    76.812
m_axis_tdata[232]        output    M4    east    332.382    76.908
m_axis_tdata[229]        output    M4    east    332.382    77.004
m_axis_tdata[254]        output    M4    east    332.382    77.100
m_axis_tdata[105]        output    M4    east    332.382    77.196
m_axis_tdata[120]        output    M4    east    332.382    77.292
m_axis_tdata[250]        output    M4    east    332.382    77.580
m_axis_tdata[235]        output    M4    east    332.382    77.676
m_axis_tdata[243]        output    M4    east    332.382    77.772
m_axis_tdata[113]        output    M4    east    332.382    77.964
m_axis_tdata[115]        output    M4    east    332.382    78.060
m_axis_tdata[226]        output    M4    east    332.382    78.156
m_axis_tdata[98]         output    M4    east    332.382    78.348
m_axis_tdata[252]        output    M4    east    332.382    78.444
m_axis_tdata[236]        output    M4    east    332.382    78.540
m_axis_tdata[248]        output    M4    east    332.382    78.636
m_axis_tdata[111]        output    M4    east    332.382    78.828
m_axis_tdata[237]        output    M4    east    332.382    78.924
m_axis_tdata[114]        output    M4    east    332.382    79.020
m_axis_tdata[228]        output    M4    east    332.382    79.212
m_axis_tdata[253]        output    M4    east    332.382    79.308
m_axis_tdata[119]        output    M4    east    332.382    79.500
m_axis_tdata[99]         output    M4    east    332.382    79.596
m_axis_tdata[242]        output    M4    east    332.382    79.788
m_axis_tdata[241]        output    M4    east    332.382    79.980
m_axis_tdata[234]        output    M4    east    332.382    80.172
m_axis_tdata[110]        output    M4    east    332.382    80.268
m_axis_tdata[107]        output    M4    east    332.382    80.364
m_axis_tdata[116]        output    M4    east    332.382    80.460
m_axis_tdata[244]        output    M4    east    332.382    80.556
m_axis_tdata[251]        output    M4    east    332.382    80.748
m_axis_tdata[239]        output    M4    east    332.382    80.940
m_axis_tdata[112]        output    M4    east    332.382    81.132
m_axis_tdata[246]        output    M4    east    332.382    81.228
m_axis_tdata[118]        output    M4    east    332.382    81.324
m_axis_tdata[225]        output    M4    east    332.382    81.420
m_axis_tdata[97]         output    M4    east    332.382    81.612
m_axis_tdata[247]        output    M4    east    332.382    81.708
m_axis_tdata[233]        output    M4    east    332.382    81.900
m_axis_tdata[123]        output    M4    east    332.382    81.996
m_axis_tdata[230]        output    M4    east    332.382    82.476
m_axis_tdata[249]        output    M4    east    332.382    82.572
m_axis_tdata[96]         output    M4    east    332.382    82.668
m_axis_tdata[126]        output    M4    east    332.382    82.764
m_axis_tdata[240]        output    M4    east    332.382    82.956
m_axis_tdata[227]        output    M4    east    332.382    83.052
m_axis_tdata[124]        output    M4    east    332.382    83.148
m_axis_tdata[122]        output    M4    east    332.382    83.244
m_axis_tdata[255]        output    M4    east    332.382    83.340
m_axis_tdata[245]        output    M4    east    332.382    83.436
m_axis_tuser[13]         output    M4    east    332.382    88.524
m_axis_tuser[14]         output    M4    east    332.382    88.620
m_axis_tuser[19]         output    M4    east    332.382    89.100
m_axis_tuser[17]         output    M4    east    332.382    89.676
m_axis_tuser[15]         output    M4    east    332.382    89.868
m_axis_tvalid            output    M4    east    332.382    90.156
m_axis_tready            input     M4    east    332.382    90.252
m_axis_tdata[144]        output    M4    east    332.382    90.636
m_axis_tdata[141]        output    M4    east    332.382    90.732
m_axis_tdata[129]        output    M4    east    332.382    90.828
m_axis_tuser[16]         output    M4    east    332.382    91.116
m_axis_tdata[130]        output    M4    east    332.382    91.404
m_axis_tdata[153]        output    M4    east    332.382    91.500
m_axis_tdata[149]        output    M4    east    332.382    91.788
m_axis_tdata[142]        output    M4    east    332.382    91.884
m_axis_tdata[156]        output    M4    east    332.382    92.268
m_axis_tdata[159]        output    M4    east    332.382    92.460
m_axis_tdata[147]        output    M4    east    332.382    92.844
m_axis_tdata[158]        output    M4    east    332.382    93.132
m_axis_tdata[134]        output    M4    east    332.382    93.228
m_axis_tdata[140]        output    M4    east    332.382    93.516
m_axis_tuser[2]          output    M4    east    332.382    93.900
m_axis_tdata[157]        output    M4    east    332.382    93.996
m_axis_tuser[0]          output    M4    east    332.382    94.380
m_axis_tdata[146]        output    M4    east    332.382    94.764
m_axis_tdata[132]        output    M4    east    332.382    94.860
m_axis_tdata[148]        output    M4    east    332.382    95.532
m_axis_tdata[150]        output    M4    east    332.382    95.724
m_axis_tdata[30]         output    M4    east    332.382    96.204
m_axis_tdata[23]         output    M4    east    332.382    96.300
m_axis_tdata[128]        output    M4    east    332.382    96.684
m_axis_tdata[151]        output    M4    east    332.382    96.780
m_axis_tdata[131]        output    M4    east    332.382    97.068
m_axis_tdata[154]        output    M4    east    332.382    97.260
m_axis_tdata[137]        output    M4    east    332.382    97.932
m_axis_tdata[155]        output    M4    east    332.382    98.124
m_axis_tdata[152]        output    M4    east    332.382    98.508
m_axis_tdata[133]        output    M4    east    332.382    98.700
m_axis_tdata[139]        output    M4    east    332.382    99.276
m_axis_tdata[143]        output    M4    east    332.382    99.372
m_axis_tdata[138]        output    M4    east    332.382    99.468
m_axis_tdata[135]        output    M4    east    332.382    99.564
m_axis_tuser[6]          output    M4    east    332.382    99.660
m_axis_tdata[145]        output    M4    east    332.382    99.852
m_axis_tdata[136]        output    M4    east    332.382   100.044
m_axis_tuser[18]         output    M4    east    332.382   100.140
m_axis_tuser[12]         output    M4    east    332.382   100.428
m_axis_tuser[1]          output    M4    east    332.382   100.716
m_axis_tdata[218]        output    M4    east    332.382   100.908
m_axis_tdata[222]        output    M4    east    332.382   101.388
m_axis_tdata[215]        output    M4    east    332.382   101.772
m_axis_tdata[31]         output    M4    east    332.382   102.348
m_axis_tdata[220]        output    M4    east    332.382   102.444
m_axis_tdata[223]        output    M4    east    332.382   102.828
m_axis_tdata[216]        output    M4    east    332.382   102.924
m_axis_tuser[4]          output    M4    east    332.382   103.212
m_axis_tdata[28]         output    M4    east    332.382   103.788
m_axis_tdata[219]        output    M4    east    332.382   104.076
m_axis_tdata[24]         output    M4    east    332.382   104.364
m_axis_tdata[26]         output    M4    east    332.382   104.460
m_axis_tdata[21]         output    M4    east    332.382   105.132
m_axis_tdata[217]        output    M4    east    332.382   105.420
m_axis_tdata[27]         output    M4    east    332.382   105.804
m_axis_tdata[25]         output    M4    east    332.382   105.996
m_axis_tdata[221]        output    M4    east    332.382   106.476
m_axis_tdata[213]        output    M4    east    332.382   106.668
m_axis_tdata[214]        output    M4    east    332.382   107.148
m_axis_tdata[212]        output    M4    east    332.382   107.436
m_axis_tdata[22]         output    M4    east    332.382   107.820
m_axis_tdata[211]        output    M4    east    332.382   107.916
m_axis_tdata[19]         output    M4    east    332.382   108.012
m_axis_tdata[210]        output    M4    east    332.382   108.108
m_axis_tdata[29]         output    M4    east    332.382   109.164
m_axis_tdata[18]         output    M4    east    332.382   109.260
m_axis_tdata[20]         output    M4    east    332.382   109.644
m_axis_tdata[209]        output    M4    east    332.382   110.508
m_axis_tdata[17]         output    M4    east    332.382   110.796
m_axis_tlast             output    M4    east    332.382   111.372
m_axis_tuser[10]         output    M4    east    332.382   111.660
m_axis_tuser[8]          output    M4    east    332.382   111.756
m_axis_tdata[196]        output    M4    east    332.382   111.852
m_axis_tuser[9]          output    M4    east    332.382   112.236
m_axis_tuser[3]          output    M4    east    332.382   112.332
m_axis_tuser[5]          output    M4    east    332.382   112.428
m_axis_tuser[7]          output    M4    east    332.382   112.524
m_axis_tuser[11]         output    M4    east    332.382   112.716
m_axis_tdata[208]        output    M4    east    332.382   113.100
m_axis_tdata[16]         output    M4    east    332.382   113.292
m_axis_tdata[4]          output    M4    east    332.382   113.772
m_axis_tdata[197]        output    M4    east    332.382   114.156
m_axis_tdata[5]          output    M4    east    332.382   114.540
m_axis_tdata[198]        output    M4    east    332.382   114.732
m_axis_tdata[6]          output    M4    east    332.382   115.212
m_axis_tdata[193]        output    M4    east    332.382   115.404
m_axis_tdata[1]          output    M4    east    332.382   115.884
m_axis_tdata[207]        output    M4    east    332.382   116.268
m_axis_tdata[8]          output    M4    east    332.382   116.556
m_axis_tdata[200]        output    M4    east    332.382   116.844
m_axis_tdata[15]         output    M4    east    332.382   117.132
m_axis_tdata[202]        output    M4    east    332.382   117.708
m_axis_tdata[10]         output    M4    east    332.382   117.996
m_axis_tdata[194]        output    M4    east    332.382   118.380
m_axis_tdata[12]         output    M4    east    332.382   118.956
m_axis_tdata[204]        output    M4    east    332.382   119.052
m_axis_tdata[201]        output    M4    east    332.382   119.532
m_axis_tdata[2]          output    M4    east    332.382   119.724
m_axis_tdata[206]        output    M4    east    332.382   120.492
m_axis_tdata[199]        output    M4    east    332.382   120.972
m_axis_tdata[203]        output    M4    east    332.382   121.068
m_axis_tdata[192]        output    M4    east    332.382   121.356
m_axis_tdata[205]        output    M4    east    332.382   121.452
m_axis_tdata[195]        output    M4    east    332.382   121.644
m_axis_tdata[14]         output    M4    east    332.382   121.932
m_axis_tdata[9]          output    M4    east    332.382   122.028
m_axis_tdata[7]          output    M4    east    332.382   122.220
m_axis_tdata[0]          output    M4    east    332.382   122.316
m_axis_tdata[11]         output    M4    east    332.382   122.412
m_axis_tdata[3]          output    M4    east    332.382   122.508
m_axis_tdata[13]         output    M4    east    332.382   122.604
