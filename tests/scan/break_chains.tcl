# chain 2 takes its last stage from chain 1, and one flop of chain 3 has its scan enable
# on cmd_load, which the shift bench holds low
read_db $::env(CLEAN_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# the scan flop behind a net, through buffers and inverters
proc flop_behind {net} {
  while {1} {
    set inst [[driver_of $net] getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_tail {block port} {
  return [flop_behind [[$block findBTerm $port] getNet]]
}

# chain 2 from chain 1
set victim [chain_tail $block {scan_out[2]}]
set donor [[[chain_tail $block {scan_out[1]}] findITerm SI] getNet]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect $donor
puts "[$victim getName] SI on [$donor getName]"

# chain 3, 100 stages from its end
set flop [chain_tail $block {scan_out[3]}]
for {set stage 0} {$stage < 100} {incr stage} {
  set flop [flop_behind [[$flop findITerm SI] getNet]]
}
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm cmd_load] getNet]
puts "[$flop getName] SE on cmd_load"

write_verilog $::env(FAULT_NETLIST)
