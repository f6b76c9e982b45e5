# run by tclsh from the repository root: "period" shortens core_clk to 800 ps,
# "nomatch" misspells one link port, each in a copy of the functional SDC

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} {
    set out $::env(CHECKS_BUILD)
}
file mkdir $out/cases

set file [open constraints/dfc_cluster_func.sdc]
set constraints [read $file]
close $file

switch -- [lindex $argv 0] {
    period {
        set count [regsub {(create_clock -name core_clk -period) 1111} $constraints {\1 800} constraints]
    }
    nomatch {
        set count [regsub {link_in0_valid } $constraints {link_in0_vaild } constraints]
    }
    default {
        error "usage: tclsh tests/cases/flat_sdc.tcl period|nomatch"
    }
}
if {$count != 1} {
    error "constraints/dfc_cluster_func.sdc: expected one edit, made $count"
}

set file [open $out/cases/flat_[lindex $argv 0].sdc w]
puts -nonewline $file $constraints
close $file
puts "case ready"
