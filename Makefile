# ==============================================================
# Makefile  Nosean-CTD flow from RTL through sign-off and the hand-off views
# ==============================================================

DESIGN   := nosean_ctd
BUILD    := build/$(DESIGN)-g900

# Thread count is pinned, so that a stage repeats exactly. The router
# has not been shown to be independent of it.
export THREADS := 8
export TMPDIR  := /tmp

YOSYS    := yosys -q
OPENROAD := openroad -exit -no_init
STA      := sta -no_init -exit -threads $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Speed grades, each a sign-off configuration of the one layout, with
# its own sign-off output from which the hand-off views take their
# figures and IR reports. The first grade's output serves the views
# that do not depend on the core clock.
GRADES       := $(DESIGN)-g900 $(DESIGN)
SIGNOFF_DIR  := build/signoff
export SIGNOFF_OUT := $(SIGNOFF_DIR)/$(firstword $(GRADES))
IR_SHIFT_OUT ?= build/owncheck/ir_shift

# Core clock period of a grade, from its configuration's func mode
grade_period = $(shell python3 -c "import tomllib; modes = tomllib.load(open('signoff/$(1).toml', 'rb'))['mode']; \
                   print([mode for mode in modes if mode['name'] == 'func'][0]['vars']['CORE_PERIOD_PS'])")

# --------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------

SYNTH_INPUTS     := design.json $(RTL) flow/setup.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
                    constraints/func.sdc constraints/pin_order.cfg
GLOBAL_INPUTS    := $(BUILD)/2_floorplan.odb flow/setup.tcl flow/global_place.tcl constraints/func.sdc
SCAN_INPUTS      := $(BUILD)/3_1_global.odb flow/setup.tcl flow/scan_stitch.tcl
PLACE_INPUTS     := $(BUILD)/3_2_scan.odb flow/setup.tcl flow/place.tcl constraints/func.sdc
CTS_INPUTS       := $(BUILD)/3_place.odb flow/setup.tcl flow/cts.tcl constraints/func.sdc
SHIFT_INPUTS     := $(BUILD)/4_1_cts.odb flow/setup.tcl flow/shift_hold.tcl constraints/shift.sdc
GRT_INPUTS       := $(BUILD)/4_cts.odb flow/setup.tcl flow/global_route.tcl constraints/func.sdc
ROUTE_INPUTS     := $(BUILD)/5_1_grt.odb flow/setup.tcl flow/route.tcl constraints/func.sdc
CHECK_INPUTS     := $(BUILD)/5_2_route.odb flow/setup.tcl flow/route_check.tcl
ECO_FUNC_INPUTS  := $(BUILD)/5_route.odb flow/setup.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc
ECO_SHIFT_INPUTS := $(BUILD)/5_3_eco_func.odb flow/setup.tcl flow/extract.tcl flow/eco.tcl constraints/shift.sdc
FINAL_INPUTS     := $(BUILD)/5_4_eco.odb flow/setup.tcl flow/final.tcl constraints/func.sdc
GDS_INPUTS       := $(BUILD)/6_final.odb flow/stream_gds.py
VIEWS_INPUTS     := $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.def $(BUILD)/6_final.v \
                    $(BUILD)/6_final.spef flow/setup.tcl flow/views.tcl flow/readback.tcl flow/readback_gds.py \
                    constraints/func.sdc constraints/shift.sdc constraints/pin_order.cfg \
                    handoff/$(DESIGN).scan $(IR_SHIFT_OUT)/ir_shift.log $(foreach grade,$(GRADES),signoff/$(grade).toml \
                    $(SIGNOFF_DIR)/$(grade)/report.json $(SIGNOFF_DIR)/$(grade)/ir/VDD.log $(SIGNOFF_DIR)/$(grade)/ir/VSS.log)

.PHONY: all synth floorplan global scan place cts grt route eco final gds views scan-chains bumps picture \
        report clock-report signoff check-floorplan ci-flow ci clean fingerprints FORCE

all: report

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global:    $(BUILD)/3_1_global.odb
scan:      $(BUILD)/3_2_scan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_route.odb
eco:       $(BUILD)/5_4_eco.odb
final:     $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds
views:     $(BUILD)/handoff/readback.txt
	@echo "views: every view in $(HANDOFF) read back; summary in $(HANDOFF)/readback.txt"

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

