# Softshell-DCE build: synthesis, floorplan and placement
DESIGN ?= softshell_dce
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SYNTH_VT ?= L R
LAYOUT_VT ?= L R SL
# Synthesis keeps the 1.0 GHz constraint of release 1.1. At the 1.1 GHz grade it gave 1,297 more cells
# for about 11 ps on the worst estimated path, and the layout's SLVT swaps gain far more.
SYNTH_PERIOD_PS ?= 1000
SYNTH_ENV = FUNC_PERIOD_PS=$(SYNTH_PERIOD_PS)

include tools/tools.mk
-include checks.mk

DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
export PLATFORM_DIR BUILD_DIR DESIGN_TOP SYNTH_VT LAYOUT_VT THREADS

FLOW_COMMON = flow/settings.tcl flow/setup.tcl constraints/func.sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc /opt/signoff/sdc.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/clock_gates.tcl flow/vt_swap.tcl

.PHONY: synth floorplan place cts route final views clock-report path-report view-report census signoff ci-flow early clean-build FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.def
place: $(BUILD_DIR)/3_place.def

# Stamps hold a hash of the stage's inputs and change only when that does, so stages follow content, not dates.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/synth.stamp: FORCE
	@test -n "$(DESIGN_TOP)" || { echo "no top in $(DESIGN_JSON)"; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_VT) $(SYNTH_ENV))

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/2_floorplan.def FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/rtl.f
	$(SYNTH_ENV) $(SYNTH_RUN) $(DESIGN_TOP) $(BUILD_DIR)/rtl.f constraints/func.sdc $(BUILD_DIR) > $(BUILD_DIR)/1_synth.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }
	sha256sum $(BUILD_DIR)/synth.v > $(BUILD_DIR)/hints/netlist.sha256
	@grep -E 'FLOW-040|SEQ-011' $(BUILD_DIR)/1_synth.log || true

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/floorplan.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1; }

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/place.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/3_place.log flow/place.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/3_place.log; exit 1; }

# Clock tree, routing, final layout and hand-off views
# From the tree on, repair and reports see both modes
MODES = func shift
MODE_COMMON = $(FLOW_COMMON) constraints/shift.sdc flow/modes.tcl
CTS_INPUTS = $(BUILD_DIR)/3_place.def $(BUILD_DIR)/scan_chains.txt $(MODE_COMMON) flow/cts.tcl flow/scan_restitch.tcl flow/clock_gates.tcl \
	flow/vt_swap.tcl flow/report_stage.tcl
GRT_INPUTS = $(BUILD_DIR)/4_cts.def $(MODE_COMMON) flow/global_route.tcl flow/report_stage.tcl
ROUTE_INPUTS = $(BUILD_DIR)/5_1_grt.def $(FLOW_COMMON) flow/route.tcl
ECO_INPUTS = $(BUILD_DIR)/5_2_route.def $(MODE_COMMON) flow/eco.tcl flow/report_stage.tcl
FINAL_INPUTS = $(BUILD_DIR)/5_3_eco.def $(MODE_COMMON) flow/finish.tcl flow/report_stage.tcl
VIEWS = $(addprefix $(BUILD_DIR)/views/$(DESIGN_TOP),.gds .lef .v .spef \
	$(foreach mode,$(MODES),_$(mode).sdc _$(mode)_ss.lib _$(mode)_ff.lib))
SIGNOFF_OUT ?= build/signoff/$(DESIGN)_full
SIGNOFF_SPEF_OUT ?= build/signoff/$(DESIGN)_parasitics
SIGNOFF_SPEF = $(SIGNOFF_SPEF_OUT)/parasitics/SS.spef $(SIGNOFF_SPEF_OUT)/parasitics/FF.spef
# A release run applies the release bars and compares its figures with runs/signoff.csv. The figures
# are written by a run of their own (SIGNOFF_FLAGS=--record), since the command takes only one of the two.
SIGNOFF_FLAGS ?= --release

