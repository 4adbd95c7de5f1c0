source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/1_setup.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq "CoreSite"} { set site $candidate }
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# macros by role
set context {}
set parameter {}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_64x64_c2_bm_bist {
            regexp {g_pair\\?\[(\d+)} $name -> pair
            lappend context [list $pair $inst]
        }
        RM_IHPSG13_1P_512x64_c2_bm_bist {
            if {[string match *u_pending* $name]} {
                lappend parameter [list 0 $inst]
            } elseif {[string match *u_active* $name]} {
                lappend parameter [list 1 $inst]
            } elseif {[regexp {g_queue\\?\[(\d+)} $name -> index]} {
                lappend queue [list $index $inst]
            } else {
                error "memory $name has no known role"
            }
        }
    }
}
set context [lmap entry [lsort -integer -index 0 $context] { lindex $entry 1 }]
set west [lmap entry [concat [lsort -integer -index 0 $parameter] [lsort -integer -index 0 $queue]] { lindex $entry 1 }]
if {[llength $parameter] != 2 || [llength $queue] == 0 || [llength $context] == 0} {
    error "expected pending, active, queue and context memories, found [llength $parameter] [llength $queue] [llength $context]"
}

# cell area after scan insertion
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin [$db findMaster $twin]
        incr flops
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
set scan_area [expr {$cell_area + $scan_growth}]

# outline for 46 percent at 1.6 to 1
set utilization 0.46
set aspect 1.6
set core_area [expr {$scan_area / $utilization + $macro_area}]
set core_height [snap_up [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width [snap_up [expr {$core_height * $aspect}] $site_width]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "netlist cells %.0f um2, %d flops, scan growth %.0f um2, after scan %.0f um2" \
    $cell_area $flops $scan_growth $scan_area]
puts [format "macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * $scan_area / ($core_width * $core_height - $macro_area)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid, which the platform's offsets miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

set_routing_layers -signal Metal2-Metal5

# columns, in core coordinates
set west_edge 790.0
set bus_edge 900.0
set context_edge 1700.0
set north_band [expr {4 * $row_height}]
set back_gap 10.0
if {$core_width - $context_edge < 250.0} {
    puts "warning: east region only [expr {$core_width - $context_edge}] um wide"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# memories stacked from the north band down. Each R0 memory faces the channel below it,
# each MX memory the channel above it, and an MX memory meets the next R0 memory back to back.
proc stack_column {memories x top bottom back_gap} {
    global margin_x margin_y site_width
    set channels 0
    set heights 0.0
    set index 0
    foreach inst $memories {
        set heights [expr {$heights + [lindex [macro_size $inst] 1]}]
        if {$index % 2 == 0} {
            incr channels
        } elseif {$index < [llength $memories] - 1} {
            set heights [expr {$heights + $back_gap}]
        }
        incr index
    }
    set channel [expr {($top - $bottom - $heights) / $channels}]
    set y $top
    set index 0
    set openings {}
    foreach inst $memories {
        set height [lindex [macro_size $inst] 1]
        set y [expr {$y - $height}]
        set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
            -location [list [snap [expr {$margin_x + $x}] $site_width] [snap [expr {$margin_y + $y}] 0.42]]
        $inst setPlacementStatus FIRM
        if {$orient eq "R0"} {
            lappend openings [list [expr {$y - $channel}] $y]
            set y [expr {$y - $channel}]
        } elseif {$index < [llength $memories] - 1} {
            set y [expr {$y - $back_gap}]
        }
        incr index
    }
    puts [format "column at %.0f um: %d memories, %d channels of %.1f um" $x [llength $memories] $channels $channel]
    return $openings
}

set top [expr {$core_height - $north_band}]
set west_channels [stack_column $west 0.0 $top 0.0 $back_gap]
set lane_channels [stack_column $context $bus_edge $top 0.0 $back_gap]

# keep-outs: rows cut around every memory, and wider on the pin edge
set side_halo 2.0
set pin_halo 10.0
cut_rows -halo_width_x $side_halo -halo_width_y [expr {$back_gap / 2}]
foreach inst [concat $west $context] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $side_halo}]
    set x2 [expr {[$box xMax] / double($dbu) + $side_halo}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {$y1 - $pin_halo}]
        set y2 [expr {$y2 + $back_gap / 2}]
    } else {
        set y1 [expr {$y1 - $back_gap / 2}]
        set y2 [expr {$y2 + $pin_halo}]
    }
    set core [$block getCoreArea]
    set x1 [expr {max($x1, [$core xMin] / double($dbu))}]
    set y1 [expr {max($y1, [$core yMin] / double($dbu))}]
    set x2 [expr {min($x2, [$core xMax] / double($dbu))}]
    set y2 [expr {min($y2, [$core yMax] / double($dbu))}]
    create_blockage -inst [$inst getName] -region [list $x1 $y1 $x2 $y2]
}

# the bus column carries the vertical buses, so a soft blockage keeps logic out of it
# at placement and still lets repair put repeaters there
create_blockage -soft -region [list \
    [expr {$margin_x + $west_edge}] $margin_y [expr {$margin_x + $bus_edge}] [expr {$margin_y + $core_height}]]

# pins
proc place_edge_pins {ports edge layer from to} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    set at [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $die_width $at] }
            north { set location [list $at $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

lassign [lindex $west_channels 1] low high
place_edge_pins [ports sym_valid sym_ready sym_slot* sym_data*] west Metal3 \
    [expr {$margin_y + $low + 2}] [expr {$margin_y + $high - 2}]

set chip [ports chip_data*]
set half [expr {[llength $chip] / 2}]
place_edge_pins [concat [lrange $chip 0 $half-1] [ports chip_stb] [lrange $chip $half end]] east Metal3 \
    [expr {$margin_y + 5}] [expr {$margin_y + $core_height - 5}]

set bus_middle [expr {$margin_x + ($west_edge + $bus_edge) / 2}]
place_edge_pins [ports core_rst_n scan_en] north Metal4 [expr {$bus_middle - 40}] [expr {$bus_middle - 10}]
place_edge_pins [ports core_clk] north Metal4 [expr {$bus_middle - 5}] [expr {$bus_middle + 5}]
place_edge_pins [ports test_mode] north Metal4 [expr {$bus_middle + 10}] [expr {$bus_middle + 25}]

set core_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins [concat [ports ring_clk ring_rst_n ring_in* ring_out*] {scan_in[16] scan_out[16]} [ports tm_*] [ports bist_*] \
    [lrange $core_scan 0 15]] north Metal4 [expr {$margin_x + 10}] [expr {$margin_x + $west_edge - 10}]
place_edge_pins [lrange $core_scan 16 end] north Metal4 \
    [expr {$margin_x + $context_edge + 10}] [expr {$margin_x + $core_width - 10}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

report_design_area
write_db $::env(FLOW_RESULTS)/2_floorplan.odb
