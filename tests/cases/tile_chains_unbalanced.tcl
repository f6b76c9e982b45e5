set db [odb::dbDatabase_create]
odb::read_db $db build/dfc_tile/3_place.odb
set block [[$db getChip] getBlock]

proc first_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            return [first_flop [[$inst findITerm Y] getNet]]
        }
    }
}

# the first two flops of chain 0 moved to the head of chain 1
set in0 [[$block findBTerm {scan_in[0]}] getNet]
set in1 [[$block findBTerm {scan_in[1]}] getNet]
set one [first_flop $in0]
set two [first_flop [[$one findITerm QN] getNet]]
set three [first_flop [[$two findITerm QN] getNet]]
set head [first_flop $in1]

set chain0_net [[$one findITerm SI] getNet]
set chain1_net [[$head findITerm SI] getNet]
foreach {flop net} [list $three $chain0_net $one $chain1_net $head [[$two findITerm QN] getNet]] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
}
odb::write_db $db build/tests/tile/chains_unbalanced.odb
puts "case ready"