cts: $(BUILD_DIR)/4_cts.def
route: $(BUILD_DIR)/5_2_route.def $(BUILD_DIR)/images/congestion.png
.PHONY: eco
eco: $(BUILD_DIR)/5_3_eco.def
final: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(BUILD_DIR)/images/layout.png $(BUILD_DIR)/images/units.png
views: $(VIEWS)
clock-report: $(BUILD_DIR)/reports/clock.txt $(BUILD_DIR)/reports/clock_views.txt

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.def FORCE
	$(call content_stamp,$(CTS_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/4_cts.def FORCE
	$(call content_stamp,$(GRT_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/5_1_grt.def FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_2_route.def FORCE
	$(call content_stamp,$(ECO_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/5_3_eco.def FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.def FORCE
	$(call content_stamp,$(BUILD_DIR)/final.def flow/gds_merge.py,$(PLATFORM_DIR) $(LAYOUT_VT))

$(BUILD_DIR)/views.stamp: $(SIGNOFF_SPEF) FORCE
	$(call content_stamp,$(BUILD_DIR)/final.def $(SIGNOFF_SPEF) $(MODE_COMMON) flow/views.tcl flow/timing_view.tcl,$(DESIGN_TOP))

# The sign-off's own extraction of the final layout, in a run of its own, which the views are written from
# and which is handed off, so that the top times the parasitics that the block was signed off with
$(SIGNOFF_SPEF) &: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --only parasitics --out $(SIGNOFF_SPEF_OUT)
	@test -s $(SIGNOFF_SPEF_OUT)/parasitics/SS.spef -a -s $(SIGNOFF_SPEF_OUT)/parasitics/FF.spef \
		|| { echo "the sign-off's extraction wrote no SS or FF parasitics"; exit 1; }

$(BUILD_DIR)/scan_chains_cts.txt: $(BUILD_DIR)/4_cts.def ;

$(BUILD_DIR)/4_cts.def: $(BUILD_DIR)/cts.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/4_cts.log; exit 1; }

$(BUILD_DIR)/5_1_grt.def: $(BUILD_DIR)/grt.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/5_1_grt.log flow/global_route.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/5_1_grt.log; exit 1; }

$(BUILD_DIR)/images/congestion.png: $(BUILD_DIR)/5_1_grt.def flow/congestion_image.tcl
	$(IMAGE_RUN) flow/congestion_image.tcl > $(BUILD_DIR)/5_1_congestion_image.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/5_1_congestion_image.log; exit 1; }

$(BUILD_DIR)/5_2_route.def: $(BUILD_DIR)/route.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/5_2_route.log flow/route.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/5_2_route.log; exit 1; }

$(BUILD_DIR)/5_3_eco.def: $(BUILD_DIR)/eco.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/5_3_eco.log flow/eco.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/5_3_eco.log; exit 1; }

$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/6_final.log flow/finish.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/6_final.log; exit 1; }

# The platform's layer map and cell layouts are read where they lie.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(GDS_PYTHON) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(LAYOUT_VT),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		$(foreach vt,$(LAYOUT_VT),--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--empty fakeram_256x128 --top $(DESIGN_TOP) $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/6_gds.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/6_gds.log; exit 1; }

$(BUILD_DIR)/images/units.png: $(BUILD_DIR)/final.def flow/unit_image.tcl
	$(IMAGE_RUN) flow/unit_image.tcl > $(BUILD_DIR)/6_unit_image.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/6_unit_image.log; exit 1; }

$(BUILD_DIR)/images/layout.png: $(BUILD_DIR)/final.def flow/layout_image.tcl
	$(IMAGE_RUN) flow/layout_image.tcl > $(BUILD_DIR)/6_layout_image.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/6_layout_image.log; exit 1; }

# Port timing as the Liberty views give it
view-report: $(BUILD_DIR)/reports/view_ports.txt

$(BUILD_DIR)/reports/view_ports.txt: $(VIEWS) scripts/view_ports.py
	$(PYTHON) scripts/view_ports.py --asynchronous rst_n $(filter %.lib,$(VIEWS)) > $@.new
	mv $@.new $@
	cat $@

