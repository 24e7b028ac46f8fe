# Shared stage set-up

# Read both corners' Liberty and the previous database
proc read_stage_input {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $::env(STAGE_INPUT)
    puts "stage: read $::env(STAGE_INPUT)"
}

# Read the flow SDC and the wire parasitics
# Repair must not take pads, clock gates or the hold cell as buffers.
proc read_stage_constraints {} {
    read_sdc constraints/bushlark_func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/wire_rc.tcl
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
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

# Report the stage's figures
# Setup and hold slack at both corners, cell area without fill, and the hold
# buffers that repair has added so far. Extra figures come as a dict.
proc report_stage_figures {name {extra {}}} {
    set figures [dict create]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            dict set figures ${check}_wns_${corner}_ns [sta::format_time [sta::worst_slack_scene $scene $min_max] 3]
            dict set figures ${check}_tns_${corner}_ns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]
        }
    }
    set area 0.0
    set count 0
    set hold_area 0.0
    set hold_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set area [expr {$area + $cell_area}]
        incr count
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr hold_count
        }
    }
    dict set figures cells $count
    dict set figures cell_area_um2 [format %.1f $area]
    dict set figures hold_buffers $hold_count
    dict set figures hold_buffer_area_um2 [format %.1f $hold_area]
    dict set figures hold_buffer_area_pct [format %.2f [expr {$area > 0 ? 100.0 * $hold_area / $area : 0.0}]]
    set figures [dict merge $figures $extra]
    set report [open $::env(FLOW_DIR)/reports/$name.rpt w]
    dict for {key value} $figures {
        puts $report "$key $value"
        puts "figures: $name $key $value"
    }
    close $report
}
