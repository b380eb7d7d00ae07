SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

LEVELS := ptc_bank ptc_miss ptc_top
export SIGNOFF_OUT := build/signoff

.PHONY: ci function early model xcheck signoff signoff-checks views clean

# CI ENTRY
ci: function xcheck check-floorplan early

# FUNCTION CHECKS
function: $(LEVELS:%=function-%)

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/$*/function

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
# Every level is rebuilt to GDS, the top against its partitions' final views.
# Then the command runs whole on each level, the partitions first, and the
# project's own checks follow. Each verdict is kept under build/verdicts, so
# one miss does not hide the rest, and the last step fails unless all passed.
include scripts/targets.mk

SIGNOFF_CHECKS := $(LEVELS:%=signoff-%) $(LEVELS:%=scan-%) $(LEVELS:%=targets-%) flat-slow flat-fast

signoff:
	$(MAKE) BLOCK_VIEW_STAGE=6_final finish-ptc_bank finish-ptc_miss
	$(MAKE) BLOCK_VIEW_STAGE=6_final finish-ptc_top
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
# Each partition's LEF and Liberty (one corner a session) with its GDS, SPEF,
# SDC and netlist, as the top reads them, and the top's own final views.
views:
	$(MAKE) BLOCK_VIEW_STAGE=6_final abstract-ptc_bank abstract-ptc_miss finish-ptc_top

scan-%:
	scripts/scan_shift $*

flat-%:
	scripts/flat_timing $*

clean:
	rm -rf build/ci build/flow build/signoff
