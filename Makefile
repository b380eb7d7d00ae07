SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

LEVELS := ptc_bank ptc_miss ptc_top
export SIGNOFF_OUT := build/signoff

.PHONY: ci function function-quota early model xcheck signoff signoff-checks views clean

# CI ENTRY
ci: function xcheck check-floorplan early

# FUNCTION CHECKS
function: $(LEVELS:%=function-%)

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/$*/function

# The final drop's function checks run outside CI, which already takes
# about 28 minutes with the base's. The drop's bank bench took 70 s against
# the 40 s that keeps mutant runs short.
function-quota: eco-quota
	$(MAKE) $(LEVELS:%=function-%_quota)

# FOUR-STATE RESET CHECK
xcheck:
	scripts/xcheck

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi

include flow/flow.mk
include eco/eco.mk
include tests/proofs.mk

# EARLY SIGN-OFF
# The bank is judged on its placed database. The miss partition and the top
# are judged on their synthesised netlists, the top with the partitions'
# placed views.
early: early-ptc_bank early-ptc_miss early-ptc_top

early-ptc_bank: ci-flow
	signoff run signoff/ptc_bank.toml --early $(call flow_results,ptc_bank)/3_place.odb --out build/ci/ptc_bank/early

early-ptc_miss: synth-ptc_miss
	signoff run signoff/ptc_miss.toml --early $(call flow_results,ptc_miss)/1_2_yosys.v --out build/ci/ptc_miss/early

early-ptc_top: synth-ptc_top
	signoff run signoff/ptc_top.toml --early $(call flow_results,ptc_top)/1_2_yosys.v --out build/ci/ptc_top/early

# SIGN-OFF
# Every level of both revisions is rebuilt to GDS, through its ECO stage where
# it has one, each top against its partitions' final views. Then the command
# runs whole on each level, the partitions first, and the project's own checks
# follow, the final drop's under the same names with _quota. Each verdict is
# kept under build/verdicts, so one miss does not hide the rest, and the last
# step fails unless all passed.
include scripts/targets.mk

BASE_CHECKS := $(LEVELS:%=signoff-%) $(LEVELS:%=scan-%) $(LEVELS:%=targets-%) flat-slow flat-fast \
	flat-slow-shift flat-fast-shift
SIGNOFF_CHECKS := $(BASE_CHECKS) $(BASE_CHECKS:%=%_quota)

# The final drop's partitions copy their pins from the base's placed
# databases, so the base is built first.
signoff:
	$(MAKE) BLOCK_VIEW_STAGE=6_final finish-ptc_bank finish-ptc_miss $(addprefix eco-,$(filter-out ptc_top,$(ECO_LEVELS_base)))
	$(MAKE) BLOCK_VIEW_STAGE=6_final finish-ptc_top $(addprefix eco-,$(filter ptc_top,$(ECO_LEVELS_base)))
	$(MAKE) eco-quota
	$(MAKE) FLOW_VARIANT=quota BLOCK_VIEW_STAGE=6_final finish-ptc_bank finish-ptc_miss $(addprefix eco-,$(filter-out ptc_top,$(ECO_LEVELS_quota)))
	$(MAKE) FLOW_VARIANT=quota BLOCK_VIEW_STAGE=6_final finish-ptc_top $(addprefix eco-,$(filter ptc_top,$(ECO_LEVELS_quota)))
	$(MAKE) signoff-checks

# The shell stops at the first failing command, so each check's exit status
# is taken inside an if.
signoff-checks:
	rm -rf build/verdicts
	mkdir -p build/verdicts
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > build/verdicts/$$check.log 2>&1; then \
			echo 0 > build/verdicts/$$check.status; \
		else \
			echo $$? > build/verdicts/$$check.status; \
		fi; \
	done
	failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
		status=$$(cat build/verdicts/$$check.status); \
		last=$$(tail -n 1 build/verdicts/$$check.log); \
		echo "$$check: exit $$status: $$last"; \
		[ "$$status" -eq 0 ] || failed=1; \
	done; \
	exit $$failed

signoff-%:
	signoff run signoff/$*.toml

# HAND-OFF VIEWS
# Every level of each revision, from its final database: GDS, LEF, netlist,
# SPEF, the SDC of each mode, and Liberty at SS, TT and FF.
VIEWS_DIR ?= build/views
VIEWS_FLOW_WORK ?= $(FLOW_WORK)
VIEWS_REVISIONS := base quota

.PHONY: $(VIEWS_REVISIONS:%=views-%)

views: $(VIEWS_REVISIONS:%=views-%)

