# Flat timing of the whole block in OpenSTA: the top's netlist, with each partition copy's
# own netlist and parasitics in place of its timing view. One mode and corner a session.
# Environment: FLAT_MODE (func, shift), FLAT_CORNER (SS, FF), FLAT_TOP and
# FLAT_PARTITION (sign-off output folders of the two levels), FLAT_REPORT, and
# FLAT_EXTRA_SDC (optional, read after the constraints).

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP)
set partition_out $::env(FLAT_PARTITION)
set platform build/platform/asap7

# libraries of the corner
set process $corner
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${process}_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# netlists and parasitics
read_verilog $partition_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design tubeworm_mma

set partitions [get_cells -filter "ref_name == mma_partition" *]
if {[llength $partitions] != 4} {
  error "expected four mma_partition copies, found [llength $partitions]"
}
read_spef $top_out/parasitics/$corner.spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_out/parasitics/$corner.spef
}

# Constraints of the top as its sign-off run resolved them. The port budgets count from the
# register nearest the mean clock arrival, and in a flat session that mean would take in the
# partitions' registers and the macros as well; on run T20 that moved the input delays far
# enough for two port paths to miss hold by up to 6 ps. The file is in ns.
set resolved $top_out/timing/$mode/$corner/effective.sdc
if {![file exists $resolved]} {
  error "no resolved constraints in $resolved"
}
set_cmd_units -time ns
source $resolved
set_cmd_units -time ps

# the register banks have a typical view only, derated as at the partition's own level
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every
# register behind a clock gate, among them the last flop of each partition chain, was left
# untimed. The shift value goes on the scan flops' SE pins instead, and the gates pass the clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  if {![llength $scan_enables]} {
    error "no scan flop found"
  }
  set_case_analysis 1 $scan_enables
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  source $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Slacks come in the libraries' time unit (ps here), and the paths of a search come one per
# path group unless they are sorted by slack.
proc path_line {label paths} {
  if {![llength $paths]} {
    return "$label none"
  }
  set path [lindex $paths 0]
  return [format "%s %.1f %s -> %s" $label [expr {[get_property $path slack] * [sta::unit_scale time] * 1e12}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $mode corner $corner"

# worst slack over everything, then per clock
puts $report [path_line "worst setup" [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]]
puts $report [path_line "worst hold" [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  puts $report [path_line "setup $name" [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack]]
  puts $report [path_line "hold $name" [find_timing_paths -path_delay min -to $clock -group_path_count 1 -sort_by_slack]]
}

# paths across each partition's edge, into it and out of it
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach {direction filter} {into "direction == input" out_of "direction == output"} {
    set pins [get_pins -of_objects $partition -filter $filter]
    puts $report [path_line "setup $direction $instance" \
      [find_timing_paths -path_delay max -through $pins -group_path_count 1 -sort_by_slack]]
    puts $report [path_line "hold $direction $instance" \
      [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack]]
  }
}
close $report

# clock insertion and skew over every register, the partitions' included
sta::redirect_file_append_begin $::env(FLAT_REPORT)
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end
