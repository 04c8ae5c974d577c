# Release 1.3, the 1.2 GHz grade: release 1.2's design closed with clk at 0.833 ns in release 1.2's abstract, in its own
# build folder

REL13 := rel13
REL13_DIR := build/$(REL13)
REL13_SRC := $(REL13_DIR)/src
REL13_FLOW_DIR := $(REL13_DIR)/flow
REL13_VIEWS_DIR := $(REL13_DIR)/views
REL13_CONFIG := signoff/cjt_reconstructor_rel13.toml
REL13_SETTINGS := rel13/settings.tcl

# Release 1.1's sources (the locked RTL and benches with the two locked patches), then release 1.3's RTL patches
REL13_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard rel13/*.patch))

# Release 1.3's runs repeat exactly at this thread count.
REL13_THREADS := 8

# The release's own rules serve the level's folder in a second make
ifneq ($(FLOW_DIR),$(REL13_FLOW_DIR))

.PHONY: rel13-src rel13-synth rel13-place rel13-check-floorplan rel13-early rel13 rel13-signoff rel13-checks \
  rel13-abstract rel13-abstract-fails rel13-placed-ir \
  rel13-baseline rel13-global-route rel13-congestion \
  rel13-slvt-bound-fails

rel13-src: $(REL13_SRC)/stamp

$(REL13_SRC)/stamp: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(REL13_PATCHES)
	$(call patch_sources,$(REL13_DIR),$(REL13_PATCHES),rel13)

REL13_RTL_FILES := $(patsubst rtl/%,$(REL13_SRC)/rtl/%,$(RTL_FILES))

REL13_MAKE = $(MAKE) --no-print-directory THREADS=$(REL13_THREADS) LEVEL_SETTINGS=$(REL13_SETTINGS) \
  FLOW_DIR=$(REL13_FLOW_DIR) VIEWS_DIR=$(REL13_VIEWS_DIR) RTL_DIR=$(REL13_SRC)/rtl TB_DIR=$(REL13_SRC)/tb \
  RTL_FILES="$(REL13_RTL_FILES)" SIGNOFF_CONFIG=$(REL13_CONFIG) CHECK_DIR=$(REL13_DIR)/checks \
  OUTLINE_LEVEL=cjt_reconstructor_rel12 ACTIVITY_PERIOD_NS=0.833 CLK_PERIOD_PS=833 \
  LEVEL_INPUTS=rel13/abstract_rel12.txt

rel13-synth: rel13-src
	$(REL13_MAKE) synth

rel13-place: rel13-src
	$(REL13_MAKE) place

# Routing demand at global route, from the guides, inside and outside the logic region, which is release 1.2's:
# (12.520, 2.160) to (127.762, 73.600) um
rel13-congestion:
	@mkdir -p $(REL13_FLOW_DIR)/reports
	python3 scripts/congestion_map.py --guide $(REL13_FLOW_DIR)/5_3_global_route.guide \
	  --def $(REL13_FLOW_DIR)/4_3_detail_place.def --region 12.520,2.160,127.762,73.600 \
	  | tee $(REL13_FLOW_DIR)/reports/congestion_map.txt

# The trial through the tree and global route
rel13-global-route: rel13-src
	$(REL13_MAKE) global_route

rel13-check-floorplan: rel13-src
	$(REL13_MAKE) check-floorplan

# Baseline: release 1.2's synthesis, placed and final databases timed at 0.833 ns at SS, and the final one again with
# SLVT on every logic cell (the specification's section on release 1.3, and the run record)
REL13_BASELINE_DIR := $(REL13_DIR)/baseline

rel13-baseline: $(REL12_FLOW_DIR)/6_final.odb
	@mkdir -p $(REL13_BASELINE_DIR)
	@for run in synth:0:0 placed:0:0 final:0:0 final:1:60; do \
	  IFS=: read stage slvt slack <<< "$$run"; \
	  log=$(REL13_BASELINE_DIR)/$$stage$$( [ $$slvt = 1 ] && echo _all_slvt ).log; \
	  env FLOW_DIR=$(REL12_FLOW_DIR) LEVEL_SETTINGS=$(REL12_SETTINGS) STAGE=$$stage ALL_SLVT=$$slvt SLACK_MAX=$$slack \
	    CLK_PERIOD_PS=833 openroad -no_init -no_splash -exit -threads $(THREADS) scripts/speed_baseline.tcl > $$log 2>&1 \
	    || { tail -n 5 $$log; exit 1; }; \
	  grep -E "^speed_baseline: (setup|[0-9]+ endpoints|[0-9]+ of|port)" $$log; \
	done

# The stages' SLVT bound must fail on a bound below the share: the global-route database holds SLVT cells, and a
# bound of 0.01% is below any share of one cell or more in 56,000.
REL13_SLVT_FAIL_LOG := $(REL13_DIR)/checks/logs/slvt_bound_fails.log

rel13-slvt-bound-fails: $(REL13_FLOW_DIR)/5_3_global_route.odb
	@mkdir -p $(dir $(REL13_SLVT_FAIL_LOG))
	@if env FLOW_DIR=$(REL13_FLOW_DIR) LEVEL_SETTINGS=$(REL13_SETTINGS) STAGE_DB=5_3_global_route LIMIT_PCT=0.01 \
	  openroad -no_init -no_splash -exit -threads 4 scripts/slvt_bound.tcl > $(REL13_SLVT_FAIL_LOG) 2>&1; then \
	  echo "rel13 slvt bound: the bound passed below the share, so it proves nothing"; exit 1; \
	elif grep -q "FLOW FAIL: slvt share at 5_3_global_route: [0-9]* of [0-9]* cells, .* against 0.01%" $(REL13_SLVT_FAIL_LOG); then \
	  echo "rel13 slvt bound: the bound fails above 0.01%, as it must"; grep "FLOW FAIL" $(REL13_SLVT_FAIL_LOG); \
	else echo "rel13 slvt bound: the check stopped without the expected failure"; tail -n 5 $(REL13_SLVT_FAIL_LOG); exit 1; fi

# The grid's IR drop at placement, fed at the strap ends with the 0.833 ns workload
rel13-placed-ir: rel13-place
	$(REL13_MAKE) placed-ir

rel13-early: rel13-place
	signoff run $(REL13_CONFIG) --early $(REL13_FLOW_DIR)/4_3_detail_place.odb

# Layout, GDS and views
rel13: rel13-src
	$(REL13_MAKE) final gds views

# Sign off release 1.3 and run the project's checks on it
rel13-signoff: rel13
	@mkdir -p $(REL13_DIR)/signoff
	@status=0; \
	signoff run $(REL13_CONFIG) $(SIGNOFF_ARGS) $(RELEASE_ARGS) 2>&1 | tee $(REL13_DIR)/signoff/run.log || status=1; \
	$(MAKE) --no-print-directory rel13-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make rel13-signoff: not signed off, see $(REL13_DIR)/signoff/run.log and $(REL13_DIR)/checks/logs"; fi; \
	exit $$status

rel13-checks: rel13-src
	@status=0; \
	$(REL13_MAKE) THROUGHPUT_ARGS="--log build/signoff/cjt_reconstructor_rel13/bench/run.test=workload.log" project-checks \
	  || status=1; \
	$(MAKE) --no-print-directory rel13-abstract || status=1; \
	$(MAKE) --no-print-directory rel13-slvt-bound-fails || status=1; \
	exit $$status

# The abstract: the views' LEF has release 1.2's size, pins and pin shapes. The reference was written by
# scripts/lef_abstract.py from release 1.2's views of the release run of 5a7401d.
REL13_ABSTRACT_REF := rel13/abstract_rel12.txt

rel13-abstract: $(REL13_VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(REL13_DIR)/checks/logs
	python3 scripts/lef_abstract.py --lef $< --compare $(REL13_ABSTRACT_REF) | tee $(REL13_DIR)/checks/logs/abstract.log
	@grep -q "^ABSTRACT PASS" $(REL13_DIR)/checks/logs/abstract.log

# The abstract check, run on release 1.1's LEF in the 45% outline, must fail on the size and the pins.
rel13-abstract-fails: $(ECO_VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(REL13_DIR)/checks/logs
	@if python3 scripts/lef_abstract.py --lef $< --compare $(REL13_ABSTRACT_REF) > $(REL13_DIR)/checks/logs/abstract_on_release_1.1.log 2>&1; then \
	  echo "rel13 abstract: the check passed on release 1.1's LEF, so it proves nothing"; exit 1; \
	elif grep -q "FAIL only in the LEF: size 183.114 132.030" $(REL13_DIR)/checks/logs/abstract_on_release_1.1.log; then \
	  echo "rel13 abstract: the check fails on release 1.1's LEF, as it must"; \
	  tail -n 2 $(REL13_DIR)/checks/logs/abstract_on_release_1.1.log; \
	else echo "rel13 abstract: the check stopped without the expected failures"; \
	  tail -n 5 $(REL13_DIR)/checks/logs/abstract_on_release_1.1.log; exit 1; fi

endif
