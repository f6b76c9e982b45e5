read_db build/dfc_tile/3_place.odb

set block [ord::get_db_block]
set file [open build/dfc_tile/3_place_cells.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group logic
    regexp {^(u_[a-z]+)\.} $name -> group
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { set group tap }
    if {[string match SDFH* [[$inst getMaster] getName]] && $group eq "logic"} { set group port_registers }
    set box [$inst getBBox]
    puts $file "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
