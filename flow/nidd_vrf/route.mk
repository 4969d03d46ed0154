# TOP LEVEL CLOCK TREE, ROUTING AND GDS
# Uses orfs, staged, results, sdc_input and top_views from the Makefile and rules.mk. The
# stage settings go on the command line, so that the placement stage and its hash stay as
# they are.
top_tree_scripts = $(addprefix flow/nidd_vrf/,clock_tree.tcl post_cts.tcl)

# Target latency of the top logic's trees below their taps, in ps at the slow and the fast
# corner, so that the top's registers meet the partitions' registers in flat timing. Flat
# timing of the sixth closure pass's top (runs/sixth_pass.rst) put every slice's registers
# 317.2 and 185.0 ps after the slice's clock pin, and the top's registers 346.9 and 187.4 ps
# after their taps, where this stage had estimated the top's trees at 340.4 and 182.0 ps on
# placement parasitics: the routed trees come out 6.5 and 5.4 ps longer than estimated. The
# target is the slices' latency less that difference. The earlier target of 313 and 201 ps
# left the top's registers 33.3 ps after the flat register mean at the slow corner, which
# took flat setup to -34.1 ps on dsp_opcode and hold to -11.8 ps on in_lane_mask.
PARTITION_LATENCY = 311 180

# The H-tree and its taps come from clock_tree.tcl, which also hands the builder its nets.
# post_cts.tcl builds the top logic's trees to the partitions' latency, joins the axi_aclk
# port to the divided clock's tree and repairs timing after the constraints are read again.
top_tree_settings = SKIP_CTS_REPAIR_TIMING=1 \
	PRE_CTS_TCL=$(CURDIR)/flow/nidd_vrf/clock_tree.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/nidd_vrf/post_cts.tcl \
	PARTITION_LATENCY='$(PARTITION_LATENCY)' \
	CTS_BUF_LIST='BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R' \
	CTS_CLUSTER_SIZE=20 \
	CTS_CLUSTER_DIAMETER=40 \
	HOLD_SLACK_MARGIN=5

# Repair at global route stalled on both partitions, so it is skipped here too, and timing is
# repaired on the routed database. Small overflow is left to detailed routing.
# The global router's layer assignment weighs each layer's resistance for the critical nets
# (-resistance_aware, in the ECO's global routes too). Without it, the nets from the dispatch
# station to the south ports ran 70 um on M2 along the channel and 112 um on M3 down a slice
# gap, and dsp_opcode missed by 179.3 ps in flat timing of the routed second rebuild. On that
# rebuild's tree database, global routing without it read -207.7 ps on the dsp_ outputs and
# -19.5 ps with it, with no overflow either way (runs/third_rebuild.rst).
top_route_settings = HOLD_SLACK_MARGIN=5 SKIP_INCREMENTAL_REPAIR=1 ENABLE_RESISTANCE_AWARE=1 \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/nidd_vrf/pre_route.tcl \
	GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion -resistance_aware'

# The partitions' layouts are merged into the top's GDS. The register-file macros inside
# them have no layout and stay allowed empty (GDS_ALLOW_EMPTY in the platform settings).
partition_gds = $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/eco/final.gds)

.PHONY: cts-nidd_vrf route-nidd_vrf final-nidd_vrf
cts-nidd_vrf: place-nidd_vrf
	$(file >build/nidd_vrf/cts.settings,$(call settings_text,$(top_tree_settings)))
	$(call staged,build/nidd_vrf/cts.odb,build/nidd_vrf/placed.odb.hash $(top_tree_scripts) build/nidd_vrf/cts.settings \
	  $(call sdc_input,nidd_vrf) $(top_views),\
	  LEVEL_SDC=$(call sdc_input,nidd_vrf) $(call orfs,nidd_vrf) NUM_CORES=$(ROUTE_CORES_nidd_vrf) $(top_tree_settings) do-cts && \
	  cp $(call results,nidd_vrf)/4_cts.odb build/nidd_vrf/cts.odb && \
	  cp $(call results,nidd_vrf)/4_cts.sdc build/nidd_vrf/cts.sdc)

route-nidd_vrf: cts-nidd_vrf
	$(file >build/nidd_vrf/route.settings,$(call settings_text,$(top_route_settings)))
	$(call staged,build/nidd_vrf/routed.odb,build/nidd_vrf/cts.odb.hash build/nidd_vrf/route.settings \
	  flow/nidd_vrf/pre_route.tcl,\
	  $(call orfs,nidd_vrf) NUM_CORES=$(ROUTE_CORES_nidd_vrf) $(top_route_settings) do-route && \
	  cp $(call results,nidd_vrf)/5_route.odb build/nidd_vrf/routed.odb && \
	  cp $(call results,nidd_vrf)/5_route.sdc build/nidd_vrf/routed.sdc)

final-nidd_vrf: route-nidd_vrf $(addprefix eco-,$(PARTITIONS))
	$(call staged,build/nidd_vrf/final.odb,build/nidd_vrf/routed.odb.hash build/nidd_vrf/route.settings flow/nidd_vrf/rename_nets.tcl \
	  $(foreach level,$(PARTITIONS),build/$(level)/eco/final.odb.hash),\
	  $(call orfs,nidd_vrf) NUM_CORES=$(ROUTE_CORES_nidd_vrf) $(top_route_settings) ADDITIONAL_GDS='$(partition_gds)' do-finish do-gds && \
	  for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do \
	    cp $(call results,nidd_vrf)/$$file build/nidd_vrf/$${file#6_}; \
	  done && \
	  ODB=build/nidd_vrf/final.odb openroad -no_init -no_splash -threads 1 -exit flow/nidd_vrf/rename_nets.tcl)
