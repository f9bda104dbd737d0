# Scan chain stitching by clock leaf

# Stitch the chains again by clock leaf, once the tree is built
#
# The flops of each clock of plan ({clock first_chain chain_count} entries)
# are ordered leaf by leaf: the leaves form a tour that starts at the first
# chain's input and goes on to the nearest leaf, counting each ps by which
# the next leaf's clock comes later (at corner) as 2 um of distance, and the
# flops of a leaf follow each other nearest first. The order is cut into the
# chains at their present lengths. A hop inside a leaf has no skew, so it
# meets hold without a buffer, and a hop between leaves mostly has its
# capture clock no later than its launch clock. Buffers on the old hops are
# removed. Returns the number of hops between leaves.
proc stitch_scan_chains_by_leaf {plan list_file corner {synchronizers {}}} {
  set block [ord::get_db_block]

  # Group the scan flops by clock and by leaf
  set domains {}
  set domain_of {}
  set leaf_of {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    dict lappend domains $clock $inst
    dict set domain_of [$inst getName] $clock
    set leaf [scan_driver [[$inst findITerm CLK] getNet]]
    dict set leaf_of [$inst getName] [expr {$leaf eq "NULL" ? "port" : [$leaf getName]}]
  }

  # Measure the chains as they are
  set lengths {}
  foreach entry $plan {
    lassign $entry clock first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set net [scan_chain_head $block $chain]
      set length 0
      while 1 {
        set next [scan_next_flop $net]
        if {$next eq "NULL"} {
          break
        }
        incr length
        set net [[$next findITerm QN] getNet]
      }
      dict set lengths $chain $length
    }
  }

  # Take out the buffers on the hops and free every scan input
  set removed 0
  foreach name [dict keys $domain_of] {
    set scan_input [[$block findInst $name] findITerm SI]
    incr removed [scan_strip_buffers [$scan_input getNet]]
    $scan_input disconnect
  }
  foreach entry $plan {
    lassign $entry clock first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set tail [scan_chain_tail $block $chain]
      incr removed [scan_strip_buffers [$tail getNet]]
      $tail disconnect
    }
  }

  set list [open $list_file w]
  puts $list "chain position instance"
  set crossings 0
  foreach entry $plan {
    lassign $entry clock first count
    set flops [dict get $domains $clock]
    set total 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      incr total [dict get $lengths $chain]
    }
    if {$total != [llength $flops]} {
      error "scan_stitch: chains $first to [expr {$first + $count - 1}] hold $total flops, $clock has [llength $flops]"
    }

    # Leaves with their flops, centre and clock arrival
    set leaves {}
    foreach inst $flops {
      dict lappend leaves [dict get $leaf_of [$inst getName]] $inst
    }
    set leaf_data {}
    dict for {leaf members} $leaves {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set arrival [clock_rise_arrival [[lindex $members 0] getName]/CLK $corner]
      dict set leaf_data $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $arrival]
    }

    # Tour the leaves from the first chain's input
    lassign [scan_net_location [scan_chain_head $block $first]] here_x here_y
    set here_arrival ""
    set pending [dict keys $leaves]
    set order {}
    while {[llength $pending]} {
      set best ""
      set best_cost 0
      foreach leaf $pending {
        lassign [dict get $leaf_data $leaf] x y arrival
        set cost [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$here_arrival ne "" && $arrival > $here_arrival} {
          set cost [expr {$cost + [ord::microns_to_dbu 2.0] * ($arrival - $here_arrival)}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      set pending [lsearch -all -inline -not -exact $pending $best]
      set here_arrival [lindex [dict get $leaf_data $best] 2]

      # Flops of the leaf, nearest first
      set members [dict get $leaves $best]
      while {[llength $members]} {
        set next ""
        set next_distance 0
        foreach inst $members {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$next eq "" || $distance < $next_distance} {
            set next $inst
            set next_distance $distance
          }
        }
        lappend order $next
        lassign [$next getLocation] here_x here_y
        set members [lsearch -all -inline -not -exact $members $next]
      }
    }

    # Cut the order into the chains and connect them
    set start 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set length [dict get $lengths $chain]
      set members [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length

      # move a synchronizer's first stage away from the chain end
      set last [expr {$length - 1}]
      while {$last > 0 && [scan_sync_stage [lindex $members $last] $synchronizers $domain_of]} {
        incr last -1
      }
      if {$last < $length - 1} {
        set tail [lindex $members $last]
        set members [lreplace $members $last $last]
        lappend members $tail
        if {[scan_sync_stage [lindex $members end] $synchronizers $domain_of]} {
          error "scan_stitch: chain $chain can only end on a synchronizer"
        }
      }

      set previous [scan_chain_head $block $chain]
      set previous_leaf ""
      set position 0
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [dict get $leaf_of [$inst getName]]
        if {$position && $leaf ne $previous_leaf} {
          incr crossings
        }
        set previous_leaf $leaf
        puts $list "$chain $position [$inst getName]"
        incr position
      }
      [scan_chain_tail $block $chain] connect $previous
      puts "scan_stitch: chain $chain on $clock, $length flops, by leaf"
    }
  }
  close $list

  # Fail on a scan flop left out
  set loose 0
  foreach name [dict keys $domain_of] {
    set inst [$block findInst $name]
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
      puts "scan_stitch: $name not stitched"
      incr loose
    }
  }
  if {$loose} {
    error "scan_stitch: $loose flops unstitched"
  }
  puts "scan_stitch: [dict size $domain_of] flops stitched by leaf, $crossings hops between leaves, $removed hop buffers removed, list in $list_file"
  return $crossings
}

# Net that feeds a chain's first flop: the scan input's buffer output, or
# the port's net
proc scan_chain_head {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set loads [$net getITerms]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]] && [[$buffer findITerm Y] getNet] ne "NULL"
      && [llength [[[$buffer findITerm Y] getNet] getBTerms]] == 0} {
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Pin that a chain's last flop drives: the scan output's buffer input, or
# the port
proc scan_chain_tail {block chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  set driver [scan_driver [$port getNet]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    return [$driver findITerm A]
  }
  return $port
}

# The scan flop whose SI a net reaches, through buffers
proc scan_next_flop {net} {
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
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

# Remove the buffers that drive only a hop, back from a net, and return
# their count
proc scan_strip_buffers {net} {
  set removed 0
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] || [llength [$input_net getBTerms]]} {
      break
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
      }
    }
    $load disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $load connect $input_net
    incr removed
    set net $input_net
  }
  return $removed
}

# Location of a net's driver, or of its port
proc scan_net_location {net} {
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    return [$driver getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}
