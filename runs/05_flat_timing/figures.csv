mode,corner,scope,check,worst_slack_ps,tns_ps,failing_endpoints
func,slow,chest,setup,-82.14,-1660.88,28
func,slow,chest,hold,22.03,0.00,0
func,slow,u_partition0,setup,11.29,0.00,0
func,slow,u_partition0,hold,23.86,0.00,0
func,slow,u_partition1,setup,11.29,0.00,0
func,slow,u_partition1,hold,23.86,0.00,0
func,slow,u_partition2,setup,11.29,0.00,0
func,slow,u_partition2,hold,23.86,0.00,0
func,slow,u_partition3,setup,11.29,0.00,0
func,slow,u_partition3,hold,23.86,0.00,0
func,fast,chest,setup,252.84,0.00,0
func,fast,chest,hold,6.04,0.00,0
func,fast,u_partition0,setup,329.58,0.00,0
func,fast,u_partition0,hold,6.04,0.00,0
func,fast,u_partition1,setup,329.58,0.00,0
func,fast,u_partition1,hold,6.04,0.00,0
func,fast,u_partition2,setup,329.58,0.00,0
func,fast,u_partition2,hold,6.04,0.00,0
func,fast,u_partition3,setup,329.58,0.00,0
func,fast,u_partition3,hold,6.04,0.00,0
shift,slow,chest,setup,381.07,0.00,0
shift,slow,chest,hold,23.86,0.00,0
shift,slow,u_partition0,setup,9197.49,0.00,0
shift,slow,u_partition0,hold,23.86,0.00,0
shift,slow,u_partition1,setup,9197.49,0.00,0
shift,slow,u_partition1,hold,23.86,0.00,0
shift,slow,u_partition2,setup,9197.49,0.00,0
shift,slow,u_partition2,hold,23.86,0.00,0
shift,slow,u_partition3,setup,9197.49,0.00,0
shift,slow,u_partition3,hold,23.86,0.00,0
shift,fast,chest,setup,576.14,0.00,0
shift,fast,chest,hold,6.04,0.00,0
shift,fast,u_partition0,setup,9515.78,0.00,0
shift,fast,u_partition0,hold,6.04,0.00,0
shift,fast,u_partition1,setup,9515.78,0.00,0
shift,fast,u_partition1,hold,6.04,0.00,0
shift,fast,u_partition2,setup,9515.78,0.00,0
shift,fast,u_partition2,hold,6.04,0.00,0
shift,fast,u_partition3,setup,9515.77,0.00,0
shift,fast,u_partition3,hold,6.04,0.00,0
