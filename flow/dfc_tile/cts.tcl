set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl
read_db build/dfc_tile/3_place.odb
source flow/common/settings.tcl
set boundary_sdc build/dfc_tile/boundary_cts.sdc
set boundary_clock_driver 1
source flow/dfc_tile/boundary.tcl
source flow/common/read_constraints.tcl

# clock gate cloning
# A gate over 48 registers takes three buffer levels under it, and the tree
# builder then pads every other gate to that depth, so the tile's insertion
# follows its largest banks (206 to 212 ps at SS in runs w7 and w8, against
# 200 ps). Each such gate gets clones with the same CLK, ENA and SE, and its
# registers are split among them in strips by x, so that no gate drives more
# than 48 registers.
set block [ord::get_db_block]
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $gate && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set count [llength $sinks]
    if {$count <= 48} continue
    set parts [expr {($count + 47) / 48}]
    set share [expr {($count + $parts - 1) / $parts}]
    set sinks [lsort -integer -index 1 $sinks]
    for {set part 1} {$part < $parts} {incr part} {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$part"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$part"]
        [$clone findITerm GCLK] connect $net
        set x 0
        set y 0
        set moved [lrange $sinks [expr {$part * $share}] [expr {min($count, ($part + 1) * $share) - 1}]]
        foreach sink $moved {
            lassign $sink iterm sink_x sink_y
            $iterm disconnect
            $iterm connect $net
            incr x $sink_x
            incr y $sink_y
        }
        $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
global_connect
detailed_placement
puts "clock gate clones: $clones"

# tied clock gates
# OpenSTA passes only the falling edge through an ICG whose ENA is tied high,
# and a generated clock on its GCLK then misses the tree above the gate. The
# ENA pins are left floating while the tree is built and repaired, and tied
# again before the database is written.
set tied_enables {}
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set net [get_nets -of_objects $enable]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        lappend tied_enables [get_full_name $enable] [get_full_name $net]
        disconnect_pin $net $enable
    }
}
puts "tied clock gates: [expr {[llength $tied_enables] / 2}]"

# clock tree
# The platform's clock wire estimate (51 ohm/um) is that of the thin layers.
# The tree is routed on M4 to M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
# The tree's nets keep the default rule. With the tree builder's double
# spacing, global route's overflow iterations in run w7 sent the top nets of
# the two largest gated banks (clk_w, clk_x) round the tile, up to 3.5 times
# their span, and one of them reached its registers 56 ps late.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# The port delays count from the mean clock arrival once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# timing after the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair
# scan_en is freed for hold repair only, so that the shift paths from QN to SI
# get their buffers too. It is constant in both modes, so its own paths to the
# SE pins are left out.
# slew repair with the placement's margins, since the tree moved cells
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# detailed placement
detailed_placement
optimize_mirroring

# reports
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "insertion delay %s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports scan_en]
puts "scan_en free"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

# tie the gates again
foreach {enable net} $tied_enables {
    connect_pin [get_nets $net] [get_pins $enable]
}
global_connect
write_db build/dfc_tile/4_cts.odb

# legality, supplies and constraints
set setup_uncertainty 35
set hold_uncertainty 8
source flow/common/constant_gates.tcl
source flow/common/check_placed.tcl
