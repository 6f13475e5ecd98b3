# BACK END
KLAYOUT ?= klayout
# The ECO stage repairs slew, capacitance and timing on the extracted routed block and
# routes it again; FINAL_STAGE=fill takes the filled block as it is.
FINAL_STAGE ?= eco

export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_FILES = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
export $(filter FAST_LIB TYPICAL_LIB MACRO_HALO HOLD_CELLS CTS_% GRT_% DRT_% DECAP_% FILL_% ECO_% METAL_ECO_% GDS_% VIEWS_% CHECK_CLOCK_% TREE_%,$(.VARIABLES))

CTS_OUT = $(FLOW_DIR)/4_cts.odb
GRT_OUT = $(FLOW_DIR)/5_1_grt.odb
ROUTE_OUT = $(FLOW_DIR)/5_2_route.odb
FILL_OUT = $(FLOW_DIR)/6_1_fill.odb
ECO_OUT = $(FLOW_DIR)/6_2_eco.odb
FINAL_ODB = $(FLOW_DIR)/final.odb
FINAL_DEF = $(FLOW_DIR)/final.def
FINAL_GDS = $(FLOW_DIR)/final.gds
VIEWS_DIR = $(FLOW_DIR)/views
export VIEWS_DIR FINAL_ODB FINAL_DEF FINAL_GDS

BACKEND_SCRIPTS = $(COMMON_SCRIPTS) $(SCRIPTS)/corners.tcl
CORNER_SETTINGS = $(call settings,FAST_LIB TYPICAL_LIB MACRO_LIB GPL_DONT_USE HOLD_CELLS)

KEY_cts = $(call stage_key,$(SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS) $(DPL_OUT) $(FLOW_SDC) $(SDC_FILES),$(CORNER_SETTINGS) $(call settings,CTS_% MACRO_HALO))
KEY_global_route = $(call stage_key,$(SCRIPTS)/global_route.tcl $(BACKEND_SCRIPTS) $(CTS_OUT),$(CORNER_SETTINGS) $(call settings,CTS_WIRE_LAYER GRT_%))
KEY_detail_route = $(call stage_key,$(SCRIPTS)/detail_route.tcl $(SCRIPTS)/decap.tcl $(BACKEND_SCRIPTS) $(GRT_OUT),$(call settings,GRT_% DRT_% DECAP_% SPARE_PREFIX))
KEY_fill = $(call stage_key,$(SCRIPTS)/fill.tcl $(BACKEND_SCRIPTS) $(ROUTE_OUT),$(CORNER_SETTINGS) $(call settings,CTS_WIRE_LAYER FILL_%))
KEY_eco = $(call stage_key,$(SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS) $(FILL_OUT),$(CORNER_SETTINGS) $(call settings,CTS_WIRE_LAYER GRT_% DRT_% DECAP_% SPARE_PREFIX FILL_% ECO_%))
KEY_gds = $(call stage_key,$(SCRIPTS)/gds.py $(FINAL_DEF) $(FINAL_ODB),$(call settings,KLAYOUT_TECH GDS_% SC_LEF MACRO_LEF TECH_LEF))

.PHONY: cts grt route fill final gds eco metal-eco metal-eco-timing eco-dry-run-edits views layout-views scan-description check-clock check-tree-routed handoff \
	picture power-sources backend pin-reference check-pins

# CLOCK TREE CHECK
# The tree and global-route stages stop the build when, on the stage's own estimate, a clk sink
# arrives later than CHECK_CLOCK_LATENCY_PS less TREE_LATENCY_MARGIN_PS at any corner, or a clock
# pin's slew at TT passes TREE_SLEW_LIMIT_PS less TREE_SLEW_MARGIN_PS.
check_tree = @status=0; for corner in ss tt ff; do \
	  CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_STAGE=$(3) CHECK_CORNER=$$corner \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_tree.tcl \
	    > $(LOG_DIR)/check_tree_$(3)_$$corner.log 2>&1 & \
	done; wait; \
	for corner in ss tt ff; do \
	  grep -E '^(tree|PASS|FAIL)' $(LOG_DIR)/check_tree_$(3)_$$corner.log || \
	    { echo "FAIL $(3) $$corner: no result, see $(LOG_DIR)/check_tree_$(3)_$$corner.log"; status=1; }; \
	  grep -q '^PASS' $(LOG_DIR)/check_tree_$(3)_$$corner.log || status=1; \
	done; exit $$status

