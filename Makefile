SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= flow/sdc/latdec_flow.sdc
FUNC_SDC ?= flow/sdc/latdec_func.sdc
SDC_FILES = $(wildcard flow/sdc/*.sdc)
CHECK_SDCS ?= $(wildcard $(addprefix flow/sdc/latdec_,$(addsuffix .sdc,func capture shift bist flow)))
NUM_THREADS ?= 4

SCRIPTS = flow/scripts
LOG_DIR = $(FLOW_DIR)/logs
STAMP_DIR = $(FLOW_DIR)/stamps
ABC_LIB = $(addprefix $(FLOW_DIR)/lib/,$(notdir $(SLOW_LIB:.gz=)))

YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME FLOW_DIR RTL_FILES FLOW_SDC FUNC_SDC CHECK_SDCS NUM_THREADS ABC_LIB
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen
export $(filter PLATFORM_DIR LIB_DIR TECH_LEF SC_LEF MACRO_% SLOW_LIB SITE TRACKS_TCL RC_TCL \
	SYNTH_% FLOORPLAN_% PINS_% TAP_% PDN_% SCAN_% SPARE_% GPL_% DPL_% CHECK_%,$(.VARIABLES))

# CHECKPOINTS
SYNTH_OUT = $(FLOW_DIR)/synth.v
FLOORPLAN_OUT = $(FLOW_DIR)/2_1_floorplan.odb
MACROS_OUT = $(FLOW_DIR)/2_2_macros.odb
PINS_OUT = $(FLOW_DIR)/2_3_pins.odb
TAPS_OUT = $(FLOW_DIR)/2_4_taps.odb
PDN_OUT = $(FLOW_DIR)/2_5_pdn.odb
SCAN_SWAP_OUT = $(FLOW_DIR)/2_6_scan_swap.odb
SPARES_OUT = $(FLOW_DIR)/2_7_spares.odb
GPL_OUT = $(FLOW_DIR)/3_1_global_place.odb
SCAN_STITCH_OUT = $(FLOW_DIR)/3_2_scan_stitch.odb
DPL_OUT = $(FLOW_DIR)/3_place.odb

# STAGE KEYS
# A stage reruns when the hash of its scripts, its settings and the content of
# its input checkpoint differs from the one stored with its output, so a
# restored build folder is reused whatever the file dates say.
settings = $(foreach v,$(sort $(filter $(1),$(.VARIABLES))),$(v)=$($(v)))
stage_key = $(shell { cat $(1) 2>/dev/null; printf '%s\n' '$(2)'; } | sha256sum | cut -c1-32)

PLATFORM_SETTINGS = $(call settings,PLATFORM_DIR LIB_DIR TECH_LEF SC_LEF MACRO_NAMES MACRO_LEF MACRO_LIB SLOW_LIB SITE TRACKS_TCL RC_TCL)
COMMON_SCRIPTS = $(SCRIPTS)/common.tcl

KEY_synth = $(call stage_key,$(SCRIPTS)/synth.tcl $(RTL_FILES),$(PLATFORM_SETTINGS) $(call settings,SYNTH_%) $(RTL_FILES))
KEY_floorplan = $(call stage_key,$(SCRIPTS)/floorplan.tcl $(COMMON_SCRIPTS) $(SYNTH_OUT) $(FLOW_DIR)/reports/synth_stat_cells.txt,$(PLATFORM_SETTINGS) $(call settings,FLOORPLAN_%))
KEY_macros = $(call stage_key,$(SCRIPTS)/macro_place.tcl $(COMMON_SCRIPTS) $(FLOORPLAN_OUT),$(filter-out MACRO_NAMES=% MACRO_LEF=% MACRO_LIB=%,$(call settings,MACRO_%)))
KEY_pins = $(call stage_key,$(SCRIPTS)/pin_place.tcl $(COMMON_SCRIPTS) $(MACROS_OUT),$(call settings,PINS_%))
KEY_taps = $(call stage_key,$(SCRIPTS)/tapcell.tcl $(COMMON_SCRIPTS) $(PINS_OUT),$(call settings,TAP_%))
KEY_pdn = $(call stage_key,$(SCRIPTS)/pdn.tcl $(COMMON_SCRIPTS) $(TAPS_OUT),$(call settings,PDN_%))
KEY_scan_swap = $(call stage_key,$(SCRIPTS)/scan_swap.tcl $(COMMON_SCRIPTS) $(PDN_OUT) $(FLOW_DIR)/synth_registers.txt,$(filter-out SCAN_ORDER_FILE=%,$(call settings,SCAN_%)))
# The spare check's own limits leave the spares stage alone.
SPARES_CHECK_LIMITS = $(addprefix SPARE_,REACH_LIMIT RARE_REACH_LIMIT TIE_DISTANCE TIE_LOADS)
KEY_spares = $(call stage_key,$(SCRIPTS)/spares.tcl $(COMMON_SCRIPTS) $(SCAN_SWAP_OUT),$(call settings,$(filter-out $(SPARES_CHECK_LIMITS),$(filter SPARE_%,$(.VARIABLES))) SCAN_ENABLE MACRO_HALO))
KEY_global_place = $(call stage_key,$(SCRIPTS)/global_place.tcl $(COMMON_SCRIPTS) $(SPARES_OUT) $(FUNC_SDC) $(SDC_FILES),$(call settings,GPL_%))
KEY_scan_stitch = $(call stage_key,$(SCRIPTS)/scan_stitch.tcl $(COMMON_SCRIPTS) $(GPL_OUT) $(FLOW_DIR)/synth_registers.txt,$(call settings,SCAN_%))
KEY_place_report = $(call stage_key,$(SCRIPTS)/place_report.tcl $(COMMON_SCRIPTS) $(DPL_OUT) $(FUNC_SDC) $(SDC_FILES),$(call settings,DPL_REPORT_%))
KEY_detail_place = $(call stage_key,$(SCRIPTS)/detail_place.tcl $(COMMON_SCRIPTS) $(SCAN_STITCH_OUT) $(FLOW_SDC) $(SDC_FILES),$(call settings,DPL_% GPL_DONT_USE))

# $(call run_stage,NAME,OUTPUT,COMMAND)
define run_stage
	@mkdir -p $(LOG_DIR) $(STAMP_DIR) $(FLOW_DIR)/reports $(FLOW_DIR)/images
	@key=$(KEY_$(1)); \
	if [ -f $(2) ] && [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMP_DIR)/$(1); \
	  echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if $(3) > $(LOG_DIR)/$(1).log 2>&1; then \
	    echo "$$key" > $(STAMP_DIR)/$(1); \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(LOG_DIR)/$(1).log; \
	    echo "$(1): failed after $$(( $$(date +%s) - start )) s"; \
	    exit 1; \
	  fi; \
	fi
endef

run_openroad = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(SCRIPTS)/$(1).tcl

.PHONY: all ci signoff check-spares synth floorplan-init floorplan macros pins taps pdn scan-swap spares global-place \
	scan-stitch detail-place place check-floorplan place-survey block-power ci-flow ci-model ci-function \
	ci-fourstate ci-early workload-power clock-gating-table flow-signoff-table clean

all: place

# STAGES
$(ABC_LIB):
	@mkdir -p $(@D)
	@for src in $(SLOW_LIB); do \
	  dst=$(@D)/$$(basename $${src%.gz}); \
	  if [ "$$dst" = "$@" ]; then gzip -dcf $$src > $@; fi; \
	done

synth: | $(ABC_LIB)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call run_stage,synth,$(SYNTH_OUT),$(YOSYS) -c $(SCRIPTS)/synth.tcl)
	@cat $(FLOW_DIR)/reports/synth_cells.txt

floorplan-init: synth
	$(call run_stage,floorplan,$(FLOORPLAN_OUT),$(call run_openroad,floorplan))

macros: floorplan-init
	$(call run_stage,macros,$(MACROS_OUT),$(call run_openroad,macro_place))

pins: macros
	$(call run_stage,pins,$(PINS_OUT),$(call run_openroad,pin_place))

taps: pins
	$(call run_stage,taps,$(TAPS_OUT),$(call run_openroad,tapcell))

pdn: taps
	$(call run_stage,pdn,$(PDN_OUT),$(call run_openroad,pdn))

floorplan: pdn

scan-swap: pdn
	$(call run_stage,scan_swap,$(SCAN_SWAP_OUT),$(call run_openroad,scan_swap))

spares: scan-swap
	$(call run_stage,spares,$(SPARES_OUT),$(call run_openroad,spares))
	@cat $(FLOW_DIR)/reports/spares.txt

global-place: spares
	$(call run_stage,global_place,$(GPL_OUT),$(call run_openroad,global_place))

scan-stitch: global-place
	$(call run_stage,scan_stitch,$(SCAN_STITCH_OUT),$(call run_openroad,scan_stitch))

# The report's key reads 3_place.odb, so it is a target of its own: make expands a recipe's keys
# before the recipe runs, and a key taken beside detailed placement would read the old database.
detail-place: scan-stitch
	$(call run_stage,detail_place,$(DPL_OUT),$(call run_openroad,detail_place))

place: detail-place
	$(call run_stage,place_report,$(FLOW_DIR)/reports/place_summary.txt,$(call run_openroad,place_report))
	@cat $(FLOW_DIR)/reports/place_summary.txt

# CHECKS
CHECK_DB ?= $(DPL_OUT)

CHECK_SCAN_CHAINS ?= $(if $(filter metal_eco,$(FINAL_STAGE)),$(BASE_FLOW_DIR),$(FLOW_DIR))/scan_chains.txt

check-floorplan:
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log; \
	exit $${PIPESTATUS[0]}

# Spares of the final layout against the plan that the spares stage wrote
CHECK_SPARES_DB ?= $(FINAL_ODB)
# A metal-only change is checked against the base's plan, with the spares that its edits use.
ifeq ($(FINAL_STAGE),metal_eco)
CHECK_SPARES_PLAN ?= $(BASE_FLOW_DIR)/spares_plan.txt
CHECK_SPARES_EDITS ?= $(METAL_ECO_EDITS)
else
CHECK_SPARES_PLAN ?= $(FLOW_DIR)/spares_plan.txt
CHECK_SPARES_EDITS ?=
endif

check-spares:
	@mkdir -p $(FLOW_DIR)/reports
	CHECK_SPARES_DB=$(CHECK_SPARES_DB) CHECK_SPARES_PLAN=$(CHECK_SPARES_PLAN) CHECK_SPARES_EDITS=$(CHECK_SPARES_EDITS) \
	  CHECK_SPARES_REPORT=$(FLOW_DIR)/reports/check_spares.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/check_spares.tcl

# Density, lane spread and lane path wire of a placed database
SURVEY_DB ?= $(DPL_OUT)
SURVEY_OUT ?= $(FLOW_DIR)/reports/place_survey.txt

place-survey:
	@mkdir -p $(dir $(SURVEY_OUT))
	SURVEY_DB=$(SURVEY_DB) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  scripts/place_survey.tcl > $(SURVEY_OUT) 2>&1; \
	status=$$?; grep -v '^\[' $(SURVEY_OUT); exit $$status

ci-flow: scan-stitch
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(SCAN_STITCH_OUT) CHECK_SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt

# LANDING CHECK
# The function checks run beside the flow, and the early sign-off beside the floorplan and
# scan check. Global placement runs no faster on more than four threads, so each side gets
# half of NUM_THREADS. -k lets every part finish and print its verdict; any failure fails ci.
PYTHON ?= python3
SIGNOFF ?= signoff
CI_FLOW_THREADS ?= $(shell echo $$(( $(NUM_THREADS) > 1 ? $(NUM_THREADS) / 2 : 1 )))
CI_FUNCTION_JOBS ?= $(shell echo $$(( $(NUM_THREADS) > 1 ? $(NUM_THREADS) - $(NUM_THREADS) / 2 : 1 )))

ci:
	@$(MAKE) --no-print-directory -k -j 4 --output-sync=target \
	  ci-model ci-function ci-fourstate ci-flow ci-early \
	  NUM_THREADS=$(CI_FLOW_THREADS) CI_FUNCTION_JOBS=$(CI_FUNCTION_JOBS)

ci-model:
	$(PYTHON) model/test_model.py

ci-function:
	$(SIGNOFF) run signoff/latdec.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out build/signoff/ci-function

ci-fourstate:
	scripts/fourstate_reset.sh

ci-early: scan-stitch
	$(SIGNOFF) run signoff/latdec.toml --early $(SCAN_STITCH_OUT) -j $(NUM_THREADS) --out build/signoff/ci-early

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks. Either failing
# fails the target; a miss that signoff/pending lists leaves it open instead. The supply feed
# points are drawn again from the grid that this build made. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release bars, comparing the figures
# with that file, so the two go in runs of their own. The hand-off views are built apart, by
# make handoff.
signoff: gds power-sources synth
	@status=0; \
	$(SIGNOFF) run signoff/latdec.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	FLOW_DIR=$(FLOW_DIR) FINAL_ODB=$(FINAL_ODB) FINAL_STAGE=$(FINAL_STAGE) BASE_FLOW_DIR=$(BASE_FLOW_DIR) \
	  scripts/own_checks.sh || status=1; \
	$(MAKE) --no-print-directory workload-power || status=1; \
	exit $$status

# Power with the specification's memory figures in place of sign-off's memory estimate.
SIGNOFF_OUT ?= build/signoff/latdec

block-power:
	$(PYTHON) scripts/block_power.py $(SIGNOFF_OUT)

# Sign-off takes power over sustained decode. The logic power target is set over the whole
# workload run, which this power run gives.
WORKLOAD_POWER_OUT ?= build/signoff/workload

workload-power:
	$(SIGNOFF) run signoff/latdec_workload.toml --only power -j $(NUM_THREADS) --out $(WORKLOAD_POWER_OUT)
	$(PYTHON) scripts/block_power.py $(WORKLOAD_POWER_OUT)

# CLOCK GATING TABLE
# Load share and flop internal power of every RTL register in the workload run, from a
# run's register list and sign-off power report, as in
# make clock-gating-table RUN=r10 REGISTERS=<synth_registers.txt> POWER=<instances.tsv>
clock-gating-table:
	@test -n "$(RUN)" && test -n "$(REGISTERS)" && test -n "$(POWER)" || \
	  { echo "clock-gating-table: give RUN, REGISTERS and POWER"; exit 1; }
	$(PYTHON) scripts/clock_gating_table.py --run $(RUN) --registers $(REGISTERS) --power $(POWER) \
	  --work build/clock_gating --out runs/clock_gating_$(RUN).rst

# FLOW AND SIGN-OFF SLACK
# The worst 50 setup (SS) and hold (FF) endpoints of each mode of a sign-off run, beside their slack
# in the flow's last timing of final.odb, as in make flow-signoff-table RUN=r12. The flow session
# runs on two threads.
SIGNOFF_RUN_DIR ?= build/signoff/release

flow-signoff-table:
	@test -n "$(RUN)" || { echo "flow-signoff-table: name the run, as in make flow-signoff-table RUN=r12"; exit 1; }
	$(PYTHON) scripts/flow_signoff_timing.py --run $(RUN) --signoff $(SIGNOFF_RUN_DIR) --config $(SIGNOFF_CONFIG) \
	  --threads 2 --work build/flow_signoff/$(RUN) --out runs/flow_signoff_timing_$(RUN).rst

clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.txt $(FLOW_DIR)/*.constr \
	  $(FLOW_DIR)/lib $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/images $(FLOW_DIR)/stamps
include flow/backend.mk
