# CLOCK TREE AND ROUTING STAGES
# Uses orfs, staged, results and sdc_input from the Makefile. The stage settings go on the
# command line, as DONT_USE_CELLS does, so that the placement stage and its hash stay as
# they are. Each stage hashes its own settings, written to a file beside its product.
tree_scripts = $(addprefix flow/common/,clock_tree.tcl macro_clocks.tcl post_cts.tcl)

# Thread counts of the tree, routing and GDS stages are fixed for each level, because the
# detailed router's result depends on them.
ROUTE_CORES_vrf_slice = 8
ROUTE_CORES_vrf_ctrl = 4
ROUTE_CORES_nidd_vrf = 8

# Clusters of 30 registers over 60 um left the leaf nets' slew near 70 ps at the slow
# corner, over the kit's 60 ps, so the leaves are smaller.
# The tree is repaired by post_cts.tcl after the constraints are read again. A hold margin
# of 20 ps put about 5,000 buffers on the scan chains alone, so the tree and the global
# route repair with 5 ps.
tree_settings = SKIP_CTS_REPAIR_TIMING=1 \
	PRE_CTS_TCL=$(CURDIR)/flow/common/clock_tree.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/common/post_cts.tcl \
	CTS_BUF_LIST='BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R' \
	CTS_CLUSTER_SIZE=20 \
	CTS_CLUSTER_DIAMETER=40 \
	HOLD_SLACK_MARGIN=5

# A level's own tree scripts run first and then source the common ones: the slice clones
# its write register's clock gate before the tree (flow/vrf_slice/clock_tree.tcl), and clocks
# its read pointer one level up the built tree (flow/vrf_slice/post_cts.tcl).
tree_settings_vrf_slice = PRE_CTS_TCL=$(CURDIR)/flow/vrf_slice/clock_tree.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/vrf_slice/post_cts.tcl

# Repair at global route ran for over ten minutes without progress on both partitions, the
# slice trading hold buffers against setup on its write register. Routing goes on without it,
# and the remaining misses are repaired on the routed database.
# The global router's layer assignment weighs each layer's resistance for the critical nets
# (-resistance_aware, in the ECO's global routes too). Both partitions' misses of the second
# rebuild grew once routed (control's collector rows from +10.1 ps on placement parasitics to
# -16.7 ps extracted). On that rebuild's tree databases, global routing read control's worst
# setup at -88.7 ps without it and -22.6 ps with it (TNS -4,668 and -177 ps), and the slice's
# operand outputs at -87.6 and -70.2 ps, with no overflow either way (runs/third_rebuild.rst).
route_settings = HOLD_SLACK_MARGIN=5 SKIP_INCREMENTAL_REPAIR=1 ENABLE_RESISTANCE_AWARE=1 \
	GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -resistance_aware'

.PHONY: $(addprefix cts-,$(PARTITIONS))
$(addprefix cts-,$(PARTITIONS)): cts-%: place-%
	$(file >build/$*/cts.settings,$(call settings_text,$(strip $(tree_settings) $(tree_settings_$*))))
	$(call staged,build/$*/cts.odb,build/$*/placed.odb.hash $(tree_scripts) $(wildcard flow/$*/clock_tree.tcl flow/$*/post_cts.tcl) build/$*/cts.settings $(call sdc_input,$*),\
	  LEVEL_SDC=$(call sdc_input,$*) $(call orfs,$*) NUM_CORES=$(ROUTE_CORES_$*) $(tree_settings) $(tree_settings_$*) do-cts && \
	  cp $(call results,$*)/4_cts.odb build/$*/cts.odb && \
	  cp $(call results,$*)/4_cts.sdc build/$*/cts.sdc)

.PHONY: $(addprefix route-,$(PARTITIONS))
$(addprefix route-,$(PARTITIONS)): route-%: cts-%
	$(file >build/$*/route.settings,$(call settings_text,$(route_settings)))
	$(call staged,build/$*/routed.odb,build/$*/cts.odb.hash build/$*/route.settings,\
	  $(call orfs,$*) NUM_CORES=$(ROUTE_CORES_$*) $(route_settings) do-route && \
	  cp $(call results,$*)/5_route.odb build/$*/routed.odb && \
	  cp $(call results,$*)/5_route.sdc build/$*/routed.sdc)

# FILL, REPORT AND GDS
.PHONY: $(addprefix final-,$(PARTITIONS))
$(addprefix final-,$(PARTITIONS)): final-%: route-%
	$(call staged,build/$*/final.odb,build/$*/routed.odb.hash build/$*/route.settings,\
	  $(call orfs,$*) NUM_CORES=$(ROUTE_CORES_$*) $(route_settings) SKIP_REPORT_METRICS=1 do-finish do-gds && \
	  for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do \
	    cp $(call results,$*)/$$file build/$*/$${file#6_}; \
	  done)
