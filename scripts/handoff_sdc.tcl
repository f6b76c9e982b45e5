# run by openroad from the repository root, one level and mode a session

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    global title
    puts "FAIL handoff_sdc $title: $message"
    exit 1
}

set level [setting SDC_LEVEL dfc_tile]
set mode [setting SDC_MODE func]
set corners [setting SDC_CORNERS {slow typical fast}]
set title "$level $mode"
if {$level ni {dfc_tile dfc_cluster} || $mode ni {func shift}} {
    fail "unknown level or mode"
}
foreach corner $corners {
    if {$corner ni {slow typical fast}} {
        fail "unknown corner $corner"
    }
}
set out [setting SDC_OUT ""]
set figures_file [setting SDC_FIGURES ""]
set tile_build [setting TILE_BUILD build/dfc_tile]
set cluster_build [setting CLUSTER_BUILD build/dfc_cluster]

# inputs
set build [expr {$level eq "dfc_tile" ? $tile_build : $cluster_build}]
set netlist [setting SDC_NETLIST $build/6_final.v]
set spef [setting SDC_SPEF $build/6_final.spef]
set sdc_file [setting SDC_SOURCE constraints/${level}_$mode.sdc]
set inputs [list $netlist $spef $sdc_file]
if {$level eq "dfc_cluster"} {
    lappend inputs $tile_build/dfc_tile.lef
    foreach corner $corners {
        lappend inputs $tile_build/dfc_tile_$corner.lib
    }
}
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing [join $missing {, }]"
}

# libraries
# at_mean_arrival takes the register nearest the mean arrival at every corner
# that the session holds, so all three are loaded, and one pin serves them all.
# Sign-off times one corner a session and takes the nearest at that corner, so
# port slack from the resolved SDC can differ from sign-off's by the distance
# between the two registers' arrivals, a fraction of a picosecond on the tile.
set vt_list [setting SDC_VT LVT]
source flow/common/platform.tcl
if {$level eq "dfc_cluster"} {
    read_lef $tile_build/dfc_tile.lef
    foreach corner $corners {
        read_liberty -corner $corner $tile_build/dfc_tile_$corner.lib
    }
}

# netlist
if {[catch {read_verilog $netlist; link_design $level} message]} {
    fail "$level does not link: $message"
}

# clock gates
# As in the hand-off timing reports, the ENA pins tied high, and in shift the
# SE pins, are left floating, so that the registers behind them count into the
# mean arrival, and ENA's checks are disabled in shift.
set floating_nets {}
set disabled_gates {}
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set net [get_nets -quiet -of_objects $enable]
    if {[llength $net]} {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
            lappend floating_nets [get_full_name $net]
            disconnect_pin $net $enable
        }
    }
    if {$mode eq "shift"} {
        set scan_enable [get_pins -of_objects $gate -filter "lib_pin_name==SE"]
        set net [get_nets -of_objects $scan_enable]
        lappend floating_nets [get_full_name $net]
        disconnect_pin $net $scan_enable
        set_disable_timing -from CLK -to ENA $gate
        lappend disabled_gates $gate
    }
}

# parasitics
# Each corner reads the same file, so the first read shows every message. The
# limit of 1000 warnings on the floating pins that later reads reach in shift
# is left out.
proc read_parasitics {} {
    global spef corners floating_nets
    set messages {}
    foreach corner $corners {
        set result [with_output_to_variable text [list read_spef -corner $corner $spef]]
        foreach line [split $text \n] {
            if {[regexp {^\[WARNING STA-1651\] .* not connected to net (.+)\.$} $line -> net] && $net in $floating_nets} continue
            if {[regexp {^\[WARNING STA-1651\] message limit \(\d+\) reached} $line]} continue
            if {[string trim $line] ne ""} {
                lappend messages $line
            }
        }
        if {$result ni {"" 1}} {
            lappend messages $result
        }
    }
    if {[llength $messages]} {
        puts [join $messages \n]
        fail "messages while reading $spef"
    }
}
read_parasitics

# constraints
set ::clock_tree_built 1
if {[catch {source flow/common/read_constraints.tcl} message]} {
    fail $message
}
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the parasitics, and OpenSTA times a later
# load wrongly until they are read again.
read_parasitics

# resolved constraints
# The disabled ENA checks belong to the session, not to the constraints, and
# write_sdc would carry them into the hand-off, so they are enabled while it
# runs.
# write_sdc gives times and loads in the session's units (ps and fF) without
# naming them, so set_units is added after current_design, and a timer checks
# them against its libraries.
if {$out ne ""} {
    foreach gate $disabled_gates {
        unset_disable_timing -from CLK -to ENA $gate
    }
    file mkdir [file dirname $out]
    write_sdc -no_timestamp -digits 4 $out.write
    set file [open $out.write]
    set text [read $file]
    close $file

    with_output_to_variable report {report_units}
    if {![regexp {time 1(\S+)} $report -> time_unit] || ![regexp {capacitance 1(\S+)} $report -> load_unit]} {
        fail "no time or capacitance unit in report_units"
    }
    if {[regsub {(\ncurrent_design \S+\n)} $text "\\1set_units -time $time_unit -capacitance $load_unit\n" text] != 1} {
        fail "no current_design line from write_sdc"
    }

    set file [open $out.write w]
    puts -nonewline $file $text
    close $file
    file rename -force $out.write $out
    foreach gate $disabled_gates {
        set_disable_timing -from CLK -to ENA $gate
    }
    set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    puts "wrote $out, [llength [regexp -all -line -inline {^set_(?:input|output)_delay } $text]] port delays,\
        reference [join $references {, }]"
}

# port path figures of the committed SDC
# after write_sdc, which would carry their path groups into the hand-off
if {$figures_file ne ""} {
    source scripts/handoff_figures.tcl
    set file [open $figures_file w]
    foreach corner $corners {
        foreach line [port_figures $corner] {
            puts $file $line
        }
    }
    close $file
    puts "wrote $figures_file"
}
