source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/1_setup.odb

# Synthesis buffers its broadcasts for a netlist without places, which would tie the lane channels
# together, so placement starts without them and repair buffers each net by its placed loads.
remove_buffers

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
if {[llength $parameter] != 2 || [llength $queue] == 0 || [llength $context] == 0} {
    error "expected pending, active, queue and context memories, found [llength $parameter] [llength $queue] [llength $context]"
}
set context [lmap entry [lsort -integer -index 0 $context] { lindex $entry 1 }]
set parameter [lmap entry [lsort -integer -index 0 $parameter] { lindex $entry 1 }]
set queue [lmap entry [lsort -integer -index 0 $queue] { lindex $entry 1 }]

# The parameter memories face the middle channel of the west column, which holds the scheduler,
# so that the refill reaches the queues above and below it and the lane pairs at the same height.
set above [expr {2 * (([llength $queue] + 1) / 4)}]
set west [concat [lrange $queue 0 $above-1] $parameter [lrange $queue $above end]]
set scheduler_channel [expr {$above / 2}]

# cell area after scan insertion, by part
proc cell_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set patterns [list "^${top_prefix}u_(trees|accum|output)\\." east]
for {set pair 0} {$pair < [llength $context]} {incr pair} {
    lappend patterns "^${top_prefix}g_pair\\\\?\\\[$pair\\\\?\\\]\\." "channel[expr {$pair / 2}]"
}
set owner [owners $patterns]
set scan_area 0.0
set macro_area 0.0
set flops 0
set part_area [dict create]
foreach part [lsort -unique [dict values $owner]] {
    dict set part_area $part 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set area [cell_area $master]
    set scan_area [expr {$scan_area + $area}]
    if {[scan_twin [$master getName]] ne ""} { incr flops }
    if {[dict exists $owner $inst]} {
        set part [dict get $owner $inst]
        dict set part_area $part [expr {[dict get $part_area $part] + $area}]
    }
}

# The outline is frozen at the figures that 46 percent at 1.6 to 1 gave for the netlist at RTL
# freeze, so a later netlist changes only the utilization.
if {$top eq "csum"} {
    set core_width 2304.48
    set core_height 1440.18
} else {
    set core_width 2518.08
    set core_height 1572.48
}
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "cells after scan %.0f um2 with %d flops, macros %.0f um2" $scan_area $flops $macro_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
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

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# columns, in core coordinates
set side_halo 2.0
set pin_halo 10.0
set back_gap 10.0
set macro_width [lindex [macro_size [lindex $west 0]] 0]

# A strip west of the memories takes the wires between the west channels that run at their west
# ends, mostly queue read words, queue write data from the input at the west pins and register
# access. Global routing counted about 231 of them at the busiest cut, and Metal2 and Metal4 give
# 2.3 tracks per um there after the router's adjustments (17 tracks a gcell of 7.2 um).
set west_strip 100.0
set west_edge [snap_up [expr {$west_strip + $macro_width + $side_halo}] $site_width]

# Over the memories only Metal5 is free, and it runs across, so every vertical bus between the
# west channels and the lane channels passes in the bus column. The busiest cut lies between the top
# lane channel and the one below it, where it passes the write broadcast (78 bits), the candidates
# and slot states of two lane pairs (82), the BIST bus (137), the BIST read words of the top lane
# channel and of the queue channel and the BIST output (192), the counters (27), queue read words
# and register access (about 80) and scan (20). Global routing counted about 525 wires across
# that cut, and the column is sized for 560.
# At 16 lanes the busiest cut lies between the two upper lane channels and the scheduler channel,
# and passes the candidates and slot states of four lane pairs and the BIST read words of two lane
# channels. The first placement at 16 lanes came about 30 tracks short there, so the column is
# sized for 660.
set bus_bits [expr {$top eq "csum" ? 560 : 660}]
set bus_width [snap_up [expr {$bus_bits / 2.3}] $site_width]
set bus_edge [expr {$west_edge + $bus_width}]

