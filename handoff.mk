# Tinian-PTW hand-off views, included by the Makefile

HANDOFF := build/handoff
MODEL_DIR := $(BUILD)/model
# Checks of each corner's model. Chip integration times setup with the SS model and hold with the FF model, and
# takes the latest and earliest outputs of TT and FF.
MODEL_CHECKS_SS := setup clock_to_output
MODEL_CHECKS_TT := clock_to_output min_clock_to_output
MODEL_CHECKS_FF := hold clock_to_output min_clock_to_output

# Hold each model to the block's own port timing, each check on its safe side: a larger setup or hold, a later
# latest output and an earlier earliest output. An optimistic model hides a miss at the level above, so it may err
# by no more than the interpolation between its table points (5 ps). A pessimistic one costs margin alone, so it
# may err by 15 ps. On release 1.0 the largest pessimism was 10.1 ps (setup of scan_in[14] at SS), 9.8 ps (hold
# of rsp0_ready at FF) and 7.2 ps (latest output of tdo at SS), and no earliest output lay more than 1.0 ps early.
# Release 1.1 allowed 7 ps for setup at SS, where its model read three memory response data inputs 5.1 to 6.1 ps
# below the block; the views now give the layout tool's timer the slews that the sign-off timer sees there
# (flow/views.tcl, runs/model_setup.rst), and every check is held to 5 ps again.
MODEL_OPTIMISM := 5.0
MODEL_PESSIMISM := 15.0
# $(call model_limits,corner)
model_limits = $(foreach check,$(MODEL_CHECKS_$(1)),\
	--check $(check)=$(MODEL_OPTIMISM)$(comma)$(MODEL_PESSIMISM))

.PHONY: handoff model-check handoff-cases bist-sim bist-sim-cases

# Files that the finish stage writes beside the final DEF
$(BUILD)/final.lef $(BUILD)/final.sdc $(BUILD)/final_physical.v $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef): \
	$(BUILD)/final.def

# Virus activity and the drop at 1.25 times its power at each grade, made again when the layout or their scripts
# change: power/ and ir/ at 952 ps, power_1150/ and ir_1150/ at 869 ps
# $(call grade_drop,grade,suffix)
define grade_drop
$(BUILD)/power$(2)/virus.saif: $(NETLIST) $(POWER_DATABASE) $(POWER_SPEF) $(BENCH_FILES) flow/power.tcl tests/gates/cell_models.tcl \
		$(if $(2),$(BUILD)/design_1150.json,$(DESIGN_JSON))
	@$$(MAKE) --no-print-directory power GRADE=$(1)

$(BUILD)/ir$(2)/ir.rpt: $(BUILD)/power$(2)/virus.saif $(IR_DATABASE) $(BUMP_SOURCES) flow/ir.tcl signoff/$(DESIGN)$(2).limits.toml
	@$$(MAKE) --no-print-directory ir GRADE=$(1)
	@test $$$$(grep -c '^PASS V[DS]* worst drop' $$@) -eq 2 || { echo "make: $$@ does not pass on both rails"; exit 1; }
endef
$(eval $(call grade_drop,1050,))
$(eval $(call grade_drop,1150,_1150))

# Port timing of the final netlist at each corner, as sign-off times it
$(MODEL_DIR)/ports_%.tsv: $(NETLIST) $(BUILD)/final_%.spef $(CONSTRAINTS) flow/handoff/port_timing.tcl
	@mkdir -p $(MODEL_DIR)
	@echo "make: port timing of $(NETLIST) at $*: $(MODEL_CHECKS_$*)"
	@PORT_CORNER=$* PORT_CHECKS="$(MODEL_CHECKS_$*)" PORT_NETLIST=$(NETLIST) PORT_SPEF=$(BUILD)/final_$*.spef \
		PORT_OUT=$@.new sta -no_splash -exit flow/handoff/port_timing.tcl > $(MODEL_DIR)/port_timing_$*.log 2>&1 \
		|| { grep -v '^Warning' $(MODEL_DIR)/port_timing_$*.log | tail -n 10; exit 1; }
	@grep -E '^port_timing: ((min_)?clock_to_output|setup|hold)' $(MODEL_DIR)/port_timing_$*.log
	@mv $@.new $@

