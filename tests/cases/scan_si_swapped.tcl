read_db build/dfc_tile/3_place.odb
set block [ord::get_db_block]

proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            return [next_flop [[$inst findITerm Y] getNet]]
        }
    }
    error "no scan flop after [$net getName]"
}

# the tenth flops of chains 0 and 1 trade scan inputs, so both lengths stay as listed
set flop0 [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
set flop1 [next_flop [[$block findBTerm {scan_in[1]}] getNet]]
for {set position 1} {$position < 10} {incr position} {
    set flop0 [next_flop [[$flop0 findITerm QN] getNet]]
    set flop1 [next_flop [[$flop1 findITerm QN] getNet]]
}
set net0 [[$flop0 findITerm SI] getNet]
set net1 [[$flop1 findITerm SI] getNet]
[$flop0 findITerm SI] disconnect
[$flop1 findITerm SI] disconnect
[$flop0 findITerm SI] connect $net1
[$flop1 findITerm SI] connect $net0
puts "SI of [$flop0 getName] and [$flop1 getName] swapped"

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} { set out $::env(CHECKS_BUILD) }
file mkdir $out/cases
write_verilog -remove_cells {TAPCELL*} $out/cases/scan_si_swapped.v
puts "case ready"
