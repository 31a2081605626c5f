mode,corner,scope,check,worst_slack_ps,tns_ps,failing_endpoints
func,slow,chest,setup,5.56,0.00,0
func,slow,chest,hold,16.42,0.00,0
func,slow,u_partition0,setup,10.15,0.00,0
func,slow,u_partition0,hold,22.65,0.00,0
func,slow,u_partition1,setup,10.15,0.00,0
func,slow,u_partition1,hold,22.65,0.00,0
func,slow,u_partition2,setup,10.15,0.00,0
func,slow,u_partition2,hold,22.65,0.00,0
func,slow,u_partition3,setup,10.15,0.00,0
func,slow,u_partition3,hold,22.65,0.00,0
func,fast,chest,setup,247.66,0.00,0
func,fast,chest,hold,-0.31,-0.36,2
func,fast,u_partition0,setup,314.02,0.00,0
func,fast,u_partition0,hold,6.04,0.00,0
func,fast,u_partition1,setup,314.02,0.00,0
func,fast,u_partition1,hold,6.04,0.00,0
func,fast,u_partition2,setup,314.02,0.00,0
func,fast,u_partition2,hold,6.04,0.00,0
func,fast,u_partition3,setup,314.02,0.00,0
func,fast,u_partition3,hold,6.04,0.00,0
shift,slow,chest,setup,315.28,0.00,0
shift,slow,chest,hold,16.42,0.00,0
shift,slow,u_partition0,setup,9196.35,0.00,0
shift,slow,u_partition0,hold,22.65,0.00,0
shift,slow,u_partition1,setup,9196.35,0.00,0
shift,slow,u_partition1,hold,22.65,0.00,0
shift,slow,u_partition2,setup,9196.35,0.00,0
shift,slow,u_partition2,hold,22.65,0.00,0
shift,slow,u_partition3,setup,9196.35,0.00,0
shift,slow,u_partition3,hold,22.65,0.00,0
shift,fast,chest,setup,535.27,0.00,0
shift,fast,chest,hold,-0.31,-0.36,2
shift,fast,u_partition0,setup,9500.22,0.00,0
shift,fast,u_partition0,hold,6.04,0.00,0
shift,fast,u_partition1,setup,9500.22,0.00,0
shift,fast,u_partition1,hold,6.04,0.00,0
shift,fast,u_partition2,setup,9500.22,0.00,0
shift,fast,u_partition2,hold,6.04,0.00,0
shift,fast,u_partition3,setup,9500.23,0.00,0
shift,fast,u_partition3,hold,6.04,0.00,0