cts: place
	$(call run_stage,cts,$(CTS_OUT),$(call run_openroad,cts))
	@cat $(FLOW_DIR)/reports/cts_timing.txt
	$(call check_tree,$(CTS_OUT),$(FLOW_DIR)/4_cts_estimate_ss.spef,cts)

grt: cts
	$(call run_stage,global_route,$(GRT_OUT),$(call run_openroad,global_route))
	@grep -B2 -A14 "Final congestion report" $(LOG_DIR)/global_route.log | tail -n 17 > $(FLOW_DIR)/reports/grt_overflow.txt
	@cat $(FLOW_DIR)/reports/grt_timing.txt $(FLOW_DIR)/reports/grt_overflow.txt
	$(call check_tree,$(GRT_OUT),$(FLOW_DIR)/5_1_grt_estimate_ss.spef,grt)

route: grt
	$(call run_stage,detail_route,$(ROUTE_OUT),$(call run_openroad,detail_route))
	@cat $(FLOW_DIR)/reports/route_drc_count.txt

fill: route
	$(call run_stage,fill,$(FILL_OUT),$(call run_openroad,fill))
	@cat $(FLOW_DIR)/reports/fill_timing.txt $(FLOW_DIR)/reports/final_summary.txt

# One session a round, until a round reaches the targets or ECO_ROUNDS have run.
ECO_COMMAND = ( rm -f $(FLOW_DIR)/reports/eco_converged; for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round $(call run_openroad,eco) || exit 1; \
	  test -f $(FLOW_DIR)/reports/eco_converged && exit 0; \
	done; exit 0 )

eco: fill
	$(call run_stage,eco,$(ECO_OUT),$(ECO_COMMAND))
	@cat $(FLOW_DIR)/reports/eco_timing.txt
	@cmp -s $(ECO_OUT) $(FINAL_ODB) || cp $(ECO_OUT) $(FINAL_ODB)
	@cmp -s $(FLOW_DIR)/6_2_eco.def $(FINAL_DEF) || cp $(FLOW_DIR)/6_2_eco.def $(FINAL_DEF)

# final.odb and final.def come from the last stage that FINAL_STAGE names.
ifeq ($(FINAL_STAGE),metal_eco)
final: metal-eco-timing
	@cmp -s $(METAL_ECO_OUT) $(FINAL_ODB) || cp $(METAL_ECO_OUT) $(FINAL_ODB)
	@cmp -s $(METAL_ECO_DIR)/final.def $(FINAL_DEF) || cp $(METAL_ECO_DIR)/final.def $(FINAL_DEF)
else
final: $(FINAL_STAGE)
endif
ifeq ($(FINAL_STAGE),fill)
	@cmp -s $(FILL_OUT) $(FINAL_ODB) || cp $(FILL_OUT) $(FINAL_ODB)
	@cmp -s $(FLOW_DIR)/6_1_fill.def $(FINAL_DEF) || cp $(FLOW_DIR)/6_1_fill.def $(FINAL_DEF)
endif

# BASE OF THE METAL-ONLY CHANGE
# Release 1.2's block, built from its own commit beside this build, with that commit's flow and
# settings alone: the environment is cleared, so that no variable of this build reaches it. Its
# stages are keyed by content like this build's, so a kept folder is reused.
BASE_DIR = build/base
BASE_FLOW_DIR = $(abspath $(BASE_DIR))/flow
BASE_ODB = $(BASE_FLOW_DIR)/final.odb
BASE_GDS = $(BASE_FLOW_DIR)/final.gds
# The cleared environment drops MAKEFLAGS, so make -n is passed on by hand.
BASE_DRY_RUN = $(if $(findstring n,$(filter-out --%,$(firstword -$(MAKEFLAGS)))),-n)

