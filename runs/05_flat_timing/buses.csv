instance,bus,direction,bits,mode,corner,setup_slack_ps,hold_slack_ps,bits_without_path
u_partition0,bc_clear,input,1,func,slow,382.67,195.35,0
u_partition0,bc_in_data,input,32,func,slow,289.78,148.76,0
u_partition0,bc_in_pass,input,1,func,slow,396.09,187.34,0
u_partition0,bc_in_start,input,1,func,slow,383.42,202.23,0
u_partition0,bc_in_valid,input,1,func,slow,422.94,174.25,0
u_partition0,bc_out_data,input,32,func,slow,289.53,193.65,0
u_partition0,bc_out_pass,input,1,func,slow,358.29,270.13,0
u_partition0,bc_out_start,input,1,func,slow,356.01,222.85,0
u_partition0,bc_out_valid,input,1,func,slow,334.02,239.41,0
u_partition0,bc_ue,input,2,func,slow,394.31,141.73,0
u_partition0,est_data,output,32,func,slow,404.3,128.58,0
u_partition0,est_valid,output,1,func,slow,395.1,237.67,0
u_partition0,prof_data,output,16,func,slow,394.91,162.72,0
u_partition0,prof_valid,output,1,func,slow,388.37,254.92,0
u_partition0,re_data,input,32,func,slow,391.88,106.68,0
u_partition0,re_ready,output,1,func,slow,370.14,247.65,0
u_partition0,re_valid,input,1,func,slow,507.47,147.06,0
u_partition0,rst_n,input,1,func,slow,445.6,163.53,0
u_partition0,scan_en,input,1,func,slow,none,none,1
u_partition0,scan_in,input,4,func,slow,212.52,153.94,0
u_partition0,scan_mode,input,1,func,slow,none,none,1
u_partition0,scan_out,output,4,func,slow,152.75,397.86,0
u_partition0,stat_overflow,output,1,func,slow,421.62,215.39,0
u_partition0,stat_ready,output,1,func,slow,517.51,126.87,0
u_partition1,bc_clear,input,1,func,slow,377.41,199.6,0
u_partition1,bc_in_data,input,32,func,slow,300.39,144.86,0
u_partition1,bc_in_pass,input,1,func,slow,388.1,194.26,0
u_partition1,bc_in_start,input,1,func,slow,375.98,208.51,0
u_partition1,bc_in_valid,input,1,func,slow,401.3,195.17,0
u_partition1,bc_out_data,input,32,func,slow,280.15,196.38,0
u_partition1,bc_out_pass,input,1,func,slow,344.01,283.36,0
u_partition1,bc_out_start,input,1,func,slow,348.02,230.3,0
u_partition1,bc_out_valid,input,1,func,slow,331.52,241.15,0
u_partition1,bc_ue,input,2,func,slow,374.16,143.91,0
u_partition1,est_data,output,32,func,slow,421.36,142.17,0
u_partition1,est_valid,output,1,func,slow,313.68,297.0,0
u_partition1,prof_data,output,16,func,slow,340.45,198.51,0
u_partition1,prof_valid,output,1,func,slow,none,none,1
u_partition1,re_data,input,32,func,slow,344.2,167.85,0
u_partition1,re_ready,output,1,func,slow,314.16,290.54,0
u_partition1,re_valid,input,1,func,slow,496.23,147.68,0
u_partition1,rst_n,input,1,func,slow,446.49,162.34,0
u_partition1,scan_en,input,1,func,slow,none,none,1
u_partition1,scan_in,input,4,func,slow,230.71,132.91,0
u_partition1,scan_mode,input,1,func,slow,none,none,1
u_partition1,scan_out,output,4,func,slow,172.71,371.35,0
u_partition1,stat_overflow,output,1,func,slow,392.2,230.29,0
u_partition1,stat_ready,output,1,func,slow,476.04,159.06,0
u_partition2,bc_clear,input,1,func,slow,371.79,204.57,0
u_partition2,bc_in_data,input,32,func,slow,345.56,133.27,0
u_partition2,bc_in_pass,input,1,func,slow,382.76,199.22,0
u_partition2,bc_in_start,input,1,func,slow,371.29,212.6,0
u_partition2,bc_in_valid,input,1,func,slow,403.92,192.32,0
u_partition2,bc_out_data,input,32,func,slow,328.11,165.68,0
u_partition2,bc_out_pass,input,1,func,slow,345.4,281.91,0
u_partition2,bc_out_start,input,1,func,slow,349.39,228.82,0
u_partition2,bc_out_valid,input,1,func,slow,340.39,233.02,0
u_partition2,bc_ue,input,2,func,slow,365.93,223.46,0
u_partition2,est_data,output,32,func,slow,421.93,129.43,0
u_partition2,est_valid,output,1,func,slow,321.9,274.31,0
u_partition2,prof_data,output,16,func,slow,287.71,224.18,0
u_partition2,prof_valid,output,1,func,slow,none,none,1
u_partition2,re_data,input,32,func,slow,304.58,171.16,0
u_partition2,re_ready,output,1,func,slow,355.85,256.3,0
u_partition2,re_valid,input,1,func,slow,391.49,193.39,0
u_partition2,rst_n,input,1,func,slow,453.91,155.33,0
u_partition2,scan_en,input,1,func,slow,none,none,1
u_partition2,scan_in,input,4,func,slow,222.14,163.73,0
u_partition2,scan_mode,input,1,func,slow,none,none,1
u_partition2,scan_out,output,4,func,slow,108.48,423.0,0
u_partition2,stat_overflow,output,1,func,slow,371.77,263.61,0
u_partition2,stat_ready,output,1,func,slow,447.57,206.31,0
u_partition3,bc_clear,input,1,func,slow,383.3,194.25,0
u_partition3,bc_in_data,input,32,func,slow,331.74,125.38,0
u_partition3,bc_in_pass,input,1,func,slow,394.3,188.43,0
u_partition3,bc_in_start,input,1,func,slow,383.11,202.07,0
u_partition3,bc_in_valid,input,1,func,slow,424.9,171.73,0
u_partition3,bc_out_data,input,32,func,slow,340.82,156.91,0
u_partition3,bc_out_pass,input,1,func,slow,365.63,263.4,0
u_partition3,bc_out_start,input,1,func,slow,361.03,217.51,0
u_partition3,bc_out_valid,input,1,func,slow,344.12,229.9,0
u_partition3,bc_ue,input,2,func,slow,371.32,212.19,0
u_partition3,est_data,output,32,func,slow,396.31,150.89,0
u_partition3,est_valid,output,1,func,slow,408.82,236.24,0
u_partition3,prof_data,output,16,func,slow,368.0,184.48,0
u_partition3,prof_valid,output,1,func,slow,none,none,1
u_partition3,re_data,input,32,func,slow,380.37,90.46,0
u_partition3,re_ready,output,1,func,slow,342.66,245.73,0
u_partition3,re_valid,input,1,func,slow,494.5,141.71,0
u_partition3,rst_n,input,1,func,slow,454.57,154.89,0
u_partition3,scan_en,input,1,func,slow,none,none,1
u_partition3,scan_in,input,4,func,slow,178.39,173.7,0
u_partition3,scan_mode,input,1,func,slow,none,none,1
u_partition3,scan_out,output,4,func,slow,117.78,441.63,0
u_partition3,stat_overflow,output,1,func,slow,384.67,240.52,0
u_partition3,stat_ready,output,1,func,slow,492.61,152.82,0
u_partition0,bc_clear,input,1,func,fast,610.49,71.02,0
u_partition0,bc_in_data,input,32,func,fast,540.11,43.91,0
u_partition0,bc_in_pass,input,1,func,fast,642.68,66.36,0
u_partition0,bc_in_start,input,1,func,fast,629.27,75.01,0
u_partition0,bc_in_valid,input,1,func,fast,648.54,61.06,0
u_partition0,bc_out_data,input,32,func,fast,561.84,64.05,0
u_partition0,bc_out_pass,input,1,func,fast,596.83,111.87,0
u_partition0,bc_out_start,input,1,func,fast,592.41,88.7,0
u_partition0,bc_out_valid,input,1,func,fast,586.85,92.56,0
u_partition0,bc_ue,input,2,func,fast,593.0,44.63,0
u_partition0,est_data,output,32,func,fast,578.37,66.24,0
u_partition0,est_valid,output,1,func,fast,572.71,126.81,0
u_partition0,prof_data,output,16,func,fast,588.17,85.64,0
u_partition0,prof_valid,output,1,func,fast,572.02,129.2,0
u_partition0,re_data,input,32,func,fast,611.87,26.46,0
u_partition0,re_ready,output,1,func,fast,566.12,132.45,0
u_partition0,re_valid,input,1,func,fast,669.17,42.33,0
u_partition0,rst_n,input,1,func,fast,637.14,48.86,0
u_partition0,scan_en,input,1,func,fast,none,none,1
u_partition0,scan_in,input,4,func,fast,426.7,84.92,0
u_partition0,scan_mode,input,1,func,fast,none,none,1
u_partition0,scan_out,output,4,func,fast,416.23,207.18,0
u_partition0,stat_overflow,output,1,func,fast,573.57,128.62,0
u_partition0,stat_ready,output,1,func,fast,631.84,66.47,0
u_partition1,bc_clear,input,1,func,fast,605.12,76.0,0
u_partition1,bc_in_data,input,32,func,fast,551.35,40.2,0
u_partition1,bc_in_pass,input,1,func,fast,607.8,74.11,0
u_partition1,bc_in_start,input,1,func,fast,622.11,82.02,0
u_partition1,bc_in_valid,input,1,func,fast,600.64,80.89,0
u_partition1,bc_out_data,input,32,func,fast,553.03,70.71,0
u_partition1,bc_out_pass,input,1,func,fast,582.38,125.83,0
u_partition1,bc_out_start,input,1,func,fast,583.52,96.32,0
u_partition1,bc_out_valid,input,1,func,fast,584.45,94.62,0
u_partition1,bc_ue,input,2,func,fast,573.73,46.89,0
u_partition1,est_data,output,32,func,fast,589.14,73.58,0
u_partition1,est_valid,output,1,func,fast,532.92,163.25,0
u_partition1,prof_data,output,16,func,fast,560.36,105.24,0
u_partition1,prof_valid,output,1,func,fast,none,none,1
u_partition1,re_data,input,32,func,fast,582.25,53.88,0
u_partition1,re_ready,output,1,func,fast,543.42,156.31,0
u_partition1,re_valid,input,1,func,fast,663.7,46.71,0
u_partition1,rst_n,input,1,func,fast,637.97,47.8,0
u_partition1,scan_en,input,1,func,fast,none,none,1
u_partition1,scan_in,input,4,func,fast,441.05,64.26,0
u_partition1,scan_mode,input,1,func,fast,none,none,1
u_partition1,scan_out,output,4,func,fast,424.1,200.72,0
u_partition1,stat_overflow,output,1,func,fast,552.9,139.61,0
u_partition1,stat_ready,output,1,func,fast,611.8,84.53,0
u_partition2,bc_clear,input,1,func,fast,599.32,81.45,0
u_partition2,bc_in_data,input,32,func,fast,589.63,30.07,0
u_partition2,bc_in_pass,input,1,func,fast,602.19,79.41,0
u_partition2,bc_in_start,input,1,func,fast,596.73,86.55,0
u_partition2,bc_in_valid,input,1,func,fast,603.82,77.81,0
u_partition2,bc_out_data,input,32,func,fast,582.7,48.63,0
u_partition2,bc_out_pass,input,1,func,fast,583.6,124.55,0
u_partition2,bc_out_start,input,1,func,fast,584.8,94.97,0
u_partition2,bc_out_valid,input,1,func,fast,592.73,86.35,0
u_partition2,bc_ue,input,2,func,fast,570.11,89.07,0
u_partition2,est_data,output,32,func,fast,589.5,63.78,0
u_partition2,est_valid,output,1,func,fast,528.23,176.99,0
u_partition2,prof_data,output,16,func,fast,544.09,118.59,0
u_partition2,prof_valid,output,1,func,fast,none,none,1
u_partition2,re_data,input,32,func,fast,553.3,64.57,0
u_partition2,re_ready,output,1,func,fast,557.96,141.09,0
u_partition2,re_valid,input,1,func,fast,642.75,65.82,0
u_partition2,rst_n,input,1,func,fast,645.22,40.86,0
u_partition2,scan_en,input,1,func,fast,none,none,1
u_partition2,scan_in,input,4,func,fast,430.24,84.57,0
u_partition2,scan_mode,input,1,func,fast,none,none,1
u_partition2,scan_out,output,4,func,fast,372.63,228.07,0
u_partition2,stat_overflow,output,1,func,fast,537.4,161.89,0
u_partition2,stat_ready,output,1,func,fast,592.64,114.25,0
u_partition3,bc_clear,input,1,func,fast,610.85,70.39,0
u_partition3,bc_in_data,input,32,func,fast,588.01,30.65,0
u_partition3,bc_in_pass,input,1,func,fast,613.95,68.15,0
u_partition3,bc_in_start,input,1,func,fast,629.03,75.26,0
u_partition3,bc_in_valid,input,1,func,fast,651.34,58.36,0
u_partition3,bc_out_data,input,32,func,fast,594.6,39.98,0
u_partition3,bc_out_pass,input,1,func,fast,603.88,74.77,0
u_partition3,bc_out_start,input,1,func,fast,597.57,83.62,0
u_partition3,bc_out_valid,input,1,func,fast,596.3,83.28,0
u_partition3,bc_ue,input,2,func,fast,592.8,84.02,0
u_partition3,est_data,output,32,func,fast,575.52,78.47,0
u_partition3,est_valid,output,1,func,fast,556.82,128.04,0
u_partition3,prof_data,output,16,func,fast,573.12,99.67,0
u_partition3,prof_valid,output,1,func,fast,none,none,1
u_partition3,re_data,input,32,func,fast,599.68,14.38,0
u_partition3,re_ready,output,1,func,fast,552.13,130.5,0
u_partition3,re_valid,input,1,func,fast,668.02,42.75,0
u_partition3,rst_n,input,1,func,fast,645.84,40.45,0
u_partition3,scan_en,input,1,func,fast,none,none,1
u_partition3,scan_in,input,4,func,fast,399.38,88.3,0
u_partition3,scan_mode,input,1,func,fast,none,none,1
u_partition3,scan_out,output,4,func,fast,390.93,236.49,0
u_partition3,stat_overflow,output,1,func,fast,557.32,141.4,0
u_partition3,stat_ready,output,1,func,fast,622.58,78.98,0
u_partition0,bc_clear,input,1,shift,slow,9568.88,195.35,0
u_partition0,bc_in_data,input,32,shift,slow,9475.98,148.76,0
u_partition0,bc_in_pass,input,1,shift,slow,9582.29,187.34,0
u_partition0,bc_in_start,input,1,shift,slow,9569.62,202.23,0
u_partition0,bc_in_valid,input,1,shift,slow,9609.14,174.25,0
u_partition0,bc_out_data,input,32,shift,slow,9475.73,193.65,0
u_partition0,bc_out_pass,input,1,shift,slow,9544.49,270.13,0
u_partition0,bc_out_start,input,1,shift,slow,9542.22,222.85,0
u_partition0,bc_out_valid,input,1,shift,slow,9520.22,239.41,0
u_partition0,bc_ue,input,2,shift,slow,9580.51,141.73,0
u_partition0,est_data,output,32,shift,slow,none,none,32
u_partition0,est_valid,output,1,shift,slow,9581.3,237.67,0
u_partition0,prof_data,output,16,shift,slow,none,none,16
u_partition0,prof_valid,output,1,shift,slow,9574.57,254.92,0
u_partition0,re_data,input,32,shift,slow,9578.08,106.68,0
u_partition0,re_ready,output,1,shift,slow,9556.34,247.65,0
u_partition0,re_valid,input,1,shift,slow,9693.67,147.06,0
u_partition0,rst_n,input,1,shift,slow,9631.8,163.53,0
u_partition0,scan_en,input,1,shift,slow,none,none,1
u_partition0,scan_in,input,4,shift,slow,5481.31,154.23,0
u_partition0,scan_mode,input,1,shift,slow,none,none,1
u_partition0,scan_out,output,4,shift,slow,5419.12,397.57,0
u_partition0,stat_overflow,output,1,shift,slow,9607.82,215.39,0
u_partition0,stat_ready,output,1,shift,slow,9703.71,126.87,0
u_partition1,bc_clear,input,1,shift,slow,9563.61,199.6,0
u_partition1,bc_in_data,input,32,shift,slow,9486.59,144.86,0
u_partition1,bc_in_pass,input,1,shift,slow,9574.3,194.26,0
u_partition1,bc_in_start,input,1,shift,slow,9562.18,208.51,0
u_partition1,bc_in_valid,input,1,shift,slow,9587.5,195.17,0
u_partition1,bc_out_data,input,32,shift,slow,9466.35,196.38,0
u_partition1,bc_out_pass,input,1,shift,slow,9530.21,283.36,0
u_partition1,bc_out_start,input,1,shift,slow,9534.22,230.3,0
u_partition1,bc_out_valid,input,1,shift,slow,9517.72,241.15,0
u_partition1,bc_ue,input,2,shift,slow,9560.36,143.91,0
u_partition1,est_data,output,32,shift,slow,none,none,32
u_partition1,est_valid,output,1,shift,slow,9499.88,297.0,0
u_partition1,prof_data,output,16,shift,slow,none,none,16
u_partition1,prof_valid,output,1,shift,slow,none,none,1
u_partition1,re_data,input,32,shift,slow,9530.4,167.85,0
u_partition1,re_ready,output,1,shift,slow,9500.36,290.54,0
u_partition1,re_valid,input,1,shift,slow,9682.43,147.68,0
u_partition1,rst_n,input,1,shift,slow,9632.69,162.34,0
u_partition1,scan_en,input,1,shift,slow,none,none,1
u_partition1,scan_in,input,4,shift,slow,5499.5,133.21,0
u_partition1,scan_mode,input,1,shift,slow,none,none,1
u_partition1,scan_out,output,4,shift,slow,5439.08,371.05,0
u_partition1,stat_overflow,output,1,shift,slow,9578.4,230.29,0
u_partition1,stat_ready,output,1,shift,slow,9662.24,159.06,0
u_partition2,bc_clear,input,1,shift,slow,9557.99,204.57,0
u_partition2,bc_in_data,input,32,shift,slow,9531.76,133.27,0
u_partition2,bc_in_pass,input,1,shift,slow,9568.96,199.22,0
u_partition2,bc_in_start,input,1,shift,slow,9557.49,212.6,0
u_partition2,bc_in_valid,input,1,shift,slow,9590.12,192.32,0
u_partition2,bc_out_data,input,32,shift,slow,9514.31,165.68,0
u_partition2,bc_out_pass,input,1,shift,slow,9531.6,281.91,0
u_partition2,bc_out_start,input,1,shift,slow,9535.59,228.82,0
u_partition2,bc_out_valid,input,1,shift,slow,9526.59,233.02,0
u_partition2,bc_ue,input,2,shift,slow,9552.13,223.46,0
u_partition2,est_data,output,32,shift,slow,none,none,32
u_partition2,est_valid,output,1,shift,slow,9508.1,274.31,0
u_partition2,prof_data,output,16,shift,slow,none,none,16
u_partition2,prof_valid,output,1,shift,slow,none,none,1
u_partition2,re_data,input,32,shift,slow,9490.78,171.16,0
u_partition2,re_ready,output,1,shift,slow,9542.05,256.3,0
u_partition2,re_valid,input,1,shift,slow,9577.69,193.39,0
u_partition2,rst_n,input,1,shift,slow,9640.11,155.33,0
u_partition2,scan_en,input,1,shift,slow,none,none,1
u_partition2,scan_in,input,4,shift,slow,5490.94,164.03,0
u_partition2,scan_mode,input,1,shift,slow,none,none,1
u_partition2,scan_out,output,4,shift,slow,5374.85,422.71,0
u_partition2,stat_overflow,output,1,shift,slow,9557.97,263.61,0
u_partition2,stat_ready,output,1,shift,slow,9633.77,206.31,0
u_partition3,bc_clear,input,1,shift,slow,9569.5,194.25,0
u_partition3,bc_in_data,input,32,shift,slow,9517.94,125.38,0
u_partition3,bc_in_pass,input,1,shift,slow,9580.5,188.43,0
u_partition3,bc_in_start,input,1,shift,slow,9569.31,202.07,0
u_partition3,bc_in_valid,input,1,shift,slow,9611.1,171.73,0
u_partition3,bc_out_data,input,32,shift,slow,9527.02,156.91,0
u_partition3,bc_out_pass,input,1,shift,slow,9551.83,263.4,0
u_partition3,bc_out_start,input,1,shift,slow,9547.23,217.51,0
u_partition3,bc_out_valid,input,1,shift,slow,9530.32,229.9,0
u_partition3,bc_ue,input,2,shift,slow,9557.52,212.19,0
u_partition3,est_data,output,32,shift,slow,none,none,32
u_partition3,est_valid,output,1,shift,slow,9595.02,236.24,0
u_partition3,prof_data,output,16,shift,slow,none,none,16
u_partition3,prof_valid,output,1,shift,slow,none,none,1
u_partition3,re_data,input,32,shift,slow,9566.57,90.46,0
u_partition3,re_ready,output,1,shift,slow,9528.86,245.73,0
u_partition3,re_valid,input,1,shift,slow,9680.7,141.71,0
u_partition3,rst_n,input,1,shift,slow,9640.77,154.89,0
u_partition3,scan_en,input,1,shift,slow,none,none,1
u_partition3,scan_in,input,4,shift,slow,5447.18,173.99,0
u_partition3,scan_mode,input,1,shift,slow,none,none,1
u_partition3,scan_out,output,4,shift,slow,5384.15,441.33,0
u_partition3,stat_overflow,output,1,shift,slow,9570.87,240.52,0
u_partition3,stat_ready,output,1,shift,slow,9678.81,152.82,0
u_partition0,bc_clear,input,1,shift,fast,9796.69,71.02,0
u_partition0,bc_in_data,input,32,shift,fast,9726.32,43.91,0
u_partition0,bc_in_pass,input,1,shift,fast,9828.88,66.36,0
u_partition0,bc_in_start,input,1,shift,fast,9815.47,75.01,0
u_partition0,bc_in_valid,input,1,shift,fast,9834.74,61.06,0
u_partition0,bc_out_data,input,32,shift,fast,9748.04,64.05,0
u_partition0,bc_out_pass,input,1,shift,fast,9783.04,111.87,0
u_partition0,bc_out_start,input,1,shift,fast,9778.61,88.7,0
u_partition0,bc_out_valid,input,1,shift,fast,9773.05,92.56,0
u_partition0,bc_ue,input,2,shift,fast,9779.2,44.63,0
u_partition0,est_data,output,32,shift,fast,none,none,32
u_partition0,est_valid,output,1,shift,fast,9758.91,126.81,0
u_partition0,prof_data,output,16,shift,fast,none,none,16
u_partition0,prof_valid,output,1,shift,fast,9758.22,129.2,0
u_partition0,re_data,input,32,shift,fast,9798.07,26.46,0
u_partition0,re_ready,output,1,shift,fast,9752.32,132.45,0
u_partition0,re_valid,input,1,shift,fast,9855.37,42.33,0
u_partition0,rst_n,input,1,shift,fast,9823.34,48.86,0
u_partition0,scan_en,input,1,shift,fast,none,none,1
u_partition0,scan_in,input,4,shift,fast,5694.61,84.76,0
u_partition0,scan_mode,input,1,shift,fast,none,none,1
u_partition0,scan_out,output,4,shift,fast,5683.48,207.34,0
u_partition0,stat_overflow,output,1,shift,fast,9759.77,128.62,0
u_partition0,stat_ready,output,1,shift,fast,9818.04,66.47,0
u_partition1,bc_clear,input,1,shift,fast,9791.32,76.0,0
u_partition1,bc_in_data,input,32,shift,fast,9737.55,40.2,0
u_partition1,bc_in_pass,input,1,shift,fast,9794.0,74.11,0
u_partition1,bc_in_start,input,1,shift,fast,9808.31,82.02,0
u_partition1,bc_in_valid,input,1,shift,fast,9786.84,80.89,0
u_partition1,bc_out_data,input,32,shift,fast,9739.23,70.71,0
u_partition1,bc_out_pass,input,1,shift,fast,9768.58,125.83,0
u_partition1,bc_out_start,input,1,shift,fast,9769.72,96.32,0
u_partition1,bc_out_valid,input,1,shift,fast,9770.65,94.62,0
u_partition1,bc_ue,input,2,shift,fast,9759.93,46.89,0
u_partition1,est_data,output,32,shift,fast,none,none,32
u_partition1,est_valid,output,1,shift,fast,9719.12,163.25,0
u_partition1,prof_data,output,16,shift,fast,none,none,16
u_partition1,prof_valid,output,1,shift,fast,none,none,1
u_partition1,re_data,input,32,shift,fast,9768.45,53.88,0
u_partition1,re_ready,output,1,shift,fast,9729.62,156.31,0
u_partition1,re_valid,input,1,shift,fast,9849.9,46.71,0
u_partition1,rst_n,input,1,shift,fast,9824.17,47.8,0
u_partition1,scan_en,input,1,shift,fast,none,none,1
u_partition1,scan_in,input,4,shift,fast,5708.96,64.11,0
u_partition1,scan_mode,input,1,shift,fast,none,none,1
u_partition1,scan_out,output,4,shift,fast,5691.35,200.88,0
u_partition1,stat_overflow,output,1,shift,fast,9739.1,139.61,0
u_partition1,stat_ready,output,1,shift,fast,9798.0,84.53,0
u_partition2,bc_clear,input,1,shift,fast,9785.52,81.45,0
u_partition2,bc_in_data,input,32,shift,fast,9775.83,30.07,0
u_partition2,bc_in_pass,input,1,shift,fast,9788.39,79.41,0
u_partition2,bc_in_start,input,1,shift,fast,9782.93,86.55,0
u_partition2,bc_in_valid,input,1,shift,fast,9790.02,77.81,0
u_partition2,bc_out_data,input,32,shift,fast,9768.9,48.63,0
u_partition2,bc_out_pass,input,1,shift,fast,9769.8,124.55,0
u_partition2,bc_out_start,input,1,shift,fast,9771.01,94.97,0
u_partition2,bc_out_valid,input,1,shift,fast,9778.93,86.35,0
u_partition2,bc_ue,input,2,shift,fast,9756.31,89.07,0
u_partition2,est_data,output,32,shift,fast,none,none,32
u_partition2,est_valid,output,1,shift,fast,9714.43,176.99,0
u_partition2,prof_data,output,16,shift,fast,none,none,16
u_partition2,prof_valid,output,1,shift,fast,none,none,1
u_partition2,re_data,input,32,shift,fast,9739.5,64.57,0
u_partition2,re_ready,output,1,shift,fast,9744.16,141.09,0
u_partition2,re_valid,input,1,shift,fast,9828.95,65.82,0
u_partition2,rst_n,input,1,shift,fast,9831.42,40.86,0
u_partition2,scan_en,input,1,shift,fast,none,none,1
u_partition2,scan_in,input,4,shift,fast,5698.16,84.41,0
u_partition2,scan_mode,input,1,shift,fast,none,none,1
u_partition2,scan_out,output,4,shift,fast,5639.88,228.23,0
u_partition2,stat_overflow,output,1,shift,fast,9723.6,161.89,0
u_partition2,stat_ready,output,1,shift,fast,9778.85,114.25,0
u_partition3,bc_clear,input,1,shift,fast,9797.05,70.39,0
u_partition3,bc_in_data,input,32,shift,fast,9774.21,30.65,0
u_partition3,bc_in_pass,input,1,shift,fast,9800.15,68.15,0
u_partition3,bc_in_start,input,1,shift,fast,9815.23,75.26,0
u_partition3,bc_in_valid,input,1,shift,fast,9837.54,58.36,0
u_partition3,bc_out_data,input,32,shift,fast,9780.8,39.98,0
u_partition3,bc_out_pass,input,1,shift,fast,9790.08,74.77,0
u_partition3,bc_out_start,input,1,shift,fast,9783.77,83.62,0
u_partition3,bc_out_valid,input,1,shift,fast,9782.5,83.28,0
u_partition3,bc_ue,input,2,shift,fast,9779.0,84.02,0
u_partition3,est_data,output,32,shift,fast,none,none,32
u_partition3,est_valid,output,1,shift,fast,9743.02,128.04,0
u_partition3,prof_data,output,16,shift,fast,none,none,16
u_partition3,prof_valid,output,1,shift,fast,none,none,1
u_partition3,re_data,input,32,shift,fast,9785.88,14.38,0
u_partition3,re_ready,output,1,shift,fast,9738.33,130.5,0
u_partition3,re_valid,input,1,shift,fast,9854.22,42.75,0
u_partition3,rst_n,input,1,shift,fast,9832.04,40.45,0
u_partition3,scan_en,input,1,shift,fast,none,none,1
u_partition3,scan_in,input,4,shift,fast,5667.29,88.14,0
u_partition3,scan_mode,input,1,shift,fast,none,none,1
u_partition3,scan_out,output,4,shift,fast,5658.17,236.65,0
u_partition3,stat_overflow,output,1,shift,fast,9743.53,141.4,0
u_partition3,stat_ready,output,1,shift,fast,9808.78,78.98,0
