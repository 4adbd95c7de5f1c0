source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails feed straight up to TopMetal1, the block's supply pins. Metal5 runs parallel to the
# rails, so in the cell area it could not feed them and would only take signal tracks.
# TopMetal2 belongs to the chip and stays empty.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# each memory gets its own Metal5 straps over the bands of its upright Metal4 supply pins,
# because evenly spaced straps can miss the 19 um VDDARRAY band of the 64x64 macro
proc supply_band {inst pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [odb::Point {*}[$inst getOrigin]]
    set count {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal4"} continue
            set rect [$shape getBox]
            $transform apply $rect
            dict incr count [list [expr {[$rect yMin] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        }
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0
}

set macro_strap 3.0
set macro_pitch 24.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set straps {}
    foreach pin {VDD! VDDARRAY!} {
        lassign [supply_band $inst $pin] low high
        set count [expr {max(1, int(($high - $low) / $macro_pitch))}]
        set step [expr {($high - $low) / $count}]
        for {set strap 0} {$strap < $count} {incr strap} {
            lappend straps [list [expr {$low + ($strap + 0.5) * $step}] VDD]
        }
    }
    set straps [lsort -real -index 0 $straps]
    lassign [supply_band $inst VSS!] low high
    foreach below [lrange $straps 0 end-1] above [lrange $straps 1 end] {
        set centre [expr {([lindex $below 0] + [lindex $above 0]) / 2}]
        if {$centre > $low && $centre < $high} { lappend straps [list $centre VSS] }
    }

    set grid "memory_[regsub -all {[^A-Za-z0-9]+} $name _]"
    define_pdn_grid -name $grid -macro -instances [list [regsub -all {[][\\.$^*+?(){}|]} $name {\\&}]]
    foreach strap $straps {
        lassign $strap centre net
        add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap -nets $net -number_of_straps 1 \
            -pitch $macro_pitch -offset [expr {round(($centre - $macro_strap / 2 - $bottom) * 100) / 100.0}]
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db $::env(FLOW_RESULTS)/4_grid.odb