.PHONY: base
base:
	rm -rf $(BASE_DIR)/source
	mkdir -p $(BASE_DIR)/source
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	env -i HOME="$$HOME" PATH="$$PATH" LANG=C.UTF-8 PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	  $(MAKE) $(BASE_DRY_RUN) --no-print-directory -C $(BASE_DIR)/source gds FLOW_DIR=$(BASE_FLOW_DIR) NUM_THREADS=$(BASE_THREADS)

# METAL-ONLY ECO
# make metal-eco METAL_ECO_EDITS=eco/<file> rewires spares on a routed and filled block and
# routes the touched nets alone. No cell is added, moved or resized. The result goes to its own
# folder, so the base stays as it is.
ifeq ($(FINAL_STAGE),metal_eco)
METAL_ECO_BASE ?= $(BASE_ODB)
else
METAL_ECO_BASE ?= $(FINAL_ODB)
endif
METAL_ECO_DIR ?= $(FLOW_DIR)/metal_eco
METAL_ECO_OUT = $(METAL_ECO_DIR)/final.odb
ECO_DRY_RUN_EDITS ?= eco/dry_run_icg_enable.txt
KEY_metal_eco = $(call stage_key,$(SCRIPTS)/metal_eco.tcl $(COMMON_SCRIPTS) $(METAL_ECO_BASE) $(METAL_ECO_EDITS),$(call settings,GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS DRT_END_ITERATION SPARE_PREFIX METAL_ECO_%))
export METAL_ECO_BASE METAL_ECO_DIR

metal-eco: $(if $(filter $(BASE_ODB),$(METAL_ECO_BASE)),base)
	@test -n "$(METAL_ECO_EDITS)" || { echo "metal-eco: name the edit file, as in make metal-eco METAL_ECO_EDITS=eco/fix.txt"; exit 1; }
	@test -f $(METAL_ECO_EDITS) || { echo "metal-eco: no edit file $(METAL_ECO_EDITS)"; exit 1; }
	@test -f $(METAL_ECO_BASE) || { echo "metal-eco: no base database $(METAL_ECO_BASE)"; exit 1; }
	$(call run_stage,metal_eco,$(METAL_ECO_OUT),$(call run_openroad,metal_eco))
	@cat $(METAL_ECO_DIR)/metal_eco.txt

# The changed block extracted and timed at SS and FF in the flow's constraints, with every path
# through a net that the edits touch.
KEY_metal_eco_timing = $(call stage_key,$(SCRIPTS)/metal_eco_timing.tcl $(BACKEND_SCRIPTS) $(METAL_ECO_OUT) $(FLOW_SDC) $(SDC_FILES),$(CORNER_SETTINGS) $(call settings,RCX_RULES CTS_WIRE_LAYER))

metal-eco-timing: metal-eco
	$(call run_stage,metal_eco_timing,$(METAL_ECO_DIR)/final.spef,$(call run_openroad,metal_eco_timing))
	@cat $(METAL_ECO_DIR)/timing.txt

# The dry run's edits: a clock-gate copy takes its enable through the nearest free OR2 spare.
eco-dry-run-edits:
	@test -f $(METAL_ECO_BASE) || { echo "eco-dry-run-edits: no base database $(METAL_ECO_BASE)"; exit 1; }
	ECO_DRY_RUN_DB=$(METAL_ECO_BASE) ECO_DRY_RUN_EDITS=$(ECO_DRY_RUN_EDITS) $(OPENROAD) -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit scripts/eco_dry_run_edits.tcl

gds: final
	$(call run_stage,gds,$(FINAL_GDS),$(KLAYOUT) -zz -r $(SCRIPTS)/gds.py)

# HAND-OFF VIEWS
# Each corner's session extracts the block and writes its SPEF and timing model. Each mode's
# session reads the SPEF of every corner and writes the mode's SDC as sign-off reads it.
VIEWS_CORNERS = ss tt ff
MODEL_MODE = func
SIGNOFF_CONFIG = signoff/latdec.toml
SIGNOFF_SDC = /opt/signoff/sdc.tcl

