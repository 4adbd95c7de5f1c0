set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# One corner a session, because with several loaded every model takes the slow clock-to-output.
# The standard cells come from the flow platform's copy of the library, which sign-off reads,
# so that the chip times the block with the tables that signed it off.
set voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $voltages $corner].lib
foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $macro_voltages $corner].lib
}

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(HANDOFF_SPEF)
report_parasitic_annotation

set top [[ord::get_db_block] getName]
write_timing_model -corner $corner -library_name ${top}_$corner $::env(HANDOFF_OUT)

# The model is written with the area of the cells and without leakage, so the outline's area
# and the leakage of this corner are put in, as the chip's area and power reports need them.
set die [[ord::get_db_block] getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set leakage [lindex [sta::design_power [sta::find_corner $corner]] 2]

set file [open $::env(HANDOFF_OUT)]
set model [read $file]
close $file
if {![regexp {leakage_power_unit : 1pW;} $model]} { error "model has another leakage unit" }
set cell [string first "cell (\"$top\")" $model]
if {![regexp -start $cell -indices {\n(\s*)area : [0-9.]+;} $model match]} { error "model has no area" }
set indent [string range $model [expr {[lindex $match 0] + 1}] [expr {[string first area $model [lindex $match 0]] - 1}]]
set lines [format "\n%sarea : %.3f;\n%scell_leakage_power : %.1f;" $indent $area $indent [expr {$leakage * 1e12}]]
set model [string replace $model [lindex $match 0] [lindex $match 1] $lines]
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $model
close $file
puts [format "model area %.3f um2, leakage %.3f uW" $area [expr {$leakage * 1e6}]]
