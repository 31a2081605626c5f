port,direction,mode,corner,setup_slack_ps,hold_slack_ps
bc_clear,input,shift,slow,5689.67,156.37
bc_in_data[0],input,shift,slow,5794.87,60.80
bc_in_data[1],input,shift,slow,5795.40,59.87
bc_in_data[2],input,shift,slow,5802.05,54.79
bc_in_data[3],input,shift,slow,5754.47,96.73
bc_in_data[4],input,shift,slow,5775.26,77.51
bc_in_data[5],input,shift,slow,5775.28,76.54
bc_in_data[6],input,shift,slow,5753.42,97.24
bc_in_data[7],input,shift,slow,5701.41,140.14
bc_in_data[8],input,shift,slow,5796.68,59.09
bc_in_data[9],input,shift,slow,5798.74,57.96
bc_in_data[10],input,shift,slow,5778.09,74.35
bc_in_data[11],input,shift,slow,5756.55,94.82
bc_in_data[12],input,shift,slow,5772.24,80.61
bc_in_data[13],input,shift,slow,5738.43,109.89
bc_in_data[14],input,shift,slow,5804.20,52.42
bc_in_data[15],input,shift,slow,5655.66,172.77
bc_in_data[16],input,shift,slow,5797.18,58.78
bc_in_data[17],input,shift,slow,5799.07,57.00
bc_in_data[18],input,shift,slow,5799.31,57.19
bc_in_data[19],input,shift,slow,5801.01,55.00
bc_in_data[20],input,shift,slow,5793.76,61.84
bc_in_data[21],input,shift,slow,5795.88,59.79
bc_in_data[22],input,shift,slow,5738.64,110.81
bc_in_data[23],input,shift,slow,5757.37,94.28
bc_in_data[24],input,shift,slow,5799.26,56.71
bc_in_data[25],input,shift,slow,5799.36,57.62
bc_in_data[26],input,shift,slow,5757.71,94.61
bc_in_data[27],input,shift,slow,5754.55,96.57
bc_in_data[28],input,shift,slow,5768.82,83.15
bc_in_data[29],input,shift,slow,5797.60,58.07
bc_in_data[30],input,shift,slow,5731.40,116.49
bc_in_data[31],input,shift,slow,5794.12,62.17
bc_in_pass,input,shift,slow,5705.10,142.10
bc_in_start,input,shift,slow,5653.48,184.88
bc_in_valid,input,shift,slow,5668.54,171.80
bc_out_data[0],input,shift,slow,5760.07,91.10
bc_out_data[1],input,shift,slow,5756.49,93.82
bc_out_data[2],input,shift,slow,5765.20,85.91
bc_out_data[3],input,shift,slow,5754.21,96.28
bc_out_data[4],input,shift,slow,5773.69,78.70
bc_out_data[5],input,shift,slow,5760.95,90.88
bc_out_data[6],input,shift,slow,5757.73,92.64
bc_out_data[7],input,shift,slow,5780.41,72.50
bc_out_data[8],input,shift,slow,5775.47,76.52
bc_out_data[9],input,shift,slow,5760.24,90.37
bc_out_data[10],input,shift,slow,5766.88,84.51
bc_out_data[11],input,shift,slow,5761.10,90.53
bc_out_data[12],input,shift,slow,5727.21,117.83
bc_out_data[13],input,shift,slow,5773.47,79.04
bc_out_data[14],input,shift,slow,5749.28,100.95
bc_out_data[15],input,shift,slow,5752.89,97.76
bc_out_data[16],input,shift,slow,5779.08,73.05
bc_out_data[17],input,shift,slow,5767.23,84.15
bc_out_data[18],input,shift,slow,5775.50,78.23
bc_out_data[19],input,shift,slow,5775.90,75.69
bc_out_data[20],input,shift,slow,5774.78,77.59
bc_out_data[21],input,shift,slow,5776.27,75.59
bc_out_data[22],input,shift,slow,5799.81,56.29
bc_out_data[23],input,shift,slow,5756.46,94.77
bc_out_data[24],input,shift,slow,5768.92,83.40
bc_out_data[25],input,shift,slow,5756.77,93.66
bc_out_data[26],input,shift,slow,5746.48,103.06
bc_out_data[27],input,shift,slow,5776.05,76.24
bc_out_data[28],input,shift,slow,5755.84,94.47
bc_out_data[29],input,shift,slow,5741.67,108.59
bc_out_data[30],input,shift,slow,5757.19,94.74
bc_out_data[31],input,shift,slow,5772.27,80.13
bc_out_pass,input,shift,slow,5713.21,127.74
bc_out_start,input,shift,slow,5718.65,113.80
bc_out_valid,input,shift,slow,5797.94,44.95
bc_ue[0],input,shift,slow,5681.12,165.91
bc_ue[1],input,shift,slow,5672.87,167.87
est_data[0],output,shift,slow,none,none
est_data[1],output,shift,slow,none,none
est_data[2],output,shift,slow,none,none
est_data[3],output,shift,slow,none,none
est_data[4],output,shift,slow,none,none
est_data[5],output,shift,slow,none,none
est_data[6],output,shift,slow,none,none
est_data[7],output,shift,slow,none,none
est_data[8],output,shift,slow,none,none
est_data[9],output,shift,slow,none,none
est_data[10],output,shift,slow,none,none
est_data[11],output,shift,slow,none,none
est_data[12],output,shift,slow,none,none
est_data[13],output,shift,slow,none,none
est_data[14],output,shift,slow,none,none
est_data[15],output,shift,slow,none,none
est_data[16],output,shift,slow,none,none
est_data[17],output,shift,slow,none,none
est_data[18],output,shift,slow,none,none
est_data[19],output,shift,slow,none,none
est_data[20],output,shift,slow,none,none
est_data[21],output,shift,slow,none,none
est_data[22],output,shift,slow,none,none
est_data[23],output,shift,slow,none,none
est_data[24],output,shift,slow,none,none
est_data[25],output,shift,slow,none,none
est_data[26],output,shift,slow,none,none
est_data[27],output,shift,slow,none,none
est_data[28],output,shift,slow,none,none
est_data[29],output,shift,slow,none,none
est_data[30],output,shift,slow,none,none
est_data[31],output,shift,slow,none,none
est_valid,output,shift,slow,5813.50,128.59
prof_data[0],output,shift,slow,none,none
prof_data[1],output,shift,slow,none,none
prof_data[2],output,shift,slow,none,none
prof_data[3],output,shift,slow,none,none
prof_data[4],output,shift,slow,none,none
prof_data[5],output,shift,slow,none,none
prof_data[6],output,shift,slow,none,none
prof_data[7],output,shift,slow,none,none
prof_data[8],output,shift,slow,none,none
prof_data[9],output,shift,slow,none,none
prof_data[10],output,shift,slow,none,none
prof_data[11],output,shift,slow,none,none
prof_data[12],output,shift,slow,none,none
prof_data[13],output,shift,slow,none,none
prof_data[14],output,shift,slow,none,none
prof_data[15],output,shift,slow,none,none
prof_valid,output,shift,slow,5818.32,125.48
re_data[0],input,shift,slow,5786.50,66.64
re_data[1],input,shift,slow,5754.82,95.79
re_data[2],input,shift,slow,5773.87,78.97
re_data[3],input,shift,slow,5794.27,62.17
re_data[4],input,shift,slow,5780.40,73.62
re_data[5],input,shift,slow,5771.53,81.00
re_data[6],input,shift,slow,5780.52,71.09
re_data[7],input,shift,slow,5778.86,75.62
re_data[8],input,shift,slow,5785.87,69.06
re_data[9],input,shift,slow,5776.20,75.70
re_data[10],input,shift,slow,5786.03,69.27
re_data[11],input,shift,slow,5769.65,81.07
re_data[12],input,shift,slow,5789.45,66.63
re_data[13],input,shift,slow,5791.08,66.63
re_data[14],input,shift,slow,5787.10,65.83
re_data[15],input,shift,slow,5779.53,72.55
re_data[16],input,shift,slow,5776.06,76.87
re_data[17],input,shift,slow,5782.20,69.83
re_data[18],input,shift,slow,5772.03,79.16
re_data[19],input,shift,slow,5789.61,66.16
re_data[20],input,shift,slow,5793.98,60.55
re_data[21],input,shift,slow,5768.70,86.23
re_data[22],input,shift,slow,5782.06,73.83
re_data[23],input,shift,slow,5762.92,91.43
re_data[24],input,shift,slow,5779.46,76.73
re_data[25],input,shift,slow,5779.66,76.30
re_data[26],input,shift,slow,5769.09,86.53
re_data[27],input,shift,slow,5777.65,78.50
re_data[28],input,shift,slow,5770.12,84.87
re_data[29],input,shift,slow,5786.51,70.82
re_data[30],input,shift,slow,5772.14,83.15
re_data[31],input,shift,slow,5788.72,68.24
re_ready,output,shift,slow,5695.59,190.17
re_valid,input,shift,slow,5736.49,117.73
rst_n,input,shift,slow,5783.21,69.54
scan_en,input,shift,slow,0.00,0.00
scan_in[0],input,shift,slow,5749.09,77.13
scan_in[1],input,shift,slow,5739.35,109.21
scan_in[2],input,shift,slow,5723.59,118.77
scan_in[3],input,shift,slow,5813.70,39.37
scan_mode,input,shift,slow,0.00,0.00
scan_out[0],output,shift,slow,5663.56,266.81
scan_out[1],output,shift,slow,5680.73,248.12
scan_out[2],output,shift,slow,5741.66,189.67
scan_out[3],output,shift,slow,5755.06,177.60
stat_overflow,output,shift,slow,5644.23,275.83
stat_ready,output,shift,slow,5777.45,156.54
