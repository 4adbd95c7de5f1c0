set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform_lef/$master.lef
}
set top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "csum"}]
read_def $::env(FLOW_RESULTS)/final/$top.def

# routed layout without the fill, which would hide the wiring
gui::show {
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width 1000 $::env(FLOW_RESULTS)/final/$top.png
} false
