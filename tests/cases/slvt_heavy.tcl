read_db build/dfc_tile/3_place.odb
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

# every third logic cell moved to its SLVT twin, about 33%
set count 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_L $name]} continue
    if {[incr count] % 3} continue
    set twin [$db findMaster [string range $name 0 end-2]_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells moved to SLVT"

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} { set out $::env(CHECKS_BUILD) }
file mkdir $out/cases
write_db $out/cases/slvt_heavy.odb
puts "case ready"
