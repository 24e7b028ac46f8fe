# Bushlark flow settings

# BUSHLARK_ROOT is the project's root, set by flow/flow.mk.
BUSHLARK_RTL ?= $(BUSHLARK_ROOT)/rtl

# Design
export DESIGN_NAME = bushlark
export DESIGN_NICKNAME = bushlark
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(BUSHLARK_RTL)/*.sv))
export SDC_FILE = $(BUSHLARK_ROOT)/constraints/bushlark_func.sdc
export BUSHLARK_FLOW_SDC = 1

# Kit views
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT)/lef/$(m).lef) \
                         $(KIT)/lef/sg13g2_io.lef $(KIT)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(KIT)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(KIT)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(KIT)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT)/gds/$(m).gds) \
                        $(KIT)/gds/sg13g2_io.gds $(KIT)/gds/bondpad_70x70.gds

# Corners
# Synthesis maps at the slow corner, where the targets bind.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS = 1
export SYNTH_MEMORY_MAX_BITS = 4096
# Pad cells would otherwise serve ABC as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1

# Floorplan
# The die is fixed at RTL freeze, 2,487 um square.
export BUSHLARK_DIE = 2487
export BUSHLARK_UTILIZATION = 0.52
export BUSHLARK_PAD_PITCH = 80
export BUSHLARK_PAD_LENGTH = 180
export BUSHLARK_BONDPAD = 70
export BUSHLARK_SEALRING = 70
export BUSHLARK_CORE_MARGIN = 40
# Width of the core grid's Metal5 straps, in um
export BUSHLARK_M5_STRAP_WIDTH = 1.6
export PLACE_SITE = CoreSite

# SRAM column
export BUSHLARK_WIDE_CHANNEL = 120
export BUSHLARK_NARROW_CHANNEL = 80
export BUSHLARK_PAIR_GAP = 12
export BUSHLARK_MACRO_HALO = 10
# Corridor between the core's west edge and the column, 210 Metal2 pitches
export BUSHLARK_WEST_CORRIDOR = 100.8
# The global router's cell (15 Metal2 pitches of 0.48 um), and how far an
# SRAM edge with pins reaches into the cell that holds its pins
export BUSHLARK_GCELL = 7.2
export BUSHLARK_PIN_OVERLAP = 0.8

# Placement
export PLACE_DENSITY = 0.65
# Fence for the interface domain's result-side registers, in the north-east corner
export BUSHLARK_RESULT_REGION_WIDTH = 150
export BUSHLARK_RESULT_REGION_HEIGHT = 100
# Flops behind one copy of a register-group clock gate, a leaf's worth
export BUSHLARK_GATE_CLUSTER = 8
# and within this span (um) on each side, since a copy drives them through one buffer
export BUSHLARK_GATE_CLUSTER_SPAN = 80
# Rows east of the window channels for the window alignment and the search
# control's window registers
export BUSHLARK_ALIGN_REGION_WIDTH = 300
export BUSHLARK_MOUTH_CELLS = u_core.u_search.u_align.* u_core.u_search.u_control.win_*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Timing repair in placement
# Each stage's setup margin is the residual error of its estimate against
# extraction at the slow corner, measured on run 5 with the fitted wire
# values: placement estimates read 0.45 ns optimistic at the median endpoint,
# global-route estimates 0.35 ns at the median of the 300 worst. The ECO
# repairs on extracted parasitics, as sign-off reads them.
export BUSHLARK_SETUP_MARGIN = 0.45
export BUSHLARK_GROUTE_SETUP_MARGIN = 0.35
export BUSHLARK_ECO_SETUP_MARGIN = 0.05
export BUSHLARK_REPAIR_TNS = 20
export BUSHLARK_REPAIR_PASSES = 100
export BUSHLARK_REBUFFER_CHAIN = 6
# The ECO splits each net that extraction puts near a capacitance or slew
# limit (within 25%, and within 10% after its reroute) with one buffer
# halfway along its run.
export BUSHLARK_ECO_SPLIT_BUFFER = sg13g2_buf_4

# Clock tree
# Leaves of 8 sinks at most, for Liberty's fanout limit of 8.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_SRAM_BUF = sg13g2_buf_8
# One buffer below each register-group gate copy, for its 8 flops
export CTS_GATE_LEAF_BUF = sg13g2_buf_4
export CTS_SRAM_LEAD = 0.15
# Free flops whose leaf arrives earlier than the gated flops' mean by more
# than the tolerance get a buffer in front, in up to this many passes.
export CTS_FREE_DELAY_BUF = sg13g2_buf_4
export CTS_FREE_DELAY_TOLERANCE = 0.07
export CTS_FREE_DELAY_PASSES = 4
export CTS_TAP_REACH = 900
# An SRAM buffer whose best tap arrives early gets buffers in front of it,
# up to the limit, until it is within the tolerance of its target.
export CTS_SRAM_DELAY_BUF = sg13g2_buf_2
export CTS_SRAM_DELAY_TOLERANCE = 0.0
export CTS_SRAM_DELAY_MAX = 6
export BUSHLARK_HOLD_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DETAILED_ROUTE_END_ITERATION = 30

# Fill cells
# Plain fill only: the decap cells break the Metal1 spacing rule. The wider
# fill cells carry Activ and GatPoly, which the density rules need.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
