instance,bus,direction,bits,mode,corner,setup_slack_ps,hold_slack_ps,bits_without_path
u_partition0,bc_clear,input,1,func,slow,472.49,172.79,0
u_partition0,bc_in_data,input,32,func,slow,307.68,146.58,0
u_partition0,bc_in_pass,input,1,func,slow,371.86,247.93,0
u_partition0,bc_in_start,input,1,func,slow,442.33,180.28,0
u_partition0,bc_in_valid,input,1,func,slow,454.06,183.69,0
u_partition0,bc_out_data,input,32,func,slow,325.77,145.63,0
u_partition0,bc_out_pass,input,1,func,slow,383.98,236.81,0
u_partition0,bc_out_start,input,1,func,slow,336.0,277.61,0
u_partition0,bc_out_valid,input,1,func,slow,449.07,187.14,0
u_partition0,bc_ue,input,2,func,slow,412.55,206.49,0
u_partition0,est_data,output,32,func,slow,402.01,155.07,0
u_partition0,est_valid,output,1,func,slow,406.59,243.9,0
u_partition0,prof_data,output,16,func,slow,383.76,184.27,0
u_partition0,prof_valid,output,1,func,slow,421.05,244.04,0
u_partition0,re_data,input,32,func,slow,384.76,113.58,0
u_partition0,re_ready,output,1,func,slow,265.66,291.21,0
u_partition0,re_valid,input,1,func,slow,554.04,125.87,0
u_partition0,rst_n,input,1,func,slow,486.95,159.09,0
u_partition0,scan_en,input,1,func,slow,none,none,1
u_partition0,scan_in,input,4,func,slow,291.35,119.85,0
u_partition0,scan_mode,input,1,func,slow,none,none,1
u_partition0,scan_out,output,4,func,slow,135.53,445.21,0
u_partition0,stat_overflow,output,1,func,slow,425.22,230.19,0
u_partition0,stat_ready,output,1,func,slow,493.77,169.37,0
u_partition1,bc_clear,input,1,func,slow,441.82,200.31,0
u_partition1,bc_in_data,input,32,func,slow,309.02,141.86,0
u_partition1,bc_in_pass,input,1,func,slow,371.91,247.51,0
u_partition1,bc_in_start,input,1,func,slow,437.05,203.8,0
u_partition1,bc_in_valid,input,1,func,slow,440.64,196.47,0
u_partition1,bc_out_data,input,32,func,slow,311.48,164.71,0
u_partition1,bc_out_pass,input,1,func,slow,374.68,270.16,0
u_partition1,bc_out_start,input,1,func,slow,332.65,280.91,0
u_partition1,bc_out_valid,input,1,func,slow,435.32,201.21,0
u_partition1,bc_ue,input,2,func,slow,402.89,226.85,0
u_partition1,est_data,output,32,func,slow,415.29,182.96,0
u_partition1,est_valid,output,1,func,slow,328.66,298.14,0
u_partition1,prof_data,output,16,func,slow,335.13,236.89,0
u_partition1,prof_valid,output,1,func,slow,none,none,1
u_partition1,re_data,input,32,func,slow,393.53,166.47,0
u_partition1,re_ready,output,1,func,slow,242.31,311.53,0
u_partition1,re_valid,input,1,func,slow,538.67,130.46,0
u_partition1,rst_n,input,1,func,slow,487.91,157.86,0
u_partition1,scan_en,input,1,func,slow,none,none,1
u_partition1,scan_in,input,4,func,slow,250.13,106.57,0
u_partition1,scan_mode,input,1,func,slow,none,none,1
u_partition1,scan_out,output,4,func,slow,106.6,408.9,0
u_partition1,stat_overflow,output,1,func,slow,376.07,267.85,0
u_partition1,stat_ready,output,1,func,slow,437.41,212.38,0
u_partition2,bc_clear,input,1,func,slow,403.18,223.41,0
u_partition2,bc_in_data,input,32,func,slow,357.7,158.42,0
u_partition2,bc_in_pass,input,1,func,slow,417.71,203.28,0
u_partition2,bc_in_start,input,1,func,slow,399.95,232.31,0
u_partition2,bc_in_valid,input,1,func,slow,418.55,205.85,0
u_partition2,bc_out_data,input,32,func,slow,364.42,160.17,0
u_partition2,bc_out_pass,input,1,func,slow,434.5,192.21,0
u_partition2,bc_out_start,input,1,func,slow,398.54,221.55,0
u_partition2,bc_out_valid,input,1,func,slow,408.83,213.93,0
u_partition2,bc_ue,input,2,func,slow,365.57,243.43,0
u_partition2,est_data,output,32,func,slow,458.88,146.71,0
u_partition2,est_valid,output,1,func,slow,392.63,224.93,0
u_partition2,prof_data,output,16,func,slow,338.75,207.07,0
u_partition2,prof_valid,output,1,func,slow,none,none,1
u_partition2,re_data,input,32,func,slow,318.27,167.25,0
u_partition2,re_ready,output,1,func,slow,271.51,286.04,0
u_partition2,re_valid,input,1,func,slow,494.12,158.92,0
u_partition2,rst_n,input,1,func,slow,470.37,163.25,0
u_partition2,scan_en,input,1,func,slow,none,none,1
u_partition2,scan_in,input,4,func,slow,232.51,128.7,0
u_partition2,scan_mode,input,1,func,slow,none,none,1
u_partition2,scan_out,output,4,func,slow,117.8,414.81,0
u_partition2,stat_overflow,output,1,func,slow,379.48,273.01,0
u_partition2,stat_ready,output,1,func,slow,442.87,223.35,0
u_partition3,bc_clear,input,1,func,slow,432.09,198.7,0
u_partition3,bc_in_data,input,32,func,slow,294.33,137.49,0
u_partition3,bc_in_pass,input,1,func,slow,430.21,190.94,0
u_partition3,bc_in_start,input,1,func,slow,410.34,222.49,0
u_partition3,bc_in_valid,input,1,func,slow,434.4,190.45,0
u_partition3,bc_out_data,input,32,func,slow,373.97,146.88,0
u_partition3,bc_out_pass,input,1,func,slow,451.08,176.26,0
u_partition3,bc_out_start,input,1,func,slow,431.6,207.12,0
u_partition3,bc_out_valid,input,1,func,slow,429.84,193.27,0
u_partition3,bc_ue,input,2,func,slow,373.02,228.56,0
u_partition3,est_data,output,32,func,slow,438.47,145.39,0
u_partition3,est_valid,output,1,func,slow,470.75,187.45,0
u_partition3,prof_data,output,16,func,slow,387.52,200.54,0
u_partition3,prof_valid,output,1,func,slow,none,none,1
u_partition3,re_data,input,32,func,slow,366.73,111.18,0
u_partition3,re_ready,output,1,func,slow,299.43,241.79,0
u_partition3,re_valid,input,1,func,slow,499.88,155.33,0
u_partition3,rst_n,input,1,func,slow,471.86,161.71,0
u_partition3,scan_en,input,1,func,slow,none,none,1
u_partition3,scan_in,input,4,func,slow,198.13,164.93,0
u_partition3,scan_mode,input,1,func,slow,none,none,1
u_partition3,scan_out,output,4,func,slow,85.95,463.44,0
u_partition3,stat_overflow,output,1,func,slow,359.6,274.3,0
u_partition3,stat_ready,output,1,func,slow,460.79,190.25,0
u_partition0,bc_clear,input,1,func,fast,624.72,81.06,0
u_partition0,bc_in_data,input,32,func,fast,561.47,52.13,0
u_partition0,bc_in_pass,input,1,func,fast,594.08,109.95,0
u_partition0,bc_in_start,input,1,func,fast,634.46,70.97,0
u_partition0,bc_in_valid,input,1,func,fast,631.47,77.14,0
u_partition0,bc_out_data,input,32,func,fast,570.86,48.52,0
u_partition0,bc_out_pass,input,1,func,fast,608.82,94.26,0
u_partition0,bc_out_start,input,1,func,fast,569.59,132.29,0
u_partition0,bc_out_valid,input,1,func,fast,621.26,84.19,0
u_partition0,bc_ue,input,2,func,fast,608.72,92.43,0
u_partition0,est_data,output,32,func,fast,583.73,72.95,0
u_partition0,est_valid,output,1,func,fast,586.19,125.01,0
u_partition0,prof_data,output,16,func,fast,584.4,89.45,0
u_partition0,prof_valid,output,1,func,fast,600.17,115.08,0
u_partition0,re_data,input,32,func,fast,608.79,37.37,0
u_partition0,re_ready,output,1,func,fast,532.08,148.02,0
u_partition0,re_valid,input,1,func,fast,680.14,41.98,0
u_partition0,rst_n,input,1,func,fast,651.25,56.29,0
u_partition0,scan_en,input,1,func,fast,none,none,1
u_partition0,scan_in,input,4,func,fast,461.5,66.89,0
u_partition0,scan_mode,input,1,func,fast,none,none,1
u_partition0,scan_out,output,4,func,fast,406.99,236.3,0
u_partition0,stat_overflow,output,1,func,fast,586.16,125.69,0
u_partition0,stat_ready,output,1,func,fast,626.4,84.21,0
u_partition1,bc_clear,input,1,func,fast,601.22,101.91,0
u_partition1,bc_in_data,input,32,func,fast,561.1,47.41,0
u_partition1,bc_in_pass,input,1,func,fast,593.99,109.67,0
u_partition1,bc_in_start,input,1,func,fast,629.38,75.71,0
u_partition1,bc_in_valid,input,1,func,fast,616.23,90.36,0
u_partition1,bc_out_data,input,32,func,fast,555.96,63.05,0
u_partition1,bc_out_pass,input,1,func,fast,598.99,102.95,0
u_partition1,bc_out_start,input,1,func,fast,565.72,135.33,0
u_partition1,bc_out_valid,input,1,func,fast,606.9,96.66,0
u_partition1,bc_ue,input,2,func,fast,587.06,105.98,0
u_partition1,est_data,output,32,func,fast,588.35,90.34,0
u_partition1,est_valid,output,1,func,fast,550.83,155.69,0
u_partition1,prof_data,output,16,func,fast,558.79,119.38,0
u_partition1,prof_valid,output,1,func,fast,none,none,1
u_partition1,re_data,input,32,func,fast,588.15,62.62,0
u_partition1,re_ready,output,1,func,fast,520.12,160.1,0
u_partition1,re_valid,input,1,func,fast,673.22,47.98,0
u_partition1,rst_n,input,1,func,fast,652.13,55.15,0
u_partition1,scan_en,input,1,func,fast,none,none,1
u_partition1,scan_in,input,4,func,fast,437.82,53.65,0
u_partition1,scan_mode,input,1,func,fast,none,none,1
u_partition1,scan_out,output,4,func,fast,382.59,216.41,0
u_partition1,stat_overflow,output,1,func,fast,553.68,151.08,0
u_partition1,stat_ready,output,1,func,fast,600.16,107.82,0
u_partition2,bc_clear,input,1,func,fast,580.31,111.73,0
u_partition2,bc_in_data,input,32,func,fast,584.86,52.41,0
u_partition2,bc_in_pass,input,1,func,fast,605.89,90.05,0
u_partition2,bc_in_start,input,1,func,fast,605.92,88.3,0
u_partition2,bc_in_valid,input,1,func,fast,607.71,89.06,0
u_partition2,bc_out_data,input,32,func,fast,585.04,50.47,0
u_partition2,bc_out_pass,input,1,func,fast,617.11,77.53,0
u_partition2,bc_out_start,input,1,func,fast,589.1,105.51,0
u_partition2,bc_out_valid,input,1,func,fast,597.58,96.35,0
u_partition2,bc_ue,input,2,func,fast,572.84,116.45,0
u_partition2,est_data,output,32,func,fast,611.39,69.25,0
u_partition2,est_valid,output,1,func,fast,595.57,117.44,0
u_partition2,prof_data,output,16,func,fast,551.36,97.34,0
u_partition2,prof_valid,output,1,func,fast,none,none,1
u_partition2,re_data,input,32,func,fast,553.63,70.87,0
u_partition2,re_ready,output,1,func,fast,528.74,147.95,0
u_partition2,re_valid,input,1,func,fast,658.82,57.33,0
u_partition2,rst_n,input,1,func,fast,647.41,49.69,0
u_partition2,scan_en,input,1,func,fast,none,none,1
u_partition2,scan_in,input,4,func,fast,430.48,75.59,0
u_partition2,scan_mode,input,1,func,fast,none,none,1
u_partition2,scan_out,output,4,func,fast,383.95,219.15,0
u_partition2,stat_overflow,output,1,func,fast,550.33,156.18,0
u_partition2,stat_ready,output,1,func,fast,598.69,115.6,0
u_partition3,bc_clear,input,1,func,fast,598.54,94.89,0
u_partition3,bc_in_data,input,32,func,fast,578.69,44.23,0
u_partition3,bc_in_pass,input,1,func,fast,619.21,77.67,0
u_partition3,bc_in_start,input,1,func,fast,615.97,78.27,0
u_partition3,bc_in_valid,input,1,func,fast,624.55,73.15,0
u_partition3,bc_out_data,input,32,func,fast,594.36,40.94,0
u_partition3,bc_out_pass,input,1,func,fast,633.32,61.37,0
u_partition3,bc_out_start,input,1,func,fast,618.5,92.04,0
u_partition3,bc_out_valid,input,1,func,fast,618.85,76.95,0
u_partition3,bc_ue,input,2,func,fast,581.21,101.06,0
u_partition3,est_data,output,32,func,fast,601.81,71.69,0
u_partition3,est_valid,output,1,func,fast,619.26,94.97,0
u_partition3,prof_data,output,16,func,fast,575.99,103.02,0
u_partition3,prof_valid,output,1,func,fast,none,none,1
u_partition3,re_data,input,32,func,fast,597.87,31.39,0
u_partition3,re_ready,output,1,func,fast,541.38,120.76,0
u_partition3,re_valid,input,1,func,fast,657.57,57.48,0
u_partition3,rst_n,input,1,func,fast,648.87,48.17,0
u_partition3,scan_en,input,1,func,fast,none,none,1
u_partition3,scan_in,input,4,func,fast,410.34,96.02,0
u_partition3,scan_mode,input,1,func,fast,none,none,1
u_partition3,scan_out,output,4,func,fast,361.41,248.74,0
u_partition3,stat_overflow,output,1,func,fast,549.66,153.52,0
u_partition3,stat_ready,output,1,func,fast,610.95,96.38,0
u_partition0,bc_clear,input,1,shift,slow,9658.69,172.79,0
u_partition0,bc_in_data,input,32,shift,slow,9493.88,146.58,0
u_partition0,bc_in_pass,input,1,shift,slow,9558.05,247.93,0
u_partition0,bc_in_start,input,1,shift,slow,9628.53,180.28,0
u_partition0,bc_in_valid,input,1,shift,slow,9640.26,183.69,0
u_partition0,bc_out_data,input,32,shift,slow,9511.97,145.63,0
u_partition0,bc_out_pass,input,1,shift,slow,9570.18,236.81,0
u_partition0,bc_out_start,input,1,shift,slow,9522.2,277.61,0
u_partition0,bc_out_valid,input,1,shift,slow,9635.27,187.14,0
u_partition0,bc_ue,input,2,shift,slow,9598.76,206.49,0
u_partition0,est_data,output,32,shift,slow,none,none,32
u_partition0,est_valid,output,1,shift,slow,9592.79,243.9,0
u_partition0,prof_data,output,16,shift,slow,none,none,16
u_partition0,prof_valid,output,1,shift,slow,9607.25,244.04,0
u_partition0,re_data,input,32,shift,slow,9570.96,113.58,0
u_partition0,re_ready,output,1,shift,slow,9451.86,291.21,0
u_partition0,re_valid,input,1,shift,slow,9740.24,125.87,0
u_partition0,rst_n,input,1,shift,slow,9673.15,159.09,0
u_partition0,scan_en,input,1,shift,slow,none,none,1
u_partition0,scan_in,input,4,shift,slow,5559.42,119.29,0
u_partition0,scan_mode,input,1,shift,slow,none,none,1
u_partition0,scan_out,output,4,shift,slow,5402.62,445.77,0
u_partition0,stat_overflow,output,1,shift,slow,9611.42,230.19,0
u_partition0,stat_ready,output,1,shift,slow,9679.97,169.37,0
u_partition1,bc_clear,input,1,shift,slow,9628.02,200.31,0
u_partition1,bc_in_data,input,32,shift,slow,9495.22,141.86,0
u_partition1,bc_in_pass,input,1,shift,slow,9558.11,247.51,0
u_partition1,bc_in_start,input,1,shift,slow,9623.25,203.8,0
u_partition1,bc_in_valid,input,1,shift,slow,9626.84,196.47,0
u_partition1,bc_out_data,input,32,shift,slow,9497.68,164.71,0
u_partition1,bc_out_pass,input,1,shift,slow,9560.88,270.16,0
u_partition1,bc_out_start,input,1,shift,slow,9518.85,280.91,0
u_partition1,bc_out_valid,input,1,shift,slow,9621.52,201.21,0
u_partition1,bc_ue,input,2,shift,slow,9589.09,226.85,0
u_partition1,est_data,output,32,shift,slow,none,none,32
u_partition1,est_valid,output,1,shift,slow,9514.86,298.14,0
u_partition1,prof_data,output,16,shift,slow,none,none,16
u_partition1,prof_valid,output,1,shift,slow,none,none,1
u_partition1,re_data,input,32,shift,slow,9579.73,166.47,0
u_partition1,re_ready,output,1,shift,slow,9428.51,311.53,0
u_partition1,re_valid,input,1,shift,slow,9724.87,130.46,0
u_partition1,rst_n,input,1,shift,slow,9674.11,157.86,0
u_partition1,scan_en,input,1,shift,slow,none,none,1
u_partition1,scan_in,input,4,shift,slow,5518.21,106.0,0
u_partition1,scan_mode,input,1,shift,slow,none,none,1
u_partition1,scan_out,output,4,shift,slow,5373.69,409.46,0
u_partition1,stat_overflow,output,1,shift,slow,9562.27,267.85,0
u_partition1,stat_ready,output,1,shift,slow,9623.61,212.38,0
u_partition2,bc_clear,input,1,shift,slow,9589.38,223.41,0
u_partition2,bc_in_data,input,32,shift,slow,9543.9,158.42,0
u_partition2,bc_in_pass,input,1,shift,slow,9603.91,203.28,0
u_partition2,bc_in_start,input,1,shift,slow,9586.15,232.31,0
u_partition2,bc_in_valid,input,1,shift,slow,9604.75,205.85,0
u_partition2,bc_out_data,input,32,shift,slow,9550.62,160.17,0
u_partition2,bc_out_pass,input,1,shift,slow,9620.7,192.21,0
u_partition2,bc_out_start,input,1,shift,slow,9584.74,221.55,0
u_partition2,bc_out_valid,input,1,shift,slow,9595.04,213.93,0
u_partition2,bc_ue,input,2,shift,slow,9551.77,243.43,0
u_partition2,est_data,output,32,shift,slow,none,none,32
u_partition2,est_valid,output,1,shift,slow,9578.83,224.93,0
u_partition2,prof_data,output,16,shift,slow,none,none,16
u_partition2,prof_valid,output,1,shift,slow,none,none,1
u_partition2,re_data,input,32,shift,slow,9504.47,167.25,0
u_partition2,re_ready,output,1,shift,slow,9457.71,286.04,0
u_partition2,re_valid,input,1,shift,slow,9680.32,158.92,0
u_partition2,rst_n,input,1,shift,slow,9656.57,163.25,0
u_partition2,scan_en,input,1,shift,slow,none,none,1
u_partition2,scan_in,input,4,shift,slow,5500.58,128.14,0
u_partition2,scan_mode,input,1,shift,slow,none,none,1
u_partition2,scan_out,output,4,shift,slow,5384.88,415.38,0
u_partition2,stat_overflow,output,1,shift,slow,9565.68,273.01,0
u_partition2,stat_ready,output,1,shift,slow,9629.07,223.35,0
u_partition3,bc_clear,input,1,shift,slow,9618.29,198.7,0
u_partition3,bc_in_data,input,32,shift,slow,9480.54,137.49,0
u_partition3,bc_in_pass,input,1,shift,slow,9616.41,190.94,0
u_partition3,bc_in_start,input,1,shift,slow,9596.55,222.49,0
u_partition3,bc_in_valid,input,1,shift,slow,9620.6,190.45,0
u_partition3,bc_out_data,input,32,shift,slow,9560.17,146.88,0
u_partition3,bc_out_pass,input,1,shift,slow,9637.28,176.26,0
u_partition3,bc_out_start,input,1,shift,slow,9617.8,207.12,0
u_partition3,bc_out_valid,input,1,shift,slow,9616.04,193.27,0
u_partition3,bc_ue,input,2,shift,slow,9559.22,228.56,0
u_partition3,est_data,output,32,shift,slow,none,none,32
u_partition3,est_valid,output,1,shift,slow,9656.96,187.45,0
u_partition3,prof_data,output,16,shift,slow,none,none,16
u_partition3,prof_valid,output,1,shift,slow,none,none,1
u_partition3,re_data,input,32,shift,slow,9552.94,111.18,0
u_partition3,re_ready,output,1,shift,slow,9485.63,241.79,0
u_partition3,re_valid,input,1,shift,slow,9686.08,155.33,0
u_partition3,rst_n,input,1,shift,slow,9658.06,161.71,0
u_partition3,scan_en,input,1,shift,slow,none,none,1
u_partition3,scan_in,input,4,shift,slow,5466.2,164.37,0
u_partition3,scan_mode,input,1,shift,slow,none,none,1
u_partition3,scan_out,output,4,shift,slow,5353.04,464.0,0
u_partition3,stat_overflow,output,1,shift,slow,9545.79,274.3,0
u_partition3,stat_ready,output,1,shift,slow,9646.99,190.25,0
u_partition0,bc_clear,input,1,shift,fast,9810.92,81.06,0
u_partition0,bc_in_data,input,32,shift,fast,9747.67,52.13,0
u_partition0,bc_in_pass,input,1,shift,fast,9780.28,109.95,0
u_partition0,bc_in_start,input,1,shift,fast,9820.66,70.97,0
u_partition0,bc_in_valid,input,1,shift,fast,9817.67,77.14,0
u_partition0,bc_out_data,input,32,shift,fast,9757.06,48.52,0
u_partition0,bc_out_pass,input,1,shift,fast,9795.02,94.26,0
u_partition0,bc_out_start,input,1,shift,fast,9755.79,132.29,0
u_partition0,bc_out_valid,input,1,shift,fast,9807.46,84.19,0
u_partition0,bc_ue,input,2,shift,fast,9794.92,92.43,0
u_partition0,est_data,output,32,shift,fast,none,none,32
u_partition0,est_valid,output,1,shift,fast,9772.39,125.01,0
u_partition0,prof_data,output,16,shift,fast,none,none,16
u_partition0,prof_valid,output,1,shift,fast,9786.37,115.08,0
u_partition0,re_data,input,32,shift,fast,9794.99,37.37,0
u_partition0,re_ready,output,1,shift,fast,9718.28,148.02,0
u_partition0,re_valid,input,1,shift,fast,9866.34,41.98,0
u_partition0,rst_n,input,1,shift,fast,9837.45,56.29,0
u_partition0,scan_en,input,1,shift,fast,none,none,1
u_partition0,scan_in,input,4,shift,fast,5729.43,66.57,0
u_partition0,scan_mode,input,1,shift,fast,none,none,1
u_partition0,scan_out,output,4,shift,fast,5674.21,236.63,0
u_partition0,stat_overflow,output,1,shift,fast,9772.36,125.69,0
u_partition0,stat_ready,output,1,shift,fast,9812.6,84.21,0
u_partition1,bc_clear,input,1,shift,fast,9787.42,101.91,0
u_partition1,bc_in_data,input,32,shift,fast,9747.3,47.41,0
u_partition1,bc_in_pass,input,1,shift,fast,9780.19,109.67,0
u_partition1,bc_in_start,input,1,shift,fast,9815.58,75.71,0
u_partition1,bc_in_valid,input,1,shift,fast,9802.43,90.36,0
u_partition1,bc_out_data,input,32,shift,fast,9742.16,63.05,0
u_partition1,bc_out_pass,input,1,shift,fast,9785.19,102.95,0
u_partition1,bc_out_start,input,1,shift,fast,9751.92,135.33,0
u_partition1,bc_out_valid,input,1,shift,fast,9793.1,96.66,0
u_partition1,bc_ue,input,2,shift,fast,9773.26,105.98,0
u_partition1,est_data,output,32,shift,fast,none,none,32
u_partition1,est_valid,output,1,shift,fast,9737.03,155.69,0
u_partition1,prof_data,output,16,shift,fast,none,none,16
u_partition1,prof_valid,output,1,shift,fast,none,none,1
u_partition1,re_data,input,32,shift,fast,9774.35,62.62,0
u_partition1,re_ready,output,1,shift,fast,9706.32,160.1,0
u_partition1,re_valid,input,1,shift,fast,9859.42,47.98,0
u_partition1,rst_n,input,1,shift,fast,9838.33,55.15,0
u_partition1,scan_en,input,1,shift,fast,none,none,1
u_partition1,scan_in,input,4,shift,fast,5705.75,53.33,0
u_partition1,scan_mode,input,1,shift,fast,none,none,1
u_partition1,scan_out,output,4,shift,fast,5649.81,216.73,0
u_partition1,stat_overflow,output,1,shift,fast,9739.88,151.08,0
u_partition1,stat_ready,output,1,shift,fast,9786.37,107.82,0
u_partition2,bc_clear,input,1,shift,fast,9766.51,111.73,0
u_partition2,bc_in_data,input,32,shift,fast,9771.06,52.41,0
u_partition2,bc_in_pass,input,1,shift,fast,9792.09,90.05,0
u_partition2,bc_in_start,input,1,shift,fast,9792.12,88.3,0
u_partition2,bc_in_valid,input,1,shift,fast,9793.91,89.06,0
u_partition2,bc_out_data,input,32,shift,fast,9771.24,50.47,0
u_partition2,bc_out_pass,input,1,shift,fast,9803.31,77.53,0
u_partition2,bc_out_start,input,1,shift,fast,9775.3,105.51,0
u_partition2,bc_out_valid,input,1,shift,fast,9783.78,96.35,0
u_partition2,bc_ue,input,2,shift,fast,9759.04,116.45,0
u_partition2,est_data,output,32,shift,fast,none,none,32
u_partition2,est_valid,output,1,shift,fast,9781.77,117.44,0
u_partition2,prof_data,output,16,shift,fast,none,none,16
u_partition2,prof_valid,output,1,shift,fast,none,none,1
u_partition2,re_data,input,32,shift,fast,9739.83,70.87,0
u_partition2,re_ready,output,1,shift,fast,9714.94,147.95,0
u_partition2,re_valid,input,1,shift,fast,9845.02,57.33,0
u_partition2,rst_n,input,1,shift,fast,9833.61,49.69,0
u_partition2,scan_en,input,1,shift,fast,none,none,1
u_partition2,scan_in,input,4,shift,fast,5698.41,75.27,0
u_partition2,scan_mode,input,1,shift,fast,none,none,1
u_partition2,scan_out,output,4,shift,fast,5651.18,219.47,0
u_partition2,stat_overflow,output,1,shift,fast,9736.53,156.18,0
u_partition2,stat_ready,output,1,shift,fast,9784.89,115.6,0
u_partition3,bc_clear,input,1,shift,fast,9784.74,94.89,0
u_partition3,bc_in_data,input,32,shift,fast,9764.89,44.23,0
u_partition3,bc_in_pass,input,1,shift,fast,9805.41,77.67,0
u_partition3,bc_in_start,input,1,shift,fast,9802.17,78.27,0
u_partition3,bc_in_valid,input,1,shift,fast,9810.75,73.15,0
u_partition3,bc_out_data,input,32,shift,fast,9780.56,40.94,0
u_partition3,bc_out_pass,input,1,shift,fast,9819.52,61.37,0
u_partition3,bc_out_start,input,1,shift,fast,9804.7,92.04,0
u_partition3,bc_out_valid,input,1,shift,fast,9805.05,76.95,0
u_partition3,bc_ue,input,2,shift,fast,9767.41,101.06,0
u_partition3,est_data,output,32,shift,fast,none,none,32
u_partition3,est_valid,output,1,shift,fast,9805.46,94.97,0
u_partition3,prof_data,output,16,shift,fast,none,none,16
u_partition3,prof_valid,output,1,shift,fast,none,none,1
u_partition3,re_data,input,32,shift,fast,9784.07,31.39,0
u_partition3,re_ready,output,1,shift,fast,9727.58,120.76,0
u_partition3,re_valid,input,1,shift,fast,9843.77,57.48,0
u_partition3,rst_n,input,1,shift,fast,9835.07,48.17,0
u_partition3,scan_en,input,1,shift,fast,none,none,1
u_partition3,scan_in,input,4,shift,fast,5678.27,95.69,0
u_partition3,scan_mode,input,1,shift,fast,none,none,1
u_partition3,scan_out,output,4,shift,fast,5628.64,249.06,0
u_partition3,stat_overflow,output,1,shift,fast,9735.86,153.52,0
u_partition3,stat_ready,output,1,shift,fast,9797.15,96.38,0
