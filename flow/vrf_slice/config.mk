export DESIGN_NAME = vrf_slice
export DESIGN_NICKNAME = vrf_slice

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export REPO_DIR := $(abspath $(LEVEL_DIR)/../..)

include $(REPO_DIR)/flow/common/asap7.mk

# SOURCES
export VERILOG_FILES = $(addprefix $(REPO_DIR)/,rtl/vrf_pkg.sv rtl/vrf_sram.sv rtl/vrf_slice.sv flow/cells/vrf_clock_gate.v)
export SDC_FILE ?= $(REPO_DIR)/flow/constraints/vrf_slice.sdc
export TIMING_MODE = merged

# FLOORPLAN
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
# The first synthesis gave 2,719 um2 of cells; with the eight macros (2,247 um2) that fills
# the 75.6 x 136.08 um core to 48%. The outline is taller than wide, so that four slices
# side by side and control above them give the die near 2:1.
export DIE_AREA = 0 0 77.76 138.24
export CORE_AREA = 1.08 1.08 76.68 137.16

# FLOORPLAN TARGETS
export TARGET_UTILIZATION = 48
export MACRO_ORIENTATIONS = u_bank0_*:R0 u_bank1_*:MY u_bank2_*:R0 u_bank3_*:MY
# The dispatch and write handshakes, bank and row come from the south ports through the top,
# so their pins sit on the south edge beside the operands and the write data.
export PIN_SIDES = clk:north reset:north read_*:north select_*:north write_bank*:south \
  write_row*:south dispatch_take:south write_accept:south operand*:south write_data*:south \
  write_lane_mask*:south scan_*:east test_mode:east

# SCAN
export SCAN_CHAINS = 12
