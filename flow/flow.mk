FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_PARTITIONS := ptc_bank ptc_miss

# Runs repeat exactly only at a fixed thread count, so each level has its own,
# and so does each ECO stage. The count reaches ORFS as NUM_CORES, which the
# stage stamps hash, so changing it rebuilds the level.
FLOW_THREADS_ptc_bank := 4
FLOW_THREADS_ptc_miss := 8
FLOW_THREADS_ptc_top := 8
ECO_THREADS_ptc_bank := 8
ECO_THREADS_ptc_top := 8

# The platform resets DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin and must never be mapped.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS is not safe under a parallel make, so each level's stages run in one job.
flow_orfs_arguments = -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK))/$(1) \
	NUM_CORES=$(or $(2),$(FLOW_THREADS_$(1))) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# $(1) level, $(2) thread count if not the level's own
flow_orfs = $(MAKE) $(call flow_orfs_arguments,$(1),$(2))

flow_variant = $(or $(FLOW_VARIANT),base)

flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(flow_variant)

flow_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# STAGE STAMPS
# Variables read only by this makefile stay out of the stamps. Their effect
# reaches ORFS as NUM_CORES and as the partitions' views, which are hashed.
FLOW_LOCAL_VARIABLES := FLOW_WORK FLOW_THREADS_% ECO_THREADS_% BLOCK_VIEW_STAGE VIEW_STAGE_%

flow_command_line = $(filter-out $(FLOW_LOCAL_VARIABLES),$(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name))))

# The helper calls ORFS through MAKE_COMMAND, so that make -n leaves the
# stamps and dates alone.
flow_stamp = $(or $(PYTHON_EXE),python3) flow/common/stage_stamp.py $(3) \
	--level $(1) --stage $(2) \
	--root $(CURDIR) --work $(abspath $(FLOW_WORK)) --flow-home $(FLOW_HOME) \
	--results $(call flow_results,$(1)) \
	--logs $(FLOW_WORK)/$(1)/logs/asap7/$(1)/$(flow_variant) \
	--stamps $(FLOW_WORK)/$(1)/stamps/$(flow_variant) \
	--config flow/common/common.mk --config flow/$(1)/config.mk \
	$(foreach name,$(flow_command_line),--command '$(name)=$(subst ','\'',$($(name)))') \
	$(FLOW_STAMP_OPTIONS_$(1)) \
	-- $(MAKE_COMMAND) $(call flow_orfs_arguments,$(1))

# $(1) level, $(2) stage, $(3) prerequisites
define FLOW_STAGE
.PHONY: $(2)-$(1)
$(2)-$(1): $(3)
	@$$(call flow_stamp,$(1),$(2),check)
	$$(call flow_orfs,$(1)) $(2)
	@$$(call flow_stamp,$(1),$(2),write)
endef

.PHONY: ci-flow check-floorplan

# STAGES
define FLOW_STAGES
$(call FLOW_STAGE,$(1),synth,)
$(call FLOW_STAGE,$(1),floorplan,synth-$(1))
$(call FLOW_STAGE,$(1),place,floorplan-$(1))
$(call FLOW_STAGE,$(1),cts,place-$(1))
$(call FLOW_STAGE,$(1),grt,cts-$(1))
$(call FLOW_STAGE,$(1),route,grt-$(1))
$(call FLOW_STAGE,$(1),finish,route-$(1))

.PHONY: checks-$(1) timing-$(1) picture-$(1) check-floorplan-$(1) clean-flow-$(1)

checks-$(1): place-$(1)
	$$(call flow_run,$(1),flow/common/flow_checks.tcl,flow_checks)

timing-$(1): place-$(1)
	$$(call flow_run,$(1),flow/common/placed_report.tcl,placed_report)

picture-$(1): finish-$(1)
	$$(call flow_run,$(1),flow/common/final_picture.tcl,final_picture)

check-floorplan-$(1): place-$(1)
	$$(call flow_run,$(1),scripts/check_floorplan.tcl,check_floorplan)

clean-flow-$(1):
	rm -rf $(addprefix $(FLOW_WORK)/$(1)/,results logs reports objects stamps)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call FLOW_STAGES,$(level))))