# memories stacked from the core's top edge down, with channel heights in proportion to their weights.
# Each R0 memory faces the channel below it, each MX memory the channel above it, and an MX memory
# meets the next R0 memory back to back.
proc stack_column {memories x top bottom back_gap weights} {
    global margin_x margin_y site_width row_height
    set heights 0.0
    set index 0
    foreach inst $memories {
        set heights [expr {$heights + [lindex [macro_size $inst] 1]}]
        if {$index % 2 == 1 && $index < [llength $memories] - 1} {
            set heights [expr {$heights + $back_gap}]
        }
        incr index
    }
    # each memory snaps down to a row, which can cost a row each
    set total [tcl::mathfunc::double [::tcl::mathop::+ {*}$weights]]
    set free [expr {$top - $bottom - $heights - [llength $memories] * $row_height}]
    set y $top
    set index 0
    set openings {}
    foreach inst $memories {
        set height [lindex [macro_size $inst] 1]
        set y [expr {$y - $height}]
        set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
        # a mirrored memory at the end meets the bottom edge, and the channel above it takes the rest
        if {$orient eq "MX" && $index == [llength $memories] - 1} { set y $bottom }
        set location [list [snap [expr {$margin_x + $x}] $site_width] \
            [expr {floor(($margin_y + $y) / $row_height + 1e-9) * $row_height}]]
        place_macro -macro_name [$inst getName] -orientation $orient -exact -location $location
        $inst setPlacementStatus FIRM
        set y [expr {[lindex $location 1] - $margin_y}]
        if {$orient eq "R0"} {
            set channel [expr {$free * [lindex $weights [llength $openings]] / $total}]
            lappend openings [list [expr {$y - $channel}] $y]
            set y [expr {$y - $channel}]
        } elseif {$index < [llength $memories] - 1} {
            set y [expr {$y - $back_gap}]
        }
        incr index
    }
    puts [format "column at %.0f um: %d memories, channels of %s um" $x [llength $memories] \
        [join [lmap opening $openings { format %.1f [expr {[lindex $opening 1] - [lindex $opening 0]}] }] {, }]]
    return $openings
}

# Channel heights follow the wires through their east ends, 3 tracks per um on Metal3 and Metal5.
# The scheduler channel passes the write broadcast, the grant, the BIST bus and read word, the
# counters, the queue read words and register access, about 620 bits, the queue channel above it
# its read words, the BIST bus and read word, register access and the north ports, about 530, and
# the bottom channel, which faces one memory, about 270.
set west_weights [lrepeat [expr {([llength $west] + 1) / 2}] 530]
lset west_weights $scheduler_channel 620
if {[llength $west] % 2} { lset west_weights end 270 }
set west_channels [stack_column $west $west_strip $core_height 0.0 $back_gap $west_weights]
set lane_channels [stack_column $context [expr {$bus_edge + $side_halo}] $core_height 0.0 $back_gap \
    [lrepeat [expr {([llength $context] + 1) / 2}] 1.0]]

# Each lane channel holds its two lane pairs in a fence that runs on past the east end of the
# context memories, so far that the pairs are as dense as the logic of the east region, which has a
# fence of its own. The west end of each lane channel stays open for the logic between the lane
# pairs and the scheduler (grant, slot state and BIST read multiplexers) and for the buses that
# enter the channel there.
set mouth 60.0
set context_right [expr {$bus_edge + 2 * $side_halo + $macro_width}]
set lane_area 0.0
for {set channel 0} {$channel < [llength $lane_channels]} {incr channel} {
    set lane_area [expr {$lane_area + [dict get $part_area channel$channel]}]
}
set context_macros 0.0
foreach inst $context {
    lassign [macro_size $inst] width height
    set context_macros [expr {$context_macros + ($width + 2 * $side_halo) * ($height + $pin_halo + $back_gap / 2)}]
}
set density [expr {($lane_area + [dict get $part_area east]) / \
    (($core_width - $bus_edge - $mouth) * $core_height - $context_macros)}]
