# deliberate test bug: one floorplan fault, named by FAULT, in a copy of the placed top
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc turn {inst orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setPlacementStatus FIRM
  puts "turned [$inst getName] to $orient"
}

switch $::env(FAULT) {
  sram_turned {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
        turn $inst R180
        break
      }
    }
  }
  partition_turned {
    turn [$block findInst u_part1] R0
  }
  arm_widened {
    # a tenth of a micron up still keeps u_part0 inside the core
    set inst [$block findInst u_part0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + int(0.108 * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "moved u_part0 up by 0.108 um"
  }
  pin_west {
    set width [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / double($dbu)}]
    place_pin -pin_name {tfb_out_data[0]} -layer M6 -location {0 150} -pin_size [list 0.2 $width] \
      -force_to_die_boundary
    puts "moved tfb_out_data\[0\] to the west edge"
  }
  pin_m9 {
    set bterm [$block findBTerm lsu_req_valid]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set width [expr {[[[ord::get_db_tech] findLayer M9] getWidth] / double($dbu)}]
    place_pin -pin_name lsu_req_valid -layer M9 -location [list $x $y] -pin_size [list $width 0.2] \
      -force_to_die_boundary
    puts "moved lsu_req_valid to M9"
  }
  slvt {
    # every LVT cell with an SLVT twin, up to a third of the standard cells
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
      }
    }
    set swapped 0
    foreach inst [$block getInsts] {
      if {$swapped >= $cells / 3} break
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} continue
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    puts "swapped $swapped of $cells cells to SLVT"
  }
  default {
    error "no fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_ODB)