# Port table of the views against the budgets in both bins and modes, reconciled with the sign-off's own
# port slack of each bin's run
.PHONY: port-table
port-table: $(VIEWS) $(BUILD_DIR)/reports/clock_views.txt scripts/port_table.py scripts/view_ports.py
	$(PYTHON) scripts/port_table.py --views $(BUILD_DIR)/views --top $(DESIGN_TOP) --asynchronous rst_n \
		--reconcile in_data --reconcile scan_in --reconcile out_ready \
		--clock-views $(BUILD_DIR)/reports/clock_views.txt \
		--signoff 909=$(SIGNOFF_OUT) --signoff 1000=$(BIN_1000_OUT) > $(BUILD_DIR)/reports/port_table.txt.new \
		|| { cat $(BUILD_DIR)/reports/port_table.txt.new; exit 1; }
	mv $(BUILD_DIR)/reports/port_table.txt.new $(BUILD_DIR)/reports/port_table.txt
	cat $(BUILD_DIR)/reports/port_table.txt

# Cells added by the layout flow, by kind, stage and what they drive, with area and leakage at TT
census: $(BUILD_DIR)/reports/census.txt

CENSUS_STAGES = 3_place 4_cts 5_1_grt 5_2_route
$(BUILD_DIR)/reports/census.txt: $(BUILD_DIR)/final.def scripts/buffer_census.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/buffer_census.py $(foreach stage,$(CENSUS_STAGES),--stage $(stage)=$(BUILD_DIR)/$(stage).def) \
		--final $(BUILD_DIR)/final.def --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		$(foreach vt,$(LAYOUT_VT),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
			$(foreach group,AO INVBUF OA SIMPLE,--liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib.gz)) \
			--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) > $@.new
	mv $@.new $@
	cat $@

# Hold slack from placement to routing and from the flow to the sign-off, which set the hold margins
.PHONY: hold-shift
HOLD_NEAR ?= 30
SIGNOFF_TABLES = $(wildcard $(foreach mode,$(MODES),$(foreach corner,SS FF,$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/sta.tsv)))
hold-shift: $(BUILD_DIR)/reports/hold_shift.txt

$(BUILD_DIR)/reports/hold_shift.txt: $(BUILD_DIR)/4_cts.def $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef flow/hold_ends.tcl scripts/hold_shift.py
	@mkdir -p $(dir $@)
	HOLD_STAGE=4_cts HOLD_OUT=$(BUILD_DIR)/reports/hold_4_cts.txt $(PNR_RUN) -log $(BUILD_DIR)/6_hold_4_cts.log \
		flow/hold_ends.tcl > /dev/null || { tail -20 $(BUILD_DIR)/6_hold_4_cts.log; exit 1; }
	HOLD_STAGE=6_final HOLD_SPEF=$(BUILD_DIR)/final.spef HOLD_OUT=$(BUILD_DIR)/reports/hold_final.txt $(PNR_RUN) \
		-log $(BUILD_DIR)/6_hold_final.log flow/hold_ends.tcl > /dev/null || { tail -20 $(BUILD_DIR)/6_hold_final.log; exit 1; }
	$(PYTHON) scripts/hold_shift.py $(BUILD_DIR)/reports/hold_4_cts.txt $(BUILD_DIR)/reports/hold_final.txt \
		--near $(HOLD_NEAR) $(if $(SIGNOFF_TABLES),--signoff $(SIGNOFF_TABLES)) > $@.new
	mv $@.new $@
	cat $@

# Setup at SS by unit and stage, the worst register paths taken apart, and clock arrival by unit
.PHONY: setup-budget
setup-budget: $(BUILD_DIR)/reports/setup_budget.txt

$(BUILD_DIR)/reports/setup_budget.txt: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef flow/setup_budget.tcl
	$(PNR_RUN) -log $(BUILD_DIR)/6_setup_budget.log flow/setup_budget.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/6_setup_budget.log; exit 1; }
	cat $@

