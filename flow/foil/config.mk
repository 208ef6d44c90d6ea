export DESIGN_NAME = foil
export DESIGN_NICKNAME = foil
export PLATFORM = asap7

FOIL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FOIL_FLOW := $(FOIL_ROOT)/flow/foil
COMMON_FLOW := $(FOIL_ROOT)/flow/common

# PARTITION ABSTRACTS
BANK_VIEWS ?= $(FOIL_ROOT)/build/foil_bank/views
TAG_VIEWS ?= $(FOIL_ROOT)/build/foil_tag/views
# Synthesis also runs before they exist, with the partitions as black boxes from their RTL.
export ADDITIONAL_LEFS = $(wildcard $(BANK_VIEWS)/foil_bank.lef $(TAG_VIEWS)/foil_tag.lef)
export ADDITIONAL_LIBS = $(wildcard $(BANK_VIEWS)/foil_bank_slow.lib $(TAG_VIEWS)/foil_tag_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(BANK_VIEWS)/foil_bank_fast.lib $(TAG_VIEWS)/foil_tag_fast.lib)
export CORNERS = slow fast
export CORNER = WC

# SYNTHESIS
FOIL_RTL ?= $(FOIL_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(FOIL_RTL)/*.v))
export SYNTH_BLACKBOXES = foil_bank foil_tag
export SDC_FILE = $(FOIL_ROOT)/constraints/foil.func.sdc
export FOIL_SDC = $(SDC_FILE)
export FOIL_COMMON = $(COMMON_FLOW)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/asap7_rc.tcl

# The flow leaves scan_en and test_mode free, so that shift paths get hold repair.
export FOIL_SCAN_FREE = 1
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The outline follows the partitions' abstracts, so it is worked out from their LEFs.
FOIL_OUTLINE := $(shell tclsh $(FOIL_FLOW)/plan.tcl $(BANK_VIEWS)/foil_bank.lef $(TAG_VIEWS)/foil_tag.lef)
export DIE_AREA = $(word 1,$(FOIL_OUTLINE)) $(word 2,$(FOIL_OUTLINE)) $(word 3,$(FOIL_OUTLINE)) $(word 4,$(FOIL_OUTLINE))
export CORE_AREA = $(word 5,$(FOIL_OUTLINE)) $(word 6,$(FOIL_OUTLINE)) $(word 7,$(FOIL_OUTLINE)) $(word 8,$(FOIL_OUTLINE))
export POST_FLOORPLAN_TCL = $(FOIL_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(FOIL_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FOIL_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FOIL_FLOW)/pdn.tcl

# PLACEMENT
# Six core-domain chains and two AXI-domain chains on the top's own flops. No chain may end
# on a reset synchronizer's first stage.
export FOIL_SCAN_CHAINS = clk_core 86 91 clk_axi 92 93
export FOIL_SCAN_SYNC_FIRST = u_core_reset_sync.first_n* u_axi_reset_sync.first_n*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_report.tcl
export PLACE_DENSITY = 0.55
# Repair puts wire repeaters on long nets over the partitions, where there are no rows, so
# legalization may carry a cell up to 54 um, half a partition, into a channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Extracted parasitics read hold up to 21 ps worse than the flow's estimates on the paths
# between the partitions and the channel stages, and slew up to 77 ps over at the slow corner.
# A hold margin of 30 ps ran out of buffers (RSZ-0060) on the scan paths; 20 took 1,441.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# CLOCK TREE
# The hooks give the partitions' clock pins their own branches, balanced by the latency in
# their views, and hold both trees to one arrival.
export PRE_CTS_TCL = $(FOIL_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(FOIL_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FOIL_FLOW)/fastroute.tcl

# FINISH
# The partitions' layouts go into the top's GDS. Without them, as on views from global
# placement, their cells stay empty.
BANK_GDS ?= $(FOIL_ROOT)/build/foil_bank/results/asap7/foil_bank/repair/6_final.gds
TAG_GDS ?= $(FOIL_ROOT)/build/foil_tag/results/asap7/foil_tag/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(BANK_GDS) $(TAG_GDS))
export GDS_ALLOW_EMPTY = fake.*$(if $(wildcard $(BANK_GDS)),,|foil_bank)$(if $(wildcard $(TAG_GDS)),,|foil_tag)
export PRE_FINAL_REPORT_TCL = $(FOIL_FLOW)/final.tcl

export SKIP_REPORT_METRICS = 1