# The modes and their SDC files are read from the sign-off configuration, so that the views follow
# what sign-off times.
sign_off_modes = $(shell $(PYTHON) -c 'import tomllib; modes = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"]; $(1)')
VIEWS_MODES := $(call sign_off_modes,print(*(m["name"] for m in modes)))
mode_sdc = $(call sign_off_modes,print(*next(m["sdc"] for m in modes if m["name"] == "$(1)")))
ifeq ($(VIEWS_MODES),)
$(error $(SIGNOFF_CONFIG) gives no mode, so there is no SDC to hand off)
endif

CORNER_VIEWS = $(addprefix timing-model-,$(VIEWS_CORNERS))
MODE_VIEWS = $(addprefix mode-sdc-,$(VIEWS_MODES))

VIEWS_INPUTS = $(BACKEND_SCRIPTS) $(FINAL_ODB)
SDC_INPUTS = $(SDC_FILES) $(SIGNOFF_CONFIG) $(SIGNOFF_SDC)
KEY_layout_views = $(call stage_key,$(SCRIPTS)/views.tcl $(VIEWS_INPUTS),$(call settings,SLOW_LIB MACRO_LIB))
KEY_timing_model = $(call stage_key,$(SCRIPTS)/timing_model.tcl $(VIEWS_INPUTS) $(SDC_INPUTS),$(CORNER_SETTINGS) $(call settings,SLOW_LIB RCX_RULES MODEL_MODE))
KEY_mode_sdc = $(call stage_key,$(SCRIPTS)/mode_sdc.tcl $(VIEWS_INPUTS) $(SDC_INPUTS) $(addprefix $(STAMP_DIR)/timing_model_,$(VIEWS_CORNERS)),$(CORNER_SETTINGS) $(call settings,SLOW_LIB VIEWS_CORNERS))
$(foreach corner,$(VIEWS_CORNERS),$(eval KEY_timing_model_$(corner) = $$(KEY_timing_model)))
$(foreach mode,$(VIEWS_MODES),$(eval KEY_mode_sdc_$(mode) = $$(KEY_mode_sdc)))

.PHONY: $(CORNER_VIEWS) $(MODE_VIEWS)

layout-views: final
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,layout_views,$(VIEWS_DIR)/latdec.v,$(call run_openroad,views))

$(CORNER_VIEWS): timing-model-%: final
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,timing_model_$*,$(VIEWS_DIR)/latdec_$*.lib,VIEWS_CORNER=$* \
	  VIEWS_SDC="$(call mode_sdc,$(MODEL_MODE))" $(call run_openroad,timing_model))

$(MODE_VIEWS): mode-sdc-%: $(CORNER_VIEWS)
	$(call run_stage,mode_sdc_$*,$(VIEWS_DIR)/latdec_$*.sdc,VIEWS_MODE=$* VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  VIEWS_SDC="$(call mode_sdc,$*)" $(call run_openroad,mode_sdc))

views: gds layout-views $(CORNER_VIEWS) $(MODE_VIEWS)

# SCAN DESCRIPTION
HANDOFF_SCAN_SCRIPT = scripts/scan_description.tcl
KEY_scan_description = $(call stage_key,$(HANDOFF_SCAN_SCRIPT) $(FINAL_ODB),)

scan-description: final
	@test -f $(HANDOFF_SCAN_SCRIPT) || { echo "scan-description: $(HANDOFF_SCAN_SCRIPT) is missing"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,scan_description,$(VIEWS_DIR)/latdec_scan.txt,FINAL_ODB=$(FINAL_ODB) \
	  SCAN_DESCRIPTION=$(VIEWS_DIR)/latdec_scan.txt $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) \
	  -exit $(HANDOFF_SCAN_SCRIPT))

# The same figures on the routed block, from the ECO's extraction.
ROUTED_SPEF = $(if $(filter metal_eco,$(FINAL_STAGE)),$(METAL_ECO_DIR)/final.spef,$(FLOW_DIR)/6_2_eco.spef)

check-tree-routed: final
	$(call check_tree,$(FINAL_ODB),$(ROUTED_SPEF),routed)

