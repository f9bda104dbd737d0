# Chain list of a stitched database
#
# Follows each scan_in port through buffers to the SI pins of the scan flops,
# and writes the chains in the stitcher's format ("chain position instance").
# Run on the database that the stitching stage wrote, it gives the chain
# order that the final netlist must still shift.
#
# Environment: ODB (the database), CHAINS (the list to write).

foreach name {ODB CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "scan_chain_list: set ODB and CHAINS"
    exit 2
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# The next scan flops fed from a net, through buffers
proc next_flops {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Whether a net reaches the port, through buffers
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set list [open $::env(CHAINS) w]
puts $list "chain position instance"
set total 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$port_in getNet]
  set position 0
  while 1 {
    set flops [next_flops $net]
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1} {
      error "scan_chain_list: chain $chain branches after position $position"
    }
    set flop [lindex $flops 0]
    puts $list "$chain $position [$flop getName]"
    incr position
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    error "scan_chain_list: chain $chain does not end on scan_out\[$chain\]"
  }
  if {$position == 0} {
    puts "scan_chain_list: chain $chain holds no flop here (it passes through)"
  } else {
    puts "scan_chain_list: chain $chain, $position flops"
  }
  incr total $position
}
close $list
puts "scan_chain_list: $chain chains, $total flops, list in $::env(CHAINS)"
