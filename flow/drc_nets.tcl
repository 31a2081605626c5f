# ============================================================================
# drc_nets.tcl : nets to route again around detailed-routing violations
# ============================================================================

# Usage: IN=stage_input.odb DRC_REPORT=attempt_drc.rpt openroad -exit
# flow/drc_nets.tcl. flow/route_retry.sh calls it when an attempt of a
# routing stage ends with violations that detailed routing could not
# repair. The stage's next attempt starts again from the same input, so
# its router sees the same problem unless some wires around each
# violation are taken away as well.
#
# For each violation in the router's report, this script reads the input
# database and takes:
# - each net that the violation names, and the nets of each pin it names;
# - each net with a wire or via within RIP_MARGIN_UM (default 1.0) of the
#   violation's box, on any layer.
# Nets that the input lacks (new in the stage) and nets without wires are
# routed in the stage anyway and are not listed. Each net listed has one of
# its pins printed as 'Route again: INST/PIN', the form that RETRY_PINS
# takes. A line of the report that it cannot read, a violation without a
# box, or a report with no violation stops the script with an error.

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin_um 1.0
if {[info exists ::env(RIP_MARGIN_UM)]} {
  set margin_um $::env(RIP_MARGIN_UM)
}
set margin [expr {round($margin_um * $dbu)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Each violation is a dict with type, sources (kind name pairs) and box
# (x1 y1 x2 y2 in database units).
set report $::env(DRC_REPORT)
if {![file exists $report]} {
  error "no report $report"
}
set file [open $report]
set violations {}
set current {}
set line_number 0
proc close_violation {} {
  global current violations
  if {$current eq {}} {
    return
  }
  if {![dict exists $current box]} {
    error "violation [dict get $current type] at line [dict get $current line] has no box"
  }
  lappend violations $current
  set current {}
}
while {[gets $file line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^violation type: (.*)$} $text -> type]} {
    close_violation
    set current [dict create type $type line $line_number sources {}]
    continue
  }
  if {$current eq {}} {
    error "line $line_number of $report is outside a violation: $line"
  }
  if {[regexp {^srcs:(.*)$} $text -> list]} {
    set sources {}
    foreach token [split [string trim $list]] {
      if {$token eq ""} {
        continue
      }
      if {[regexp {^(net|inst|iterm|bterm):(.+)$} $token -> kind name]} {
        lappend sources $kind $name
      } elseif {$token eq "obstruction:"} {
        lappend sources obstruction {}
      } else {
        error "line $line_number of $report: unknown source '$token'"
      }
    }
    dict set current sources $sources
    continue
  }
  if {[regexp {^comment:} $text]} {
    continue
  }
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  if {[regexp "^bbox = \\( *$number, *$number *\\) - \\( *$number, *$number *\\) on Layer (\\S+)\$" \
         $text -> x1 y1 x2 y2 layer]} {
    dict set current box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    dict set current layer $layer
    continue
  }
  error "line $line_number of $report cannot be read: $line"
}
close $file
close_violation
if {[llength $violations] == 0} {
  error "no violation in $report"
}
puts "Violations read: [llength $violations]"

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# True if the segment or point from (ax, ay) to (bx, by) meets the box
proc meets {box ax ay bx by} {
  lassign $box x1 y1 x2 y2
  return [expr {min($ax, $bx) <= $x2 && max($ax, $bx) >= $x1 \
    && min($ay, $by) <= $y2 && max($ay, $by) >= $y1}]
}

# True if a wire of the net has a segment or via in the box. Each path of
# the wire is a chain of points, and a via sits on a point. The small
# rectangles that patch a path lie within a few tens of nanometres of its
# points and are not read.
proc wire_meets {wire box} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous eq {}} {
        set previous [list $x $y]
      }
      if {[meets $box {*}$previous $x $y]} {
        return 1
      }
      set previous [list $x $y]
    }
  }
  return 0
}

set nets {}
proc take {net why} {
  global nets
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return
  }
  if {![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] [list $net $why]
  }
}

# Boxes of the violations, widened by the margin
set boxes {}
set index 0
foreach violation $violations {
  incr index
  set box [dict get $violation box]
  lassign $box x1 y1 x2 y2
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  puts [format "Violation %d: %s on %s at (%.3f, %.3f) - (%.3f, %.3f), sources %s" $index \
    [dict get $violation type] [dict get $violation layer] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] [dict get $violation sources]]
  foreach {kind name} [dict get $violation sources] {
    switch $kind {
      net {
        take [$block findNet $name] "named at violation $index"
      }
      iterm {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            take [$iterm getNet] "pin named at violation $index"
          }
        }
      }
      bterm {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          take [$bterm getNet] "port named at violation $index"
        }
      }
    }
  }
}

# A net's wires are decoded only where the box of its instances, widened
# by REACH_UM (default 10), meets a violation's box. A net with a port is
# always decoded.
set reach_um 10.0
if {[info exists ::env(REACH_UM)]} {
  set reach_um $::env(REACH_UM)
}
set reach [expr {round($reach_um * $dbu)}]
set decoded 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set candidates {}
  if {[llength [$net getBTerms]] > 0} {
    set candidates [lsearch -all [lrepeat [llength $boxes] 1] 1]
  } else {
    set first 1
    foreach iterm [$net getITerms] {
      set ibox [[$iterm getInst] getBBox]
      if {$first} {
        set nx1 [$ibox xMin]; set ny1 [$ibox yMin]; set nx2 [$ibox xMax]; set ny2 [$ibox yMax]
        set first 0
      } else {
        set nx1 [expr {min($nx1, [$ibox xMin])}]
        set ny1 [expr {min($ny1, [$ibox yMin])}]
        set nx2 [expr {max($nx2, [$ibox xMax])}]
        set ny2 [expr {max($ny2, [$ibox yMax])}]
      }
    }
    if {$first} {
      continue
    }
    set index 0
    foreach box $boxes {
      if {[meets $box [expr {$nx1 - $reach}] [expr {$ny1 - $reach}] [expr {$nx2 + $reach}] [expr {$ny2 + $reach}]]} {
        lappend candidates $index
      }
      incr index
    }
  }
  foreach index $candidates {
    incr decoded
    if {[wire_meets $wire [lindex $boxes $index]]} {
      take $net "wire near violation [expr {$index + 1}]"
    }
  }
}
puts "Wires decoded: $decoded"

# One signal pin of each net
set printed 0
foreach name [lsort [dict keys $nets]] {
  lassign [dict get $nets $name] net why
  set pin {}
  foreach iterm [$net getITerms] {
    set candidate [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin eq {} || [string compare $candidate $pin] < 0} {
      set pin $candidate
    }
  }
  if {$pin eq {}} {
    puts "Net $name ($why) has no pin of an instance and keeps its wires"
    continue
  }
  puts "Net $name: $why"
  puts "Route again: $pin"
  incr printed
}
puts "Nets to route again: $printed"
