export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME      = eure_mmt
export DESIGN_NICKNAME  = eure_mmt
export PLATFORM         = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/eure_mmt.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT comes first, so taps, ties, fillers and the flow's own hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
export MACRO_LIBS      = $(MACRO_LIB_DIR)/fakeregfile_64x64.lib $(MACRO_LIB_DIR)/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeregfile_64x64.lef $(MACRO_LEF_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The macros have a typical view only, so both corners read the same one.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Core of 1.4:1 at 56% of cells and macros after synthesis of the frozen RTL:
# (13,714.5 um2 of cells + 6,421.1 um2 of macros) / 0.56 = 35,956 um2, so 224.4 x 160.3 um.
# The height is taken to 592 rows (159.84 um), a whole number of 2.16 um steps, so that
# the rows and the 0.048 um pin tracks of the macros meet at both edges, and the width to
# 4,166 sites (224.964 um), which gives 56.0% at 1.41:1. The die adds 2.16 um on each side.
export CORE_AREA = 2.16 2.16 227.124 162.0
export DIE_AREA  = 0 0 229.284 164.16

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

# PLACEMENT
export PLACE_DENSITY                = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_DIR)/flow/port_buffers.tcl
# Port buffering takes the smallest usable buffer by default, which changes with the
# barred cells. Ports keep the BUFx3 of release 1.2.
export BUFFER_PORTS_ARGS             = -buffer_cell BUFx3_ASAP7_75t_SL

# CLOCK TREE
# The hooks build the lane capture levels by hand, take the macro clock gates off
# core_clk for the tree and hang them on it afterwards, then repair timing once the
# constraints have been read against the built tree.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree's own buffers are SLVT. With LVT buffers the latest core_clk sink came
# within 0.03 ps of the 350 ps insertion limit at SS.
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L  # cells that the hooks place by hand
export FUNCTIONAL_SDC         = $(PROJECT_DIR)/constraints/func.sdc

# Hold repair aims above the 10 ps that the block keeps at FF for integration,
# because sign-off's slack has come out up to 2.1 ps below the flow's (ps).
export HOLD_SLACK_MARGIN      = 13

# Macro inputs need about 50 ps of hold, so each macro clock pin is clocked that much
# ahead of the registers that drive its inputs (ps).
export MACRO_CLOCK_LEAD = 50
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ECO
# Hold in both modes is repaired on the routed database before the filler cells go in.
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/eco.tcl
export SHIFT_SDC        = $(PROJECT_DIR)/constraints/shift.sdc
export ECO_HOLD_MARGIN  = 13

# REPORTS
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
