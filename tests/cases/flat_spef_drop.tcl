# run by tclsh from the repository root: a copy of the tile's SPEF without the
# first net that has no port

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} {
    set out $::env(CHECKS_BUILD)
}
file mkdir $out/cases
set path build/dfc_tile/6_final.spef
if {[info exists ::env(FLAT_TILE_SPEF)]} {
    set path $::env(FLAT_TILE_SPEF)
}

set file [open $path]
set spef [read $file]
close $file

set first [string first "\n*D_NET " $spef]
while {$first >= 0} {
    set last [string first "\n*END" $spef $first]
    set section [string range $spef $first $last]
    if {[string first "\n*P " $section] < 0 && [string first "\n*I " $section] >= 0} {
        regexp {\*D_NET (\S+)} $section -> net
        break
    }
    set first [string first "\n*D_NET " $spef $last]
}
if {$first < 0} {
    error "$path: no internal net found"
}
puts "dropping the parasitics of $net"
set spef [string replace $spef $first [expr {$last + 4}]]

set file [open $out/cases/flat_spef_drop.spef w]
puts -nonewline $file $spef
close $file
puts "case ready"
