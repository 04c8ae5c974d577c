# Release 1.1: privileged APB writes as a functional ECO on release 1.0's final database

ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/cjt_reconstructor_eco1.toml
ECO_FLOW_DIR := $(ECO_DIR)/flow

# The release's own flow rules serve the ECO's folder in a second make
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))

.PHONY: eco1-src

eco1-src: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES)
	$(call patch_sources,$(ECO_DIR),$(ECO_PATCHES),eco)

# The patched RTL, named as the release's RTL_FILES
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Run the ECO on release 1.0's final database, then the release's own stages from the ECO stage to the views
ECO_START_DB := $(FLOW_DIR)/6_final.odb
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) RTL_DIR=$(ECO_SRC)/rtl \
  TB_DIR=$(ECO_SRC)/tb RTL_FILES="$(ECO_RTL_FILES)" ECO_START=$(ECO_START_DB) ECO_SCRIPTS="eco/eco1.tcl eco/eco1_cones.py"

.PHONY: eco1 eco-signoff eco1-checks

eco1: $(ECO_SRC)/stamp $(ECO_START_DB)
	$(ECO_MAKE) final gds views

# Sign off release 1.1 and run the project's checks on its database with the patched benches
eco-signoff: eco1
	@mkdir -p $(ECO_DIR)/signoff
	@status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) $(RELEASE_ARGS) 2>&1 | tee $(ECO_DIR)/signoff/run.log || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-signoff: not signed off, see $(ECO_DIR)/signoff/run.log and $(ECO_DIR)/checks/logs"; fi; \
	exit $$status

eco1-checks:
	$(MAKE) --no-print-directory -f Makefile FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) RTL_DIR=$(ECO_SRC)/rtl \
	  TB_DIR=$(ECO_SRC)/tb CHECK_DIR=$(ECO_DIR)/checks \
	  THROUGHPUT_ARGS="--log build/signoff/cjt_reconstructor_eco1/bench/run.test=workload.log" project-checks

# Time the ECO's endpoints in the views of release 1.0 and of release 1.1
.PHONY: eco1-timing

eco1-timing:
	@mkdir -p $(ECO_DIR)/timing
	@for release in 1.0:$(VIEWS_DIR) 1.1:$(ECO_VIEWS_DIR); do for corner in SS FF; do \
	  report=$(ECO_DIR)/timing/release_$${release%%:*}_$$corner.txt; \
	  env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$${release#*:} CORNER=$$corner CONE_FILE=$(ECO_FLOW_DIR)/eco1_cones.tcl \
	    sta -no_init -no_splash -exit -threads $(THREADS) eco/eco1_timing.tcl > $$report || { tail -n 5 $$report; exit 1; }; \
	  tail -n 1 $$report; \
	done; done

endif
