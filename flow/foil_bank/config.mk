FOIL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = foil_bank
FOIL_MACROS = fakeregfile_32x46 fakeregfile_64x64

# SYNTHESIS
# Every RTL file but those of the other levels, so that new submodules come in by themselves.
FOIL_OTHER_MODULES = foil foil_intake foil_axi_regs foil_core_regs foil_reset_sync foil_tag foil_tag_grant_fifo foil_tag_grant_queue foil_tag_unlock_port foil_sram_sp_128x64
export VERILOG_FILES = $(filter-out $(foreach module,$(FOIL_OTHER_MODULES),%/$(module).v),$(sort $(wildcard $(FOIL_ROOT)/rtl/*.v)))

# FLOORPLAN
# 53% of the core left by the macros and their halos; the arithmetic is in the run records.
export DIE_AREA = 0 0 91.422 97.47
export CORE_AREA = 1.08 1.08 90.342 96.39
export PLACE_DENSITY = 0.62

include $(FOIL_ROOT)/flow/common/partition.mk

# The register files' constant pins share their tie cells after the scan swap, and the files
# get M5 straps of their own.
export POST_FLOORPLAN_TCL = $(FOIL_FLOW)/post_floorplan.tcl
export PDN_TCL = $(FOIL_FLOW)/pdn.tcl

# PLACEMENT
# Scan: 20 chains on clk_core.
export FOIL_SCAN_CHAINS = clk_core 0 19
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FOIL_FLOW)/eco_space.tcl
export PRE_DETAIL_PLACE_TCL = $(FOIL_FLOW)/eco_padding.tcl

# One free site on each side of every cell in legalization, the tree and global routing. The
# first route stalled on M2 pin access where the tree moved clock gates and their buffers into
# the side-flop clusters in front of the wait queues (95% of the area in a 9 by 18 um bin).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# CLOCK TREE
# Register files on clock buffers of their own
export POST_CTS_TCL = $(FOIL_FLOW)/post_cts.tcl
# bank-signoff-1 missed setup by 6.7 ps in the count loop, where the flow's own report read
# slack of its own; repair aims 20 ps past it.
export SETUP_SLACK_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FOIL_FLOW)/route_layers.tcl
