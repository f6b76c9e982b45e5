# run by tclsh from the repository root: "unreferenced" drops the reference pin
# of one port delay, "sourced" takes one back to the sign-off SDC procedures, each in a
# copy of the tile's resolved functional SDC

set handoff build/handoff
if {[info exists ::env(HANDOFF_OUT)]} {
    set handoff $::env(HANDOFF_OUT)
}
set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} {
    set out $::env(CHECKS_BUILD)
}
file mkdir $out/cases

set source_file $handoff/dfc_tile/dfc_tile_func.sdc
set file [open $source_file]
set constraints [read $file]
close $file

set delay {(set_input_delay 741\.0000 )(-clock \[get_clocks \{core_clk\}\])( -max -add_delay) -reference_pin \[get_pins \{[^\}]+\}\]( \[get_ports \{tok_in_valid\}\])}
switch -- [lindex $argv 0] {
    unreferenced {
        set count [regsub $delay $constraints {\1\2\3\4} constraints]
    }
    sourced {
        set count [regsub $delay $constraints {\1{*}[at_mean_arrival core_clk]\3\4} constraints]
        set constraints "source /opt/signoff/sdc.tcl\n$constraints"
    }
    default {
        error "usage: tclsh tests/cases/handoff_sdc.tcl unreferenced|sourced"
    }
}
if {$count != 1} {
    error "$source_file: expected one edit, made $count"
}

set file [open $out/cases/handoff_sdc_[lindex $argv 0].sdc w]
puts -nonewline $file $constraints
close $file
puts "case ready"
