# Tinian-PTW identification code read

IDCODE_EXPECT ?= 00000001
IDCODE_DIR := $(BUILD)/idcode
IDCODE_CASE_DIR := $(BUILD)/cases/idcode
IDCODE_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IDCODE_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
IDCODE_LIBERTY := $(IDCODE_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
	$(IDCODE_LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	$(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(IDCODE_LIBERTY_DIR)/$(macro).lib)

.PHONY: idcode-sim idcode-cases

# Run the read on a netlist, passing on BENCH PASS with exit status 0 alone
# $(call idcode_run,file list,expected code,log)
idcode_run = $(call simulate,$(1),$(BENCH_TOP),+test=idcode +idcode=$(2) +period_ns=$(CLOCK_PERIOD) +gate_level) \
	> $(3) 2>&1; status=$$?; grep -E '^(FIGURE idcode_read|BENCH FAIL)' $(3) | head -n 5 | sed 's/^/    /'; \
	grep -q '^BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3) && test $$status -eq 0

# Build the cell models in every Vt
$(IDCODE_DIR)/cells.v: tests/gates/cell_models.tcl
	@mkdir -p $(IDCODE_DIR)
	@tclsh tests/gates/cell_models.tcl $@

# Write the file list on every call, because it names whichever netlist NETLIST gives
idcode-sim: $(IDCODE_DIR)/cells.v $(NETLIST)
	@echo "make: IDCODE read on $(NETLIST), expecting $(IDCODE_EXPECT)"
	@printf '%s\n' $(IDCODE_DIR)/cells.v $(NETLIST) $(BENCH_FILES) > $(IDCODE_DIR)/sim.f
	@if ( $(call idcode_run,$(IDCODE_DIR)/sim.f,$(IDCODE_EXPECT),$(IDCODE_DIR)/idcode.log) ); then \
		echo "make: idcode-sim passed, log in $(IDCODE_DIR)/idcode.log"; \
	else \
		echo "make: idcode-sim failed, log in $(IDCODE_DIR)/idcode.log"; exit 1; \
	fi

# Lint the whole RTL with the kit's cell models and the memory models
# SPECIFYIGN and TIMESCALEMOD are off for the models, and UNOPTFLAT because the response port's age matrix drives
# its lower half from its upper half in one variable, which lint takes for a loop.
idcode_lint = verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --top-module $(DESIGN) \
	-v $(IDCODE_CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v -v $(IDCODE_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(addprefix -I,$(RTL_INCLUDE)) $(1) $(RTL_FILES) tests/models/*.sv
idcode_slang = yosys -p "$(foreach library,$(IDCODE_LIBERTY),read_liberty -lib $(library);) \
	read_slang $(addprefix -I ,$(RTL_INCLUDE)) $(1) --top $(DESIGN) $(RTL_FILES)"

# Check a case's log for its expected message, with the codes filled in
# $(call idcode_expect,case,log,message)
idcode_expect = grep -qiF "$(3)" $(2) || { echo "make: case $(1) failed otherwise, log in $(2)"; exit 1; }

# A bit moved to the other cell of its pair, which the read must refuse, and a code with bit 0 at 0, which both
# front ends must refuse at elaboration while they take the default code
idcode-cases: $(IDCODE_DIR)/cells.v $(NETLIST)
	@rm -rf $(IDCODE_CASE_DIR) && mkdir -p $(IDCODE_CASE_DIR)
	@expected=$$(printf '%08x' $$((16#$(IDCODE_EXPECT)))) || exit 1; \
	for case in tests/cases/idcode/*.py; do \
		name=$$(basename $$case .py); bit=$$(sed -n 's/^BIT = //p' $$case); \
		wrong=$$(printf '%08x' $$((16#$$expected ^ (1 << bit)))); \
		message=$$(sed -n 's/^# expect: //p' $$case | sed "s/{wrong}/$$wrong/; s/{expected}/$$expected/"); \
		echo "make: case $$name must give '$$message'"; \
		python3 $$case $(NETLIST) $(IDCODE_CASE_DIR)/$$name.v || exit 1; \
		printf '%s\n' $(IDCODE_DIR)/cells.v $(IDCODE_CASE_DIR)/$$name.v $(BENCH_FILES) > $(IDCODE_CASE_DIR)/$$name.f; \
		if ( $(call idcode_run,$(IDCODE_CASE_DIR)/$$name.f,$$expected,$(IDCODE_CASE_DIR)/$$name.log) ); then \
			echo "make: case $$name passed the IDCODE read"; exit 1; \
		fi; \
		$(call idcode_expect,$$name,$(IDCODE_CASE_DIR)/$$name.log,$$message); \
	done
	@echo "make: default code in the slang reader and in lint"
	@$(call idcode_slang,) > $(IDCODE_CASE_DIR)/default.slang.log 2>&1 \
		|| { grep -E 'error|ERROR' $(IDCODE_CASE_DIR)/default.slang.log | head -n 5; exit 1; }
	@$(call idcode_lint,) > $(IDCODE_CASE_DIR)/default.lint.log 2>&1 \
		|| { grep -E '^%(Error|Warning)' $(IDCODE_CASE_DIR)/default.lint.log | head -n 5; exit 1; }
	@for case in tests/cases/idcode/*.code; do \
		name=$$(basename $$case .code); code=$$(grep -v '^#' $$case | tr -d ' \n'); \
		message=$$(sed -n 's/^# expect: //p' $$case); \
		echo "make: case $$name must give '$$message' in the slang reader"; \
		if $(call idcode_slang,-G IDCODE=32'h$$code) > $(IDCODE_CASE_DIR)/$$name.slang.log 2>&1; then \
			echo "make: case $$name passed the slang reader"; exit 1; \
		fi; \
		grep -iF "$$message" $(IDCODE_CASE_DIR)/$$name.slang.log | head -n 1 | sed 's/^/    /'; \
		$(call idcode_expect,$$name,$(IDCODE_CASE_DIR)/$$name.slang.log,$$message); \
		echo "make: case $$name must give '$$message' in lint"; \
		if $(call idcode_lint,-GIDCODE=32\'h$$code) > $(IDCODE_CASE_DIR)/$$name.lint.log 2>&1; then \
			echo "make: case $$name passed lint"; exit 1; \
		fi; \
		grep -iF "$$message" $(IDCODE_CASE_DIR)/$$name.lint.log | head -n 1 | sed 's/^/    /'; \
		$(call idcode_expect,$$name,$(IDCODE_CASE_DIR)/$$name.lint.log,$$message); \
	done
	@echo "make: idcode-cases refused every case"
