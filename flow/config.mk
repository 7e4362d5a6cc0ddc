# ----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings of lka_top
# ----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LKA_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = lka_top
export DESIGN_NICKNAME = lka
export PLATFORM        = asap7

# Folder of the synthesized netlist, set by the top Makefile
LKA_SYNTH_DIR ?= $(LKA_ROOT)/build/synth

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# RVT first: flops, clock buffers and ties stay RVT, repair may use LVT and SLVT
export ASAP7_USE_VT = RVT LVT SLVT

LKA_MACROS = fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28
LKA_MACRO_LEFS = $(foreach m,$(LKA_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
LKA_MACRO_LIBS = $(foreach m,$(LKA_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(LKA_MACRO_LEFS)
export ADDITIONAL_LIBS = $(LKA_MACRO_LIBS)

# The macros have one typical view, which serves both corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LKA_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LKA_MACRO_LIBS)

# The platform's list, and flops other than RVT, which repair would
# otherwise swap in. It has to override the platform's later assignment.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# M8 and M9 resistance on top of the platform's values
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(LKA_SYNTH_DIR)/lka_top.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(LKA_ROOT)/constraints/lka_flow.sdc

# The post-CTS hook sources the SDC again; the flow unsets SDC_FILE by then
export LKA_FLOW_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

export POST_TAPCELL_TCL   = $(FLOW_DIR)/spare_cells.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/revision_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export GDS_ALLOW_EMPTY = fake.*
