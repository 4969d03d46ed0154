# PARTITION ABSTRACTS
# The top's views come from the routed partition with its extracted parasitics. Views of the
# placed partition serve the top's synthesis, which reads only the ports, and its early
# sign-off run, so that neither waits for routing.
# Each corner's Liberty is written in a session of its own, because with several corners loaded
# every view gets the slow clock-to-output. The SDC loses its set_driving_cell first, because
# write_timing_model counts the input driver into every arc of the view.
# The written views carry no slew limit on their inputs, so the top's repairs and sign-off
# would not judge the slew that the top delivers to a partition pin. Each input gets the
# cells' own limit of 320 ps, the same at every corner.
ABSTRACT_CORNERS = slow fast typical
INPUT_SLEW_LIMIT = 320
EARLY_VIEWS = build/early_views

# $(1) level, $(2) stage stem, $(3) database, $(4) its SDC, $(5) its SPEF or nothing, $(6) view folder
define write_abstract
	work=$(CURDIR)/$(6)/orfs && \
	for corner in $(ABSTRACT_CORNERS); do \
	  results=$$work/results/asap7/$(1)/$$corner && \
	  mkdir -p $$results && \
	  cp $(3) $$results/$(2).odb && \
	  $(if $(5),cp $(5) $$results/$(2).spef &&) \
	  sed '/set_driving_cell/d' $(4) > $$results/$(2).sdc && \
	  $(call orfs,$(1)) WORK_HOME=$$work FLOW_VARIANT=$$corner \
	    ABSTRACT_SOURCE=$(2) CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    do-generate_abstract > $(6)/$$corner.log 2>&1 && \
	  sed -E 's/^( *)direction : input;/&\n\1max_transition : $(INPUT_SLEW_LIMIT);/' \
	    $$results/$(1)_$$corner.lib > $(6)/$(1)_$$corner.lib && \
	  grep -q 'max_transition : $(INPUT_SLEW_LIMIT);' $(6)/$(1)_$$corner.lib || exit 1; \
	done && \
	cp $$work/results/asap7/$(1)/slow/$(1).lef $(6)/$(1).lef
endef

.PHONY: $(addprefix abstract-,$(PARTITIONS)) $(addprefix early-abstract-,$(PARTITIONS))
$(addprefix abstract-,$(PARTITIONS)): abstract-%: eco-%
	$(call staged,build/$*/abstract/$*.lef,build/$*/eco/final.odb.hash flow/nidd_vrf/abstract.mk,\
	  $(call write_abstract,$*,6_final,build/$*/eco/final.odb,build/$*/eco/final.sdc,build/$*/eco/final.spef,build/$*/abstract))

$(addprefix early-abstract-,$(PARTITIONS)): early-abstract-%: place-%
	$(call staged,$(EARLY_VIEWS)/$*/abstract/$*.lef,build/$*/placed.odb.hash flow/nidd_vrf/abstract.mk,\
	  $(call write_abstract,$*,3_place,build/$*/placed.odb,build/$*/placed.sdc,,$(EARLY_VIEWS)/$*/abstract))
