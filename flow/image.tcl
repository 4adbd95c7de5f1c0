set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform_lef/$master.lef
}
read_def $::env(FLOW_RESULTS)/6_placed.def

# the views need the display controls, which only a running viewer has
gui::show {
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    save_image -width 1600 $::env(FLOW_RESULTS)/6_placed.png

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    save_image -width 1600 $::env(FLOW_RESULTS)/6_density.png
} false