$(BUILD)/scan.sha256: $(SCAN_INPUTS) FORCE
	$(call checksum,$(SCAN_INPUTS))

$(BUILD)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call checksum,$(PLACE_INPUTS))

$(BUILD)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call checksum,$(CTS_INPUTS))

$(BUILD)/shift.sha256: $(SHIFT_INPUTS) FORCE
	$(call checksum,$(SHIFT_INPUTS))

$(BUILD)/grt.sha256: $(GRT_INPUTS) FORCE
	$(call checksum,$(GRT_INPUTS))

$(BUILD)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call checksum,$(ROUTE_INPUTS))

$(BUILD)/route_check.sha256: $(CHECK_INPUTS) FORCE
	$(call checksum,$(CHECK_INPUTS))

$(BUILD)/eco_func.sha256: $(ECO_FUNC_INPUTS) FORCE
	$(call checksum,$(ECO_FUNC_INPUTS))

$(BUILD)/eco_shift.sha256: $(ECO_SHIFT_INPUTS) FORCE
	$(call checksum,$(ECO_SHIFT_INPUTS))

$(BUILD)/final.sha256: $(FINAL_INPUTS) FORCE
	$(call checksum,$(FINAL_INPUTS))

$(BUILD)/gds.sha256: $(GDS_INPUTS) FORCE
	$(call checksum,$(GDS_INPUTS))

$(BUILD)/views.sha256: $(VIEWS_INPUTS) FORCE
	$(call checksum,$(VIEWS_INPUTS))

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/synth.sha256
	$(YOSYS) -l $(BUILD)/1_synth.log -c flow/synth.tcl > /dev/null

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha256
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/3_1_global.odb: $(BUILD)/global.sha256
	$(OPENROAD) -log $(BUILD)/3_1_global.log flow/global_place.tcl > /dev/null

$(BUILD)/3_2_scan.odb: $(BUILD)/scan.sha256
	$(OPENROAD) -log $(BUILD)/3_2_scan.log flow/scan_stitch.tcl > /dev/null

$(BUILD)/3_place.odb: $(BUILD)/place.sha256
	$(OPENROAD) -log $(BUILD)/3_place.log flow/place.tcl > /dev/null

# Functional trees and repair, then the APB tree delay and hold
# repair in shift.
$(BUILD)/4_1_cts.odb: $(BUILD)/cts.sha256
	$(OPENROAD) -log $(BUILD)/4_1_cts.log flow/cts.tcl > /dev/null

$(BUILD)/4_cts.odb: $(BUILD)/shift.sha256
	$(OPENROAD) -log $(BUILD)/4_2_shift_hold.log flow/shift_hold.tcl > /dev/null
	STAGE=cts DB=$(BUILD)/4_cts.odb $(OPENROAD) -log $(BUILD)/clock_cts.log flow/clock_report.tcl > /dev/null

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sha256
	$(OPENROAD) -log $(BUILD)/5_1_grt.log flow/global_route.tcl > /dev/null

$(BUILD)/5_2_route.odb: $(BUILD)/route.sha256
	$(OPENROAD) -log $(BUILD)/5_2_route.log flow/route.tcl > /dev/null

# The router's own check on the whole die passes the routed database
# on only when it finds no violation.
$(BUILD)/5_route.odb: $(BUILD)/route_check.sha256
	CHECK_IN=$(BUILD)/5_2_route.odb CHECK_OUT=$@ CHECK_NAME=route \
	    $(OPENROAD) -log $(BUILD)/5_2_route_check.log flow/route_check.tcl > /dev/null

# The ECO stage repairs the routed database on extracted parasitics,
# first in func and then hold in shift, each from a SPEF of its input.
$(BUILD)/5_3_eco_func.odb: $(BUILD)/eco_func.sha256
	EXTRACT_DB=$(BUILD)/5_route.odb EXTRACT_SPEF=$(BUILD)/5_route.spef \
	    $(OPENROAD) -log $(BUILD)/5_3_extract.log flow/extract.tcl > /dev/null
	MODE=func ECO_IN=$(BUILD)/5_route.odb ECO_OUT=$@ ECO_SPEF=$(BUILD)/5_route.spef \
	    $(OPENROAD) -log $(BUILD)/5_3_eco_func.log flow/eco.tcl > /dev/null

