# ===========================================================================
# top.mk  Top-level synthesis, layout stages, GDS and sign-off
# ===========================================================================

TOP_DIR     := build/top
TOP_STAMP   := $(TOP_DIR)/stamps
TOP_FLOW    := flow/top
TOP_SDC     := constraints/izoard_func.sdc
TOP_SDCS    := constraints/izoard_common.sdc constraints/izoard_func.sdc \
               constraints/izoard_shift.sdc constraints/izoard_capture.sdc
TOP_RTL_DIR ?= rtl/top
TOP_FILES   := rtl/common/izoard_pkg.sv \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv) $(wildcard $(TOP_RTL_DIR)/*.sv)))

# Up to four threads, pinned, beside the partition's runs
TOP_THREADS := 4
TOP_CPUS    ?= 0-3

# Partition views from the partition's own flow
PARTITION_VIEWS    ?= build/partition/views
PARTITION_LEF      ?= $(PARTITION_VIEWS)/izoard_partition.lef
PARTITION_LIB      ?= $(PARTITION_VIEWS)/izoard_partition_ss.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/izoard_partition_ff.lib
PARTITION_GDS      ?= $(PARTITION_VIEWS)/izoard_partition.gds

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# Each stage is redone when the content of its inputs or settings changes.
# The stamps follow the partition's, from tools/common.mk.
top_env = \
  TOP_BUILD=$(TOP_DIR) \
  TOP_NETLIST=$(TOP_DIR)/synth.v \
  TOP_SDC=$(TOP_SDC) \
  PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_LIB=$(PARTITION_LIB) \
  PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
  THREADS=$(TOP_THREADS) \
  NET_LAYER_HOOKS=tools/hooks/net_layers.tcl

top_inputs_synth     := tools/synth.tcl $(TOP_SDCS) $(TOP_FILES)
top_inputs_floorplan := $(TOP_DIR)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/cones.tcl flow/scan/swap.tcl
top_inputs_power     := $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW)/power.tcl
top_inputs_place     := $(TOP_DIR)/2_power.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/columns.tcl $(TOP_FLOW)/cones.tcl flow/scan/stitch.tcl
top_inputs_cts       := $(TOP_DIR)/3_place.odb $(TOP_FLOW)/cts.tcl
top_inputs_route     := $(TOP_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl
top_inputs_final     := $(TOP_DIR)/5_route.odb $(TOP_FLOW)/final.tcl
top_inputs_eco       := $(TOP_DIR)/6_final.odb $(TOP_FLOW)/eco.tcl tools/hooks/repair_effort.tcl
top_inputs_fix       := $(TOP_DIR)/7_1_repair.odb $(TOP_DIR)/repair/final.spef $(TOP_FLOW)/fix.tcl \
                        $(TOP_FLOW)/eco_route.tcl tools/hooks/repair_effort.tcl
top_inputs_margin    := $(TOP_DIR)/7_2_fix.odb $(TOP_DIR)/fix/final.spef $(TOP_FLOW)/margin.tcl $(TOP_FLOW)/eco_route.tcl
top_inputs_enable    := $(TOP_DIR)/7_3_margin.odb $(TOP_FLOW)/enable.tcl $(TOP_FLOW)/eco_route.tcl
top_inputs_limits    := $(TOP_DIR)/7_4_enable.odb $(TOP_FLOW)/limits.tcl $(TOP_FLOW)/eco_route.tcl
top_inputs_ports     := $(TOP_DIR)/7_5_limits.odb $(TOP_FLOW)/ports.tcl $(TOP_FLOW)/eco_route.tcl
top_inputs_write     := $(TOP_DIR)/7_6_ports.odb $(TOP_FLOW)/write.tcl
top_inputs_gds       := $(TOP_DIR)/7_eco.odb flow/partition/gds.py flow/reports/gds_vias.py
top_inputs_picture   := $(TOP_DIR)/7_eco.odb $(TOP_FLOW)/picture.tcl
top_inputs_columns   := $(TOP_DIR)/7_eco.odb $(TOP_FLOW)/picture_columns.tcl $(TOP_FLOW)/cones.tcl $(TOP_FLOW)/config.tcl \
                        flow/partition/picture_legend.tcl
top_inputs_clock     := $(TOP_DIR)/7_eco.odb flow/partition/picture_clock.tcl flow/partition/picture_legend.tcl

# Every stage reads the partition's views, which the partition's own rules
# build
top_views := $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB)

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

TOP_LAYOUT_STAGES := floorplan power place cts route final eco fix margin enable limits ports write

$(TOP_STAMP)/synth.hash: $(top_inputs_synth) $(top_synth_macros) FORCE
	@$(call content_stamp,$@,$(top_inputs_synth) $(top_synth_macros),\
	  "$(SYNTH_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)")

$(foreach stage,$(TOP_LAYOUT_STAGES),$(TOP_STAMP)/$(stage).hash): \
$(TOP_STAMP)/%.hash: $(TOP_FLOW)/config.tcl $(TOP_SDCS) tools/hooks/net_layers.tcl $(top_views) FORCE
	@$(call content_stamp,$@,$(top_inputs_$*) $(top_views) $(TOP_FLOW)/config.tcl $(TOP_SDCS) tools/hooks/net_layers.tcl,\
	  $(top_env) $(PLATFORM_DIR))

$(TOP_STAMP)/gds.hash: $(top_inputs_gds) $(PARTITION_GDS) $(PARTITION_LEF) FORCE
	@$(call content_stamp,$@,$(top_inputs_gds) $(KLAYOUT_TECH) $(CELL_GDS) $(PARTITION_GDS) $(TECH_LEF) $(SC_LEF) $(PARTITION_LEF),)

$(TOP_STAMP)/picture.hash: $(top_inputs_picture) $(PARTITION_LEF) FORCE
	@$(call content_stamp,$@,$(top_inputs_picture) $(PARTITION_LEF),)

$(TOP_STAMP)/columns.hash $(TOP_STAMP)/clock.hash: \
$(TOP_STAMP)/%.hash: $(PARTITION_LEF) FORCE
	@$(call content_stamp,$@,$(top_inputs_$*) $(PARTITION_LEF),$(top_layout_picture))
$(TOP_STAMP)/columns.hash: $(top_inputs_columns)
$(TOP_STAMP)/clock.hash: $(top_inputs_clock)

# Each stamp waits for the products that it hashes
$(foreach stage,$(TOP_LAYOUT_STAGES),$(eval $(TOP_STAMP)/$(stage).hash: $(top_inputs_$(stage))))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(TOP_DIR)/synth.v: $(TOP_STAMP)/synth.hash
	mkdir -p $(TOP_DIR)
	SYNTH_TOP=izoard \
	SYNTH_FILES="$(top_synth_files)" \
	SYNTH_BLACKBOXES="$(top_synth_boxes)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(top_synth_macros)" \
	SYNTH_SDC=$(TOP_SDC) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	NUM_CORES=$(TOP_THREADS) \
	taskset -c $(TOP_CPUS) $(SYNTH) --run-record $(TOP_DIR)/synth_record.json \
	  tools/synth.tcl top $(TOP_DIR) > $(TOP_DIR)/synth.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	grep -E 'SEQ-011|FLOW-04[012]' $(TOP_DIR)/synth.log || true

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth.v

# ---------------------------------------------------------------------------
# Layout stages, each saving a database and a DEF
# ---------------------------------------------------------------------------

top_pnr     = taskset -c $(TOP_CPUS) $(PNR) -exit -no_splash -no_init -threads $(TOP_THREADS) -log $(2) $(1)
top_picture = QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) $(OPENROAD) -exit -no_splash -no_init \
              -threads $(TOP_THREADS) -log $(2) $(1)

top_db_floorplan := 1_floorplan
top_db_power     := 2_power
top_db_place     := 3_place
top_db_cts       := 4_cts
top_db_route     := 5_route
top_db_final     := 6_final
top_db_eco       := 7_1_repair
top_db_fix       := 7_2_fix
top_db_margin    := 7_3_margin
top_db_enable    := 7_4_enable
top_db_limits    := 7_5_limits
top_db_ports     := 7_6_ports
top_db_write     := 7_eco

# The repair ECO and the last repair also read the router's repair
# settings, and the last repair sign-off's parasitics of the repaired layout
top_env_eco := REPAIR_HOOKS=tools/hooks/repair_effort.tcl
top_env_fix := REPAIR_HOOKS=tools/hooks/repair_effort.tcl FIX_SPEF=$(TOP_DIR)/repair/final.spef
top_env_margin := MARGIN_SPEF=$(TOP_DIR)/fix/final.spef

$(foreach stage,$(TOP_LAYOUT_STAGES),\
  $(eval $(TOP_DIR)/$(top_db_$(stage)).odb: $(TOP_STAMP)/$(stage).hash ; \
    mkdir -p $(TOP_DIR)/reports && \
    $(top_env) $(top_env_$(stage)) $$(call top_pnr,$(TOP_FLOW)/$(stage).tcl,$(TOP_DIR)/$(top_db_$(stage)).log)))

$(TOP_DIR)/reports/3_place_timing.rpt: $(TOP_DIR)/3_place.odb $(TOP_FLOW)/timing.tcl
	mkdir -p $(TOP_DIR)/reports
	$(top_env) TIMING_STAGE=3_place $(call top_pnr,$(TOP_FLOW)/timing.tcl,$(TOP_DIR)/3_place_timing.log)

# Files that a stage writes beside its database
$(TOP_DIR)/bumps.txt: $(TOP_DIR)/2_power.odb ;
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/3_place.odb ;
$(addprefix $(TOP_DIR)/final,.def .v .spef): $(TOP_DIR)/7_eco.odb ;

.PHONY: top-floorplan top-power top-place top-timing top-cts top-route top-final top-eco
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power: $(TOP_DIR)/2_power.odb
top-place: $(TOP_DIR)/3_place.odb
top-timing: $(TOP_DIR)/reports/3_place_timing.rpt
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb

# The repair ECO on the routed top, OpenROAD's extraction of its layout,
# the last repair on that (which also launches late request links early),
# the margin stage (useful skew and hold cells chosen from the layout's
# timing), the scan_en tree stage, a last sizing for slew and load limits,
# and the write stage, which writes the
# final DEF, netlist and SPEF that the GDS, the pictures, sign-off and the
# own checks take. The round 5 flat-timing ECO (flow/top/skew.tcl) names cells
# of that layout and is outside the build. OpenROAD
# reads the DEF, since it cannot read the router's database.
$(TOP_DIR)/repair/final.spef: $(TOP_DIR)/7_1_repair.odb $(TOP_FLOW)/extract.tcl
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) EXTRACT_LEFS="$(SC_LEF) $(PARTITION_LEF)" \
	EXTRACT_DEF=$(TOP_DIR)/repair/final.def EXTRACT_SPEF=$@ \
	taskset -c $(TOP_CPUS) $(OPENROAD) -exit -no_splash -no_init -threads $(TOP_THREADS) \
	  -log $(TOP_DIR)/repair/extract.log $(TOP_FLOW)/extract.tcl
	test -s $@

# The margin stage times the last repair's layout on OpenROAD's extraction
# of it too
$(TOP_DIR)/fix/final.def: $(TOP_DIR)/7_2_fix.odb $(TOP_FLOW)/def.tcl
	mkdir -p $(TOP_DIR)/fix
	rm -f $@
	DEF_DB=$(TOP_DIR)/7_2_fix.odb DEF_OUT=$@ $(call top_pnr,$(TOP_FLOW)/def.tcl,$(TOP_DIR)/fix/def.log)
	test -s $@

$(TOP_DIR)/fix/final.spef: $(TOP_DIR)/fix/final.def $(TOP_FLOW)/extract.tcl
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) EXTRACT_LEFS="$(SC_LEF) $(PARTITION_LEF)" \
	EXTRACT_DEF=$(TOP_DIR)/fix/final.def EXTRACT_SPEF=$@ \
	taskset -c $(TOP_CPUS) $(OPENROAD) -exit -no_splash -no_init -threads $(TOP_THREADS) \
	  -log $(TOP_DIR)/fix/extract.log $(TOP_FLOW)/extract.tcl
	test -s $@

top-eco: $(TOP_DIR)/7_eco.odb

# ---------------------------------------------------------------------------
# GDS: the final DEF merged with the cells' and the partition's layouts
# ---------------------------------------------------------------------------

# The fakeram macros inside the partition have no layout in the kit
# $(call top_gds,DEF,PARTITION_LEF,PARTITION_GDS,OUT)
define top_gds
	mkdir -p $(dir $(4))
	rm -f $(4)
	klayout -b -zz -r flow/partition/gds.py \
	  -rd design=izoard \
	  -rd def=$(1) \
	  -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(2))" \
	  -rd gds="$(abspath $(CELL_GDS) $(3))" \
	  -rd empty="$(MACRO_NAMES)" \
	  -rd out=$(4) > $(dir $(4))gds.log 2>&1 || { tail -20 $(dir $(4))gds.log; exit 1; }
	test -s $(4)
	klayout -b -r flow/reports/gds_vias.py -rd design=izoard -rd def=$(1) -rd gds=$(4) \
	  > $(dir $(4))gds_vias.log 2>&1 || { cat $(dir $(4))gds_vias.log; rm -f $(4); exit 1; }
endef

$(TOP_DIR)/final.gds: $(TOP_STAMP)/gds.hash
	$(call top_gds,$(TOP_DIR)/final.def,$(PARTITION_LEF),$(PARTITION_GDS),$@)

.PHONY: top-gds
top-gds: $(TOP_DIR)/final.gds

# ---------------------------------------------------------------------------
# Hand-off views of the top: abstract and one timing view a corner
# ---------------------------------------------------------------------------

TOP_VIEWS := $(TOP_DIR)/views
top_view_env = TOP_BUILD=$(TOP_DIR) TOP_SDC=$(TOP_SDC) VIEW_DIR=$(TOP_VIEWS) \
               PARTITION_VIEWS=$(PARTITION_VIEWS) THREADS=$(TOP_THREADS)

$(TOP_VIEWS)/izoard.lef: $(TOP_DIR)/7_eco.odb $(TOP_FLOW)/views.tcl $(PARTITION_LEF)
	mkdir -p $(TOP_VIEWS)
	$(top_view_env) VIEW_CORNER=lef $(call top_pnr,$(TOP_FLOW)/views.tcl,$(TOP_VIEWS)/abstract.log)

$(TOP_VIEWS)/izoard_%.lib: $(TOP_DIR)/7_eco.odb $(TOP_FLOW)/views.tcl $(PARTITION_VIEWS)/izoard_partition_%.lib $(TOP_SDCS)
	mkdir -p $(TOP_VIEWS)
	$(top_view_env) VIEW_CORNER=$* $(call top_pnr,$(TOP_FLOW)/views.tcl,$(TOP_VIEWS)/timing_view_$*.log)

TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/izoard,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

# ---------------------------------------------------------------------------
# Stepping B top: the base top's layout with stepping B's partition
# ---------------------------------------------------------------------------

# The top's netlist and layout stay the base's; only the partition's
# layout in the GDS and its timing views change
TOP_B_DIR             := build/eco-b/top
TOP_B_VIEWS           := $(TOP_B_DIR)/views
PARTITION_B_VIEWS     := build/eco-b/partition/views
top_b_view_env = TOP_BUILD=$(TOP_DIR) TOP_SDC=$(TOP_SDC) VIEW_DIR=$(TOP_B_VIEWS) \
                 PARTITION_VIEWS=$(PARTITION_B_VIEWS) THREADS=$(TOP_THREADS)

$(TOP_B_DIR)/final.gds: $(TOP_DIR)/7_eco.odb $(PARTITION_B_VIEWS)/izoard_partition.lef $(PARTITION_B_VIEWS)/izoard_partition.gds \
                        flow/partition/gds.py flow/reports/gds_vias.py
	$(call top_gds,$(TOP_DIR)/final.def,$(PARTITION_B_VIEWS)/izoard_partition.lef,$(PARTITION_B_VIEWS)/izoard_partition.gds,$@)

$(TOP_B_VIEWS)/izoard.lef: $(TOP_VIEWS)/izoard.lef
	mkdir -p $(TOP_B_VIEWS)
	cp $< $@

$(TOP_B_VIEWS)/izoard_%.lib: $(TOP_DIR)/7_eco.odb $(TOP_FLOW)/views.tcl $(PARTITION_B_VIEWS)/izoard_partition_%.lib $(TOP_SDCS)
	mkdir -p $(TOP_B_VIEWS)
	$(top_b_view_env) VIEW_CORNER=$* $(call top_pnr,$(TOP_FLOW)/views.tcl,$(TOP_B_VIEWS)/timing_view_$*.log)

TOP_B_VIEW_FILES := $(addprefix $(TOP_B_VIEWS)/izoard,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: top-b-gds top-b-views
top-b-gds: $(TOP_B_DIR)/final.gds
top-b-views: $(TOP_B_VIEW_FILES)

# Sign-off of the stepping B top: the base top's layout, the stepping B
# partition's views and GDS, the patched sources and benches. The list of
# those views is written out here: a prerequisite list is expanded when the
# rule is read, before eco_b.mk, which names them, is included.
PARTITION_B_VIEW_FILES := $(addprefix $(PARTITION_B_VIEWS)/izoard_partition,.lef .gds _ss.lib _tt.lib _ff.lib)

.PHONY: top-b-signoff
top-b-signoff: eco-b-tree $(TOP_DIR)/7_eco.odb $(TOP_B_DIR)/final.gds $(PARTITION_B_VIEW_FILES)
	$(SIGNOFF) run signoff/izoard_b.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(TOP_B_DIR)/$(SIGNOFF_FOLDER)

# ---------------------------------------------------------------------------
# Pictures: each stage's layout, and the final one small enough to keep
# ---------------------------------------------------------------------------

$(TOP_DIR)/reports/final.png: $(TOP_STAMP)/picture.hash
	mkdir -p $(TOP_DIR)/reports
	rm -f $@
	PARTITION_LEF=$(PARTITION_LEF) PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 \
	$(call top_picture,$(TOP_FLOW)/picture.tcl,$(TOP_DIR)/picture_final.log)
	convert $@ -resize 800x -colors 48 PNG8:$@
	test -s $@

$(TOP_DIR)/reports/%.png: $(TOP_DIR)/%.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_DIR)/reports
	rm -f $@
	PARTITION_LEF=$(PARTITION_LEF) PICTURE_DEF=$(TOP_DIR)/$*.def PICTURE_PNG=$@ \
	$(call top_picture,$(TOP_FLOW)/picture.tcl,$(TOP_DIR)/picture_$*.log)
	test -s $@

# The routed layout's cells coloured by column and fence, and its clock nets
# by level of the tree, each with a legend below the die. The first run also
# draws the die alone at README size.
top_layout_picture := PICTURE_RESOLUTION=0.5 PICTURE_LEGEND=south

$(TOP_DIR)/reports/final_columns.png $(TOP_DIR)/reports/final_small.png &: $(TOP_STAMP)/columns.hash
	mkdir -p $(TOP_DIR)/reports
	rm -f $(TOP_DIR)/reports/final_columns.png $(TOP_DIR)/reports/final_small.png
	$(top_env) PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_OUT=$(TOP_DIR)/reports/final_columns.png $(top_layout_picture) \
	PICTURE_SMALL=$(TOP_DIR)/reports/final_small.png PICTURE_SMALL_WIDTH=600 \
	$(call top_picture,$(TOP_FLOW)/picture_columns.tcl,$(TOP_DIR)/picture_columns.log)
	for picture in final_columns final_small; do \
	  convert $(TOP_DIR)/reports/$$picture.png -strip +dither -colors 256 PNG8:$(TOP_DIR)/reports/$$picture.png && \
	  test -s $(TOP_DIR)/reports/$$picture.png || exit 1; \
	done

$(TOP_DIR)/reports/final_clock.png: $(TOP_STAMP)/clock.hash
	mkdir -p $(TOP_DIR)/reports
	rm -f $@
	TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS=$(PARTITION_LEF) \
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_OUT=$@ $(top_layout_picture) \
	$(call top_picture,flow/partition/picture_clock.tcl,$(TOP_DIR)/picture_clock.log)
	convert $@ -strip +dither -colors 256 PNG8:$@
	test -s $@

.PHONY: top-pictures top-picture top-placement-picture top-clock-picture
top-pictures: $(TOP_DIR)/reports/1_floorplan.png $(TOP_DIR)/reports/3_place.png
top-picture: $(TOP_DIR)/reports/final.png
top-placement-picture: $(TOP_DIR)/reports/final_columns.png $(TOP_DIR)/reports/final_small.png
top-clock-picture: $(TOP_DIR)/reports/final_clock.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Sign-off feed points from the power grid stage's bump list
.PHONY: top-bump-sources
top-bump-sources: $(TOP_DIR)/2_power.odb
	python3 flow/top/bump_sources.py $(TOP_DIR)/bumps.txt signoff/izoard.toml

.PHONY: top-validate top-early top-signoff-timing top-signoff
top-validate:
	$(SIGNOFF) validate signoff/izoard.toml

top-early: $(TOP_DIR)/3_place.odb
	$(SIGNOFF) run signoff/izoard.toml --early $(TOP_DIR)/3_place.def --out $(TOP_DIR)/early

top-signoff-timing: $(TOP_DIR)/7_eco.odb
	$(SIGNOFF) run signoff/izoard.toml --only timing --out $(TOP_DIR)/signoff-timing

top-signoff: $(TOP_DIR)/7_eco.odb $(TOP_DIR)/final.gds $(PARTITION_VIEW_FILES)
	$(SIGNOFF) run signoff/izoard.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(TOP_DIR)/$(SIGNOFF_FOLDER)
