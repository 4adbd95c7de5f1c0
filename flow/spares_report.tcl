read_db $::env(FLOW_RESULTS)/9_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# every spare where it stands in the final layout
set report $::env(FLOW_RESULTS)/reports/spares.txt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# written by flow/spares_report.tcl from the final layout"
puts $out [format "%-32s %-18s %9s %9s %s" name master x_um y_um cluster]
set area 0.0
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
set clusters [dict create]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $size}]
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    puts $out [format "%-32s %-18s %9.2f %9.2f %s" [$inst getName] [$master getName] [microns $x] [microns $y] $cluster]
    dict incr counts [$master getName]
    dict lappend clusters $cluster [$master isSequential]
    set area [expr {$area + $size}]
}
if {![dict size $counts]} { error "no spare in $::env(FLOW_RESULTS)/9_final.odb" }

# counts, area and utilization without fill
set control [llength [lmap flops [dict values $clusters] { expr {1 in $flops ? 1 : [continue]} }]]
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set ties [expr {[dict get $counts sg13g2_tielo] + [dict get $counts sg13g2_tiehi]}]
set spares [tcl::mathop::+ {*}[dict values $counts]]
puts $out ""
puts $out "clusters [dict size $clusters]: control $control, logic [expr {[dict size $clusters] - $control}]"
foreach master [lsort [dict keys $counts]] {
    puts $out [format "%-18s %4d" $master [dict get $counts $master]]
}
puts $out [format "spares %d cells (%d gates and flops, %d ties), %.0f um2" $spares [expr {$spares - $ties}] $ties $area]
puts $out [format "utilization of the final layout %.2f%% without spares, %.2f%% with them" \
    [expr {100 * ($cell_area - $area) / $free}] [expr {100 * $cell_area / $free}]]
close $out
