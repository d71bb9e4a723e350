# ===========================================================================
# top.mk  Top-level synthesis, layout stages and early sign-off
# ===========================================================================

TOP_DIR   := build/top
TOP_FLOW  := flow/top
TOP_SDC   := constraints/izoard_func.sdc
TOP_SDCS  := constraints/izoard_common.sdc constraints/izoard_func.sdc \
             constraints/izoard_shift.sdc constraints/izoard_capture.sdc
TOP_FILES := rtl/common/izoard_pkg.sv \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)))

# The top runs on three threads beside the partition's runs
TOP_THREADS := 3

# Partition views from the partition's own flow
PARTITION_VIEWS ?= build/partition/views
PARTITION_LEF   ?= $(PARTITION_VIEWS)/izoard_partition.lef
PARTITION_LIB   ?= $(PARTITION_VIEWS)/izoard_partition_ss.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The partition is a cell of its slow view. Before that view exists, its RTL
# declares the ports of a black box (make top-synth TOP_BLACKBOX=1).
ifeq ($(TOP_BLACKBOX),1)
top_synth_files  := $(TOP_FILES) rtl/partition/izoard_partition_pkg.sv rtl/partition/izoard_partition.sv
top_synth_boxes  := izoard_partition
top_synth_macros :=
else
top_synth_files  := $(TOP_FILES)
top_synth_boxes  :=
top_synth_macros := $(PARTITION_LIB)
endif

$(TOP_DIR)/synth.v: tools/synth.tcl $(TOP_SDCS) $(TOP_FILES)
	mkdir -p $(TOP_DIR)
	SYNTH_TOP=izoard \
	SYNTH_FILES="$(top_synth_files)" \
	SYNTH_BLACKBOXES="$(top_synth_boxes)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(top_synth_macros)" \
	SYNTH_SDC=$(TOP_SDC) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	NUM_CORES=$(TOP_THREADS) \
	$(SYNTH) --run-record $(TOP_DIR)/synth_record.json \
	  tools/synth.tcl top $(TOP_DIR) > $(TOP_DIR)/synth.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(TOP_DIR)/synth.log || true

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth.v

# ---------------------------------------------------------------------------
# Layout stages, each saving a database and a DEF
# ---------------------------------------------------------------------------

top_env = \
  TOP_BUILD=$(TOP_DIR) \
  TOP_NETLIST=$(TOP_DIR)/synth.v \
  TOP_SDC=$(TOP_SDC) \
  PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_LIB=$(PARTITION_LIB) \
  THREADS=$(TOP_THREADS)

top_pnr     = $(PNR) -exit -no_splash -no_init -threads $(TOP_THREADS) -log $(2) $(1)
top_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init -threads $(TOP_THREADS) -log $(2) $(1)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/config.tcl \
                            $(TOP_SDCS) $(PARTITION_LEF) $(PARTITION_LIB) flow/scan/swap.tcl
	$(top_env) $(call top_pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/2_power.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW)/power.tcl
	$(top_env) $(call top_pnr,$(TOP_FLOW)/power.tcl,$(TOP_DIR)/2_power.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_power.odb $(TOP_FLOW)/place.tcl flow/scan/stitch.tcl
	$(top_env) $(call top_pnr,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/3_place.log)

$(TOP_DIR)/reports/3_place_timing.rpt: $(TOP_DIR)/3_place.odb $(TOP_FLOW)/timing.tcl
	mkdir -p $(TOP_DIR)/reports
	$(top_env) TIMING_STAGE=3_place $(call top_pnr,$(TOP_FLOW)/timing.tcl,$(TOP_DIR)/3_place_timing.log)

.PHONY: top-floorplan top-power top-place top-timing
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power: $(TOP_DIR)/2_power.odb
top-place: $(TOP_DIR)/3_place.odb
top-timing: $(TOP_DIR)/reports/3_place_timing.rpt

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

$(TOP_DIR)/reports/%.png: $(TOP_DIR)/%.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_DIR)/reports
	rm -f $@
	PARTITION_LEF=$(PARTITION_LEF) PICTURE_DEF=$(TOP_DIR)/$*.def PICTURE_PNG=$@ \
	$(call top_picture,$(TOP_FLOW)/picture.tcl,$(TOP_DIR)/picture_$*.log)
	test -s $@

.PHONY: top-pictures
top-pictures: $(TOP_DIR)/reports/1_floorplan.png $(TOP_DIR)/reports/3_place.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: top-validate top-early
top-validate:
	$(SIGNOFF) validate signoff/izoard.toml

top-early: $(TOP_DIR)/3_place.odb
	$(SIGNOFF) run signoff/izoard.toml --early $(TOP_DIR)/3_place.def --out $(TOP_DIR)/early
