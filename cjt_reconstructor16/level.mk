# 16-lane derivative cjt_reconstructor16: sources, flow, views, sign-off and checks in its own build folder

D16 := cjt_reconstructor16
D16_DIR := build/$(D16)
D16_SRC := $(D16_DIR)/src
D16_FLOW_DIR := $(D16_DIR)/flow
D16_VIEWS_DIR := $(D16_DIR)/views
D16_CONFIG := signoff/$(D16).toml
D16_SETTINGS := cjt_reconstructor16/settings.tcl

# Release 1.1's patches first, then the derivative's own
D16_PATCHES := $(sort $(wildcard eco/*.patch)) cjt_reconstructor16/top.patch cjt_reconstructor16/bench.patch

# The derivative's runs repeat exactly at this thread count, which leaves room for release 1.0 beside it.
D16_THREADS := 6

# The release's own rules serve the derivative's folder in a second make
ifneq ($(FLOW_DIR),$(D16_FLOW_DIR))

.PHONY: d16-src d16-synth d16-place d16-check-floorplan d16-early d16-function d16 d16-signoff d16-checks

d16-src: $(D16_SRC)/stamp

$(D16_SRC)/stamp: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(D16_PATCHES)
	$(call patch_sources,$(D16_DIR),$(D16_PATCHES),d16)

# The patched RTL, with the top renamed
D16_RTL_FILES := $(sort $(patsubst rtl/%,$(D16_SRC)/rtl/%,$(filter-out rtl/cjt_reconstructor.sv,$(RTL_FILES))) \
  $(D16_SRC)/rtl/$(D16).sv)

D16_MAKE = $(MAKE) --no-print-directory THREADS=$(D16_THREADS) DESIGN=$(D16) LEVEL_SETTINGS=$(D16_SETTINGS) \
  FLOW_DIR=$(D16_FLOW_DIR) VIEWS_DIR=$(D16_VIEWS_DIR) RTL_DIR=$(D16_SRC)/rtl TB_DIR=$(D16_SRC)/tb \
  RTL_FILES="$(D16_RTL_FILES)" SIGNOFF_CONFIG=$(D16_CONFIG) CHECK_DIR=$(D16_DIR)/checks

d16-synth: d16-src
	$(D16_MAKE) synth

d16-place: d16-src
	$(D16_MAKE) place

d16-check-floorplan: d16-src
	$(D16_MAKE) check-floorplan

d16-early: d16-place
	signoff run $(D16_CONFIG) --early $(D16_FLOW_DIR)/4_3_detail_place.odb

d16-function: d16-src
	signoff run $(D16_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/$(D16)

# Layout, GDS and views
d16: d16-src
	$(D16_MAKE) final gds views

# Sign off the derivative and run the project's checks on it
d16-signoff: d16
	@mkdir -p $(D16_DIR)/signoff
	@status=0; \
	signoff run $(D16_CONFIG) $(SIGNOFF_ARGS) $(RELEASE_ARGS) 2>&1 | tee $(D16_DIR)/signoff/run.log || status=1; \
	$(MAKE) --no-print-directory d16-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make d16-signoff: not signed off, see $(D16_DIR)/signoff/run.log and $(D16_DIR)/checks/logs"; fi; \
	exit $$status

d16-checks: d16-src
	$(D16_MAKE) THROUGHPUT_ARGS="--log build/signoff/$(D16)/bench/run.test=workload.log" project-checks

endif