check-clock:
	@mkdir -p $(LOG_DIR)
	@status=0; for corner in $(CHECK_CLOCK_CORNERS); do for mode in $(CHECK_CLOCK_MODES); do \
	  CHECK_DB=$(FINAL_ODB) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SCRATCH=build/backend/check_clock \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/check_clock.tcl \
	    > $(LOG_DIR)/check_clock_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(clock|PASS|FAIL)' $(LOG_DIR)/check_clock_$${corner}_$$mode.log || \
	    { echo "FAIL $$mode $$corner: no result, see $(LOG_DIR)/check_clock_$${corner}_$$mode.log"; status=1; }; \
	done; done; exit $$status

# HAND-OFF
# The folder is emptied first, so that it holds the views of this build alone. The manifest gives
# each file's size and SHA-256, the commit and the run's name.
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_BIST_DOC = doc/bist.rst
HANDOFF_VIEWS = latdec.v latdec.lef latdec_scan.txt $(foreach corner,$(VIEWS_CORNERS),latdec_$(corner).spef \
	latdec_$(corner).lib) $(foreach mode,$(VIEWS_MODES),latdec_$(mode).sdc)

handoff:
	@test -n "$(RUN)" || { echo "handoff: name the run, as in make handoff RUN=r09"; exit 1; }
	@test -f $(HANDOFF_SCAN_SCRIPT) || { echo "handoff: $(HANDOFF_SCAN_SCRIPT) is missing, so there is no scan description"; exit 1; }
	@test -f $(HANDOFF_BIST_DOC) || { echo "handoff: $(HANDOFF_BIST_DOC) is missing, so there is no BIST description"; exit 1; }
	@$(MAKE) --no-print-directory views scan-description
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/latdec.gds
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	cp $(HANDOFF_BIST_DOC) $(HANDOFF_DIR)/latdec_bist.rst
	$(PYTHON) $(SCRIPTS)/manifest.py --run $(RUN) --source $(FINAL_ODB) $(HANDOFF_DIR)
	@ls -l $(HANDOFF_DIR)

# LAYOUT PICTURES
# The README's pictures of the final layout and of its spare clusters among the memories.
picture:
	FINAL_ODB=$(FINAL_ODB) PICTURE_OUT=doc/images/latdec.png $(OPENROAD) -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit scripts/draw_layout.tcl
	FINAL_ODB=$(FINAL_ODB) PICTURE_OUT=doc/images/latdec_spares.png $(OPENROAD) -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit scripts/draw_spares.tcl
ifeq ($(FINAL_STAGE),metal_eco)
	FINAL_ODB=$(FINAL_ODB) METAL_ECO_REPORT=$(METAL_ECO_DIR)/metal_eco.txt METAL_ECO_EDITS=$(METAL_ECO_EDITS) \
	  PICTURE_OUT=doc/images/latdec_metal_eco.png $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) \
	  -exit scripts/draw_metal_eco.tcl
endif

# SUPPLY FEED POINTS
# A metal-only change keeps the base's grid.
ifeq ($(FINAL_STAGE),metal_eco)
POWER_SOURCES_DB = $(BASE_FLOW_DIR)/2_5_pdn.odb
power-sources: base
else
POWER_SOURCES_DB = $(PDN_OUT)
power-sources: pdn
endif
	BUMP_DB=$(POWER_SOURCES_DB) BUMP_OUT=signoff/latdec_power.toml $(OPENROAD) -python -exit scripts/bump_sources.py

backend: gds

# HOLD BUFFERS
# make hold-table RUN=r10 HOLD_FLOW_DIR=<flow folder> counts the hold buffers of that build's
# final layout by stage, path class and master and writes runs/hold_buffers_<run>.txt. The
# clock-tree and global-route stages are not timed again when they wrote their own pre-repair
# listing (reports/<stage>_hold_before.txt). The ECO session always runs, since it also measures
# the buffer delay of each master in the ECO's input, and the delay session measures it in the
# ECO's output. Each round of the ECO after the first is a stage of its own, with the listing that
# the round wrote (reports/eco_hold_before_<round>.txt). The slack and delay sessions run side by
# side on one thread each.
# The table takes the hold margins from flow/config.mk, so a build made with other margins needs
# them on the command line (r10: CTS_HOLD_MARGIN=10 GRT_HOLD_MARGIN=15 ECO_HOLD_MARGIN=20).
HOLD_FLOW_DIR ?= $(FLOW_DIR)
HOLD_WORK = build/hold/$(RUN)
hold_session = FLOW_DIR=$(HOLD_FLOW_DIR) HOLD_WORK=$(HOLD_WORK) HOLD_RUN=$(RUN) NUM_THREADS=1 $(1) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl

.PHONY: hold-table
hold-table:
	@test -n "$(RUN)" || { echo "hold-table: name the run, as in make hold-table RUN=r10"; exit 1; }
	rm -rf $(HOLD_WORK)
	mkdir -p $(HOLD_WORK)/reports
	@$(call hold_session,HOLD_STEP=netlist) > $(HOLD_WORK)/netlist.log 2>&1 && test -s $(HOLD_WORK)/buffers.txt || \
	  { grep -h "^hold_buffers:\|Error" $(HOLD_WORK)/netlist.log; echo "hold-table: netlist step failed, see $(HOLD_WORK)/netlist.log"; exit 1; }
	@status=0; pids=""; for stage in cts grt eco; do \
	  if [ $$stage != eco ] && [ -f $(HOLD_FLOW_DIR)/reports/$${stage}_hold_before.txt ]; then \
	    echo "hold-table: $$stage slack from $(HOLD_FLOW_DIR)/reports/$${stage}_hold_before.txt"; continue; \
	  fi; \
	  $(call hold_session,HOLD_STEP=slack HOLD_STAGE=$$stage) > $(HOLD_WORK)/slack_$$stage.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(call hold_session,HOLD_STEP=delay) > $(HOLD_WORK)/delay.log 2>&1 & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for stage in cts grt eco; do \
	  if [ -f $(HOLD_WORK)/slack_$$stage.log ] && [ ! -s $(HOLD_WORK)/reports/$${stage}_hold_before.txt ]; then status=1; fi; \
	done; \
	test -s $(HOLD_WORK)/buffer_delay_eco.txt || status=1; \
	if [ $$status != 0 ]; then \
	  grep -h "^hold_buffers:\|Error" $(HOLD_WORK)/slack_*.log $(HOLD_WORK)/delay.log; \
	  echo "hold-table: a slack or delay session failed, logs in $(HOLD_WORK)"; exit 1; \
	fi
	@$(call hold_session,HOLD_STEP=table) > $(HOLD_WORK)/table.log 2>&1 && test -s $(HOLD_WORK)/hold_buffers_$(RUN).txt || \
	  { grep -h "^hold_buffers:\|Error" $(HOLD_WORK)/table.log; echo "hold-table: table step failed, see $(HOLD_WORK)/table.log"; exit 1; }
	cp $(HOLD_WORK)/hold_buffers_$(RUN).txt runs/hold_buffers_$(RUN).txt
	@cat runs/hold_buffers_$(RUN).txt

# PIN REFERENCE
# The pins of release 1.1, built from its commit up to the pin stage beside this build, and
# sign-off's frozen check holding this build's final layout to their layer, shape, place and
# order and to the same outline.
PIN_REFERENCE_COMMIT = 3275f45
PIN_REFERENCE_DIR = build/pins
PIN_REFERENCE_ODB = $(PIN_REFERENCE_DIR)/reference.odb

pin-reference:
	rm -rf $(PIN_REFERENCE_DIR)/source
	mkdir -p $(PIN_REFERENCE_DIR)/source
	git archive $(PIN_REFERENCE_COMMIT) | tar -x -C $(PIN_REFERENCE_DIR)/source
	$(MAKE) --no-print-directory -C $(PIN_REFERENCE_DIR)/source pins FLOW_DIR=$(abspath $(PIN_REFERENCE_DIR))/flow \
	  NUM_THREADS=$(NUM_THREADS)
	cp $(PIN_REFERENCE_DIR)/flow/2_3_pins.odb $(PIN_REFERENCE_ODB)

check-pins:
	@test -f $(PIN_REFERENCE_ODB) || { echo "check-pins: no $(PIN_REFERENCE_ODB), run make pin-reference"; exit 1; }
	$(SIGNOFF) run signoff/latdec_pins.toml --only frozen -D reference=$(PIN_REFERENCE_ODB) \
	  -D layout=$(FINAL_ODB) --out build/signoff/pins
