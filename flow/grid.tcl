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

# Every stack of vias from a rail up to a TopMetal1 strap takes a horizontal track on Metal3 and
# Metal5 in its gcell, so a strap column of a lane channel has about 3 tracks fewer than its
# neighbours, and the busiest rows of the channels ran 1 to 2 tracks over there. Between the
# context memories a rail therefore keeps the stack at every fourth strap of its net, shifted by
# one strap from rail to rail, which leaves a strap column under one track short. Outside them
# every stack stays, because the east region draws the most current and the rails' ends at the
# die's edges are fed from one side, and thinned there the drop came out several times the limit.
set stride 4

# lane channels between the context memories' west and east ends
set context [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" ? [$inst getBBox] : [continue]}
}]
set lanes_west [tcl::mathfunc::min {*}[lmap box $context { $box xMin }]]
set lanes_east [tcl::mathfunc::max {*}[lmap box $context { $box xMax }]]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set straps {}
    set vias {}
    set patches [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lappend vias $sbox
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {[$sbox getWireShapeType] eq "DRCFILL"} {
                dict lappend patches [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $sbox
            } elseif {$layer eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMin] [$sbox xMax]]
            } elseif {$layer eq "TopMetal1"} {
                lappend straps [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
    set rows [lsort -integer -unique [lmap rail $rails { lindex $rail 0 }]]
    set straps [lsort -integer -index 0 -unique $straps]
    set stacks [dict create]
    set by_row [dict create]
    foreach sbox $vias {
        lassign [$sbox getViaXY] x y
        set row [lsearch -integer -sorted $rows $y]
        if {$row < 0} continue
        set column -1
        for {set index 0} {$index < [llength $straps]} {incr index} {
            lassign [lindex $straps $index] low high
            if {$x >= $low && $x <= $high} { set column $index }
        }
        if {$column < 0} continue
        set key [list $x $y $row $column]
        if {![dict exists $stacks $key]} { dict lappend by_row $y $key }
        dict lappend stacks $key $sbox
    }
    set keep [dict create]
    foreach key [dict keys $stacks] {
        lassign $key x y row column
        if {$x < $lanes_west || $x > $lanes_east || ($row + $column) % $stride == 0} { dict set keep $key 1 }
    }
    # a rail that a memory cuts short keeps the stack nearest its middle
    foreach rail $rails {
        lassign $rail y low high
        set on {}
        if {[dict exists $by_row $y]} {
            foreach key [dict get $by_row $y] {
                if {[lindex $key 0] >= $low && [lindex $key 0] <= $high} { lappend on $key }
            }
        }
        if {![llength $on] || [llength [lmap key $on { expr {[dict exists $keep $key] ? $key : [continue]} }]]} continue
        set middle [expr {($low + $high) / 2}]
        dict set keep [lindex [lsort -integer -index 0 [lmap key $on { list [expr {abs([lindex $key 0] - $middle)}] $key }]] 0 1] 1
    }
    # the small Metal3 patches that pdngen adds at a stack go with it
    dict for {key boxes} $stacks {
        if {[dict exists $keep $key]} continue
        lassign $key x y
        if {[dict exists $patches [list $x $y]]} { lappend boxes {*}[dict get $patches [list $x $y]] }
        foreach sbox $boxes { odb::dbSBox_destroy $sbox }
    }
    puts "$name: [dict size $keep] of [dict size $stacks] rail stacks kept"
}

check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db $::env(FLOW_RESULTS)/4_grid.odb
