# ==============================================================
# Makefile  Nosean-CTD flow from RTL through placement
# ==============================================================

DESIGN   := nosean_ctd
BUILD    := build/$(DESIGN)

# Thread count is pinned so that every run repeats exactly.
export THREADS := 8
export TMPDIR  := /tmp

YOSYS    := yosys -q
OPENROAD := openroad -exit -no_init

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# --------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------

SYNTH_INPUTS     := design.json $(RTL) flow/setup.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
                    constraints/func.sdc constraints/pin_order.cfg
GLOBAL_INPUTS    := $(BUILD)/2_floorplan.odb flow/setup.tcl flow/global_place.tcl constraints/func.sdc
PLACE_INPUTS     := $(BUILD)/3_1_global.odb flow/setup.tcl flow/place.tcl constraints/func.sdc

.PHONY: all synth floorplan global place report check-floorplan ci-flow ci clean FORCE

all: report

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global:    $(BUILD)/3_1_global.odb
place:     $(BUILD)/3_place.odb

# --------------------------------------------------------------
# Content checksums
# --------------------------------------------------------------

# A stage's checksum file is rewritten only when the content of its
# inputs changes, so a stage reruns on content and not on dates, and
# an unchanged result stops the rerun from spreading downstream.
define checksum
	@mkdir -p $(BUILD)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call checksum,$(SYNTH_INPUTS))

$(BUILD)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call checksum,$(FLOORPLAN_INPUTS))

$(BUILD)/global.sha256: $(GLOBAL_INPUTS) FORCE
	$(call checksum,$(GLOBAL_INPUTS))

$(BUILD)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call checksum,$(PLACE_INPUTS))

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/synth.sha256
	$(YOSYS) -l $(BUILD)/1_synth.log -c flow/synth.tcl > /dev/null

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha256
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/3_1_global.odb: $(BUILD)/global.sha256
	$(OPENROAD) -log $(BUILD)/3_1_global.log flow/global_place.tcl > /dev/null

$(BUILD)/3_place.odb: $(BUILD)/place.sha256
	$(OPENROAD) -log $(BUILD)/3_place.log flow/place.tcl > /dev/null

# --------------------------------------------------------------
# Reports and checks
# --------------------------------------------------------------

report: $(BUILD)/3_place.odb
	STAGE=place $(OPENROAD) -log $(BUILD)/report.log flow/report.tcl

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -log $(BUILD)/check_floorplan.log flow/check_floorplan.tcl

# Through global placement, then constraints in both modes, macro
# legality and supply connections.
ci-flow: $(BUILD)/3_1_global.odb
	MODE=func  $(OPENROAD) -log $(BUILD)/ci_func.log  flow/ci_checks.tcl
	MODE=shift $(OPENROAD) -log $(BUILD)/ci_shift.log flow/ci_checks.tcl

clean:
	rm -rf $(BUILD)

# --------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------

# The test command that CI runs, through .ci/run.
ci:
	bash tests/ci.sh
