mode,corner,scope,check,worst_slack_ps,tns_ps,failing_endpoints
func,slow,chest,setup,6.09,0.00,0
func,slow,chest,hold,20.09,0.00,0
func,slow,u_partition0,setup,12.16,0.00,0
func,slow,u_partition0,hold,23.20,0.00,0
func,slow,u_partition1,setup,12.16,0.00,0
func,slow,u_partition1,hold,23.20,0.00,0
func,slow,u_partition2,setup,12.16,0.00,0
func,slow,u_partition2,hold,23.20,0.00,0
func,slow,u_partition3,setup,12.16,0.00,0
func,slow,u_partition3,hold,23.20,0.00,0
func,fast,chest,setup,271.33,0.00,0
func,fast,chest,hold,6.03,0.00,0
func,fast,u_partition0,setup,333.61,0.00,0
func,fast,u_partition0,hold,6.03,0.00,0
func,fast,u_partition1,setup,333.61,0.00,0
func,fast,u_partition1,hold,6.03,0.00,0
func,fast,u_partition2,setup,333.61,0.00,0
func,fast,u_partition2,hold,6.03,0.00,0
func,fast,u_partition3,setup,333.61,0.00,0
func,fast,u_partition3,hold,6.03,0.00,0
shift,slow,chest,setup,345.89,0.00,0
shift,slow,chest,hold,23.20,0.00,0
shift,slow,u_partition0,setup,9198.36,0.00,0
shift,slow,u_partition0,hold,23.20,0.00,0
shift,slow,u_partition1,setup,9198.36,0.00,0
shift,slow,u_partition1,hold,23.20,0.00,0
shift,slow,u_partition2,setup,9198.36,0.00,0
shift,slow,u_partition2,hold,23.20,0.00,0
shift,slow,u_partition3,setup,9198.36,0.00,0
shift,slow,u_partition3,hold,23.20,0.00,0
shift,fast,chest,setup,556.06,0.00,0
shift,fast,chest,hold,6.03,0.00,0
shift,fast,u_partition0,setup,9519.81,0.00,0
shift,fast,u_partition0,hold,6.03,0.00,0
shift,fast,u_partition1,setup,9519.81,0.00,0
shift,fast,u_partition1,hold,6.03,0.00,0
shift,fast,u_partition2,setup,9519.81,0.00,0
shift,fast,u_partition2,hold,6.03,0.00,0
shift,fast,u_partition3,setup,9519.81,0.00,0
shift,fast,u_partition3,hold,6.03,0.00,0