$(BUILD)/5_4_eco.odb: $(BUILD)/eco_shift.sha256
	EXTRACT_DB=$(BUILD)/5_3_eco_func.odb EXTRACT_SPEF=$(BUILD)/5_3_eco_func.spef \
	    $(OPENROAD) -log $(BUILD)/5_4_extract.log flow/extract.tcl > /dev/null
	MODE=shift ECO_IN=$(BUILD)/5_3_eco_func.odb ECO_OUT=$@ ECO_SPEF=$(BUILD)/5_3_eco_func.spef \
	    $(OPENROAD) -log $(BUILD)/5_4_eco_shift.log flow/eco.tcl > /dev/null

# The final step also writes the DEF, netlist and SPEF.
$(BUILD)/6_final.odb: $(BUILD)/final.sha256
	$(OPENROAD) -log $(BUILD)/6_final.log flow/final.tcl > /dev/null

$(BUILD)/6_final.gds: $(BUILD)/gds.sha256
	klayout -zz -r flow/stream_gds.py -rd design=$(DESIGN) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -rd macro_lef_dir=$(BUILD)/lef -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ > $(BUILD)/6_gds.log

# Hand-off views of the final layout, each corner and mode in a session
# of its own, and each view read back once by its consumer. Every
# readback appends to readback.part, which becomes readback.txt only
# when all have passed. ASAP7 has one set of extraction rules here, so
# one SPEF serves every corner and is named so. The func SDC, Liberty,
# timing and IR reports depend on the core clock and lie in a folder
# per grade.
HANDOFF := $(BUILD)/handoff

define grade_views
	mkdir -p $(HANDOFF)/$(1)
	cp $(SIGNOFF_DIR)/$(1)/ir/VDD.log $(HANDOFF)/$(1)/$(DESIGN)_func_ir_VDD.log
	cp $(SIGNOFF_DIR)/$(1)/ir/VSS.log $(HANDOFF)/$(1)/$(DESIGN)_func_ir_VSS.log
	GRADE=$(1) READBACK=ir $(STA) flow/readback.tcl > $(BUILD)/readback_ir_$(1).log

	GRADE=$(1) CORE_PERIOD_PS=$(call grade_period,$(1)) VIEW=sdc MODE=func \
	    $(OPENROAD) -log $(BUILD)/views_sdc_func_$(1).log flow/views.tcl > /dev/null
	GRADE=$(1) VIEW=lib MODE=func CORNER=ss $(OPENROAD) -log $(BUILD)/views_lib_func_ss_$(1).log flow/views.tcl > /dev/null
	GRADE=$(1) VIEW=lib MODE=func CORNER=tt $(OPENROAD) -log $(BUILD)/views_lib_func_tt_$(1).log flow/views.tcl > /dev/null
	GRADE=$(1) VIEW=lib MODE=func CORNER=ff $(OPENROAD) -log $(BUILD)/views_lib_func_ff_$(1).log flow/views.tcl > /dev/null
	GRADE=$(1) READBACK=lib $(STA) flow/readback.tcl > $(BUILD)/readback_lib_$(1).log

	GRADE=$(1) SIGNOFF_OUT=$(SIGNOFF_DIR)/$(1) READBACK=timing MODE=func CORNER=ss \
	    $(STA) flow/readback.tcl > $(BUILD)/readback_func_ss_$(1).log
	GRADE=$(1) SIGNOFF_OUT=$(SIGNOFF_DIR)/$(1) READBACK=timing MODE=func CORNER=tt \
	    $(STA) flow/readback.tcl > $(BUILD)/readback_func_tt_$(1).log
	GRADE=$(1) SIGNOFF_OUT=$(SIGNOFF_DIR)/$(1) READBACK=timing MODE=func CORNER=ff \
	    $(STA) flow/readback.tcl > $(BUILD)/readback_func_ff_$(1).log

endef

