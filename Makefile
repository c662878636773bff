# Tinian-PTW build

DESIGN := tinian_ptw
BUILD := build/$(DESIGN)
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_1150 := signoff/$(DESIGN)_1150.toml

export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# RTL from the integration file: top-level files and include folders
json_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES := $(call json_list,files)
RTL_INCLUDE := $(call json_list,inc)
RTL_HEADERS := $(foreach folder,$(RTL_INCLUDE),$(wildcard $(folder)/*.svh $(folder)/*.vh $(folder)/*.sv))

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_LIBRARY := flow/setup.tcl flow/pins.tcl flow/macros.tcl flow/grid.tcl flow/scan.tcl flow/reports.tcl \
	flow/clocks.tcl flow/spares.tcl flow/threshold.tcl flow/$(DESIGN)/settings.tcl
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/$(DESIGN)/pin_order.txt flow/$(DESIGN)/straps.txt
PLACE_INPUTS := flow/place.tcl flow/report_modes.tcl
CTS_INPUTS := flow/cts.tcl flow/report_modes.tcl
ROUTE_INPUTS := flow/route.tcl flow/report_modes.tcl flow/extract.tcl
CORNERS := SS TT FF
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Progress lines of a stage's log
progress = { grep --line-buffered -E '^(flow:|Error|ERROR|\[ERROR)' || true; }

.PHONY: all synth floorplan place cts groute route eco final gds views timing model check-floorplan \
	check-floorplan-cases check-routed check-routed-cases routed-check routed-signoff signoff early function unit picture ci clean tools-check \
	scan-sim scan-sim-cases xprop xprop-rtl xprop-netlist xprop-cases feed-points power ir ir-maps ir-cases density-picture spare-map cell-growth intake-report path-classes FORCE
all: place

# Stage keys: a hash of each stage's inputs by content, chained to the stage before.
# A key file changes only when its hash does, so a fresh checkout redoes only the stages whose inputs changed.
$(BUILD)/keys:
	@mkdir -p $@

# $(call stage_key,stage,input files,earlier key,tool version)
define stage_key
$(BUILD)/keys/$(1).key: $(3) FORCE | $(BUILD)/keys
	@{ for file in $(sort $(2)); do echo "$$$$file $$$$(sha256sum < $$$$file)"; done; \
	   cat $(3) /dev/null; echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: $(1) inputs changed"; fi
endef
$(eval $(call stage_key,synth,$(DESIGN_JSON) $(RTL_FILES) $(RTL_HEADERS) $(CONSTRAINTS) $(TOOL_FILES),,$(SYNTH_VERSION)))
$(eval $(call stage_key,floorplan,$(FLOW_LIBRARY) $(FLOORPLAN_INPUTS) $(CONSTRAINTS) $(TOOL_FILES),$(BUILD)/keys/synth.key,$(LAYOUT_VERSION)))
$(eval $(call stage_key,place,$(FLOW_LIBRARY) $(PLACE_INPUTS) $(CONSTRAINTS) $(TOOL_FILES),$(BUILD)/keys/floorplan.key,$(LAYOUT_VERSION)))
$(eval $(call stage_key,cts,$(FLOW_LIBRARY) $(CTS_INPUTS) $(CONSTRAINTS) $(TOOL_FILES),$(BUILD)/keys/place.key,$(LAYOUT_VERSION)))
$(eval $(call stage_key,groute,$(FLOW_LIBRARY) $(ROUTE_INPUTS) $(CONSTRAINTS) $(TOOL_FILES),$(BUILD)/keys/cts.key,$(LAYOUT_VERSION)))
$(eval $(call stage_key,route,$(FLOW_LIBRARY) $(ROUTE_INPUTS) $(CONSTRAINTS) $(TOOL_FILES),$(BUILD)/keys/groute.key,$(LAYOUT_VERSION)))

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/keys/synth.key
	@test -n "$(RTL_FILES)" || { echo "make: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@echo "make: synthesis of $(DESIGN) from $(DESIGN_JSON)"
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	@$(call synthesize,$(DESIGN),$(BUILD)/rtl.f,$(RTL_INCLUDE),constraints/layout.sdc,$(BUILD)) \
		> $(BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(BUILD)/synth_results.txt | sed 's/^/make: synthesis /'

# Floorplan: die, pins, macros, fence, taps, grid and scan flops
floorplan: $(BUILD)/floorplan.def
$(BUILD)/floorplan.def: $(BUILD)/keys/floorplan.key $(BUILD)/synth.v
	@echo "make: floorplan"
	@BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v $(call layout,flow/floorplan.tcl) 2>&1 \
		| tee $(BUILD)/logs/floorplan.log | $(progress)

# Placement with the scan chains stitched, then timing in each mode
place: $(BUILD)/place.def
$(BUILD)/place.def: $(BUILD)/keys/place.key $(BUILD)/floorplan.def
	@echo "make: placement"
	@BUILD_DIR=$(BUILD) $(call layout,flow/place.tcl) 2>&1 | tee $(BUILD)/logs/place.log | $(progress)
	@BUILD_DIR=$(BUILD) STAGE=place $(call layout,flow/report_modes.tcl) 2>&1 \
		| tee $(BUILD)/logs/place_modes.log | $(progress)

# Clock trees, port registers aimed at the mean arrival, repair with the trees, hold at the slow and fast corners
cts: $(BUILD)/cts.def
$(BUILD)/cts.def: $(BUILD)/keys/cts.key $(BUILD)/place.def
	@echo "make: clock tree"
	@BUILD_DIR=$(BUILD) $(call layout,flow/cts.tcl) 2>&1 | tee $(BUILD)/logs/cts.log | $(progress)
	@BUILD_DIR=$(BUILD) STAGE=cts $(call layout,flow/report_modes.tcl) 2>&1 \
		| tee $(BUILD)/logs/cts_modes.log | $(progress)

# Global route with repair; it stops on overflow, and the congestion report stays in reports/
groute: $(BUILD)/groute.def
$(BUILD)/groute.def: $(BUILD)/keys/groute.key $(BUILD)/cts.def
	@echo "make: global route"
	@BUILD_DIR=$(BUILD) ROUTE_STEP=global $(call layout,flow/route.tcl) 2>&1 | tee $(BUILD)/logs/groute.log | $(progress)
	@BUILD_DIR=$(BUILD) STAGE=groute $(call layout,flow/report_modes.tcl) 2>&1 \
		| tee $(BUILD)/logs/groute_modes.log | $(progress)

# Detailed route and the antenna check
route: $(BUILD)/route.def
$(BUILD)/route.def: $(BUILD)/keys/route.key $(BUILD)/groute.def
	@echo "make: detailed route"
	@BUILD_DIR=$(BUILD) ROUTE_STEP=detailed $(call layout,flow/route.tcl) 2>&1 | tee $(BUILD)/logs/route.log | $(progress)
	@BUILD_DIR=$(BUILD) STAGE=route $(call layout,flow/report_modes.tcl) 2>&1 \
		| tee $(BUILD)/logs/route_modes.log | $(progress)

# ECO on the routed layout: it repairs only what still fails, after each new route or change of the script
eco: $(BUILD)/eco.def
$(BUILD)/eco.def: $(BUILD)/route.def flow/eco.tcl flow/extract.tcl $(FLOW_LIBRARY) $(LAYOUT_HOOKS)
	@echo "make: ECO"
	@BUILD_DIR=$(BUILD) $(call layout,flow/eco.tcl) 2>&1 | tee $(BUILD)/logs/eco.log | $(progress)

# Fill, final layout, netlists, abstract, SPEF of each corner and the hand-off constraints
final: $(BUILD)/final.def
$(BUILD)/final.def: $(BUILD)/eco.def flow/final.tcl flow/extract.tcl flow/report_modes.tcl $(FLOW_LIBRARY) $(LAYOUT_HOOKS)
	@echo "make: finish"
	@BUILD_DIR=$(BUILD) $(call layout,flow/final.tcl) 2>&1 | tee $(BUILD)/logs/final.log | $(progress)
	@BUILD_DIR=$(BUILD) STAGE=final $(call layout,flow/report_modes.tcl) 2>&1 \
		| tee $(BUILD)/logs/final_modes.log | $(progress)

# GDS from the final DEF and the platform's cell layouts
gds: $(BUILD)/final.gds
$(BUILD)/final.v $(BUILD)/final.odb $(BUILD)/final_TT.spef: $(BUILD)/final.def

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	@echo "make: GDS"
	@klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM) \
		2>&1 | tee $(BUILD)/logs/gds.log | { grep -E '^(gds:|ERROR)' || true; }

# Liberty timing models, each corner in a session of its own
VIEWS := $(foreach corner,$(CORNERS),$(BUILD)/$(DESIGN)_$(corner).lib)
views: $(VIEWS) $(BUILD)/final.gds
$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/final.def flow/views.tcl
	@echo "make: timing view at $*"
	@BUILD_DIR=$(BUILD) VIEW_CORNER=$* $(call layout,flow/views.tcl) 2>&1 | tee $(BUILD)/logs/views_$*.log | $(progress)

# Netlist of the placed layout, with the stitched scan chains
NETLIST ?= $(BUILD)/final.v
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt
$(BUILD)/place.v: $(BUILD)/place.def
	@echo "make: netlist of the placed layout"
	@BUILD_DIR=$(BUILD) STAGE=place NETLIST=$@ $(call layout,flow/write_netlist.tcl) 2>&1 \
		| tee $(BUILD)/logs/netlist.log | $(progress)

# Scan shift through every chain of the netlist, and a cut chain that the shift must refuse
scan-sim: $(NETLIST)
	@SIM4=$(SIM4) tests/scan/run_scan.sh $(NETLIST) $(SCAN_REPORT) $(BUILD)/scan

scan-sim-cases: $(NETLIST)
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/scan/*.tcl; do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); \
		echo "make: case $$name must give '$$expected'"; \
		CASE_SOURCE=$(NETLIST) CASE_NETLIST=$(BUILD)/cases/$$name.v openroad -no_splash -exit $$case \
			> $(BUILD)/cases/$$name.log 2>&1 || { tail -n 5 $(BUILD)/cases/$$name.log; exit 1; }; \
		grep -E "^$$name:" $(BUILD)/cases/$$name.log; \
		if SIM4=$(SIM4) tests/scan/run_scan.sh $(BUILD)/cases/$$name.v $(SCAN_REPORT) $(BUILD)/cases/$$name \
			> $(BUILD)/cases/$$name.scan.log 2>&1; then \
			echo "make: case $$name passed the scan shift"; exit 1; \
		fi; \
		grep -E 'ERROR|^run_scan: FAIL' $(BUILD)/cases/$$name.scan.log; \
		grep -q "$$expected" $(BUILD)/cases/$$name.scan.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done

# Control outputs known after reset in four states, on the RTL and the netlist, and RTL faults that must fail
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	@SIM4=$(SIM4) tests/xprop/run_xprop.sh rtl $(BUILD)/xprop/rtl

xprop-netlist: $(NETLIST)
	@SIM4=$(SIM4) tests/xprop/run_xprop.sh $(NETLIST) $(BUILD)/xprop/netlist --chains $(SCAN_REPORT)

xprop-cases:
	@for case in tests/cases/xprop/*.patch; do \
		name=$$(basename $$case .patch); expected=$$(sed -n 's/^expect: //p' $$case); folder=$(BUILD)/cases/$$name; \
		echo "make: case $$name must give '$$expected'"; \
		rm -rf $$folder; mkdir -p $$folder/rtl; cp rtl/*.sv $$folder/rtl/; \
		patch -s -p1 -d $$folder < $$case || { echo "make: case $$name does not apply"; exit 1; }; \
		if SIM4=$(SIM4) tests/xprop/run_xprop.sh rtl $$folder/run --rtl-dir $$folder/rtl > $$folder/xprop.log 2>&1; then \
			echo "make: case $$name passed the four-state check"; exit 1; \
		fi; \
		grep -E 'ERROR: .*xprop:|^run_xprop: FAIL' $$folder/xprop.log; \
		grep -q "$$expected" $$folder/xprop.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done

include tools/equivalence.mk

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Floorplan and scan targets held on the placed layout, and a damaged layout that the check must refuse
check-floorplan: $(BUILD)/place.def
	@echo "make: floorplan check"
	@CHECK_DEF=$(BUILD)/place.def openroad -no_splash -exit flow/check_floorplan.tcl 2>&1 | { grep -E '^(PASS|FAIL|check_floorplan|Error)' || true; }

check-floorplan-cases: $(BUILD)/place.def
	@mkdir -p $(BUILD)/cases
	@for case in $$(grep -L '^# check:' tests/cases/*.tcl); do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); \
		echo "make: case $$name must give '$$expected'"; \
		CASE_SOURCE=$(BUILD)/place.def CASE_DEF=$(BUILD)/cases/$$name.def openroad -no_splash -exit $$case \
			> $(BUILD)/cases/$$name.log 2>&1 || { tail -n 5 $(BUILD)/cases/$$name.log; exit 1; }; \
		if CHECK_DEF=$(BUILD)/cases/$$name.def openroad -no_splash -exit flow/check_floorplan.tcl \
			> $(BUILD)/cases/$$name.check.log 2>&1; then \
			echo "make: case $$name passed the floorplan check"; exit 1; \
		fi; \
		grep -E '^(FAIL|check_floorplan)' $(BUILD)/cases/$$name.check.log; \
		grep -q "^$$expected" $(BUILD)/cases/$$name.check.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done

# Routed utilization, threshold mix, routed layers, and port register clocks and clock-pin slew on the final layout
# under each grade's functional constraints
check-routed: $(BUILD)/final.def
	@echo "make: routed layout checks"
	@failed=0; \
	judge() { \
		log=$$1; shift; \
		"$$@" > $$log 2>&1 && { grep -E '^(PASS|FAIL|check_|Error)' $$log; return 0; }; \
		grep -E '^(PASS|FAIL|check_|Error)' $$log; \
		keys=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $$log); \
		test -n "$$keys" || { echo "make: $$log ended without a verdict"; return 1; }; \
		for key in $$keys; do \
			grep -q "^$$key " signoff/pending && echo "make: $$key is open in signoff/pending" \
				|| { echo "make: $$key fails and signoff/pending does not list it"; return 1; }; \
		done; \
	}; \
	CHECK_DEF=$(BUILD)/final.def judge $(BUILD)/logs/check_floorplan.log openroad -no_splash -exit flow/check_floorplan.tcl || failed=1; \
	CHECK_DEF=$(BUILD)/final.def judge $(BUILD)/logs/check_cells.log openroad -no_splash -exit flow/check_cells.tcl || failed=1; \
	for corner in $(CORNERS); do for grade in '' _1150; do \
		CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final_$$corner.spef CHECK_CORNER=$$corner CHECK_SDC=constraints/func$$grade.sdc \
			judge $(BUILD)/logs/check_clocks_$$corner$$grade.log openroad -no_splash -exit flow/check_clocks.tcl || failed=1; \
	done; done; \
	exit $$failed

# Damaged copies of the final layout that the routed checks must refuse, each naming its check
check-routed-cases: $(BUILD)/final.def
	@mkdir -p $(BUILD)/cases
	@for case in $$(grep -l '^# check:' tests/cases/*.tcl); do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); check=$$(sed -n 's/^# check: //p' $$case); \
		echo "make: case $$name must give '$$expected' in $$check"; \
		CASE_SOURCE=$(BUILD)/final.def CASE_DEF=$(BUILD)/cases/$$name.def openroad -no_splash -exit $$case \
			> $(BUILD)/cases/$$name.log 2>&1 || { tail -n 5 $(BUILD)/cases/$$name.log; exit 1; }; \
		if CHECK_DEF=$(BUILD)/cases/$$name.def CHECK_SPEF=$(BUILD)/final_SS.spef CHECK_CORNER=SS \
			openroad -no_splash -exit $$check > $(BUILD)/cases/$$name.check.log 2>&1; then \
			echo "make: case $$name passed $$check"; exit 1; \
		fi; \
		grep -E '^(FAIL|check_)' $(BUILD)/cases/$$name.check.log; \
		grep -q "^$$expected" $(BUILD)/cases/$$name.check.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done

# Bump feed points for sign-off, from the floorplan's bump list
BUMP_SOURCES := signoff/$(DESIGN).bumps.toml
feed-points:
	@test -f $(BUILD)/bumps.txt || { echo "make: no $(BUILD)/bumps.txt, so run make floorplan first"; exit 1; }
	tclsh flow/feed_points.tcl $(BUILD)/bumps.txt $(BUMP_SOURCES)

# Grades: GRADE=1050 (the default) for the specification's 952 ps, GRADE=1150 for 869 ps. The grade names the
# constraints, the design file whose clk period the bench runs at, and the limits that give the SRAM power.
GRADE ?= 1050
ifeq ($(GRADE),1050)
GRADE_SUFFIX :=
GRADE_DESIGN := $(DESIGN_JSON)
else ifeq ($(GRADE),1150)
GRADE_SUFFIX := _1150
GRADE_DESIGN := $(BUILD)/design_1150.json
else
$(error GRADE is 1050 or 1150, not $(GRADE))
endif
GRADE_LIMITS := signoff/$(DESIGN)$(GRADE_SUFFIX).limits.toml
GRADE_FUNC_SDC := constraints/func$(GRADE_SUFFIX).sdc

# The design file of the 1.15 GHz grade, written from design.json with the grade's period
$(BUILD)/design_1150.json: $(DESIGN_JSON) constraints/grades.sdc flow/grade_design.py
	@mkdir -p $(BUILD)
	@python3 flow/grade_design.py $(DESIGN_JSON) constraints/grades.sdc 1150 $@

# Virus power of the final layout at the grade's period, from the netlist's simulated activity and the extracted
# wires at TT
POWER_DIR := $(BUILD)/power$(GRADE_SUFFIX)
BENCH_TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON))
BENCH_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
CLOCK_PERIOD = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(GRADE_DESIGN))
VIRUS_ARGS = +test=virus +period_ns=$(CLOCK_PERIOD) +gate_level
POWER_DATABASE ?= $(BUILD)/final.odb
POWER_SPEF ?= $(BUILD)/final_TT.spef
power: $(NETLIST) $(GRADE_DESIGN)
	@mkdir -p $(POWER_DIR)
	@echo "make: virus run on $(NETLIST) at $(CLOCK_PERIOD) ns"
	@tclsh tests/gates/cell_models.tcl $(POWER_DIR)/cells.v
	@printf '%s\n' $(POWER_DIR)/cells.v $(NETLIST) $(BENCH_FILES) > $(POWER_DIR)/sim.f
	@$(call simulate,$(POWER_DIR)/sim.f,$(BENCH_TOP),$(VIRUS_ARGS)) > $(POWER_DIR)/virus.log 2>&1 || { tail -n 5 $(POWER_DIR)/virus.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/virus.log || { echo "make: the virus run failed on the netlist"; exit 1; }
	@start=$$(sed -n 's/^FIGURE virus_start_ns //p' $(POWER_DIR)/virus.log); \
		test -n "$$start" || { echo "make: the virus run gave no start time"; exit 1; }; \
		echo "make: activity from $$start ns"; \
		$(call simulate_activity,$(POWER_DIR)/sim.f,$(BENCH_TOP),$(VIRUS_ARGS),$(BENCH_TOP).dut,$$start,$(POWER_DIR)/virus.saif) \
			> $(POWER_DIR)/activity.log 2>&1 || { tail -n 5 $(POWER_DIR)/activity.log; exit 1; }
	@POWER_DATABASE=$(POWER_DATABASE) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(GRADE_FUNC_SDC) POWER_ACTIVITY=$(POWER_DIR)/virus.saif POWER_OUT=$(POWER_DIR)/instances.tsv \
		$(call layout,flow/power.tcl) 2>&1 | tee $(POWER_DIR)/power.log | { grep -E '^(power:|Error)' || true; }

# Static drop at 1.25 times the grade's virus power with derated M8 and M9, and the grade's SRAM power; give
# IR_DATABASE and IR_POWER for a later layout
IR_DATABASE ?= $(BUILD)/final.odb
IR_POWER ?= $(POWER_DIR)/instances.tsv
IR_DIR := $(BUILD)/ir$(GRADE_SUFFIX)
STRAPS := flow/$(DESIGN)/straps.txt
# $(call drop_analysis,feed points,output folder,added straps)
drop_analysis = IR_DATABASE=$(IR_DATABASE) IR_POWER=$(IR_POWER) IR_SOURCES=$(1) IR_LIMITS=$(GRADE_LIMITS) \
	IR_STRAPS=$(3) IR_OUT=$(2) $(call layout,flow/ir.tcl)
ir:
	@test -f $(IR_POWER) || { echo "make: no instance powers in $(IR_POWER), so run make power first"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@echo "make: drop analysis of $(IR_DATABASE)"
	@$(call drop_analysis,$(BUMP_SOURCES),$(IR_DIR),$(STRAPS)) 2>&1 | tee $(BUILD)/logs/ir$(GRADE_SUFFIX).log | { grep -E '^(ir:|PASS|FAIL|Error)' || true; }

# Drop maps of the grade's last analysis, one a rail, into doc/images (ir_vdd.png, ir_vdd_1150.png and so on)
ir-maps:
	@test -f $(IR_DIR)/outlines.txt || { echo "make: no drop analysis in $(IR_DIR), so run make ir first"; exit 1; }
	python3 flow/ir_map.py $(IR_DIR) doc/images $(GRADE_SUFFIX)

# Bad feeds and straps lists that the drop analysis must refuse
ir-cases:
	@test -f $(IR_POWER) || { echo "make: no instance powers in $(IR_POWER), so run make power first"; exit 1; }
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/ir/*.tcl; do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); \
		echo "make: drop case $$name must give '$$expected'"; \
		rm -f $(BUILD)/cases/$$name.straps; \
		tclsh $$case $(BUMP_SOURCES) $(BUILD)/cases/$$name.toml $(STRAPS) $(BUILD)/cases/$$name.straps || exit 1; \
		straps=$(BUILD)/cases/$$name.straps; test -f $$straps || straps=$(STRAPS); \
		if $(call drop_analysis,$(BUILD)/cases/$$name.toml,$(BUILD)/cases/$$name,$$straps) > $(BUILD)/cases/$$name.log 2>&1; then \
			echo "make: case $$name passed the drop analysis"; exit 1; \
		fi; \
		grep -E '^(PASS|FAIL|Error)' $(BUILD)/cases/$$name.log; \
		grep -q "^$$expected" $(BUILD)/cases/$$name.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done

include handoff.mk
include idcode.mk
include change.mk

# The change kept for tests: a new identification code, held to the release and checked as a hand-off would be
TEST_CHANGE := tests/cases/eco/id_code_change.tcl
CHANGE_SIGNOFF := signoff/$(DESIGN)_id_change.toml
CHANGE_SIGNOFF_1150 := signoff/$(DESIGN)_id_change_1150.toml
CHANGE_RTL_FILES = $(addprefix $(CHANGE_BUILD)/rtl/,$(notdir $(RTL_FILES)))
change_list = $(sort $(wildcard eco/*.tcl)) $(CHANGE_FILES)
.PHONY: change-rtl change-synth change-check change-signoff

# Write the RTL as the changes leave it, with its design file for sign-off at each grade
change-rtl:
	@mkdir -p $(CHANGE_BUILD)
	@python3 flow/changed_rtl.py --out $(CHANGE_BUILD) $(change_list)
	@python3 flow/grade_design.py $(CHANGE_BUILD)/design.json constraints/grades.sdc 1150 $(CHANGE_BUILD)/design_1150.json

# Synthesize the changed RTL, for sign-off's proof and for the stages that guide the project's own
change-synth:
	@echo "make: synthesis of the changed RTL"
	@printf '%s\n' $(CHANGE_RTL_FILES) > $(CHANGE_BUILD)/rtl.f
	@$(call synthesize,$(DESIGN),$(CHANGE_BUILD)/rtl.f,$(RTL_INCLUDE),constraints/layout.sdc,$(CHANGE_BUILD)) \
		> $(CHANGE_BUILD)/synth.log 2>&1 || { tail -n 30 $(CHANGE_BUILD)/synth.log; exit 1; }

# Apply the change without routing, then prove the netlist equal to the changed RTL and read the code through the
# TAP. The proof takes its register hints from the changed RTL's synthesis: with the release's, no relation between
# the registers was found.
change-check:
	@$(MAKE) --no-print-directory metal-change-netlist CHANGE_FILES=$(TEST_CHANGE)
	@$(MAKE) --no-print-directory change-rtl CHANGE_FILES=$(TEST_CHANGE)
	@$(MAKE) --no-print-directory change-synth
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(CHANGE_BUILD)/final.v EQUIV_RTL_FILES="$(CHANGE_RTL_FILES)" \
		EQUIV_STAGES=$(CHANGE_BUILD)/stages EQUIV_FOLDER=change_equiv
	@$(MAKE) --no-print-directory idcode-sim NETLIST=$(CHANGE_BUILD)/final.v IDCODE_EXPECT=$$(cat $(CHANGE_BUILD)/id_code.txt)

# Route the change, synthesize the changed RTL for the proof, and run the change's whole sign-off under each grade's
# limits, one after the other, since the changed layout ships in both bins
change-signoff: final
	@$(MAKE) --no-print-directory metal-change CHANGE_FILES=$(TEST_CHANGE)
	@$(MAKE) --no-print-directory change-rtl CHANGE_FILES=$(TEST_CHANGE)
	@echo "make: GDS of the changed layout"
	@klayout -zz -r flow/gds.py -rd def_file=$(CHANGE_BUILD)/final.def -rd gds_file=$(CHANGE_BUILD)/final.gds \
		-rd platform=$(PLATFORM) 2>&1 | tee $(CHANGE_BUILD)/gds.log | { grep -E '^(gds:|ERROR)' || true; }
	@$(MAKE) --no-print-directory change-synth
	@$(MAKE) --no-print-directory idcode-sim NETLIST=$(CHANGE_BUILD)/final.v IDCODE_EXPECT=$$(cat $(CHANGE_BUILD)/id_code.txt)
	signoff run $(CHANGE_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_id_change
	signoff run $(CHANGE_SIGNOFF_1150) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_id_change_1150


# Sign-off's constraint checks on the placed layout
early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff/ci_early

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# Unit tests of the RTL units
unit:
	tests/unit/run_units.sh

# Picture of the routed layout
picture: $(BUILD)/final.def
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(abspath $(BUILD))/final.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl

# Map of the spare groups and the identification-code ties over the cell density of the final layout
spare-map: $(BUILD)/final.def
	python3 flow/spare_map.py $(BUILD)/final.def $(PLATFORM) doc/images/spares.png runs/spare_groups.rst

# Timing of the memory response pins into the line buffer at both grades, each data bit's place in its window, its
# delay cells and hold cells, and the macros' clock
intake-report: $(BUILD)/final.def
	@BUILD_DIR=$(BUILD) $(call layout,flow/report_intake.tcl) 2>&1 | tee $(BUILD)/logs/intake.log | $(progress)

# Endpoints that miss setup at SS or hold at FF in func and mbist, by class, on a saved stage (CLASS_STAGE=place,
# cts, groute, route or eco)
CLASS_STAGE ?= place
path-classes:
	@BUILD_DIR=$(BUILD) STAGE=$(CLASS_STAGE) $(call layout,flow/report_classes.tcl) 2>&1 \
		| tee $(BUILD)/logs/classes_$(CLASS_STAGE).log | $(progress)

# Cells added by each stage after placement, by kind and by hold endpoint class
cell-growth: $(BUILD)/final.def
	@for stage in place cts groute route eco final; do \
		echo "make: cells of $$stage"; \
		BUILD_DIR=$(BUILD) STAGE=$$stage $(call layout,flow/count_cells.tcl) > $(BUILD)/logs/cells_$$stage.log 2>&1 \
			|| { tail -n 5 $(BUILD)/logs/cells_$$stage.log; exit 1; }; \
	done
	@cat $(BUILD)/reports/cell_growth.txt

# Cell density picture of the placed layout
density-picture: $(BUILD)/place.def
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(abspath $(BUILD))/placed_density.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/density_picture.tcl

# Unrouted nets and router markers on the final layout, and sign-off's slack check; each fails on a miss that
# signoff/pending does not list. Sign-off's own routing check takes about an hour here, so it runs in make signoff,
# whose whole run also times every mode.
routed-check: $(BUILD)/final.def
	@CHECK_DEF=$(BUILD)/final.def CHECK_DRC=$(BUILD)/reports/eco_drc.txt openroad -no_splash -exit flow/check_routing.tcl 2>&1 \
		| tee $(BUILD)/logs/check_routing.log | grep -E '^(PASS|FAIL|OPEN|check_routing|Error)'; \
		grep -q '^check_routing: no unlisted miss' $(BUILD)/logs/check_routing.log

routed-signoff: routed-check $(BUILD)/design_1150.json
	signoff run $(SIGNOFF_CONFIG) --only slack --out build/signoff/ci_slack
	signoff run $(SIGNOFF_CONFIG_1150) --only slack --out build/signoff/ci_slack_1150

# The whole sign-off and the project's own checks, from the flow to GDS and the views, with the block's whole
# sign-off at each grade, one after the other. The change's two sign-offs follow on the same build with
# make change-signoff. For a release, record the figures with SIGNOFF_ARGS=--record, commit runs/signoff.csv, then
# run sign-off with --release on each configuration, which compares them.
signoff: final gds views check-routed check-routed-cases routed-check equiv equiv-cases equiv-slang equiv-slang-cases \
	equiv-reading equiv-reading-cases scan-sim scan-sim-cases \
	xprop xprop-cases power ir ir-cases handoff handoff-cases bist-sim bist-sim-cases intake-report \
	check-floorplan check-floorplan-cases idcode-sim idcode-cases metal-change-cases $(BUILD)/design_1150.json
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)
	signoff run $(SIGNOFF_CONFIG_1150) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_1150

ci: function unit place early check-floorplan check-floorplan-cases final check-routed check-routed-cases \
	routed-signoff equiv equiv-cases equiv-slang equiv-reading equiv-reading-cases scan-sim scan-sim-cases \
	xprop xprop-cases power ir ir-cases bist-sim bist-sim-cases idcode-sim idcode-cases metal-change-cases change-check
	@echo "make: ci done"

clean:
	rm -rf $(BUILD) build/signoff

FORCE:
