set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# sign-off reads the layout with the flow platform's LEFs, whose technology LEF names its via rules
# unlike the kit's, so the layout is built with those
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# The 16-lane top holds the block as one instance, so its instance paths start a level down.
set top csum
if {[info exists ::env(FLOW_TOP)]} { set top $::env(FLOW_TOP) }
set top_prefix [expr {$top eq "csum" ? "" : "u_csum\\."}]

# corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# cells that repair never picks
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc load_stage {db} {
    read_db $db
    read_constraints
}

proc scan_twin {master} {
    if {[regsub {^sg13g2_(dfrbpq?_[12])$} $master {sg13g2_s\1} twin]} {
        return $twin
    }
    return ""
}

# cells by part of the design: named registers, gates and memories by their instance path, and every
# other cell by its loads, so that a gate belongs to a part when everything it drives belongs to it
proc owners {patterns} {
    set block [ord::get_db_block]
    set owner [dict create]
    set work {}
    foreach inst [$block getInsts] {
        foreach {pattern part} $patterns {
            if {[regexp $pattern [$inst getName]]} {
                dict set owner $inst $part
                lappend work $inst
                break
            }
        }
    }
    while {[llength $work]} {
        set next {}
        foreach inst $work {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[dict exists $owner $driver] || [[$driver getMaster] isSequential]
                        || [[$driver getMaster] getType] eq "BLOCK"} continue
                    set part [load_owner $driver $owner]
                    if {$part eq ""} continue
                    dict set owner $driver $part
                    lappend next $driver
                }
            }
        }
        set work $next
    }
    return $owner
}

proc load_owner {inst owner} {
    set part ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getBTermCount] > 0} { return "" }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set sink [$load getInst]
            if {![dict exists $owner $sink]} { return "" }
            if {$part eq ""} {
                set part [dict get $owner $sink]
            } elseif {[dict get $owner $sink] ne $part} {
                return ""
            }
        }
    }
    return $part
}

# Every input port drives buffers alone, as sign-off asks of a port that switches. Repair can take
# a port's buffer out while it rebuffers the net behind it, so logic found on a port net gets a
# buffer again, placed at the pin. The clocks have their trees, and test_mode is constant in
# every mode.
proc mend_port_buffers {} {
    set block [ord::get_db_block]
    set mended 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ring_clk test_mode}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set logic {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf_|dlygate|antennanp)} [$master getName]]} continue
            lappend logic [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {![llength $logic]} continue
        set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $logic -location $location \
            -buffer_name port_buffer -net_name port_buffered
        puts "port [$bterm getName]: buffer put back before [llength $logic] pins"
        incr mended
    }
    return $mended
}
