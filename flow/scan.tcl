source [file dirname [info script]]/kit.tcl

# the swap destroys the flops that the constraints name, so this stage reads none
read_db $::env(FLOW_RESULTS)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc source_port {net} {
    while {[$net getBTermCount] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# clock gates take their test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        error "clock gate [$inst getName] has SCE off scan_en"
    }
    incr gates
}

# flops to their scan twins, connections kept
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

set left [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master] || [string match sg13g2_sdf* $master]} continue
    $inst getName
}]
if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }
puts "scan flops $swapped, clock gates on scan_en $gates"

report_design_area
write_db $::env(FLOW_RESULTS)/3_scan.odb
