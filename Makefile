FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

PARTITIONS := vrf_slice vrf_ctrl
LEVELS := nidd_vrf $(PARTITIONS)
NUM_CORES := 4
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# The platform overwrites DONT_USE_CELLS from its own list, so ours goes on the command line.
# DFFHQx4 has no scan twin, so every register must map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all
all: $(addprefix place-,$(PARTITIONS)) $(addprefix pictures-,$(PARTITIONS)) place-nidd_vrf pictures-nidd_vrf

# ORFS CALLS
# Only the do- targets are used, so ORFS never rebuilds a stage on file dates. Whether a
# stage runs is decided here, from a hash of its inputs kept beside its product. The do-
# targets of one call have no order among themselves, so each call runs them one by one.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/$(1)/orfs/results/asap7/$(1)/base

synth_inputs = flow/common/asap7.mk flow/$(1)/config.mk flow/cells/*
# A level's clock-tree, routing and ECO scripts are inputs of their own stages only.
tree_files = %/route.mk %/clock_tree.tcl %/post_cts.tcl %/pre_route.tcl %/rename_nets.tcl \
  %/eco_constraints.tcl
layout_inputs = $(addprefix flow/common/,asap7.mk grid.tcl edge_pins.tcl pdn.tcl repair_placed.tcl) \
  $(filter-out $(tree_files),$(wildcard flow/$(1)/*)) flow/scan/*
rtl_inputs = $(shell $(call orfs,$(1)) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
sdc_input = $(shell $(call orfs,$(1)) print-SDC_FILE | sed -n 's/^SDC_FILE: //p')

# A stage's settings file is one of its hashed inputs. Paths in it are written relative to the
# checkout, so that a checkout in another folder keeps the stages whose inputs are unchanged:
# with absolute paths, a clone elsewhere built every level again from its clock tree on.
settings_text = $(subst $(CURDIR)/,,$(1))

# $(1) product, $(2) input files, $(3) commands that build and publish the product
define staged
	@mkdir -p $(dir $(1))
	@hash=$$( (cat $(2); echo '$(DONT_USE_CELLS)') | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1).hash; \
	  $(3) || exit 1; \
	  echo $$hash > $(1).hash; \
	fi
endef

# STAGES
.PHONY: $(addprefix synth-,$(PARTITIONS))
$(addprefix synth-,$(PARTITIONS)): synth-%:
	$(call staged,build/$*/synth.v,$(call synth_inputs,$*) $(call rtl_inputs,$*),\
	  $(call orfs,$*) do-yosys-canonicalize do-yosys && \
	  cp $(call results,$*)/1_2_yosys.v build/$*/synth.v)

.PHONY: $(addprefix floorplan-,$(PARTITIONS))
$(addprefix floorplan-,$(PARTITIONS)): floorplan-%: synth-%
	$(call staged,build/$*/floorplan.odb,build/$*/synth.v.hash $(call layout_inputs,$*) $(call sdc_input,$*),\
	  cp $(call sdc_input,$*) $(call results,$*)/1_2_yosys.sdc && \
	  $(call orfs,$*) do-1_synth do-floorplan && \
	  cp $(call results,$*)/2_floorplan.odb build/$*/floorplan.odb)

.PHONY: $(addprefix place-,$(PARTITIONS))
$(addprefix place-,$(PARTITIONS)): place-%: floorplan-%
	$(call staged,build/$*/placed.odb,build/$*/floorplan.odb.hash $(call layout_inputs,$*),\
	  $(call orfs,$*) do-place && \
	  cp $(call results,$*)/3_place.odb build/$*/placed.odb && \
	  cp $(call results,$*)/3_place.sdc build/$*/placed.sdc && \
	  cp $(call results,$*)/scan_chains.txt build/$*/scan_chains.txt)

