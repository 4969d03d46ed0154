# ECO STAGE
# Uses orfs, staged and sdc_input from the Makefile, route_settings from route.mk, and
# top_route_settings, partition_gds and top_views from the top's route.mk and rules.mk.
# The stage repairs a routed level in an ORFS variant of its own (eco): eco.tcl repairs and
# routes, eco_route.tcl finishes the route in sessions of its own and extracts, vt_swap.tcl
# swaps thresholds, and the variant streams the GDS. The results go to build/LEVEL/eco.
# ECO_SOURCE and ECO_BUILD move its input and its results, for trial runs on other databases.
ECO_SOURCE ?= build
ECO_BUILD ?= build

# The stage runs at its level's fixed thread count (ROUTE_CORES_LEVEL in route.mk), since
# detailed routing's result depends on it.
eco_files = odb gds v sdc spef
eco_scripts = flow/common/eco_session.tcl flow/common/eco_procs.tcl flow/common/eco_route.tcl

# $(1) level, $(2) further ORFS settings
define eco_run
	work=$(abspath $(ECO_BUILD))/$(1)/orfs && \
	results=$$work/results/asap7/$(1)/eco && \
	mkdir -p $(ECO_BUILD)/$(1)/eco && \
	$(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES_$(1)) $(2) \
	  ECO_INPUT=$(abspath $(ECO_SOURCE))/$(1)/final.odb ECO_SPEF=$(abspath $(ECO_SOURCE))/$(1)/final.spef \
	  LEVEL_SDC=$(call sdc_input,$(1)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco > $(ECO_BUILD)/$(1)/eco/eco.log 2>&1 && \
	for pass in 1 2 3 4 5; do \
	  grep -q '^finished' $$results/eco_route_state && break; \
	  $(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES_$(1)) $(2) \
	    ECO_SPEF=$(abspath $(ECO_SOURCE))/$(1)/final.spef LEVEL_SDC=$(call sdc_input,$(1)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$$pass \
	    > $(ECO_BUILD)/$(1)/eco/eco_route_$$pass.log 2>&1 || exit 1; \
	done && \
	if ! grep -q '^finished' $$results/eco_route_state; then \
	  echo "ECO route unfinished after five sessions: $$(cat $$results/eco_route_state)"; exit 1; \
	fi && \
	$(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES_$(1)) $(2) \
	  LEVEL_SDC=$(call sdc_input,$(1)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap > $(ECO_BUILD)/$(1)/eco/vt_swap.log 2>&1 && \
	$(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=eco $(2) do-gds > $(ECO_BUILD)/$(1)/eco/gds.log 2>&1 && \
	for file in $(eco_files); do \
	  cp $$results/6_final.$$file $(ECO_BUILD)/$(1)/eco/final.$$file; \
	done && \
	cp $$work/reports/asap7/$(1)/eco/vt_swaps.txt $(ECO_BUILD)/$(1)/eco/vt_swaps.txt && \
	grep "^ECO \|^setup \|^hold \|violations\|^worst register\|^hold buffers" $(ECO_BUILD)/$(1)/eco/eco.log \
	  $(ECO_BUILD)/$(1)/eco/eco_route_*.log && \
	grep "^SWAP \|^Swap " $(ECO_BUILD)/$(1)/eco/vt_swap.log
endef

# A level's own ECO settings: the slice pads hold endpoints short of 5 ps after the repair,
# since its route takes a few ps from the macro read addresses (eco.tcl, HOLD LEFTOVERS).
eco_settings_vrf_slice := ECO_HOLD_PAD_SLACK=5

.PHONY: $(addprefix eco-,$(LEVELS))
$(addprefix eco-,$(PARTITIONS)): eco-%: final-%
	$(call staged,$(ECO_BUILD)/$*/eco/final.odb,$(ECO_SOURCE)/$*/final.odb.hash flow/common/eco.tcl $(eco_scripts) flow/common/vt_swap.tcl \
	  flow/common/eco.mk $(call sdc_input,$*),\
	  $(call eco_run,$*,$(route_settings) $(eco_settings_$*)))

# The top is repaired against the views of its repaired partitions, and its GDS takes in
# their repaired layouts.
eco-nidd_vrf: final-nidd_vrf $(addprefix eco-,$(PARTITIONS)) $(addprefix abstract-,$(PARTITIONS))
	$(call staged,$(ECO_BUILD)/nidd_vrf/eco/final.odb,$(ECO_SOURCE)/nidd_vrf/final.odb.hash flow/common/eco.tcl $(eco_scripts) flow/common/vt_swap.tcl flow/common/eco.mk \
	  flow/nidd_vrf/eco_constraints.tcl $(call sdc_input,nidd_vrf) $(top_views) \
	  $(foreach level,$(PARTITIONS),$(ECO_BUILD)/$(level)/eco/final.odb.hash),\
	  $(call eco_run,nidd_vrf,$(top_route_settings) ADDITIONAL_GDS='$(partition_gds)' \
	    ECO_CONSTRAINTS=$(CURDIR)/flow/nidd_vrf/eco_constraints.tcl))
