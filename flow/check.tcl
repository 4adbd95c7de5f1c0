read_db $::env(FLOW_CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc judge {name condition {detail ""}} {
    global passed failed
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $name"
        incr passed
    } else {
        puts "fail: $name $detail"
        incr failed
    }
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set placed [expr {[llength $cells] && [[lindex $cells 0] isPlaced]}]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macros: R0 or MX, fixed, inside the core, apart
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX} || ![$inst isFixed]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong [$inst getName]
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [$other getBBox]]} { lappend wrong [$inst getName] }
    }
}
set lanes [expr {2 * [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] *64x64*]]}]
set expected [expr {$lanes / 2 + 2 + (96 * $lanes + 511) / 512}]
judge "[llength $macros] memories for $lanes lanes, R0 or MX, fixed, inside the core and apart" \
    {[llength $macros] == $expected && ![llength $wrong]} $wrong

# keep-outs around every memory, wider on its pin edge
set pin_halo 10.0
set missing {}
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        set keep [$blockage getBBox]
        set below [microns [expr {[$box yMin] - [$keep yMin]}]]
        set above [microns [expr {[$keep yMax] - [$box yMax]}]]
        set pins [expr {[$inst getOrient] eq "R0" ? $below : $above}]
        set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
        if {$pins >= $pin_halo - 0.01 || $edge == [$core yMin] || $edge == [$core yMax]} { set covered 1 }
    }
    if {!$covered} { lappend missing [$inst getName] }
}
judge "keep-outs of $pin_halo um on the memories' pin edges" {![llength $missing]} $missing

# ports by edge, core_clk over the bus column
set west_right 0
set context_left [$die xMax]
set context_right 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match *512x64* [[$inst getMaster] getName]]} {
        set west_right [expr {max($west_right, [$box xMax])}]
    } else {
        set context_left [expr {min($context_left, [$box xMin])}]
        set context_right [expr {max($context_right, [$box xMax])}]
    }
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced $name
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    if {[string match sym_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match chip_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax]}]
    } else {
        set ok [expr {[$box yMax] == [$die yMax]}]
    }
    if {$name eq "core_clk"} {
        set ok [expr {$ok && [$box xMin] > $west_right && [$box xMax] < $context_left}]
    }
    if {[[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel] > 5} { set ok 0 }
    if {!$ok} { lappend misplaced $name }
}
judge "$ports ports on their edges, on Metal5 or below" {![llength $misplaced]} [lrange $misplaced 0 9]

# signals on Metal1 to Metal5
set tech [[ord::get_db] getTech]
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
judge "signal routing from [[$tech findRoutingLayer $low] getName] to [[$tech findRoutingLayer $high] getName]" \
    {$low >= 1 && $high == [[$tech findLayer Metal5] getRoutingLevel]}

# frozen outline of each top, core and die in um
set outlines {
    csum {{10.08 11.34 2314.56 1451.52} {0 0 2324.64 1462.86}}
    csum16 {{10.08 11.34 2528.16 1583.82} {0 0 2538.24 1595.16}}
}
lassign [dict get $outlines [$block getName]] frozen_core frozen_die
set frozen_core [lmap value $frozen_core { expr {round($value * $dbu)} }]
set frozen_die [lmap value $frozen_die { expr {round($value * $dbu)} }]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
judge [format "outline %.2f x %.2f um core (%.3f:1), %.2f x %.2f um die (%.0f um2), as frozen" \
    [microns [$core dx]] [microns [$core dy]] [expr {double([$core dx]) / [$core dy]}] \
    [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}]] \
    {$core_box eq $frozen_core && $die_box eq $frozen_die} "core $core_box, die $die_box"

# starting utilization, on the floorplan with scan flops
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100 * $cell_area / $free}]
if {!$placed} {
    judge [format "starting utilization %.1f%% within 45%% to 47%%" $utilization] \
        {$utilization >= 45.0 && $utilization <= 47.0}
    puts "$passed passed, $failed failed"
    if {$failed} { exit 1 }
    exit 0
}
puts [format "utilization %.1f%% after placement" $utilization]

# density by column, for the record
set edges [list [$core xMin] $west_right $context_left $context_right [$core xMax]]
set densities {}
foreach column {west bus context east} left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set room [expr {[microns [expr {$right - $left}]] * [microns [$core dy]]}]
    foreach inst $macros {
        lassign [location $inst] x y
        if {$x > $left && $x < $right} {
            set room [expr {$room - [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        }
    }
    set used 0.0
    foreach inst $cells {
        lassign [location $inst] x y
        if {$x > $left && $x < $right} {
            set used [expr {$used + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        }
    }
    lappend densities [format "%s %.1f%%" $column [expr {100 * $used / $room}]]
}
puts "density by column: [join $densities {, }]"

set topmetal2 0
set supply_pins {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr topmetal2 }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] { lappend supply_pins [[$shape getTechLayer] getName] }
            }
        }
    }
}
judge "supply grid pins on TopMetal1 and nothing on TopMetal2" \
    {$topmetal2 == 0 && [llength $supply_pins] && [lsort -unique $supply_pins] eq "TopMetal1"} \
    "$topmetal2 shapes on TopMetal2, pins on [lsort -unique $supply_pins]"

set open {}
foreach inst [concat $macros $cells] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
judge "every supply pin on VDD or VSS" {![llength $open]} [lrange $open 0 9]

