# ===========================================================================
# partition.mk  Partition synthesis, layout, hand-off views and sign-off
# ===========================================================================

PARTITION_DIR   := build/partition
PARTITION_STAMP := $(PARTITION_DIR)/stamps
PARTITION_VIEWS := $(PARTITION_DIR)/views
PARTITION_FLOW  := flow/partition
PARTITION_SDC   := constraints/izoard_partition.sdc
PARTITION_FILES := rtl/common/izoard_pkg.sv rtl/partition/izoard_partition_pkg.sv \
                   $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv)))

# Layout scripts read these as the flow's usual variables. Up to placement
# the slow corner alone is loaded, from the clock tree on both CORNERS.
partition_env = \
  DESIGN_NAME=izoard_partition \
  RESULTS_DIR=$(PARTITION_DIR) \
  REPORTS_DIR=$(PARTITION_DIR)/reports \
  SDC_FILE=$(PARTITION_SDC) \
  SC_LEF="$(SC_LEF)" \
  ADDITIONAL_LEFS="$(MACRO_LEFS)" \
  CORNERS="slow fast" \
  SLOW_LIB_FILES="$(LIBS_SS)" \
  FAST_LIB_FILES="$(LIBS_FF)" \
  ADDITIONAL_LIBS="$(MACRO_LIBS)" \
  FILL_CELLS="$(FILL_CELLS)" \
  SIGNOFF_MODE=layout

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# Inputs of each stage: the product of the stage before, its scripts and
# the constraints. The stamp also hashes the settings that the stage reads.
partition_inputs_synth     := tools/synth.tcl $(PARTITION_SDC) $(PARTITION_FILES)
partition_inputs_floorplan := $(PARTITION_DIR)/synth.v $(PARTITION_FLOW)/floorplan.tcl flow/scan/swap.tcl
partition_inputs_place     := $(PARTITION_DIR)/floorplan.odb $(PARTITION_FLOW)/place.tcl flow/scan/stitch.tcl
partition_inputs_cts       := $(PARTITION_DIR)/place.odb $(PARTITION_FLOW)/cts.tcl
partition_inputs_route     := $(PARTITION_DIR)/cts.odb $(PARTITION_FLOW)/route.tcl $(PARTITION_FLOW)/gap_tracks.tcl
partition_inputs_detail    := $(PARTITION_DIR)/route.odb $(PARTITION_FLOW)/detail.tcl
partition_inputs_eco       := $(PARTITION_DIR)/detail.odb $(PARTITION_FLOW)/eco.tcl
partition_inputs_gds       := $(PARTITION_DIR)/final.odb $(PARTITION_FLOW)/gds.py flow/reports/gds_vias.py $(KLAYOUT_TECH) $(CELL_GDS)
partition_inputs_abstract  := $(PARTITION_DIR)/final.odb $(PARTITION_FLOW)/abstract.tcl
partition_inputs_view      := $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.spef $(PARTITION_FLOW)/timing_view.tcl $(PARTITION_SDC)
partition_inputs_picture   := $(PARTITION_DIR)/final.odb $(PARTITION_FLOW)/picture.tcl
partition_inputs_units_png := $(PARTITION_DIR)/final.odb $(PARTITION_FLOW)/picture_units.tcl $(PARTITION_FLOW)/picture_legend.tcl
partition_inputs_clock_png := $(PARTITION_DIR)/final.odb $(PARTITION_FLOW)/picture_clock.tcl $(PARTITION_FLOW)/picture_legend.tcl

PARTITION_LAYOUT_STAGES := floorplan place cts route detail eco

$(PARTITION_STAMP)/synth.hash: $(partition_inputs_synth) FORCE
	@$(call content_stamp,$@,$(partition_inputs_synth),\
	  "$(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)")

$(foreach stage,$(PARTITION_LAYOUT_STAGES),$(PARTITION_STAMP)/$(stage).hash): \
$(PARTITION_STAMP)/%.hash: $(PARTITION_FLOW)/config.tcl $(PARTITION_SDC) FORCE
	@$(call content_stamp,$@,$(partition_inputs_$*) $(PARTITION_FLOW)/config.tcl $(PARTITION_SDC),\
	  $(partition_env) $(DONT_USE_CELLS) $(TAP_CELL_NAME) $(TECH_LEF) $(SET_RC_TCL))

$(PARTITION_STAMP)/gds.hash: $(partition_inputs_gds) FORCE
	@$(call content_stamp,$@,$(partition_inputs_gds) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),)

$(PARTITION_STAMP)/abstract.hash: $(PARTITION_FLOW)/config.tcl FORCE
	@$(call content_stamp,$@,$(partition_inputs_abstract) $(PARTITION_FLOW)/config.tcl,$(partition_env))

