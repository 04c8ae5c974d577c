# Project sign-off checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN ?= cjt_reconstructor
FLOW_DIR ?= build/flow
RTL_DIR ?= rtl
TB_DIR ?= tb
FLOW_HOME ?= /opt/orfs/flow
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
FINAL_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_THREADS ?= 4
THROUGHPUT_ARGS ?=
CHECK_DIR ?= build/checks
CHECK_LOGS := $(CHECK_DIR)/logs
OUTLINE_LEVEL ?= $(DESIGN)
CHECK_OPENROAD := env FLOW_HOME=$(FLOW_HOME) DESIGN=$(DESIGN) OUTLINE_LEVEL=$(OUTLINE_LEVEL) LAYOUT_DB=$(FINAL_DB) openroad -no_init -no_splash -exit \
  -threads $(CHECK_THREADS)

PROJECT_CHECKS := scan-shift four-state slvt-share outline clock-tree clock-slew throughput check-abstract flat-parent

.PHONY: project-checks $(PROJECT_CHECKS)

# Run every check, then fail if any did
project-checks:
	@mkdir -p $(CHECK_LOGS)
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "PROJECT CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "PROJECT CHECKS PASS"

scan-shift:
	@mkdir -p $(CHECK_LOGS)
	python3 scripts/scan_shift.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --tb $(TB_DIR) \
	  --work $(CHECK_DIR)/scan_sim --threads $(CHECK_THREADS) --flow-home $(FLOW_HOME) | tee $(CHECK_LOGS)/scan_shift.log

four-state:
	@mkdir -p $(CHECK_LOGS)
	python3 scripts/four_state.py --design $(DESIGN) --rtl $(RTL_DIR) --tb $(TB_DIR) --work $(CHECK_DIR)/four_state \
	  | tee $(CHECK_LOGS)/four_state.log

slvt-share:
	@mkdir -p $(CHECK_LOGS)
	python3 scripts/slvt_share.py --design $(DESIGN) --netlist $(FINAL_NETLIST) | tee $(CHECK_LOGS)/slvt_share.log

outline:
	@mkdir -p $(CHECK_LOGS)
	$(CHECK_OPENROAD) scripts/outline.tcl | tee $(CHECK_LOGS)/outline.log

clock-tree:
	@mkdir -p $(CHECK_LOGS)
	env CORNER=SS $(CHECK_OPENROAD) scripts/clock_tree.tcl | tee $(CHECK_LOGS)/clock_tree_SS.log
	env CORNER=FF $(CHECK_OPENROAD) scripts/clock_tree.tcl | tee $(CHECK_LOGS)/clock_tree_FF.log

clock-slew:
	@mkdir -p $(CHECK_LOGS)
	env FLOW_HOME=$(FLOW_HOME) python3 scripts/clock_slew.py --design $(DESIGN) --layout $(FINAL_DB) \
	  --work $(CHECK_DIR)/clock_slew --threads $(CHECK_THREADS) | tee $(CHECK_LOGS)/clock_slew.log

throughput:
	@mkdir -p $(CHECK_LOGS)
	python3 scripts/throughput.py --design $(DESIGN) --rtl $(RTL_DIR) $(THROUGHPUT_ARGS) | tee $(CHECK_LOGS)/throughput.log

# Flat timing of two instances in a minimal parent, from the hand-off views of any release
VIEWS_DIR ?= build/views
FLAT_DIR ?= $(CHECK_DIR)/flat
FLAT_CORNER ?= FF
FLAT_HOLD_MARGIN ?= 0

.PHONY: flat-parent

flat-parent:
	@mkdir -p $(FLAT_DIR)/logs
	python3 scripts/flat_parent.py --design $(DESIGN) --views $(VIEWS_DIR) --out $(FLAT_DIR) \
	  --corners $(FLAT_CORNER) | tee $(FLAT_DIR)/logs/flat_parent_views.log
	@status=0; \
	for mode in func shift; do \
	  env FLOW_HOME=$(FLOW_HOME) DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(FLAT_DIR) \
	    MODE=$$mode CORNER=$(FLAT_CORNER) HOLD_MARGIN=$(FLAT_HOLD_MARGIN) \
	    sta -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_parent.tcl \
	    | tee $(FLAT_DIR)/logs/flat_parent_$$mode.log || status=1; \
	done; \
	exit $$status

# apb_presetn's paths to both first stages, under the func SDC as it stood at RESET_PATH_OLD (10 ns to both) and as it
# stands now (one clk period to the core's first stage)
RESET_PATH_OLD ?= c151cd2
RESET_PATH_DIR = $(CHECK_DIR)/reset_path

.PHONY: reset-path

reset-path:
	@mkdir -p $(CHECK_LOGS) $(RESET_PATH_DIR)/old
	git show $(RESET_PATH_OLD):constraints/cjt_reconstructor_func.sdc > $(RESET_PATH_DIR)/old/cjt_reconstructor_func.sdc
	cp constraints/cjt_reconstructor_common.sdc constraints/cjt_reconstructor16_func.sdc $(RESET_PATH_DIR)/old/
	env SDC_DIR=$(RESET_PATH_DIR)/old EXPECTED_BOUND=10000 REPORT=$(RESET_PATH_DIR)/old.txt \
	  $(CHECK_OPENROAD) scripts/reset_path.tcl | tee $(CHECK_LOGS)/reset_path_old.log
	env EXPECTED_BOUND=$(or $(CLK_PERIOD_PS),1000) REPORT=$(RESET_PATH_DIR)/new.txt \
	  $(CHECK_OPENROAD) scripts/reset_path.tcl | tee $(CHECK_LOGS)/reset_path_new.log