# Each corner's model held to the block. A failing check leaves its report as model_<corner>.txt.new.
model-check: $(foreach corner,$(CORNERS),$(MODEL_DIR)/model_$(corner).txt)
$(MODEL_DIR)/model_%.txt: $(BUILD)/$(DESIGN)_%.lib $(MODEL_DIR)/ports_%.tsv flow/handoff/check_model.py
	@python3 flow/handoff/check_model.py $(BUILD)/$(DESIGN)_$*.lib $(MODEL_DIR)/ports_$*.tsv \
		$(call model_limits,$*) --report $@.new
	@mv $@.new $@

# Damaged copies of the models that the check must refuse. A case names its corner, SS where it names none.
handoff-cases: $(foreach corner,$(CORNERS),$(BUILD)/$(DESIGN)_$(corner).lib $(MODEL_DIR)/ports_$(corner).tsv)
	@mkdir -p $(BUILD)/cases
	@declare -A limits=($(foreach corner,$(CORNERS),[$(corner)]='$(call model_limits,$(corner))')); \
	for case in tests/cases/handoff/*.py; do \
		name=$$(basename $$case .py); expected=$$(sed -n 's/^# expect: //p' $$case); \
		corner=$$(sed -n 's/^# corner: //p' $$case); corner=$${corner:-SS}; \
		echo "make: case $$name on the $$corner model must give '$$expected'"; \
		python3 $$case $(BUILD)/$(DESIGN)_$$corner.lib $(BUILD)/cases/$$name.lib || exit 1; \
		if python3 flow/handoff/check_model.py $(BUILD)/cases/$$name.lib $(MODEL_DIR)/ports_$$corner.tsv \
			$${limits[$$corner]} --report $(BUILD)/cases/$$name.txt > $(BUILD)/cases/$$name.log 2>&1; then \
			echo "make: case $$name passed the model check"; exit 1; \
		fi; \
		grep -E '^(FAIL|check_model: (unparsed|.* is missing|.* not timed|.* has no .* arc|.*: model .* ps, (optimistic|pessimistic)$$))' \
			$(BUILD)/cases/$$name.log | head -n 5; \
		grep -qF "$$expected" $(BUILD)/cases/$$name.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done

# BIST and its injected fault on the final netlist, the bench's own runs as design.json lists them
BIST_DIR := $(BUILD)/bist
BIST_RUNS := $(shell python3 -c 'import json,sys; print("\n".join(r.replace(" ", "@") for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if r.startswith("+test=bist")))' $(DESIGN_JSON))
# Globbing is off, because the fault names hold brackets
# $(call bist_run,plusargs,log)
bist_run = set -f; $(call simulate,$(BIST_DIR)/sim.f,$(BENCH_TOP),$(1) +period_ns=$(CLOCK_PERIOD) +gate_level) > $(2) 2>&1; \
	status=$$?; grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) && test $$status -eq 0

$(BIST_DIR)/sim.f: $(NETLIST) tests/gates/cell_models.tcl $(DESIGN_JSON)
	@mkdir -p $(BIST_DIR)
	@tclsh tests/gates/cell_models.tcl $(BIST_DIR)/cells.v
	@printf '%s\n' $(BIST_DIR)/cells.v $(NETLIST) $(BENCH_FILES) > $@

bist-sim: $(BIST_DIR)/sim.f
	@test -n "$(BIST_RUNS)" || { echo "make: $(DESIGN_JSON) lists no BIST run"; exit 1; }
	@passed=0; failed=0; \
	for run in $(BIST_RUNS); do \
		args=$${run//@/ }; name=$$(echo $$args | sed 's/^+test=//; s/ .*//'); \
		echo "make: BIST run $$name on $(NETLIST): $$args"; \
		if ( $(call bist_run,$$args,$(BIST_DIR)/$$name.log) ); then \
			passed=$$((passed + 1)); result=passed; \
		else \
			failed=$$((failed + 1)); result=failed; \
		fi; \
		grep -E 'BIST done|BIST_STATUS|BENCH (PASS|FAIL)' $(BIST_DIR)/$$name.log | sed 's/^/    /'; \
		echo "make: BIST run $$name $$result, log in $(BIST_DIR)/$$name.log"; \
	done; \
	echo "make: bist-sim $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A fault that the run does not expect, which the BIST run must refuse
