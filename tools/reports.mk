# ===========================================================================
# reports.mk  Targets that the sign-off command does not measure
# ===========================================================================

REPORT_DIR     ?= build/checks/reports
REPORT_THREADS ?= 3
REPORT_STA      = $(PNR) -exit -no_splash -no_init -threads $(REPORT_THREADS)

# Layouts of both levels; the partition's files serve all eight copies
REPORT_PARTITION_FLOORPLAN ?= build/partition/floorplan.def
REPORT_PARTITION_DEF       ?= build/partition/final.def
REPORT_TOP_DEF             ?= build/top/final.def
REPORT_PARTITION_NETLIST   ?= build/partition/final.v
REPORT_TOP_NETLIST         ?= build/top/final.v
REPORT_PARTITION_SPEF      ?= build/partition/final.spef
REPORT_TOP_SPEF            ?= build/top/final.spef

REPORT_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
REPORT_MODES = --mode func constraints/izoard_func.sdc \
               --mode shift constraints/izoard_shift.sdc \
               --mode capture constraints/izoard_capture.sdc
REPORT_CORNERS = --corner ss $(LIBS_SS) $(MACRO_LIBS) \
                 --corner ff $(LIBS_FF) $(MACRO_LIBS)

report_inputs = --sta "$(REPORT_STA)" \
                --top-netlist $(REPORT_TOP_NETLIST) --partition-netlist $(REPORT_PARTITION_NETLIST) \
                --top-spef $(REPORT_TOP_SPEF) --partition-spef $(REPORT_PARTITION_SPEF)

# ---------------------------------------------------------------------------
# Reports on files
# ---------------------------------------------------------------------------

.PHONY: reports report-slvt report-utilization report-clock-tree report-flat-timing report-idle-power report-ir-spread
reports: report-slvt report-utilization report-clock-tree report-flat-timing report-idle-power report-ir-spread

report-slvt: $(REPORT_PARTITION_DEF) $(REPORT_TOP_DEF)
	python3 flow/reports/slvt_share.py $(REPORT_PARTITION_DEF)
	python3 flow/reports/slvt_share.py $(REPORT_TOP_DEF)

report-utilization: $(REPORT_PARTITION_FLOORPLAN) $(REPORT_PARTITION_DEF)
	python3 flow/reports/utilization.py --lef $(REPORT_LEFS) \
	  --floorplan $(REPORT_PARTITION_FLOORPLAN) --final $(REPORT_PARTITION_DEF)

# ---------------------------------------------------------------------------
# Reports from the flat hierarchy in the timer
# ---------------------------------------------------------------------------

report_files = $(REPORT_TOP_NETLIST) $(REPORT_PARTITION_NETLIST) $(REPORT_TOP_SPEF) $(REPORT_PARTITION_SPEF)

report-clock-tree: $(report_files)
	python3 flow/reports/clock_tree.py $(report_inputs) --work $(REPORT_DIR)/clock_tree \
	  --sdc constraints/izoard_func.sdc $(REPORT_CORNERS)

report-flat-timing: $(report_files)
	python3 flow/reports/flat_timing.py $(report_inputs) --work $(REPORT_DIR)/flat_timing \
	  $(REPORT_MODES) $(REPORT_CORNERS)

# ---------------------------------------------------------------------------
# Idle power from netlist activity
# ---------------------------------------------------------------------------

