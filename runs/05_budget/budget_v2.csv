interface,mode,direction,ports,measured_min_ps,min_from,measured_max_ps,max_from,near_pair_min_ps,near_pair_max_ps,v1_min_ps,v1_max_ps,v2_min_ps,v2_max_ps
rst_n,func,input,1,83.0,u_partition3 rst_n fast,313.3,u_partition1 rst_n slow,83.0,313.1,0,425,72,339
bc_in,func,input,35,24.9,u_partition2 bc_in_data[12] fast,423.3,u_partition1 bc_in_data[11] slow,34.2,420.2,0,425,14,449
bc_out,func,input,35,11.0,u_partition3 bc_out_data[19] fast,495.1,u_partition0 bc_out_data[25] slow,11.0,495.1,0,425,0,521
bc_control,func,input,3,63.7,u_partition3 bc_clear fast,325.3,u_partition1 bc_ue[0] slow,63.7,311.3,0,425,53,351
re_in,func,input,33,4.1,u_partition1 re_valid fast,359.2,u_partition2 re_data[5] slow,9.1,207.3,0,425,-6,385
re_out,func,output,1,-1.8,u_partition0 re_ready slow,141.9,u_partition1 re_ready slow,-1.8,109.7,-42,364,-12,167
est,func,output,33,-64.0,u_partition0 est_data[17] slow,181.6,u_partition1 est_valid slow,-64.0,113.0,-42,364,-74,207
prof,func,output,17,-36.5,u_partition0 prof_data[9] slow,157.6,u_partition2 prof_data[15] slow,-36.5,109.1,-42,364,-47,183
stat,func,output,2,-34.7,u_partition0 stat_ready slow,151.3,u_partition2 stat_ready slow,-34.7,81.3,-42,364,-45,177
scan_in,func,input,4,74.9,u_partition0 scan_in[1] fast,422.8,u_partition2 scan_in[0] slow,74.9,416.8,0,425,64,448
scan_out,func,output,4,108.7,u_partition0 scan_out[2] fast,388.6,u_partition3 scan_out[2] slow,108.7,388.6,-42,364,98,414
rst_n,shift,input,1,83.3,u_partition3 rst_n fast,314.6,u_partition1 rst_n slow,83.3,314.3,0,4000,73,340
bc_in,shift,input,35,25.2,u_partition2 bc_in_data[12] fast,424.5,u_partition1 bc_in_data[11] slow,34.6,421.5,0,4000,15,450
bc_out,shift,input,35,11.3,u_partition3 bc_out_data[19] fast,496.3,u_partition0 bc_out_data[25] slow,11.3,496.3,0,4000,1,522
bc_control,shift,input,3,64.0,u_partition3 bc_clear fast,326.6,u_partition1 bc_ue[0] slow,64.0,312.6,0,4000,54,352
re_in,shift,input,33,4.5,u_partition1 re_valid fast,360.5,u_partition2 re_data[5] slow,9.4,208.6,0,4000,-6,386
re_out,shift,output,1,-2.6,u_partition0 re_ready slow,140.6,u_partition1 re_ready slow,-2.6,108.4,0,4000,-13,166
est,shift,output,33,-10.7,u_partition3 est_valid slow,180.3,u_partition1 est_valid slow,-10.7,108.0,0,4000,-21,206
prof,shift,output,17,-35.3,u_partition0 prof_valid slow,72.4,u_partition0 prof_valid slow,-35.3,72.4,0,4000,-46,98
stat,shift,output,2,-35.5,u_partition0 stat_ready slow,150.1,u_partition2 stat_ready slow,-35.5,80.1,0,4000,-46,176
scan_in,shift,input,4,74.5,u_partition0 scan_in[1] fast,4341.5,u_partition2 scan_in[0] slow,74.5,4335.5,0,4000,64,4367
scan_out,shift,output,4,109.0,u_partition0 scan_out[2] fast,4307.1,u_partition3 scan_out[2] slow,109.0,4307.1,0,4000,99,4333
