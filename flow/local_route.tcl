# Routing of a few nets on a routed database, shared by the repair stage and the top's
# post-route step.

proc boxes_overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1}]
}

# The router keeps the wires of nets that it was not asked to route, and in runs P8 and P9
# new cells under such wires left spacing violations that no iteration removed. Nets with
# M1 or M2 wires over a new or moved cell are routed again too. Their pins bound the search,
# widened by 20 um for detours.
proc nets_under {boxes skip} {
  set block [ord::get_db_block]
  set neighbours [dict create]
  if {![llength $boxes]} {
    return $neighbours
  }
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set nx0 1e12
    set ny0 1e12
    set nx1 -1e12
    set ny1 -1e12
    foreach box [concat [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }] \
                   [lmap bterm [$net getBTerms] { $bterm getBBox }]] {
      set nx0 [expr {min($nx0, [$box xMin] - $reach)}]
      set ny0 [expr {min($ny0, [$box yMin] - $reach)}]
      set nx1 [expr {max($nx1, [$box xMax] + $reach)}]
      set ny1 [expr {max($ny1, [$box yMax] + $reach)}]
    }
    set near {}
    foreach box $boxes {
      if {[boxes_overlap $box $nx0 $ny0 $nx1 $ny1]} {
        lappend near $box
      }
    }
    if {![llength $near]} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        foreach box $near {
          if {[boxes_overlap $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      dict set neighbours [$net getName] $net
    }
  }
  return $neighbours
}

# Destroys the wires of the given nets and routes them with the other wires in place, and
# returns the number of violations left.
proc route_nets {nets report {passes 64}} {
  set block [ord::get_db_block]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # In run P15 the router ripped up clock nets with the tree's double-spacing rule beside the
  # changed cells and could not route them again between the M1 and M2 rails: 536 of the 777
  # violations that stayed from the fifth pass to the 64th were such nets against VDD and VSS.
  # The rule is taken off before a local route. Wires already routed keep their spacing.
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  utl::info FLW 998 "non-default rule taken off $ruled nets"

  # the router may rip up any net where it meets a violation, so every net needs its guide
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 994 "$unguided connected nets have no guide to be routed along"
  }

  # With the other wires in place, the router can find no access point on a pin whose own net
  # was not touched (DRT-1231, on a D pin in a bank channel in run T20). Such pins are added to
  # a file and the step stops, so that it runs again in a new session with their nets routed
  # too. In run T31 the router was started again in the same session instead: it kept the
  # stopped route's 4,459 markers, began with them and ended with exactly as many.
  if {[catch {detailed_route -output_drc $report -or_seed 1 -droute_end_iter $passes -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set file [open [blocked_pins_file] a]
    foreach {line pin} $pins {
      puts $file $pin
    }
    close $file
    utl::error FLW 976 "routing stopped on [expr {[llength $pins] / 2}] pins without access point;\
      their nets are routed again when the step runs again"
  }
  return [violation_count $report]
}

proc blocked_pins_file {} {
  return [file join $::env(RESULTS_DIR) $::env(RUN_LOG_NAME_STEM)_blocked_pins.txt]
}

# nets of the pins that stopped an earlier run of this step
proc blocked_nets {skip} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists [blocked_pins_file]]} {
    return $nets
  }
  set file [open [blocked_pins_file]]
  foreach pin [split [string trim [read $file]] \n] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
      utl::error FLW 977 "pin $pin of [blocked_pins_file] not found"
    }
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL" && ![dict exists $skip [$net getName]]} {
      dict set nets [$net getName] $net
    }
  }
  close $file
  return $nets
}

proc violation_count {report} {
  if {![file exists $report]} {
    utl::error FLW 999 "no routing violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
