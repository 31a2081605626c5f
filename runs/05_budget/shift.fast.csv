port,direction,mode,corner,setup_slack_ps,hold_slack_ps
bc_clear,input,shift,fast,5812.87,83.35
bc_in_data[0],input,shift,fast,5885.62,15.86
bc_in_data[1],input,shift,fast,5886.54,14.57
bc_in_data[2],input,shift,fast,5888.27,13.95
bc_in_data[3],input,shift,fast,5866.75,32.83
bc_in_data[4],input,shift,fast,5878.14,22.85
bc_in_data[5],input,shift,fast,5879.22,21.01
bc_in_data[6],input,shift,fast,5867.17,31.70
bc_in_data[7],input,shift,fast,5840.73,55.21
bc_in_data[8],input,shift,fast,5886.72,14.79
bc_in_data[9],input,shift,fast,5886.92,15.39
bc_in_data[10],input,shift,fast,5879.69,21.46
bc_in_data[11],input,shift,fast,5866.74,33.13
bc_in_data[12],input,shift,fast,5876.15,24.66
bc_in_data[13],input,shift,fast,5858.45,39.34
bc_in_data[14],input,shift,fast,5889.71,12.53
bc_in_data[15],input,shift,fast,5819.22,73.93
bc_in_data[16],input,shift,fast,5886.79,14.97
bc_in_data[17],input,shift,fast,5887.91,13.81
bc_in_data[18],input,shift,fast,5886.86,15.12
bc_in_data[19],input,shift,fast,5889.24,12.51
bc_in_data[20],input,shift,fast,5884.89,16.55
bc_in_data[21],input,shift,fast,5886.27,15.22
bc_in_data[22],input,shift,fast,5857.52,41.19
bc_in_data[23],input,shift,fast,5868.16,31.75
bc_in_data[24],input,shift,fast,5888.16,13.56
bc_in_data[25],input,shift,fast,5886.87,15.68
bc_in_data[26],input,shift,fast,5864.04,35.53
bc_in_data[27],input,shift,fast,5865.98,33.64
bc_in_data[28],input,shift,fast,5875.39,24.45
bc_in_data[29],input,shift,fast,5887.36,14.14
bc_in_data[30],input,shift,fast,5854.71,42.74
bc_in_data[31],input,shift,fast,5884.43,17.60
bc_in_pass,input,shift,fast,5826.64,71.00
bc_in_start,input,shift,fast,5791.07,102.63
bc_in_valid,input,shift,fast,5804.35,90.74
bc_out_data[0],input,shift,fast,5870.14,29.29
bc_out_data[1],input,shift,fast,5867.88,31.36
bc_out_data[2],input,shift,fast,5874.12,25.01
bc_out_data[3],input,shift,fast,5866.70,32.37
bc_out_data[4],input,shift,fast,5877.74,22.73
bc_out_data[5],input,shift,fast,5869.37,30.79
bc_out_data[6],input,shift,fast,5869.07,29.85
bc_out_data[7],input,shift,fast,5880.56,20.58
bc_out_data[8],input,shift,fast,5878.98,21.41
bc_out_data[9],input,shift,fast,5870.35,28.68
bc_out_data[10],input,shift,fast,5873.64,26.71
bc_out_data[11],input,shift,fast,5869.80,29.94
bc_out_data[12],input,shift,fast,5852.75,44.46
bc_out_data[13],input,shift,fast,5877.83,22.45
bc_out_data[14],input,shift,fast,5864.41,34.05
bc_out_data[15],input,shift,fast,5865.50,34.02
bc_out_data[16],input,shift,fast,5881.44,18.73
bc_out_data[17],input,shift,fast,5874.87,24.60
bc_out_data[18],input,shift,fast,5874.07,26.53
bc_out_data[19],input,shift,fast,5879.39,20.94
bc_out_data[20],input,shift,fast,5878.86,21.27
bc_out_data[21],input,shift,fast,5879.81,20.30
bc_out_data[22],input,shift,fast,5888.41,13.37
bc_out_data[23],input,shift,fast,5867.95,31.65
bc_out_data[24],input,shift,fast,5874.65,25.59
bc_out_data[25],input,shift,fast,5868.12,31.00
bc_out_data[26],input,shift,fast,5862.99,35.16
bc_out_data[27],input,shift,fast,5879.75,20.24
bc_out_data[28],input,shift,fast,5867.55,31.48
bc_out_data[29],input,shift,fast,5857.94,40.46
bc_out_data[30],input,shift,fast,5867.41,32.03
bc_out_data[31],input,shift,fast,5876.45,24.42
bc_out_pass,input,shift,fast,5844.79,50.04
bc_out_start,input,shift,fast,5828.69,68.78
bc_out_valid,input,shift,fast,5886.55,12.38
bc_ue[0],input,shift,fast,5810.48,85.92
bc_ue[1],input,shift,fast,5807.77,88.13
est_data[0],output,shift,fast,none,none
est_data[1],output,shift,fast,none,none
est_data[2],output,shift,fast,none,none
est_data[3],output,shift,fast,none,none
est_data[4],output,shift,fast,none,none
est_data[5],output,shift,fast,none,none
est_data[6],output,shift,fast,none,none
est_data[7],output,shift,fast,none,none
est_data[8],output,shift,fast,none,none
est_data[9],output,shift,fast,none,none
est_data[10],output,shift,fast,none,none
est_data[11],output,shift,fast,none,none
est_data[12],output,shift,fast,none,none
est_data[13],output,shift,fast,none,none
est_data[14],output,shift,fast,none,none
est_data[15],output,shift,fast,none,none
est_data[16],output,shift,fast,none,none
est_data[17],output,shift,fast,none,none
est_data[18],output,shift,fast,none,none
est_data[19],output,shift,fast,none,none
est_data[20],output,shift,fast,none,none
est_data[21],output,shift,fast,none,none
est_data[22],output,shift,fast,none,none
est_data[23],output,shift,fast,none,none
est_data[24],output,shift,fast,none,none
est_data[25],output,shift,fast,none,none
est_data[26],output,shift,fast,none,none
est_data[27],output,shift,fast,none,none
est_data[28],output,shift,fast,none,none
est_data[29],output,shift,fast,none,none
est_data[30],output,shift,fast,none,none
est_data[31],output,shift,fast,none,none
est_valid,output,shift,fast,5895.03,60.95
prof_data[0],output,shift,fast,none,none
prof_data[1],output,shift,fast,none,none
prof_data[2],output,shift,fast,none,none
prof_data[3],output,shift,fast,none,none
prof_data[4],output,shift,fast,none,none
prof_data[5],output,shift,fast,none,none
prof_data[6],output,shift,fast,none,none
prof_data[7],output,shift,fast,none,none
prof_data[8],output,shift,fast,none,none
prof_data[9],output,shift,fast,none,none
prof_data[10],output,shift,fast,none,none
prof_data[11],output,shift,fast,none,none
prof_data[12],output,shift,fast,none,none
prof_data[13],output,shift,fast,none,none
prof_data[14],output,shift,fast,none,none
prof_data[15],output,shift,fast,none,none
prof_valid,output,shift,fast,5896.85,59.26
re_data[0],input,shift,fast,5882.90,19.19
re_data[1],input,shift,fast,5864.84,36.50
re_data[2],input,shift,fast,5873.60,27.59
re_data[3],input,shift,fast,5884.93,17.04
re_data[4],input,shift,fast,5876.91,23.97
re_data[5],input,shift,fast,5872.33,28.89
re_data[6],input,shift,fast,5879.84,21.34
re_data[7],input,shift,fast,5876.15,25.31
re_data[8],input,shift,fast,5880.12,21.05
re_data[9],input,shift,fast,5876.09,24.96
re_data[10],input,shift,fast,5879.49,21.99
re_data[11],input,shift,fast,5872.96,27.90
re_data[12],input,shift,fast,5881.10,20.17
re_data[13],input,shift,fast,5881.47,20.59
re_data[14],input,shift,fast,5881.07,20.55
re_data[15],input,shift,fast,5879.02,21.61
re_data[16],input,shift,fast,5875.00,25.80
re_data[17],input,shift,fast,5880.31,20.33
re_data[18],input,shift,fast,5873.83,27.16
re_data[19],input,shift,fast,5881.43,19.74
re_data[20],input,shift,fast,5884.30,17.50
re_data[21],input,shift,fast,5871.60,29.22
re_data[22],input,shift,fast,5879.82,21.52
re_data[23],input,shift,fast,5869.09,31.57
re_data[24],input,shift,fast,5878.22,23.16
re_data[25],input,shift,fast,5877.67,23.79
re_data[26],input,shift,fast,5871.62,29.55
re_data[27],input,shift,fast,5876.73,24.77
re_data[28],input,shift,fast,5873.32,27.22
re_data[29],input,shift,fast,5881.75,20.12
re_data[30],input,shift,fast,5874.39,26.43
re_data[31],input,shift,fast,5883.00,18.93
re_ready,output,shift,fast,5825.51,95.96
re_valid,input,shift,fast,5817.57,80.24
rst_n,input,shift,fast,5882.24,18.95
scan_en,input,shift,fast,0.00,0.00
scan_in[0],input,shift,fast,5852.44,44.36
scan_in[1],input,shift,fast,5849.27,49.37
scan_in[2],input,shift,fast,5838.73,58.03
scan_in[3],input,shift,fast,5892.08,10.30
scan_mode,input,shift,fast,0.00,0.00
scan_out[0],output,shift,fast,5812.68,133.45
scan_out[1],output,shift,fast,5820.13,126.68
scan_out[2],output,shift,fast,5853.39,96.42
scan_out[3],output,shift,fast,5856.65,94.78
stat_overflow,output,shift,fast,5773.00,159.51
stat_ready,output,shift,fast,5877.53,77.31
