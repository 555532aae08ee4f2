# Repairs after the repair stage, with local rerouting only: clock leaf nets split for slew,
# hold, and the pass-through crossings that miss their slew limit or budget. Only the nets on
# new or moved cells, the nets whose M1 and M2 wires lie under those cells, the crossings and
# the nets that the repair stage left in violation are routed again. Reads 5_4_swap.odb and
# writes 5_route.odb, so that a rerun starts from the same database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_swap.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# 5_4_swap_extract.spef is the extraction of the repair stage's routing; the swaps after it
# change no wire
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_swap_extract.spef
}
set_propagated_clock [all_clocks]

proc worst_slacks {} {
  return [format "setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
utl::info FLW 991 "before: [worst_slacks]"

# The flow's timing of run T19r read the sign-off hold slack to 0.1 ps, so a small margin
# is enough here (times in ps). Every endpoint under it costs rerouted nets.
set hold_margin 4

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# slow clock edges
# The clock leaf step meets the 60 ps limit at TT by global route, so this step takes only the
# clock pins that the routed extraction still puts over it, timed at TT in a session of their
# own as the earlier checks are. In run T26 a stand-in of 58 ps at SS put a buffer on a clock
# gate that sign-off read under 60 ps at TT, and hold repair then added 292 buffers. Pins of
# one net within 20 um of each other share a buffer.
source $::env(LEVEL_DIR)/typical_clock.tcl
typical_clock_slew post_route $::env(RESULTS_DIR)/5_4_swap_extract.spef
set cluster_reach 20
set split_cell BUFx4_ASAP7_75t_L
set slow_clock_pins [dict create]
set report [open $::env(REPORTS_DIR)/typical_clock_post_route.rpt]
foreach line [lrange [split [string trim [read $report]] "\n"] 0 end-1] {
  set name [lindex $line 0]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    utl::error FLW 980 "clock pin $name of the TT report not found"
  }
  dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  utl::info FLW 981 "$name: clock slew [lindex $line 1] ps at TT"
}
close $report

proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# one buffer for each cluster of pins of a net, at the cluster's centre
proc buffer_clusters {pins_by_net} {
  set count 0
  dict for {net_name pins} $pins_by_net {
    set remaining $pins
    while {[llength $remaining]} {
      lassign [pin_location [lindex $remaining 0]] seed_x seed_y
      set cluster {}
      set others {}
      foreach pin $remaining {
        lassign [pin_location $pin] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $::cluster_reach} {
          lappend cluster $pin
        } else {
          lappend others $pin
        }
      }
      set remaining $others
      set sum_x 0
      set sum_y 0
      foreach pin $cluster {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::split_cell -net [get_nets $net_name] \
        -load_pins $cluster -location $location -buffer_name clkbuf_split -net_name clknet_split]]
      set split_net [[$buffer findITerm Y] getNet]
      $split_net setSigType CLOCK
      utl::info FLW 982 "[$buffer getName] at $location on $net_name drives [llength $cluster] clock pins"
      incr count
    }
  }
  return $count
}

set split_count [buffer_clusters $slow_clock_pins]
utl::info FLW 983 "$split_count clock buffers inserted for [dict size $slow_clock_pins] leaf nets"
# gclk port registers clocked early
# In run T27 the tree reached sixteen issue and completion registers by the south edge, near
# the gclk port, up to 66.7 ps ahead of the mean of the gclk port registers at SS, against the
# 62.5 ps that sign-off allows. Each port register more than early_limit ahead of that mean
# gets a clock buffer shared with its cluster, which delays it by the buffer and its short
# net. The limit leaves room for the sign-off extraction. A port register is one that an input
# reaches, or that reaches an output, through logic alone, as in the clock leaf step.
set early_limit 50e-12

proc clock_arrival {pin corner clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock] &&
          $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc port_registers {} {
  set found [dict create]
  set visited [dict create]
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![string match scan_* [$bterm getName]] && [$net getSigType] ne "CLOCK"} {
      lappend pending [list $net [$bterm getIoType]]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$toward || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] ni {SE SI CLK} && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      if {[dict exists $visited $direction,[$inst getName]]} {
        continue
      }
      dict set visited $direction,[$inst getName] 1
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend pending [list [$next getNet] $direction]
        }
      }
    }
  }
  return [dict keys $found]
}

# {clock pin arrival} of each gclk port register at SS, and their mean
proc port_arrivals {names} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        break
      }
    }
    set arrival [clock_arrival $pin [lindex $::env(CORNERS) 0] gclk]
    if {$arrival ne ""} {
      lappend arrivals [list $pin $arrival]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 962 "no gclk port register timed at [lindex $::env(CORNERS) 0]"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
  return [list $arrivals $mean]
}

proc port_spread {arrivals mean} {
  set early [expr {$mean - [tcl::mathfunc::min {*}[lmap item $arrivals { lindex $item 1 }]]}]
  set late [expr {[tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 1 }]] - $mean}]
  return [format "mean %.1f ps, earliest %.1f ps before it, latest %.1f ps after it" \
    [expr {$mean * 1e12}] [expr {$early * 1e12}] [expr {$late * 1e12}]]
}