# Mean M6 congestion of the global routes over each SRAM
.PHONY: congestion-report
congestion-report: $(BUILD_DIR)/reports/congestion_m6.txt

$(BUILD_DIR)/reports/congestion_m6.txt: $(BUILD_DIR)/images/congestion.png $(BUILD_DIR)/final.def scripts/macro_congestion.py
	$(PYTHON) scripts/macro_congestion.py $(BUILD_DIR)/final.def $(BUILD_DIR)/reports/congestion_m6.csv \
		--master fakeram_256x128 --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef > $@.new
	mv $@.new $@
	cat $@

# M6 use of the detailed routes over each SRAM, from the routed DEF
.PHONY: m6-routed
m6-routed: $(BUILD_DIR)/final.def scripts/macro_m6_routed.py
	$(PYTHON) scripts/macro_m6_routed.py $(BUILD_DIR)/final.def --master fakeram_256x128 \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --congestion $(BUILD_DIR)/reports/5_1_congestion.rpt

# Cell area by floorplan region and kind against each region's rows, from the routed DEF
.PHONY: region-area
region-area: $(BUILD_DIR)/final.def scripts/region_area.py
	$(PYTHON) scripts/region_area.py $(BUILD_DIR)/final.def

# Cells and leakage at TT by threshold voltage, SLVT cells by unit, and hold at FF on the ends that SLVT
# cells feed, beside those of another layout's hold-shift run if HOLD_BEFORE names its hold_final.txt
.PHONY: vt-report
vt-report: $(BUILD_DIR)/reports/vt.txt

TT_LIBERTY = $(foreach vt,$(LAYOUT_VT),$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
$(BUILD_DIR)/reports/vt.txt: $(BUILD_DIR)/final.def $(BUILD_DIR)/reports/hold_shift.txt flow/slvt_cones.tcl scripts/vt_report.py
	CONES_OUT=$(BUILD_DIR)/reports/slvt_cones.txt $(PNR_RUN) -log $(BUILD_DIR)/6_slvt_cones.log flow/slvt_cones.tcl \
		> /dev/null || { tail -20 $(BUILD_DIR)/6_slvt_cones.log; exit 1; }
	$(PYTHON) scripts/vt_report.py $(BUILD_DIR)/final.def $(addprefix --liberty ,$(TT_LIBERTY)) \
		--cones $(BUILD_DIR)/reports/slvt_cones.txt --hold-after $(BUILD_DIR)/reports/hold_final.txt \
		$(if $(HOLD_BEFORE),--hold-before $(HOLD_BEFORE)) > $@.new
	mv $@.new $@
	cat $@

# Worst routed paths of both modes
path-report: $(BUILD_DIR)/reports/paths.txt

$(BUILD_DIR)/reports/paths.txt: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef flow/path_report.tcl
	$(PNR_RUN) -log $(BUILD_DIR)/6_path_report.log flow/path_report.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/6_path_report.log; exit 1; }

# Clock arrivals on the sign-off's extraction, with the input drivers of the constraints and on the views'
# basis without them
$(BUILD_DIR)/reports/clock.txt $(BUILD_DIR)/reports/clock_views.txt &: $(BUILD_DIR)/final.def $(SIGNOFF_SPEF) \
		flow/clock_report.tcl flow/clock_gates.tcl constraints/func.sdc
	for basis in block views; do \
		report=$(BUILD_DIR)/reports/clock$$(test $$basis = views && echo _views).txt; \
		CLOCK_BASIS=$$basis CLOCK_REPORT=$$report CLOCK_SPEF=$(SIGNOFF_SPEF_OUT)/parasitics/SS.spef \
			$(PNR_RUN) -log $(BUILD_DIR)/6_clock_report_$$basis.log flow/clock_report.tcl > /dev/null \
			|| { grep -E '^FAIL|Error' $(BUILD_DIR)/6_clock_report_$$basis.log; exit 1; }; \
	done

