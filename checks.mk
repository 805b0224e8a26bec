# Own checks beside sign-off: reset from unknown state, read to write-back latency, SLVT share,
# scan shift and register fanout. Outputs go to build/checks only.
CHECK_DIR ?= build/checks

CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
CLOCK_GATE_MODEL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODEL = sim/fakeram_256x128.sv
CASES = tests/cases/workload.in.hex tests/cases/workload.out.hex

# The kit has Verilog models for RVT cells only. LVT and SLVT cells have the same function, so the
# netlist copies that we simulate name the RVT twin.
RVT_NAMES = sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g'

# A run passes only with a zero exit and its own PASS line in the log.
define check_log
	@grep -E '$(2)' $(1) || true
	@grep -q '$(3)' $(1) || { echo "no '$(3)' in $(1)"; exit 1; }
endef

# RTL_FILES is set after this file is read, so the rules depend on the design file and the
# recipes check the list.
NO_RTL = { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }

OWN_CHECKS = reset-x latency slvt-share scan-shift fanout

.PHONY: own-checks $(OWN_CHECKS) reset-x-rtl reset-x-netlist

# With -k every check runs before the target fails.
own-checks: $(OWN_CHECKS)
	@echo "OWN CHECKS PASS"

# Four-state reset
RESET_X_DIR = $(CHECK_DIR)/reset_x
RESET_X_NETLIST ?= $(BUILD_DIR)/synth.v
RESET_X_INPUTS = tests/reset_x/reset_x_tb.sv tests/reset_x/watched.txt tests/reset_x/watch_list.py $(SRAM_MODEL) $(CASES)
RESET_X_LINES = ^RESET_X|^watch list

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(DESIGN_JSON) $(CLOCK_GATE_MODEL) $(RESET_X_INPUTS)
	@test -n "$(RTL_FILES)" || $(NO_RTL)
	@mkdir -p $(RESET_X_DIR)/rtl
	$(PYTHON) tests/reset_x/watch_list.py tests/reset_x/watched.txt $(RESET_X_DIR)/rtl/reset_x_watch.svh
	$(SIM_RUN) $(RTL_FILES) $(SRAM_MODEL) -v $(CLOCK_GATE_MODEL) tests/reset_x/reset_x_tb.sv \
		+incdir+$(RESET_X_DIR)/rtl $(SIM_TOP) reset_x_tb > $(RESET_X_DIR)/rtl/sim.log 2>&1 \
		|| { grep -E '$(RESET_X_LINES)|rror' $(RESET_X_DIR)/rtl/sim.log; exit 1; }
	$(call check_log,$(RESET_X_DIR)/rtl/sim.log,$(RESET_X_LINES),^RESET_X PASS)

reset-x-netlist: $(RESET_X_NETLIST) $(CELL_MODELS) $(RESET_X_INPUTS)
	@mkdir -p $(RESET_X_DIR)/netlist
	$(PYTHON) tests/reset_x/watch_list.py tests/reset_x/watched.txt $(RESET_X_DIR)/netlist/reset_x_watch.svh \
		--netlist $(RESET_X_NETLIST)
	$(RVT_NAMES) $(RESET_X_NETLIST) > $(RESET_X_DIR)/netlist/netlist.v
	$(SIM_NETLIST_RUN) $(RESET_X_DIR)/netlist/netlist.v $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) \
		tests/reset_x/reset_x_tb.sv +incdir+$(RESET_X_DIR)/netlist $(SIM_TOP) reset_x_tb \
		> $(RESET_X_DIR)/netlist/sim.log 2>&1 \
		|| { grep -E '$(RESET_X_LINES)|rror' $(RESET_X_DIR)/netlist/sim.log; exit 1; }
	$(call check_log,$(RESET_X_DIR)/netlist/sim.log,$(RESET_X_LINES),^RESET_X PASS)

# Read to write-back latency at the SRAM pins, for both lane counts
LATENCY_DIR = $(CHECK_DIR)/latency
LATENCY_LANES = 2 1

