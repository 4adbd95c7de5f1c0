source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/5_2_spares.odb

set block [ord::get_db_block]

# clock domain of a register, traced back through buffers and clock gates to a port
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} { return $clock_roots($net) }
    set root ""
    if {[$net getBTermCount] > 0} {
        set root [[lindex [$net getBTerms] 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_*lgcp_* $master]} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_roots($net) $root
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

# a register whose output feeds only the data pin of another register may be the first stage
# of a synchronizer, which must never be the last register before a scan output
proc may_be_first_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} { return 0 }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]}
}

# order cells down and up in vertical stripes, so that a chain starts and ends at the north edge
proc snake {cells stripes} {
    set cells [lsort -integer -index 1 $cells]
    set count [llength $cells]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $cells [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
        if {$stripe % 2 == 0} {
            lappend order {*}[lsort -integer -decreasing -index 2 $part]
        } else {
            lappend order {*}[lsort -integer -increasing -index 2 $part]
        }
    }
    lmap cell $order { lindex $cell 0 }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# the constant that held a scan output low goes once the output has its chain
proc remove_dead {net} {
    if {[$net getBTermCount] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead $input }
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
            [$flop findITerm Q] connect $net
        }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$tied ne "NULL"} { remove_dead $tied }
}

# registers by domain
set domains {core_clk 16 ring_clk 1}
foreach {clock count} $domains { set registers($clock) {} }
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists registers($clock)]} { error "register [$inst getName] on clock '$clock'" }
    lappend registers($clock) [list $inst {*}[location $inst]]
}

# balanced chains in vertical strips, numbered west to east
set chain 0
foreach {clock count} $domains {
    set cells [lsort -integer -index 1 $registers($clock)]
    set total [llength $cells]
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $cells [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set flops [snake $strip 4]
        for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
            if {![may_be_first_stage [lindex $flops $last]]} break
        }
        if {$last < 0} { error "chain $chain has no register that may end it" }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
        stitch $chain $flops
        puts "scan chain $chain on $clock: [llength $flops] registers"
        incr chain
    }
}

# Over a memory no vertical track is free, so a group of sinks on both sides of a back-to-back
# pair of memories would wire round its corners, where the wires between the channels already
# pass. Each column of memories is therefore cut into bands at the middle of its back gaps, and a
# group takes sinks of one band only.
set memory_columns {}
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    set cuts {}
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        if {[lindex $upper 1] - [lindex $lower 3] < 20 * [$block getDbUnitsPerMicron]} {
            lappend cuts [expr {([lindex $upper 1] + [lindex $lower 3]) / 2}]
        }
    }
    lappend memory_columns [list [lindex [lindex $boxes 0] 0] [lindex [lindex $boxes 0] 2] $cuts]
}
lassign $memory_columns west_column context_column
set column_split [expr {([lindex $west_column 1] + [lindex $context_column 0]) / 2}]

proc band {x y} {
    global west_column context_column column_split
    set column [expr {$x < $column_split ? "west" : "context"}]
    set cuts [lindex [expr {$column eq "west" ? $west_column : $context_column}] 2]
    set band 0
    foreach cut $cuts {
        if {$y > $cut} { incr band }
    }
    return $column$band
}

# trees by location, fanout eight at most, for the scan enable and the synchronized resets.
# Repair leaves the scan enable alone because the functional mode holds it by case analysis.
proc split_groups {sinks fanout} {
    set bands [dict create]
    foreach sink $sinks {
        dict lappend bands [band [lindex $sink 1] [lindex $sink 2]] $sink
    }
    if {[dict size $bands] > 1} {
        set groups {}
        dict for {name members} $bands {
            lappend groups {*}[split_groups $members $fanout]
        }
        return $groups
    }
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    if {$groups <= 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $index $sinks]
    set half [expr {$groups / 2}]
    set cut [expr {round([llength $sinks] * double($half) / $groups)}]
    concat [split_groups [lrange $sinks 0 $cut-1] $fanout] [split_groups [lrange $sinks $cut end] $fanout]
}

proc buffer_tree {root leaf trunk fanout} {
    set block [ord::get_db_block]
    set prefix [regsub -all {[^A-Za-z0-9]+} [$root getName] _]
    set buffer [[ord::get_db] findMaster $leaf]
    set level 0
    while 1 {
        set sinks [lmap iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} continue
            list $iterm {*}[location [$iterm getInst]]
        }]
        if {[llength $sinks] <= $fanout} break
        set index 0
        foreach group [split_groups $sinks $fanout] {
            set name "${prefix}_tree_${level}_$index"
            # the netlist's instances and nets share one name space, so the buffer takes a suffix
            set inst [odb::dbInst_create $block $buffer ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$inst findITerm X] connect $net
            [$inst findITerm A] connect $root
            set xs [lmap sink $group { lindex $sink 1 }]
            set ys [lmap sink $group { lindex $sink 2 }]
            $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            $inst setPlacementStatus PLACED
            incr index
        }
        puts "[$root getName] tree level $level: $index buffers"
        set buffer [[ord::get_db] findMaster $trunk]
        incr level
    }
}

# A constant needs no tree, so each group of a tie cell's loads gets a tie cell of its own at its
# centre. The reset pins of the registers without a reset shared one tie cell, whose tree of about
# 1,200 buffers crossed every channel and the busiest cuts between the lane channels.
proc local_ties {root fanout} {
    set block [ord::get_db_block]
    set prefix [regsub -all {[^A-Za-z0-9]+} [$root getName] _]
    set driver ""
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lappend sinks [list $iterm {*}[location [$iterm getInst]]]
    }
    set master [[$driver getInst] getMaster]
    set pin [[$driver getMTerm] getName]
    set index 0
    foreach group [split_groups $sinks $fanout] {
        set name "${prefix}_tie_$index"
        set inst [odb::dbInst_create $block $master ${name}_cell]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm $pin] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        set xs [lmap sink $group { lindex $sink 1 }]
        set ys [lmap sink $group { lindex $sink 2 }]
        $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $root
    puts "$prefix: $index tie cells"
}

buffer_tree [port_net scan_en] sg13g2_buf_4 sg13g2_buf_8 8
foreach net [$block getNets] {
    set resets 0
    set tied 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$resets <= 64} continue
    if {$tied} {
        local_ties $net 8
    } else {
        buffer_tree $net sg13g2_buf_4 sg13g2_buf_8 8
    }
}

global_connect

# every endpoint timed once the chains have their ports
file mkdir $::env(FLOW_RESULTS)/reports
set unconstrained $::env(FLOW_RESULTS)/reports/5_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $unconstrained
if {[file size $unconstrained]} { error "unconstrained endpoints, listed in $unconstrained" }

estimate_parasitics -placement
report_design_area
write_db $::env(FLOW_RESULTS)/5_place.odb
write_def $::env(FLOW_RESULTS)/5_place.def