# One mode and one corner a session for the Liberty views
$(VIEWS) &: $(BUILD_DIR)/views.stamp $(BUILD_DIR)/final.gds
	rm -rf $(BUILD_DIR)/views
	VIEW_SPEF_DIR=$(SIGNOFF_SPEF_OUT)/parasitics $(PNR_RUN) -log $(BUILD_DIR)/7_views.log flow/views.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/7_views.log; exit 1; }
	for mode in $(MODES); do \
		for corner in ss ff; do \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF_DIR=$(SIGNOFF_SPEF_OUT)/parasitics $(PNR_RUN) -log $(BUILD_DIR)/7_view_$${mode}_$$corner.log \
				flow/timing_view.tcl > /dev/null \
				|| { tail -20 $(BUILD_DIR)/7_view_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/$(DESIGN_TOP).gds
	cmp -s $(SIGNOFF_SPEF) \
		|| { echo "the SS and FF extractions differ, and the views hand off one SPEF"; exit 1; }
	cp $(SIGNOFF_SPEF_OUT)/parasitics/SS.spef $(BUILD_DIR)/views/$(DESIGN_TOP).spef

# The 1.0 GHz bin: sign-off timing and power of the same layout at 1,000 ps, with the workload run at
# that period, in a run of its own
.PHONY: bin-1000 power-steady tile-window power-report load-use
BIN_1000_OUT ?= build/signoff/$(DESIGN)_1000
bin-1000:
	FUNC_PERIOD_PS=1000 $(SIGNOFF_RUN) signoff/$(DESIGN)_1000.toml --only slack,power --out $(BIN_1000_OUT)

# Power and IR drop over the steady tiles alone, and the check that its window matches the bench's tile times
STEADY_OUT ?= build/signoff/$(DESIGN)_steady
power-steady:
	$(SIGNOFF_RUN) signoff/$(DESIGN)_steady.toml --only power,ir --out $(STEADY_OUT)

TILE_WINDOW_DIR = $(CHECK_DIR)/tile_window
tile-window: $(DESIGN_JSON) scripts/tile_window.sv scripts/check_tile_window.py $(SRAM_MODEL) $(CLOCK_GATE_MODEL)
	@test -n "$(RTL_FILES)" || $(NO_RTL)
	@mkdir -p $(TILE_WINDOW_DIR)
	$(SIM_RUN) $(RTL_FILES) $(SRAM_MODEL) -v $(CLOCK_GATE_MODEL) tb/softshell_dce_tb.sv scripts/tile_window.sv \
		$(SIM_TOP) tile_window +test=workload +period_ns=0.909 > $(TILE_WINDOW_DIR)/sim.log 2>&1 \
		|| { tail -20 $(TILE_WINDOW_DIR)/sim.log; exit 1; }
	$(PYTHON) scripts/check_tile_window.py $(TILE_WINDOW_DIR)/sim.log signoff/$(DESIGN)_steady.toml

# Loads that nothing reads: load, use and change of register groups over the workload, by a monitor around
# the bench, priced with the sign-off power run of the same workload. It reads the layout and the power
# run without building them.
LOAD_USE_DIR = $(CHECK_DIR)/load_use
load-use: $(DESIGN_JSON) scripts/load_use.sv scripts/load_use.py scripts/power_report.py $(SRAM_MODEL) $(CLOCK_GATE_MODEL)
	@test -n "$(RTL_FILES)" || $(NO_RTL)
	@mkdir -p $(LOAD_USE_DIR)
	$(SIM_RUN) $(RTL_FILES) $(SRAM_MODEL) -v $(CLOCK_GATE_MODEL) tb/softshell_dce_tb.sv scripts/load_use.sv \
		$(SIM_TOP) load_use +test=workload +period_ns=0.909 > $(LOAD_USE_DIR)/sim.log 2>&1 \
		|| { tail -20 $(LOAD_USE_DIR)/sim.log; exit 1; }
	$(PYTHON) scripts/load_use.py $(LOAD_USE_DIR)/sim.log $(SIGNOFF_OUT) $(BUILD_DIR)/final.def \
		--rst $(LOAD_USE_DIR)/table.rst > $(LOAD_USE_DIR)/report.txt.new
	mv $(LOAD_USE_DIR)/report.txt.new $(LOAD_USE_DIR)/report.txt
	cat $(LOAD_USE_DIR)/report.txt

# Power by kind, unit, tree level and gate, and register activity, from the sign-off runs
power-report: $(BUILD_DIR)/final.def scripts/power_report.py
	@mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) scripts/power_report.py $(SIGNOFF_OUT) $(BUILD_DIR)/final.def --macro-mw 3.0 \
		--label " at 909 ps, whole workload" > $(BUILD_DIR)/reports/power.txt.new
	$(PYTHON) scripts/power_report.py $(STEADY_OUT) $(BUILD_DIR)/final.def --macro-mw 3.0 --groups 0 \
		--label " at 909 ps, steady tiles" >> $(BUILD_DIR)/reports/power.txt.new
	$(PYTHON) scripts/power_report.py $(BIN_1000_OUT) $(BUILD_DIR)/final.def --macro-mw 3.0 --groups 0 \
		--label " at 1,000 ps, whole workload" >> $(BUILD_DIR)/reports/power.txt.new
	mv $(BUILD_DIR)/reports/power.txt.new $(BUILD_DIR)/reports/power.txt
	cat $(BUILD_DIR)/reports/power.txt

