source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/6_placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

# capacity held back for the detailed router, most on Metal2 and Metal3 where the cell pins are reached
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -keep_to_tracks -congestion_report_file $reports/7_congestion.rpt
write_global_route_segments $::env(FLOW_RESULTS)/7_segments.txt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout}
report_wns -max
report_tns -max

# overflow by gcell, from the congestion report, whose gcells at the die's edges are narrower
set entries {}
set gcell 0.0
set report [open $reports/7_congestion.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> direction]} continue
    if {[regexp {congestion:(\d+)} $line -> tracks]} continue
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend entries $direction $tracks [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        set gcell [expr {max($gcell, $x2 - $x1, $y2 - $y1)}]
    }
}
close $report
if {$gcell == 0.0} { set gcell 1.0 }
set overflow [dict create]
set horizontal 0
set vertical 0
foreach {direction tracks x y} $entries {
    dict incr overflow [list [expr {int($x / $gcell)}] [expr {int($y / $gcell)}]] $tracks
    if {$direction eq "Horizontal"} { incr horizontal $tracks } else { incr vertical $tracks }
}

# overflow by column of the floorplan
set die [$block getDieArea]
set core [$block getCoreArea]
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} { lappend soft [$blockage getBBox] }
}
set context_left [$die xMax]
set context_right 0
set west_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[string match *512x64* [[$inst getMaster] getName]]} {
        set west_right [expr {max($west_right, [$box xMax])}]
    } else {
        set context_left [expr {min($context_left, [$box xMin])}]
        set context_right [expr {max($context_right, [$box xMax])}]
    }
}
set columns [dict create west 0 bus 0 context 0 east 0]
set tiles [dict create]
foreach {direction tracks x y} $entries {
    set x [expr {$x * $dbu}]
    if {$x < $west_right} {
        dict incr columns west $tracks
    } elseif {$x < $context_left} {
        dict incr columns bus $tracks
    } elseif {$x < $context_right} {
        dict incr columns context $tracks
    } else {
        dict incr columns east $tracks
    }
    dict incr tiles [list [expr {int($x / $dbu / 100)}] [expr {int($y / 100)}]] $tracks
}
set worst 0
set worst_tile {}
dict for {tile tracks} $tiles {
    if {$tracks > $worst} {
        set worst $tracks
        set worst_tile $tile
    }
}
set summary [open $reports/7_route_estimate.txt w]
puts $summary "overflow $horizontal horizontal, $vertical vertical, [expr {$horizontal + $vertical}] tracks"
puts $summary "overflow by column: [join [lmap {name tracks} $columns { list $name $tracks }] {, }]"
if {$worst} {
    puts $summary "worst 100 um tile at [lmap value $worst_tile { expr {$value * 100} }] um: $worst tracks"
}
close $summary
puts [string trim [read [set channel [open $reports/7_route_estimate.txt]]]]
close $channel

# congestion map: overflow by gcell over the memories, the soft keep-outs and the core, 2 um a pixel
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set scale 2.0
set width [expr {int(ceil([$die dx] / $dbu / $scale))}]
set height [expr {int(ceil([$die dy] / $dbu / $scale))}]
set shapes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend shapes [$inst getBBox] {110 110 110} }
}
foreach box $soft { lappend shapes $box {30 40 90} }
set ramp {1 {230 200 40} 3 {245 130 30} 6 {225 40 30} 11 {255 0 255}}
set rows ""
for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
    set y [expr {($row + 0.5) * $scale * $dbu}]
    set line [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
        set x [expr {($column + 0.5) * $scale * $dbu}]
        set color {0 0 0}
        if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
            set color {20 20 20}
            foreach {box fill} $shapes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    set color $fill
                    break
                }
            }
        }
        set key [list [expr {int($x / $dbu / $gcell)}] [expr {int($y / $dbu / $gcell)}]]
        if {[dict exists $overflow $key]} {
            set tracks [dict get $overflow $key]
            foreach {least fill} $ramp {
                if {$tracks >= $least} { set color $fill }
            }
        }
        append line [binary format ccc {*}$color]
    }
    append rows $line
}
set image [open $::env(FLOW_RESULTS)/7_congestion.png wb]
puts -nonewline $image [binary format H* 89504e470d0a1a0a]
puts -nonewline $image [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $image [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $image [chunk IEND ""]
close $image
