# BACK END
KLAYOUT ?= klayout
# The ECO stage repairs slew, capacitance and timing on the extracted routed block and
# routes it again; FINAL_STAGE=fill takes the filled block as it is.
FINAL_STAGE ?= eco

export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_FILES = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
export $(filter FAST_LIB TYPICAL_LIB MACRO_HALO CTS_% GRT_% DRT_% FILL_% ECO_% GDS_% VIEWS_% CHECK_CLOCK_%,$(.VARIABLES))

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
CORNER_SETTINGS = $(call settings,FAST_LIB TYPICAL_LIB MACRO_LIB GPL_DONT_USE)

KEY_cts = $(call stage_key,$(SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS) $(DPL_OUT) $(FLOW_SDC) $(SDC_FILES),$(CORNER_SETTINGS) $(call settings,CTS_% MACRO_HALO))
KEY_global_route = $(call stage_key,$(SCRIPTS)/global_route.tcl $(BACKEND_SCRIPTS) $(CTS_OUT),$(CORNER_SETTINGS) $(call settings,CTS_WIRE_LAYER GRT_%))
KEY_detail_route = $(call stage_key,$(SCRIPTS)/detail_route.tcl $(BACKEND_SCRIPTS) $(GRT_OUT),$(call settings,GRT_% DRT_%))
KEY_fill = $(call stage_key,$(SCRIPTS)/fill.tcl $(BACKEND_SCRIPTS) $(ROUTE_OUT),$(CORNER_SETTINGS) $(call settings,CTS_WIRE_LAYER FILL_%))
KEY_eco = $(call stage_key,$(SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS) $(FILL_OUT),$(CORNER_SETTINGS) $(call settings,CTS_WIRE_LAYER GRT_% DRT_% FILL_% ECO_%))
KEY_gds = $(call stage_key,$(SCRIPTS)/gds.py $(FINAL_DEF) $(FINAL_ODB),$(call settings,KLAYOUT_TECH GDS_% SC_LEF MACRO_LEF TECH_LEF))
KEY_views = $(call stage_key,$(SCRIPTS)/views.tcl $(BACKEND_SCRIPTS) $(FINAL_ODB) $(FUNC_SDC) $(SDC_FILES),$(CORNER_SETTINGS) $(call settings,VIEWS_% RCX_RULES))

.PHONY: cts grt route fill final gds eco views check-clock handoff picture power-sources backend

cts: place
	$(call run_stage,cts,$(CTS_OUT),$(call run_openroad,cts))
	@cat $(FLOW_DIR)/reports/cts_timing.txt

grt: cts
	$(call run_stage,global_route,$(GRT_OUT),$(call run_openroad,global_route))
	@grep -B2 -A14 "Final congestion report" $(LOG_DIR)/global_route.log | tail -n 17 > $(FLOW_DIR)/reports/grt_overflow.txt
	@cat $(FLOW_DIR)/reports/grt_timing.txt $(FLOW_DIR)/reports/grt_overflow.txt

route: grt
	$(call run_stage,detail_route,$(ROUTE_OUT),$(call run_openroad,detail_route))
	@cat $(FLOW_DIR)/reports/route_drc_count.txt

fill: route
	$(call run_stage,fill,$(FILL_OUT),$(call run_openroad,fill))
	@cat $(FLOW_DIR)/reports/fill_timing.txt $(FLOW_DIR)/reports/final_summary.txt

eco: fill
	$(call run_stage,eco,$(ECO_OUT),$(call run_openroad,eco))
	@cat $(FLOW_DIR)/reports/eco_timing.txt
	@cmp -s $(ECO_OUT) $(FINAL_ODB) || cp $(ECO_OUT) $(FINAL_ODB)
	@cmp -s $(FLOW_DIR)/6_2_eco.def $(FINAL_DEF) || cp $(FLOW_DIR)/6_2_eco.def $(FINAL_DEF)

# final.odb and final.def come from the last stage that FINAL_STAGE names.
final: $(FINAL_STAGE)
ifeq ($(FINAL_STAGE),fill)
	@cmp -s $(FILL_OUT) $(FINAL_ODB) || cp $(FILL_OUT) $(FINAL_ODB)
	@cmp -s $(FLOW_DIR)/6_1_fill.def $(FINAL_DEF) || cp $(FLOW_DIR)/6_1_fill.def $(FINAL_DEF)
endif

gds: final
	$(call run_stage,gds,$(FINAL_GDS),$(KLAYOUT) -zz -r $(SCRIPTS)/gds.py)

views: gds
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views,$(VIEWS_DIR)/latdec.lef,for corner in all ss tt ff; do \
	  VIEWS_CORNER=$$corner $(call run_openroad,views) || exit 1; done)
	cp $(FINAL_GDS) $(VIEWS_DIR)/latdec.gds
	@ls -l $(VIEWS_DIR)

check-clock:
	@mkdir -p $(LOG_DIR)
	@status=0; for corner in $(CHECK_CLOCK_CORNERS); do for mode in $(CHECK_CLOCK_MODES); do \
	  CHECK_DB=$(FINAL_ODB) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SCRATCH=build/backend/check_clock \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/check_clock.tcl \
	    > $(LOG_DIR)/check_clock_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(clock|PASS|FAIL)' $(LOG_DIR)/check_clock_$${corner}_$$mode.log || \
	    { echo "FAIL $$mode $$corner: no result, see $(LOG_DIR)/check_clock_$${corner}_$$mode.log"; status=1; }; \
	done; done; exit $$status

# HAND-OFF COPY
# The views that the repository keeps; GDS and SPEF stay in the build folder.
handoff: views
	cp $(addprefix $(VIEWS_DIR)/,latdec.lef latdec_ss.lib latdec_tt.lib latdec_ff.lib latdec.sdc) views/
	gzip -9 -n -c $(VIEWS_DIR)/latdec.v > views/latdec.v.gz

# LAYOUT PICTURE
# The README's picture of the final layout.
picture:
	FINAL_ODB=$(FINAL_ODB) PICTURE_OUT=doc/images/latdec.png $(OPENROAD) -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit scripts/draw_layout.tcl

# SUPPLY FEED POINTS
power-sources: pdn
	BUMP_DB=$(PDN_OUT) BUMP_OUT=signoff/latdec_power.toml $(OPENROAD) -python -exit scripts/bump_sources.py

backend: gds