# Setup at SS on the sign-off's worst ends, at the tree stage and on the final database, against the sign-off
.PHONY: setup-stages
SETUP_STAGE_ENDS ?= 40
setup-stages: $(BUILD_DIR)/reports/setup_stages.txt

$(BUILD_DIR)/reports/setup_stages.txt: $(BUILD_DIR)/4_cts.def $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef \
		$(SIGNOFF_OUT)/timing/func/SS/sta.tsv flow/setup_stages.tcl scripts/setup_stages.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/setup_stages.py $(SIGNOFF_OUT) --count $(SETUP_STAGE_ENDS) ends > $(BUILD_DIR)/reports/setup_ends.txt
	{ SETUP_STAGE=4_cts SETUP_ENDS=$(BUILD_DIR)/reports/setup_ends.txt SETUP_OUT=$(BUILD_DIR)/reports/setup_4_cts.txt \
		$(PNR_RUN) flow/setup_stages.tcl && \
	  SETUP_STAGE=6_final SETUP_SPEF=$(BUILD_DIR)/final.spef SETUP_ENDS=$(BUILD_DIR)/reports/setup_ends.txt \
		SETUP_OUT=$(BUILD_DIR)/reports/setup_final.txt $(PNR_RUN) flow/setup_stages.tcl; } > $(BUILD_DIR)/6_setup_stages.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/6_setup_stages.log; exit 1; }
	$(PYTHON) scripts/setup_stages.py $(SIGNOFF_OUT) --count $(SETUP_STAGE_ENDS) table \
		$(BUILD_DIR)/reports/setup_4_cts.txt $(BUILD_DIR)/reports/setup_final.txt > $@.new
	mv $@.new $@
	cat $@

# Sequential equivalence of the RTL against the frozen reference from reset, with the SRAMs as boxes whose
# write data counts only while they write (tests/seq_equiv). Only a proof passes.
SEQ_EQUIV_REFERENCE ?= 5cca401
SEQ_EQUIV_BUDGET ?= 1800
SEQ_EQUIV_THREADS ?= 4
SEQ_EQUIV_DIR = $(BUILD_DIR)/seq_equiv

.PHONY: seq-equiv
seq-equiv: $(DESIGN_JSON) $(RTL_FILES) tools/seq_equiv.py tests/seq_equiv/dce_sram.sv tests/seq_equiv/lower.tcl
	$(SEQ_EQUIV_RUN) $(SEQ_EQUIV_DIR) --reference $(SEQ_EQUIV_REFERENCE) \
		--threads $(SEQ_EQUIV_THREADS) --budget $(SEQ_EQUIV_BUDGET)