bist-sim-cases: $(BIST_DIR)/sim.f
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/handoff/*.bist; do \
		name=$$(basename $$case .bist); expected=$$(sed -n 's/^# expect: //p' $$case); \
		args=$$(grep -v '^#' $$case | tr '\n' ' '); \
		echo "make: case $$name must give '$$expected': $$args"; \
		if ( $(call bist_run,$$args,$(BUILD)/cases/$$name.log) ); then \
			echo "make: case $$name passed the BIST run"; exit 1; \
		fi; \
		grep -E 'BIST_STATUS|BENCH FAIL' $(BUILD)/cases/$$name.log | head -n 3 | sed 's/^/    /'; \
		grep -qF "$$expected" $(BUILD)/cases/$$name.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done

# Hand-off folder: each file with the target that builds it and the grade that it serves (1050 for 952 ps, 1150 for
# 869 ps, or both). The mode constraints select the grade by the variable grade (grades.sdc), which the _1150 files
# set; the routed constraints are written once for each grade.
comma := ,
MODE_CONSTRAINTS := $(foreach name,func shift mbist clocks interfaces grades,constraints/$(name).sdc)
GRADE_CONSTRAINTS := $(foreach name,func_1150 mbist_1150,constraints/$(name).sdc)
# name, source, make target, grade
HANDOFF_FILES := \
	$(DESIGN).gds,$(BUILD)/final.gds,gds,both \
	$(DESIGN).lef,$(BUILD)/final.lef,final,both \
	$(DESIGN).v,$(BUILD)/final.v,final,both \
	$(DESIGN)_physical.v,$(BUILD)/final_physical.v,final,both \
	$(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib,$(BUILD)/$(DESIGN)_$(corner).lib,views,both) \
	$(foreach corner,$(CORNERS),$(DESIGN)_$(corner).spef,$(BUILD)/final_$(corner).spef,final,both) \
	$(DESIGN)_func_routed.sdc,$(BUILD)/final.sdc,final,1050 \
	$(DESIGN)_func_routed_1150.sdc,$(BUILD)/final_1150.sdc,final,1150 \
	$(foreach file,$(MODE_CONSTRAINTS),$(file),$(file),committed,both) \
	$(foreach file,$(GRADE_CONSTRAINTS),$(file),$(file),committed,1150) \
	pin_order.txt,flow/$(DESIGN)/pin_order.txt,committed,both \
	straps.txt,flow/$(DESIGN)/straps.txt,committed,both \
	virus.saif,$(BUILD)/power/virus.saif,power,1050 \
	virus_1150.saif,$(BUILD)/power_1150/virus.saif,power@GRADE=1150,1150 \
	ir.rpt,$(BUILD)/ir/ir.rpt,ir,1050 \
	ir_1150.rpt,$(BUILD)/ir_1150/ir.rpt,ir@GRADE=1150,1150 \
	$(foreach corner,$(CORNERS),model_$(corner).txt,$(MODEL_DIR)/model_$(corner).txt,model-check,both)
HANDOFF_SOURCES := $(foreach entry,$(HANDOFF_FILES),$(word 2,$(subst $(comma), ,$(entry))))

handoff: $(HANDOFF)/manifest.json

# Copy the folder afresh on every call, so that the manifest names the commit of this call
$(HANDOFF)/manifest.json: $(HANDOFF_SOURCES) flow/handoff/manifest.py FORCE
	@echo "make: hand-off views in $(HANDOFF)"
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for entry in $(HANDOFF_FILES); do \
		IFS=, read -r name source target grade <<< "$$entry"; \
		mkdir -p $(HANDOFF)/$$(dirname $$name); cp $$source $(HANDOFF)/$$name; \
	done
	@python3 flow/handoff/manifest.py --folder $(HANDOFF) --design $(DESIGN) --out $@ $(HANDOFF_FILES)
