# ECO STAGE
# Uses orfs, staged and sdc_input from the Makefile, route_settings from route.mk, and
# top_route_settings, partition_gds and top_views from the top's route.mk and rules.mk.
# The stage repairs a routed level in an ORFS variant of its own (eco): eco.tcl repairs and
# routes, eco_route.tcl finishes the route in sessions of its own and extracts, vt_swap.tcl
# swaps thresholds, and the variant streams the GDS. The results go to build/LEVEL/eco. If the
# pass leaves a miss, a second pass (variant eco2, logs in build/LEVEL/eco/second) repairs its
# result once more.
# ECO_SOURCE and ECO_BUILD move its input and its results, for trial runs on other databases.
ECO_SOURCE ?= build
ECO_BUILD ?= build

# The stage runs at its level's fixed thread count (ROUTE_CORES_LEVEL in route.mk), since
# detailed routing's result depends on it.
eco_files = odb gds v sdc spef
eco_scripts = flow/common/eco_session.tcl flow/common/eco_procs.tcl flow/common/eco_route.tcl \
  flow/common/eco_corners.tcl

# One pass: $(1) level, $(2) further ORFS settings, $(3) ORFS variant, $(4) the routed database
# and $(5) its parasitics, $(6) the folder for the logs and results.
define eco_pass
	work=$(abspath $(ECO_BUILD))/$(1)/orfs && \
	results=$$work/results/asap7/$(1)/$(3) && \
	mkdir -p $(6) && \
	rm -f $(6)/eco_route_*.log && \
	$(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=$(3) NUM_CORES=$(ROUTE_CORES_$(1)) $(2) \
	  ECO_INPUT=$(abspath $(4)) ECO_SPEF=$(abspath $(5)) \
	  LEVEL_SDC=$(call sdc_input,$(1)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco > $(6)/eco.log 2>&1 && \
	for pass in 1 2 3 4 5; do \
	  grep -q '^finished' $$results/eco_route_state && break; \
	  $(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=$(3) NUM_CORES=$(ROUTE_CORES_$(1)) $(2) \
	    ECO_SPEF=$(abspath $(5)) LEVEL_SDC=$(call sdc_input,$(1)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$$pass \
	    > $(6)/eco_route_$$pass.log 2>&1 || exit 1; \
	done && \
	if ! grep -q '^finished' $$results/eco_route_state; then \
	  echo "ECO route unfinished after five sessions: $$(cat $$results/eco_route_state)"; exit 1; \
	fi && \
	$(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=$(3) NUM_CORES=$(ROUTE_CORES_$(1)) $(2) \
	  LEVEL_SDC=$(call sdc_input,$(1)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap > $(6)/vt_swap.log 2>&1 && \
	$(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=$(3) $(2) do-gds > $(6)/gds.log 2>&1 && \
	for file in $(eco_files); do \
	  cp $$results/6_final.$$file $(6)/final.$$file; \
	done && \
	cp $$work/reports/asap7/$(1)/$(3)/vt_swaps.txt $(6)/vt_swaps.txt && \
	rm -f $(6)/corners.log && \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=$(3) NUM_CORES=$(ROUTE_CORES_$(1)) $(2) \
	      LEVEL_SDC=$(call sdc_input,$(1)) TIMING_MODE=$$mode CORNERS=$$corner \
	      run RUN_SCRIPT=$(CURDIR)/flow/common/eco_corners.tcl RUN_LOG_NAME_STEM=eco_corners_$${mode}_$$corner \
	      >> $(6)/corners.log 2>&1 || exit 1; \
	  done; \
	done && \
	grep "^ECO \|^setup \|^hold \|violations\|^worst register\|^hold buffers" $(6)/eco.log \
	  $(6)/eco_route_*.log && \
	grep "^SWAP \|^Swap " $(6)/vt_swap.log && \
	grep "^CORNER FIGURES" $(6)/corners.log
endef

# A pass leaves misses when the wires that it routed differ from the placement estimates on
# which it repaired them: the third rebuild's top went from +12.0 ps setup and +5.0 ps hold on
# estimates to -65.8 ps and -11.0 ps extracted (8.0 ps setup after the swaps). A second pass
# then repairs on the first pass's extraction, where only the cells that it changes are
# estimated. The misses are read from each pass's routed database and extraction in a session
# for each mode (func, shift) at each corner (slow, fast), one corner loaded, as sign-off times
# them (eco_corners.tcl): setup and hold are the worst of the four sessions, and slew
# violations come from the route. A figure that cannot be read, or a session short, fails the
# stage. The repair sessions' own figures load both corners, where the divided clocks mix the
# corners' latencies: the sixth closure pass's top read -6.0 ps of hold there after its first
# pass, which passed sign-off at +2.4 ps, and the stage kept a second pass at -0.4 ps.
# The second pass's result replaces the first's only if it is no worse: its worst timing miss
# (the lower of setup and hold below zero) is smaller, or equal with no more slew violations.
# Rerouting can move neighbouring long nets: on the fourth closure pass's top, a second pass
# that repaired 22 cells read -42.5 ps of setup after -8.0 ps in the first.
# $(1) the pass's log folder; sets setup, hold and slew in the shell
define eco_figures
	pattern='^CORNER FIGURES [a-z]* [a-z]*: setup WNS \(-\{0,1\}[0-9][0-9.]*\) hold WNS \(-\{0,1\}[0-9][0-9.]*\)$$' && \
	sessions=$$(grep -c '^CORNER FIGURES ' $(1)/corners.log || true) && \
	setups=$$(sed -n "s/$$pattern/\1/p" $(1)/corners.log) && \
	holds=$$(sed -n "s/$$pattern/\2/p" $(1)/corners.log) && \
	setup=$$(printf '%s\n' $$setups | sort -g | head -n 1) && \
	hold=$$(printf '%s\n' $$holds | sort -g | head -n 1) && \
	slew=$$(cat $(1)/eco_route_*.log | sed -n 's/^slew violations \([0-9]*\)$$/\1/p' | tail -n 1) && \
	if [ "$$sessions" != 4 ] || [ $$(echo $$setups | wc -w) != 4 ] || [ $$(echo $$holds | wc -w) != 4 ] || [ -z "$$slew" ]; then \
	  echo "ECO figures unreadable in $(1): $$sessions of 4 mode and corner sessions, setup '$$setups', hold '$$holds', slew violations '$$slew'"; exit 1; \
	fi
endef

# Each pass keeps its result with the stage's input hash (pass.hash in its folder), so that a
# stage stopped in its second pass, or after it, repeats neither pass on unchanged inputs: the
# slice's first pass took 3 h 18 min in the ninth closure pass. A first pass that runs again
# removes the second pass's folder, and the first pass's stamp goes before the second pass's
# result is copied over its files.
# $(1) level, $(2) further ORFS settings
define eco_run
	eco=$(ECO_BUILD)/$(1)/eco && \
	if [ -f $$eco/final.odb ] && [ "$$(cat $$eco/pass.hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "ECO first pass: kept from a run on the same inputs"; \
	else \
	  rm -f $$eco/pass.hash && rm -rf $$eco/second && \
	  $(call eco_pass,$(1),$(2),eco,$(ECO_SOURCE)/$(1)/final.odb,$(ECO_SOURCE)/$(1)/final.spef,$(ECO_BUILD)/$(1)/eco) && \
	  echo $$hash > $$eco/pass.hash; \
	fi && \
	$(call eco_figures,$(ECO_BUILD)/$(1)/eco) && \
	echo "ECO first pass: setup WNS $$setup, hold WNS $$hold, slew violations $$slew" && \
	if awk -v s="$$setup" -v h="$$hold" -v v="$$slew" 'BEGIN { exit !(s < 0 || h < 0 || v > 0) }'; then \
	  echo "ECO second pass on the first pass's extraction" && \
	  first="$$setup $$hold $$slew" && \
	  if [ -f $$eco/second/final.odb ] && [ "$$(cat $$eco/second/pass.hash 2>/dev/null)" = "$$hash" ]; then \
	    echo "ECO second pass: kept from a run on the same inputs"; \
	  else \
	    rm -f $$eco/second/pass.hash && \
	    $(call eco_pass,$(1),$(2),eco2,$(ECO_BUILD)/$(1)/eco/final.odb,$(ECO_BUILD)/$(1)/eco/final.spef,$(ECO_BUILD)/$(1)/eco/second) && \
	    echo $$hash > $$eco/second/pass.hash; \
	  fi && \
	  $(call eco_figures,$(ECO_BUILD)/$(1)/eco/second) && \
	  echo "ECO second pass: setup WNS $$setup, hold WNS $$hold, slew violations $$slew" && \
	  if echo "$$first $$setup $$hold $$slew" | awk '{ \
	       m1 = ($$1 < $$2 ? $$1 : $$2); if (m1 > 0) m1 = 0; \
	       m2 = ($$4 < $$5 ? $$4 : $$5); if (m2 > 0) m2 = 0; \
	       exit !(m2 > m1 || (m2 == m1 && $$6 <= $$3)) }'; then \
	    echo "ECO result: the second pass's" && \
	    rm -f $$eco/pass.hash && \
	    for file in $(eco_files); do \
	      cp $$eco/second/final.$$file $$eco/final.$$file; \
	    done; \
	  else \
	    echo "ECO result: the first pass's, since the second pass's figures are worse"; \
	  fi; \
	fi
endef

# A level's own ECO settings: the slice pads hold endpoints short of 5 ps after the repair,
# since its route takes a few ps from the macro read addresses (eco.tcl, HOLD LEFTOVERS), and
# its repairs may swap scan registers to their low and super-low threshold flavours
# (eco.tcl, SCAN REGISTERS' THRESHOLDS), and its route starts with the whole block (eco.tcl,
# DETAILED ROUTING). Control's ECO met its targets without them.
eco_settings_vrf_slice := ECO_HOLD_PAD_SLACK=5 ECO_REGISTER_FLAVOURS='SDFHx1_ASAP7_75t_*L' ECO_ROUTE_WHOLE=1

.PHONY: $(addprefix eco-,$(LEVELS))
$(addprefix eco-,$(PARTITIONS)): eco-%: final-%
	$(call staged,$(ECO_BUILD)/$*/eco/final.odb,$(ECO_SOURCE)/$*/final.odb.hash flow/common/eco.tcl $(eco_scripts) flow/common/vt_swap.tcl \
	  flow/common/eco.mk $(call sdc_input,$*),\
	  $(call eco_run,$*,$(route_settings) $(eco_settings_$*)))

# The top is repaired against the views of its repaired partitions, and its GDS takes in
# their repaired layouts. Its registers clocked more than 50 ps after the register mean move
# to a leaf of their tree beside them (eco.tcl, LATE REGISTERS): the fifth closure pass's top
# had five registers on a leaf 200 um away, 100.4 ps past the port registers' mean at SS. Its
# nets with a load over 288 ps of slew on the extracted wires (90% of the 320 ps limit) get a
# buffer beside their driver before the repairs (eco.tcl, SLEW ON ROUTED WIRES). Its hold is
# repaired to 12 ps rather than 5 ps: in the eleventh closure pass the top's sign-off read
# +4.0 ps of hold at FF on the partitions' views, and flat timing -5.7 ps on a path from
# control into the station.
eco-nidd_vrf: final-nidd_vrf $(addprefix eco-,$(PARTITIONS)) $(addprefix abstract-,$(PARTITIONS))
	$(call staged,$(ECO_BUILD)/nidd_vrf/eco/final.odb,$(ECO_SOURCE)/nidd_vrf/final.odb.hash flow/common/eco.tcl $(eco_scripts) flow/common/vt_swap.tcl flow/common/eco.mk \
	  flow/nidd_vrf/eco_constraints.tcl $(call sdc_input,nidd_vrf) $(top_views) \
	  $(foreach level,$(PARTITIONS),$(ECO_BUILD)/$(level)/eco/final.odb.hash),\
	  $(call eco_run,nidd_vrf,$(top_route_settings) ADDITIONAL_GDS='$(partition_gds)' \
	    ECO_CONSTRAINTS=$(CURDIR)/flow/nidd_vrf/eco_constraints.tcl ECO_LATE_REGISTER=50 ECO_SLEW_BUFFER_PS=288 ECO_HOLD_MARGIN=12))
