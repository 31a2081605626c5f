mode,corner,scope,check,worst_slack_ps,tns_ps,failing_endpoints
func,slow,chest,setup,7.87,0.00,0
func,slow,chest,hold,23.20,0.00,0
func,slow,u_partition0,setup,12.05,0.00,0
func,slow,u_partition0,hold,23.20,0.00,0
func,slow,u_partition1,setup,12.05,0.00,0
func,slow,u_partition1,hold,23.20,0.00,0
func,slow,u_partition2,setup,12.05,0.00,0
func,slow,u_partition2,hold,23.20,0.00,0
func,slow,u_partition3,setup,12.05,0.00,0
func,slow,u_partition3,hold,23.20,0.00,0
func,fast,chest,setup,239.06,0.00,0
func,fast,chest,hold,6.03,0.00,0
func,fast,u_partition0,setup,315.76,0.00,0
func,fast,u_partition0,hold,6.03,0.00,0
func,fast,u_partition1,setup,315.76,0.00,0
func,fast,u_partition1,hold,6.03,0.00,0
func,fast,u_partition2,setup,315.76,0.00,0
func,fast,u_partition2,hold,6.03,0.00,0
func,fast,u_partition3,setup,315.76,0.00,0
func,fast,u_partition3,hold,6.03,0.00,0
shift,slow,chest,setup,360.36,0.00,0
shift,slow,chest,hold,23.20,0.00,0
shift,slow,u_partition0,setup,9198.25,0.00,0
shift,slow,u_partition0,hold,23.20,0.00,0
shift,slow,u_partition1,setup,9198.25,0.00,0
shift,slow,u_partition1,hold,23.20,0.00,0
shift,slow,u_partition2,setup,9198.25,0.00,0
shift,slow,u_partition2,hold,23.20,0.00,0
shift,slow,u_partition3,setup,9198.25,0.00,0
shift,slow,u_partition3,hold,23.20,0.00,0
shift,fast,chest,setup,555.51,0.00,0
shift,fast,chest,hold,6.03,0.00,0
shift,fast,u_partition0,setup,9501.96,0.00,0
shift,fast,u_partition0,hold,6.03,0.00,0
shift,fast,u_partition1,setup,9501.96,0.00,0
shift,fast,u_partition1,hold,6.03,0.00,0
shift,fast,u_partition2,setup,9501.96,0.00,0
shift,fast,u_partition2,hold,6.03,0.00,0
shift,fast,u_partition3,setup,9501.96,0.00,0
shift,fast,u_partition3,hold,6.03,0.00,0
