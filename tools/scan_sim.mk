# ===========================================================================
# scan_sim.mk  Scan flush and capture simulation of stitched netlists
# ===========================================================================

SCAN_SIM_DIR  ?= build/scan/sim
SCAN_SEED     ?= 1
SCAN_THREADS  ?= 2

# The top runs on one thread held to one CPU (--repeat). With the per-pin
# capture records of the monitor package, any run that spread over two CPUs
# was about thirty times slower.
SCAN_TOP_THREADS ?= 1

SCAN_PLATFORM  = $(FLOW_HOME)/platforms/asap7
SCAN_NLDM      = $(SCAN_PLATFORM)/lib/NLDM

SCAN_PARTITION_NETLIST ?= build/partition/final.v
SCAN_PARTITION_CHAINS  ?= build/partition/scan_chains.txt
SCAN_TOP_NETLIST       ?= build/top/final.v
SCAN_TOP_CHAINS        ?= build/top/scan_chains.txt

SCAN_CELL_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,\
                   $(foreach vt,LVT RVT SLVT,$(wildcard $(SCAN_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_MACROS    = sim/fakeram_256x128.v sim/fakeram_256x64.v

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The library's scan flop models are renamed, so that tb/scan/scan_cells.sv
# can wrap them with a pulse counter. Clock gates get no model from the
# library and are modelled there too.
$(SCAN_SIM_DIR)/cells.v: $(SCAN_CELL_LIBS)
	mkdir -p $(SCAN_SIM_DIR)
	gatesyn models $(addprefix --lib ,$(SCAN_CELL_LIBS)) -o $(SCAN_SIM_DIR)/cells_library.v
	sed -e 's/^module \(SDFHx[0-9]_ASAP7_75t_[A-Z]*\)(/module \1_function(/' \
	  $(SCAN_SIM_DIR)/cells_library.v > $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-partition scan-sim-partition-hold scan-sim-top
scan-sim: scan-sim-partition scan-sim-partition-hold scan-sim-top

scan-sim-partition: $(SCAN_SIM_DIR)/cells.v $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS)
	@test -f "$(SCAN_PARTITION_NETLIST)" || { echo "scan: no netlist $(SCAN_PARTITION_NETLIST)"; exit 1; }
	@test -f "$(SCAN_PARTITION_CHAINS)" || { echo "scan: no chain list $(SCAN_PARTITION_CHAINS)"; exit 1; }
	poppy sim --threads $(SCAN_THREADS) -nospecify --timescale 1ns/1ps +incdir+tb/scan $(SCAN_SIM_DIR)/cells.v tb/scan/scan_cells.sv $(SCAN_MACROS) \
	  $(SCAN_PARTITION_NETLIST) tb/scan/scan_partition_tb.sv --top scan_partition_tb --seed $(SCAN_SEED) \
	  +chains=$(SCAN_PARTITION_CHAINS)

# Reset and sweep on clk_core, a random load, then every macro word compared
scan-sim-partition-hold: $(SCAN_SIM_DIR)/cells.v $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS)
	@test -f "$(SCAN_PARTITION_NETLIST)" || { echo "scan: no netlist $(SCAN_PARTITION_NETLIST)"; exit 1; }
	@test -f "$(SCAN_PARTITION_CHAINS)" || { echo "scan: no chain list $(SCAN_PARTITION_CHAINS)"; exit 1; }
	poppy sim --threads $(SCAN_THREADS) -nospecify --timescale 1ns/1ps +incdir+tb/scan $(SCAN_SIM_DIR)/cells.v tb/scan/scan_cells.sv $(SCAN_MACROS) \
	  $(SCAN_PARTITION_NETLIST) tb/scan/scan_partition_tb.sv --top scan_partition_tb --seed $(SCAN_SEED) \
	  +chains=$(SCAN_PARTITION_CHAINS) +test=hold

scan-sim-top: $(SCAN_SIM_DIR)/cells.v $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS) \
              $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)
	@for file in $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS); do \
	  test -f $$file || { echo "scan: no $$file"; exit 1; }; done
	python3 tb/scan/clock_tree.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
	  -o $(SCAN_SIM_DIR)/clock_tree.txt
	poppy sim --threads $(SCAN_TOP_THREADS) --repeat -nospecify --timescale 1ns/1ps +incdir+tb/scan $(SCAN_SIM_DIR)/cells.v tb/scan/scan_cells.sv $(SCAN_MACROS) \
	  $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/scan_top_tb.sv --top scan_top_tb --seed $(SCAN_SEED) \
	  +chains=$(SCAN_TOP_CHAINS) +partition_chains=$(SCAN_PARTITION_CHAINS) +clock_tree=$(SCAN_SIM_DIR)/clock_tree.txt
