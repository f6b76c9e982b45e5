# expects a legal placement after detailed_placement and global_connect

check_placement -verbose

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} { error "$floating supply pins unconnected" }

with_output_to_variable setup_messages { check_setup -verbose }
if {[string trim $setup_messages] ne ""} {
    puts $setup_messages
    error "check_setup is not clean"
}
