set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# cells that repair never picks
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc load_stage {db} {
    read_db $db
    read_constraints
}

proc scan_twin {master} {
    if {[regsub {^sg13g2_(dfrbpq?_[12])$} $master {sg13g2_s\1} twin]} {
        return $twin
    }
    return ""
}
