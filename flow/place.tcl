source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/4_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# lane pairs and the east logic into their fences
set patterns {}
foreach region [$block getRegions] {
    if {[regexp {^lane_channel_(\d+)$} [$region getName] -> channel]} {
        foreach pair [list [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
            lappend patterns "^${top_prefix}g_pair\\\\?\\\[$pair\\\\?\\\]\\." $region
        }
    } elseif {[$region getName] eq "east"} {
        lappend patterns "^${top_prefix}u_(trees|accum|output)\\." $region
    }
}
set owner [owners $patterns]

# Synthesis shares gates between lane pairs, such as inverted or decoded broadcasts, whose outputs
# would then run from one lane channel to the others. Each channel gets its own copy of such a
# gate, on the same inputs, and the copies' drivers are split in turn where they serve only lanes.
set lanes [lsearch -all -inline -regexp [lmap region [$block getRegions] { $region getName }] {^lane_channel_}]
set work {}
foreach inst [$block getInsts] {
    if {![dict exists $owner $inst]} { lappend work $inst }
}
set copies 0
while {[llength $work]} {
    set next {}
    foreach inst $work {
        set master [$inst getMaster]
        if {[dict exists $owner $inst] || [$master isSequential] || [$master getType] eq "BLOCK"} continue
        set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $outputs] != 1} continue
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL" || [$net getBTermCount] > 0} continue
        set loads [dict create]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set sink [$load getInst]
            if {![dict exists $owner $sink] || [[dict get $owner $sink] getName] ni $lanes} {
                set loads {}
                break
            }
            dict lappend loads [dict get $owner $sink] $load
        }
        if {![dict size $loads]} continue
        set regions [dict keys $loads]
        dict set owner $inst [lindex $regions 0]
        foreach region [lrange $regions 1 end] {
            set name "[$inst getName]_[$region getName]"
            set copy [odb::dbInst_create $block $master ${name}_copy]
            set copy_net [odb::dbNet_create $block $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $copy_net
            foreach load [dict get $loads $region] {
                $load disconnect
                $load connect $copy_net
            }
            dict set owner $copy $region
            incr copies
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal]} { lappend next [$source getInst] }
            }
        }
    }
    set work [lsort -unique $next]
}
puts "gates copied into lane channels: $copies"

dict for {inst region} $owner {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} { set group [odb::dbGroup_create $region [$region getName]] }
    $group addInst $inst
}

# Each capture register of a west memory's read word stays in a band in front of its pin edge, as the
# read budget asks. Left free, the BIST read multiplexer drew those of the bottom queue up into the
# channel below the top one, and their words crowded its mouth at the bus column.
set dbu [$block getDbUnitsPerMicron]
set pin_halo [expr {round(10.0 * $dbu)}]
set depth [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend captures [$load getInst]
            }
        }
    }
    if {![llength $captures]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band [list [$box xMin] [expr {[$box yMin] - $pin_halo - $depth}] [$box xMax] [expr {[$box yMin] - $pin_halo}]]
    } else {
        set band [list [$box xMin] [expr {[$box yMax] + $pin_halo}] [$box xMax] [expr {[$box yMax] + $pin_halo + $depth}]]
    }
    set name "capture_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region $name]
    foreach capture [lsort -unique $captures] { $group addInst $capture }
}

foreach region [$block getRegions] {
    puts "[$region getName]: [llength [[lindex [$region getGroups] 0] getInsts]] cells"
}

# the placer weights nets by timing but leaves the netlist alone, because its repair strings
# buffers along the scan enable and the resets, which get their own trees once the chains are stitched.
# Cells are spread evenly over the free rows to leave room for wires everywhere.
global_placement -timing_driven -keep_resize_below_overflow 0 -density uniform

# The fences go once the cells are placed, because the legalizer would keep every new buffer
# out of a fence it does not belong to, far from the cells it serves.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

write_db $::env(FLOW_RESULTS)/5_1_global.odb
