# run by sta from the repository root: one resolved SDC of the hand-off, alone
# at one corner, against the figures that the committed SDC gave in the
# session that resolved it

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc verdict {} {
    global problems title
    if {[llength $problems]} {
        puts "FAIL handoff_sdc_check $title: [join $problems {; }]"
        exit 1
    }
    puts "PASS handoff_sdc_check $title"
    exit 0
}

set level [setting SDC_LEVEL dfc_tile]
set mode [setting SDC_MODE func]
set corner [setting SDC_CORNER slow]
set title "$level $mode $corner"
set problems {}
set corner_tags {slow SS typical TT fast FF}
if {$level ni {dfc_tile dfc_cluster} || $mode ni {func shift} || ![dict exists $corner_tags $corner]} {
    lappend problems "unknown level, mode or corner"
    verdict
}
set tile_build [setting TILE_BUILD build/dfc_tile]
set cluster_build [setting CLUSTER_BUILD build/dfc_cluster]
set build [expr {$level eq "dfc_tile" ? $tile_build : $cluster_build}]
set netlist [setting SDC_NETLIST $build/6_final.v]
set spef [setting SDC_SPEF $build/6_final.spef]
set handoff [setting HANDOFF_OUT build/handoff]
set sdc_file [setting SDC_FILE $handoff/$level/${level}_$mode.sdc]
set figures_file [setting SDC_FIGURES $handoff/sdc/${level}_$mode.figures]
set tolerance 0.1

# inputs
set inputs [list $netlist $spef $sdc_file $figures_file]
if {$level eq "dfc_cluster"} {
    lappend inputs $tile_build/dfc_tile_$corner.lib
}
foreach file $inputs {
    if {![file readable $file]} {
        lappend problems "missing $file"
    }
}
if {[llength $problems]} {
    verdict
}

# text
# Only SDC commands and object queries may appear, so that the file reads the
# same in any timer. Continued lines are joined first.
set file [open $sdc_file]
set text [regsub -all {\\\n\s*} [read $file] " "]
close $file
set commands {
    current_design set_units create_clock create_generated_clock set_clock_groups set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_case_analysis
    set_timing_derate set_load set_driving_cell set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_operating_conditions
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set foreign {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [list [lindex [regexp -inline {^\S+} $line] 0]]
    regsub -all {\{[^\{\}]*\}} $line {{}} line
    foreach {match word} [regexp -all -inline {\[\s*([^\s\]]+)} $line] {
        lappend words $word
    }
    foreach word $words {
        if {$word ni $commands && $word ni $queries && $word ni $foreign} {
            lappend foreign $word
        }
    }
}
if {[llength $foreign]} {
    lappend problems "commands outside SDC: [join $foreign {, }]"
}
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $text match]} {
    lappend problems "refers to the sign-off SDC procedures ($match)"
}

# port delays
# Every port delay counts from a named register clock pin, except on a port
# that a set_max_delay -ignore_clock_latency bounds instead (rst_n of the
# cluster), whose delay is given at the clock edge.
set bounded {}
foreach {line ports} [regexp -all -line -inline {^set_max_delay .*-ignore_clock_latency .*-from \[get_ports \{([^\}]+)\}\]} $text] {
    lappend bounded {*}$ports
}
set unreferenced {}
set reference_names {}
set delay_count 0
foreach {line ports} [regexp -all -line -inline {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]\s*$} $text] {
    incr delay_count
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
        if {$reference ni $reference_names} {
            lappend reference_names $reference
        }
        continue
    }
    foreach port $ports {
        if {$port ni $bounded && $port ni $unreferenced} {
            lappend unreferenced $port
        }
    }
}
if {$delay_count == 0} {
    lappend problems "no port delay"
}
if {[llength $unreferenced]} {
    lappend problems "-reference_pin missing on [llength $unreferenced] of the ports with a delay\
        ([join [lrange $unreferenced 0 4] {, }])"
}

# libraries
set vt_list [setting SDC_VT LVT]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get $corner_tags $corner]
suppress_msg 1212
define_corners $corner
foreach vt $vt_list {
    foreach file [list \
            AO_${vt}_${tag}_nldm_211120.lib.gz \
            INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            OA_${vt}_${tag}_nldm_211120.lib.gz \
            SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
if {$level eq "dfc_cluster"} {
    read_liberty $tile_build/dfc_tile_$corner.lib
}

# netlist
# Taps, fillers and decaps have no timing model and may stay black boxes.
read_verilog $netlist
set linked [with_output_to_variable link_messages [list link_design $level]]
if {$linked ne "1"} {
    puts $link_messages
    lappend problems "$level does not link"
    verdict
}
set unmodelled {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_messages] {
    if {![string match {TAPCELL*} $module] && ![string match {FILLER*} $module] \
            && ![string match {DECAP*} $module] && $module ni $unmodelled} {
        lappend unmodelled $module
    }
}
if {[llength $unmodelled]} {
    lappend problems "no model for [join $unmodelled {, }]"
}

# clock gates
# The netlist is timed as in the hand-off timing reports, with the ENA pins
# tied high, and in shift the SE pins, left floating (OpenSTA would pass only
# the falling edge through such a gate).
set floating_nets {}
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
    }
}

# constraints
# read before the parasitics, so that the SDC's loads need no second read
set sdc_result [with_output_to_variable sdc_messages [list read_sdc $sdc_file]]
if {[string trim "$sdc_result$sdc_messages"] ne ""} {
    puts "$sdc_messages$sdc_result"
    lappend problems "messages while reading $sdc_file"
}
foreach name $reference_names {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![get_property $pin is_register_clock]} {
        lappend problems "reference $name is not a register clock pin"
    }
}

# parasitics
set spef_result [with_output_to_variable spef_messages [list read_spef $spef]]
set messages {}
foreach line [split $spef_messages \n] {
    if {[regexp {^Warning 1651: .* not connected to net (.+)\.$} $line -> net] && $net in $floating_nets} continue
    if {[string trim $line] ne ""} {
        lappend messages $line
    }
}
if {$spef_result ni {"" 1}} {
    lappend messages $spef_result
}
if {[llength $messages]} {
    puts [join $messages \n]
    lappend problems "messages while reading $spef"
}

# figures
set expected {}
set file [open $figures_file]
foreach line [split [read $file] \n] {
    if {[llength $line] == 4 && [lindex $line 0] eq $corner} {
        dict set expected [lrange $line 1 2] [lindex $line 3]
    }
}
close $file
if {![dict size $expected]} {
    lappend problems "no $corner figures in $figures_file"
}
source scripts/handoff_figures.tcl
foreach line [port_figures $corner] {
    lassign $line - check paths slack
    puts [format "%-6s %-8s %10s ps, committed SDC %s ps" $check $paths $slack \
        [expr {[dict exists $expected [list $check $paths]] ? [dict get $expected [list $check $paths]] : "-"}]]
    if {![dict exists $expected [list $check $paths]]} continue
    set committed [dict get $expected [list $check $paths]]
    if {"none" in [list $slack $committed]} {
        if {$slack ne $committed} {
            lappend problems "$check $paths $slack ps, committed SDC $committed ps"
        }
    } elseif {abs($slack - $committed) > $tolerance} {
        lappend problems "$check $paths $slack ps, committed SDC $committed ps"
    }
}
verdict
