source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane channels between the context memories, each with its band reaching to the middle of the
# back gaps
set context {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { lappend context [$inst getBBox] }
}
set context [lsort -integer -decreasing -index 1 [lmap box $context { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
set context_left [tcl::mathfunc::min {*}[lmap box $context { lindex $box 0 }]]
set context_right [tcl::mathfunc::max {*}[lmap box $context { lindex $box 2 }]]
set west_right [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" ? [[$inst getBBox] xMax] : [continue]}
}]]
set channels {}
for {set index 0} {$index < [llength $context]} {incr index 2} {
    set upper [lindex $context $index]
    set lower [lindex $context [expr {$index + 1}]]
    set next [lindex $context [expr {$index + 2}]]
    set high [expr {$index == 0 ? [[$block getCoreArea] yMax] : ([lindex $upper 3] + [lindex [lindex $context $index-1] 1]) / 2}]
    set low [expr {$next eq "" ? [[$block getCoreArea] yMin] : ([lindex $lower 1] + [lindex $next 3]) / 2}]
    lappend channels [list $low $high [lindex $lower 3] [lindex $upper 1]]
}

# Over a context memory no vertical track is free, so a wire between two lane channels passes in
# the bus column or east of the memories, where the pair products turn towards the trees. The
# refill broadcast and some BIST and counter bits serve loads in the east halves of the channels
# only, so their Steiner trees crossed east and filled the corners of the middle memory pair. Such
# a net from the west gets a buffer in the middle of the bus column at the height of each other
# channel that it serves there, which brings it down the bus column, as the floorplan intends, and
# along the channel from its west end. Loads count from the west ends of the lane fences, 60 um
# into the channels, to 60 um past the memories. Scan chains and the trees of the scan enable and
# the resets are left as stitched.
set lane_west [expr {$context_left + round(60.0 * $dbu)}]
set east_edge [expr {$context_right + round(60.0 * $dbu)}]
set context_middle [expr {($context_left + $context_right) / 2}]
proc channel_of {y} {
    global channels
    set index 0
    foreach channel $channels {
        if {$y >= [lindex $channel 0] && $y < [lindex $channel 1]} { return $index }
        incr index
    }
    return -1
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set entry_buffers {}
set entry_nets 0

# At 16 lanes the east region is 470 um wide and the lane channels run on 340 um past the
# memories, so the wires between the channels find room east of them, while the bus column is
# the busier cut. There the nets keep their own trees.
if {$top eq "csum"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getBTermCount] > 0 || [$net isDoNotTouch]} continue
        set driver ""
        set loads [dict create]
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} { set driver [list $x $y] }
                continue
            }
            if {$x < $lane_west || $x > $east_edge || [[$iterm getMTerm] getName] in {SCD SCE RESET_B}} continue
            dict lappend loads [channel_of $y] [list $iterm $x]
        }
        if {$driver eq "" || [lindex $driver 0] >= $lane_west} continue
        set own [channel_of [lindex $driver 1]]
        if {$own >= 0} {
            lassign [lindex $channels $own] low high open_low open_high
            if {[lindex $driver 1] < $open_low || [lindex $driver 1] > $open_high} { set own -1 }
        }
        set prefix [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
        set split 0
        dict for {channel entries} $loads {
            set xs [lmap entry $entries { lindex $entry 1 }]
            if {$channel == $own || $channel < 0 || [tcl::mathfunc::min {*}$xs] < $context_middle} continue
            set iterms [lmap entry $entries { lindex $entry 0 }]
            set name ${prefix}_lane_entry_$channel
            set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
            set entry [odb::dbNet_create $block $name]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $entry
            }
            [$buffer findITerm X] connect $entry
            [$buffer findITerm A] connect $net
            lassign [lindex $channels $channel] low high open_low open_high
            $buffer setLocation [expr {($west_right + $context_left) / 2}] [expr {($open_low + $open_high) / 2}]
            $buffer setPlacementStatus PLACED
            $buffer setDoNotTouch 1
            lappend entry_buffers $buffer
            set split 1
        }
        incr entry_nets $split
    }
}
puts "lane channel entries: [llength $entry_buffers] buffers on $entry_nets nets"

# Long nets between the scheduler channel and the west ends of the lane channels stay inside the
# library's slew limit of 2.5 ns and would get no buffer. Margins on slew and load buffer them, so
# that the slack after global routing stays close to the placed one.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# The entry buffers are held where legalization put them, because later passes would draw them
# east to their loads.
foreach buffer $entry_buffers { $buffer setPlacementStatus LOCKED }

# The unread tie cell of each identification bit goes back beside the read one, and both are
# held there from now on.
set identification {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*\.g_bit\\?\[\d+\\?\]\.)u_high$} [$inst getName] -> bit] || ![$inst isDoNotTouch]} continue
    set low [[ord::get_db_block] findInst ${bit}u_low]
    set net [[$inst findITerm L_HI] getNet]
    lassign [expr {$net ne "NULL" && [$net getITermCount] > 1 ? [list $inst $low] : [list $low $inst]}] read unread
    lassign [$read getLocation] x y
    $unread setLocation [expr {$x + [[$read getMaster] getWidth]}] $y
    lappend identification $inst $low
}

# A memory's clock gate drives the memory's clock pins alone. Where legalization has put one far
# from them, because the placer left it over a memory, it goes beside the pins again.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { set pin $iterm }
    }
    if {$pin eq ""} continue
    lassign [$pin getAvgXY] found x y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) < 100 * $dbu} continue
    set side [expr {[[$pin getInst] getOrient] eq "R0" ? -15 : 15}]
    $inst setLocation $x [expr {$y + $side * $dbu}]
    puts "clock gate [$inst getName] put beside its memory's clock pins"
    incr moved_gates
}

if {[llength $identification] || $moved_gates} {
    detailed_placement
    foreach inst $identification { $inst setPlacementStatus LOCKED }
}
improve_placement

# Repair keeps the logic and its pin order, because cones of logic that it rebuilds kept the
# equivalence check of the placed netlist from closing within an hour.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_RESULTS)/6_placed.odb
write_def $::env(FLOW_RESULTS)/6_placed.def

# netlist with the scan chains stitched, for the equivalence check
write_verilog $::env(FLOW_RESULTS)/6_placed.v
