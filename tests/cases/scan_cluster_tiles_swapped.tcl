set source build/dfc_cluster/6_final.odb
if {[info exists ::env(ROUTED_CLUSTER_ODB)]} { set source $::env(ROUTED_CLUSTER_ODB) }
read_db $source
set block [ord::get_db_block]

# chain 2 of u_tile1 and chain 2 of u_tile6 trade scan inputs, so every length stays as listed
set first [[$block findInst u_tile1] findITerm {scan_in[2]}]
set second [[$block findInst u_tile6] findITerm {scan_in[2]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "u_tile1/scan_in\[2\] now on [$second_net getName], u_tile6/scan_in\[2\] on [$first_net getName]"

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} { set out $::env(CHECKS_BUILD) }
file mkdir $out/cases
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/cases/scan_cluster_tiles_swapped.v
puts "case ready"