$(PARTITION_STAMP)/picture.hash: FORCE
	@$(call content_stamp,$@,$(partition_inputs_picture),$(partition_picture_env) $(partition_final_picture))

$(PARTITION_STAMP)/units_png.hash $(PARTITION_STAMP)/clock_png.hash: \
$(PARTITION_STAMP)/%.hash: FORCE
	@$(call content_stamp,$@,$(partition_inputs_$*),$(partition_picture_env) $(partition_layout_picture))

$(PARTITION_STAMP)/view_%.hash: $(partition_inputs_view) $(PARTITION_FLOW)/config.tcl FORCE
	@$(call content_stamp,$@,$(partition_inputs_view) $(PARTITION_FLOW)/config.tcl,\
	  $(partition_env) $(LIBS_$(call upper,$*)))

# Each stamp waits for the products that it hashes
$(foreach stage,$(PARTITION_LAYOUT_STAGES) abstract picture units_png clock_png,\
  $(eval $(PARTITION_STAMP)/$(stage).hash: $(partition_inputs_$(stage))))

upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Stamps made by pattern rules are kept, or the next call would redo them
.SECONDARY: $(foreach corner,ss tt ff,$(PARTITION_STAMP)/view_$(corner).hash)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(PARTITION_DIR)/synth.v: $(PARTITION_STAMP)/synth.hash
	mkdir -p $(PARTITION_DIR)
	SYNTH_TOP=izoard_partition \
	SYNTH_FILES="$(PARTITION_FILES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SDC=$(PARTITION_SDC) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	SIGNOFF_MODE=func \
	$(SYNTH) --run-record $(PARTITION_DIR)/synth_record.json \
	  tools/synth.tcl partition $(PARTITION_DIR) > $(PARTITION_DIR)/synth.log 2>&1 \
	  || { tail -30 $(PARTITION_DIR)/synth.log; exit 1; }
	grep -E 'SEQ-011|FLOW-04[012]' $(PARTITION_DIR)/synth.log || true

.PHONY: partition-synth
partition-synth: $(PARTITION_DIR)/synth.v

# ---------------------------------------------------------------------------
# Layout stages, each saving a database and a DEF
# ---------------------------------------------------------------------------

$(foreach stage,$(filter-out eco,$(PARTITION_LAYOUT_STAGES)),$(PARTITION_DIR)/$(stage).odb): \
$(PARTITION_DIR)/%.odb: $(PARTITION_STAMP)/%.hash
	mkdir -p $(PARTITION_DIR)/reports
	$(partition_env) $(call run_pnr,$(PARTITION_FLOW)/$*.tcl,$(PARTITION_DIR)/$*.log)

# The last stage, eco, writes the final database, DEF, netlist and SDC
$(PARTITION_DIR)/final.odb: $(PARTITION_STAMP)/eco.hash
	mkdir -p $(PARTITION_DIR)/reports
	$(partition_env) $(call run_pnr,$(PARTITION_FLOW)/eco.tcl,$(PARTITION_DIR)/eco.log)

# Files that a stage writes beside its database
$(PARTITION_DIR)/floorplan.def: $(PARTITION_DIR)/floorplan.odb ;
$(PARTITION_DIR)/place.def $(PARTITION_DIR)/scan_chains.txt: $(PARTITION_DIR)/place.odb ;
$(addprefix $(PARTITION_DIR)/final,.def .v .sdc .spef): $(PARTITION_DIR)/final.odb ;

.PHONY: partition-floorplan partition-place partition-cts partition-route partition-detail partition-final
partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-place: $(PARTITION_DIR)/place.odb
partition-cts: $(PARTITION_DIR)/cts.odb
partition-route: $(PARTITION_DIR)/route.odb
partition-detail: $(PARTITION_DIR)/detail.odb
partition-final: $(PARTITION_DIR)/final.odb

# ---------------------------------------------------------------------------
# GDS: the final DEF merged with the cells' layouts
# ---------------------------------------------------------------------------

# The fakeram macros have no layout in the kit and stay empty cells
$(PARTITION_DIR)/final.gds: $(PARTITION_STAMP)/gds.hash
	rm -f $@
	klayout -b -zz -r $(PARTITION_FLOW)/gds.py \
	  -rd design=izoard_partition \
	  -rd def=$(PARTITION_DIR)/final.def \
	  -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS)" \
	  -rd empty="$(MACRO_NAMES)" \
	  -rd out=$@ > $(PARTITION_DIR)/gds.log 2>&1 || { tail -20 $(PARTITION_DIR)/gds.log; exit 1; }
	test -s $@
	klayout -b -r flow/reports/gds_vias.py -rd design=izoard_partition -rd def=$(PARTITION_DIR)/final.def -rd gds=$@ \
	  > $(PARTITION_DIR)/gds_vias.log 2>&1 || { cat $(PARTITION_DIR)/gds_vias.log; rm -f $@; exit 1; }

