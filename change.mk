# Tinian-PTW metal-only changes, included by the Makefile

CHANGE_BUILD ?= $(BUILD)_change
RELEASE_CHECKSUM := eco/release_cells.sha256
CHANGE_FILES ?=

.PHONY: release-checksum metal-change-netlist metal-change metal-change-cases

# $(call metal_change,route,database,folder,release list,extra change files)
metal_change = BUILD_DIR=$(BUILD) CHANGE_ROUTE=$(1) CHANGE_DATABASE=$(2) CHANGE_DIR=$(3) CHANGE_RELEASE_LIST=$(4) \
	RELEASE_CHECKSUM=$(RELEASE_CHECKSUM) CHANGE_FILES="$(5)" THREADS=$(THREADS) \
	$(call layout,flow/metal_change.tcl)

# Checksum of the release's cells and placement, committed with the release
release-checksum: $(BUILD)/final.def
	@mkdir -p $(BUILD)/logs
	@echo "make: placement checksum of $(BUILD)/final.odb into $(RELEASE_CHECKSUM)"
	@BUILD_DIR=$(BUILD) CHECKSUM_DATABASE=$(BUILD)/final.odb CHECKSUM_FILE=$(RELEASE_CHECKSUM) \
		$(call layout,flow/placement_checksum.tcl) 2>&1 | tee $(BUILD)/logs/release_checksum.log | $(progress)

# The changes of eco/ and CHANGE_FILES on the release, held to its checksum, as a netlist and an unrouted layout
metal-change-netlist: $(BUILD)/final.def
	@mkdir -p $(CHANGE_BUILD)
	@echo "make: metal-only change without routing in $(CHANGE_BUILD)"
	@$(call metal_change,0,$(BUILD)/final.odb,$(CHANGE_BUILD),$(BUILD)/final_cells.txt,$(CHANGE_FILES)) 2>&1 \
		| tee $(CHANGE_BUILD)/change.log | $(progress)

# The same changes routed on M1 to M3, with every other net's wiring held
metal-change: $(BUILD)/final.def
	@mkdir -p $(CHANGE_BUILD)
	@echo "make: metal-only change routed in $(CHANGE_BUILD)"
	@$(call metal_change,1,$(BUILD)/final.odb,$(CHANGE_BUILD),$(BUILD)/final_cells.txt,$(CHANGE_FILES)) 2>&1 \
		| tee $(CHANGE_BUILD)/change.log | $(progress)
	@sed 's/^/make: /' $(CHANGE_BUILD)/change.txt

# Damaged copies of the release that the checksum hold, the net comparison or the routed change must refuse
metal-change-cases: $(BUILD)/final.def
	@for case in $$(grep -l '^# check: checksum' tests/cases/eco/*.tcl); do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); folder=$(CHANGE_BUILD)/cases/$$name; \
		mkdir -p $$folder; \
		echo "make: case $$name must give '$$expected'"; \
		BUILD_DIR=$(BUILD) CASE_SOURCE=$(BUILD)/final.odb CASE_DATABASE=$$folder/case.odb \
			CASE_RELEASE_LIST=$$folder/release_cells.txt $(call layout,$$case) > $$folder/case.log 2>&1 \
			|| { tail -n 5 $$folder/case.log; exit 1; }; \
		sed -n 's/^case:/make: case:/p' $$folder/case.log; \
		if $(call metal_change,0,$$folder/case.odb,$$folder,$$folder/release_cells.txt,) > $$folder/change.log 2>&1; then \
			echo "make: case $$name passed the checksum hold"; exit 1; \
		fi; \
		grep -E '^flow: .*checksum:' $$folder/change.log; \
		moved=$$(sed -n 's/^case: moved \([^ ]*\) .*/\1/p' $$folder/case.log); \
		grep -E "^flow: .*$$expected" $$folder/change.log | grep -q -F "cell $$moved " \
			|| { echo "make: case $$name failed otherwise"; exit 1; }; \
		echo "make: case $$name refused, naming cell $$moved"; \
		rm -f $$folder/case.odb; \
	done
	@for case in $$(grep -l '^# check: nets' tests/cases/eco/*.tcl); do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); folder=$(CHANGE_BUILD)/cases/$$name; \
		mkdir -p $$folder; \
		echo "make: case $$name must give '$$expected'"; \
		CASE_SOURCE=$(BUILD)/final.def CASE_DEF=$$folder/case.def tclsh $$case > $$folder/case.log 2>&1 \
			|| { tail -n 5 $$folder/case.log; exit 1; }; \
		sed -n 's/^case:/make: case:/p' $$folder/case.log; \
		if python3 flow/change_def.py compare $(BUILD)/final.def $$folder/case.def /dev/null > $$folder/compare.log 2>&1; then \
			echo "make: case $$name passed the net comparison"; exit 1; \
		fi; \
		grep -E '^(FAIL|change_def)' $$folder/compare.log | sed 's/^/make: /'; \
		moved=$$(sed -n 's/^case: moved a wire of //p' $$folder/case.log); \
		grep -q "^$$expected" $$folder/compare.log && grep -q -F "net $$moved differs" $$folder/compare.log \
			|| { echo "make: case $$name failed otherwise"; exit 1; }; \
		echo "make: case $$name refused, naming net $$moved"; \
		rm -f $$folder/case.def; \
	done
	@for case in $$(grep -l '^# check: route' tests/cases/eco/*.tcl); do \
		name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); folder=$(CHANGE_BUILD)/cases/$$name; \
		mkdir -p $$folder; \
		echo "make: case $$name must give '$$expected'"; \
		if $(call metal_change,1,$(BUILD)/final.odb,$$folder,$(BUILD)/final_cells.txt,$$case) > $$folder/change.log 2>&1; then \
			echo "make: case $$name passed the routed change"; exit 1; \
		fi; \
		grep -E '^flow: .*(case:|change: FAIL)' $$folder/change.log; \
		grep -q -E "^flow: .*change: FAIL.*$$expected" $$folder/change.log || { echo "make: case $$name failed otherwise"; exit 1; }; \
		echo "make: case $$name refused"; \
		rm -f $$folder/*.def $$folder/*.odb; \
	done
