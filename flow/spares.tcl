source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/5_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# cluster contents, master and count
set control_set {
    sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 2
    sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
    sg13g2_nand3_1 1 sg13g2_a22oi_1 1 sg13g2_a221oi_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 2
}
set logic_set {
    sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1
}

# registers of the control logic and of the context write data, which draw the control clusters
set control_pattern "^${top_prefix}(u_regs|u_ring|u_sched|u_timing|u_input)\\.|carrier|u_pair\\.(mem_din|mem_addr|rmw_index|copy_select|entry_|state|due|sweep_addr)"
set control_registers 64
set logic_cells 300

# keep-outs: memories, their halos, the soft blockages of the bus column and the west strip
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend keepouts [$inst getBBox] }
}
# At 16 lanes legalization pushed a cell of a cluster 20 um from the bus column into it, so the
# derivative keeps its clusters half a cluster row further off.
set clearance [expr {round(($top eq "csum" ? 20.0 : 35.0) * $dbu)}]

proc clear {x y} {
    global keepouts clearance core
    if {$x - $clearance < [$core xMin] || $x + $clearance > [$core xMax]
        || $y - $clearance < [$core yMin] || $y + $clearance > [$core yMax]} { return 0 }
    foreach box $keepouts {
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
            && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} { return 0 }
    }
    return 1
}

# regular grid of tiles over the core, cells and control registers counted by tile
set columns 12
set rows 8
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]
set cells [dict create]
set controls [dict create]
set bins [dict create]
set bin [expr {round(20.0 * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set tile [list [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}] \
        [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]]
    dict lappend cells $tile [list $x $y]
    dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isSequential] && [regexp $control_pattern [$inst getName]]} {
        dict lappend controls $tile [list $x $y]
    }
}

# A tile with enough control registers gets a control cluster at their centre, any other tile with
# logic a small one at the centre of its cells. A centre in a keep-out, or where the cells are
# packed more densely than round half of the tile's cells, moves to the nearest place that is clear
# of both, because the overflow of global routing gathers where placement is densest.
proc centre {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc local_density {x y} {
    global bins bin
    set area 0
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {[dict exists $bins $key]} { set area [expr {$area + [dict get $bins $key]}] }
        }
    }
    expr {double($area) / (9.0 * $bin * $bin)}
}

set clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list $column $row]
        if {![dict exists $cells $tile]} continue
        if {[dict exists $controls $tile] && [llength [dict get $controls $tile]] >= $control_registers} {
            set kind control
            set points [dict get $controls $tile]
        } elseif {[llength [dict get $cells $tile]] >= $logic_cells} {
            set kind logic
            set points [dict get $cells $tile]
        } else {
            continue
        }
        lassign [centre $points] cx cy
        set densities [lsort -real [lmap point $points { local_density {*}$point }]]
        set density_limit [lindex $densities [expr {[llength $densities] / 2}]]
        set best ""
        foreach point $points {
            lassign $point x y
            if {![clear $x $y] || [local_density $x $y] > $density_limit} continue
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
        if {$best eq ""} {
            puts "tile $column $row: no clear place for a $kind cluster"
            continue
        }
        lappend clusters [list [format "c%02d%02d" $column $row] $kind [lindex $best 1] [lindex $best 2]]
    }
}

