export DESIGN_NAME = nidd_vrf
export DESIGN_NICKNAME = nidd_vrf

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export REPO_DIR := $(abspath $(LEVEL_DIR)/../..)

include $(REPO_DIR)/flow/common/asap7.mk

# PARTITION VIEWS
# The partitions are hardened blocks here, read through the abstracts of their placed databases.
SLICE_VIEWS ?= $(REPO_DIR)/build/vrf_slice/abstract
CTRL_VIEWS ?= $(REPO_DIR)/build/vrf_ctrl/abstract
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/vrf_slice.lef $(CTRL_VIEWS)/vrf_ctrl.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/vrf_slice_slow.lib $(CTRL_VIEWS)/vrf_ctrl_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/vrf_slice_slow.lib $(CTRL_VIEWS)/vrf_ctrl_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/vrf_slice_fast.lib $(CTRL_VIEWS)/vrf_ctrl_fast.lib

# SOURCES
# The partitions' RTL is left out, so the front end takes vrf_slice and vrf_ctrl from their
# Liberty views as cells without parameters.
TOP_MODULES = vrf_pkg vrf_sync vrf_reset_sync vrf_clock_divider vrf_intake_queue vrf_dispatch_station \
  vrf_writeback_station vrf_axi_slave vrf_registers nidd_vrf
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(REPO_DIR)/rtl/$(module).sv) \
  $(REPO_DIR)/flow/cells/vrf_clock_gate.v
export SDC_FILE ?= $(REPO_DIR)/flow/constraints/nidd_vrf.sdc
export TIMING_MODE = merged

# FLOORPLAN
# The die follows from the partitions' outlines and the top's own area (floorplan.tcl).
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
# Partitions and pins are placed with the floorplan, so that the placement stage keeps the pins.
export FOOTPRINT_TCL = $(LEVEL_DIR)/footprint.tcl
export MACRO_ROWS_HALO_X = 1.296
# Rows stop one row short of the grid's halo around a partition, so that the top's M5 straps
# reach the rails of the row nearest the partition.
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl
# The scan flops are swapped in, and the dispatch station gets a region for the global placer.
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Port buffers stand at their ports (port_buffers.tcl), and repair_design then buffers the long
# nets behind them. It aims 20% under the slew limit, to leave room for the routed wires, which
# placement only estimates.
export PRE_RESIZE_TCL = $(LEVEL_DIR)/port_buffers.tcl
export SLEW_MARGIN = 20

# ROUTING
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

# SCAN
# The top's own flops form the first five chains, and the reset synchronizers stay off them.
export SCAN_CHAINS = 5
export SCAN_EXCLUDE = u_clk_reset_sync.* u_axi_reset_sync.* u_axi_reset_clk_sync.*
# The chains are then reordered so that each crosses from clk to axi_clk at most once.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_domains.tcl