# Sign-off: everything again from a clean checkout to GDS, then one whole run and the project's own checks.
# The checks run even when the sign-off run fails, and the target fails if either does.
signoff:
	$(MAKE) clean-build
	$(MAKE) route final views
	status=0; \
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks chains-final clock-report path-report setup-budget view-report census hold-shift vt-report \
		congestion-report m6-routed region-area equiv-final tile-window bin-1000 port-table power-steady power-report setup-stages \
		SCAN_DEF=$(BUILD_DIR)/final.def SCAN_CHAINS=$(BUILD_DIR)/scan_chains_cts.txt || status=1; \
	exit $$status

# CI: through global placement, failing on unconstrained ends, constraints that match nothing,
# illegal macros, open supplies and misses of the floorplan and scan targets
ci-flow: $(BUILD_DIR)/3_place.def
	$(PNR_RUN) -log $(BUILD_DIR)/ci_checks.log flow/checks.tcl > /dev/null \
		|| { grep -E '^FAIL|Warning' $(BUILD_DIR)/ci_checks.log; exit 1; }
	@if grep -E '$(UNMATCHED_SDC)' $(BUILD_DIR)/1_synth.log $(BUILD_DIR)/2_floorplan.log \
		$(BUILD_DIR)/3_place.log $(BUILD_DIR)/ci_checks.log; then echo "constraints name nothing"; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/3_place.def --chains

# Outline, pins and chains of the routed design, whose chains were ordered again after the tree
.PHONY: chains-final
chains-final: $(BUILD_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/final.def --chains

# Constraints and taps in every mode, on the placed DEF
early: $(BUILD_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def

clean-build:
	rm -rf $(BUILD_DIR)

FORCE:

# Equivalence with the RTL in functional mode: the placed, stitched and repaired netlist in CI, and the
# final netlist after the tree, repair and the hold ECO in the sign-off
EQUIV_DIR ?= build/equiv
EQUIV_FINAL_DIR ?= build/equiv_final

define equiv_stage
	@mkdir -p $(2)
	EQUIV_DIR=$(2) EQUIV_STAGE=$(1) $(PNR_RUN) -log $(2)/write_netlist.log flow/write_netlist.tcl > /dev/null \
		|| { tail -20 $(2)/write_netlist.log; exit 1; }
	$(EQUIV_RUN) $(DESIGN_TOP) $(BUILD_DIR)/rtl.f $(BUILD_DIR)/synth.v $(BUILD_DIR)/hints \
		$(2)/$(1)_func.v $(2)
endef

.PHONY: equiv equiv-final
equiv: $(BUILD_DIR)/3_place.def
	$(call equiv_stage,3_place,$(EQUIV_DIR))

equiv-final: EQUIV_BUDGET = 600
equiv-final: $(BUILD_DIR)/final.def
	$(call equiv_stage,6_final,$(EQUIV_FINAL_DIR))

# Continuous integration: model, cases, lane bench, sign-off of the bench with coverage and mutants, the flow
# through global placement, equivalence of its netlist, the early sign-off and the register fanout after placement
CI_OUT ?= build/signoff/ci

.PHONY: ci model-test cases-check lane-bench bench-signoff

CI_STEPS = model-test cases-check lane-bench bench-signoff ci-flow equiv early fanout

# Every step runs even after a failure, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases-check:
	rm -rf build/cases_check
	$(PYTHON) tests/gen_cases.py build/cases_check > /dev/null
	diff -r build/cases_check tests/cases

lane-bench:
	@mkdir -p build/lane_bench
	$(PYTHON) tests/unit/gen_lane_vectors.py --output build/lane_bench/lane_vectors.hex
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module dce_pixel_lane_tb -Mdir build/lane_bench/obj \
		rtl/dce_normalizer.sv rtl/dce_pixel_lane.sv tests/unit/dce_pixel_lane_tb.sv > build/lane_bench/build.log 2>&1 \
		|| { tail -20 build/lane_bench/build.log; exit 1; }
	build/lane_bench/obj/Vdce_pixel_lane_tb +vectors=build/lane_bench/lane_vectors.hex

bench-signoff:
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT) -j $(THREADS)
