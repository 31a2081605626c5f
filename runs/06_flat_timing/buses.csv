instance,bus,direction,bits,mode,corner,setup_slack_ps,hold_slack_ps,bits_without_path
u_partition0,bc_clear,input,1,func,slow,383.78,231.77,0
u_partition0,bc_in_data,input,32,func,slow,306.03,149.02,0
u_partition0,bc_in_pass,input,1,func,slow,349.18,290.35,0
u_partition0,bc_in_start,input,1,func,slow,430.58,207.5,0
u_partition0,bc_in_valid,input,1,func,slow,447.8,189.05,0
u_partition0,bc_out_data,input,32,func,slow,331.27,186.21,0
u_partition0,bc_out_pass,input,1,func,slow,384.2,235.11,0
u_partition0,bc_out_start,input,1,func,slow,331.38,284.59,0
u_partition0,bc_out_valid,input,1,func,slow,444.34,192.96,0
u_partition0,bc_ue,input,2,func,slow,406.34,214.18,0
u_partition0,est_data,output,32,func,slow,402.08,156.68,0
u_partition0,est_valid,output,1,func,slow,407.46,243.06,0
u_partition0,prof_data,output,16,func,slow,384.97,185.93,0
u_partition0,prof_valid,output,1,func,slow,419.96,245.28,0
u_partition0,re_data,input,32,func,slow,449.39,113.7,0
u_partition0,re_ready,output,1,func,slow,276.94,288.67,0
u_partition0,re_valid,input,1,func,slow,557.27,122.76,0
u_partition0,rst_n,input,1,func,slow,484.51,161.18,0
u_partition0,scan_en,input,1,func,slow,none,none,1
u_partition0,scan_in,input,4,func,slow,239.05,130.54,0
u_partition0,scan_mode,input,1,func,slow,none,none,1
u_partition0,scan_out,output,4,func,slow,132.42,435.42,0
u_partition0,stat_overflow,output,1,func,slow,425.62,230.08,0
u_partition0,stat_ready,output,1,func,slow,493.1,170.32,0
u_partition1,bc_clear,input,1,func,slow,375.68,238.51,0
u_partition1,bc_in_data,input,32,func,slow,307.35,144.57,0
u_partition1,bc_in_pass,input,1,func,slow,350.73,288.8,0
u_partition1,bc_in_start,input,1,func,slow,421.63,215.39,0
u_partition1,bc_in_valid,input,1,func,slow,428.3,207.96,0
u_partition1,bc_out_data,input,32,func,slow,318.45,190.11,0
u_partition1,bc_out_pass,input,1,func,slow,384.64,234.35,0
u_partition1,bc_out_start,input,1,func,slow,332.53,283.13,0
u_partition1,bc_out_valid,input,1,func,slow,432.96,204.29,0
u_partition1,bc_ue,input,2,func,slow,398.15,226.59,0
u_partition1,est_data,output,32,func,slow,417.59,185.18,0
u_partition1,est_valid,output,1,func,slow,328.65,298.18,0
u_partition1,prof_data,output,16,func,slow,339.41,237.82,0
u_partition1,prof_valid,output,1,func,slow,none,none,1
u_partition1,re_data,input,32,func,slow,393.77,163.29,0
u_partition1,re_ready,output,1,func,slow,243.91,309.82,0
u_partition1,re_valid,input,1,func,slow,542.3,127.01,0
u_partition1,rst_n,input,1,func,slow,485.49,159.92,0
u_partition1,scan_en,input,1,func,slow,none,none,1
u_partition1,scan_in,input,4,func,slow,267.22,125.08,0
u_partition1,scan_mode,input,1,func,slow,none,none,1
u_partition1,scan_out,output,4,func,slow,104.84,414.21,0
u_partition1,stat_overflow,output,1,func,slow,376.7,267.46,0
u_partition1,stat_ready,output,1,func,slow,438.6,211.64,0
u_partition2,bc_clear,input,1,func,slow,328.61,290.46,0
u_partition2,bc_in_data,input,32,func,slow,355.88,155.79,0
u_partition2,bc_in_pass,input,1,func,slow,410.45,210.04,0
u_partition2,bc_in_start,input,1,func,slow,390.0,238.78,0
u_partition2,bc_in_valid,input,1,func,slow,409.43,214.22,0
u_partition2,bc_out_data,input,32,func,slow,362.72,149.28,0
u_partition2,bc_out_pass,input,1,func,slow,375.6,231.34,0
u_partition2,bc_out_start,input,1,func,slow,422.73,216.06,0
u_partition2,bc_out_valid,input,1,func,slow,403.23,220.69,0
u_partition2,bc_ue,input,2,func,slow,352.82,239.22,0
u_partition2,est_data,output,32,func,slow,458.51,146.32,0
u_partition2,est_valid,output,1,func,slow,425.86,223.58,0
u_partition2,prof_data,output,16,func,slow,334.42,205.57,0
u_partition2,prof_valid,output,1,func,slow,none,none,1
u_partition2,re_data,input,32,func,slow,317.59,166.1,0
u_partition2,re_ready,output,1,func,slow,273.06,284.4,0
u_partition2,re_valid,input,1,func,slow,513.41,143.17,0
u_partition2,rst_n,input,1,func,slow,470.08,163.87,0
u_partition2,scan_en,input,1,func,slow,none,none,1
u_partition2,scan_in,input,4,func,slow,229.56,126.85,0
u_partition2,scan_mode,input,1,func,slow,none,none,1
u_partition2,scan_out,output,4,func,slow,109.62,420.3,0
u_partition2,stat_overflow,output,1,func,slow,370.89,280.37,0
u_partition2,stat_ready,output,1,func,slow,442.26,223.98,0
u_partition3,bc_clear,input,1,func,slow,337.98,281.69,0
u_partition3,bc_in_data,input,32,func,slow,291.9,150.97,0
u_partition3,bc_in_pass,input,1,func,slow,422.17,197.76,0
u_partition3,bc_in_start,input,1,func,slow,400.23,229.6,0
u_partition3,bc_in_valid,input,1,func,slow,428.36,195.45,0
u_partition3,bc_out_data,input,32,func,slow,372.28,144.85,0
u_partition3,bc_out_pass,input,1,func,slow,397.78,210.71,0
u_partition3,bc_out_start,input,1,func,slow,435.37,204.37,0
u_partition3,bc_out_valid,input,1,func,slow,432.51,192.42,0
u_partition3,bc_ue,input,2,func,slow,363.67,226.01,0
u_partition3,est_data,output,32,func,slow,439.34,144.18,0
u_partition3,est_valid,output,1,func,slow,471.36,186.93,0
u_partition3,prof_data,output,16,func,slow,388.88,200.37,0
u_partition3,prof_valid,output,1,func,slow,none,none,1
u_partition3,re_data,input,32,func,slow,371.43,111.58,0
u_partition3,re_ready,output,1,func,slow,300.85,240.73,0
u_partition3,re_valid,input,1,func,slow,502.76,153.58,0
u_partition3,rst_n,input,1,func,slow,471.55,162.32,0
u_partition3,scan_en,input,1,func,slow,none,none,1
u_partition3,scan_in,input,4,func,slow,206.22,166.67,0
u_partition3,scan_mode,input,1,func,slow,none,none,1
u_partition3,scan_out,output,4,func,slow,89.41,466.65,0
u_partition3,stat_overflow,output,1,func,slow,359.84,273.56,0
u_partition3,stat_ready,output,1,func,slow,462.52,188.65,0
u_partition0,bc_clear,input,1,func,fast,600.33,103.41,0
u_partition0,bc_in_data,input,32,func,fast,551.78,52.95,0
u_partition0,bc_in_pass,input,1,func,fast,579.1,123.33,0
u_partition0,bc_in_start,input,1,func,fast,629.51,75.34,0
u_partition0,bc_in_valid,input,1,func,fast,625.1,82.56,0
u_partition0,bc_out_data,input,32,func,fast,575.05,69.79,0
u_partition0,bc_out_pass,input,1,func,fast,592.43,109.11,0
u_partition0,bc_out_start,input,1,func,fast,560.22,140.7,0
u_partition0,bc_out_valid,input,1,func,fast,614.22,90.16,0
u_partition0,bc_ue,input,2,func,fast,606.34,96.78,0
u_partition0,est_data,output,32,func,fast,583.94,73.7,0
u_partition0,est_valid,output,1,func,fast,586.82,124.29,0
u_partition0,prof_data,output,16,func,fast,585.34,90.34,0
u_partition0,prof_valid,output,1,func,fast,599.74,115.58,0
u_partition0,re_data,input,32,func,fast,628.82,37.24,0
u_partition0,re_ready,output,1,func,fast,533.68,146.41,0
u_partition0,re_valid,input,1,func,fast,681.53,40.67,0
u_partition0,rst_n,input,1,func,fast,648.96,58.32,0
u_partition0,scan_en,input,1,func,fast,none,none,1
u_partition0,scan_in,input,4,func,fast,447.23,74.46,0
u_partition0,scan_mode,input,1,func,fast,none,none,1
u_partition0,scan_out,output,4,func,fast,405.44,228.57,0
u_partition0,stat_overflow,output,1,func,fast,586.27,125.68,0
u_partition0,stat_ready,output,1,func,fast,626.03,84.67,0
u_partition1,bc_clear,input,1,func,fast,592.19,110.81,0
u_partition1,bc_in_data,input,32,func,fast,555.69,48.53,0
u_partition1,bc_in_pass,input,1,func,fast,580.69,121.58,0
u_partition1,bc_in_start,input,1,func,fast,620.7,83.72,0
u_partition1,bc_in_valid,input,1,func,fast,603.89,101.04,0
u_partition1,bc_out_data,input,32,func,fast,566.07,75.84,0
u_partition1,bc_out_pass,input,1,func,fast,592.84,108.39,0
u_partition1,bc_out_start,input,1,func,fast,561.33,139.34,0
u_partition1,bc_out_valid,input,1,func,fast,602.68,100.05,0
u_partition1,bc_ue,input,2,func,fast,593.41,107.91,0
u_partition1,est_data,output,32,func,fast,589.32,91.43,0
u_partition1,est_valid,output,1,func,fast,551.09,155.34,0
u_partition1,prof_data,output,16,func,fast,560.71,119.88,0
u_partition1,prof_valid,output,1,func,fast,none,none,1
u_partition1,re_data,input,32,func,fast,588.13,61.15,0
u_partition1,re_ready,output,1,func,fast,521.46,158.55,0
u_partition1,re_valid,input,1,func,fast,674.84,46.45,0
u_partition1,rst_n,input,1,func,fast,649.88,57.13,0
u_partition1,scan_en,input,1,func,fast,none,none,1
u_partition1,scan_in,input,4,func,fast,448.93,67.5,0
u_partition1,scan_mode,input,1,func,fast,none,none,1
u_partition1,scan_out,output,4,func,fast,381.51,219.32,0
u_partition1,stat_overflow,output,1,func,fast,554.02,150.73,0
u_partition1,stat_ready,output,1,func,fast,600.52,107.29,0
u_partition2,bc_clear,input,1,func,fast,557.33,147.66,0
u_partition2,bc_in_data,input,32,func,fast,584.11,51.75,0
u_partition2,bc_in_pass,input,1,func,fast,601.33,94.39,0
u_partition2,bc_in_start,input,1,func,fast,602.46,91.43,0
u_partition2,bc_in_valid,input,1,func,fast,601.05,95.08,0
u_partition2,bc_out_data,input,32,func,fast,584.58,45.57,0
u_partition2,bc_out_pass,input,1,func,fast,597.95,94.66,0
u_partition2,bc_out_start,input,1,func,fast,596.24,99.44,0
u_partition2,bc_out_valid,input,1,func,fast,589.93,103.35,0
u_partition2,bc_ue,input,2,func,fast,562.89,113.62,0
u_partition2,est_data,output,32,func,fast,612.11,68.9,0
u_partition2,est_valid,output,1,func,fast,597.1,116.02,0
u_partition2,prof_data,output,16,func,fast,551.43,95.43,0
u_partition2,prof_valid,output,1,func,fast,none,none,1
u_partition2,re_data,input,32,func,fast,552.8,70.58,0
u_partition2,re_ready,output,1,func,fast,530.82,146.16,0
u_partition2,re_valid,input,1,func,fast,666.9,50.14,0
u_partition2,rst_n,input,1,func,fast,647.05,50.25,0
u_partition2,scan_en,input,1,func,fast,none,none,1
u_partition2,scan_in,input,4,func,fast,429.4,74.03,0
u_partition2,scan_mode,input,1,func,fast,none,none,1
u_partition2,scan_out,output,4,func,fast,386.3,221.7,0
u_partition2,stat_overflow,output,1,func,fast,545.16,160.84,0
u_partition2,stat_ready,output,1,func,fast,598.85,115.49,0
u_partition3,bc_clear,input,1,func,fast,567.37,124.21,0
u_partition3,bc_in_data,input,32,func,fast,577.67,49.34,0
u_partition3,bc_in_pass,input,1,func,fast,614.23,82.61,0
u_partition3,bc_in_start,input,1,func,fast,612.49,81.42,0
u_partition3,bc_in_valid,input,1,func,fast,621.44,76.36,0
u_partition3,bc_out_data,input,32,func,fast,593.91,41.21,0
u_partition3,bc_out_pass,input,1,func,fast,620.59,72.62,0
u_partition3,bc_out_start,input,1,func,fast,623.78,87.15,0
u_partition3,bc_out_valid,input,1,func,fast,618.07,77.83,0
u_partition3,bc_ue,input,2,func,fast,575.19,100.49,0
u_partition3,est_data,output,32,func,fast,602.77,70.14,0
u_partition3,est_valid,output,1,func,fast,620.27,94.12,0
u_partition3,prof_data,output,16,func,fast,574.87,102.21,0
u_partition3,prof_valid,output,1,func,fast,none,none,1
u_partition3,re_data,input,32,func,fast,599.55,32.18,0
u_partition3,re_ready,output,1,func,fast,542.65,119.61,0
u_partition3,re_valid,input,1,func,fast,658.02,57.16,0
u_partition3,rst_n,input,1,func,fast,648.51,48.73,0
u_partition3,scan_en,input,1,func,fast,none,none,1
u_partition3,scan_in,input,4,func,fast,421.2,105.16,0
u_partition3,scan_mode,input,1,func,fast,none,none,1
u_partition3,scan_out,output,4,func,fast,364.59,250.09,0
u_partition3,stat_overflow,output,1,func,fast,550.29,152.86,0
u_partition3,stat_ready,output,1,func,fast,612.29,95.19,0
u_partition0,bc_clear,input,1,shift,slow,9569.98,231.77,0
u_partition0,bc_in_data,input,32,shift,slow,9492.23,149.02,0
u_partition0,bc_in_pass,input,1,shift,slow,9535.38,290.35,0
u_partition0,bc_in_start,input,1,shift,slow,9616.78,207.5,0
u_partition0,bc_in_valid,input,1,shift,slow,9634.0,189.05,0
u_partition0,bc_out_data,input,32,shift,slow,9517.47,186.21,0
u_partition0,bc_out_pass,input,1,shift,slow,9570.4,235.11,0
u_partition0,bc_out_start,input,1,shift,slow,9517.58,284.59,0
u_partition0,bc_out_valid,input,1,shift,slow,9630.54,192.96,0
u_partition0,bc_ue,input,2,shift,slow,9592.54,214.18,0
u_partition0,est_data,output,32,shift,slow,none,none,32
u_partition0,est_valid,output,1,shift,slow,9593.66,243.06,0
u_partition0,prof_data,output,16,shift,slow,none,none,16
u_partition0,prof_valid,output,1,shift,slow,9606.16,245.28,0
u_partition0,re_data,input,32,shift,slow,9635.59,113.7,0
u_partition0,re_ready,output,1,shift,slow,9463.14,288.67,0
u_partition0,re_valid,input,1,shift,slow,9743.47,122.76,0
u_partition0,rst_n,input,1,shift,slow,9670.71,161.18,0
u_partition0,scan_en,input,1,shift,slow,none,none,1
u_partition0,scan_in,input,4,shift,slow,5507.38,130.23,0
u_partition0,scan_mode,input,1,shift,slow,none,none,1
u_partition0,scan_out,output,4,shift,slow,5399.25,435.73,0
u_partition0,stat_overflow,output,1,shift,slow,9611.82,230.08,0
u_partition0,stat_ready,output,1,shift,slow,9679.3,170.32,0
u_partition1,bc_clear,input,1,shift,slow,9561.88,238.51,0
u_partition1,bc_in_data,input,32,shift,slow,9493.55,144.57,0
u_partition1,bc_in_pass,input,1,shift,slow,9536.93,288.8,0
u_partition1,bc_in_start,input,1,shift,slow,9607.83,215.39,0
u_partition1,bc_in_valid,input,1,shift,slow,9614.5,207.96,0
u_partition1,bc_out_data,input,32,shift,slow,9504.65,190.11,0
u_partition1,bc_out_pass,input,1,shift,slow,9570.84,234.35,0
u_partition1,bc_out_start,input,1,shift,slow,9518.73,283.13,0
u_partition1,bc_out_valid,input,1,shift,slow,9619.16,204.29,0
u_partition1,bc_ue,input,2,shift,slow,9584.36,226.59,0
u_partition1,est_data,output,32,shift,slow,none,none,32
u_partition1,est_valid,output,1,shift,slow,9514.85,298.18,0
u_partition1,prof_data,output,16,shift,slow,none,none,16
u_partition1,prof_valid,output,1,shift,slow,none,none,1
u_partition1,re_data,input,32,shift,slow,9579.97,163.29,0
u_partition1,re_ready,output,1,shift,slow,9430.11,309.82,0
u_partition1,re_valid,input,1,shift,slow,9728.5,127.01,0
u_partition1,rst_n,input,1,shift,slow,9671.69,159.92,0
u_partition1,scan_en,input,1,shift,slow,none,none,1
u_partition1,scan_in,input,4,shift,slow,5535.55,124.77,0
u_partition1,scan_mode,input,1,shift,slow,none,none,1
u_partition1,scan_out,output,4,shift,slow,5371.68,414.52,0
u_partition1,stat_overflow,output,1,shift,slow,9562.9,267.46,0
u_partition1,stat_ready,output,1,shift,slow,9624.81,211.64,0
u_partition2,bc_clear,input,1,shift,slow,9514.81,290.46,0
u_partition2,bc_in_data,input,32,shift,slow,9542.08,155.79,0
u_partition2,bc_in_pass,input,1,shift,slow,9596.65,210.04,0
u_partition2,bc_in_start,input,1,shift,slow,9576.2,238.78,0
u_partition2,bc_in_valid,input,1,shift,slow,9595.63,214.22,0
u_partition2,bc_out_data,input,32,shift,slow,9548.92,149.28,0
u_partition2,bc_out_pass,input,1,shift,slow,9561.8,231.34,0
u_partition2,bc_out_start,input,1,shift,slow,9608.93,216.06,0
u_partition2,bc_out_valid,input,1,shift,slow,9589.43,220.69,0
u_partition2,bc_ue,input,2,shift,slow,9539.02,239.22,0
u_partition2,est_data,output,32,shift,slow,none,none,32
u_partition2,est_valid,output,1,shift,slow,9612.07,223.58,0
u_partition2,prof_data,output,16,shift,slow,none,none,16
u_partition2,prof_valid,output,1,shift,slow,none,none,1
u_partition2,re_data,input,32,shift,slow,9503.79,166.1,0
u_partition2,re_ready,output,1,shift,slow,9459.26,284.4,0
u_partition2,re_valid,input,1,shift,slow,9699.61,143.17,0
u_partition2,rst_n,input,1,shift,slow,9656.28,163.87,0
u_partition2,scan_en,input,1,shift,slow,none,none,1
u_partition2,scan_in,input,4,shift,slow,5497.89,126.54,0
u_partition2,scan_mode,input,1,shift,slow,none,none,1
u_partition2,scan_out,output,4,shift,slow,5376.45,420.61,0
u_partition2,stat_overflow,output,1,shift,slow,9557.09,280.37,0
u_partition2,stat_ready,output,1,shift,slow,9628.46,223.98,0
u_partition3,bc_clear,input,1,shift,slow,9524.18,281.69,0
u_partition3,bc_in_data,input,32,shift,slow,9478.1,150.97,0
u_partition3,bc_in_pass,input,1,shift,slow,9608.37,197.76,0
u_partition3,bc_in_start,input,1,shift,slow,9586.43,229.6,0
u_partition3,bc_in_valid,input,1,shift,slow,9614.56,195.45,0
u_partition3,bc_out_data,input,32,shift,slow,9558.48,144.85,0
u_partition3,bc_out_pass,input,1,shift,slow,9583.98,210.71,0
u_partition3,bc_out_start,input,1,shift,slow,9621.57,204.37,0
u_partition3,bc_out_valid,input,1,shift,slow,9618.71,192.42,0
u_partition3,bc_ue,input,2,shift,slow,9549.87,226.01,0
u_partition3,est_data,output,32,shift,slow,none,none,32
u_partition3,est_valid,output,1,shift,slow,9657.56,186.93,0
u_partition3,prof_data,output,16,shift,slow,none,none,16
u_partition3,prof_valid,output,1,shift,slow,none,none,1
u_partition3,re_data,input,32,shift,slow,9557.63,111.58,0
u_partition3,re_ready,output,1,shift,slow,9487.05,240.73,0
u_partition3,re_valid,input,1,shift,slow,9688.96,153.58,0
u_partition3,rst_n,input,1,shift,slow,9657.75,162.32,0
u_partition3,scan_en,input,1,shift,slow,none,none,1
u_partition3,scan_in,input,4,shift,slow,5474.55,166.36,0
u_partition3,scan_mode,input,1,shift,slow,none,none,1
u_partition3,scan_out,output,4,shift,slow,5356.25,466.96,0
u_partition3,stat_overflow,output,1,shift,slow,9546.04,273.56,0
u_partition3,stat_ready,output,1,shift,slow,9648.72,188.65,0
u_partition0,bc_clear,input,1,shift,fast,9786.53,103.41,0
u_partition0,bc_in_data,input,32,shift,fast,9737.98,52.95,0
u_partition0,bc_in_pass,input,1,shift,fast,9765.3,123.33,0
u_partition0,bc_in_start,input,1,shift,fast,9815.71,75.34,0
u_partition0,bc_in_valid,input,1,shift,fast,9811.3,82.56,0
u_partition0,bc_out_data,input,32,shift,fast,9761.25,69.79,0
u_partition0,bc_out_pass,input,1,shift,fast,9778.63,109.11,0
u_partition0,bc_out_start,input,1,shift,fast,9746.42,140.7,0
u_partition0,bc_out_valid,input,1,shift,fast,9800.42,90.16,0
u_partition0,bc_ue,input,2,shift,fast,9792.54,96.78,0
u_partition0,est_data,output,32,shift,fast,none,none,32
u_partition0,est_valid,output,1,shift,fast,9773.02,124.29,0
u_partition0,prof_data,output,16,shift,fast,none,none,16
u_partition0,prof_valid,output,1,shift,fast,9785.95,115.58,0
u_partition0,re_data,input,32,shift,fast,9815.02,37.24,0
u_partition0,re_ready,output,1,shift,fast,9719.88,146.41,0
u_partition0,re_valid,input,1,shift,fast,9867.73,40.67,0
u_partition0,rst_n,input,1,shift,fast,9835.16,58.32,0
u_partition0,scan_en,input,1,shift,fast,none,none,1
u_partition0,scan_in,input,4,shift,fast,5715.29,74.27,0
u_partition0,scan_mode,input,1,shift,fast,none,none,1
u_partition0,scan_out,output,4,shift,fast,5672.54,228.76,0
u_partition0,stat_overflow,output,1,shift,fast,9772.47,125.68,0
u_partition0,stat_ready,output,1,shift,fast,9812.23,84.67,0
u_partition1,bc_clear,input,1,shift,fast,9778.39,110.81,0
u_partition1,bc_in_data,input,32,shift,fast,9741.89,48.53,0
u_partition1,bc_in_pass,input,1,shift,fast,9766.89,121.58,0
u_partition1,bc_in_start,input,1,shift,fast,9806.9,83.72,0
u_partition1,bc_in_valid,input,1,shift,fast,9790.09,101.04,0
u_partition1,bc_out_data,input,32,shift,fast,9752.27,75.84,0
u_partition1,bc_out_pass,input,1,shift,fast,9779.04,108.39,0
u_partition1,bc_out_start,input,1,shift,fast,9747.53,139.34,0
u_partition1,bc_out_valid,input,1,shift,fast,9788.88,100.05,0
u_partition1,bc_ue,input,2,shift,fast,9779.61,107.91,0
u_partition1,est_data,output,32,shift,fast,none,none,32
u_partition1,est_valid,output,1,shift,fast,9737.29,155.34,0
u_partition1,prof_data,output,16,shift,fast,none,none,16
u_partition1,prof_valid,output,1,shift,fast,none,none,1
u_partition1,re_data,input,32,shift,fast,9774.33,61.15,0
u_partition1,re_ready,output,1,shift,fast,9707.67,158.55,0
u_partition1,re_valid,input,1,shift,fast,9861.04,46.45,0
u_partition1,rst_n,input,1,shift,fast,9836.08,57.13,0
u_partition1,scan_en,input,1,shift,fast,none,none,1
u_partition1,scan_in,input,4,shift,fast,5716.99,67.31,0
u_partition1,scan_mode,input,1,shift,fast,none,none,1
u_partition1,scan_out,output,4,shift,fast,5648.61,219.51,0
u_partition1,stat_overflow,output,1,shift,fast,9740.22,150.73,0
u_partition1,stat_ready,output,1,shift,fast,9786.72,107.29,0
u_partition2,bc_clear,input,1,shift,fast,9743.54,147.66,0
u_partition2,bc_in_data,input,32,shift,fast,9770.31,51.75,0
u_partition2,bc_in_pass,input,1,shift,fast,9787.53,94.39,0
u_partition2,bc_in_start,input,1,shift,fast,9788.66,91.43,0
u_partition2,bc_in_valid,input,1,shift,fast,9787.25,95.08,0
u_partition2,bc_out_data,input,32,shift,fast,9770.78,45.57,0
u_partition2,bc_out_pass,input,1,shift,fast,9784.15,94.66,0
u_partition2,bc_out_start,input,1,shift,fast,9782.44,99.44,0
u_partition2,bc_out_valid,input,1,shift,fast,9776.13,103.35,0
u_partition2,bc_ue,input,2,shift,fast,9749.09,113.62,0
u_partition2,est_data,output,32,shift,fast,none,none,32
u_partition2,est_valid,output,1,shift,fast,9783.3,116.02,0
u_partition2,prof_data,output,16,shift,fast,none,none,16
u_partition2,prof_valid,output,1,shift,fast,none,none,1
u_partition2,re_data,input,32,shift,fast,9739.0,70.58,0
u_partition2,re_ready,output,1,shift,fast,9717.02,146.16,0
u_partition2,re_valid,input,1,shift,fast,9853.1,50.14,0
u_partition2,rst_n,input,1,shift,fast,9833.25,50.25,0
u_partition2,scan_en,input,1,shift,fast,none,none,1
u_partition2,scan_in,input,4,shift,fast,5697.46,73.84,0
u_partition2,scan_mode,input,1,shift,fast,none,none,1
u_partition2,scan_out,output,4,shift,fast,5653.4,221.89,0
u_partition2,stat_overflow,output,1,shift,fast,9731.36,160.84,0
u_partition2,stat_ready,output,1,shift,fast,9785.05,115.49,0
u_partition3,bc_clear,input,1,shift,fast,9753.57,124.21,0
u_partition3,bc_in_data,input,32,shift,fast,9763.87,49.34,0
u_partition3,bc_in_pass,input,1,shift,fast,9800.44,82.61,0
u_partition3,bc_in_start,input,1,shift,fast,9798.69,81.42,0
u_partition3,bc_in_valid,input,1,shift,fast,9807.64,76.36,0
u_partition3,bc_out_data,input,32,shift,fast,9780.11,41.21,0
u_partition3,bc_out_pass,input,1,shift,fast,9806.79,72.62,0
u_partition3,bc_out_start,input,1,shift,fast,9809.98,87.15,0
u_partition3,bc_out_valid,input,1,shift,fast,9804.27,77.83,0
u_partition3,bc_ue,input,2,shift,fast,9761.39,100.49,0
u_partition3,est_data,output,32,shift,fast,none,none,32
u_partition3,est_valid,output,1,shift,fast,9806.48,94.12,0
u_partition3,prof_data,output,16,shift,fast,none,none,16
u_partition3,prof_valid,output,1,shift,fast,none,none,1
u_partition3,re_data,input,32,shift,fast,9785.75,32.18,0
u_partition3,re_ready,output,1,shift,fast,9728.85,119.61,0
u_partition3,re_valid,input,1,shift,fast,9844.22,57.16,0
u_partition3,rst_n,input,1,shift,fast,9834.71,48.73,0
u_partition3,scan_en,input,1,shift,fast,none,none,1
u_partition3,scan_in,input,4,shift,fast,5689.26,104.97,0
u_partition3,scan_mode,input,1,shift,fast,none,none,1
u_partition3,scan_out,output,4,shift,fast,5631.69,250.28,0
u_partition3,stat_overflow,output,1,shift,fast,9736.49,152.86,0
u_partition3,stat_ready,output,1,shift,fast,9798.49,95.19,0
