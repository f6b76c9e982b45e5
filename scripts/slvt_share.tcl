# run with openroad from the repository root: SLVT_ODB names the database,
# SLVT_LIMIT the largest share allowed (default 0.25)

set path build/dfc_tile/3_place.odb
if {[info exists ::env(SLVT_ODB)]} { set path $::env(SLVT_ODB) }
set limit 0.25
if {[info exists ::env(SLVT_LIMIT)]} { set limit $::env(SLVT_LIMIT) }

set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

# Taps, fillers and hardened blocks are left out, because the limit is on the
# logic cells of each level.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

if {$cells == 0} {
    puts "FAIL slvt_share: no cells in $path"
    exit 1
}
set share [expr {double($slvt) / $cells}]
puts [format "%s: %d SLVT of %d cells, %.2f%% (limit %.2f%%)" $path $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
    puts "FAIL slvt_share: [$block getName] is over the SLVT limit"
    exit 1
}
puts "PASS slvt_share: [$block getName] is within the SLVT limit"
