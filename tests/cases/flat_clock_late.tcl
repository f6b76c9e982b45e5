# run by tclsh from the repository root: "tile" delays the clk net inside the
# tile netlist (every instance), "cluster" delays the clk pin of u_tile5 only

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# the index that a *NAME_MAP gives a net or instance, or the name itself
proc spef_name {spef name} {
    if {[regexp -line "^(\\*\\d+) $name\$" $spef -> index]} {
        return $index
    }
    return $name
}

# the text of one net's parasitics, from *D_NET to *END
proc net_range {spef net} {
    set first [string first "\n*D_NET $net " $spef]
    if {$first < 0} {
        error "no parasitics for $net"
    }
    set last [string first "\n*END" $spef $first]
    return [list [expr {$first + 1}] [expr {$last + 4}]]
}

set level [lindex $argv 0]
set out [setting CHECKS_BUILD build/checks]/cases
file mkdir $out
set stages 3
set cell HB4xp67_ASAP7_75t_L

if {$level eq "tile"} {
    set netlist_path [setting FLAT_TILE_NETLIST build/dfc_tile/6_final.v]
    set spef_path [setting FLAT_TILE_SPEF build/dfc_tile/6_final.spef]
    set name tile_clock_late
} elseif {$level eq "cluster"} {
    set netlist_path [setting FLAT_CLUSTER_NETLIST build/dfc_cluster/6_final.v]
    set spef_path [setting FLAT_CLUSTER_SPEF build/dfc_cluster/6_final.spef]
    set name tile5_clock_late
} else {
    error "usage: tclsh tests/cases/flat_clock_late.tcl tile|cluster"
}
set netlist [read_text $netlist_path]
set spef [read_text $spef_path]

# the delayed load and its net
if {$level eq "tile"} {
    set net [spef_name $spef clk]
    lassign [net_range $spef $net] first last
    set loads [regexp -all -inline {\n\*I (\S+) I} [string range $spef $first $last]]
    if {[llength $loads] != 2} {
        error "clk has [expr {[llength $loads] / 2}] loads in $spef_path, expected one"
    }
    set load [lindex $loads 1]
    set pin [lindex [split $load :] end]
    if {[regexp -all "\\.$pin\\(clk\\)" $netlist] != 1} {
        error "expected one .$pin\(clk\) in $netlist_path"
    }
    regsub "\\.$pin\\(clk\\)" $netlist ".$pin\(case_clock_$stages\)" netlist
    set source clk
} else {
    set load [spef_name $spef u_tile5]:clk
    set at [string first "\n*I $load " $spef]
    if {$at < 0} {
        error "no net reaches $load in $spef_path"
    }
    regexp -start [string last "\n*D_NET " $spef $at] {\*D_NET (\S+)} $spef -> net
    lassign [net_range $spef $net] first last
    set start [string first "dfc_tile u_tile5 (" $netlist]
    set end [string first ");" $netlist $start]
    set instance [string range $netlist $start $end]
    if {$start < 0 || ![regexp {\.clk\(([^)]*)\)} $instance -> source]} {
        error "no clk pin on u_tile5 in $netlist_path"
    }
    set source [string trim $source]
    regsub {\.clk\([^)]*\)} $instance ".clk(case_clock_$stages)" instance
    set netlist [string replace $netlist $start $end $instance]
}
puts "delaying $load on $net by $stages $cell"

# the load moves to the first delay cell
set section [string range $spef $first $last]
set section [string map [list "$load " "case_delay_1:A " "$load\n" "case_delay_1:A\n"] $section]
regsub {\*I case_delay_1:A I[^\n]*} $section "*I case_delay_1:A I" section
set spef [string replace $spef $first $last $section]

# delay chain in the netlist
set cells ""
for {set stage 1} {$stage <= $stages} {incr stage} {
    set input [expr {$stage == 1 ? $source : "case_clock_[expr {$stage - 1}]"}]
    append cells " wire case_clock_$stage;\n"
    append cells " $cell case_delay_$stage (.A($input), .Y(case_clock_$stage));\n"
}
set tail [string last "endmodule" $netlist]
set netlist "[string range $netlist 0 [expr {$tail - 1}]]$cells[string range $netlist $tail end]"

# small parasitics on the new nets, in the file's own units
regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $spef -> cap_scale cap_unit
regexp {\*R_UNIT\s+(\S+)\s+(\S+)} $spef -> res_scale res_unit
set farads [dict get {FF 1e-15 PF 1e-12 NF 1e-9 F 1} [string toupper $cap_unit]]
set ohms [dict get {OHM 1 KOHM 1e3 MOHM 1e6} [string toupper $res_unit]]
set cap [expr {0.25e-15 / ($cap_scale * $farads)}]
set res [expr {10.0 / ($res_scale * $ohms)}]
set nets ""
for {set stage 1} {$stage <= $stages} {incr stage} {
    set driver case_delay_$stage:Y
    set receiver [expr {$stage == $stages ? $load : "case_delay_[expr {$stage + 1}]:A"}]
    append nets "\n*D_NET case_clock_$stage [expr {2 * $cap}]\n*CONN\n*I $driver O\n*I $receiver I\n"
    append nets "*CAP\n1 $driver $cap\n2 $receiver $cap\n*RES\n1 $driver $receiver $res\n*END\n"
}
append spef $nets

write_text $out/$name.v $netlist
write_text $out/$name.spef $spef
puts "case ready"
