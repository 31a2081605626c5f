instance,bus,direction,bits,mode,corner,setup_slack_ps,hold_slack_ps,bits_without_path
u_partition0,bc_clear,input,1,func,slow,418.57,204.43,0
u_partition0,bc_in_data,input,32,func,slow,303.79,139.48,0
u_partition0,bc_in_pass,input,1,func,slow,328.99,312.26,0
u_partition0,bc_in_start,input,1,func,slow,414.0,222.59,0
u_partition0,bc_in_valid,input,1,func,slow,418.26,213.22,0
u_partition0,bc_out_data,input,32,func,slow,342.86,194.25,0
u_partition0,bc_out_pass,input,1,func,slow,344.35,300.4,0
u_partition0,bc_out_start,input,1,func,slow,318.19,292.71,0
u_partition0,bc_out_valid,input,1,func,slow,443.42,193.75,0
u_partition0,bc_ue,input,2,func,slow,420.47,192.36,0
u_partition0,est_data,output,32,func,slow,401.71,173.55,0
u_partition0,est_valid,output,1,func,slow,407.93,242.79,0
u_partition0,prof_data,output,16,func,slow,397.44,202.84,0
u_partition0,prof_valid,output,1,func,slow,402.81,264.25,0
u_partition0,re_data,input,32,func,slow,436.79,109.09,0
u_partition0,re_ready,output,1,func,slow,271.24,287.13,0
u_partition0,re_valid,input,1,func,slow,557.7,122.28,0
u_partition0,rst_n,input,1,func,slow,493.31,152.27,0
u_partition0,scan_en,input,1,func,slow,none,none,1
u_partition0,scan_in,input,4,func,slow,210.32,120.07,0
u_partition0,scan_mode,input,1,func,slow,none,none,1
u_partition0,scan_out,output,4,func,slow,121.34,441.91,0
u_partition0,stat_overflow,output,1,func,slow,412.63,244.89,0
u_partition0,stat_ready,output,1,func,slow,489.7,173.39,0
u_partition1,bc_clear,input,1,func,slow,413.17,208.95,0
u_partition1,bc_in_data,input,32,func,slow,308.96,134.18,0
u_partition1,bc_in_pass,input,1,func,slow,331.49,309.84,0
u_partition1,bc_in_start,input,1,func,slow,409.21,226.59,0
u_partition1,bc_in_valid,input,1,func,slow,406.49,224.25,0
u_partition1,bc_out_data,input,32,func,slow,334.47,196.46,0
u_partition1,bc_out_pass,input,1,func,slow,347.29,297.64,0
u_partition1,bc_out_start,input,1,func,slow,318.8,291.79,0
u_partition1,bc_out_valid,input,1,func,slow,435.16,202.08,0
u_partition1,bc_ue,input,2,func,slow,413.06,199.26,0
u_partition1,est_data,output,32,func,slow,413.1,182.19,0
u_partition1,est_valid,output,1,func,slow,328.06,297.52,0
u_partition1,prof_data,output,16,func,slow,336.83,244.47,0
u_partition1,prof_valid,output,1,func,slow,none,none,1
u_partition1,re_data,input,32,func,slow,410.67,160.44,0
u_partition1,re_ready,output,1,func,slow,251.9,305.14,0
u_partition1,re_valid,input,1,func,slow,551.11,120.28,0
u_partition1,rst_n,input,1,func,slow,494.79,150.45,0
u_partition1,scan_en,input,1,func,slow,none,none,1
u_partition1,scan_in,input,4,func,slow,268.95,107.16,0
u_partition1,scan_mode,input,1,func,slow,none,none,1
u_partition1,scan_out,output,4,func,slow,85.99,430.08,0
u_partition1,stat_overflow,output,1,func,slow,372.29,271.97,0
u_partition1,stat_ready,output,1,func,slow,435.8,214.97,0
u_partition2,bc_clear,input,1,func,slow,366.25,242.73,0
u_partition2,bc_in_data,input,32,func,slow,354.64,154.47,0
u_partition2,bc_in_pass,input,1,func,slow,406.03,215.84,0
u_partition2,bc_in_start,input,1,func,slow,364.56,262.39,0
u_partition2,bc_in_valid,input,1,func,slow,399.33,224.39,0
u_partition2,bc_out_data,input,32,func,slow,307.4,163.92,0
u_partition2,bc_out_pass,input,1,func,slow,417.26,208.36,0
u_partition2,bc_out_start,input,1,func,slow,378.28,237.73,0
u_partition2,bc_out_valid,input,1,func,slow,391.88,231.18,0
u_partition2,bc_ue,input,2,func,slow,359.6,228.02,0
u_partition2,est_data,output,32,func,slow,461.84,144.18,0
u_partition2,est_valid,output,1,func,slow,399.75,219.27,0
u_partition2,prof_data,output,16,func,slow,344.19,222.8,0
u_partition2,prof_valid,output,1,func,slow,none,none,1
u_partition2,re_data,input,32,func,slow,304.78,189.27,0
u_partition2,re_ready,output,1,func,slow,262.62,274.62,0
u_partition2,re_valid,input,1,func,slow,482.58,169.62,0
u_partition2,rst_n,input,1,func,slow,466.56,167.11,0
u_partition2,scan_en,input,1,func,slow,none,none,1
u_partition2,scan_in,input,4,func,slow,198.49,125.99,0
u_partition2,scan_mode,input,1,func,slow,none,none,1
u_partition2,scan_out,output,4,func,slow,150.57,427.57,0
u_partition2,stat_overflow,output,1,func,slow,391.58,260.32,0
u_partition2,stat_ready,output,1,func,slow,454.92,211.42,0
u_partition3,bc_clear,input,1,func,slow,373.87,235.74,0
u_partition3,bc_in_data,input,32,func,slow,291.82,143.7,0
u_partition3,bc_in_pass,input,1,func,slow,417.01,205.32,0
u_partition3,bc_in_start,input,1,func,slow,377.09,251.2,0
u_partition3,bc_in_valid,input,1,func,slow,410.55,212.65,0
u_partition3,bc_out_data,input,32,func,slow,307.62,160.12,0
u_partition3,bc_out_pass,input,1,func,slow,428.44,197.8,0
u_partition3,bc_out_start,input,1,func,slow,391.3,225.44,0
u_partition3,bc_out_valid,input,1,func,slow,413.74,210.05,0
u_partition3,bc_ue,input,2,func,slow,368.7,213.09,0
u_partition3,est_data,output,32,func,slow,425.64,141.98,0
u_partition3,est_valid,output,1,func,slow,471.39,186.99,0
u_partition3,prof_data,output,16,func,slow,383.54,189.11,0
u_partition3,prof_valid,output,1,func,slow,none,none,1
u_partition3,re_data,input,32,func,slow,368.3,123.84,0
u_partition3,re_ready,output,1,func,slow,298.75,242.24,0
u_partition3,re_valid,input,1,func,slow,513.39,146.23,0
u_partition3,rst_n,input,1,func,slow,467.08,166.67,0
u_partition3,scan_en,input,1,func,slow,none,none,1
u_partition3,scan_in,input,4,func,slow,193.79,178.13,0
u_partition3,scan_mode,input,1,func,slow,none,none,1
u_partition3,scan_out,output,4,func,slow,93.42,468.29,0
u_partition3,stat_overflow,output,1,func,slow,386.51,246.95,0
u_partition3,stat_ready,output,1,func,slow,489.72,161.85,0
u_partition0,bc_clear,input,1,func,fast,619.72,86.2,0
u_partition0,bc_in_data,input,32,func,fast,552.11,48.97,0
u_partition0,bc_in_pass,input,1,func,fast,558.16,157.83,0
u_partition0,bc_in_start,input,1,func,fast,620.49,83.43,0
u_partition0,bc_in_valid,input,1,func,fast,608.94,96.99,0
u_partition0,bc_out_data,input,32,func,fast,574.12,73.77,0
u_partition0,bc_out_pass,input,1,func,fast,570.97,143.82,0
u_partition0,bc_out_start,input,1,func,fast,559.44,141.46,0
u_partition0,bc_out_valid,input,1,func,fast,617.52,87.49,0
u_partition0,bc_ue,input,2,func,fast,625.61,80.85,0
u_partition0,est_data,output,32,func,fast,583.49,87.51,0
u_partition0,est_valid,output,1,func,fast,586.58,124.67,0
u_partition0,prof_data,output,16,func,fast,587.59,104.18,0
u_partition0,prof_valid,output,1,func,fast,586.33,130.95,0
u_partition0,re_data,input,32,func,fast,636.17,34.97,0
u_partition0,re_ready,output,1,func,fast,534.08,146.16,0
u_partition0,re_valid,input,1,func,fast,682.22,40.17,0
u_partition0,rst_n,input,1,func,fast,654.26,52.74,0
u_partition0,scan_en,input,1,func,fast,none,none,1
u_partition0,scan_in,input,4,func,fast,415.32,71.69,0
u_partition0,scan_mode,input,1,func,fast,none,none,1
u_partition0,scan_out,output,4,func,fast,399.3,232.82,0
u_partition0,stat_overflow,output,1,func,fast,575.41,138.09,0
u_partition0,stat_ready,output,1,func,fast,624.33,86.07,0
u_partition1,bc_clear,input,1,func,fast,613.97,91.07,0
u_partition1,bc_in_data,input,32,func,fast,550.98,43.78,0
u_partition1,bc_in_pass,input,1,func,fast,560.58,155.53,0
u_partition1,bc_in_start,input,1,func,fast,615.84,87.65,0
u_partition1,bc_in_valid,input,1,func,fast,595.56,108.5,0
u_partition1,bc_out_data,input,32,func,fast,567.18,76.16,0
u_partition1,bc_out_pass,input,1,func,fast,573.81,141.17,0
u_partition1,bc_out_start,input,1,func,fast,559.86,140.63,0
u_partition1,bc_out_valid,input,1,func,fast,608.95,94.63,0
u_partition1,bc_ue,input,2,func,fast,613.61,87.91,0
u_partition1,est_data,output,32,func,fast,586.6,91.44,0
u_partition1,est_valid,output,1,func,fast,549.37,156.57,0
u_partition1,prof_data,output,16,func,fast,560.5,124.61,0
u_partition1,prof_valid,output,1,func,fast,none,none,1
u_partition1,re_data,input,32,func,fast,608.91,58.8,0
u_partition1,re_ready,output,1,func,fast,520.92,160.89,0
u_partition1,re_valid,input,1,func,fast,679.6,42.04,0
u_partition1,rst_n,input,1,func,fast,655.63,51.05,0
u_partition1,scan_en,input,1,func,fast,none,none,1
u_partition1,scan_in,input,4,func,fast,449.95,60.23,0
u_partition1,scan_mode,input,1,func,fast,none,none,1
u_partition1,scan_out,output,4,func,fast,369.54,231.18,0
u_partition1,stat_overflow,output,1,func,fast,551.24,153.49,0
u_partition1,stat_ready,output,1,func,fast,598.3,109.64,0
u_partition2,bc_clear,input,1,func,fast,580.09,114.08,0
u_partition2,bc_in_data,input,32,func,fast,584.69,52.85,0
u_partition2,bc_in_pass,input,1,func,fast,597.6,99.09,0
u_partition2,bc_in_start,input,1,func,fast,585.33,125.06,0
u_partition2,bc_in_valid,input,1,func,fast,595.4,101.32,0
u_partition2,bc_out_data,input,32,func,fast,559.81,55.9,0
u_partition2,bc_out_pass,input,1,func,fast,606.6,87.73,0
u_partition2,bc_out_start,input,1,func,fast,582.39,113.14,0
u_partition2,bc_out_valid,input,1,func,fast,583.81,110.17,0
u_partition2,bc_ue,input,2,func,fast,571.74,105.9,0
u_partition2,est_data,output,32,func,fast,615.78,67.17,0
u_partition2,est_valid,output,1,func,fast,581.53,112.68,0
u_partition2,prof_data,output,16,func,fast,564.93,110.09,0
u_partition2,prof_valid,output,1,func,fast,none,none,1
u_partition2,re_data,input,32,func,fast,546.16,81.44,0
u_partition2,re_ready,output,1,func,fast,535.29,141.67,0
u_partition2,re_valid,input,1,func,fast,651.04,65.59,0
u_partition2,rst_n,input,1,func,fast,641.25,56.5,0
u_partition2,scan_en,input,1,func,fast,none,none,1
u_partition2,scan_in,input,4,func,fast,404.69,68.58,0
u_partition2,scan_mode,input,1,func,fast,none,none,1
u_partition2,scan_out,output,4,func,fast,400.41,224.02,0
u_partition2,stat_overflow,output,1,func,fast,557.11,149.23,0
u_partition2,stat_ready,output,1,func,fast,606.05,108.65,0
u_partition3,bc_clear,input,1,func,fast,588.23,106.86,0
u_partition3,bc_in_data,input,32,func,fast,567.34,49.35,0
u_partition3,bc_in_pass,input,1,func,fast,609.36,88.1,0
u_partition3,bc_in_start,input,1,func,fast,597.53,113.09,0
u_partition3,bc_in_valid,input,1,func,fast,607.44,90.26,0
u_partition3,bc_out_data,input,32,func,fast,560.02,50.96,0
u_partition3,bc_out_pass,input,1,func,fast,617.77,76.89,0
u_partition3,bc_out_start,input,1,func,fast,595.86,100.38,0
u_partition3,bc_out_valid,input,1,func,fast,605.53,90.59,0
u_partition3,bc_ue,input,2,func,fast,581.99,90.74,0
u_partition3,est_data,output,32,func,fast,595.39,67.62,0
u_partition3,est_valid,output,1,func,fast,622.27,92.72,0
u_partition3,prof_data,output,16,func,fast,567.68,96.02,0
u_partition3,prof_valid,output,1,func,fast,none,none,1
u_partition3,re_data,input,32,func,fast,595.69,39.65,0
u_partition3,re_ready,output,1,func,fast,543.94,119.3,0
u_partition3,re_valid,input,1,func,fast,660.09,56.06,0
u_partition3,rst_n,input,1,func,fast,641.75,56.08,0
u_partition3,scan_en,input,1,func,fast,none,none,1
u_partition3,scan_in,input,4,func,fast,423.77,100.89,0
u_partition3,scan_mode,input,1,func,fast,none,none,1
u_partition3,scan_out,output,4,func,fast,360.65,251.1,0
u_partition3,stat_overflow,output,1,func,fast,568.76,133.98,0
u_partition3,stat_ready,output,1,func,fast,630.58,76.63,0
u_partition0,bc_clear,input,1,shift,slow,9604.77,204.43,0
u_partition0,bc_in_data,input,32,shift,slow,9489.99,139.48,0
u_partition0,bc_in_pass,input,1,shift,slow,9515.19,312.26,0
u_partition0,bc_in_start,input,1,shift,slow,9600.2,222.59,0
u_partition0,bc_in_valid,input,1,shift,slow,9604.46,213.22,0
u_partition0,bc_out_data,input,32,shift,slow,9529.06,194.25,0
u_partition0,bc_out_pass,input,1,shift,slow,9530.55,300.4,0
u_partition0,bc_out_start,input,1,shift,slow,9504.39,292.71,0
u_partition0,bc_out_valid,input,1,shift,slow,9629.62,193.75,0
u_partition0,bc_ue,input,2,shift,slow,9606.67,192.36,0
u_partition0,est_data,output,32,shift,slow,none,none,32
u_partition0,est_valid,output,1,shift,slow,9594.13,242.79,0
u_partition0,prof_data,output,16,shift,slow,none,none,16
u_partition0,prof_valid,output,1,shift,slow,9589.01,264.25,0
u_partition0,re_data,input,32,shift,slow,9622.99,109.09,0
u_partition0,re_ready,output,1,shift,slow,9457.44,287.13,0
u_partition0,re_valid,input,1,shift,slow,9743.9,122.28,0
u_partition0,rst_n,input,1,shift,slow,9679.51,152.27,0
u_partition0,scan_en,input,1,shift,slow,none,none,1
u_partition0,scan_in,input,4,shift,slow,5480.07,121.08,0
u_partition0,scan_mode,input,1,shift,slow,none,none,1
u_partition0,scan_out,output,4,shift,slow,5386.75,440.9,0
u_partition0,stat_overflow,output,1,shift,slow,9598.83,244.89,0
u_partition0,stat_ready,output,1,shift,slow,9675.9,173.39,0
u_partition1,bc_clear,input,1,shift,slow,9599.37,208.95,0
u_partition1,bc_in_data,input,32,shift,slow,9495.16,134.18,0
u_partition1,bc_in_pass,input,1,shift,slow,9517.69,309.84,0
u_partition1,bc_in_start,input,1,shift,slow,9595.41,226.59,0
u_partition1,bc_in_valid,input,1,shift,slow,9592.69,224.25,0
u_partition1,bc_out_data,input,32,shift,slow,9520.67,196.46,0
u_partition1,bc_out_pass,input,1,shift,slow,9533.49,297.64,0
u_partition1,bc_out_start,input,1,shift,slow,9505.0,291.79,0
u_partition1,bc_out_valid,input,1,shift,slow,9621.37,202.08,0
u_partition1,bc_ue,input,2,shift,slow,9599.26,199.26,0
u_partition1,est_data,output,32,shift,slow,none,none,32
u_partition1,est_valid,output,1,shift,slow,9514.26,297.52,0
u_partition1,prof_data,output,16,shift,slow,none,none,16
u_partition1,prof_valid,output,1,shift,slow,none,none,1
u_partition1,re_data,input,32,shift,slow,9596.87,160.44,0
u_partition1,re_ready,output,1,shift,slow,9438.1,305.14,0
u_partition1,re_valid,input,1,shift,slow,9737.31,120.28,0
u_partition1,rst_n,input,1,shift,slow,9681.0,150.45,0
u_partition1,scan_en,input,1,shift,slow,none,none,1
u_partition1,scan_in,input,4,shift,slow,5538.69,108.17,0
u_partition1,scan_mode,input,1,shift,slow,none,none,1
u_partition1,scan_out,output,4,shift,slow,5351.41,429.07,0
u_partition1,stat_overflow,output,1,shift,slow,9558.49,271.97,0
u_partition1,stat_ready,output,1,shift,slow,9622.0,214.97,0
u_partition2,bc_clear,input,1,shift,slow,9552.45,242.73,0
u_partition2,bc_in_data,input,32,shift,slow,9540.84,154.47,0
u_partition2,bc_in_pass,input,1,shift,slow,9592.23,215.84,0
u_partition2,bc_in_start,input,1,shift,slow,9550.76,262.39,0
u_partition2,bc_in_valid,input,1,shift,slow,9585.53,224.39,0
u_partition2,bc_out_data,input,32,shift,slow,9493.6,163.92,0
u_partition2,bc_out_pass,input,1,shift,slow,9603.47,208.36,0
u_partition2,bc_out_start,input,1,shift,slow,9564.48,237.73,0
u_partition2,bc_out_valid,input,1,shift,slow,9578.08,231.18,0
u_partition2,bc_ue,input,2,shift,slow,9545.8,228.02,0
u_partition2,est_data,output,32,shift,slow,none,none,32
u_partition2,est_valid,output,1,shift,slow,9585.96,219.27,0
u_partition2,prof_data,output,16,shift,slow,none,none,16
u_partition2,prof_valid,output,1,shift,slow,none,none,1
u_partition2,re_data,input,32,shift,slow,9490.98,189.27,0
u_partition2,re_ready,output,1,shift,slow,9448.82,274.62,0
u_partition2,re_valid,input,1,shift,slow,9668.78,169.62,0
u_partition2,rst_n,input,1,shift,slow,9652.77,167.11,0
u_partition2,scan_en,input,1,shift,slow,none,none,1
u_partition2,scan_in,input,4,shift,slow,5468.24,127.0,0
u_partition2,scan_mode,input,1,shift,slow,none,none,1
u_partition2,scan_out,output,4,shift,slow,5415.98,426.55,0
u_partition2,stat_overflow,output,1,shift,slow,9577.79,260.32,0
u_partition2,stat_ready,output,1,shift,slow,9641.12,211.42,0
u_partition3,bc_clear,input,1,shift,slow,9560.08,235.74,0
u_partition3,bc_in_data,input,32,shift,slow,9478.02,143.7,0
u_partition3,bc_in_pass,input,1,shift,slow,9603.21,205.32,0
u_partition3,bc_in_start,input,1,shift,slow,9563.29,251.2,0
u_partition3,bc_in_valid,input,1,shift,slow,9596.75,212.65,0
u_partition3,bc_out_data,input,32,shift,slow,9493.83,160.12,0
u_partition3,bc_out_pass,input,1,shift,slow,9614.65,197.8,0
u_partition3,bc_out_start,input,1,shift,slow,9577.5,225.44,0
u_partition3,bc_out_valid,input,1,shift,slow,9599.94,210.05,0
u_partition3,bc_ue,input,2,shift,slow,9554.9,213.09,0
u_partition3,est_data,output,32,shift,slow,none,none,32
u_partition3,est_valid,output,1,shift,slow,9657.59,186.99,0
u_partition3,prof_data,output,16,shift,slow,none,none,16
u_partition3,prof_valid,output,1,shift,slow,none,none,1
u_partition3,re_data,input,32,shift,slow,9554.5,123.84,0
u_partition3,re_ready,output,1,shift,slow,9484.95,242.24,0
u_partition3,re_valid,input,1,shift,slow,9699.59,146.23,0
u_partition3,rst_n,input,1,shift,slow,9653.29,166.67,0
u_partition3,scan_en,input,1,shift,slow,none,none,1
u_partition3,scan_in,input,4,shift,slow,5463.53,179.15,0
u_partition3,scan_mode,input,1,shift,slow,none,none,1
u_partition3,scan_out,output,4,shift,slow,5358.83,467.27,0
u_partition3,stat_overflow,output,1,shift,slow,9572.71,246.95,0
u_partition3,stat_ready,output,1,shift,slow,9675.92,161.85,0
u_partition0,bc_clear,input,1,shift,fast,9805.92,86.2,0
u_partition0,bc_in_data,input,32,shift,fast,9738.32,48.97,0
u_partition0,bc_in_pass,input,1,shift,fast,9744.36,157.83,0
u_partition0,bc_in_start,input,1,shift,fast,9806.69,83.43,0
u_partition0,bc_in_valid,input,1,shift,fast,9795.14,96.99,0
u_partition0,bc_out_data,input,32,shift,fast,9760.33,73.77,0
u_partition0,bc_out_pass,input,1,shift,fast,9757.17,143.82,0
u_partition0,bc_out_start,input,1,shift,fast,9745.64,141.46,0
u_partition0,bc_out_valid,input,1,shift,fast,9803.72,87.49,0
u_partition0,bc_ue,input,2,shift,fast,9811.81,80.85,0
u_partition0,est_data,output,32,shift,fast,none,none,32
u_partition0,est_valid,output,1,shift,fast,9772.78,124.67,0
u_partition0,prof_data,output,16,shift,fast,none,none,16
u_partition0,prof_valid,output,1,shift,fast,9772.53,130.95,0
u_partition0,re_data,input,32,shift,fast,9822.36,34.97,0
u_partition0,re_ready,output,1,shift,fast,9720.28,146.16,0
u_partition0,re_valid,input,1,shift,fast,9868.42,40.17,0
u_partition0,rst_n,input,1,shift,fast,9840.46,52.74,0
u_partition0,scan_en,input,1,shift,fast,none,none,1
u_partition0,scan_in,input,4,shift,fast,5683.91,71.94,0
u_partition0,scan_mode,input,1,shift,fast,none,none,1
u_partition0,scan_out,output,4,shift,fast,5665.88,232.56,0
u_partition0,stat_overflow,output,1,shift,fast,9761.61,138.09,0
u_partition0,stat_ready,output,1,shift,fast,9810.54,86.07,0
u_partition1,bc_clear,input,1,shift,fast,9800.17,91.07,0
u_partition1,bc_in_data,input,32,shift,fast,9737.19,43.78,0
u_partition1,bc_in_pass,input,1,shift,fast,9746.78,155.53,0
u_partition1,bc_in_start,input,1,shift,fast,9802.04,87.65,0
u_partition1,bc_in_valid,input,1,shift,fast,9781.77,108.5,0
u_partition1,bc_out_data,input,32,shift,fast,9753.38,76.16,0
u_partition1,bc_out_pass,input,1,shift,fast,9760.01,141.17,0
u_partition1,bc_out_start,input,1,shift,fast,9746.06,140.63,0
u_partition1,bc_out_valid,input,1,shift,fast,9795.15,94.63,0
u_partition1,bc_ue,input,2,shift,fast,9799.81,87.91,0
u_partition1,est_data,output,32,shift,fast,none,none,32
u_partition1,est_valid,output,1,shift,fast,9735.57,156.57,0
u_partition1,prof_data,output,16,shift,fast,none,none,16
u_partition1,prof_valid,output,1,shift,fast,none,none,1
u_partition1,re_data,input,32,shift,fast,9795.11,58.8,0
u_partition1,re_ready,output,1,shift,fast,9707.12,160.89,0
u_partition1,re_valid,input,1,shift,fast,9865.8,42.04,0
u_partition1,rst_n,input,1,shift,fast,9841.83,51.05,0
u_partition1,scan_en,input,1,shift,fast,none,none,1
u_partition1,scan_in,input,4,shift,fast,5718.53,60.48,0
u_partition1,scan_mode,input,1,shift,fast,none,none,1
u_partition1,scan_out,output,4,shift,fast,5636.11,230.93,0
u_partition1,stat_overflow,output,1,shift,fast,9737.44,153.49,0
u_partition1,stat_ready,output,1,shift,fast,9784.5,109.64,0
u_partition2,bc_clear,input,1,shift,fast,9766.29,114.08,0
u_partition2,bc_in_data,input,32,shift,fast,9770.89,52.85,0
u_partition2,bc_in_pass,input,1,shift,fast,9783.8,99.09,0
u_partition2,bc_in_start,input,1,shift,fast,9771.53,125.06,0
u_partition2,bc_in_valid,input,1,shift,fast,9781.6,101.32,0
u_partition2,bc_out_data,input,32,shift,fast,9746.01,55.9,0
u_partition2,bc_out_pass,input,1,shift,fast,9792.8,87.73,0
u_partition2,bc_out_start,input,1,shift,fast,9768.59,113.14,0
u_partition2,bc_out_valid,input,1,shift,fast,9770.01,110.17,0
u_partition2,bc_ue,input,2,shift,fast,9757.94,105.9,0
u_partition2,est_data,output,32,shift,fast,none,none,32
u_partition2,est_valid,output,1,shift,fast,9767.73,112.68,0
u_partition2,prof_data,output,16,shift,fast,none,none,16
u_partition2,prof_valid,output,1,shift,fast,none,none,1
u_partition2,re_data,input,32,shift,fast,9732.36,81.44,0
u_partition2,re_ready,output,1,shift,fast,9721.49,141.67,0
u_partition2,re_valid,input,1,shift,fast,9837.24,65.59,0
u_partition2,rst_n,input,1,shift,fast,9827.45,56.5,0
u_partition2,scan_en,input,1,shift,fast,none,none,1
u_partition2,scan_in,input,4,shift,fast,5673.28,68.84,0
u_partition2,scan_mode,input,1,shift,fast,none,none,1
u_partition2,scan_out,output,4,shift,fast,5666.98,223.76,0
u_partition2,stat_overflow,output,1,shift,fast,9743.31,149.23,0
u_partition2,stat_ready,output,1,shift,fast,9792.25,108.65,0
u_partition3,bc_clear,input,1,shift,fast,9774.44,106.86,0
u_partition3,bc_in_data,input,32,shift,fast,9753.54,49.35,0
u_partition3,bc_in_pass,input,1,shift,fast,9795.56,88.1,0
u_partition3,bc_in_start,input,1,shift,fast,9783.73,113.09,0
u_partition3,bc_in_valid,input,1,shift,fast,9793.64,90.26,0
u_partition3,bc_out_data,input,32,shift,fast,9746.22,50.96,0
u_partition3,bc_out_pass,input,1,shift,fast,9803.97,76.89,0
u_partition3,bc_out_start,input,1,shift,fast,9782.06,100.38,0
u_partition3,bc_out_valid,input,1,shift,fast,9791.73,90.59,0
u_partition3,bc_ue,input,2,shift,fast,9768.19,90.74,0
u_partition3,est_data,output,32,shift,fast,none,none,32
u_partition3,est_valid,output,1,shift,fast,9808.47,92.72,0
u_partition3,prof_data,output,16,shift,fast,none,none,16
u_partition3,prof_valid,output,1,shift,fast,none,none,1
u_partition3,re_data,input,32,shift,fast,9781.89,39.65,0
u_partition3,re_ready,output,1,shift,fast,9730.14,119.3,0
u_partition3,re_valid,input,1,shift,fast,9846.29,56.06,0
u_partition3,rst_n,input,1,shift,fast,9827.95,56.08,0
u_partition3,scan_en,input,1,shift,fast,none,none,1
u_partition3,scan_in,input,4,shift,fast,5692.35,101.15,0
u_partition3,scan_mode,input,1,shift,fast,none,none,1
u_partition3,scan_out,output,4,shift,fast,5627.23,250.85,0
u_partition3,stat_overflow,output,1,shift,fast,9754.96,133.98,0
u_partition3,stat_ready,output,1,shift,fast,9816.78,76.63,0
