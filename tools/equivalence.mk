# Tinian-PTW equivalence check, included by the Makefile

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(BUILD)/stages
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_REFERENCE ?= synthesis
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

# Reference netlist of the RTL, from synthesis's own reader or from the slang reader in Yosys
ifeq ($(EQUIV_REFERENCE),slang)
equiv_reference = REFERENCE_TOP=$(DESIGN) REFERENCE_FILES="$(EQUIV_RTL_FILES)" REFERENCE_INCLUDE="$(RTL_INCLUDE)" \
	REFERENCE_LIBERTY="$(EQUIV_LIBERTY)" REFERENCE_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" REFERENCE_OUT=$(1)/reference.v \
	yosys -c tests/equiv/reference.tcl
else ifeq ($(EQUIV_REFERENCE),synthesis)
equiv_reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -I ,$(RTL_INCLUDE)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --findings $(1)/findings.txt -o $(1)/reference.v $(EQUIV_RTL_FILES)
else
$(error EQUIV_REFERENCE must be synthesis or slang, not $(EQUIV_REFERENCE))
endif

.PHONY: equiv equiv-cases equiv-slang equiv-slang-cases equiv-reading equiv-reading-cases

# Prove the netlist equal to the RTL. eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real build folder with its inputs one folder below.
equiv: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@test -d $(EQUIV_STAGES) || { echo "make: $(EQUIV_STAGES) is missing, synthesize again"; exit 1; }
	@folder=$$(realpath -m $(BUILD))/$(EQUIV_FOLDER); rm -rf $$folder; mkdir -p $$folder/in; \
	echo "make: equivalence of $(EQUIV_NETLIST) with the $(EQUIV_REFERENCE) reading of the RTL in $$folder"; \
	$(call equiv_reference,$$folder/in) > $$folder/reference.log 2>&1 \
		|| { tail -n 20 $$folder/reference.log; echo "make: no reference written"; exit 1; }; \
	cp -a $$(realpath $(EQUIV_STAGES)) $$folder/in/stages; \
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

# The same proof against a second front end, the slang reader in Yosys
equiv-slang: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@$(MAKE) --no-print-directory equiv EQUIV_REFERENCE=slang EQUIV_FOLDER=equiv-slang

# Damaged netlists that the proof against the slang reading must refuse
equiv-slang-cases: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@$(MAKE) --no-print-directory equiv-cases EQUIV_REFERENCE=slang

# Refuse RTL that simulators and the netlist may read apart, which neither proof can see, because the reference
# holds x there and the job takes x as any value. SV-003 marks a size cast that keeps the sign of its operand, so
# that an index below 0 names no bit, where the RTL simulator takes it as unsigned.
EQUIV_READING_FOLDER ?= reading
equiv-reading:
	@folder=$(BUILD)/$(EQUIV_READING_FOLDER); rm -rf $$folder; mkdir -p $$folder; \
	echo "make: reading of the RTL, refusing SV-003"; \
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -I ,$(RTL_INCLUDE)) \
		-o $$folder/reference.v $(EQUIV_RTL_FILES) > $$folder/reading.log 2>&1 \
		|| { tail -n 20 $$folder/reading.log; echo "make: the RTL was not read"; exit 1; }; \
	if grep -E '^Warning: \[SV-003[]/]' $$folder/reading.log; then echo "make: signed size casts in the RTL"; exit 1; fi; \
	echo "make: no signed size cast in the RTL"

# RTL faults that the reading check must refuse
equiv-reading-cases:
	@for case in tests/cases/equiv/*.patch; do \
		name=$$(basename $$case .patch); expected=$$(sed -n 's/^expect: //p' $$case); folder=$(BUILD)/cases/$$name; \
		echo "make: case $$name must give '$$expected'"; \
		rm -rf $$folder; mkdir -p $$folder/rtl; cp rtl/*.sv $$folder/rtl/; \
		patch -s -p1 -d $$folder < $$case || { echo "make: case $$name does not apply"; exit 1; }; \
		if $(MAKE) --no-print-directory equiv-reading EQUIV_READING_FOLDER=cases/$$name/reading \
			EQUIV_RTL_FILES="$(patsubst rtl/%,$$folder/rtl/%,$(RTL_FILES))" > $$folder/reading.log 2>&1; then \
			cat $$folder/reading.log; echo "make: case $$name passed the reading check"; exit 1; \
		fi; \
		grep -E '^Warning' $$folder/reading.log; \
		grep -q "$$expected" $$folder/reading.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
	done
