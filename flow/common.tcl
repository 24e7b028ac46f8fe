# Shared stage set-up

# Read both corners' Liberty and the previous database
proc read_stage_input {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $::env(STAGE_INPUT)
    puts "stage: read $::env(STAGE_INPUT)"
}

# Read the flow SDC and the kit's wire parasitics
proc read_stage_constraints {} {
    read_sdc constraints/bushlark_func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Write the stage's database
proc write_stage_output {} {
    write_db $::env(STAGE_OUTPUT)
    puts "stage: wrote $::env(STAGE_OUTPUT)"
}

# Report setup timing at the slow corner
proc report_stage_timing {name} {
    set path $::env(FLOW_DIR)/reports/$name.timing.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $path
    report_tns -digits 3 >> $path
    report_wns -digits 3 >> $path
    report_worst_slack -max -digits 3 >> $path
    set wns [sta::format_time [sta::worst_slack_cmd max] 3]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
    puts "timing: $name slow-corner setup WNS $wns ns, TNS $tns ns"
}

set_thread_count $::env(NUM_CORES)