$(HANDOFF)/readback.txt: $(BUILD)/views.sha256
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds          $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/6_final.v            $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/6_final.spef         $(HANDOFF)/$(DESIGN)_all_corners.spef
	cp handoff/$(DESIGN).scan        $(HANDOFF)/$(DESIGN).scan
	cp constraints/pin_order.cfg     $(HANDOFF)/pin_order.cfg
	cp $(IR_SHIFT_OUT)/ir_shift.log  $(HANDOFF)/$(DESIGN)_shift_ir.log

	klayout -zz -r flow/readback_gds.py -rd gds_file=$(HANDOFF)/$(DESIGN).gds -rd def_file=$(BUILD)/6_final.def \
	    -rd signoff_report=$(SIGNOFF_OUT)/report.json -rd design=$(DESIGN) -rd summary=$(HANDOFF)/readback.part \
	    > $(BUILD)/readback_gds.log

	VIEW=abstract $(OPENROAD) -log $(BUILD)/views_abstract.log flow/views.tcl > /dev/null
	READBACK=lef  $(OPENROAD) -log $(BUILD)/readback_lef.log   flow/readback.tcl > /dev/null

	VIEW=sdc MODE=shift $(OPENROAD) -log $(BUILD)/views_sdc_shift.log flow/views.tcl > /dev/null
	VIEW=lib MODE=shift CORNER=ss $(OPENROAD) -log $(BUILD)/views_lib_shift_ss.log flow/views.tcl > /dev/null
	VIEW=lib MODE=shift CORNER=tt $(OPENROAD) -log $(BUILD)/views_lib_shift_tt.log flow/views.tcl > /dev/null
	VIEW=lib MODE=shift CORNER=ff $(OPENROAD) -log $(BUILD)/views_lib_shift_ff.log flow/views.tcl > /dev/null
	READBACK=timing MODE=shift CORNER=ss $(STA) flow/readback.tcl > $(BUILD)/readback_shift_ss.log
	READBACK=timing MODE=shift CORNER=tt $(STA) flow/readback.tcl > $(BUILD)/readback_shift_tt.log
	READBACK=timing MODE=shift CORNER=ff $(STA) flow/readback.tcl > $(BUILD)/readback_shift_ff.log

	$(foreach grade,$(GRADES),$(call grade_views,$(grade)))
	mv $(HANDOFF)/readback.part $@

# Cells, wire, vias, worst func slack and hashes of each stage's
# database, so that two runs show the first stage at which they part.
fingerprints:
	bash flow/fingerprint.sh $(BUILD)

# --------------------------------------------------------------
# Generated hand-off files
# --------------------------------------------------------------

scan-chains: $(BUILD)/6_final.odb
	$(OPENROAD) -log $(BUILD)/scan_chains.log flow/scan_chains.tcl

bumps: $(BUILD)/6_final.odb
	$(OPENROAD) -log $(BUILD)/bumps.log flow/bumps.tcl

picture: $(BUILD)/6_final.odb
	$(OPENROAD) -log $(BUILD)/layout_units.log flow/layout_units.tcl
	klayout -zz -r flow/layout_picture.py -rd units=$(BUILD)/layout_units.txt -rd out=runs/layout.png

# --------------------------------------------------------------
# Reports and checks
# --------------------------------------------------------------

report: $(BUILD)/3_place.odb
	STAGE=place $(OPENROAD) -log $(BUILD)/report.log flow/report.tcl

clock-report: $(BUILD)/6_final.odb
	STAGE=final DB=$(BUILD)/6_final.odb SPEF_SS=$(BUILD)/6_final.spef SPEF_FF=$(BUILD)/6_final.spef \
	    $(OPENROAD) -log $(BUILD)/clock_final.log flow/clock_report.tcl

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
# Sign-off
# --------------------------------------------------------------

# The project's own checks, each a make target that fails on a miss,
# run after the sign-off command. The scan shift simulation and the
# remaining target checks join this list as they land.
include tests/own_checks.mk

CHECKS := check-floorplan own-scan-shift own-xcheck own-metrics own-ir-shift

# From a clean build to GDS, the chain description, the bump feed
# points and the stage fingerprints, which are written also when the
# layout stops short. Then the sign-off command for each grade on the
# one layout, each recording its figures in runs/signoff.csv, every
# project check, the hand-off views and the layout picture, all run
# even when one fails.
signoff:
	$(MAKE) clean
	status=0; \
	$(MAKE) gds scan-chains bumps || status=1; \
	$(MAKE) fingerprints || status=1; \
	[ $$status = 0 ] || exit 1; \
	for grade in $(GRADES); do \
	    signoff run signoff/$$grade.toml -j $(THREADS) --record --out $(SIGNOFF_DIR)/$$grade || status=1; \
	done; \
	for check in $(CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) views picture || status=1; \
	exit $$status

# --------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------

# The test command that CI runs, through .ci/run.
ci:
	bash tests/ci.sh
