# Register clock nets whose sinks spread wide are split into leaf buffers among their sinks.
# The tree builder leaves a gated or small clock net on one buffer however far its registers
# lie, and the router takes a net that reaches registers on M2 and M3 like a signal. In run
# T20 such nets reached sinks 55 um from their driver, and six clock pins read up to 80.8 ps
# of slew at TT against 60. Every register sink of a net with a sink beyond leaf_reach of its
# driver, except the port registers, moves onto a buffer placed at the middle of its cluster,
# so the wire that sets a register's clock slew is short. Clock gates count as sinks too: in
# run T24 one gate's clock pin read 67.7 ps at TT after global route.
set leaf_reach 25.0
set cluster_reach 10.0
set leaf_cell BUFx4_ASAP7_75t_L

proc sink_location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# register and clock gate clock pins by net
set register_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
    dict lappend register_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

# Port registers stay on their nets. In run T26 the LSU's write data registers hung on leaf
# buffers were clocked up to 68.1 ps after the mean of the gclk port registers, against the
# 62.5 ps allowed. A port register is one that an input reaches, or that reaches an output,
# through logic alone.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}
set block [ord::get_db_block]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match scan_* [$bterm getName]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward $net
  } else {
    lappend backward $net
  }
}

set port_registers [dict create]
set seen [dict create]
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ni {SE SI CLK}} {
        dict set port_registers [$inst getName] 1
      }
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend forward [$output getNet]
      }
    }
  }
}
set seen [dict create]
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND CLOCK}} {
        lappend backward $input_net
      }
    }
  }
}

set split_nets 0
set leaf_buffers 0
set widest 0.0
set kept_port_registers 0
dict for {net_name all_sinks} $register_sinks {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set sinks {}
  set port_sinks 0
  foreach pin $all_sinks {
    if {[dict exists $port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      incr port_sinks
    } else {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    continue
  }
  lassign [sink_location $driver] driver_x driver_y
  set far 0.0
  foreach pin $sinks {
    lassign [sink_location $pin] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set widest [expr {max($widest, $far)}]
  if {$far <= $leaf_reach} {
    continue
  }

  # clusters grow from the sink farthest from the driver
  set remaining $sinks
  while {[llength $remaining]} {
    set seed ""
    set seed_distance -1
    foreach pin $remaining {
      lassign [sink_location $pin] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $seed_distance} {
        set seed $pin
        set seed_distance $distance
      }
    }
    lassign [sink_location $seed] seed_x seed_y
    set cluster {}
    set others {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $remaining {
      lassign [sink_location $pin] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach} {
        lappend cluster $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } else {
        lappend others $pin
      }
    }
    set remaining $others
    set location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $leaf_cell -net $net \
      -load_pins $cluster -location $location -buffer_name clkbuf_leaf -net_name clknet_leaf]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr leaf_buffers
  }
  utl::info FLW 951 [format "%s: sinks up to %.1f um from the driver, split" $net_name $far]
  incr split_nets
  incr kept_port_registers $port_sinks
}
utl::info FLW 952 [format "%d leaf buffers on %d of %d register clock nets, widest net before %.1f um" \
  $leaf_buffers $split_nets [dict size $register_sinks] $widest]
utl::info FLW 953 "[dict size $port_registers] port registers, $kept_port_registers of them left on split nets"
