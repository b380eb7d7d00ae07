TARGET_LEVELS := ptc_bank ptc_miss ptc_top
TARGET_CASES := slvt outline pins channels routed layers
TARGETS_OPENROAD := openroad -exit -no_init -no_splash

.PHONY: targets targets-cases $(TARGET_LEVELS:%=targets-%) $(TARGET_LEVELS:%=targets-%_quota)

# TARGET CHECKS
# Each level is judged on the database that its sign-off configuration names,
# the one that it hands off, unless TARGETS_DATABASE names another. These
# rules never build the database themselves.
targets: $(TARGET_LEVELS:%=targets-%) $(TARGET_LEVELS:%=targets-%_quota)

$(TARGET_LEVELS:%=targets-%): targets-%:
	TARGETS_LEVEL=$* $(TARGETS_OPENROAD) scripts/check_targets.tcl

$(TARGET_LEVELS:%=targets-%_quota): targets-%_quota:
	TARGETS_LEVEL=$* TARGETS_REVISION=quota $(TARGETS_OPENROAD) scripts/check_targets.tcl

# FAULT CASES
# A fault case must fail the check and print its expected line. The routed
# and skip cases only need their line, whatever the other targets give.
target_report = build/targets/cases/$(1).txt

target_run = TARGETS_LEVEL=$(1) TARGETS_DATABASE=$(2) TARGETS_REPORT=$(call target_report,$(3)) $(4) \
	$(TARGETS_OPENROAD) scripts/check_targets.tcl > /dev/null

target_line = echo "case $(1):"; grep -E '$(2)' $(call target_report,$(1)) \
	|| { echo "case $(1): no line matches '$(2)'"; exit 1; }

target_fault = $(call target_run,$(1),$(2),$(3),$(4)) && { echo "case $(3): the check passed"; exit 1; }; \
	$(call target_line,$(3),$(5))

target_pass = $(call target_run,$(1),$(2),$(3),$(4)) || true; $(call target_line,$(3),$(5))

TOP_PLACED := build/flow/ptc_top/results/asap7/ptc_top/base/3_place.odb
BANK_PLACED := build/flow/ptc_top/results/asap7/ptc_top_ptc_bank/base/3_place.odb

targets-cases:
	mkdir -p build/targets/cases
	for name in $(TARGET_CASES); do \
		TARGETS_CASE=$$name $(TARGETS_OPENROAD) tests/cases/target_faults.tcl > build/targets/cases/$$name.log 2>&1 \
			|| { cat build/targets/cases/$$name.log; exit 1; }; \
	done
	$(call target_fault,ptc_top,build/targets/cases/slvt.odb,slvt,,^FAIL +slvt +SLVT share )
	$(call target_fault,ptc_bank,$(BANK_PLACED),utilization,TARGETS_UTILIZATION_MAX=30,^FAIL +utilization +Utilization )
	$(call target_fault,ptc_top,build/targets/cases/outline.odb,outline,,^FAIL +outline )
	$(call target_fault,ptc_top,build/targets/cases/pins.odb,pins,,^FAIL +pins +Pin clk )
	$(call target_fault,ptc_top,build/targets/cases/channels.odb,channels,,^FAIL +channels +Gap u_bank1 to u_bank2 )
	$(call target_fault,ptc_top,build/targets/cases/layers.odb,layers,,^FAIL +layers +Signal wires .* on M8)
	$(call target_fault,ptc_top,$(TOP_PLACED),unrouted,,^FAIL +layers +Signal wires +not measured)
	$(call target_fault,ptc_top,build/targets/cases/missing.odb,missing,,^FAIL +database +Database +not found)
	$(call target_pass,ptc_top,build/targets/cases/routed.odb,routed,,^PASS +layers +Signal wires )
	$(call target_pass,ptc_top,$(TOP_PLACED),skip,TARGETS_SKIP=layers,^SKIP +layers)
