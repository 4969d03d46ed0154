# HAND-OFF VIEWS
# Uses staged, write_abstract, flat_runs and flat_sta from the Makefile, abstract.mk and flat.mk.
# SIGNED names the stage whose databases are signed off, and its folder under build/LEVEL.
# Left empty, it is the flow's final stage, whose files lie in build/LEVEL itself.
SIGNED ?= eco
SIGNOFF_RUNS ?= build/signoff
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work

signed_stage = $(or $(SIGNED),final)

# PARTITION ABSTRACTS
# Another stage's abstracts are written as the flow's are, one corner a session, from its own
# database and into its own folder.
ifeq ($(SIGNED),)
handoff_abstracts = $(addprefix abstract-,$(PARTITIONS))
else
handoff_abstracts = $(addprefix $(SIGNED)-abstract-,$(PARTITIONS))
.PHONY: $(handoff_abstracts)
$(handoff_abstracts): $(SIGNED)-abstract-%: $(SIGNED)-%
	$(call staged,build/$*/$(SIGNED)/abstract/$*.lef,build/$*/$(SIGNED)/final.odb.hash flow/nidd_vrf/abstract.mk scripts/handoff.mk,\
	  $(call write_abstract,$*,6_final,build/$*/$(SIGNED)/final.odb,build/$*/$(SIGNED)/final.sdc,\
	    build/$*/$(SIGNED)/final.spef,build/$*/$(SIGNED)/abstract))
endif

# HAND-OFF
# The netlists, SPEF and SDC by mode and corner are those that the sign-off runs read and
# wrote. The manifest fails when a run did not judge the database and GDS handed off.
.PHONY: handoff handoff-views
handoff: $(addprefix $(signed_stage)-,$(LEVELS)) $(handoff_abstracts)
	$(MAKE) --no-print-directory handoff-views

# Copies and lists the views as they stand, without bringing their stages up to date.
# Flat timing keeps its verdict in its reports, and fails the hand-off only when a run did
# not time the design.
handoff-views:
	test -n "$(HANDOFF_DIR)"
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/flat
	status=0; \
	for run in $(flat_runs); do \
	  corner=$${run#*_}; \
	  tag=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  MODE=$${run%_*} CORNER=$$corner FLAT_DIR=$(HANDOFF_WORK)/flat \
	    TOP_NETLIST=$(SIGNOFF_RUNS)/nidd_vrf/layout/final.v TOP_SPEF=$(SIGNOFF_RUNS)/nidd_vrf/parasitics/$$tag.spef \
	    SLICE_NETLIST=$(SIGNOFF_RUNS)/vrf_slice/layout/final.v SLICE_SPEF=$(SIGNOFF_RUNS)/vrf_slice/parasitics/$$tag.spef \
	    CTRL_NETLIST=$(SIGNOFF_RUNS)/vrf_ctrl/layout/final.v CTRL_SPEF=$(SIGNOFF_RUNS)/vrf_ctrl/parasitics/$$tag.spef \
	    $(flat_sta) > $(HANDOFF_WORK)/flat/$$run.log 2>&1 || true; \
	  if ! grep -q '^WORST SLACK' $(HANDOFF_WORK)/flat/$$run.txt 2>/dev/null; then \
	    echo "flat timing $$run did not time the design, see $(HANDOFF_WORK)/flat/$$run.log"; status=1; \
	  fi; \
	done; \
	SIGNED=$(SIGNED) SIGNED_STAGE=$(signed_stage) ABSTRACT_STAGE=$(if $(SIGNED),$(SIGNED)-abstract,abstract) \
	  SIGNOFF_RUNS=$(SIGNOFF_RUNS) WORK=$(HANDOFF_WORK) \
	  python3 scripts/handoff_manifest.py --views scripts/handoff.views --out $(HANDOFF_DIR) || status=1; \
	exit $$status

# TESTS
# A missing view, an empty view and a sign-off run on another file must each fail.
.PHONY: test-handoff
test-handoff:
	mkdir -p $(HANDOFF_WORK)/test
	for case in missing_view empty_view stale_run; do \
	  status=0; \
	  python3 scripts/handoff_manifest.py --views tests/cases/handoff/$$case.views --out $(HANDOFF_WORK)/test/$$case \
	    > $(HANDOFF_WORK)/test/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL: $$(sed -n 's/^# expect: //p' tests/cases/handoff/$$case.views)" \
	      $(HANDOFF_WORK)/test/$$case.log; then \
	    echo "the hand-off did not fail on $$case"; exit 1; \
	  fi; \
	done
