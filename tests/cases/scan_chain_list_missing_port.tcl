# Lane without scan_in[2]

read_db $::env(ODB)
set block [ord::get_db_block]

# Remove the port, which leaves its net in place
odb::dbBTerm_destroy [$block findBTerm {scan_in[2]}]
puts "scan_chain_list_missing_port: scan_in\[2\] removed"
write_db $::env(OUT)
puts "scan_chain_list_missing_port: wrote $::env(OUT)"
