# Tinian-PTW equivalence check, included by the Makefile

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_BUDGET ?= 1800
EQUIV_FOLDER ?= equiv
EQUIV_CLOCKS := clk tck
EQUIV_CONSTANTS := scan_en 0
EQUIV_REMOVE_PORTS := scan_out

# Slow corner in every Vt, then the macros, as synthesis reads them
EQUIV_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(EQUIV_LIBRARY_DIR)/$(macro).lib)

.PHONY: equiv equiv-cases

# Prove the netlist equal to the RTL. eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real build folder with its inputs one folder below.
equiv: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@test -d $(BUILD)/stages || { echo "make: $(BUILD)/stages is missing, synthesize again"; exit 1; }
	@folder=$$(realpath -m $(BUILD))/$(EQUIV_FOLDER); rm -rf $$folder; mkdir -p $$folder/in; \
	echo "make: equivalence of $(EQUIV_NETLIST) with the RTL in $$folder"; \
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -I ,$(RTL_INCLUDE)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --findings $$folder/in/findings.txt \
		-o $$folder/in/reference.v $(RTL_FILES) > $$folder/reference.log 2>&1 \
		|| { tail -n 20 $$folder/reference.log; echo "make: no reference written"; exit 1; }; \
	cp -a $$(realpath $(BUILD))/stages $$folder/in/stages; \
	EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$$folder EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
		EQUIV_LIBERTY="$(EQUIV_LIBERTY)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
		EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(THREADS) tclsh tools/equivalence.tcl || exit 1; \
	start=$$(date +%s); \
	( cd $$folder && eqcheck --config job.yaml > run.log 2>&1 ); status=$$?; \
	grep -h -o 'Verdict: .*' $$folder/run.log | sed 's/^/make: eqcheck /'; \
	echo "make: eqcheck exit $$status after $$(( $$(date +%s) - start ))s, log in $$folder/run.log"; \
	exit $$status

# Damaged netlists that the proof must refuse
equiv-cases: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/equiv/*.tcl; do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); \
		echo "make: case $$name must end with '$$expected'"; \
		CASE_SOURCE=$(EQUIV_NETLIST) CASE_NETLIST=$(BUILD)/cases/$$name.v openroad -no_splash -exit $$case \
			> $(BUILD)/cases/$$name.log 2>&1 || { tail -n 5 $(BUILD)/cases/$$name.log; exit 1; }; \
		grep -E "^$$name:" $(BUILD)/cases/$$name.log; \
		if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/cases/$$name.v EQUIV_FOLDER=cases/$$name.equiv \
			> $(BUILD)/cases/$$name.equiv.log 2>&1; then \
			cat $(BUILD)/cases/$$name.equiv.log; echo "make: case $$name passed the equivalence check"; exit 1; \
		fi; \
		grep -E '^make: eqcheck' $(BUILD)/cases/$$name.equiv.log; \
		grep -q "^make: eqcheck Verdict: $$expected" $(BUILD)/cases/$$name.equiv.log \
			|| { echo "make: case $$name failed otherwise"; exit 1; }; \
	done
