# ===========================================================================
# handoff.mk  Hand-off views of both revisions at both levels
# ===========================================================================

HANDOFF_DIR := build/handoff
MODES       := func shift capture

# Per-mode constraints, resolved by the timer on the routed database
# $(call handoff_sdc,DB,SPEF,LIBS,SDC,MODE,OUT)
handoff_sdc = mkdir -p $(dir $(6)) $(HANDOFF_DIR)/logs && \
  HANDOFF_DB=$(1) HANDOFF_SPEF=$(2) HANDOFF_LIBS="$(3)" HANDOFF_SDC=$(4) HANDOFF_MODE=$(5) HANDOFF_OUT=$(6) \
  $(PNR) -exit -no_splash -no_init -threads 1 -log $(HANDOFF_DIR)/logs/$(notdir $(6)).log flow/handoff/mode_sdc.tcl > /dev/null

top_handoff_libs = $(call cell_libs,SS,LVT)

# Sources of each level: database, GDS, views, netlist and sign-off folder
# $(1) revision, $(2) level name
handoff_partition_base_dir := build/partition
handoff_partition_stepping_b_dir    := build/eco-b/partition
handoff_top_base_gds       := build/top/final.gds
handoff_top_stepping_b_gds          := build/eco-b/top/final.gds
handoff_top_base_views     := build/top/views
handoff_top_stepping_b_views        := build/eco-b/top/views
handoff_top_base_signoff   := build/top/signoff
handoff_top_stepping_b_signoff      := build/eco-b/top/signoff

# $(call handoff_partition,REVISION)
define handoff_partition
	flow/handoff/collect.sh $(HANDOFF_DIR)/$(1)/izoard_partition \
	  izoard_partition.odb=$(handoff_partition_$(1)_dir)/final.odb \
	  izoard_partition.gds=$(handoff_partition_$(1)_dir)/final.gds \
	  izoard_partition.lef=$(handoff_partition_$(1)_dir)/views/izoard_partition.lef \
	  $(foreach corner,ss tt ff,izoard_partition_$(corner).lib=$(handoff_partition_$(1)_dir)/views/izoard_partition_$(corner).lib) \
	  izoard_partition.v=$(handoff_partition_$(1)_dir)/final.v \
	  $(foreach corner,SS TT FF,izoard_partition_$(corner).spef=$(handoff_partition_$(1)_dir)/signoff/parasitics/$(corner).spef) \
	  reports/timing=$(handoff_partition_$(1)_dir)/signoff/timing \
	  reports/ir=$(handoff_partition_$(1)_dir)/signoff/ir \
	  reports/signoff.json=$(handoff_partition_$(1)_dir)/signoff/report.json
	$(foreach mode,$(MODES),$(call handoff_sdc,$(handoff_partition_$(1)_dir)/final.odb,$(handoff_partition_$(1)_dir)/signoff/parasitics/SS.spef,$(LIBS_SS) $(MACRO_LIBS),$(PARTITION_SDC),$(mode),$(HANDOFF_DIR)/$(1)/izoard_partition/izoard_partition_$(mode).sdc) &&) true
endef

# $(call handoff_top,REVISION,PARTITION_SS_LIB)
define handoff_top
	flow/handoff/collect.sh $(HANDOFF_DIR)/$(1)/izoard \
	  izoard.odb=build/top/7_eco.odb \
	  izoard.gds=$(handoff_top_$(1)_gds) \
	  izoard.lef=$(handoff_top_$(1)_views)/izoard.lef \
	  $(foreach corner,ss tt ff,izoard_$(corner).lib=$(handoff_top_$(1)_views)/izoard_$(corner).lib) \
	  izoard.v=build/top/final.v \
	  $(foreach corner,SS TT FF,izoard_$(corner).spef=$(handoff_top_$(1)_signoff)/parasitics/$(corner).spef) \
	  reports/timing=$(handoff_top_$(1)_signoff)/timing \
	  reports/ir=$(handoff_top_$(1)_signoff)/ir \
	  reports/signoff.json=$(handoff_top_$(1)_signoff)/report.json
	$(foreach mode,$(MODES),$(call handoff_sdc,build/top/7_eco.odb,$(handoff_top_$(1)_signoff)/parasitics/SS.spef,$(top_handoff_libs) $(2),constraints/izoard_$(mode).sdc,$(mode),$(HANDOFF_DIR)/$(1)/izoard/izoard_$(mode).sdc) &&) true
endef

.PHONY: handoff handoff-base handoff-stepping-b
handoff: handoff-base handoff-stepping-b

handoff-base: partition-views top-gds top-views
	$(call handoff_partition,base)
	$(call handoff_top,base,build/partition/views/izoard_partition_ss.lib)

handoff-stepping-b: top-b-gds top-b-views
	$(call handoff_partition,stepping_b)
	$(call handoff_top,stepping_b,build/eco-b/partition/views/izoard_partition_ss.lib)
