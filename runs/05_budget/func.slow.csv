port,direction,mode,corner,setup_slack_ps,hold_slack_ps
bc_clear,input,func,slow,77.23,157.09
bc_in_data[0],input,func,slow,182.42,61.52
bc_in_data[1],input,func,slow,182.95,60.59
bc_in_data[2],input,func,slow,189.60,55.50
bc_in_data[3],input,func,slow,142.02,97.45
bc_in_data[4],input,func,slow,162.81,78.23
bc_in_data[5],input,func,slow,162.83,77.25
bc_in_data[6],input,func,slow,140.97,97.95
bc_in_data[7],input,func,slow,88.96,140.86
bc_in_data[8],input,func,slow,184.24,59.81
bc_in_data[9],input,func,slow,186.29,58.67
bc_in_data[10],input,func,slow,165.64,75.06
bc_in_data[11],input,func,slow,144.10,95.53
bc_in_data[12],input,func,slow,159.79,81.32
bc_in_data[13],input,func,slow,125.98,110.61
bc_in_data[14],input,func,slow,191.75,53.14
bc_in_data[15],input,func,slow,43.21,173.48
bc_in_data[16],input,func,slow,184.73,59.50
bc_in_data[17],input,func,slow,186.62,57.72
bc_in_data[18],input,func,slow,186.87,57.91
bc_in_data[19],input,func,slow,188.57,55.72
bc_in_data[20],input,func,slow,181.31,62.55
bc_in_data[21],input,func,slow,183.43,60.50
bc_in_data[22],input,func,slow,126.19,111.53
bc_in_data[23],input,func,slow,144.92,94.99
bc_in_data[24],input,func,slow,186.81,57.43
bc_in_data[25],input,func,slow,186.91,58.33
bc_in_data[26],input,func,slow,145.26,95.32
bc_in_data[27],input,func,slow,142.10,97.29
bc_in_data[28],input,func,slow,156.37,83.87
bc_in_data[29],input,func,slow,185.15,58.79
bc_in_data[30],input,func,slow,118.95,117.20
bc_in_data[31],input,func,slow,181.67,62.89
bc_in_pass,input,func,slow,92.65,142.81
bc_in_start,input,func,slow,41.03,185.60
bc_in_valid,input,func,slow,56.09,172.52
bc_out_data[0],input,func,slow,147.62,91.82
bc_out_data[1],input,func,slow,144.04,94.53
bc_out_data[2],input,func,slow,152.75,86.63
bc_out_data[3],input,func,slow,141.76,96.99
bc_out_data[4],input,func,slow,161.24,79.41
bc_out_data[5],input,func,slow,148.50,91.60
bc_out_data[6],input,func,slow,145.28,93.36
bc_out_data[7],input,func,slow,167.96,73.22
bc_out_data[8],input,func,slow,163.02,77.24
bc_out_data[9],input,func,slow,147.79,91.08
bc_out_data[10],input,func,slow,154.43,85.22
bc_out_data[11],input,func,slow,148.65,91.24
bc_out_data[12],input,func,slow,114.76,118.54
bc_out_data[13],input,func,slow,161.02,79.75
bc_out_data[14],input,func,slow,136.83,101.67
bc_out_data[15],input,func,slow,140.44,98.48
bc_out_data[16],input,func,slow,166.63,73.76
bc_out_data[17],input,func,slow,154.78,84.87
bc_out_data[18],input,func,slow,163.05,78.95
bc_out_data[19],input,func,slow,163.45,76.40
bc_out_data[20],input,func,slow,162.33,78.30
bc_out_data[21],input,func,slow,163.82,76.31
bc_out_data[22],input,func,slow,187.36,57.01
bc_out_data[23],input,func,slow,144.01,95.49
bc_out_data[24],input,func,slow,156.47,84.11
bc_out_data[25],input,func,slow,144.32,94.37
bc_out_data[26],input,func,slow,134.03,103.77
bc_out_data[27],input,func,slow,163.60,76.96
bc_out_data[28],input,func,slow,143.39,95.18
bc_out_data[29],input,func,slow,129.22,109.30
bc_out_data[30],input,func,slow,144.75,95.46
bc_out_data[31],input,func,slow,159.82,80.85
bc_out_pass,input,func,slow,100.76,128.45
bc_out_start,input,func,slow,106.21,114.52
bc_out_valid,input,func,slow,185.49,45.67
bc_ue[0],input,func,slow,68.67,166.62
bc_ue[1],input,func,slow,60.42,168.58
est_data[0],output,func,slow,225.86,117.52
est_data[1],output,func,slow,247.64,102.02
est_data[2],output,func,slow,241.45,110.39
est_data[3],output,func,slow,247.47,99.48
est_data[4],output,func,slow,254.83,96.89
est_data[5],output,func,slow,242.40,108.62
est_data[6],output,func,slow,257.65,92.28
est_data[7],output,func,slow,246.60,104.13
est_data[8],output,func,slow,259.97,92.56
est_data[9],output,func,slow,250.79,98.18
est_data[10],output,func,slow,253.58,95.89
est_data[11],output,func,slow,253.29,97.47
est_data[12],output,func,slow,226.54,119.61
est_data[13],output,func,slow,254.19,97.54
est_data[14],output,func,slow,258.01,93.80
est_data[15],output,func,slow,214.84,124.14
est_data[16],output,func,slow,218.01,126.19
est_data[17],output,func,slow,233.01,111.46
est_data[18],output,func,slow,258.68,92.78
est_data[19],output,func,slow,278.78,76.53
est_data[20],output,func,slow,240.91,110.03
est_data[21],output,func,slow,243.12,102.16
est_data[22],output,func,slow,241.97,108.78
est_data[23],output,func,slow,240.34,108.85
est_data[24],output,func,slow,255.68,95.28
est_data[25],output,func,slow,207.03,130.64
est_data[26],output,func,slow,242.45,108.96
est_data[27],output,func,slow,250.27,99.59
est_data[28],output,func,slow,217.17,128.09
est_data[29],output,func,slow,244.71,106.28
est_data[30],output,func,slow,264.00,87.47
est_data[31],output,func,slow,236.20,108.62
est_valid,output,func,slow,264.55,85.87
prof_data[0],output,func,slow,102.84,216.22
prof_data[1],output,func,slow,82.19,230.29
prof_data[2],output,func,slow,81.97,232.05
prof_data[3],output,func,slow,160.40,175.49
prof_data[4],output,func,slow,71.61,239.21
prof_data[5],output,func,slow,131.74,199.47
prof_data[6],output,func,slow,147.67,182.12
prof_data[7],output,func,slow,86.75,226.37
prof_data[8],output,func,slow,172.40,162.78
prof_data[9],output,func,slow,154.78,175.55
prof_data[10],output,func,slow,140.93,190.96
prof_data[11],output,func,slow,132.18,193.24
prof_data[12],output,func,slow,124.50,204.03
prof_data[13],output,func,slow,119.53,207.87
prof_data[14],output,func,slow,129.84,199.79
prof_data[15],output,func,slow,3.86,293.43
prof_valid,output,func,slow,269.36,82.76
re_data[0],input,func,slow,174.05,67.36
re_data[1],input,func,slow,142.37,96.51
re_data[2],input,func,slow,161.42,79.69
re_data[3],input,func,slow,181.83,62.89
re_data[4],input,func,slow,167.95,74.33
re_data[5],input,func,slow,159.08,81.72
re_data[6],input,func,slow,168.07,71.81
re_data[7],input,func,slow,166.41,76.33
re_data[8],input,func,slow,173.42,69.78
re_data[9],input,func,slow,163.75,76.41
re_data[10],input,func,slow,173.58,69.99
re_data[11],input,func,slow,157.20,81.78
re_data[12],input,func,slow,177.00,67.34
re_data[13],input,func,slow,178.63,67.35
re_data[14],input,func,slow,174.65,66.55
re_data[15],input,func,slow,167.08,73.26
re_data[16],input,func,slow,163.61,77.58
re_data[17],input,func,slow,169.75,70.55
re_data[18],input,func,slow,159.58,79.88
re_data[19],input,func,slow,177.16,66.88
re_data[20],input,func,slow,181.53,61.26
re_data[21],input,func,slow,156.25,86.95
re_data[22],input,func,slow,169.62,74.54
re_data[23],input,func,slow,150.47,92.14
re_data[24],input,func,slow,167.01,77.44
re_data[25],input,func,slow,167.21,77.01
re_data[26],input,func,slow,156.64,87.25
re_data[27],input,func,slow,165.20,79.22
re_data[28],input,func,slow,157.67,85.58
re_data[29],input,func,slow,174.06,71.54
re_data[30],input,func,slow,159.69,83.86
re_data[31],input,func,slow,176.27,68.95
re_ready,output,func,slow,146.64,147.46
re_valid,input,func,slow,124.04,118.44
rst_n,input,func,slow,170.76,70.25
scan_en,input,func,slow,0.00,0.00
scan_in[0],input,func,slow,136.64,77.85
scan_in[1],input,func,slow,126.90,109.92
scan_in[2],input,func,slow,111.14,119.48
scan_in[3],input,func,slow,201.25,40.09
scan_mode,input,func,slow,0.00,0.00
scan_out[0],output,func,slow,114.61,224.09
scan_out[1],output,func,slow,131.78,205.40
scan_out[2],output,func,slow,192.70,146.96
scan_out[3],output,func,slow,206.11,134.89
stat_overflow,output,func,slow,95.28,233.12
stat_ready,output,func,slow,228.50,113.82
