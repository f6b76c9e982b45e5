set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl
read_db build/dfc_tile/3_place.odb
source flow/common/settings.tcl
set block [ord::get_db_block]
