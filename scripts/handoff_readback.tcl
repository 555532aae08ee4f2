# reads one level's hand-off views back in OpenSTA, a session for each check: the Liberty
# views alone (no HANDOFF_MODE), or the netlist with its parasitics under one mode's constraints
set level $env(HANDOFF_LEVEL)
set folder $env(HANDOFF_FOLDER)
suppress_msg 1212

if {![info exists env(HANDOFF_MODE)]} {
  foreach corner {slow typ fast} {
    read_liberty $folder/${level}_$corner.lib
    if {[llength [get_lib_cells */$level]] == 0} {
      puts "handoff: no cell $level in ${level}_$corner.lib"
      exit 1
    }
  }
  puts "handoff: $level, Liberty at slow, typ and fast read"
  exit 0
}

set mode $env(HANDOFF_MODE)
foreach lib $env(HANDOFF_CELL_LIBS) {
  read_liberty $lib
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef
read_sdc $folder/$level.$mode.sdc
set clocks [llength [all_clocks]]
set paths [llength [find_timing_paths -path_delay max -group_path_count 1]]
if {$clocks == 0 || $paths == 0} {
  puts "handoff: $level.$mode.sdc gives $clocks clocks and $paths timed paths"
  exit 1
}
puts "handoff: $level, $mode: $clocks clocks, [llength [get_cells *]] instances"

# In OpenSTA a clock gate whose SE is held at 1 passes no rising edge, so under the shift
# constraints no register behind a gate launches and no output port is timed. The case is
# moved from the port to the scan flops' SE pins, which selects the same data paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  puts "handoff: $level, $mode: scan_en held at 1 on the SE pins of [llength $scan_flops] scan flops"
}

# Output port paths against the sign-off run at the same corner: the budgets count from the
# register nearest the mean clock arrival, so a file that counts them from the clock port
# shows the insertion delay in every slack.
set signoff_folder $env(HANDOFF_SIGNOFF)/timing/$mode/$env(HANDOFF_CORNER)
set facts [glob -nocomplain $signoff_folder/*.tsv]
if {![llength $facts]} {
  puts "handoff: no sign-off timing facts in $signoff_folder"
  exit 1
}
set signed {}
foreach file $facts {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    lassign [split $line \t] kind side role port slack pin
    if {$kind eq "slack" && $side eq "max" && $port eq "1"} {
      dict set signed $pin $slack
    }
  }
  close $handle
}

set tolerance 0.010
set compared 0
set worst_difference 0.0
set worst_port ""
foreach port [get_ports -quiet [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $signed $name]} {
    continue
  }
  set path [find_timing_paths -to $port -path_delay max]
  if {![llength $path]} {
    puts "handoff: $name is timed in the sign-off run but not in the hand-off files"
    exit 1
  }
  set slack [expr {[$path slack] * 1e9}]
  set difference [expr {abs($slack - [dict get $signed $name])}]
  incr compared
  if {$difference >= $worst_difference} {
    set worst_difference $difference
    set worst_port "$name [format %.4f $slack] ns against [dict get $signed $name] ns"
  }
}
if {$compared == 0} {
  puts "handoff: no output port of $level.$mode.sdc is timed in $signoff_folder"
  exit 1
}
puts "handoff: $level, $mode: $compared output ports against sign-off, widest difference\
  [format %.4f $worst_difference] ns ($worst_port)"
if {$worst_difference > $tolerance} {
  puts "handoff: port slack differs from the sign-off run by more than $tolerance ns"
  exit 1
}