# PICTURES
.PHONY: $(addprefix pictures-,$(PARTITIONS))
$(addprefix pictures-,$(PARTITIONS)): pictures-%: place-%
	$(call staged,build/$*/pictures/placed.png,build/$*/placed.odb.hash flow/common/pictures.tcl,\
	  ODB=build/$*/placed.odb PICTURE=build/$*/pictures/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/pictures.tcl > build/$*/pictures/pictures.log 2>&1)

# Routed levels, with their wiring.
.PHONY: $(addprefix routed-pictures-,$(LEVELS))
$(addprefix routed-pictures-,$(LEVELS)): routed-pictures-%: eco-%
	$(call staged,build/$*/pictures/routed.png,build/$*/eco/final.odb.hash flow/common/pictures.tcl,\
	  ODB=build/$*/eco/final.odb PICTURE=build/$*/pictures/routed.png WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/pictures.tcl > build/$*/pictures/routed.log 2>&1)

# RUN RECORD PICTURES
# Scaled copies of the placed pictures for runs/, which is committed.
.PHONY: runs-pictures
runs-pictures: $(addprefix pictures-,$(PARTITIONS)) pictures-nidd_vrf
	mkdir -p runs/pictures
	convert build/nidd_vrf/pictures/placed.png -resize 800x runs/pictures/nidd_vrf_placed.png
	convert build/vrf_slice/pictures/placed.png -resize 400x runs/pictures/vrf_slice_placed.png
	convert build/vrf_ctrl/pictures/placed.png -resize 1000x runs/pictures/vrf_ctrl_placed.png

.PHONY: runs-routed-pictures
runs-routed-pictures: $(addprefix routed-pictures-,$(LEVELS))
	mkdir -p runs/pictures
	convert build/nidd_vrf/pictures/routed.png -resize 800x runs/pictures/nidd_vrf_routed.png
	convert build/vrf_slice/pictures/routed.png -resize 400x runs/pictures/vrf_slice_routed.png
	convert build/vrf_ctrl/pictures/routed.png -resize 1000x runs/pictures/vrf_ctrl_routed.png

# REPORTS
.PHONY: $(addprefix timing-,$(PARTITIONS))
$(addprefix timing-,$(PARTITIONS)): timing-%: place-%
	@mkdir -p build/$*/reports
	ODB=$(CURDIR)/build/$*/placed.odb SDC=$(call sdc_input,$*) \
	  $(call orfs,$*) run TIMING_MODE=func RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=placed_timing > build/$*/reports/placed_timing.txt

# CHECKS
.PHONY: check-floorplan
check-floorplan: $(addprefix place-,$(PARTITIONS))
	for level in $(PARTITIONS); do \
	  ODB=build/$$level/placed.odb CONFIG=flow/$$level/config.mk \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl || exit 1; \
	done

# TESTS
# Each own check must fail on its bad input under tests/cases.
.PHONY: test-check-floorplan
test-check-floorplan: place-vrf_slice
	for edit in tests/cases/check_floorplan/*.tcl; do \
	  status=0; \
	  ODB=build/vrf_slice/placed.odb CONFIG=flow/vrf_slice/config.mk EDIT=$$edit \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > build/vrf_slice/check_$$(basename $$edit .tcl).log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^CHECK FAILED' build/vrf_slice/check_$$(basename $$edit .tcl).log; then \
	    echo "check_floorplan did not fail on $$edit"; exit 1; \
	  fi; \
	done

# The ECO stage's figures (eco_figures in flow/common/eco.mk) are read from its four mode and
# corner sessions and its route log: a good log reads its worst setup, hold and slew count, and
# a session short, an unparsed figure or a missing slew count stop the stage.
.PHONY: test-eco-figures
test-eco-figures:
	@$(call eco_figures,tests/cases/eco_figures/good) && \
	if [ "$$setup $$hold $$slew" != "18.2 -0.4 0" ]; then \
	  echo "the ECO figures of good read setup $$setup, hold $$hold, slew $$slew"; exit 1; \
	fi
	@for case in short unparsed no_slew; do \
	  if output=$$( $(call eco_figures,tests/cases/eco_figures/$$case) ); then \
	    echo "the ECO figures check passed $$case"; exit 1; \
	  fi; \
	  echo "$$output" | grep -q "^ECO figures unreadable" || { echo "the ECO figures check failed $$case without its message"; exit 1; }; \
	done
	@echo "test-eco-figures: good read; short, unparsed and no_slew refused"

.PHONY: xcheck test-xcheck
xcheck:
	scripts/xcheck.sh

test-xcheck:
	status=0; scripts/xcheck.sh tests/cases/xcheck/unreset_dispatch_queue.patch > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "xcheck did not fail on a dispatch queue without reset"; exit 1; fi

.PHONY: $(addprefix scan-,$(PARTITIONS)) test-scan-shift
$(addprefix scan-,$(PARTITIONS)): scan-%: place-%
	scripts/scan_shift.sh $*

# The same on the routed levels, the top with its partitions' routed netlists.
.PHONY: $(addprefix scan-final-,$(LEVELS))
$(addprefix scan-final-,$(LEVELS)): scan-final-%: eco-%
	ODB=build/$*/eco/final.odb scripts/scan_shift.sh $*