latency: $(DESIGN_JSON) $(CLOCK_GATE_MODEL) $(SRAM_MODEL) tests/latency/latency_tb.sv $(CASES)
	@test -n "$(RTL_FILES)" || $(NO_RTL)
	@mkdir -p $(LATENCY_DIR)
	@for lanes in $(LATENCY_LANES); do \
		log=$(LATENCY_DIR)/lanes$$lanes.log; \
		echo "latency, LANES = $$lanes"; \
		$(SIM_RUN) $(RTL_FILES) $(SRAM_MODEL) -v $(CLOCK_GATE_MODEL) tests/latency/latency_tb.sv \
			$(SIM_TOP) latency_tb $(SIM_PARAMETER) LANES=$$lanes > $$log 2>&1; status=$$?; \
		grep -E '^LATENCY|^FIGURE' $$log | grep -v ' write-backs at '; \
		test $$status -eq 0 && grep -q '^LATENCY PASS' $$log || { echo "latency failed for LANES = $$lanes"; exit 1; }; \
	done

# SLVT share of the synthesized netlist, the placed design and any later stage
SLVT_DESIGNS ?= $(BUILD_DIR)/synth.v $(BUILD_DIR)/3_place.def
SLVT_LATER = $(wildcard $(BUILD_DIR)/4_cts.def $(BUILD_DIR)/5_1_grt.def $(BUILD_DIR)/5_2_route.def)

slvt-share: $(SLVT_DESIGNS) scripts/check_vt.py
	@mkdir -p $(CHECK_DIR)
	@status=0; for design in $(SLVT_DESIGNS) $(SLVT_LATER); do \
		$(PYTHON) scripts/check_vt.py $$design || status=1; \
	done; exit $$status

# Scan shift through every chain of the placed and stitched design
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_DEF ?= $(BUILD_DIR)/3_place.def
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt

scan-shift: $(SCAN_DEF) $(SCAN_CHAINS) $(CELL_MODELS) $(SRAM_MODEL) tests/scan/scan_shift_tb.sv \
		scripts/scan_netlist.tcl scripts/scan_shift.py
	@mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/netlist.v $(CHECK_PNR_RUN) -log $(SCAN_DIR)/netlist.log \
		scripts/scan_netlist.tcl > /dev/null || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py $(SCAN_CHAINS) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.svh
	$(RVT_NAMES) $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/netlist_rvt.v
	$(SIM_NETLIST_RUN) $(SCAN_DIR)/netlist_rvt.v $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) \
		tests/scan/scan_shift_tb.sv +incdir+$(SCAN_DIR) $(SIM_TOP) scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1 \
		|| { grep -E '^SCAN|rror' $(SCAN_DIR)/sim.log | head -40; exit 1; }
	$(call check_log,$(SCAN_DIR)/sim.log,^SCAN,^SCAN PASS)

# Register fanout on the placed design
fanout: $(BUILD_DIR)/3_place.def scripts/check_fanout.tcl
	@mkdir -p $(CHECK_DIR)
	FANOUT_DESIGN=$(BUILD_DIR)/3_place.def FANOUT_TOP=$(DESIGN_TOP) FANOUT_REPORT=$(CHECK_DIR)/fanout.txt \
		openroad -exit -no_init scripts/check_fanout.tcl > $(CHECK_DIR)/fanout.log 2>&1 \
		|| { grep -E '^fanout|rror' $(CHECK_DIR)/fanout.log || tail -20 $(CHECK_DIR)/fanout.log; exit 1; }
	@grep '^fanout' $(CHECK_DIR)/fanout.log

# One run of the testbench in the four-state simulator, e.g. make bench-sim TEST="+test=reset_load"
TEST ?= +test=workload
.PHONY: bench-sim
bench-sim:
	$(SIM_RUN) -f tb/softshell_dce_tb.f $(SIM_TOP) softshell_dce_tb $(TEST) +period_ns=1
