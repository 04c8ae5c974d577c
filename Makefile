# CJT reconstructor build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_DIR ?= rtl
TB_DIR ?= tb
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
DESIGN ?= cjt_reconstructor
LEVEL_SETTINGS ?=
export FLOW_HOME THREADS FLOW_DIR RTL_FILES DESIGN LEVEL_SETTINGS

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := env TMPDIR=/tmp yosys -q
TIMER := $(shell test -x /usr/bin/time && echo /usr/bin/time)
PROGRESS := ^(lib|synth|scan|floorplan|macros|flow|check|image|gds|FLOW FAIL|CHECK)

# Run one stage with its log, runtime and peak memory
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "== $(1)"
	@$(if $(TIMER),$(TIMER) -f "$(1) %e s %M KB" -o $(FLOW_DIR)/logs/$(1).time) $(2) 2>&1 \
	  | tee $(FLOW_DIR)/logs/$(1).log | { grep --line-buffered -E '$(PROGRESS)' || true; } \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@$(if $(TIMER),cat $(FLOW_DIR)/logs/$(1).time | tee -a $(FLOW_DIR)/logs/runtime.txt)
endef

# Files that a level's settings read besides themselves (LEVEL_INPUTS)
LEVEL_INPUTS ?=
COMMON := flow/settings.tcl flow/common.tcl $(LEVEL_SETTINGS) $(LEVEL_INPUTS)
SDC := $(wildcard constraints/*.sdc)

.PHONY: lib synth scan floorplan tapcell pdn global_place resize detail_place place check-floorplan flow-clean \
  cts cts_repair global_route detail_route eco route final gds views

lib: $(FLOW_DIR)/lib/stamp
synth: $(FLOW_DIR)/1_synth.v
scan: $(FLOW_DIR)/2_scan.odb
floorplan: $(FLOW_DIR)/3_1_floorplan.odb
tapcell: $(FLOW_DIR)/3_2_tapcell.odb
pdn: $(FLOW_DIR)/3_3_pdn.odb
global_place: $(FLOW_DIR)/4_1_global_place.odb
resize: $(FLOW_DIR)/4_2_resize.odb
detail_place: $(FLOW_DIR)/4_3_detail_place.odb
place: detail_place $(FLOW_DIR)/reports/placed.png

# Unpack the Liberty views that the flow reads
# The kit's one symbolic link names a second date for a view that is there already (SIMPLE RVT at FF): it is skipped.
$(FLOW_DIR)/lib/stamp:
	@mkdir -p $(FLOW_DIR)/lib
	@for vt in L R SL; do for corner in SS FF TT; do for group in AO INVBUF OA SEQ SIMPLE; do \
	  for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}VT_$${corner}_nldm_*.lib*; do \
	    [[ -L $$lib ]] && continue; \
	    name=$$(basename $$lib .gz); \
	    if [[ $$lib == *.gz ]]; then zcat $$lib > $(FLOW_DIR)/lib/$$name; else cp $$lib $(FLOW_DIR)/lib/$$name; fi; \
	  done; done; done; done
	@echo "lib: unpacked $$(ls $(FLOW_DIR)/lib/*.lib | wc -l) Liberty files"
	@touch $@

$(FLOW_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(FLOW_DIR)/lib/stamp
	$(call run_stage,synth,$(YOSYS) -l $(FLOW_DIR)/logs/synth.yosys.log -c flow/synth.tcl)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_synth.v flow/scan.tcl $(COMMON)
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/3_1_floorplan.odb: $(FLOW_DIR)/2_scan.odb flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/check_constraints.tcl \
  $(COMMON) $(SDC)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	$(call run_stage,shift_constraints,$(OPENROAD) flow/check_constraints.tcl)

$(FLOW_DIR)/3_2_tapcell.odb: $(FLOW_DIR)/3_1_floorplan.odb flow/tapcell.tcl $(COMMON)
	$(call run_stage,tapcell,$(OPENROAD) flow/tapcell.tcl)

$(FLOW_DIR)/3_3_pdn.odb: $(FLOW_DIR)/3_2_tapcell.odb flow/pdn.tcl $(COMMON)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/4_1_global_place.odb: $(FLOW_DIR)/3_3_pdn.odb flow/global_place.tcl flow/pins.tcl $(COMMON) $(SDC)
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_DIR)/4_2_resize.odb: $(FLOW_DIR)/4_1_global_place.odb flow/resize.tcl flow/tie_share.tcl $(COMMON) $(SDC)
	$(call run_stage,resize,$(OPENROAD) flow/resize.tcl)

$(FLOW_DIR)/4_3_detail_place.odb: $(FLOW_DIR)/4_2_resize.odb flow/detail_place.tcl $(COMMON) $(SDC)
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/4_3_detail_place.odb flow/layout_image.py
	$(call run_stage,image,klayout -zz -r flow/layout_image.py -rd layout_def=$(FLOW_DIR)/4_3_detail_place.def -rd image=$@ \
	  -rd platform=$(PLATFORM_DIR))

cts: $(FLOW_DIR)/5_1_cts.odb
cts_repair: $(FLOW_DIR)/5_2_cts_repair.odb
global_route: $(FLOW_DIR)/5_3_global_route.odb
detail_route: $(FLOW_DIR)/5_4_detail_route.odb
eco: $(FLOW_DIR)/5_5_eco.odb
route: eco
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/final_timing_SS.txt $(FLOW_DIR)/reports/final_timing_FF.txt \
  $(FLOW_DIR)/reports/final.png
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/5_1_cts.odb: $(FLOW_DIR)/4_3_detail_place.odb flow/cts.tcl $(COMMON) $(SDC)
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_DIR)/5_2_cts_repair.odb: $(FLOW_DIR)/5_1_cts.odb flow/cts_repair.tcl flow/gate_balance.tcl flow/scan_order.tcl flow/stage.tcl $(COMMON) $(SDC)
	$(call run_stage,cts_repair,$(OPENROAD) flow/cts_repair.tcl)

$(FLOW_DIR)/5_3_global_route.odb: $(FLOW_DIR)/5_2_cts_repair.odb flow/global_route.tcl flow/stage.tcl $(COMMON) $(SDC)
	$(call run_stage,global_route,$(OPENROAD) flow/global_route.tcl)

# A functional ECO takes the routed database of an earlier release in place of the route
ECO_START ?=
ECO_SCRIPTS ?=

ifeq ($(ECO_START),)
$(FLOW_DIR)/5_4_detail_route.odb: $(FLOW_DIR)/5_3_global_route.odb flow/detail_route.tcl $(COMMON)
	$(call run_stage,detail_route,$(OPENROAD) flow/detail_route.tcl)
else
$(FLOW_DIR)/5_4_detail_route.odb: $(ECO_START) $(FLOW_DIR)/1_synth.v $(ECO_SCRIPTS) $(COMMON) $(SDC)
	$(call run_stage,functional_eco,env ECO_START=$(ECO_START) $(OPENROAD) $(firstword $(ECO_SCRIPTS)))
endif

$(FLOW_DIR)/5_5_eco.odb: $(FLOW_DIR)/5_4_detail_route.odb flow/eco.tcl flow/stage.tcl $(COMMON) $(SDC)
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_5_eco.odb flow/final.tcl flow/stage.tcl $(COMMON) $(SDC)
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

$(FLOW_DIR)/reports/final_timing_%.txt: $(FLOW_DIR)/6_final.odb flow/final_timing.tcl $(COMMON) $(SDC)
	$(call run_stage,final_timing_$*,env CORNER=$* $(OPENROAD) flow/final_timing.tcl)

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/6_final.odb flow/layout_image.py
	$(call run_stage,final_image,klayout -zz -r flow/layout_image.py -rd layout_def=$(FLOW_DIR)/6_final.def -rd image=$@ \
	  -rd platform=$(PLATFORM_DIR))

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream_gds.py
	$(call run_stage,gds,klayout -zz -r flow/stream_gds.py -rd layout_def=$(FLOW_DIR)/6_final.def -rd layout_gds=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd design_name=$(DESIGN))

# Hand-off views

VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_REPORTS := $(VIEWS_DIR)/reports
ACTIVITY_DIR := $(FLOW_DIR)/activity
# clk period of the workload run for the activity, in ns; empty for the bench's own 1 ns
ACTIVITY_PERIOD_NS ?=
STA := sta -no_init -no_splash -exit -threads $(THREADS)
export VIEWS_DIR

SHIFT_MODEL_CORNERS := SS FF
SHIFT_MODELS := $(foreach corner,$(SHIFT_MODEL_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)

views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(SHIFT_MODELS) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/timing_$(mode)_$(corner).txt)) \
  $(VIEW_REPORTS)/power_TT.txt

$(VIEWS_DIR)/$(DESIGN).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final.v $@

# ASAP7 has one set of extraction rules, so every corner takes the same extraction.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final.spef $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FLOW_DIR)/6_final.odb flow/views_sdc.tcl $(COMMON) $(SDC)
	$(call run_stage,views_sdc_$*,env MODE=$* $(OPENROAD) flow/views_sdc.tcl)

# Timing models, one session for each mode and corner; the slow functional one also writes the abstract
$(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN).lef &: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/$(DESIGN)_func.sdc \
  flow/views.tcl $(COMMON)
	$(call run_stage,views_SS,env MODE=func CORNER=SS $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_TT.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib: $(FLOW_DIR)/6_final.odb \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc flow/views.tcl $(COMMON)
	$(call run_stage,views_$*,env MODE=func CORNER=$* $(OPENROAD) flow/views.tcl)

$(SHIFT_MODELS): $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
  flow/views.tcl $(COMMON)
	$(call run_stage,views_shift_$*,env MODE=shift CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt: $(FLOW_DIR)/6_final.odb flow/views_scan.tcl $(COMMON)
	$(call run_stage,views_scan,$(OPENROAD) flow/views_scan.tcl)

# Timing of the hand-off views in OpenSTA, one session for each mode and corner; func also gives the port budgets
define view_timing
$(VIEW_REPORTS)/timing_$(1)_$(2).txt $(if $(filter func,$(1)),$(VIEW_REPORTS)/port_budgets_$(2).txt) &: \
  $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(VIEWS_DIR)/$(DESIGN)_$(1).sdc flow/views_timing.tcl \
  flow/settings.tcl
	$$(call run_stage,views_timing_$(1)_$(2),env MODE=$(1) CORNER=$(2) $$(STA) flow/views_timing.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# Workload activity on the final netlist, then power and IR drop at TT
$(ACTIVITY_DIR)/workload.saif: $(FLOW_DIR)/6_final.odb flow/power_activity.py scripts/scan_shift.py scripts/netlist.py \
  $(TB_DIR)/cjt_reconstructor_tb.sv $(TB_DIR)/cjt_stream_checker.sv $(wildcard $(TB_DIR)/models/*.sv) \
  $(wildcard tests/cases/workload_*.hex)
	$(call run_stage,views_activity,python3 flow/power_activity.py --design $(DESIGN) --netlist $(FLOW_DIR)/6_final.v \
	  --work $(ACTIVITY_DIR) --saif $@ --threads $(THREADS) --flow-home $(FLOW_HOME) --tb $(TB_DIR) \
	  $(if $(ACTIVITY_PERIOD_NS),--period-ns $(ACTIVITY_PERIOD_NS)))

$(VIEW_REPORTS)/power_TT.txt $(VIEW_REPORTS)/ir_drop_TT.txt &: $(FLOW_DIR)/6_final.odb $(ACTIVITY_DIR)/workload.saif \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc flow/views_power.tcl $(COMMON)
	$(call run_stage,views_power,env ACTIVITY_SAIF=$(ACTIVITY_DIR)/workload.saif $(OPENROAD) flow/views_power.tcl)

# Workload power and IR drop on the placed database, for a level that settles its grid at placement: the activity of
# +test=workload on the placed netlist, then flow/views_power.tcl with POWER_STAGE=placed
PLACED_ACTIVITY_DIR := $(FLOW_DIR)/activity_placed

.PHONY: placed-ir

$(FLOW_DIR)/4_3_detail_place.v: $(FLOW_DIR)/4_3_detail_place.odb scripts/write_netlist.tcl
	$(call run_stage,placed_netlist,env STAGE_DB=4_3_detail_place $(OPENROAD) scripts/write_netlist.tcl)

$(PLACED_ACTIVITY_DIR)/workload.saif: $(FLOW_DIR)/4_3_detail_place.v flow/power_activity.py scripts/netlist.py \
  $(TB_DIR)/cjt_reconstructor_tb.sv $(TB_DIR)/cjt_stream_checker.sv $(wildcard $(TB_DIR)/models/*.sv) \
  $(wildcard tests/cases/workload_*.hex)
	$(call run_stage,placed_activity,python3 flow/power_activity.py --design $(DESIGN) --netlist $< \
	  --work $(PLACED_ACTIVITY_DIR) --saif $@ --threads $(THREADS) --flow-home $(FLOW_HOME) --tb $(TB_DIR) \
	  $(if $(ACTIVITY_PERIOD_NS),--period-ns $(ACTIVITY_PERIOD_NS)))

$(FLOW_DIR)/reports/placed_ir_drop_TT.txt: $(PLACED_ACTIVITY_DIR)/workload.saif $(FLOW_DIR)/4_3_detail_place.odb \
  flow/views_power.tcl $(COMMON) $(SDC)
	$(call run_stage,placed_power,env POWER_STAGE=placed ACTIVITY_SAIF=$< $(OPENROAD) flow/views_power.tcl)

placed-ir: $(FLOW_DIR)/reports/placed_ir_drop_TT.txt

check-floorplan: $(FLOW_DIR)/3_1_floorplan.odb $(FLOW_DIR)/4_3_detail_place.odb flow/check_floorplan.tcl $(COMMON)
	$(call run_stage,check_floorplan,$(OPENROAD) flow/check_floorplan.tcl)

# Hold the built abstract to the keep-out; it fails when the LEF is missing
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef

.PHONY: check-abstract

check-abstract:
	$(call run_stage,check_abstract,env ABSTRACT_LEF=$(ABSTRACT_LEF) $(OPENROAD) flow/check_floorplan.tcl)

flow-clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.def $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.sdc \
	  $(FLOW_DIR)/*.guide $(FLOW_DIR)/*.lef $(FLOW_DIR)/*.csv $(FLOW_DIR)/*.txt $(FLOW_DIR)/logs $(FLOW_DIR)/reports \
	  $(FLOW_DIR)/activity $(FLOW_DIR)/eco $(VIEWS_DIR)

# Tests of the project's own

SIGNOFF_CONFIG ?= signoff/cjt_reconstructor.toml
TEST_DIR := build/test
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(THREADS)

.PHONY: test test-model test-lane test-cases test-tree ci ci-function ci-flow ci-early

test: test-model test-cases test-lane test-tree

test-model:
	python3 model/cjt_model.py

# Regenerate the cases and fail if they differ from the committed ones
test-cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

test-lane:
	@mkdir -p $(TEST_DIR)
	$(VERILATOR) --Mdir $(TEST_DIR)/lane --top-module cjt_term_lane_tb -o lane_tb $(RTL_FILES) tb/models/*.sv \
	  tb/cjt_term_lane_tb.sv > $(TEST_DIR)/lane_build.log 2>&1 || { tail -20 $(TEST_DIR)/lane_build.log; exit 1; }
	$(TEST_DIR)/lane/lane_tb | tee $(TEST_DIR)/lane.log | tail -3
	@grep -q "^BENCH PASS" $(TEST_DIR)/lane.log && ! grep -q "BENCH FAIL" $(TEST_DIR)/lane.log

# Prove that the reduction tree's unregistered carry bits are zero, at 12 and 16 lanes, and that the proof fails
# when it claims one bit more
test-tree:
	@mkdir -p $(TEST_DIR)
	env NUM_LANES=12 PROVE_BITS=3 $(YOSYS) -c scripts/tree_carry.tcl
	env NUM_LANES=16 PROVE_BITS=3 $(YOSYS) -c scripts/tree_carry.tcl
	@if env NUM_LANES=12 PROVE_BITS=4 $(YOSYS) -l $(TEST_DIR)/tree_carry_bad.log -c scripts/tree_carry.tcl > /dev/null 2>&1; then \
	  echo "tree carry: the proof also passed for bit 3, so it proves nothing"; exit 1; \
	elif grep -q "model found: FAIL" $(TEST_DIR)/tree_carry_bad.log; then \
	  echo "tree carry: the proof fails for bit 3, as it must"; \
	else echo "tree carry: the proof for bit 3 stopped without a counterexample"; tail -5 $(TEST_DIR)/tree_carry_bad.log; exit 1; fi

# Continuous integration: function, then the flow through placement with the early sign-off run
# Release 1.x, the derivative and release 1.2 run side by side, each at its own thread count.

.PHONY: ci-release ci-d16 ci-rel12

ci: test
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-release ci-d16 ci-rel12

# Each side runs its steps in order, since steps of one side share a build folder.
ci-release:
	$(MAKE) --no-print-directory -j1 ci-function
	$(MAKE) --no-print-directory -j1 ci-flow

ci-d16:
	$(MAKE) --no-print-directory -j1 d16-function
	$(MAKE) --no-print-directory -j1 d16-place
	$(MAKE) --no-print-directory -j1 d16-check-floorplan
	$(MAKE) --no-print-directory -j1 d16-early

# Release 1.2 shares release 1.1's sources, whose function ci-function signs off; its own synthesis, placement,
# floorplan check and early sign-off run here.
ci-rel12:
	$(MAKE) --no-print-directory -j1 rel12-place
	$(MAKE) --no-print-directory -j1 rel12-check-floorplan
	$(MAKE) --no-print-directory -j1 rel12-early

ci-function: eco1-src rel13-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/ci/eco1
	signoff run $(REL13_CONFIG) --only lock,design,bench,coverage --out build/ci/rel13

ci-flow: place check-floorplan ci-early

ci-early: $(FLOW_DIR)/4_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_3_detail_place.odb

# Full sign-off: the layout to GDS, the views, the signoff command and the project's own checks

# Copy the locked RTL and benches into FOLDER/src and apply the patches: $(call patch_sources,FOLDER,PATCHES,LABEL)
# Only files whose content changed are replaced, so that a new checkout does not start synthesis again.
define patch_sources
	@rm -rf $(1)/patched
	@mkdir -p $(1)/patched $(1)/src
	cp -r rtl tb $(1)/patched/
	@for patch in $(2); do \
	  echo "$(3): applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(1)/patched < $$patch || exit 1; \
	done
	rsync -rc --delete $(1)/patched/ $(1)/src/
	@rm -rf $(1)/patched
	@touch $(1)/src/stamp
endef

include scripts/signoff.mk
include eco/eco1.mk
include cjt_reconstructor16/level.mk
include rel12/level.mk
include rel13/level.mk

# RELEASE=1 applies the release bars, with or without SIGNOFF_ARGS
SIGNOFF_ARGS ?=
RELEASE ?= 0
RELEASE_ARGS := $(if $(filter 1,$(RELEASE)),--release)

.PHONY: signoff

# Release 1.0 first, then the ECOs made on its database; the derivative and release 1.2 beside them, each at its own
# thread count. Release 1.3 starts once release 1.0's layout and views are written: a flat level takes 10 to 11 GB in
# detailed routing (run records Timing ECO after detailed routing and Fourth and fifth full sign-off runs), so five at once would not fit in the
# machine's 48 GB.
signoff:
	@mkdir -p build/signoff build/checks $(D16_DIR) $(REL12_DIR) $(REL13_DIR)
	@$(MAKE) --no-print-directory d16-signoff > $(D16_DIR)/make_signoff.log 2>&1 & derivative=$$!; \
	echo "make signoff: $(D16) runs beside release 1.0, log in $(D16_DIR)/make_signoff.log"; \
	$(MAKE) --no-print-directory rel12-signoff > $(REL12_DIR)/make_signoff.log 2>&1 & release12=$$!; \
	echo "make signoff: release 1.2 runs beside release 1.0, log in $(REL12_DIR)/make_signoff.log"; \
	status=0; \
	$(MAKE) --no-print-directory final gds views || status=1; \
	$(MAKE) --no-print-directory rel13-signoff > $(REL13_DIR)/make_signoff.log 2>&1 & release13=$$!; \
	echo "make signoff: release 1.3 runs after release 1.0's views, log in $(REL13_DIR)/make_signoff.log"; \
	if [ $$status -eq 0 ]; then \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(RELEASE_ARGS) 2>&1 | tee build/signoff/run.log || status=1; \
	  $(MAKE) --no-print-directory project-checks || status=1; \
	  if [ $$status -ne 0 ]; then echo "make signoff: release 1.0 not signed off, see build/signoff/run.log and build/checks/logs"; fi; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  $(MAKE) --no-print-directory rel12-outline-fails || status=1; \
	  $(MAKE) --no-print-directory rel13-abstract-fails || status=1; \
	fi; \
	wait $$derivative || { status=1; echo "make signoff: $(D16) not signed off, see $(D16_DIR)/make_signoff.log"; }; \
	tail -n 20 $(D16_DIR)/make_signoff.log; \
	wait $$release12 || { status=1; echo "make signoff: release 1.2 not signed off, see $(REL12_DIR)/make_signoff.log"; }; \
	tail -n 20 $(REL12_DIR)/make_signoff.log; \
	wait $$release13 || { status=1; echo "make signoff: release 1.3 not signed off, see $(REL13_DIR)/make_signoff.log"; }; \
	tail -n 20 $(REL13_DIR)/make_signoff.log; \
	exit $$status

# apb_presetn's paths on each level's final database, under the func SDC before and after its core bound
.PHONY: reset-paths reset-path-rel10 reset-path-eco1 reset-path-d16 reset-path-rel12 reset-path-rel13

reset-paths: reset-path-rel10 reset-path-eco1 reset-path-d16 reset-path-rel12 reset-path-rel13

reset-path-rel10:
	$(MAKE) --no-print-directory reset-path

reset-path-eco1:
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) CHECK_DIR=$(ECO_DIR)/checks reset-path

reset-path-d16:
	$(D16_MAKE) reset-path

reset-path-rel12:
	$(REL12_MAKE) reset-path

reset-path-rel13:
	$(REL13_MAKE) reset-path
