# The box shrinks to whole sites and rows, so that no cell of the fence straddles its edge.
proc fence {name box instances} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  lassign $box x0 y0 x1 y1
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set x0 [expr {[$core xMin] + int(ceil(($x0 - [$core xMin]) / double($step_x))) * $step_x}]
  set x1 [expr {[$core xMin] + int(floor(($x1 - [$core xMin]) / double($step_x))) * $step_x}]
  set y0 [expr {[$core yMin] + int(ceil(($y0 - [$core yMin]) / double($step_y))) * $step_y}]
  set y1 [expr {[$core yMin] + int(floor(($y1 - [$core yMin]) / double($step_y))) * $step_y}]
  set box [list $x0 $y0 $x1 $y1]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  set microns [lmap value $box { expr {$value / double([$block getDbUnitsPerMicron])} }]
  puts "fence $name: [llength $instances] cells in $microns"
}

# Detailed placement legalizes a fence's cells in member order, and the text of a handle holds
# a heap address that changes from one session to the next. Members go in name order, so that
# the layout repeats.
proc by_name {instances} {
  set named [dict create]
  foreach inst $instances {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc instances_of {pins} {
  set found {}
  foreach cell [get_cells -of_objects $pins] {
    lappend found [sta::sta_to_db_inst $cell]
  }
  return [by_name $found]
}

# the clock gates that drive the clock pins of a set of registers
proc clock_gates_of {registers} {
  set gates {}
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return [by_name $gates]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# north band: above the top bank pairs, up to the core edge
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_bottom [expr {$band_bottom + int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band_top [[$block getCoreArea] yMax]

# Stage 1 is the cone from the input ports to the first registers, stage 2 the cone from the
# second registers to the output ports. Each fence covers most of the band over one column
# of pairs, near a third and two thirds of the width. A 6 um gap to the partition is left for
# the port buffers and repeaters, which join no fence.
set stage1 [instances_of [get_fanout -from [get_ports {tfb_in_valid tfb_in_data[*]}] -flat]]
set stage2 [instances_of [get_fanin -to [get_ports {tfb_out_valid tfb_out_data[*]}] -flat]]
set stage1 [by_name [concat $stage1 [clock_gates_of $stage1]]]
set stage2 [by_name [concat $stage2 [clock_gates_of $stage2]]]

set gap [expr {int(6.0 * $dbu)}]
set fence_width [expr {int(36.0 * $dbu)}]
set west_edge [expr {[[[$block findInst u_part0] getBBox] xMax] + $gap}]
set east_edge [expr {[[[$block findInst u_part1] getBBox] xMin] - $gap}]
fence tfb_stage1 [list $west_edge $band_bottom [expr {$west_edge + $fence_width}] $band_top] $stage1
fence tfb_stage2 [list [expr {$east_edge - $fence_width}] $band_bottom $east_edge $band_top] $stage2
