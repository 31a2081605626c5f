port,direction,mode,corner,setup_slack_ps,hold_slack_ps
bc_clear,input,func,fast,200.86,83.70
bc_in_data[0],input,func,fast,273.61,16.21
bc_in_data[1],input,func,fast,274.53,14.92
bc_in_data[2],input,func,fast,276.26,14.30
bc_in_data[3],input,func,fast,254.75,33.18
bc_in_data[4],input,func,fast,266.13,23.20
bc_in_data[5],input,func,fast,267.21,21.36
bc_in_data[6],input,func,fast,255.17,32.05
bc_in_data[7],input,func,fast,228.73,55.56
bc_in_data[8],input,func,fast,274.72,15.14
bc_in_data[9],input,func,fast,274.91,15.74
bc_in_data[10],input,func,fast,267.69,21.81
bc_in_data[11],input,func,fast,254.73,33.48
bc_in_data[12],input,func,fast,264.14,25.01
bc_in_data[13],input,func,fast,246.45,39.69
bc_in_data[14],input,func,fast,277.71,12.88
bc_in_data[15],input,func,fast,207.21,74.28
bc_in_data[16],input,func,fast,274.79,15.32
bc_in_data[17],input,func,fast,275.91,14.16
bc_in_data[18],input,func,fast,274.85,15.48
bc_in_data[19],input,func,fast,277.23,12.86
bc_in_data[20],input,func,fast,272.88,16.91
bc_in_data[21],input,func,fast,274.26,15.57
bc_in_data[22],input,func,fast,245.52,41.54
bc_in_data[23],input,func,fast,256.15,32.10
bc_in_data[24],input,func,fast,276.16,13.91
bc_in_data[25],input,func,fast,274.86,16.03
bc_in_data[26],input,func,fast,252.04,35.88
bc_in_data[27],input,func,fast,253.97,33.99
bc_in_data[28],input,func,fast,263.38,24.80
bc_in_data[29],input,func,fast,275.35,14.49
bc_in_data[30],input,func,fast,242.71,43.09
bc_in_data[31],input,func,fast,272.42,17.95
bc_in_pass,input,func,fast,214.63,71.35
bc_in_start,input,func,fast,179.07,102.98
bc_in_valid,input,func,fast,192.34,91.09
bc_out_data[0],input,func,fast,258.14,29.65
bc_out_data[1],input,func,fast,255.88,31.71
bc_out_data[2],input,func,fast,262.11,25.36
bc_out_data[3],input,func,fast,254.69,32.72
bc_out_data[4],input,func,fast,265.73,23.08
bc_out_data[5],input,func,fast,257.36,31.14
bc_out_data[6],input,func,fast,257.06,30.21
bc_out_data[7],input,func,fast,268.55,20.93
bc_out_data[8],input,func,fast,266.97,21.76
bc_out_data[9],input,func,fast,258.34,29.03
bc_out_data[10],input,func,fast,261.64,27.07
bc_out_data[11],input,func,fast,257.79,30.29
bc_out_data[12],input,func,fast,240.75,44.81
bc_out_data[13],input,func,fast,265.83,22.80
bc_out_data[14],input,func,fast,252.40,34.40
bc_out_data[15],input,func,fast,253.50,34.37
bc_out_data[16],input,func,fast,269.43,19.08
bc_out_data[17],input,func,fast,262.86,24.95
bc_out_data[18],input,func,fast,262.06,26.88
bc_out_data[19],input,func,fast,267.38,21.30
bc_out_data[20],input,func,fast,266.86,21.62
bc_out_data[21],input,func,fast,267.80,20.65
bc_out_data[22],input,func,fast,276.41,13.72
bc_out_data[23],input,func,fast,255.95,32.00
bc_out_data[24],input,func,fast,262.64,25.94
bc_out_data[25],input,func,fast,256.11,31.35
bc_out_data[26],input,func,fast,250.98,35.51
bc_out_data[27],input,func,fast,267.75,20.59
bc_out_data[28],input,func,fast,255.55,31.83
bc_out_data[29],input,func,fast,245.94,40.81
bc_out_data[30],input,func,fast,255.40,32.38
bc_out_data[31],input,func,fast,264.45,24.77
bc_out_pass,input,func,fast,232.78,50.39
bc_out_start,input,func,fast,216.69,69.13
bc_out_valid,input,func,fast,274.54,12.73
bc_ue[0],input,func,fast,198.48,86.27
bc_ue[1],input,func,fast,195.77,88.48
est_data[0],output,func,fast,328.44,34.72
est_data[1],output,func,fast,337.05,26.51
est_data[2],output,func,fast,333.53,29.89
est_data[3],output,func,fast,337.71,26.17
est_data[4],output,func,fast,339.87,23.80
est_data[5],output,func,fast,334.18,29.59
est_data[6],output,func,fast,341.71,22.20
est_data[7],output,func,fast,336.16,27.55
est_data[8],output,func,fast,342.14,21.62
est_data[9],output,func,fast,338.71,25.01
est_data[10],output,func,fast,339.92,24.03
est_data[11],output,func,fast,339.53,24.18
est_data[12],output,func,fast,327.77,35.03
est_data[13],output,func,fast,339.47,24.23
est_data[14],output,func,fast,340.91,22.76
est_data[15],output,func,fast,323.90,38.54
est_data[16],output,func,fast,324.11,38.45
est_data[17],output,func,fast,331.72,31.57
est_data[18],output,func,fast,341.60,22.18
est_data[19],output,func,fast,351.23,13.65
est_data[20],output,func,fast,333.09,30.05
est_data[21],output,func,fast,336.56,27.39
est_data[22],output,func,fast,333.74,29.46
est_data[23],output,func,fast,333.37,29.68
est_data[24],output,func,fast,340.47,23.46
est_data[25],output,func,fast,319.83,42.30
est_data[26],output,func,fast,334.10,29.25
est_data[27],output,func,fast,338.12,25.53
est_data[28],output,func,fast,323.25,39.13
est_data[29],output,func,fast,335.20,27.95
est_data[30],output,func,fast,344.73,19.33
est_data[31],output,func,fast,332.59,30.60
est_valid,output,func,fast,345.64,18.60
prof_data[0],output,func,fast,268.42,86.31
prof_data[1],output,func,fast,261.78,92.83
prof_data[2],output,func,fast,256.74,96.29
prof_data[3],output,func,fast,261.96,84.98
prof_data[4],output,func,fast,254.05,99.11
prof_data[5],output,func,fast,276.03,79.05
prof_data[6],output,func,fast,279.82,73.90
prof_data[7],output,func,fast,264.24,90.09
prof_data[8],output,func,fast,296.70,60.02
prof_data[9],output,func,fast,288.77,67.16
prof_data[10],output,func,fast,268.93,81.51
prof_data[11],output,func,fast,273.83,79.34
prof_data[12],output,func,fast,258.46,90.07
prof_data[13],output,func,fast,261.81,89.04
prof_data[14],output,func,fast,260.66,88.18
prof_data[15],output,func,fast,218.41,128.59
prof_valid,output,func,fast,347.45,16.91
re_data[0],input,func,fast,270.89,19.55
re_data[1],input,func,fast,252.84,36.85
re_data[2],input,func,fast,261.60,27.95
re_data[3],input,func,fast,272.93,17.39
re_data[4],input,func,fast,264.91,24.32
re_data[5],input,func,fast,260.32,29.24
re_data[6],input,func,fast,267.84,21.69
re_data[7],input,func,fast,264.14,25.66
re_data[8],input,func,fast,268.11,21.41
re_data[9],input,func,fast,264.08,25.31
re_data[10],input,func,fast,267.48,22.34
re_data[11],input,func,fast,260.96,28.25
re_data[12],input,func,fast,269.09,20.52
re_data[13],input,func,fast,269.46,20.94
re_data[14],input,func,fast,269.06,20.90
re_data[15],input,func,fast,267.02,21.96
re_data[16],input,func,fast,262.99,26.15
re_data[17],input,func,fast,268.31,20.68
re_data[18],input,func,fast,261.82,27.51
re_data[19],input,func,fast,269.42,20.09
re_data[20],input,func,fast,272.29,17.85
re_data[21],input,func,fast,259.60,29.57
re_data[22],input,func,fast,267.81,21.87
re_data[23],input,func,fast,257.08,31.92
re_data[24],input,func,fast,266.21,23.51
re_data[25],input,func,fast,265.67,24.14
re_data[26],input,func,fast,259.62,29.90
re_data[27],input,func,fast,264.72,25.13
re_data[28],input,func,fast,261.32,27.57
re_data[29],input,func,fast,269.74,20.47
re_data[30],input,func,fast,262.38,26.79
re_data[31],input,func,fast,271.00,19.28
re_ready,output,func,fast,276.12,53.61
re_valid,input,func,fast,205.56,80.59
rst_n,input,func,fast,270.23,19.30
scan_en,input,func,fast,0.00,0.00
scan_in[0],input,func,fast,240.43,44.71
scan_in[1],input,func,fast,237.26,49.72
scan_in[2],input,func,fast,226.73,58.38
scan_in[3],input,func,fast,280.07,10.65
scan_mode,input,func,fast,0.00,0.00
scan_out[0],output,func,fast,263.29,91.10
scan_out[1],output,func,fast,270.74,84.33
scan_out[2],output,func,fast,304.00,54.07
scan_out[3],output,func,fast,307.26,52.43
stat_overflow,output,func,fast,223.61,117.16
stat_ready,output,func,fast,328.13,34.96
