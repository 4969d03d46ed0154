# FLAT TIMING
# One sta session for each mode and corner, since a generated clock's latency mixes corners
# in a session that holds several.
FLAT_THREADS := 2
flat_runs := func_slow func_fast shift_slow shift_fast
flat_sta = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

# SPEF=none, the development switch, is handed on by hand, since the reports leave SPEF unexported.
flat_spef = SPEF='$(SPEF)'

.PHONY: flat-timing
flat-timing:
	@mkdir -p build/flat
	status=0; \
	for run in $(flat_runs); do \
	  rm -f build/flat/$$run.txt; \
	  MODE=$${run%_*} CORNER=$${run#*_} $(flat_spef) $(flat_sta) > build/flat/$$run.log 2>&1 || status=1; \
	  tail -n 1 build/flat/$$run.txt 2>/dev/null || echo "$$run: no report, see build/flat/$$run.log"; \
	done; \
	exit $$status

# Placed databases stand in for the routed levels while those are built. The run has no
# parasitics, so it proves the linking, the constraints and the path reports, and never passes.
.PHONY: flat-timing-dev
flat-timing-dev:
	@mkdir -p build/flat_dev
	for level in nidd_vrf vrf_slice vrf_ctrl; do \
	  ODB=build/$$level/placed.odb NETLIST=build/flat_dev/$$level.v \
	    openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/write_netlist.tcl \
	    > build/flat_dev/$$level.netlist.log 2>&1 || exit 1; \
	done
	SPEF=none FLAT_DIR=build/flat_dev TOP_NETLIST=build/flat_dev/nidd_vrf.v \
	  SLICE_NETLIST=build/flat_dev/vrf_slice.v CTRL_NETLIST=build/flat_dev/vrf_ctrl.v \
	  $(flat_sta) > build/flat_dev/func_slow.log 2>&1 || true
	cat build/flat_dev/func_slow.txt

# IR DROP BY LEVEL
.PHONY: ir-split
ir-split:
	@mkdir -p build/flat
	python3 scripts/ir_split.py | tee build/flat/ir_split.txt

# TESTS
# A missing parasitics file, a top netlist with one partition input cut, and func mode with
# scan_en left free must each fail.
flat_top_netlist = $(or $(TOP_NETLIST),$(firstword $(wildcard build/signoff/nidd_vrf/layout/final.v) build/nidd_vrf/eco/final.v))

.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p build/flat/test
	rm -f build/flat/test/absent.spef build/flat/test/func_slow.txt
	status=0; \
	SPEF= TOP_SPEF=build/flat/test/absent.spef FLAT_DIR=build/flat/test $(flat_sta) \
	  > build/flat/test/absent_spef.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL: missing input build/flat/test/absent.spef" build/flat/test/func_slow.txt; then \
	  echo "flat timing did not fail on a missing SPEF"; exit 1; \
	fi
	rm -f build/flat/test/func_slow.txt
	sed -f tests/cases/flat_timing/cut_select.sed $(flat_top_netlist) > build/flat/test/cut_top.v
	status=0; \
	TOP_NETLIST=build/flat/test/cut_top.v FLAT_DIR=build/flat/test $(flat_spef) $(flat_sta) \
	  > build/flat/test/cut_net.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL: input u_slice_2/select_valid has no driver" build/flat/test/func_slow.txt; then \
	  echo "flat timing did not fail on a cut net"; exit 1; \
	fi
	rm -f build/flat/test/func_slow.txt
	sed -f tests/cases/flat_timing/scan_en_free.sed flow/constraints/nidd_vrf.sdc > build/flat/test/scan_en_free.sdc
	status=0; \
	SDC=build/flat/test/scan_en_free.sdc FLAT_DIR=build/flat/test $(flat_spef) $(flat_sta) \
	  > build/flat/test/scan_en_free.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "not on a scan input held by scan_en = 0" build/flat/test/func_slow.txt; then \
	  echo "flat timing did not fail with scan_en free in func mode"; exit 1; \
	fi

.PHONY: test-ir-split
test-ir-split:
	@mkdir -p build/flat/test
	status=0; \
	python3 scripts/ir_split.py --runs tests/cases/ir_split/top_over --abstracts tests/cases/ir_split/top_over \
	  > build/flat/test/ir_split_top_over.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL: VDD top cells" build/flat/test/ir_split_top_over.txt; then \
	  echo "ir_split did not fail on a top cell over its share"; exit 1; \
	fi
	status=0; \
	python3 scripts/ir_split.py --runs build/flat/test/no_runs > build/flat/test/ir_split_no_runs.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL: missing" build/flat/test/ir_split_no_runs.txt; then \
	  echo "ir_split did not fail on missing runs"; exit 1; \
	fi
