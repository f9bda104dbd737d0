# Lane with one scan link broken

read_db $::env(ODB)
set block [ord::get_db_block]

# Find the first scan flop fed straight from another scan flop's QN
set target ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      set target $inst
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "scan_chain_list_broken_link: no scan flop fed from another"
}

# Disconnect its SI pin
[$target findITerm SI] disconnect
puts "scan_chain_list_broken_link: SI of [$target getName] disconnected"
write_db $::env(OUT)
puts "scan_chain_list_broken_link: wrote $::env(OUT)"