# The workload run of the main testbench gives the busy and idle windows.
# Each netlist run writes the activity from one window edge to its end, so a
# window is the difference of two runs.
POWER_DIR      ?= $(REPORT_DIR)/power
POWER_PLUSARGS ?= +test=workload +seed=8
POWER_SEED     ?= 8
POWER_BENCH     = tb/izoard_tb_pkg.sv tb/izoard_tb.sv
POWER_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_LIBS      = $(foreach group,AO INVBUF OA SIMPLE SEQ,\
                    $(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
POWER_MODELS    = $(POWER_DIR)/cells.v $(POWER_DIR)/clock_gates.v sim/cells/ICGx4_ASAP7_75t_L.v \
                  sim/fakeram_256x128.v sim/fakeram_256x64.v
POWER_EDGES     = busy_start busy_end idle_start
POWER_NETLISTS  = $(POWER_DIR)/partition_netlist.v $(POWER_DIR)/top_netlist.v

power_sim = poppy sim --threads $(REPORT_THREADS) -nospecify --timescale 1ns/1ps

# Library models; the clock gates have none there, so the project's own
# model of the wrapper's gate stands in for the smaller one too.
$(POWER_DIR)/cells.v: $(POWER_LIBS)
	mkdir -p $(POWER_DIR)
	$(SYNTH) models $(addprefix --lib ,$(POWER_LIBS)) -o $@

# Every other clock gate that the netlists use, sizes and thresholds that
# repair and the tree chose included, behaves as the project's model
$(POWER_DIR)/clock_gates.v: sim/cells/ICGx4_ASAP7_75t_L.v $(POWER_NETLISTS)
	mkdir -p $(POWER_DIR)
	for cell in $$(grep -h -o '^ *ICG[A-Za-z0-9_]*' $(POWER_NETLISTS) | tr -d ' ' | sort -u | grep -v -x ICGx4_ASAP7_75t_L); do \
	  sed "s/ICGx4_ASAP7_75t_L/$$cell/g" $<; done > $@

$(POWER_DIR)/rtl_workload.log: $(POWER_RTL) $(POWER_BENCH) sim/fakeram_256x128.v sim/fakeram_256x64.v
	mkdir -p $(POWER_DIR)
	$(power_sim) $(POWER_RTL) $(wildcard sim/cells/*.v) sim/fakeram_256x128.v sim/fakeram_256x64.v $(POWER_BENCH) \
	  --top izoard_tb --seed $(POWER_SEED) $(POWER_PLUSARGS) > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }

# The layout's netlists hold fill and tap cells, which have no function and
# no model; the simulation reads copies without them
physical_cells = '^ *(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$'

$(POWER_DIR)/partition_netlist.v: $(REPORT_PARTITION_NETLIST)
	mkdir -p $(POWER_DIR)
	grep -v -E $(physical_cells) $< > $@

$(POWER_DIR)/top_netlist.v: $(REPORT_TOP_NETLIST)
	mkdir -p $(POWER_DIR)
	grep -v -E $(physical_cells) $< > $@

# $(POWER_DIR)/from_EDGE.saif: activity of the netlist run from that window edge
$(foreach edge,$(POWER_EDGES),$(POWER_DIR)/from_$(edge).saif): $(POWER_DIR)/from_%.saif: \
    $(POWER_DIR)/rtl_workload.log $(POWER_MODELS) $(POWER_NETLISTS)
	@start=$$(sed -n 's/^FIGURE $*_ns \([0-9.]*\)$$/\1/p' $(POWER_DIR)/rtl_workload.log); \
	test -n "$$start" || { echo "power: no FIGURE $*_ns in the workload log"; exit 1; }; \
	echo "$$start" > $(POWER_DIR)/from_$*.ns; \
	ticks=$$(python3 -c "print(round($$start * 1000))"); \
	echo "power: netlist run with activity from $$start ns"; \
	$(power_sim) rtl/common/izoard_pkg.sv $(POWER_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) \
	  --top izoard_tb --seed $(POWER_SEED) $(POWER_PLUSARGS) \
	  --activity $@.part --activity-scope izoard_tb.dut --activity-from $$ticks > $(POWER_DIR)/from_$*.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/from_$*.log; exit 1; }; \
	mv $@.part $@

report-idle-power: $(foreach edge,$(POWER_EDGES),$(POWER_DIR)/from_$(edge).saif) $(report_files)
	python3 flow/reports/idle_power.py --sta "$(REPORT_STA)" \
	  --top-netlist $(REPORT_TOP_NETLIST) --partition-netlist $(REPORT_PARTITION_NETLIST) \
	  $(if $(REPORT_NO_SPEF),,--top-spef $(REPORT_TOP_SPEF) --partition-spef $(REPORT_PARTITION_SPEF)) \
	  --sdc constraints/izoard_func.sdc --libs $(LIBS_TT) $(MACRO_LIBS) \
	  --log $(POWER_DIR)/from_busy_start.log --work $(POWER_DIR) \
	  $(foreach edge,$(POWER_EDGES),--saif $$(cat $(POWER_DIR)/from_$(edge).ns) $(POWER_DIR)/from_$(edge).saif)

# ---------------------------------------------------------------------------
# Static drop with each partition's current spread over its supply pins
# ---------------------------------------------------------------------------

# Reads the power and IR outputs of the top's sign-off run, and each
# partition's power from the partition's own run, as sign-off counts it
REPORT_TOP_DIR     ?= build/top
REPORT_TOP_SIGNOFF ?= $(REPORT_TOP_DIR)/signoff
PARTITION_POWER_MW  = $(shell python3 -c "import json; print(json.load(open('build/partition/signoff/report.json'))['figures']['power_mw'])")

# The top's share of the drop, from its limits
TOP_IR_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/izoard.limits.toml)

report-ir-spread: $(REPORT_TOP_DEF) $(REPORT_TOP_DIR)/bumps.txt $(PARTITION_LEF)
	python3 flow/reports/ir_spread.py --def $(REPORT_TOP_DEF) \
	  --lef $(SC_LEF) $(PARTITION_LEF) --bumps $(REPORT_TOP_DIR)/bumps.txt \
	  --power $(REPORT_TOP_SIGNOFF)/power/instances.tsv \
	  --block-power izoard_partition $(PARTITION_POWER_MW) --signoff $(REPORT_TOP_SIGNOFF)/ir \
	  --limit $(TOP_IR_LIMIT_PCT)
