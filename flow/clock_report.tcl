set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set limit 3.0
set_thread_count $::env(FLOW_THREADS)

# one corner a session, so that no latency mixes corners
set voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $voltages $corner].lib
foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $macro_voltages $corner].lib
}

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(CLOCK_SPEF)

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set failed 0
source [file dirname [info script]]/annotation.tcl
lassign [unannotated_drivers] unannotated partial
if {$unannotated || $partial} {
    puts "fail: $unannotated drivers without and $partial with partial parasitics at the $corner corner"
    incr failed
}

# late arrivals at the clock pins, with the constraints' derates
foreach clock {core_clk ring_clk} {
    set register_pins [lmap pin [all_registers -clock_pins -clock $clock -edge_triggered] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} continue
        set pin
    }]
    if {![llength $register_pins]} {
        puts "fail: $clock reaches no register in mode $mode"
        incr failed
        continue
    }
    set late [lmap pin $register_pins { get_property $pin arrival_max_rise }]
    set unclocked [llength [lsearch -all -not -regexp $late {^-?[0-9.]+(e[-+]?[0-9]+)?$}]]
    if {$unclocked} {
        puts "fail: $unclocked clock pins of $clock without an arrival in mode $mode"
        incr failed
        continue
    }
    set latest [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$late]
    puts [format "latency %s %s %s: %d registers, mean %.3f ns, max %.3f ns, min %.3f ns, skew %.3f ns" \
        $clock $mode $corner [llength $register_pins] [mean $late] $latest $earliest [expr {$latest - $earliest}]]

    # memories, on the core clock only
    if {$clock eq "core_clk"} {
        set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
        set memory_late [lmap pin [get_pins -of_objects $memories -filter "name == A_CLK"] {
            get_property $pin arrival_max_rise
        }]
        if {[llength $memory_late] != [llength $memories] || ![llength $memories]
            || [llength [lsearch -all -not -regexp $memory_late {^-?[0-9.]+(e[-+]?[0-9]+)?$}]]} {
            puts "fail: [llength $memories] memories, [llength $memory_late] clock pins, not every one with an arrival"
            incr failed
        } else {
            puts [format "memories %s %s %s: %d clock pins, mean %.3f ns, %.3f to %.3f ns, lead over the registers %.3f ns" \
                $clock $mode $corner [llength $memory_late] [mean $memory_late] \
                [tcl::mathfunc::min {*}$memory_late] [tcl::mathfunc::max {*}$memory_late] [expr {[mean $late] - [mean $memory_late]}]]
        }
    }

    if {$corner eq "slow"} {
        if {$latest > $limit} {
            puts [format "fail: insertion delay of %s in mode %s %.3f ns at the slow corner, over %.1f ns" $clock $mode $latest $limit]
            incr failed
        } else {
            puts [format "pass: insertion delay of %s in mode %s %.3f ns at the slow corner, limit %.1f ns" $clock $mode $latest $limit]
        }
    }
}

report_clock_latency

if {$failed} { exit 1 }
