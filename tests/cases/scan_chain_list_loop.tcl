# Lane with a scan loop

read_db $::env(ODB)
set block [ord::get_db_block]

# Return the scan flop whose SI is on the net of a pin, or ""
proc next_scan_flop {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      return [$load getInst]
    }
  }
  return ""
}

# Find two neighbours A and B in a chain, each fed straight from a scan flop
set first ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set middle [next_scan_flop [$inst findITerm QN]]
    if {$middle ne ""} {
      set last [next_scan_flop [$middle findITerm QN]]
      if {$last ne ""} {
        set first $middle
        break
      }
    }
  }
}
if {$first eq ""} {
  error "scan_chain_list_loop: no three neighbouring scan flops"
}

# Move B's QN onto A's SI net, so that the chain runs A, B, A, B and so on
set loop_net [[$first findITerm SI] getNet]
set back_pin [$last findITerm QN]
$back_pin disconnect
$back_pin connect $loop_net
puts "scan_chain_list_loop: QN of [$last getName] drives SI of [$first getName]"
write_db $::env(OUT)
puts "scan_chain_list_loop: wrote $::env(OUT)"
