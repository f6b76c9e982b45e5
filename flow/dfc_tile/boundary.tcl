# expects boundary_sdc (the run-time copy to write) and boundary_clock_driver
# (1 keeps the driving cell on clk); sets sdc_file to the copy
#
# OpenSTA takes a driving cell over an input transition, so the data inputs
# lose theirs here and get the cluster's transition budgets instead. The
# views leave clk without a driver too, because write_timing_model counts
# the clock port's driving cell into every arc.

source constraints/dfc_tile_boundary.tcl

# output loads
# ORFS reads the SDCs from its own folder, so they carry the load as a figure.
foreach sdc {constraints/dfc_tile_func.sdc constraints/dfc_tile_shift.sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp {\nset_load ([0-9.]+) \[all_outputs\]\n} $text -> load]} {
        error "$sdc: expected one set_load on all outputs"
    }
    foreach {group direction ports budget} $tile_boundary {
        if {$direction eq "output" && $load != $budget} {
            error "$sdc: load $load on the outputs, against the $group budget of $budget fF"
        }
    }
}

set file [open constraints/dfc_tile_func.sdc]
set constraints [read $file]
close $file
set pattern {(set_driving_cell [^\n]*) \[all_inputs\]}
if {$boundary_clock_driver} {
    set replacement {\1 [get_ports clk]}
} else {
    set replacement {# \1}
}
if {[regsub -all $pattern $constraints $replacement constraints] != 1} {
    error "constraints/dfc_tile_func.sdc: expected one set_driving_cell on all inputs"
}

append constraints "\n# input transition budgets\n"
foreach {group direction ports budget} $tile_boundary {
    if {$direction eq "input"} {
        append constraints "set_input_transition -max $budget \[get_ports {$ports}\]\n"
        append constraints "set_input_transition -min $tile_boundary_min_transition \[get_ports {$ports}\]\n"
    }
}

set file [open $boundary_sdc w]
puts -nonewline $file $constraints
close $file
set sdc_file $boundary_sdc
