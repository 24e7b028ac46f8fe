# Sign-off settings of the chip and its ECOs

# A flat chip of about 79,000 cells on a 2.5 mm die: each tool gets three
# times its default time-out
patience = 3

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/bushlark_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bushlark_shift.sdc"]

# Corners of the specification, with the pad cells' Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Main rule deck only, as at a release of over 10,000 cells
[decks]
extra_rules = false

# Scan chains, stitched after placement
# The chains reuse pix_data[7:0] and res_data[7:0], which the RTL already has,
# and the scan-out multiplexer selects the record bytes while test_mode is 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Output pads at the board load
[[timing.macro_pin]]
name = [
    "u_pad_pix_ready/pad",
    "u_pad_res_data_0/pad",
    "u_pad_res_data_1/pad",
    "u_pad_res_data_2/pad",
    "u_pad_res_data_3/pad",
    "u_pad_res_data_4/pad",
    "u_pad_res_data_5/pad",
    "u_pad_res_data_6/pad",
    "u_pad_res_data_7/pad",
    "u_pad_res_valid/pad",
    "u_pad_irq/pad",
]
reason = "The 10 pF board load lies above the pad's Liberty max_capacitance (2.1 pF at slow) and its 1.2 ns default max transition, but inside its delay tables, which reach 15 pF for sg13g2_IOPadOut16mA."

# SRAM read data at the read registers
[[timing.macro_pin]]
name = [
    "u_core.u_cur0.u_mem/A_DOUT",
    "u_core.u_cur1.u_mem/A_DOUT",
    "u_core.u_win0.u_mem/A_DOUT",
    "u_core.u_win1.u_mem/A_DOUT",
    "u_core.u_win2.u_mem/A_DOUT",
    "u_core.u_win3.u_mem/A_DOUT",
    "u_core.u_vec.u_mem/A_DOUT",
    "u_core.u_coef.u_mem/A_DOUT",
]
reason = "The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, 0.064 fF, below any cell's input; its delay tables reach 0.064 pF, which is the limit meant. Each pin drives one read register beside it, timed against those tables."

# Reset pins, released by a reset_sync in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ifc_rst_n"]
modes = ["func"]
reason = "outside pins; each domain is released by its own reset_sync"

# In test mode the synchronizers pass the pins straight to the flops
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ifc_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset_sync cells so that the tester controls every flop"

# FIFO pointers, each bit through its own sync_cell
# A Gray pointer's top bit equals the binary count's, and synthesis keeps one
# register for both, under the binary name.
[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_pix_fifo.wr_gray",
    "u_core.u_pix_fifo.rd_gray",
    "u_core.u_res_fifo.wr_gray",
    "u_core.u_res_fifo.rd_gray",
    "u_core.u_pix_fifo.wr_bin[4]",
    "u_core.u_pix_fifo.rd_bin[4]",
    "u_core.u_res_fifo.wr_bin[2]",
    "u_core.u_res_fifo.rd_bin[2]",
]
reason = "Gray-coded FIFO pointers"

# Reset-release flags and the interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_rst.stage2", "u_core.u_ifc_rst.stage2", "u_core.u_packet_parser.irq_level"]
reason = "one register each, a level that changes once per reset or interrupt cause"

# Picture-sent toggle from the result port to the parser
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_result_port.picture_sent"]
reason = "a toggle that changes once for each picture, at least ten ifc_clk cycles apart, through u_sent_sync"

# FIFO words, read under the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_fifo.storage*", "u_core.u_res_fifo.storage*"]
reason = "each word is written before the Gray pointer that exposes it and is read only behind that pointer's synchronizer"

# Feed points of the core supply
# Each is the pad end of the strap nearest a core supply pad, as the power grid
# stage reports them for a 2487 um die: on the west and east sides the straps
# that pdngen draws to the pad ring, on the north and south sides the flow's
# own straps to the supply pads. They move with the die and are refreshed from
# that report after each change of its size.
[power]
sources.VDD = [["TopMetal2", 281.0, 515.995], ["TopMetal2", 1944.0, 2202.0], ["TopMetal2", 2206.0, 1539.995], ["TopMetal2", 1000.0, 285.0]]
sources.VSS = [["TopMetal2", 301.0, 542.655], ["TopMetal1", 2055.7, 2184.0], ["TopMetal2", 2186.0, 1566.655], ["TopMetal1", 1488.7, 303.0]]
