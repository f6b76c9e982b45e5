# expects the design to be linked

# The platform bars the x1p and xp drive bars for congestion. Scan flops and
# clock gates are placed by script only, and DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

source $platform_dir/setRC.tcl