test-scan-shift: place-vrf_ctrl
	status=0; scripts/scan_shift.sh vrf_ctrl tests/cases/scan_shift/bypassed_flop.tcl > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan shift did not fail on a bypassed flop"; exit 1; fi

# BENCH TESTS
TESTS_BUILD ?= build/tests
bench_sources = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# The bench under a top that deposits a power-up state of the reset synchronizers, every other
# register at zero, and reads ID from the first axi_aclk edge after the power-on reset.
.PHONY: test-axi-power-on
test-axi-power-on:
	@mkdir -p $(TESTS_BUILD)/axi_power_on
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(TESTS_BUILD)/axi_power_on/obj --top-module nidd_vrf_power_on -o power_on \
	  views/fakeregfile_128x64.sv $(bench_sources) tests/axi_power_on/nidd_vrf_power_on.sv \
	  > $(TESTS_BUILD)/axi_power_on/build.log 2>&1 || { tail -20 $(TESTS_BUILD)/axi_power_on/build.log; exit 1; }
	@status=0; timeout 300 $(TESTS_BUILD)/axi_power_on/obj/power_on +test=power_on +period_ns=1 +verilator+rand+reset+0 \
	  > $(TESTS_BUILD)/axi_power_on/run.log 2>&1 || status=$$?; \
	grep -v '^- \|^$$' $(TESTS_BUILD)/axi_power_on/run.log || true; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- \|^$$' $(TESTS_BUILD)/axi_power_on/run.log | tail -n1)" != "BENCH PASS" ]; then \
	  echo "test-axi-power-on: failed"; exit 1; \
	fi

# The workload on seeds 1 to 16, each at or above the threshold.
.PHONY: workload-rate
RATE_THRESHOLD ?= 0.85
workload-rate:
	tb/workload_rate.sh $(TESTS_BUILD)/workload_rate $(RATE_THRESHOLD)

# SIGN-OFF
# A run with --only or --early gets a folder of its own, because every run empties its folder.

