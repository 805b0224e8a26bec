# Softshell-DCE build: synthesis, floorplan and placement
DESIGN ?= softshell_dce
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SYNTH_VT ?= L R

include tools/tools.mk
-include checks.mk

DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
export PLATFORM_DIR BUILD_DIR DESIGN_TOP SYNTH_VT THREADS

FLOW_COMMON = flow/settings.tcl flow/setup.tcl constraints/func.sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc /opt/signoff/sdc.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan place ci-flow early clean-build FORCE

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
	$(call content_stamp,$(SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_VT))

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/2_floorplan.def FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(DESIGN_TOP))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/rtl.f
	$(SYNTH_RUN) $(DESIGN_TOP) $(BUILD_DIR)/rtl.f constraints/func.sdc $(BUILD_DIR) > $(BUILD_DIR)/1_synth.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }
	@grep -E 'FLOW-040' $(BUILD_DIR)/1_synth.log || true

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/floorplan.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1; }

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/place.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/3_place.log flow/place.tcl > /dev/null \
		|| { tail -20 $(BUILD_DIR)/3_place.log; exit 1; }

# CI: through global placement, failing on unconstrained ends, constraints that match nothing,
# illegal macros, open supplies and misses of the floorplan and scan targets
ci-flow: $(BUILD_DIR)/3_place.def
	$(PNR_RUN) -log $(BUILD_DIR)/ci_checks.log flow/checks.tcl > /dev/null \
		|| { grep -E '^FAIL|Warning' $(BUILD_DIR)/ci_checks.log; exit 1; }
	@if grep -E '$(UNMATCHED_SDC)' $(BUILD_DIR)/1_synth.log $(BUILD_DIR)/2_floorplan.log \
		$(BUILD_DIR)/3_place.log $(BUILD_DIR)/ci_checks.log; then echo "constraints name nothing"; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/3_place.def --chains

# Constraints and taps in every mode, on the placed DEF
early: $(BUILD_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def

clean-build:
	rm -rf $(BUILD_DIR)

FORCE:
