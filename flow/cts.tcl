source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/6_placed.odb
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrivals {pins property} {
    lmap pin $pins { get_property $pin $property }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Ports get buffers beside their pins, which sign-off asks for at each port that switches. On the
# reset inputs they also keep removal met at the synchronizers in shift mode, which the flow does
# not time.
buffer_ports
detailed_placement

# memories and their clock gates
set memories {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend memories $inst
        continue
    }
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            lappend memory_gates $inst
            break
        }
    }
}
puts "[llength $memories] memories behind [llength $memory_gates] clock gates"

# The memories' data and mask inputs need about 1.0 ns of hold at the slow corner. Their clock
# gates therefore stay off the register tree and get a branch of their own from the port, and the
# register tree is delayed at its root until the memories lead by that much.
foreach gate $memory_gates {
    [$gate findITerm CLK] disconnect
}

# register trees, 8 sinks a driver at most for the library's fanout limit. A buffer distance is
# left out, because with one the tree padded every branch to over 3 ns.
clock_tree_synthesis -sink_clustering_size 8

# memory branch
foreach gate $memory_gates {
    [$gate findITerm CLK] connect $port_net
}
set memory_root [insert_buffer -buffer_cell sg13g2_buf_8 \
    -load_pins [lmap gate $memory_gates { sta_pin [$gate findITerm CLK] }] \
    -buffer_name memory_clock_root -net_name memory_clock]
set memory_root [get_full_name $memory_root]
set memory_net [[[$block findInst $memory_root] findITerm X] getNet]
clock_tree_synthesis -clk_nets [get_nets [$memory_net getName]] -sink_clustering_size 8

foreach port {core_clk ring_clk} {
    set loads [[[$block findBTerm $port] getNet] getITermCount]
    if {$loads > 8} { error "$port drives $loads pins without a tree" }
}

# register root delay
set ::clock_tree_built 1
estimate_parasitics -placement
set register_pins [lmap pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    set pin
}]
set memory_pins [get_pins -of_objects [get_cells [lmap inst $memories { $inst getName }]] -filter "name == A_CLK"]
set lead 1.0
set stages 0
set step 0.0
while {$stages < 20} {
    set offset [expr {[mean [arrivals $register_pins arrival_max_rise]] - [mean [arrivals $memory_pins arrival_max_rise]]}]
    if {$offset + $step / 2 >= $lead} break
    set loads [lmap iterm [$port_net getITerms] {
        if {[[$iterm getInst] getName] eq $memory_root} continue
        sta_pin $iterm
    }]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name register_clock_delay -net_name register_clock_delay
    estimate_parasitics -placement
    incr stages
    set step [expr {[mean [arrivals $register_pins arrival_max_rise]] - [mean [arrivals $memory_pins arrival_max_rise]] - $offset}]
}
puts [format "register root delayed by %d buffers" $stages]

# port budgets count from the built tree
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair
repair_timing -setup
repair_timing -hold -hold_margin 0.1
mend_port_buffers
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_design_area
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# latency, late at the slow corner and early at the fast one
set late [arrivals $register_pins arrival_max_rise]
set early [arrivals $register_pins arrival_min_rise]
puts [format "registers of core_clk: slow %.2f to %.2f ns, fast %.2f to %.2f ns" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
puts [format "memories lead the registers by %.2f ns at the slow corner and %.2f ns at the fast one" \
    [expr {[mean $late] - [mean [arrivals $memory_pins arrival_max_rise]]}] \
    [expr {[mean $early] - [mean [arrivals $memory_pins arrival_min_rise]]}]]
if {[tcl::mathfunc::max {*}$late] > 3.0} { error "insertion delay over 3.0 ns at the slow corner" }

write_db $::env(FLOW_RESULTS)/7_cts.odb