# ECO STAGE
# The last violations of a routed level are mended on its final database by
# flow/common/eco.tcl, which writes a global-route database of its own into
# the variant <variant>_eco. The flow's own detailed route and finishing steps
# then run there. A stamp of the final database, the script and the settings
# skips the stage when none has changed.
#
# A net that the ECO edits is timed without its wires until it is routed
# again. In the bank a leaf copy on the register tree's trunk net moved the
# macro clocks 20 ps later once routed, and hold at the macros' write data
# fell from +9.4 to -7.4 ps at FF (r12). So the bank's stage runs twice: the
# first pass routes into <variant>_eco1, and the second repairs that routed
# and extracted database into <variant>_eco.
ECO_PASSES_ptc_bank := 2
# Each pass routes every net again, and the second pass's 79 hold buffers
# at the macros' write data came back from that route up to 8 ps short of
# the 3 ps they were repaired to (r12), so the bank repairs hold to 10 ps.
ECO_SETTINGS_ptc_bank := ECO_CLOCK_REACH=40 ECO_SLEW_SPLIT=272 ECO_SLEW_SHARE=224 \
	ECO_SPLIT_CELL=BUFx12f_ASAP7_75t_SL ECO_HOLD_MARGIN=10 \
	ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_SETUP_ROOM=25 ECO_HOLD_ROUNDS=3
# The miss partition's hold misses stand at TT as well as at FF, a few ps
# worse there (r8), and the ECO repairs at the flow's slow and fast corners
# only, so its hold margin is wider than the top's. Its r9 trial was
# stopped in detailed route, so the partition hands off its own database.
ECO_SETTINGS_ptc_miss := ECO_CLOCK_REACH=40 ECO_SLEW_SPLIT=272 ECO_SLEW_SHARE=224 \
	ECO_SPLIT_CELL=BUFx12f_ASAP7_75t_SL ECO_HOLD_MARGIN=8 \
	ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_SETUP_ROOM=25 ECO_HOLD_ROUNDS=3

eco_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(flow_variant)_eco

# Levels whose final database is the ECO stage's, by revision. The final
# drop's bank ECO (r9) closed hold but lost 13 ps of setup and broke slew
# on a rerouted net, and in r16 its first pass took setup from -32.7 to
# -53.6 ps and its second crashed in repair_timing, so the drop's bank
# hands off its own final database. The drop's top runs the stage as the
# base's does, in two passes (its one-pass ECO of r10 left 11 scan hops
# short of hold).
ECO_LEVELS_base := ptc_bank ptc_top
ECO_LEVELS_quota := ptc_top
eco_suffix = $(if $(filter $(2),$(ECO_LEVELS_$(1))),_eco)

# $(1) level, $(2) variant read, $(3) variant written
eco_pass = rm -rf $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(3) $(FLOW_WORK)/$(1)/logs/asap7/$(1)/$(3) && \
	$(call flow_orfs,$(1),$(ECO_THREADS_$(1))) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
		$(ECO_SETTINGS_$(1)) ECO_RESULTS=$(abspath $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(3)) && \
	$(call flow_orfs,$(1),$(ECO_THREADS_$(1))) FLOW_VARIANT=$(3) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

define FLOW_ECO
.PHONY: eco-$(1)

eco-$(1): finish-$(1)
	stamp=$$$$(cat $(call flow_results,$(1))/6_final.odb flow/common/eco.tcl <(echo '$(ECO_SETTINGS_$(1))$(if $(ECO_PASSES_$(1)), passes $(ECO_PASSES_$(1)))') | sha256sum | cut -d' ' -f1); \
	if [ -f $(call eco_results,$(1))/6_final.odb ] && [ "$$$$(cat $(call eco_results,$(1))/eco.stamp 2>/dev/null)" = "$$$$stamp" ]; then \
		echo "eco-$(1): unchanged"; \
	else \
		$(if $(filter 2,$(ECO_PASSES_$(1))), \
			$(call eco_pass,$(1),$(flow_variant),$(flow_variant)_eco1) && \
			$(call eco_pass,$(1),$(flow_variant)_eco1,$(flow_variant)_eco), \
			$(call eco_pass,$(1),$(flow_variant),$(flow_variant)_eco)) && \
		echo "$$$$stamp" > $(call eco_results,$(1))/eco.stamp; \
	fi
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call FLOW_ECO,$(level))))

# CI
ci-flow: checks-ptc_bank timing-ptc_bank

check-floorplan: ci-flow check-floorplan-ptc_bank

include flow/ptc_top/flow.mk
