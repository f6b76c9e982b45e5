# worst setup and hold slack at one corner, over the design, from the data
# inputs and to the outputs, one "corner check paths slack" line each (ps)
# The port paths are taken from path groups, as in the timing reports, because
# a -from filter on the data inputs took more than 30 minutes on the cluster's
# netlist (on rst_n alone more than 4).
proc port_figures {corner} {
    if {![sta::is_path_group_name in2reg]} {
        set data_inputs [all_inputs -no_clocks]
        group_path -name in2out -from $data_inputs -to [all_outputs]
        group_path -name in2reg -from $data_inputs
        group_path -name reg2out -to [all_outputs]
    }
    set figures {}
    foreach {side check} {max setup min hold} {
        set worst {}
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained" || ![sta::is_path_group_name $group]} continue
            foreach end [find_timing_paths -path_delay $side -path_group [list $group] -scenes $corner \
                    -group_path_count 1 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                    dict set worst $group $slack
                }
            }
        }
        foreach {paths groups} [list all [dict keys $worst] inputs {in2reg in2out} outputs {reg2out in2out}] {
            set slacks {}
            foreach group $groups {
                if {[dict exists $worst $group]} {
                    lappend slacks [dict get $worst $group]
                }
            }
            set figure [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
            lappend figures [list $corner $check $paths $figure]
        }
    }
    return $figures
}