set bands {}
set extension 0.0
set last [expr {[llength $lane_channels] - 1}]
for {set channel 0} {$channel <= $last} {incr channel} {
    lassign [lindex $lane_channels $channel] low high
    set band_low 0.0
    set band_high $core_height
    if {$channel < $last} {
        set band_low [expr {$low - [lindex [macro_size [lindex $context [expr {2 * $channel + 1}]]] 1] - $back_gap / 2}]
    }
    if {$channel > 0} {
        set band_high [expr {$high + [lindex [macro_size [lindex $context [expr {2 * $channel}]]] 1] + $back_gap / 2}]
    }
    lappend bands [list $band_low $band_high]
    set inside [expr {($high - $low - 2 * $pin_halo) * ($context_right - $bus_edge - $mouth)}]
    set need [expr {[dict get $part_area channel$channel] / $density}]
    set extension [expr {max($extension, ($need - $inside) / ($band_high - $band_low))}]
}

# The east region starts where the netlist at RTL freeze put it, as the outline does, because the
# scan ports of the eastern chains are spaced over it and a later netlist must leave the pins alone.
set needed_edge [snap_up [expr {$context_right + $extension}] $site_width]
set context_edge [snap [dict get {csum 1974.24 csum16 2180.16} $top] $site_width]
puts [format "columns: west to %.1f, bus to %.1f, context to %.2f (%.2f for this netlist), east to %.1f um;\
    lane pairs and east logic at %.0f%%" $west_edge $bus_edge $context_edge $needed_edge $core_width [expr {100 * $density}]]

proc microns_to_dbu {args} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value $args { expr {round($value * $dbu)} }
}

proc fence {name boxes} {
    global margin_x margin_y
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region {*}[microns_to_dbu [expr {$margin_x + $x1}] [expr {$margin_y + $y1}] \
            [expr {$margin_x + $x2}] [expr {$margin_y + $y2}]]
    }
}

for {set channel 0} {$channel <= $last} {incr channel} {
    lassign [lindex $lane_channels $channel] low high
    lassign [lindex $bands $channel] band_low band_high
    fence lane_channel_$channel [list [list [expr {$bus_edge + $mouth}] $low $context_right $high] \
        [list $context_right $band_low $context_edge $band_high]]
}
fence east [list [list $context_edge 0.0 $core_width $core_height]]

# keep-outs: rows cut around every memory, and wider on the pin edge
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

# The west strip is sized for the wires between the west channels alone. Spread evenly, the input
# and register logic filled it and its wires took the tracks, so beside each memory the strip gets
# a soft blockage as well. Beside the channels it stays open for the symbol input at the west pins.
foreach inst $west {
    set box [$inst getBBox]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y2 [expr {min($y2 + $back_gap / 2, $margin_y + $core_height)}]
    } else {
        set y1 [expr {max($y1 - $back_gap / 2, $margin_y)}]
    }
    create_blockage -soft -region [list $margin_x $y1 [expr {[$box xMin] / double($dbu) - $side_halo}] $y2]
}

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

lassign [lindex $west_channels $scheduler_channel] low high
place_edge_pins [ports sym_valid sym_ready sym_slot* sym_data*] west Metal3 \
    [expr {$margin_y + $low + 2}] [expr {$margin_y + $high - 2}]

set chip [ports chip_data*]
set half [expr {[llength $chip] / 2}]
place_edge_pins [concat [lrange $chip 0 $half-1] [ports chip_stb] [lrange $chip $half end]] east Metal3 \
    [expr {$margin_y + 5}] [expr {$margin_y + $core_height - 5}]

# north ports over the bus column, whose wires run down between the memories, and the scan ports
# of the eastern chains over the east region
set core_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins [concat [ports ring_clk ring_rst_n ring_in* ring_out*] {scan_in[16] scan_out[16]} [ports tm_*] [ports bist_*] \
    [ports core_rst_n scan_en core_clk test_mode] [lrange $core_scan 0 15]] north Metal4 \
    [expr {$margin_x + $west_edge + 5}] [expr {$margin_x + $bus_edge - 5}]
place_edge_pins [lrange $core_scan 16 end] north Metal4 \
    [expr {$margin_x + $context_edge + 10}] [expr {$margin_x + $core_width - 10}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

report_design_area
write_db $::env(FLOW_RESULTS)/2_floorplan.odb
