# ===========================================================================
# partition.mk  Partition synthesis, layout stages and early sign-off
# ===========================================================================

PARTITION_DIR   := build/partition
PARTITION_FLOW  := flow/partition
PARTITION_SDC   := constraints/izoard_partition.sdc
PARTITION_FILES := rtl/common/izoard_pkg.sv rtl/partition/izoard_partition_pkg.sv \
                   $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv)))

# Layout scripts read these as the flow's usual variables
partition_env = \
  DESIGN_NAME=izoard_partition \
  RESULTS_DIR=$(PARTITION_DIR) \
  REPORTS_DIR=$(PARTITION_DIR)/reports \
  SDC_FILE=$(PARTITION_SDC) \
  SC_LEF="$(SC_LEF)" \
  ADDITIONAL_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(LIBS_SS)" \
  ADDITIONAL_LIBS="$(MACRO_LIBS)" \
  SIGNOFF_MODE=layout

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(PARTITION_DIR)/synth.v: tools/synth.tcl $(PARTITION_SDC) $(PARTITION_FILES)
	mkdir -p $(PARTITION_DIR)
	SYNTH_TOP=izoard_partition \
	SYNTH_FILES="$(PARTITION_FILES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SDC=$(PARTITION_SDC) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	SIGNOFF_MODE=func \
	$(SYNTH) --run-record $(PARTITION_DIR)/synth_record.json \
	  tools/synth.tcl partition $(PARTITION_DIR) > $(PARTITION_DIR)/synth.log 2>&1 \
	  || { tail -30 $(PARTITION_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(PARTITION_DIR)/synth.log || true

.PHONY: partition-synth
partition-synth: $(PARTITION_DIR)/synth.v

# ---------------------------------------------------------------------------
# Layout stages, each saving a database and a DEF
# ---------------------------------------------------------------------------

PARTITION_STAGES := floorplan place cts route

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/synth.v $(PARTITION_FLOW)/floorplan.tcl \
                                $(wildcard flow/scan/swap.tcl)
$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/floorplan.odb $(PARTITION_FLOW)/place.tcl \
                            $(wildcard flow/scan/stitch.tcl)
$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/place.odb $(PARTITION_FLOW)/cts.tcl
$(PARTITION_DIR)/route.odb: $(PARTITION_DIR)/cts.odb $(PARTITION_FLOW)/route.tcl $(PARTITION_FLOW)/gap_tracks.tcl

$(foreach stage,$(PARTITION_STAGES),$(PARTITION_DIR)/$(stage).odb): $(PARTITION_DIR)/%.odb: \
    $(PARTITION_FLOW)/config.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION_DIR)/reports
	$(partition_env) $(call run_pnr,$(PARTITION_FLOW)/$*.tcl,$(PARTITION_DIR)/$*.log)

.PHONY: partition-floorplan partition-place partition-cts partition-route
partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-place: $(PARTITION_DIR)/place.odb
partition-cts: $(PARTITION_DIR)/cts.odb
partition-route: $(PARTITION_DIR)/route.odb

# ---------------------------------------------------------------------------
# Pictures: each stage's layout, and the global route's congestion
# ---------------------------------------------------------------------------

partition_picture_env = \
  TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(MACRO_LEFS)"

$(PARTITION_DIR)/reports/%.png: $(PARTITION_DIR)/%.odb $(PARTITION_FLOW)/picture.tcl
	rm -f $@
	$(partition_picture_env) PICTURE_DEF=$(PARTITION_DIR)/$*.def PICTURE_OUT=$@ \
	$(call run_picture,$(PARTITION_FLOW)/picture.tcl,$(PARTITION_DIR)/picture_$*.log)
	test -s $@

$(PARTITION_DIR)/reports/congestion.png: $(PARTITION_DIR)/route.odb $(PARTITION_FLOW)/picture.tcl
	rm -f $@
	$(partition_picture_env) PICTURE_DEF=$(PARTITION_DIR)/route.def PICTURE_OUT=$@ \
	PICTURE_MARKERS=$(PARTITION_DIR)/reports/congestion.rpt \
	$(call run_picture,$(PARTITION_FLOW)/picture.tcl,$(PARTITION_DIR)/picture_congestion.log)
	test -s $@

.PHONY: partition-pictures partition-congestion
partition-pictures: $(foreach stage,floorplan place,$(PARTITION_DIR)/reports/$(stage).png)
partition-congestion: $(PARTITION_DIR)/reports/congestion.png

# ---------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ---------------------------------------------------------------------------

.PHONY: partition-early
partition-early: $(PARTITION_DIR)/place.odb
	$(SIGNOFF) run signoff/izoard_partition.toml --early $(PARTITION_DIR)/place.def
