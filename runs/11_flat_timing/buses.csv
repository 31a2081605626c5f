instance,bus,direction,bits,mode,corner,setup_slack_ps,hold_slack_ps,bits_without_path
u_partition0,bc_clear,input,1,func,slow,424.5,170.7,0
u_partition0,bc_in_data,input,32,func,slow,278.89,148.18,0
u_partition0,bc_in_pass,input,1,func,slow,332.35,291.28,0
u_partition0,bc_in_start,input,1,func,slow,407.96,214.08,0
u_partition0,bc_in_valid,input,1,func,slow,435.46,170.32,0
u_partition0,bc_out_data,input,32,func,slow,304.4,176.21,0
u_partition0,bc_out_pass,input,1,func,slow,317.13,306.65,0
u_partition0,bc_out_start,input,1,func,slow,317.96,264.86,0
u_partition0,bc_out_valid,input,1,func,slow,410.16,187.64,0
u_partition0,bc_ue,input,2,func,slow,428.65,174.75,0
u_partition0,est_data,output,32,func,slow,385.38,172.29,0
u_partition0,est_valid,output,1,func,slow,425.94,214.5,0
u_partition0,prof_data,output,16,func,slow,385.92,196.85,0
u_partition0,prof_valid,output,1,func,slow,393.21,245.49,0
u_partition0,re_data,input,32,func,slow,413.61,100.68,0
u_partition0,re_ready,output,1,func,slow,281.18,276.89,0
u_partition0,re_valid,input,1,func,slow,566.39,90.03,0
u_partition0,rst_n,input,1,func,slow,492.99,106.85,0
u_partition0,scan_en,input,1,func,slow,none,none,1
u_partition0,scan_in,input,4,func,slow,247.13,160.0,0
u_partition0,scan_mode,input,1,func,slow,none,none,1
u_partition0,scan_out,output,4,func,slow,119.87,395.36,0
u_partition0,stat_overflow,output,1,func,slow,396.56,243.36,0
u_partition0,stat_ready,output,1,func,slow,503.08,155.48,0
u_partition1,bc_clear,input,1,func,slow,421.12,173.34,0
u_partition1,bc_in_data,input,32,func,slow,294.4,142.57,0
u_partition1,bc_in_pass,input,1,func,slow,333.07,290.58,0
u_partition1,bc_in_start,input,1,func,slow,400.4,220.97,0
u_partition1,bc_in_valid,input,1,func,slow,422.76,182.38,0
u_partition1,bc_out_data,input,32,func,slow,299.62,185.57,0
u_partition1,bc_out_pass,input,1,func,slow,317.97,305.8,0
u_partition1,bc_out_start,input,1,func,slow,319.17,263.28,0
u_partition1,bc_out_valid,input,1,func,slow,396.11,200.88,0
u_partition1,bc_ue,input,2,func,slow,416.82,184.59,0
u_partition1,est_data,output,32,func,slow,389.9,171.71,0
u_partition1,est_valid,output,1,func,slow,338.38,276.29,0
u_partition1,prof_data,output,16,func,slow,310.24,225.45,0
u_partition1,prof_valid,output,1,func,slow,none,none,1
u_partition1,re_data,input,32,func,slow,414.27,140.79,0
u_partition1,re_ready,output,1,func,slow,189.93,313.85,0
u_partition1,re_valid,input,1,func,slow,561.51,93.71,0
u_partition1,rst_n,input,1,func,slow,493.62,105.85,0
u_partition1,scan_en,input,1,func,slow,none,none,1
u_partition1,scan_in,input,4,func,slow,254.71,146.43,0
u_partition1,scan_mode,input,1,func,slow,none,none,1
u_partition1,scan_out,output,4,func,slow,130.78,395.26,0
u_partition1,stat_overflow,output,1,func,slow,373.59,254.85,0
u_partition1,stat_ready,output,1,func,slow,454.77,186.1,0
u_partition2,bc_clear,input,1,func,slow,412.7,180.2,0
u_partition2,bc_in_data,input,32,func,slow,382.18,112.33,0
u_partition2,bc_in_pass,input,1,func,slow,438.67,162.56,0
u_partition2,bc_in_start,input,1,func,slow,421.32,164.76,0
u_partition2,bc_in_valid,input,1,func,slow,427.84,176.74,0
u_partition2,bc_out_data,input,32,func,slow,401.9,130.22,0
u_partition2,bc_out_pass,input,1,func,slow,423.96,177.46,0
u_partition2,bc_out_start,input,1,func,slow,455.57,177.05,0
u_partition2,bc_out_valid,input,1,func,slow,408.09,190.26,0
u_partition2,bc_ue,input,2,func,slow,413.9,187.92,0
u_partition2,est_data,output,32,func,slow,419.89,164.05,0
u_partition2,est_valid,output,1,func,slow,355.07,257.69,0
u_partition2,prof_data,output,16,func,slow,276.05,217.98,0
u_partition2,prof_valid,output,1,func,slow,none,none,1
u_partition2,re_data,input,32,func,slow,283.52,171.93,0
u_partition2,re_ready,output,1,func,slow,207.42,300.29,0
u_partition2,re_valid,input,1,func,slow,544.75,104.99,0
u_partition2,rst_n,input,1,func,slow,496.23,102.26,0
u_partition2,scan_en,input,1,func,slow,none,none,1
u_partition2,scan_in,input,4,func,slow,236.02,189.72,0
u_partition2,scan_mode,input,1,func,slow,none,none,1
u_partition2,scan_out,output,4,func,slow,67.77,452.22,0
u_partition2,stat_overflow,output,1,func,slow,342.75,293.9,0
u_partition2,stat_ready,output,1,func,slow,445.05,210.54,0
u_partition3,bc_clear,input,1,func,slow,422.52,170.82,0
u_partition3,bc_in_data,input,32,func,slow,403.26,98.87,0
u_partition3,bc_in_pass,input,1,func,slow,450.64,150.46,0
u_partition3,bc_in_start,input,1,func,slow,425.42,161.0,0
u_partition3,bc_in_valid,input,1,func,slow,444.27,160.55,0
u_partition3,bc_out_data,input,32,func,slow,410.18,114.22,0
u_partition3,bc_out_pass,input,1,func,slow,436.49,166.14,0
u_partition3,bc_out_start,input,1,func,slow,468.14,164.66,0
u_partition3,bc_out_valid,input,1,func,slow,431.31,167.05,0
u_partition3,bc_ue,input,2,func,slow,439.0,164.39,0
u_partition3,est_data,output,32,func,slow,385.38,167.76,0
u_partition3,est_valid,output,1,func,slow,423.74,204.3,0
u_partition3,prof_data,output,16,func,slow,288.16,211.66,0
u_partition3,prof_valid,output,1,func,slow,none,none,1
u_partition3,re_data,input,32,func,slow,403.26,107.81,0
u_partition3,re_ready,output,1,func,slow,263.43,257.23,0
u_partition3,re_valid,input,1,func,slow,536.97,125.72,0
u_partition3,rst_n,input,1,func,slow,497.5,100.97,0
u_partition3,scan_en,input,1,func,slow,none,none,1
u_partition3,scan_in,input,4,func,slow,198.38,131.33,0
u_partition3,scan_mode,input,1,func,slow,none,none,1
u_partition3,scan_out,output,4,func,slow,79.22,480.79,0
u_partition3,stat_overflow,output,1,func,slow,326.26,284.73,0
u_partition3,stat_ready,output,1,func,slow,480.14,177.87,0
u_partition0,bc_clear,input,1,func,fast,647.58,61.27,0
u_partition0,bc_in_data,input,32,func,fast,536.17,39.95,0
u_partition0,bc_in_pass,input,1,func,fast,577.82,105.68,0
u_partition0,bc_in_start,input,1,func,fast,619.04,66.84,0
u_partition0,bc_in_valid,input,1,func,fast,648.93,61.08,0
u_partition0,bc_out_data,input,32,func,fast,562.92,54.54,0
u_partition0,bc_out_pass,input,1,func,fast,575.54,132.15,0
u_partition0,bc_out_start,input,1,func,fast,564.8,117.7,0
u_partition0,bc_out_valid,input,1,func,fast,614.2,71.75,0
u_partition0,bc_ue,input,2,func,fast,644.84,64.02,0
u_partition0,est_data,output,32,func,fast,567.65,94.15,0
u_partition0,est_valid,output,1,func,fast,587.66,117.03,0
u_partition0,prof_data,output,16,func,fast,575.86,105.23,0
u_partition0,prof_valid,output,1,func,fast,572.45,127.31,0
u_partition0,re_data,input,32,func,fast,628.95,20.72,0
u_partition0,re_ready,output,1,func,fast,525.98,148.07,0
u_partition0,re_valid,input,1,func,fast,699.07,16.13,0
u_partition0,rst_n,input,1,func,fast,668.43,21.95,0
u_partition0,scan_en,input,1,func,fast,none,none,1
u_partition0,scan_in,input,4,func,fast,448.71,79.93,0
u_partition0,scan_mode,input,1,func,fast,none,none,1
u_partition0,scan_out,output,4,func,fast,387.49,211.85,0
u_partition0,stat_overflow,output,1,func,fast,558.2,141.48,0
u_partition0,stat_ready,output,1,func,fast,622.43,81.58,0
u_partition1,bc_clear,input,1,func,fast,623.73,64.12,0
u_partition1,bc_in_data,input,32,func,fast,552.16,34.37,0
u_partition1,bc_in_pass,input,1,func,fast,578.39,104.74,0
u_partition1,bc_in_start,input,1,func,fast,611.48,73.82,0
u_partition1,bc_in_valid,input,1,func,fast,613.95,73.6,0
u_partition1,bc_out_data,input,32,func,fast,544.95,63.39,0
u_partition1,bc_out_pass,input,1,func,fast,576.28,131.39,0
u_partition1,bc_out_start,input,1,func,fast,565.92,116.26,0
u_partition1,bc_out_valid,input,1,func,fast,599.47,84.55,0
u_partition1,bc_ue,input,2,func,fast,611.38,72.77,0
u_partition1,est_data,output,32,func,fast,568.34,92.26,0
u_partition1,est_valid,output,1,func,fast,546.71,153.09,0
u_partition1,prof_data,output,16,func,fast,535.44,123.03,0
u_partition1,prof_valid,output,1,func,fast,none,none,1
u_partition1,re_data,input,32,func,fast,617.93,40.49,0
u_partition1,re_ready,output,1,func,fast,480.53,171.69,0
u_partition1,re_valid,input,1,func,fast,695.73,18.69,0
u_partition1,rst_n,input,1,func,fast,668.93,21.09,0
u_partition1,scan_en,input,1,func,fast,none,none,1
u_partition1,scan_in,input,4,func,fast,454.04,86.58,0
u_partition1,scan_mode,input,1,func,fast,none,none,1
u_partition1,scan_out,output,4,func,fast,385.42,209.65,0
u_partition1,stat_overflow,output,1,func,fast,542.4,150.7,0
u_partition1,stat_ready,output,1,func,fast,597.28,100.79,0
u_partition2,bc_clear,input,1,func,fast,614.03,71.26,0
u_partition2,bc_in_data,input,32,func,fast,611.19,20.05,0
u_partition2,bc_in_pass,input,1,func,fast,627.69,59.84,0
u_partition2,bc_in_start,input,1,func,fast,631.82,52.88,0
u_partition2,bc_in_valid,input,1,func,fast,619.83,68.75,0
u_partition2,bc_out_data,input,32,func,fast,606.45,29.47,0
u_partition2,bc_out_pass,input,1,func,fast,625.36,57.72,0
u_partition2,bc_out_start,input,1,func,fast,637.06,70.84,0
u_partition2,bc_out_valid,input,1,func,fast,611.3,73.0,0
u_partition2,bc_ue,input,2,func,fast,605.18,76.95,0
u_partition2,est_data,output,32,func,fast,582.43,87.59,0
u_partition2,est_valid,output,1,func,fast,554.29,140.98,0
u_partition2,prof_data,output,16,func,fast,513.52,119.62,0
u_partition2,prof_valid,output,1,func,fast,none,none,1
u_partition2,re_data,input,32,func,fast,546.7,54.24,0
u_partition2,re_ready,output,1,func,fast,490.01,161.42,0
u_partition2,re_valid,input,1,func,fast,691.34,22.8,0
u_partition2,rst_n,input,1,func,fast,671.23,17.8,0
u_partition2,scan_en,input,1,func,fast,none,none,1
u_partition2,scan_in,input,4,func,fast,433.7,107.79,0
u_partition2,scan_mode,input,1,func,fast,none,none,1
u_partition2,scan_out,output,4,func,fast,350.47,241.66,0
u_partition2,stat_overflow,output,1,func,fast,518.12,178.59,0
u_partition2,stat_ready,output,1,func,fast,587.5,118.65,0
u_partition3,bc_clear,input,1,func,fast,624.99,62.02,0
u_partition3,bc_in_data,input,32,func,fast,616.2,13.31,0
u_partition3,bc_in_pass,input,1,func,fast,667.79,47.8,0
u_partition3,bc_in_start,input,1,func,fast,635.7,49.05,0
u_partition3,bc_in_valid,input,1,func,fast,657.65,52.63,0
u_partition3,bc_out_data,input,32,func,fast,630.82,19.53,0
u_partition3,bc_out_pass,input,1,func,fast,637.42,45.72,0
u_partition3,bc_out_start,input,1,func,fast,650.82,58.42,0
u_partition3,bc_out_valid,input,1,func,fast,663.39,51.22,0
u_partition3,bc_ue,input,2,func,fast,647.92,56.23,0
u_partition3,est_data,output,32,func,fast,563.72,92.2,0
u_partition3,est_valid,output,1,func,fast,584.39,112.43,0
u_partition3,prof_data,output,16,func,fast,525.15,112.59,0
u_partition3,prof_valid,output,1,func,fast,none,none,1
u_partition3,re_data,input,32,func,fast,623.07,22.24,0
u_partition3,re_ready,output,1,func,fast,512.93,139.65,0
u_partition3,re_valid,input,1,func,fast,682.83,30.11,0
u_partition3,rst_n,input,1,func,fast,672.48,16.6,0
u_partition3,scan_en,input,1,func,fast,none,none,1
u_partition3,scan_in,input,4,func,fast,423.69,78.07,0
u_partition3,scan_mode,input,1,func,fast,none,none,1
u_partition3,scan_out,output,4,func,fast,349.85,262.98,0
u_partition3,stat_overflow,output,1,func,fast,509.93,172.74,0
u_partition3,stat_ready,output,1,func,fast,605.07,98.58,0
u_partition0,bc_clear,input,1,shift,slow,9610.7,170.7,0
u_partition0,bc_in_data,input,32,shift,slow,9465.09,148.18,0
u_partition0,bc_in_pass,input,1,shift,slow,9518.55,291.28,0
u_partition0,bc_in_start,input,1,shift,slow,9594.16,214.08,0
u_partition0,bc_in_valid,input,1,shift,slow,9621.66,170.32,0
u_partition0,bc_out_data,input,32,shift,slow,9490.6,176.21,0
u_partition0,bc_out_pass,input,1,shift,slow,9503.34,306.65,0
u_partition0,bc_out_start,input,1,shift,slow,9504.16,264.86,0
u_partition0,bc_out_valid,input,1,shift,slow,9596.36,187.64,0
u_partition0,bc_ue,input,2,shift,slow,9614.85,174.75,0
u_partition0,est_data,output,32,shift,slow,none,none,32
u_partition0,est_valid,output,1,shift,slow,9612.14,214.5,0
u_partition0,prof_data,output,16,shift,slow,none,none,16
u_partition0,prof_valid,output,1,shift,slow,9579.41,245.49,0
u_partition0,re_data,input,32,shift,slow,9599.81,100.68,0
u_partition0,re_ready,output,1,shift,slow,9467.38,276.89,0
u_partition0,re_valid,input,1,shift,slow,9752.59,90.03,0
u_partition0,rst_n,input,1,shift,slow,9679.19,106.85,0
u_partition0,scan_en,input,1,shift,slow,none,none,1
u_partition0,scan_in,input,4,shift,slow,5515.34,159.75,0
u_partition0,scan_mode,input,1,shift,slow,none,none,1
u_partition0,scan_out,output,4,shift,slow,5386.82,395.61,0
u_partition0,stat_overflow,output,1,shift,slow,9582.76,243.36,0
u_partition0,stat_ready,output,1,shift,slow,9689.28,155.48,0
u_partition1,bc_clear,input,1,shift,slow,9607.32,173.34,0
u_partition1,bc_in_data,input,32,shift,slow,9480.6,142.57,0
u_partition1,bc_in_pass,input,1,shift,slow,9519.27,290.58,0
u_partition1,bc_in_start,input,1,shift,slow,9586.6,220.97,0
u_partition1,bc_in_valid,input,1,shift,slow,9608.96,182.38,0
u_partition1,bc_out_data,input,32,shift,slow,9485.82,185.57,0
u_partition1,bc_out_pass,input,1,shift,slow,9504.18,305.8,0
u_partition1,bc_out_start,input,1,shift,slow,9505.37,263.28,0
u_partition1,bc_out_valid,input,1,shift,slow,9582.31,200.88,0
u_partition1,bc_ue,input,2,shift,slow,9603.02,184.59,0
u_partition1,est_data,output,32,shift,slow,none,none,32
u_partition1,est_valid,output,1,shift,slow,9524.58,276.29,0
u_partition1,prof_data,output,16,shift,slow,none,none,16
u_partition1,prof_valid,output,1,shift,slow,none,none,1
u_partition1,re_data,input,32,shift,slow,9600.47,140.79,0
u_partition1,re_ready,output,1,shift,slow,9376.13,313.85,0
u_partition1,re_valid,input,1,shift,slow,9747.71,93.71,0
u_partition1,rst_n,input,1,shift,slow,9679.82,105.85,0
u_partition1,scan_en,input,1,shift,slow,none,none,1
u_partition1,scan_in,input,4,shift,slow,5522.93,146.18,0
u_partition1,scan_mode,input,1,shift,slow,none,none,1
u_partition1,scan_out,output,4,shift,slow,5397.72,395.51,0
u_partition1,stat_overflow,output,1,shift,slow,9559.79,254.85,0
u_partition1,stat_ready,output,1,shift,slow,9640.97,186.1,0
u_partition2,bc_clear,input,1,shift,slow,9598.9,180.2,0
u_partition2,bc_in_data,input,32,shift,slow,9568.38,112.33,0
u_partition2,bc_in_pass,input,1,shift,slow,9624.87,162.56,0
u_partition2,bc_in_start,input,1,shift,slow,9607.52,164.76,0
u_partition2,bc_in_valid,input,1,shift,slow,9614.04,176.74,0
u_partition2,bc_out_data,input,32,shift,slow,9588.1,130.22,0
u_partition2,bc_out_pass,input,1,shift,slow,9610.17,177.46,0
u_partition2,bc_out_start,input,1,shift,slow,9641.77,177.05,0
u_partition2,bc_out_valid,input,1,shift,slow,9594.29,190.26,0
u_partition2,bc_ue,input,2,shift,slow,9600.1,187.92,0
u_partition2,est_data,output,32,shift,slow,none,none,32
u_partition2,est_valid,output,1,shift,slow,9541.28,257.69,0
u_partition2,prof_data,output,16,shift,slow,none,none,16
u_partition2,prof_valid,output,1,shift,slow,none,none,1
u_partition2,re_data,input,32,shift,slow,9469.72,171.93,0
u_partition2,re_ready,output,1,shift,slow,9393.62,300.29,0
u_partition2,re_valid,input,1,shift,slow,9730.95,104.99,0
u_partition2,rst_n,input,1,shift,slow,9682.43,102.26,0
u_partition2,scan_en,input,1,shift,slow,none,none,1
u_partition2,scan_in,input,4,shift,slow,5504.23,189.47,0
u_partition2,scan_mode,input,1,shift,slow,none,none,1
u_partition2,scan_out,output,4,shift,slow,5334.72,452.47,0
u_partition2,stat_overflow,output,1,shift,slow,9528.95,293.9,0
u_partition2,stat_ready,output,1,shift,slow,9631.25,210.54,0
u_partition3,bc_clear,input,1,shift,slow,9608.72,170.82,0
u_partition3,bc_in_data,input,32,shift,slow,9589.46,98.87,0
u_partition3,bc_in_pass,input,1,shift,slow,9636.84,150.46,0
u_partition3,bc_in_start,input,1,shift,slow,9611.62,161.0,0
u_partition3,bc_in_valid,input,1,shift,slow,9630.47,160.55,0
u_partition3,bc_out_data,input,32,shift,slow,9596.38,114.22,0
u_partition3,bc_out_pass,input,1,shift,slow,9622.69,166.14,0
u_partition3,bc_out_start,input,1,shift,slow,9654.34,164.66,0
u_partition3,bc_out_valid,input,1,shift,slow,9617.51,167.05,0
u_partition3,bc_ue,input,2,shift,slow,9625.2,164.39,0
u_partition3,est_data,output,32,shift,slow,none,none,32
u_partition3,est_valid,output,1,shift,slow,9609.94,204.3,0
u_partition3,prof_data,output,16,shift,slow,none,none,16
u_partition3,prof_valid,output,1,shift,slow,none,none,1
u_partition3,re_data,input,32,shift,slow,9589.46,107.81,0
u_partition3,re_ready,output,1,shift,slow,9449.63,257.23,0
u_partition3,re_valid,input,1,shift,slow,9723.17,125.72,0
u_partition3,rst_n,input,1,shift,slow,9683.71,100.97,0
u_partition3,scan_en,input,1,shift,slow,none,none,1
u_partition3,scan_in,input,4,shift,slow,5466.59,131.08,0
u_partition3,scan_mode,input,1,shift,slow,none,none,1
u_partition3,scan_out,output,4,shift,slow,5346.16,481.04,0
u_partition3,stat_overflow,output,1,shift,slow,9512.46,284.73,0
u_partition3,stat_ready,output,1,shift,slow,9666.34,177.87,0
u_partition0,bc_clear,input,1,shift,fast,9833.78,61.27,0
u_partition0,bc_in_data,input,32,shift,fast,9722.37,39.95,0
u_partition0,bc_in_pass,input,1,shift,fast,9764.02,105.68,0
u_partition0,bc_in_start,input,1,shift,fast,9805.24,66.84,0
u_partition0,bc_in_valid,input,1,shift,fast,9835.13,61.08,0
u_partition0,bc_out_data,input,32,shift,fast,9749.12,54.54,0
u_partition0,bc_out_pass,input,1,shift,fast,9761.74,132.15,0
u_partition0,bc_out_start,input,1,shift,fast,9751.0,117.7,0
u_partition0,bc_out_valid,input,1,shift,fast,9800.4,71.75,0
u_partition0,bc_ue,input,2,shift,fast,9831.04,64.02,0
u_partition0,est_data,output,32,shift,fast,none,none,32
u_partition0,est_valid,output,1,shift,fast,9773.86,117.03,0
u_partition0,prof_data,output,16,shift,fast,none,none,16
u_partition0,prof_valid,output,1,shift,fast,9758.65,127.31,0
u_partition0,re_data,input,32,shift,fast,9815.15,20.72,0
u_partition0,re_ready,output,1,shift,fast,9712.18,148.07,0
u_partition0,re_valid,input,1,shift,fast,9885.28,16.13,0
u_partition0,rst_n,input,1,shift,fast,9854.63,21.95,0
u_partition0,scan_en,input,1,shift,fast,none,none,1
u_partition0,scan_in,input,4,shift,fast,5716.38,79.54,0
u_partition0,scan_mode,input,1,shift,fast,none,none,1
u_partition0,scan_out,output,4,shift,fast,5654.98,212.23,0
u_partition0,stat_overflow,output,1,shift,fast,9744.4,141.48,0
u_partition0,stat_ready,output,1,shift,fast,9808.63,81.58,0
u_partition1,bc_clear,input,1,shift,fast,9809.93,64.12,0
u_partition1,bc_in_data,input,32,shift,fast,9738.36,34.37,0
u_partition1,bc_in_pass,input,1,shift,fast,9764.59,104.74,0
u_partition1,bc_in_start,input,1,shift,fast,9797.68,73.82,0
u_partition1,bc_in_valid,input,1,shift,fast,9800.16,73.6,0
u_partition1,bc_out_data,input,32,shift,fast,9731.15,63.39,0
u_partition1,bc_out_pass,input,1,shift,fast,9762.48,131.39,0
u_partition1,bc_out_start,input,1,shift,fast,9752.12,116.26,0
u_partition1,bc_out_valid,input,1,shift,fast,9785.67,84.55,0
u_partition1,bc_ue,input,2,shift,fast,9797.58,72.77,0
u_partition1,est_data,output,32,shift,fast,none,none,32
u_partition1,est_valid,output,1,shift,fast,9732.91,153.09,0
u_partition1,prof_data,output,16,shift,fast,none,none,16
u_partition1,prof_valid,output,1,shift,fast,none,none,1
u_partition1,re_data,input,32,shift,fast,9804.13,40.49,0
u_partition1,re_ready,output,1,shift,fast,9666.73,171.69,0
u_partition1,re_valid,input,1,shift,fast,9881.93,18.69,0
u_partition1,rst_n,input,1,shift,fast,9855.12,21.09,0
u_partition1,scan_en,input,1,shift,fast,none,none,1
u_partition1,scan_in,input,4,shift,fast,5721.72,86.2,0
u_partition1,scan_mode,input,1,shift,fast,none,none,1
u_partition1,scan_out,output,4,shift,fast,5652.91,210.04,0
u_partition1,stat_overflow,output,1,shift,fast,9728.6,150.7,0
u_partition1,stat_ready,output,1,shift,fast,9783.48,100.79,0
u_partition2,bc_clear,input,1,shift,fast,9800.23,71.26,0
u_partition2,bc_in_data,input,32,shift,fast,9797.39,20.05,0
u_partition2,bc_in_pass,input,1,shift,fast,9813.89,59.84,0
u_partition2,bc_in_start,input,1,shift,fast,9818.02,52.88,0
u_partition2,bc_in_valid,input,1,shift,fast,9806.03,68.75,0
u_partition2,bc_out_data,input,32,shift,fast,9792.65,29.47,0
u_partition2,bc_out_pass,input,1,shift,fast,9811.56,57.72,0
u_partition2,bc_out_start,input,1,shift,fast,9823.26,70.84,0
u_partition2,bc_out_valid,input,1,shift,fast,9797.5,73.0,0
u_partition2,bc_ue,input,2,shift,fast,9791.38,76.95,0
u_partition2,est_data,output,32,shift,fast,none,none,32
u_partition2,est_valid,output,1,shift,fast,9740.49,140.98,0
u_partition2,prof_data,output,16,shift,fast,none,none,16
u_partition2,prof_valid,output,1,shift,fast,none,none,1
u_partition2,re_data,input,32,shift,fast,9732.9,54.24,0
u_partition2,re_ready,output,1,shift,fast,9676.21,161.42,0
u_partition2,re_valid,input,1,shift,fast,9877.54,22.8,0
u_partition2,rst_n,input,1,shift,fast,9857.43,17.8,0
u_partition2,scan_en,input,1,shift,fast,none,none,1
u_partition2,scan_in,input,4,shift,fast,5701.37,107.41,0
u_partition2,scan_mode,input,1,shift,fast,none,none,1
u_partition2,scan_out,output,4,shift,fast,5617.96,242.05,0
u_partition2,stat_overflow,output,1,shift,fast,9704.32,178.59,0
u_partition2,stat_ready,output,1,shift,fast,9773.7,118.65,0
u_partition3,bc_clear,input,1,shift,fast,9811.19,62.02,0
u_partition3,bc_in_data,input,32,shift,fast,9802.4,13.31,0
u_partition3,bc_in_pass,input,1,shift,fast,9853.99,47.8,0
u_partition3,bc_in_start,input,1,shift,fast,9821.9,49.05,0
u_partition3,bc_in_valid,input,1,shift,fast,9843.86,52.63,0
u_partition3,bc_out_data,input,32,shift,fast,9817.02,19.53,0
u_partition3,bc_out_pass,input,1,shift,fast,9823.62,45.72,0
u_partition3,bc_out_start,input,1,shift,fast,9837.02,58.42,0
u_partition3,bc_out_valid,input,1,shift,fast,9849.59,51.22,0
u_partition3,bc_ue,input,2,shift,fast,9834.12,56.23,0
u_partition3,est_data,output,32,shift,fast,none,none,32
u_partition3,est_valid,output,1,shift,fast,9770.58,112.43,0
u_partition3,prof_data,output,16,shift,fast,none,none,16
u_partition3,prof_valid,output,1,shift,fast,none,none,1
u_partition3,re_data,input,32,shift,fast,9809.27,22.24,0
u_partition3,re_ready,output,1,shift,fast,9699.13,139.65,0
u_partition3,re_valid,input,1,shift,fast,9869.03,30.11,0
u_partition3,rst_n,input,1,shift,fast,9858.68,16.6,0
u_partition3,scan_en,input,1,shift,fast,none,none,1
u_partition3,scan_in,input,4,shift,fast,5691.37,77.68,0
u_partition3,scan_mode,input,1,shift,fast,none,none,1
u_partition3,scan_out,output,4,shift,fast,5617.34,263.37,0
u_partition3,stat_overflow,output,1,shift,fast,9696.13,172.74,0
u_partition3,stat_ready,output,1,shift,fast,9791.27,98.58,0