# A level with an ECO stage hands off its database after that stage.
views_final = $(VIEWS_FLOW_WORK)/$(2)/results/asap7/$(2)/$(1)$(call eco_suffix,$(1),$(2))
views_work = $(VIEWS_DIR)/$(1)/work/$(2)

# The final drop's mode SDCs are the patched copies from make eco-quota.
views_constraints = $(if $(filter quota,$(1)),$(ECO_QUOTA)/constraints,constraints)

# One session per corner, as for the top's partition views. WORK_HOME stays
# at the level's flow work folder, so that the top's model is written against
# the partition views that its flow read. Everything a session writes is
# redirected to the views' work folder.
views_orfs_arguments = -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	WORK_HOME=$(abspath $(VIEWS_FLOW_WORK))/$(2) \
	FLOW_VARIANT=$(1) \
	RESULTS_DIR=$(abspath $(call views_work,$(1),$(2)))/results \
	OBJECTS_DIR=$(abspath $(call views_work,$(1),$(2)))/objects \
	REPORTS_DIR=$(abspath $(call views_work,$(1),$(2)))/reports \
	LOG_DIR=$(abspath $(call views_work,$(1),$(2)))/logs/$(3) \
	NUM_CORES=$(FLOW_THREADS_$(2)) \
	CORNERS=$(3) \
	TYP_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)'

# The platform's extraction rules hold a single model, so the final
# database's SPEF serves every corner. The sessions read the final SDC without
# the clock ports' driving cell, because write_timing_model would count it
# into every arc. The views carry the mode SDCs unchanged.
define VIEWS_LEVEL
.PHONY: views-$(1)-$(2)

views-$(1): views-$(1)-$(2)

views-$(1)-$(2):
	rm -rf $(VIEWS_DIR)/$(1)/$(2) $(call views_work,$(1),$(2))
	mkdir -p $(VIEWS_DIR)/$(1)/$(2) $(call views_work,$(1),$(2))/results
	ln -s $(abspath $(call views_final,$(1),$(2)))/6_final.odb $(abspath $(call views_final,$(1),$(2)))/6_final.spef $(call views_work,$(1),$(2))/results/
	grep -v -E '^set_driving_cell .*\[get_ports \{a?clk\}\]$$$$' $(call views_final,$(1),$(2))/6_final.sdc \
		> $(call views_work,$(1),$(2))/results/6_final.sdc
	$$(MAKE) $(call views_orfs_arguments,$(1),$(2),slow) do-generate_abstract
	$$(MAKE) $(call views_orfs_arguments,$(1),$(2),typ) do-generate_abstract
	$$(MAKE) $(call views_orfs_arguments,$(1),$(2),fast) do-generate_abstract
	cp $(call views_final,$(1),$(2))/6_final.gds $(VIEWS_DIR)/$(1)/$(2)/$(2).gds
	cp $(call views_final,$(1),$(2))/6_final.v $(VIEWS_DIR)/$(1)/$(2)/$(2).v
	cp $(call views_final,$(1),$(2))/6_final.spef $(VIEWS_DIR)/$(1)/$(2)/$(2).spef
	cp $(call views_work,$(1),$(2))/results/$(2).lef $(call views_work,$(1),$(2))/results/$(2)_*.lib $(VIEWS_DIR)/$(1)/$(2)/
	cp $(call views_constraints,$(1))/$(2).func.sdc $(call views_constraints,$(1))/$(2).shift.sdc $(VIEWS_DIR)/$(1)/$(2)/
endef

$(foreach revision,$(VIEWS_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call VIEWS_LEVEL,$(revision),$(level)))))

# The final drop's checks are named with _quota. Make takes the rule with
# the shorter stem, so scan-ptc_bank_quota runs the first of each pair.
scan-%_quota:
	scripts/scan_shift $* --revision quota

scan-%:
	scripts/scan_shift $*

flat-%-shift_quota:
	scripts/flat_timing $* -mode shift -revision quota

flat-%-shift:
	scripts/flat_timing $* -mode shift

flat-%_quota:
	scripts/flat_timing $* -revision quota

flat-%:
	scripts/flat_timing $*

# Earliest arrival at each partition input in flat timing, from the
# partition's register mean; the minimum input delays are derived from it.
budget-%:
	mkdir -p build/budget
	FLAT_ARGS="$* -out build/budget" timeout 1800 sta -threads 2 -no_init -no_splash -exit scripts/port_budget.tcl \
		> build/budget/$*.txt 2>&1
	grep -q "^port budget $*: done" build/budget/$*.txt
	sed -n '/^Smallest/,$$p' build/budget/$*.txt

clean:
	rm -rf build/ci build/flow build/signoff
