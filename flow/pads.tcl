# Pad ring

source flow/common.tcl
read_stage_input
set block [ord::get_db_block]

# Connect the ring's supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the bond pads and the seal ring
set io_offset [expr {$::env(BUSHLARK_BONDPAD) + $::env(BUSHLARK_SEALRING)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(BUSHLARK_PAD_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(BUSHLARK_PAD_LENGTH) -height $::env(BUSHLARK_PAD_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# West, from south to north
# The pixel pads take the north end, next to the north side's pixel pads.
set west {
    u_pad_vdd_west u_pad_vss_west u_pad_iovdd_west u_pad_iovss_west
    u_pad_pix_ready u_pad_pix_valid
    u_pad_pix_data_0 u_pad_pix_data_1 u_pad_pix_data_2 u_pad_pix_data_3
    u_pad_pix_data_4 u_pad_pix_data_5 u_pad_pix_data_6 u_pad_pix_data_7
}

# North, from west to east
set north {
    u_pad_pix_data_8 u_pad_pix_data_9 u_pad_pix_data_10 u_pad_pix_data_11
    u_pad_pix_data_12 u_pad_pix_data_13 u_pad_pix_data_14 u_pad_pix_data_15
    u_pad_ifc_clk u_pad_ifc_rst_n
    u_pad_iovdd_north u_pad_iovss_north u_pad_vdd_north u_pad_vss_north
}

# East, from south to north
set east {
    u_pad_iovdd_east u_pad_iovss_east
    u_pad_res_ready u_pad_res_valid
    u_pad_res_data_0 u_pad_res_data_1 u_pad_res_data_2 u_pad_res_data_3
    u_pad_vdd_east u_pad_vss_east
    u_pad_res_data_4 u_pad_res_data_5 u_pad_res_data_6 u_pad_res_data_7
}

# South, from west to east
# The core clock sits between the south supply pads.
set south {
    u_pad_test_mode u_pad_scan_en
    u_pad_vdd_south u_pad_core_clk u_pad_vss_south
    u_pad_core_rst_n u_pad_irq
}

# Place the pads evenly along each side
place_pads -row IO_WEST {*}$west
place_pads -row IO_NORTH {*}$north
place_pads -row IO_EAST {*}$east
place_pads -row IO_SOUTH {*}$south

# Fill the ring
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Add the bond pads and the top-level pins on them
# Each port gets one pin, on its bond pad: a second on the pad cell's edge
# would stop the router (DRT-0302).
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-1.0 * $::env(BUSHLARK_BONDPAD)}]] u_pad_*
place_io_terminals IO_BOND_*/pad
remove_io_rows
global_connect

# Record the sides
set report [open $::env(FLOW_DIR)/reports/pads.rpt w]
foreach side {west north east south} {
    puts "pads: $side [llength [set $side]]"
    foreach name [set $side] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pads: no instance $name"
        }
        lassign [$inst getLocation] x y
        puts $report "$side $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]"
    }
}
close $report

write_stage_output