# placed cells clear of the keep-outs, and few in the bus column and the west strip
set blocked {}
set bus_box ""
set strip_boxes {}
set keepouts {}
foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$blockage getInstance] eq "NULL"} {
        if {[$keep dy] == [$core dy]} {
            set bus_box $keep
        } elseif {[$keep xMin] == [$core xMin]} {
            lappend strip_boxes $keep
        }
        continue
    }
    lappend keepouts $keep
    foreach inst $cells {
        lassign [location $inst] x y
        if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
            lappend blocked [$inst getName]
        }
    }
}
judge "no cell in a keep-out" {![llength $blocked]} [lrange $blocked 0 9]

# spares wholly outside the west strip, the bus column, the memories and their keep-outs
set spares 0
set astray {}
set avoided [concat $strip_boxes $keepouts [lmap inst $macros { $inst getBBox }]]
if {$bus_box ne ""} { lappend avoided $bus_box }
foreach inst $cells {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    foreach box $avoided {
        if {[overlap [$inst getBBox] $box]} {
            lappend astray [$inst getName]
            break
        }
    }
}
judge "$spares spares clear of the west strip, the bus column, the memories and their keep-outs" \
    {$spares > 0 && ![llength $astray]} "[llength $astray] astray: [lrange $astray 0 9]"

# identification tie cells, both cells of each of the 32 bits held and side by side
set tie_pairs 32
set pairs 0
set apart {}
foreach inst $cells {
    if {![regexp {^(.*\.g_bit\\?\[\d+\\?\]\.)u_high$} [$inst getName] -> bit]} continue
    set low [$block findInst ${bit}u_low]
    if {$low eq "NULL" || ![$inst isDoNotTouch] || ![$low isDoNotTouch]} {
        lappend apart $bit
        continue
    }
    lassign [location $inst] x1 y1
    lassign [location $low] x2 y2
    if {[microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]] > 20.0} { lappend apart $bit }
    incr pairs
}
judge "$pairs identification bits with both tie cells held within 20 um, of $tie_pairs" \
    {$pairs == $tie_pairs && ![llength $apart]} "[llength $apart] apart or unheld: [lrange $apart 0 5]"

proc density {boxes cells} {
    set used 0.0
    set room 0.0
    foreach box $boxes {
        set room [expr {$room + [microns [$box dx]] * [microns [$box dy]]}]
        foreach inst $cells {
            lassign [location $inst] x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set master [$inst getMaster]
                set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            }
        }
    }
    expr {$room > 0 ? 100 * $used / $room : 0.0}
}

set repeater_limit 10.0
set bus_density [expr {$bus_box eq "" ? 0.0 : [density [list $bus_box] $cells]}]
judge [format "bus column held to repeaters (%.1f%% of it, limit %.0f%%)" $bus_density $repeater_limit] \
    {$bus_box ne "" && $bus_density <= $repeater_limit}
set strip_density [density $strip_boxes $cells]
set west_memories [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] *512x64*]]
judge [format "west strip held to repeaters beside %d memories (%.1f%% of it, limit %.0f%%)" \
    [llength $strip_boxes] $strip_density $repeater_limit] \
    {[llength $strip_boxes] == $west_memories && $strip_density <= $repeater_limit}

proc repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# driver of a net through buffers and pairs of inverters, as port name or instance
proc source_of {net} {
    set inverted 0
    while {[$net getBTermCount] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {![repeater $driver]} { return [$driver getName] }
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    if {$inverted} { return "" }
    [lindex [$net getBTerms] 0] getName
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[$net getBTermCount] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set pin [expr {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# scan enable on every scan flop and clock gate
set off {}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {![string match sg13g2_slgcp_* $master]} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_of $net] ne "scan_en"} { lappend off [$inst getName] }
}
set plain [lmap inst $cells {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} continue
    $inst getName
}]
judge "[llength $scan_flops] scan flops and every clock gate on scan_en, no plain flop" \
    {![llength $off] && ![llength $plain]} "[lrange $off 0 4] [lrange $plain 0 4]"

# chains: scan_in to scan_out through scan data pins, buffers, delay cells and inverters
proc next_stages {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[repeater $inst] && [output_net $inst] ne "NULL"} {
            lappend found {*}[next_stages [output_net $inst]]
        }
    }
    return $found
}

# a flop whose output feeds only the data pin of another flop may be a synchronizer's first stage
proc first_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
    }
    expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

set chained 0
set lengths {}
set broken {}
for {set chain 0} {$chain < 17} {incr chain} {
    set clock [expr {$chain < 16 ? "core_clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        if {$net eq "NULL"} { lappend broken "$chain open"; break }
        set stages [next_stages $net]
        if {[llength $stages] != 1} { lappend broken "$chain forks or ends after $length"; break }
        set stage [lindex $stages 0]
        if {$stage eq "scan_out\[$chain\]"} break
        if {[catch {$stage getName}]} { lappend broken "$chain reaches $stage"; break }
        if {[clock_of $stage] ne $clock} { lappend broken "$chain leaves $clock at [$stage getName]" }
        set last $stage
        incr length
        set net [[$stage findITerm Q] getNet]
    }
    if {$last ne "" && [first_stage $last]} { lappend broken "$chain ends on [$last getName]" }
    lappend lengths $length
    incr chained $length
}
set core_lengths [lrange $lengths 0 15]
# an ECO stitches its new flops into existing chains, each lengthening one chain by one
set spread [expr {1 + ([info exists ::env(FLOW_CHECK_ADDED_FLOPS)] ? $::env(FLOW_CHECK_ADDED_FLOPS) : 0)}]
judge "17 chains, [lindex $lengths 16] on ring_clk and [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] on core_clk" \
    {![llength $broken] && $chained == [llength $scan_flops]
     && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= $spread} \
    "[lrange $broken 0 5], $chained of [llength $scan_flops] flops chained"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
