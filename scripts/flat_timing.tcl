# run by sta from the repository root, one mode and one corner a session
# (FLAT_MODE, FLAT_CORNER) as sign-off times them

set check flat_timing
source scripts/flat_session.tcl

set out [setting CHECKS_BUILD build/checks]/flat
file mkdir $out

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

set figures {}
foreach {label value} [list "setup slack" $setup "setup TNS" $setup_tns "hold slack" $hold "hold TNS" $hold_tns] {
    lappend figures [format "%-12s %10.1f ps" $label $value]
}
puts [join $figures \n]
set lines [concat [list "dfc_cluster flat, mode $mode, corner $corner" ""] $input_lines [list ""] $figures]

foreach label {setup hold} {
    set slack [set $label]
    if {$slack > 1e20} {
        lappend problems "no $label check timed"
    } elseif {$slack < 0} {
        lappend problems [format "%s slack %.1f ps" $label $slack]
    }
}

# worst three paths of each kind
# A report frees the path ends found before it, so only their endpoints are kept.
foreach {side label} {max setup min hold} {
    set endpoints {}
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2] {
        lappend endpoints [get_full_name [get_property $end endpoint]]
    }
    lappend lines "" "worst $label paths" ""
    foreach endpoint $endpoints {
        with_output_to_variable paths [list report_checks -path_delay $side -to $endpoint \
            -format full_clock_expanded -digits 1]
        lappend lines $paths
    }
}

if {[llength $problems]} {
    lappend lines "" "FAIL $check $mode $corner: [join $problems {; }]"
} else {
    lappend lines "" "PASS $check $mode $corner"
}
set file [open $out/${mode}_$corner.rpt w]
puts $file [join $lines \n]
close $file
verdict "$check $mode $corner"