.PHONY: partition-gds
partition-gds: $(PARTITION_DIR)/final.gds

# ---------------------------------------------------------------------------
# Hand-off views for the top
# ---------------------------------------------------------------------------

# Each timing view is written in a session of its own with one corner
# loaded, so that the fast view keeps its own clock-to-output
$(PARTITION_VIEWS)/izoard_partition.lef: $(PARTITION_STAMP)/abstract.hash
	mkdir -p $(PARTITION_VIEWS)
	$(partition_env) VIEW_DIR=$(PARTITION_VIEWS) \
	$(call run_pnr,$(PARTITION_FLOW)/abstract.tcl,$(PARTITION_VIEWS)/abstract.log)

$(PARTITION_VIEWS)/izoard_partition_%.lib: $(PARTITION_STAMP)/view_%.hash
	mkdir -p $(PARTITION_VIEWS)
	$(partition_env) VIEW_DIR=$(PARTITION_VIEWS) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIBS_$(call upper,$*))" \
	$(call run_pnr,$(PARTITION_FLOW)/timing_view.tcl,$(PARTITION_VIEWS)/timing_view_$*.log)

$(PARTITION_VIEWS)/izoard_partition.gds: $(PARTITION_DIR)/final.gds
	mkdir -p $(PARTITION_VIEWS)
	cp $< $@

PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/izoard_partition,.lef .gds _ss.lib _tt.lib _ff.lib)

.PHONY: partition-views
partition-views: $(PARTITION_VIEW_FILES)

# ---------------------------------------------------------------------------
# Pictures: each stage's layout, the global route's congestion and the
# final layout, whose picture is small enough to keep in the repository
# ---------------------------------------------------------------------------

partition_picture_env = \
  TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(MACRO_LEFS)"

# Microns per pixel, and wires drawn, for a picture of about 150 kB
partition_final_picture := PICTURE_RESOLUTION=0.45 PICTURE_ROUTING=1

$(PARTITION_DIR)/reports/final.png: $(PARTITION_STAMP)/picture.hash
	rm -f $@
	$(partition_picture_env) PICTURE_DEF=$(PARTITION_DIR)/final.def PICTURE_OUT=$@ $(partition_final_picture) \
	$(call run_picture,$(PARTITION_FLOW)/picture.tcl,$(PARTITION_DIR)/picture_final.log)
	test -s $@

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

# The routed layout's cells coloured by RTL unit, and its clock nets by
# level of the tree, each with a legend east of the die
partition_layout_picture := PICTURE_RESOLUTION=0.25

$(PARTITION_DIR)/reports/final_units.png: $(PARTITION_STAMP)/units_png.hash
	mkdir -p $(PARTITION_DIR)/reports
	rm -f $@
	$(partition_picture_env) PICTURE_DEF=$(PARTITION_DIR)/final.def PICTURE_OUT=$@ $(partition_layout_picture) \
	$(call run_picture,$(PARTITION_FLOW)/picture_units.tcl,$(PARTITION_DIR)/picture_units.log)
	convert $@ -strip +dither -colors 256 PNG8:$@
	test -s $@

$(PARTITION_DIR)/reports/final_clock.png: $(PARTITION_STAMP)/clock_png.hash
	mkdir -p $(PARTITION_DIR)/reports
	rm -f $@
	$(partition_picture_env) PICTURE_DEF=$(PARTITION_DIR)/final.def PICTURE_OUT=$@ $(partition_layout_picture) \
	$(call run_picture,$(PARTITION_FLOW)/picture_clock.tcl,$(PARTITION_DIR)/picture_clock.log)
	convert $@ -strip +dither -colors 256 PNG8:$@
	test -s $@

.PHONY: partition-pictures partition-congestion partition-picture partition-placement-picture partition-clock-picture
partition-pictures: $(foreach stage,floorplan place,$(PARTITION_DIR)/reports/$(stage).png)
partition-congestion: $(PARTITION_DIR)/reports/congestion.png
partition-picture: $(PARTITION_DIR)/reports/final.png
partition-placement-picture: $(PARTITION_DIR)/reports/final_units.png
partition-clock-picture: $(PARTITION_DIR)/reports/final_clock.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: partition-early partition-signoff
partition-early: $(PARTITION_DIR)/place.odb
	$(SIGNOFF) run signoff/izoard_partition.toml --early $(PARTITION_DIR)/place.def

partition-signoff: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.gds
	$(SIGNOFF) run signoff/izoard_partition.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(PARTITION_DIR)/$(SIGNOFF_FOLDER)
