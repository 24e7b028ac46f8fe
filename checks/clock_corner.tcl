# Clock arrivals at one corner

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CLOCK_CORNER)
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Pick the corner's Liberty
switch $corner {
    slow {
        set cells sg13g2_stdcell_slow_1p08V_125C
        set macros slow_1p08V_125C
        set pads sg13g2_io_slow_1p08V_3p0V_125C
    }
    typical {
        set cells sg13g2_stdcell_typ_1p20V_25C
        set macros typ_1p20V_25C
        set pads sg13g2_io_typ_1p2V_3p3V_25C
    }
    fast {
        set cells sg13g2_stdcell_fast_1p32V_m40C
        set macros fast_1p32V_m55C
        set pads sg13g2_io_fast_1p32V_3p6V_m40C
    }
    default {
        error "clock: unknown corner $corner"
    }
}

# Read the views and the database
read_liberty $kit/lib/$cells.lib
foreach sram $srams {
    read_liberty $kit/lib/${sram}_$macros.lib
}
read_liberty $kit/lib/$pads.lib
read_db $::env(CLOCK_DB)
puts "clock: read $::env(CLOCK_DB) at the $corner corner"

# Read the functional constraints with propagated clocks
# Drop the flow's setting so that case analysis holds test_mode and scan_en at
# 0, as sign-off reads them.
unset -nocomplain ::env(BUSHLARK_FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $kit/setRC.tcl

# Annotate the parasitics
# A database without the final stage's SPEF files is extracted here at
# nominal RC and scaled by this corner's factor, as flow/extract.tcl does.
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics == "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
    set factor [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
    if {$factor != 1.0} {
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    }
    set spef $::env(CLOCK_WORK)/$corner.spef
    write_spef $spef
    read_spef $spef
    puts "clock: extracted at RC x$factor into $spef"
} elseif {$parasitics == "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
puts "clock: parasitics from $parasitics"
report_parasitic_annotation -report_unannotated

# Count the loads of a net once
proc net_loads {net} {
    if {![info exists ::loads($net)]} {
        set ::loads($net) [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    }
    return $::loads($net)
}

# List the drivers of the clock network, through buffers, inverters and gates
proc clock_drivers {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net == ""} {
        return {}
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$loads == ""} {
        return {}
    }
    set drivers [list [get_full_name $pin]]
    foreach load $loads {
        set cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend drivers {*}[clock_drivers $output]
            }
        }
    }
    return $drivers
}

# Write each sink's early and late rising arrivals
set out [open $::env(CLOCK_OUT) w]
foreach clock {core_clk ifc_clk} {
    set pad [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set pad_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pad] -filter "direction == output"]]
    puts $out "pad $clock [get_full_name $pad_net] [net_loads [get_full_name $pad_net]]"
    set pad_output [get_pins -of_objects [get_cells -of_objects $pad] -filter "direction == output"]
    foreach driver [clock_drivers $pad_output] {
        puts $out "driver $clock $driver"
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        # Leave the SRAMs, which the register list holds too, to their own lines
        if {[lsearch -exact $srams [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        puts $out "flop $clock [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [net_loads $net]"
    }
}

# List the register clock pins below a clock gate, through buffers and inverters
proc gated_pins {pin} {
    set pins {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_(buf|inv)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pins {*}[gated_pins $output]
            }
        } elseif {[get_property $load is_register_clock]} {
            lappend pins $load
        }
    }
    return $pins
}

# Write each clock gate's clock pin and the flops behind it
foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set name [get_full_name $gate]
    set pin [get_pins $name/CLK]
    puts $out "gate $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    foreach flop_pin [gated_pins [get_pins $name/GCLK]] {
        puts $out "gated $name [get_full_name [get_cells -of_objects $flop_pin]]"
    }
}

# Write each SRAM clock pin and the registers it exchanges data with
# The registers are those that drive its address, data and enables, and
# those that capture its read data.
foreach sram $srams {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $sram"] {
        set name [get_full_name $cell]
        set pin [get_pins $name/A_CLK]
        set net [get_full_name [get_nets -of_objects $pin]]
        set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
        if {$clocks == ""} {
            set clocks none
        }
        puts $out "sram $clocks [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [net_loads $net]"
        set inputs [get_pins "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_REN $name/A_WEN"]
        set linked {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            lappend linked [get_full_name [get_cells -of_objects $start]]
        }
        foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
            lappend linked [get_full_name [get_cells -of_objects $end]]
        }
        foreach register [lsort -unique $linked] {
            puts $out "link [get_full_name $pin] $register"
        }
    }
}
close $out
puts "clock: wrote $::env(CLOCK_OUT)"
