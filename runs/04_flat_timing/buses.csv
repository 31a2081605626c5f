instance,bus,direction,bits,mode,corner,setup_slack_ps,hold_slack_ps,bits_without_path
u_partition0,bc_clear,input,1,func,slow,209.27,354.42,0
u_partition0,bc_in_data,input,32,func,slow,79.61,236.57,0
u_partition0,bc_in_pass,input,1,func,slow,210.9,347.09,0
u_partition0,bc_in_start,input,1,func,slow,143.63,435.04,0
u_partition0,bc_in_valid,input,1,func,slow,116.81,451.02,0
u_partition0,bc_out_data,input,32,func,slow,74.24,293.88,0
u_partition0,bc_out_pass,input,1,func,slow,198.38,389.95,0
u_partition0,bc_out_start,input,1,func,slow,258.06,324.76,0
u_partition0,bc_out_valid,input,1,func,slow,308.67,277.77,0
u_partition0,bc_ue,input,2,func,slow,182.33,371.89,0
u_partition0,est_data,output,32,func,slow,468.2,72.25,0
u_partition0,est_valid,output,1,func,slow,519.3,125.37,0
u_partition0,prof_data,output,16,func,slow,260.71,169.18,0
u_partition0,prof_valid,output,1,func,slow,559.72,90.19,0
u_partition0,re_data,input,32,func,slow,381.11,139.7,0
u_partition0,re_ready,output,1,func,slow,400.97,187.61,0
u_partition0,re_valid,input,1,func,slow,417.6,217.89,0
u_partition0,rst_n,input,1,func,slow,282.71,316.87,0
u_partition0,scan_en,input,1,func,slow,none,none,1
u_partition0,scan_in,input,4,func,slow,185.34,239.17,0
u_partition0,scan_mode,input,1,func,slow,none,none,1
u_partition0,scan_out,output,4,func,slow,197.45,346.38,0
u_partition0,stat_overflow,output,1,func,slow,385.45,240.75,0
u_partition0,stat_ready,output,1,func,slow,518.07,121.08,0
u_partition1,bc_clear,input,1,func,slow,197.06,365.21,0
u_partition1,bc_in_data,input,32,func,slow,56.89,229.5,0
u_partition1,bc_in_pass,input,1,func,slow,203.1,353.73,0
u_partition1,bc_in_start,input,1,func,slow,129.07,448.45,0
u_partition1,bc_in_valid,input,1,func,slow,101.67,464.58,0
u_partition1,bc_out_data,input,32,func,slow,88.7,302.67,0
u_partition1,bc_out_pass,input,1,func,slow,190.44,397.71,0
u_partition1,bc_out_start,input,1,func,slow,250.58,331.84,0
u_partition1,bc_out_valid,input,1,func,slow,297.9,287.23,0
u_partition1,bc_ue,input,2,func,slow,168.33,378.09,0
u_partition1,est_data,output,32,func,slow,463.21,72.09,0
u_partition1,est_valid,output,1,func,slow,446.97,178.67,0
u_partition1,prof_data,output,16,func,slow,223.58,207.53,0
u_partition1,prof_valid,output,1,func,slow,none,none,1
u_partition1,re_data,input,32,func,slow,243.82,216.44,0
u_partition1,re_ready,output,1,func,slow,368.78,207.93,0
u_partition1,re_valid,input,1,func,slow,482.85,168.91,0
u_partition1,rst_n,input,1,func,slow,282.42,317.1,0
u_partition1,scan_en,input,1,func,slow,none,none,1
u_partition1,scan_in,input,4,func,slow,205.78,179.45,0
u_partition1,scan_mode,input,1,func,slow,none,none,1
u_partition1,scan_out,output,4,func,slow,160.8,347.22,0
u_partition1,stat_overflow,output,1,func,slow,345.93,272.68,0
u_partition1,stat_ready,output,1,func,slow,471.31,158.75,0
u_partition2,bc_clear,input,1,func,slow,228.13,342.51,0
u_partition2,bc_in_data,input,32,func,slow,152.88,148.06,0
u_partition2,bc_in_pass,input,1,func,slow,204.88,351.94,0
u_partition2,bc_in_start,input,1,func,slow,152.29,428.65,0
u_partition2,bc_in_valid,input,1,func,slow,123.04,447.14,0
u_partition2,bc_out_data,input,32,func,slow,218.66,217.14,0
u_partition2,bc_out_pass,input,1,func,slow,209.48,379.18,0
u_partition2,bc_out_start,input,1,func,slow,249.76,332.52,0
u_partition2,bc_out_valid,input,1,func,slow,306.83,279.3,0
u_partition2,bc_ue,input,2,func,slow,171.21,381.59,0
u_partition2,est_data,output,32,func,slow,481.04,63.48,0
u_partition2,est_valid,output,1,func,slow,476.55,165.2,0
u_partition2,prof_data,output,16,func,slow,210.22,219.08,0
u_partition2,prof_valid,output,1,func,slow,none,none,1
u_partition2,re_data,input,32,func,slow,224.85,217.39,0
u_partition2,re_ready,output,1,func,slow,395.02,197.29,0
u_partition2,re_valid,input,1,func,slow,404.08,239.71,0
u_partition2,rst_n,input,1,func,slow,300.71,300.59,0
u_partition2,scan_en,input,1,func,slow,none,none,1
u_partition2,scan_in,input,4,func,slow,138.89,197.69,0
u_partition2,scan_mode,input,1,func,slow,none,none,1
u_partition2,scan_out,output,4,func,slow,121.1,421.85,0
u_partition2,stat_overflow,output,1,func,slow,341.2,284.4,0
u_partition2,stat_ready,output,1,func,slow,441.17,196.69,0
u_partition3,bc_clear,input,1,func,slow,239.85,331.87,0
u_partition3,bc_in_data,input,32,func,slow,115.44,162.54,0
u_partition3,bc_in_pass,input,1,func,slow,216.99,341.65,0
u_partition3,bc_in_start,input,1,func,slow,158.27,392.17,0
u_partition3,bc_in_valid,input,1,func,slow,134.61,436.37,0
u_partition3,bc_out_data,input,32,func,slow,223.74,143.39,0
u_partition3,bc_out_pass,input,1,func,slow,243.79,348.53,0
u_partition3,bc_out_start,input,1,func,slow,263.99,319.36,0
u_partition3,bc_out_valid,input,1,func,slow,319.88,228.17,0
u_partition3,bc_ue,input,2,func,slow,186.85,370.77,0
u_partition3,est_data,output,32,func,slow,478.88,79.95,0
u_partition3,est_valid,output,1,func,slow,537.68,117.89,0
u_partition3,prof_data,output,16,func,slow,286.15,176.86,0
u_partition3,prof_valid,output,1,func,slow,none,none,1
u_partition3,re_data,input,32,func,slow,363.67,144.65,0
u_partition3,re_ready,output,1,func,slow,405.56,192.61,0
u_partition3,re_valid,input,1,func,slow,461.39,190.35,0
u_partition3,rst_n,input,1,func,slow,301.47,300.32,0
u_partition3,scan_en,input,1,func,slow,none,none,1
u_partition3,scan_in,input,4,func,slow,182.28,262.58,0
u_partition3,scan_mode,input,1,func,slow,none,none,1
u_partition3,scan_out,output,4,func,slow,145.03,424.85,0
u_partition3,stat_overflow,output,1,func,slow,379.12,252.38,0
u_partition3,stat_ready,output,1,func,slow,511.2,133.34,0
u_partition0,bc_clear,input,1,func,fast,535.41,159.22,0
u_partition0,bc_in_data,input,32,func,fast,436.94,87.81,0
u_partition0,bc_in_pass,input,1,func,fast,544.4,150.41,0
u_partition0,bc_in_start,input,1,func,fast,486.27,184.26,0
u_partition0,bc_in_valid,input,1,func,fast,482.33,187.91,0
u_partition0,bc_out_data,input,32,func,fast,464.62,112.76,0
u_partition0,bc_out_pass,input,1,func,fast,525.98,177.32,0
u_partition0,bc_out_start,input,1,func,fast,542.43,153.23,0
u_partition0,bc_out_valid,input,1,func,fast,586.76,87.42,0
u_partition0,bc_ue,input,2,func,fast,508.4,164.52,0
u_partition0,est_data,output,32,func,fast,602.31,44.4,0
u_partition0,est_valid,output,1,func,fast,628.44,74.83,0
u_partition0,prof_data,output,16,func,fast,513.07,96.07,0
u_partition0,prof_valid,output,1,func,fast,650.07,53.84,0
u_partition0,re_data,input,32,func,fast,604.56,33.76,0
u_partition0,re_ready,output,1,func,fast,560.86,110.96,0
u_partition0,re_valid,input,1,func,fast,593.32,108.55,0
u_partition0,rst_n,input,1,func,fast,558.02,118.8,0
u_partition0,scan_en,input,1,func,fast,none,none,1
u_partition0,scan_in,input,4,func,fast,397.64,124.58,0
u_partition0,scan_mode,input,1,func,fast,none,none,1
u_partition0,scan_out,output,4,func,fast,401.25,204.78,0
u_partition0,stat_overflow,output,1,func,fast,529.54,162.78,0
u_partition0,stat_ready,output,1,func,fast,631.69,70.27,0
u_partition1,bc_clear,input,1,func,fast,503.89,170.51,0
u_partition1,bc_in_data,input,32,func,fast,416.31,83.03,0
u_partition1,bc_in_pass,input,1,func,fast,536.57,157.75,0
u_partition1,bc_in_start,input,1,func,fast,471.46,197.43,0
u_partition1,bc_in_valid,input,1,func,fast,467.03,201.46,0
u_partition1,bc_out_data,input,32,func,fast,479.63,120.04,0
u_partition1,bc_out_pass,input,1,func,fast,518.36,184.67,0
u_partition1,bc_out_start,input,1,func,fast,533.87,160.87,0
u_partition1,bc_out_valid,input,1,func,fast,576.69,97.6,0
u_partition1,bc_ue,input,2,func,fast,495.07,170.67,0
u_partition1,est_data,output,32,func,fast,601.95,44.79,0
u_partition1,est_valid,output,1,func,fast,594.5,104.6,0
u_partition1,prof_data,output,16,func,fast,487.42,119.43,0
u_partition1,prof_valid,output,1,func,fast,none,none,1
u_partition1,re_data,input,32,func,fast,524.71,69.35,0
u_partition1,re_ready,output,1,func,fast,544.63,125.14,0
u_partition1,re_valid,input,1,func,fast,619.68,84.7,0
u_partition1,rst_n,input,1,func,fast,557.82,118.93,0
u_partition1,scan_en,input,1,func,fast,none,none,1
u_partition1,scan_in,input,4,func,fast,431.14,90.9,0
u_partition1,scan_mode,input,1,func,fast,none,none,1
u_partition1,scan_out,output,4,func,fast,390.33,207.44,0
u_partition1,stat_overflow,output,1,func,fast,493.23,179.25,0
u_partition1,stat_ready,output,1,func,fast,607.24,91.25,0
u_partition2,bc_clear,input,1,func,fast,536.28,158.05,0
u_partition2,bc_in_data,input,32,func,fast,509.32,43.02,0
u_partition2,bc_in_pass,input,1,func,fast,538.73,155.87,0
u_partition2,bc_in_start,input,1,func,fast,486.45,183.57,0
u_partition2,bc_in_valid,input,1,func,fast,483.3,186.54,0
u_partition2,bc_out_data,input,32,func,fast,540.93,74.35,0
u_partition2,bc_out_pass,input,1,func,fast,536.94,166.69,0
u_partition2,bc_out_start,input,1,func,fast,532.6,161.79,0
u_partition2,bc_out_valid,input,1,func,fast,585.12,88.79,0
u_partition2,bc_ue,input,2,func,fast,492.89,170.86,0
u_partition2,est_data,output,32,func,fast,612.87,40.64,0
u_partition2,est_valid,output,1,func,fast,605.68,97.78,0
u_partition2,prof_data,output,16,func,fast,473.6,125.57,0
u_partition2,prof_valid,output,1,func,fast,none,none,1
u_partition2,re_data,input,32,func,fast,516.08,71.46,0
u_partition2,re_ready,output,1,func,fast,554.22,119.17,0
u_partition2,re_valid,input,1,func,fast,585.38,115.35,0
u_partition2,rst_n,input,1,func,fast,575.65,102.63,0
u_partition2,scan_en,input,1,func,fast,none,none,1
u_partition2,scan_in,input,4,func,fast,339.44,116.0,0
u_partition2,scan_mode,input,1,func,fast,none,none,1
u_partition2,scan_out,output,4,func,fast,361.22,247.28,0
u_partition2,stat_overflow,output,1,func,fast,499.12,191.79,0
u_partition2,stat_ready,output,1,func,fast,586.93,116.47,0
u_partition3,bc_clear,input,1,func,fast,548.44,147.36,0
u_partition3,bc_in_data,input,32,func,fast,470.68,49.35,0
u_partition3,bc_in_pass,input,1,func,fast,550.53,144.32,0
u_partition3,bc_in_start,input,1,func,fast,492.86,178.21,0
u_partition3,bc_in_valid,input,1,func,fast,495.27,176.2,0
u_partition3,bc_out_data,input,32,func,fast,546.01,32.26,0
u_partition3,bc_out_pass,input,1,func,fast,570.38,101.57,0
u_partition3,bc_out_start,input,1,func,fast,549.42,146.96,0
u_partition3,bc_out_valid,input,1,func,fast,597.49,76.74,0
u_partition3,bc_ue,input,2,func,fast,508.25,159.96,0
u_partition3,est_data,output,32,func,fast,608.74,53.86,0
u_partition3,est_valid,output,1,func,fast,615.67,72.74,0
u_partition3,prof_data,output,16,func,fast,518.47,101.3,0
u_partition3,prof_valid,output,1,func,fast,none,none,1
u_partition3,re_data,input,32,func,fast,591.69,33.19,0
u_partition3,re_ready,output,1,func,fast,543.67,112.89,0
u_partition3,re_valid,input,1,func,fast,612.17,92.13,0
u_partition3,rst_n,input,1,func,fast,576.46,102.25,0
u_partition3,scan_en,input,1,func,fast,none,none,1
u_partition3,scan_in,input,4,func,fast,366.24,147.32,0
u_partition3,scan_mode,input,1,func,fast,none,none,1
u_partition3,scan_out,output,4,func,fast,347.69,249.74,0
u_partition3,stat_overflow,output,1,func,fast,525.24,169.81,0
u_partition3,stat_ready,output,1,func,fast,626.69,78.31,0
u_partition0,bc_clear,input,1,shift,slow,9395.47,354.42,0
u_partition0,bc_in_data,input,32,shift,slow,9265.8,236.57,0
u_partition0,bc_in_pass,input,1,shift,slow,9397.1,347.09,0
u_partition0,bc_in_start,input,1,shift,slow,9329.83,435.04,0
u_partition0,bc_in_valid,input,1,shift,slow,9303.01,451.02,0
u_partition0,bc_out_data,input,32,shift,slow,9260.44,293.88,0
u_partition0,bc_out_pass,input,1,shift,slow,9384.58,389.95,0
u_partition0,bc_out_start,input,1,shift,slow,9444.26,324.76,0
u_partition0,bc_out_valid,input,1,shift,slow,9494.87,277.77,0
u_partition0,bc_ue,input,2,shift,slow,9368.53,371.89,0
u_partition0,est_data,output,32,shift,slow,none,none,32
u_partition0,est_valid,output,1,shift,slow,9705.5,125.37,0
u_partition0,prof_data,output,16,shift,slow,none,none,16
u_partition0,prof_valid,output,1,shift,slow,9745.93,90.19,0
u_partition0,re_data,input,32,shift,slow,9567.31,139.7,0
u_partition0,re_ready,output,1,shift,slow,9587.17,187.61,0
u_partition0,re_valid,input,1,shift,slow,9603.8,217.89,0
u_partition0,rst_n,input,1,shift,slow,9468.91,316.87,0
u_partition0,scan_en,input,1,shift,slow,none,none,1
u_partition0,scan_in,input,4,shift,slow,5454.08,237.96,0
u_partition0,scan_mode,input,1,shift,slow,none,none,1
u_partition0,scan_out,output,4,shift,slow,5463.87,347.59,0
u_partition0,stat_overflow,output,1,shift,slow,9571.65,240.75,0
u_partition0,stat_ready,output,1,shift,slow,9704.27,121.08,0
u_partition1,bc_clear,input,1,shift,slow,9383.25,365.21,0
u_partition1,bc_in_data,input,32,shift,slow,9243.1,229.5,0
u_partition1,bc_in_pass,input,1,shift,slow,9389.3,353.73,0
u_partition1,bc_in_start,input,1,shift,slow,9315.27,448.45,0
u_partition1,bc_in_valid,input,1,shift,slow,9287.87,464.58,0
u_partition1,bc_out_data,input,32,shift,slow,9274.9,302.67,0
u_partition1,bc_out_pass,input,1,shift,slow,9376.63,397.71,0
u_partition1,bc_out_start,input,1,shift,slow,9436.78,331.84,0
u_partition1,bc_out_valid,input,1,shift,slow,9484.1,287.23,0
u_partition1,bc_ue,input,2,shift,slow,9354.53,378.09,0
u_partition1,est_data,output,32,shift,slow,none,none,32
u_partition1,est_valid,output,1,shift,slow,9633.17,178.67,0
u_partition1,prof_data,output,16,shift,slow,none,none,16
u_partition1,prof_valid,output,1,shift,slow,none,none,1
u_partition1,re_data,input,32,shift,slow,9430.02,216.44,0
u_partition1,re_ready,output,1,shift,slow,9554.98,207.93,0
u_partition1,re_valid,input,1,shift,slow,9669.05,168.91,0
u_partition1,rst_n,input,1,shift,slow,9468.62,317.1,0
u_partition1,scan_en,input,1,shift,slow,none,none,1
u_partition1,scan_in,input,4,shift,slow,5474.52,178.24,0
u_partition1,scan_mode,input,1,shift,slow,none,none,1
u_partition1,scan_out,output,4,shift,slow,5427.22,348.42,0
u_partition1,stat_overflow,output,1,shift,slow,9532.13,272.68,0
u_partition1,stat_ready,output,1,shift,slow,9657.51,158.75,0
u_partition2,bc_clear,input,1,shift,slow,9414.33,342.51,0
u_partition2,bc_in_data,input,32,shift,slow,9339.08,148.06,0
u_partition2,bc_in_pass,input,1,shift,slow,9391.08,351.94,0
u_partition2,bc_in_start,input,1,shift,slow,9338.49,428.65,0
u_partition2,bc_in_valid,input,1,shift,slow,9309.24,447.14,0
u_partition2,bc_out_data,input,32,shift,slow,9404.86,217.14,0
u_partition2,bc_out_pass,input,1,shift,slow,9395.68,379.18,0
u_partition2,bc_out_start,input,1,shift,slow,9435.96,332.52,0
u_partition2,bc_out_valid,input,1,shift,slow,9493.03,279.3,0
u_partition2,bc_ue,input,2,shift,slow,9357.41,381.59,0
u_partition2,est_data,output,32,shift,slow,none,none,32
u_partition2,est_valid,output,1,shift,slow,9662.75,165.2,0
u_partition2,prof_data,output,16,shift,slow,none,none,16
u_partition2,prof_valid,output,1,shift,slow,none,none,1
u_partition2,re_data,input,32,shift,slow,9411.05,217.39,0
u_partition2,re_ready,output,1,shift,slow,9581.22,197.29,0
u_partition2,re_valid,input,1,shift,slow,9590.28,239.71,0
u_partition2,rst_n,input,1,shift,slow,9486.91,300.59,0
u_partition2,scan_en,input,1,shift,slow,none,none,1
u_partition2,scan_in,input,4,shift,slow,5407.63,196.48,0
u_partition2,scan_mode,input,1,shift,slow,none,none,1
u_partition2,scan_out,output,4,shift,slow,5387.52,423.05,0
u_partition2,stat_overflow,output,1,shift,slow,9527.4,284.4,0
u_partition2,stat_ready,output,1,shift,slow,9627.37,196.69,0
u_partition3,bc_clear,input,1,shift,slow,9426.05,331.87,0
u_partition3,bc_in_data,input,32,shift,slow,9301.64,162.54,0
u_partition3,bc_in_pass,input,1,shift,slow,9403.19,341.65,0
u_partition3,bc_in_start,input,1,shift,slow,9344.47,392.17,0
u_partition3,bc_in_valid,input,1,shift,slow,9320.81,436.37,0
u_partition3,bc_out_data,input,32,shift,slow,9409.94,143.39,0
u_partition3,bc_out_pass,input,1,shift,slow,9429.99,348.53,0
u_partition3,bc_out_start,input,1,shift,slow,9450.19,319.36,0
u_partition3,bc_out_valid,input,1,shift,slow,9506.08,228.17,0
u_partition3,bc_ue,input,2,shift,slow,9373.05,370.77,0
u_partition3,est_data,output,32,shift,slow,none,none,32
u_partition3,est_valid,output,1,shift,slow,9723.88,117.89,0
u_partition3,prof_data,output,16,shift,slow,none,none,16
u_partition3,prof_valid,output,1,shift,slow,none,none,1
u_partition3,re_data,input,32,shift,slow,9549.87,144.65,0
u_partition3,re_ready,output,1,shift,slow,9591.76,192.61,0
u_partition3,re_valid,input,1,shift,slow,9647.59,190.35,0
u_partition3,rst_n,input,1,shift,slow,9487.67,300.32,0
u_partition3,scan_en,input,1,shift,slow,none,none,1
u_partition3,scan_in,input,4,shift,slow,5451.02,261.37,0
u_partition3,scan_mode,input,1,shift,slow,none,none,1
u_partition3,scan_out,output,4,shift,slow,5411.46,426.05,0
u_partition3,stat_overflow,output,1,shift,slow,9565.33,252.38,0
u_partition3,stat_ready,output,1,shift,slow,9697.4,133.34,0
u_partition0,bc_clear,input,1,shift,fast,9721.61,159.22,0
u_partition0,bc_in_data,input,32,shift,fast,9623.14,87.81,0
u_partition0,bc_in_pass,input,1,shift,fast,9730.6,150.41,0
u_partition0,bc_in_start,input,1,shift,fast,9672.47,184.26,0
u_partition0,bc_in_valid,input,1,shift,fast,9668.53,187.91,0
u_partition0,bc_out_data,input,32,shift,fast,9650.82,112.76,0
u_partition0,bc_out_pass,input,1,shift,fast,9712.18,177.32,0
u_partition0,bc_out_start,input,1,shift,fast,9728.63,153.23,0
u_partition0,bc_out_valid,input,1,shift,fast,9772.96,87.42,0
u_partition0,bc_ue,input,2,shift,fast,9694.6,164.52,0
u_partition0,est_data,output,32,shift,fast,none,none,32
u_partition0,est_valid,output,1,shift,fast,9814.64,74.83,0
u_partition0,prof_data,output,16,shift,fast,none,none,16
u_partition0,prof_valid,output,1,shift,fast,9836.27,53.84,0
u_partition0,re_data,input,32,shift,fast,9790.76,33.76,0
u_partition0,re_ready,output,1,shift,fast,9747.06,110.96,0
u_partition0,re_valid,input,1,shift,fast,9779.52,108.55,0
u_partition0,rst_n,input,1,shift,fast,9744.21,118.8,0
u_partition0,scan_en,input,1,shift,fast,none,none,1
u_partition0,scan_in,input,4,shift,fast,5666.12,123.89,0
u_partition0,scan_mode,input,1,shift,fast,none,none,1
u_partition0,scan_out,output,4,shift,fast,5667.93,205.47,0
u_partition0,stat_overflow,output,1,shift,fast,9715.74,162.78,0
u_partition0,stat_ready,output,1,shift,fast,9817.89,70.27,0
u_partition1,bc_clear,input,1,shift,fast,9690.09,170.51,0
u_partition1,bc_in_data,input,32,shift,fast,9602.51,83.03,0
u_partition1,bc_in_pass,input,1,shift,fast,9722.77,157.75,0
u_partition1,bc_in_start,input,1,shift,fast,9657.66,197.43,0
u_partition1,bc_in_valid,input,1,shift,fast,9653.23,201.46,0
u_partition1,bc_out_data,input,32,shift,fast,9665.83,120.04,0
u_partition1,bc_out_pass,input,1,shift,fast,9704.56,184.67,0
u_partition1,bc_out_start,input,1,shift,fast,9720.07,160.87,0
u_partition1,bc_out_valid,input,1,shift,fast,9762.89,97.6,0
u_partition1,bc_ue,input,2,shift,fast,9681.27,170.67,0
u_partition1,est_data,output,32,shift,fast,none,none,32
u_partition1,est_valid,output,1,shift,fast,9780.71,104.6,0
u_partition1,prof_data,output,16,shift,fast,none,none,16
u_partition1,prof_valid,output,1,shift,fast,none,none,1
u_partition1,re_data,input,32,shift,fast,9710.92,69.35,0
u_partition1,re_ready,output,1,shift,fast,9730.83,125.14,0
u_partition1,re_valid,input,1,shift,fast,9805.88,84.7,0
u_partition1,rst_n,input,1,shift,fast,9744.02,118.93,0
u_partition1,scan_en,input,1,shift,fast,none,none,1
u_partition1,scan_in,input,4,shift,fast,5699.62,90.22,0
u_partition1,scan_mode,input,1,shift,fast,none,none,1
u_partition1,scan_out,output,4,shift,fast,5657.01,208.12,0
u_partition1,stat_overflow,output,1,shift,fast,9679.43,179.25,0
u_partition1,stat_ready,output,1,shift,fast,9793.44,91.25,0
u_partition2,bc_clear,input,1,shift,fast,9722.48,158.05,0
u_partition2,bc_in_data,input,32,shift,fast,9695.52,43.02,0
u_partition2,bc_in_pass,input,1,shift,fast,9724.93,155.87,0
u_partition2,bc_in_start,input,1,shift,fast,9672.65,183.57,0
u_partition2,bc_in_valid,input,1,shift,fast,9669.5,186.54,0
u_partition2,bc_out_data,input,32,shift,fast,9727.13,74.35,0
u_partition2,bc_out_pass,input,1,shift,fast,9723.14,166.69,0
u_partition2,bc_out_start,input,1,shift,fast,9718.8,161.79,0
u_partition2,bc_out_valid,input,1,shift,fast,9771.32,88.79,0
u_partition2,bc_ue,input,2,shift,fast,9679.09,170.86,0
u_partition2,est_data,output,32,shift,fast,none,none,32
u_partition2,est_valid,output,1,shift,fast,9791.88,97.78,0
u_partition2,prof_data,output,16,shift,fast,none,none,16
u_partition2,prof_valid,output,1,shift,fast,none,none,1
u_partition2,re_data,input,32,shift,fast,9702.28,71.46,0
u_partition2,re_ready,output,1,shift,fast,9740.42,119.17,0
u_partition2,re_valid,input,1,shift,fast,9771.58,115.35,0
u_partition2,rst_n,input,1,shift,fast,9761.85,102.63,0
u_partition2,scan_en,input,1,shift,fast,none,none,1
u_partition2,scan_in,input,4,shift,fast,5607.92,115.32,0
u_partition2,scan_mode,input,1,shift,fast,none,none,1
u_partition2,scan_out,output,4,shift,fast,5627.9,247.97,0
u_partition2,stat_overflow,output,1,shift,fast,9685.32,191.79,0
u_partition2,stat_ready,output,1,shift,fast,9773.13,116.47,0
u_partition3,bc_clear,input,1,shift,fast,9734.64,147.36,0
u_partition3,bc_in_data,input,32,shift,fast,9656.88,49.35,0
u_partition3,bc_in_pass,input,1,shift,fast,9736.73,144.32,0
u_partition3,bc_in_start,input,1,shift,fast,9679.06,178.21,0
u_partition3,bc_in_valid,input,1,shift,fast,9681.47,176.2,0
u_partition3,bc_out_data,input,32,shift,fast,9732.21,32.26,0
u_partition3,bc_out_pass,input,1,shift,fast,9756.58,101.57,0
u_partition3,bc_out_start,input,1,shift,fast,9735.62,146.96,0
u_partition3,bc_out_valid,input,1,shift,fast,9783.69,76.74,0
u_partition3,bc_ue,input,2,shift,fast,9694.45,159.96,0
u_partition3,est_data,output,32,shift,fast,none,none,32
u_partition3,est_valid,output,1,shift,fast,9801.87,72.74,0
u_partition3,prof_data,output,16,shift,fast,none,none,16
u_partition3,prof_valid,output,1,shift,fast,none,none,1
u_partition3,re_data,input,32,shift,fast,9777.89,33.19,0
u_partition3,re_ready,output,1,shift,fast,9729.87,112.89,0
u_partition3,re_valid,input,1,shift,fast,9798.37,92.13,0
u_partition3,rst_n,input,1,shift,fast,9762.66,102.25,0
u_partition3,scan_en,input,1,shift,fast,none,none,1
u_partition3,scan_in,input,4,shift,fast,5634.72,146.63,0
u_partition3,scan_mode,input,1,shift,fast,none,none,1
u_partition3,scan_out,output,4,shift,fast,5614.37,250.43,0
u_partition3,stat_overflow,output,1,shift,fast,9711.44,169.81,0
u_partition3,stat_ready,output,1,shift,fast,9812.89,78.31,0