# cells of a cluster in rows of about 30 um round its place, ties last; detailed placement legalizes them
set row_width [expr {round(30.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spares {}
set ties {}

proc tie {cluster kind} {
    global block low_master high_master tie_state cluster_ties
    if {![info exists tie_state($kind)] || [lindex $tie_state($kind) 1] >= 8} {
        set master [expr {$kind eq "low" ? $low_master : $high_master}]
        set index [llength [lsearch -all -glob [lmap inst $cluster_ties { $inst getName }] *tie${kind}*]]
        # the netlist's instances and nets share one name space
        set inst [odb::dbInst_create $block $master spare_${cluster}_tie${kind}_$index]
        set net [odb::dbNet_create $block spare_${cluster}_${kind}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        set tie_state($kind) [list $net 0]
        lappend cluster_ties $inst
    }
    lassign $tie_state($kind) net count
    set tie_state($kind) [list $net [expr {$count + 1}]]
    return $net
}

# Tie cells drive eight inputs at most, the library's fanout limit.
foreach cluster $clusters {
    lassign $cluster name kind x y
    array unset tie_state
    set cluster_ties {}
    set members {}
    foreach {master_name count} [set ${kind}_set] {
        set master [$db findMaster $master_name]
        regsub {^sg13g2_(.*?)(_\d+)?$} $master_name {\1} short
        if {[$master isSequential]} { set short flop }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_${short}_$index]
            if {[$master isSequential]} {
                # a sink of the free core clock and a scan flop like any other, holding 0 until used
                [$inst findITerm CLK] connect $core_clock
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm D] connect [tie $name low]
                [$inst findITerm RESET_B] connect [tie $name high]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [tie $name low] }
                }
                $inst setDoNotTouch 1
            }
            lappend members $inst
        }
    }
    foreach inst $cluster_ties {
        $inst setDoNotTouch 1
        lappend members $inst
    }
    lappend ties {*}$cluster_ties
    foreach inst $members {
        lappend spares [list $inst $name]
    }

    set width [expr {[tcl::mathop::+ {*}[lmap inst $members { [$inst getMaster] getWidth }]]}]
    set lines [expr {int(ceil(double($width) / $row_width))}]
    set left [expr {round($x - $row_width / 2)}]
    set at $left
    set line 0
    set bottom [expr {round($y - $lines * $row_height / 2)}]
    foreach inst $members {
        if {$at - $left + [[$inst getMaster] getWidth] > $row_width} {
            set at $left
            incr line
        }
        $inst setLocation $at [expr {$bottom + $line * $row_height}]
        $inst setPlacementStatus PLACED
        set at [expr {$at + [[$inst getMaster] getWidth]}]
    }
}

# Each bit of a tie-driven identification word has a tie-high and a tie-low cell, one of them read.
# Both are held, the unread one beside the other, so that a metal-only change can move the readers.
set identification 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*\.g_bit\\?\[\d+\\?\]\.)u_high$} [$inst getName] -> bit]} continue
    set low [$block findInst ${bit}u_low]
    if {$low eq "NULL"} { error "identification bit $bit has no tie-low cell" }
    set pair {}
    foreach tie [list $inst $low] {
        set net "NULL"
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        set loads [expr {$net eq "NULL" ? 0 : [$net getITermCount] - 1}]
        lappend pair [list $loads $tie $net]
    }
    lassign [lsort -integer -decreasing -index 0 $pair] read unread
    if {[lindex $read 0] < 1 || [lindex $unread 0] > 0} { error "identification bit $bit: not exactly one tie read" }
    lassign [[lindex $read 1] getLocation] x y
    [lindex $unread 1] setLocation [expr {$x + [[[lindex $read 1] getMaster] getWidth]}] $y
    [lindex $unread 1] setPlacementStatus PLACED
    foreach entry [list $read $unread] {
        [lindex $entry 1] setDoNotTouch 1
        if {[lindex $entry 2] ne "NULL"} { [lindex $entry 2] setDoNotTouch 1 }
    }
    incr identification
}
if {$identification} { puts "identification ties: $identification pairs held" }
global_connect

# counts and utilization at insertion; the report of every spare is written from the final layout
set area 0.0
foreach entry $spares {
    set master [[lindex $entry 0] getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set kinds [lmap cluster $clusters { lindex $cluster 1 }]
puts "clusters [llength $clusters]: control [llength [lsearch -all $kinds control]], logic [llength [lsearch -all $kinds logic]]"
puts [format "spares %d cells (%d ties), %.0f um2, utilization %.2f%% without them and %.2f%% with them" \
    [llength $spares] [llength $ties] $area [expr {100 * ($cell_area - $area) / $free}] [expr {100 * $cell_area / $free}]]

write_db $::env(FLOW_RESULTS)/5_2_spares.odb
