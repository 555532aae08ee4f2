# Clock-pin slew at TT, where the specification sets its limit. The flow times SS and FF
# only, so the netlist and its parasitics (estimated, or a SPEF file that is given) are
# written out and timed with the typical libraries in a separate OpenSTA session
# (typical_clock_sta.tcl).
proc typical_clock_slew {stage parasitics} {
  set prefix $::env(OBJECTS_DIR)/typical_clock_$stage
  if {[file isfile $parasitics]} {
    set ::env(TYPICAL_SPEF) $parasitics
  } else {
    estimate_parasitics -$parasitics -spef_file $prefix.spef
    # one file a corner, with the same wire RC in each
    set ::env(TYPICAL_SPEF) ${prefix}_slow.spef
  }
  write_verilog $prefix.v
  write_sdc -no_timestamp $prefix.sdc
  set ::env(TYPICAL_NETLIST) $prefix.v
  set ::env(TYPICAL_SDC) $prefix.sdc
  set ::env(TYPICAL_REPORT) $::env(REPORTS_DIR)/typical_clock_$stage.rpt
  exec sta -no_init -no_splash -exit $::env(LEVEL_DIR)/typical_clock_sta.tcl >@ stdout 2>@ stderr
  set report [open $::env(TYPICAL_REPORT)]
  set summary [lindex [split [string trim [read $report]] "\n"] end]
  close $report
  if {![string match "clock pins *" $summary]} {
    utl::error FLW 955 "no summary in $::env(TYPICAL_REPORT)"
  }
  utl::info FLW 956 "$stage, TT: $summary"
  file delete {*}[glob -nocomplain ${prefix}*.spef] $prefix.v $prefix.sdc
}