.PHONY: $(addprefix function-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff_ci/function/$*

.PHONY: $(addprefix early-,$(LEVELS))
early-vrf_slice early-vrf_ctrl: early-%: place-%
	signoff run signoff/$*.toml --early build/$*/placed.odb --out build/signoff_ci/early/$*

early-nidd_vrf: synth-nidd_vrf
	signoff run signoff/nidd_vrf.toml --early build/nidd_vrf/synth.v -D blocks=$(EARLY_VIEWS) \
	  --out build/signoff_ci/early/nidd_vrf

# WHOLE RUNS
# Every level is built to GDS and judged whole in both modes, the partitions first, since
# the top's check of its levels reads their runs. Each run and each own report is attempted,
# and the target fails at the end if any failed.
.PHONY: $(addprefix signoff-,$(LEVELS)) signoff
SIGNOFF_CORES ?= 4
signoff-vrf_slice signoff-vrf_ctrl: signoff-%: eco-%
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --record

signoff-nidd_vrf: eco-nidd_vrf
	cmp build/nidd_vrf/power_sources.toml signoff/nidd_vrf.power.toml || \
	  { echo "the bump feed points changed: run make power-sources"; exit 1; }
	signoff run signoff/nidd_vrf.toml -j $(SIGNOFF_CORES) --record

# The top's feed points are written by flow/nidd_vrf/bumps.tcl at the floorplan and committed
# as signoff/nidd_vrf.power.toml, which the top's configuration includes.
.PHONY: power-sources
power-sources: floorplan-nidd_vrf
	cp build/nidd_vrf/power_sources.toml signoff/nidd_vrf.power.toml

SIGNOFF_LEVEL_STEPS := $(addprefix signoff-,$(PARTITIONS)) signoff-nidd_vrf
SIGNOFF_REPORT_STEPS := \
  $(foreach level,$(LEVELS),$(addprefix clock-report-$(level)-,slow typical fast) layout-report-$(level)) \
  flat-timing ir-split test-clock-report test-flat-timing $(addprefix scan-final-,$(LEVELS)) xcheck coverage
SIGNOFF_STEPS := $(SIGNOFF_LEVEL_STEPS) $(SIGNOFF_REPORT_STEPS)
# Steps that would build the top again; they are not tried once its build has failed.
SIGNOFF_TOP_BUILDS := signoff-nidd_vrf scan-final-nidd_vrf test-clock-report

# The two partitions are built side by side (each stage at its own fixed thread count), and
# their sign-off runs, one after the other, go on beside the top's build. If a partition's
# build fails, the steps run one by one instead, so that no stage is built by two makes at once.
# Each step is attempted, and the target fails at the end if any failed.
signoff:
	@failed=""; mkdir -p build/logs; \
	if $(MAKE) --no-print-directory -k -j2 $(addprefix eco-,$(PARTITIONS)); then \
	  ( for level in $(PARTITIONS); do \
	      status=0; \
	      $(MAKE) --no-print-directory signoff-$$level > build/logs/signoff-$$level.log 2>&1 || status=$$?; \
	      echo $$status > build/logs/signoff-$$level.status; \
	    done ) & partitions=$$!; \
	  steps="signoff-nidd_vrf $(SIGNOFF_REPORT_STEPS)"; \
	  if ! $(MAKE) --no-print-directory eco-nidd_vrf; then \
	    failed="$$failed eco-nidd_vrf $(SIGNOFF_TOP_BUILDS)"; \
	    steps="$(filter-out $(SIGNOFF_TOP_BUILDS),$(SIGNOFF_REPORT_STEPS))"; \
	  fi; \
	  wait $$partitions; \
	  for level in $(PARTITIONS); do \
	    cat build/logs/signoff-$$level.log; \
	    [ "$$(cat build/logs/signoff-$$level.status)" = 0 ] || failed="$$failed signoff-$$level"; \
	  done; \
	else \
	  failed="$$failed partition-layouts"; \
	  steps="$(SIGNOFF_STEPS)"; \
	fi; \
	for step in $$steps; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps passed"

# CONTINUOUS INTEGRATION
# The function checks need no layout, so they run beside the partition flows.
CI_STEPS := $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS)) test-layout-report \
  check-floorplan test-check-floorplan xcheck test-xcheck $(addprefix scan-,$(PARTITIONS)) test-scan-shift \
  coverage test-ir-split test-handoff test-eco-figures test-axi-power-on

.PHONY: ci
ci:
	$(MAKE) --no-print-directory -j3 $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff_ci

include flow/nidd_vrf/rules.mk
include flow/common/route.mk
include flow/nidd_vrf/route.mk
include flow/common/eco.mk
include scripts/reports.mk
include tb/coverage.mk
include scripts/flat.mk
include scripts/handoff.mk
