set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

# supply pins
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { error "no $net pin" }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr shapes }
        }
    }
    if {!$shapes} { error "$net has no pin shape on TopMetal1" }
    puts "$net: $shapes pin shapes on TopMetal1"
}

# every layer in use is blocked over the whole block, so the chip crosses it on TopMetal2 alone
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
