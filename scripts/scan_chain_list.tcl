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

# Stop on an error, with the list left unwritten
proc fail {message} {
  puts stderr "scan_chain_list: FAILED, $message"
  exit 1
}

# The next scan flops fed from a net, through buffers
proc next_flops {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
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
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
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

# Match the scan ports
#
# Chains are counted from the ports, so a missing scan_in or scan_out must
# fail here rather than shorten the list.
set indices {scan_in {} scan_out {}}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[(\d+)\]$} [$bterm getName] -> side index]} {
    dict lappend indices $side $index
  }
}
set inputs [lsort -integer [dict get $indices scan_in]]
set outputs [lsort -integer [dict get $indices scan_out]]
set chain_count [expr {max([llength $inputs], [llength $outputs])}]
if {$chain_count == 0} {
  fail "no scan_in or scan_out ports"
}
set missing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach side {scan_in scan_out} {
    if {$chain ni [dict get $indices $side]} {
      lappend missing "$side\[$chain\]"
    }
  }
}
if {[llength $missing]} {
  fail "ports missing: [join $missing {, }]"
}

# Follow each chain from its scan_in to its scan_out
set lines [list "chain position instance"]
set placed {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] has no net"
  }
  set position 0
  set last "scan_in\[$chain\]"
  while 1 {
    set flops [next_flops $net]
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1} {
      fail "chain $chain branches after position $position ($last), to [llength $flops] scan flops"
    }
    set flop [lindex $flops 0]
    set name [$flop getName]
    if {[dict exists $placed $name]} {
      fail "chain $chain reaches $name again at position $position, after chain [dict get $placed $name] (a loop or a merge)"
    }
    dict set placed $name "$chain position $position"
    lappend lines "$chain $position $name"
    incr position
    set last $name
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain breaks after $last, $position flops from scan_in\[$chain\], where the net reaches neither a scan flop's SI nor scan_out\[$chain\]"
  }
  if {$position == 0} {
    puts "scan_chain_list: chain $chain holds no flop here (it passes through)"
  } else {
    puts "scan_chain_list: chain $chain, $position flops"
  }
  incr total $position
}

# Write the list
set list [open $::env(CHAINS) w]
puts $list [join $lines "\n"]
close $list
puts "scan_chain_list: $chain_count chains, $total flops, list in $::env(CHAINS)"
