source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/5_place.odb

# Long nets between the scheduler channel and the west ends of the lane channels stay inside the
# library's slew limit of 2.5 ns and would get no buffer. Margins on slew and load buffer them, so
# that the slack after global routing stays close to the placed one.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
