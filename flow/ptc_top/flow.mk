TOP_BLOCKS := ptc_bank ptc_miss

top_block_views = $(FLOW_WORK)/ptc_top/results/asap7/ptc_top_$(1)/$(flow_variant)

# The views come from the partitions' placed databases in CI and from their
# final databases for sign-off (make BLOCK_VIEW_STAGE=6_final). Global-route
# views (5_1_grt) let the top be routed while a partition is still in detailed
# route; its GDS merge then needs the final views (make top-final-views).
BLOCK_VIEW_STAGE ?= 3_place
view_stage = $(or $(VIEW_STAGE_$(1)),$(BLOCK_VIEW_STAGE))
# A final view of a level with an ECO stage is written after that stage.
eco_view = $(and $(filter 6_final,$(call view_stage,$(1))),$(call eco_suffix,$(flow_variant),$(1)))
view_results = $(if $(call eco_view,$(1)),$(call eco_results,$(1)),$(call flow_results,$(1)))
block_view_prerequisite = $(if $(call eco_view,$(1)),eco-$(1),$(if $(filter 6_final,$(call view_stage,$(1))),finish-$(1),$(if $(filter 5_1_grt,$(call view_stage,$(1))),grt-$(1),place-$(1))))

# One session per corner: with several corners loaded, write_timing_model gives
# the fast view the slow clock-to-output and hides hold misses at the top.
top_abstract = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK))/ptc_top \
	DESIGN_NICKNAME=ptc_top_$(1) \
	NUM_CORES=$(FLOW_THREADS_$(1)) \
	ABSTRACT_SOURCE=$(call view_stage,$(1)) \
	CORNERS=$(2) \
	TYP_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	do-generate_abstract

.PHONY: top-final-views picture-ptc_top timing-ptc_top

# PARTITION VIEWS
# write_timing_model would count the clock ports' driving cell into every arc,
# so the copied SDC leaves it out. The final views carry the partition's GDS
# for the top's merge, with its via cells renamed after the partition so that
# the merge cannot join two levels' vias of one name, and its extracted
# parasitics for the timing model.
define TOP_BLOCK_VIEWS
.PHONY: abstract-$(1)

abstract-$(1): $(call block_view_prerequisite,$(1))
	rm -rf $(call top_block_views,$(1))
	mkdir -p $(call top_block_views,$(1))
	cp -p $(call view_results,$(1))/$(call view_stage,$(1)).odb $(call top_block_views,$(1))/
	grep -v -E '^set_driving_cell .*\[get_ports \{a?clk\}\]$$$$' $(call view_results,$(1))/$(call view_stage,$(1)).sdc \
		> $(call top_block_views,$(1))/$(call view_stage,$(1)).sdc
	$(if $(filter 6_final,$(call view_stage,$(1))),cp -p $(call view_results,$(1))/6_final.gds $(call view_results,$(1))/6_final.spef $(call top_block_views,$(1))/)
	$(if $(filter 6_final,$(call view_stage,$(1))),$(or $(PYTHON_EXE),python3) flow/common/unique_gds_cells.py $(call top_block_views,$(1))/6_final.gds $(1))
	$(call top_abstract,$(1),slow)
	$(call top_abstract,$(1),fast)
	$(call top_abstract,$(1),typ)
endef

$(foreach block,$(TOP_BLOCKS),$(eval $(call TOP_BLOCK_VIEWS,$(block))))

# STAGES
# The top's stamps take in the partitions' views and the stage each view was
# written from.
FLOW_STAMP_OPTIONS_ptc_top = $(foreach block,$(TOP_BLOCKS),--views $(call top_block_views,$(block)) --value view_stage_$(block)=$(call view_stage,$(block)))

$(eval $(call FLOW_STAGE,ptc_top,synth,$(TOP_BLOCKS:%=abstract-%)))
$(eval $(call FLOW_STAGE,ptc_top,floorplan,synth-ptc_top))
$(eval $(call FLOW_STAGE,ptc_top,place,floorplan-ptc_top))
$(eval $(call FLOW_STAGE,ptc_top,cts,place-ptc_top))
$(eval $(call FLOW_STAGE,ptc_top,grt,cts-ptc_top))
$(eval $(call FLOW_STAGE,ptc_top,route,grt-ptc_top))
$(eval $(call FLOW_STAGE,ptc_top,finish,route-ptc_top))

# ECO STAGE
# The earliest top registers stood 116 ps before the banks' latest in flat
# timing (r9), against 100 ps. Clock cells of core_clk that drive registers
# clocked before 452 ps at SS get a delay buffer where the paths of every
# register below them keep 40 ps of setup and 5 ps of hold. The far return
# registers hang on their clock gates, so the gates are delayed as well.
# The final drop's banks clock their latest registers at 568.9 ps at SS
# (flat timing of the r17 top before this stage), 47 ps after the base's
# latest, so the drop's floor is higher.
ECO_CLOCK_FLOOR_base := 452
ECO_CLOCK_FLOOR_quota := 470
ECO_SETTINGS_ptc_top = ECO_CLOCK_REACH=40 ECO_SLEW_SPLIT=272 ECO_SLEW_SHARE=224 \
	ECO_SPLIT_CELL=BUFx12f_ASAP7_75t_SL ECO_HOLD_MARGIN=5 \
	ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_SETUP_ROOM=25 ECO_HOLD_ROUNDS=3 \
	ECO_CLOCK_NAME=core_clk ECO_CLOCK_FLOOR=$(ECO_CLOCK_FLOOR_$(flow_variant)) ECO_CLOCK_SETUP_ROOM=40 \
	ECO_CLOCK_HOLD_ROOM=5 ECO_SLEW_MARGIN=0 ECO_CLOCK_DELAY_CELL=BUFx4_ASAP7_75t_L

# As in the bank, hold repaired to the margin in the ECO session came back
# short once routed: 23 scan hops into the completion buffer's staging at
# -3.6 ps at FF after one pass (r13), so the top's stage runs twice too.
ECO_PASSES_ptc_top := 2

$(eval $(call FLOW_ECO,ptc_top))

# The ECO's own variants read the same partition views.
.PHONY: eco-views-ptc_top
eco-ptc_top: eco-views-ptc_top
eco-views-ptc_top: finish-ptc_top
	$(foreach block,$(TOP_BLOCKS),$(foreach suffix,_eco1 _eco,ln -sfn $(flow_variant) $(FLOW_WORK)/ptc_top/results/asap7/ptc_top_$(block)/$(flow_variant)$(suffix);))

picture-ptc_top: finish-ptc_top
	$(call flow_run,ptc_top,flow/common/final_picture.tcl,final_picture)

timing-ptc_top: place-ptc_top
	$(call flow_run,ptc_top,flow/common/placed_report.tcl,placed_report)

# FINAL VIEWS AFTER AN EARLY ROUTE
# The views are written again from the final partitions, and the top's own
# finishing steps run without their prerequisites, which would redo synthesis
# for the new views.
top-final-views:
	$(MAKE) BLOCK_VIEW_STAGE=6_final VIEW_STAGE_ptc_bank= VIEW_STAGE_ptc_miss= $(TOP_BLOCKS:%=abstract-%)
	$(call flow_orfs,ptc_top) do-finish do-gds
