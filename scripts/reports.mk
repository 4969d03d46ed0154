# OWN REPORTS
# Uses orfs, sdc_input, PARTITIONS and LEVELS from the Makefile. The reports read a level's
# final database and build nothing, so a missing database fails them.
# CORNER, ODB, SPEF and CHAINS are options of these targets only. They are kept from the
# ORFS calls, where CORNER would replace the synthesis corner. An empty SPEF or CHAINS is an
# option too (estimated parasitics, no chain list), so whether they were given is noted first.
spef_given := $(filter-out undefined,$(origin SPEF))
chains_given := $(filter-out undefined,$(origin CHAINS))
CORNER ?= slow
MAKEOVERRIDES := $(filter-out CORNER=% ODB=% SPEF=% CHAINS=%,$(MAKEOVERRIDES))
unexport CORNER ODB SPEF CHAINS

kit_corner = $(or $(word 2,$(subst :, ,$(filter $(1):%,slow:WC fast:BC typical:TC))),\
  $(error CORNER is slow, fast or typical, not $(1)))
kit_libs = $(shell $(call orfs,$(1)) print-$(2)_NLDM_LIB_FILES | sed -n 's/^$(2)_NLDM_LIB_FILES: //p')
macro_lib = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# $(1) level, $(2) corner
report_libs = $(call kit_libs,$(1),$(call kit_corner,$(2))) $(macro_lib) \
  $(if $(filter nidd_vrf,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/abstract/$(level)_$(2).lib))
report_odb = $(if $(ODB),$(ODB),build/$(1)/eco/final.odb)
report_spef = $(if $(spef_given),$(SPEF),build/$(1)/eco/final.spef)
report_chains = $(if $(chains_given),$(CHAINS),build/$(1)/scan_chains.txt)

# $(1) level, $(2) corner
clock_report = CORNER=$(2) LIB='$(call report_libs,$(1),$(2))' ODB=$(call report_odb,$(1)) SPEF=$(call report_spef,$(1)) \
  SDC=$(call sdc_input,$(1)) TIMING_MODE=func \
  openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl

.PHONY: $(addprefix clock-report-,$(LEVELS)) $(addprefix layout-report-,$(LEVELS))
$(addprefix clock-report-,$(LEVELS)): clock-report-%:
	@$(call clock_report,$*,$(CORNER))

# The same a corner at a time, as whole runs take them: clock-report-LEVEL-CORNER.
corner_reports = $(foreach corner,slow typical fast,$(addsuffix -$(corner),$(addprefix clock-report-,$(LEVELS))))
.PHONY: $(corner_reports)
$(corner_reports): clock-report-%:
	@$(call clock_report,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

$(addprefix layout-report-,$(LEVELS)): layout-report-%:
	ODB=$(call report_odb,$*) CHAINS=$(call report_chains,$*) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/layout_report.tcl

# TESTS
# A report that stops with an error also exits with 1, and the database may already miss a
# limit, so each case must end on the report's own failure line and add an item to the
# failures of the unedited database. Items are compared without their figures.
failure_items = sed -n 's/^[A-Z]* REPORT FAIL: //p' | sed 's/[-0-9.]//g' | tr ',' '\n' | sed 's/^ *//' | sort -u

# $(1) report command, $(2) cases, $(3) report name
define test_report
	reference=$$($(1) 2>&1 | tail -n 1) || true; \
	echo "unedited: $$reference"; \
	for edit in $(2); do \
	  status=0; \
	  output=$$(EDIT=$$edit $(1) 2>&1) || status=$$?; \
	  last=$$(echo "$$output" | tail -n 1); \
	  echo "$$(basename $$edit .tcl): $$last"; \
	  added=$$(comm -13 <(echo "$$reference" | $(failure_items)) <(echo "$$last" | $(failure_items))); \
	  if [ $$status -ne 1 ] || [ -z "$$added" ]; then \
	    echo "$(3) did not fail on $$edit"; exit 1; \
	  fi; \
	done
endef

.PHONY: test-clock-report test-layout-report
test-clock-report: $(if $(ODB),,eco-vrf_slice eco-nidd_vrf)
	$(call test_report,$(call clock_report,vrf_slice,fast),tests/cases/clock_report/*.tcl,clock_report)
	$(call test_report,$(call clock_report,nidd_vrf,slow),tests/cases/clock_report_top/*.tcl,clock_report)

test-layout-report: $(if $(ODB),,place-vrf_slice)
	$(call test_report,ODB=$(or $(ODB),build/vrf_slice/placed.odb) CHAINS=build/vrf_slice/scan_chains.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/layout_report.tcl,tests/cases/layout_report/*.tcl,layout_report)