set port_names [port_registers]
lassign [port_arrivals $port_names] arrivals mean
utl::info FLW 963 "[llength $arrivals] gclk port registers at SS: [port_spread $arrivals $mean]"
set early_pins [dict create]
foreach item $arrivals {
  lassign $item pin arrival
  if {$mean - $arrival > $early_limit} {
    dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    utl::info FLW 964 [format "%s: clock %.1f ps ahead of the mean" [get_full_name $pin] \
      [expr {($mean - $arrival) * 1e12}]]
  }
}
set early_count [buffer_clusters $early_pins]
lassign [port_arrivals $port_names] arrivals mean
utl::info FLW 965 "$early_count clock buffers for early port registers on [dict size $early_pins] nets;\
  after them: [port_spread $arrivals $mean]"
utl::info FLW 988 "after the clock buffers: [worst_slacks]"

repair_timing -hold -hold_margin $hold_margin -verbose
utl::info FLW 989 "after hold repair: [worst_slacks]"

# only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, moved or resized cells, and the boxes of those cells
set touched [dict create]
set boxes {}
set margin [expr {[$block getDbUnitsPerMicron] / 5}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 992 "[dict size $touched] nets on [llength $boxes] new, moved or resized cells"

global_route -end_incremental

source $::env(FLOW_DIR)/local_route.tcl
set neighbours [dict merge [nets_under $boxes $touched] [blocked_nets $touched]]

# Pass-through crossings: the router took 14 of them in run T19r round P0 on M2 and M4, or
# along the die edge, and their receivers saw up to 475 ps of slew against 320. In run T20,
# before the repair stage, one output crossing also missed its budget by 31 ps. Since run T21
# the flow's global route puts the input crossings on M6 and M7, and here only the crossings
# that still miss get a global route on M6 and M7 alone: a receiver over 280 ps of slew at
# SS (a margin for the sign-off extraction), or an output port over that slew or short of its
# budget. In run T20 rerouting 435 crossings by length left 16,619 violations after the first
# pass.
proc wire_length {net layers} {
  set length 0
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $layers} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# inputs end at their receiving buffers, outputs at the port buffers in the east edge strip;
# an output also misses when its port is over the slew limit or short of its budget
set crossing_slew_limit 280e-12
set crossing_pins {}
foreach inst [$block getInsts] {
  if {[string match tfb_receiver_* [$inst getName]]} {
    lappend crossing_pins [[$inst findITerm A] getNet] [get_pins [$inst getName]/A] {}
  } elseif {[string match tfb_driver_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set port_net [[[$load getInst] findITerm Y] getNet]
    lappend crossing_pins $net [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
      [get_ports [[lindex [$port_net getBTerms] 0] getName]]
  }
}
if {[llength $crossing_pins] != 3 * 2 * 257} {
  utl::error FLW 996 "[expr {[llength $crossing_pins] / 3}] pass-through crossings found, expected [expr {2 * 257}]"
}
set crossings [dict create]
foreach {net pin port} $crossing_pins {
  set slew 0
  set slack 1
  foreach end [concat [list $pin] $port] {
    set slew [expr {max($slew, [sta::time_ui_sta [get_property $end slew_max]])}]
    set slack [expr {min($slack, [sta::time_ui_sta [get_property $end slack_max]])}]
  }
  if {$slew > $crossing_slew_limit || $slack < 0} {
    dict set crossings [$net getName] $net
    utl::info FLW 995 [format "%s: %.1f ps of slew, %.1f ps of slack, %.1f um on M2 to M5, routed again on M6 and M7" \
      [$net getName] [expr {$slew * 1e12}] [expr {$slack * 1e12}] [wire_length $net {M2 M3 M4 M5}]]
  }
}
if {[dict size $crossings]} {
  foreach net [dict values $crossings] {
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal M6-M7
  set_nets_to_route [dict keys $crossings]
  global_route
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach net [dict values $crossings] {
    dict set touched [$net getName] $net
  }
}

# nets left in violation by the repair stage's routing
# In run T21 the router left output crossings in spacing violations with the M6 straps where
# the denser grid over the north-east partition begins, beside the stage 2 fence, after 64
# passes. They get a global route on every signal layer, away from that via stack.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 985 "no routing violation report $drc_report"
}
set file [open $drc_report]
set violating [dict create]
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$name in {VDD VSS} || [dict exists $crossings $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 986 "net $name of the violation report not found"
    }
    dict set violating $name $net
  }
}
close $file
if {[dict size $violating]} {
  foreach net [dict values $violating] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
  set_nets_to_route [dict keys $violating]
  global_route
  utl::info FLW 987 "[dict size $violating] nets in routing violations routed again: [dict keys $violating]"
}

if {[dict size $touched]} {
  set clock_nets 0
  foreach net [concat [dict values $touched] [dict values $neighbours]] {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  utl::info FLW 993 "[dict size $neighbours] nets with M1 or M2 wires under those cells or on pins that stopped an earlier run;\
    [expr {[dict size $touched] + [dict size $neighbours]}] nets routed again, $clock_nets of them clock nets"
  route_nets [concat [dict values $touched] [dict values $neighbours]] $::env(REPORTS_DIR)/5_5_post_route_drc.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_5_post_route.odb
