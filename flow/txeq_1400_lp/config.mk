export DESIGN_NAME = txeq
export DESIGN_NICKNAME = txeq
export PLATFORM = asap7

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# the typical corner, for the hand-off views only; the macros' views are typical at every corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and the platform's own list would drop this entry
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis: registers that are constant or equal to another go, as in the slot grade, so that the
# netlist starts within half a point of 52% in release 1.1's core. The best of four draws is kept.
export SYNTH_KEEP_CONSTANT_REGISTERS = 0
export SYNTH_DRAWS = 4
# each draw keeps the smaller of its area and balanced builds, since this core binds the area and
# the balanced draw of the repaired RTL starts 0.5 point higher (runs/release_10.rst)
export SYNTH_GOAL = area

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/txeq_flow.sdc

# floorplan: the synthesized netlist goes to placement without the floorplan's timing repair. Under
# ideal clocks that repair chases only the tx controller's gating check, which the clock tree closes,
# and resized or buffered some 4,700 cells for it.
export REMOVE_ABC_BUFFERS = 1
export DIE_AREA = 0 0 155.52 99.09
export CORE_AREA = 2.16 2.16 153.36 96.93
export CORE_UTILIZATION_TARGET = 52
export PLACED_UTILIZATION_MAX = 62
export MACRO_CHANNEL_UM = 14
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
# the feedback macros stand 1.06 um above the VDD rail of the last row beneath them, and with a 1 um
# halo below them no strap via fits on that rail; 0.8 um lets the core's M5 straps reach it
export PDN_FEEDBACK_MACRO_HALO = 1.0 0.8 1.0 1.0
export POST_PDN_TCL = $(PROJECT_DIR)/flow/rail_rows.tcl

# scan
export SCAN_CHAINS = 8

# placement: the datapath bands hold each path's equalizer and formatter through global placement.
# The hclk test mux then joins the tx controller's fence, since the bands would draw it to the middle.
export DATAPATH_BANDS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/bands.tcl
# the LMS engine and the reference capture spread 60 um from their macros without a region under the
# macro row
export MACRO_ROW_UNITS = u_lms.* u_ref_capture.*
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export DONT_BUFFER_PORTS = 0

# clock tree
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
# without a bound the tree builder spent up to 10% of the shortest period as skew between the gated and
# free branches of hclk; 40 ps leaves room for routing and for the port registers' 25 ps
export CTS_MAX_SKEW = 40
# the RTL gates register groups and macro clocks: the floorplan fences each macro's gates beside
# it, and the tree takes each gate in place of a leaf buffer and raises late group gates
export CLOCK_GATING = 1
# the controllers' registers hang on the clock root, since the tx fast leg's half-period gating check
# misses at 714 ps with the leg register at the end of the balanced tree
export CONTROLLER_REGISTERS_ON_ROOT = 1
# repair kept off the nets from input ports to their buffers, where it had hung two of tx_rst_n's
# synchronizer pins straight on the port
export PORT_BUFFER_DONT_TOUCH = 1
# port registers more than 15 ps from their group's mean move to a leaf nearer it (the profile
# select flops came 43 ps after the other west registers)
export BALANCE_PORT_REGISTERS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS = 1
