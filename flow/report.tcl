# ============================================================================
# report.tcl : slack summary shared by the routing stages
# ============================================================================

proc report_corner_slacks {} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "%-5s %-5s WNS %8.1f ps   TNS %10.1f ps" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

# Slew, capacitance and fanout, without SLVT as in placement repair
# Repair works 15% inside the Liberty limits, because the first routed
# partition ended 9% over them at the fast corner after a repair to the
# limit at the slow one.
proc repair_electrical {} {
  set_dont_use *_ASAP7_75t_SL
  repair_design -slew_margin 15 -cap_margin 10
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(DONT_USE_CELLS)
}
