# expects vt_list (first entry gives flops and clock buffers) and corners (slow, fast)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

set vt_tags {LVT L SLVT SL RVT R}
set corner_tags {slow SS fast FF typical TT}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $vt_list {
        foreach file [list \
                AO_${vt}_${tag}_nldm_211120.lib.gz \
                INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                OA_${vt}_${tag}_nldm_211120.lib.gz \
                SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
}
