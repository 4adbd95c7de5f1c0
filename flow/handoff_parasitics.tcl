set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2

# the final layout as sign-off reads it, from the DEF with the flow platform's LEFs
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(HANDOFF_DEF)

# The platform's technology LEF gives the cuts a tenth of the kit's resistance. Sign-off takes
# the kit's values, so every cut layer gets the resistance of the kit's technology LEF.
set file [open $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cuts {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $file
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    if {![dict exists $cuts [$layer getName]]} { error "the kit gives no resistance for [$layer getName]" }
    $layer setResistance [dict get $cuts [$layer getName]]
    puts "[$layer getName] [dict get $cuts [$layer getName]] ohm"
}

# nominal extraction with the kit's rules, which the slow and fast files scale
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
