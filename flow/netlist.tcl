# Flat netlist of the chip

read_db $::env(STAGE_INPUT)
puts "netlist: read $::env(STAGE_INPUT)"

# Write the netlist without the filler cells
# They hold no devices and have no logical pins.
set out $::env(VIEW_OUTPUT)
if {$::env(NETLIST_SUPPLIES)} {
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out
    puts "netlist: wrote $out with supply pins"
} else {
    write_verilog -remove_cells $::env(FILL_CELLS) $out
    puts "netlist: wrote $out without supply pins"
}
