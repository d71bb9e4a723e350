# ===========================================================================
# eqcheck.mk  Equivalence of the placed netlist with the RTL
# ===========================================================================

EQ_LEVEL   ?= partition
EQ_WALL_S  ?= 3600
EQ_THREADS ?= 2
EQ_PLATFORM = $(FLOW_HOME)/platforms/asap7
EQ_NLDM     = $(EQ_PLATFORM)/lib/NLDM

# Libraries for cell functions, macros last
EQ_CELL_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,\
                 $(foreach vt,LVT RVT SLVT,$(wildcard $(EQ_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQ_MACRO_LIBS = $(EQ_NLDM)/fakeram_256x128.lib $(EQ_NLDM)/fakeram_256x64.lib

EQ_EMPTY   :=
EQ_SPACE   := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_COMMA   := ,
EQ_LIBERTY  = $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach lib,$(EQ_CELL_LIBS) $(EQ_MACRO_LIBS),'$(lib)')))

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

EQ_TOP_partition     = izoard_partition
EQ_CLOCKS_partition  = 'clk_core'
EQ_EXTRA_partition   =
EQ_SOURCES_partition = rtl/common/izoard_pkg.sv rtl/partition/izoard_partition_pkg.sv \
                       $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv)))
EQ_NETLIST_partition ?= build/partition/place.v

# The top takes each partition as a box; both clocks are listed, so the
# control rule is off.
EQ_TOP_top           = izoard
EQ_CLOCKS_top        = 'clk_core', 'scan_clk'
EQ_EXTRA_top         = control_rule: off
EQ_SOURCES_top       = rtl/common/izoard_pkg.sv \
                       $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)))
EQ_BOXES_top         = --blackbox izoard_partition
EQ_NETLIST_top       ?= build/top/place.v

EQ_TOP     = $(EQ_TOP_$(EQ_LEVEL))
EQ_NETLIST = $(EQ_NETLIST_$(EQ_LEVEL))
EQ_RUN     = build/scan/eq_$(EQ_LEVEL)

# ---------------------------------------------------------------------------
# Reference, netlist copy and job
# ---------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with the inputs in in/.
.PHONY: equivalence
equivalence:
	@test -n "$(EQ_TOP)" || { echo "equivalence: unknown level $(EQ_LEVEL)"; exit 1; }
	@test -f "$(EQ_NETLIST)" || { echo "equivalence: no netlist $(EQ_NETLIST)"; exit 1; }
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_CELL_LIBS) $(EQ_MACRO_LIBS)) $(EQ_BOXES_$(EQ_LEVEL)) \
	  --remove-port scan_out --findings $(EQ_RUN)/in/findings.txt -o $(EQ_RUN)/in/ref.v $(EQ_SOURCES_$(EQ_LEVEL))
	python3 tools/eqcheck/drop_ports.py $(EQ_NETLIST) $(EQ_RUN)/in/net.v --top $(EQ_TOP) --port scan_out
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQ_RUN)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(EQ_TOP)|" \
	    -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CLOCKS@|$(EQ_CLOCKS_$(EQ_LEVEL))|" \
	    -e "s|@EXTRA@|$(EQ_EXTRA_$(EQ_LEVEL))|" \
	    -e "s|@WALL_S@|$(EQ_WALL_S)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" \
	    tools/eqcheck/job.yaml.in > $(EQ_RUN)/job.yaml
	cd $$(realpath $(EQ_RUN)) && eqcheck --config job.yaml
