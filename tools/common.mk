# ===========================================================================
# common.mk  Tool paths, ASAP7 libraries and shared settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

SYNTH      := gatesyn
PNR        := laypnr
OPENROAD   := openroad
SIGNOFF    := signoff

# Layout runs use eight threads, fixed so that every run repeats exactly
NUM_CORES  := 8
export NUM_CORES

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF       := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_NAMES  := fakeram_256x128 fakeram_256x64
MACRO_LEFS   := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS   := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
SET_RC_TCL   := $(PLATFORM_DIR)/setRC.tcl
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cell libraries of one corner and one Vt: $(call cell_libs,SS,LVT)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

# LVT is the base, SLVT is held to a quarter of the cells
LIBS_SS      := $(call cell_libs,SS,LVT) $(call cell_libs,SS,SLVT)
LIBS_TT      := $(call cell_libs,TT,LVT) $(call cell_libs,TT,SLVT)
LIBS_FF      := $(call cell_libs,FF,LVT) $(call cell_libs,FF,SLVT)
SYNTH_LIBS   := $(call cell_libs,SS,LVT)
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Flops without a scan twin, the platform's weak cells, and scan cells
# that only the scan step places
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*

CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
# Enables shared by fewer register bits keep their multiplexer
CLOCK_GATE_MIN_BITS := 16
TAP_CELL_NAME   := TAPCELL_ASAP7_75t_L
TIE_LO_CELL     := TIELOx1_ASAP7_75t_L
TIE_HI_CELL     := TIEHIx1_ASAP7_75t_L

# Rows take the filler of the threshold voltage beside them
FILL_CELLS      := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

export PLATFORM_DIR TECH_LEF RCX_RULES SET_RC_TCL DONT_USE_CELLS TAP_CELL_NAME

# ---------------------------------------------------------------------------
# Shared helpers
# ---------------------------------------------------------------------------

EMPTY :=
SPACE := $(EMPTY) $(EMPTY)

# Layout steps run from the repository root with a log beside the database
# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR) -exit -no_splash -no_init -threads $(NUM_CORES) -log $(2) $(1)

# Pictures come from OpenROAD itself, without a display
# $(call run_picture,SCRIPT,LOG)
run_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES) -log $(2) $(1)

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage has a stamp that holds one hash over its input files and its
# settings. The stamp is rewritten only when that hash changes, and the
# stage's products depend on the stamp alone.
# A missing input file stops the stamp, as it would stop the stage.
# $(call content_stamp,STAMP,FILES,SETTINGS)
content_stamp = mkdir -p $(dir $(1)) && \
  hashes=$$(sha256sum $(2)) && \
  printf '%s\n' "$$hashes" '$(3)' | sha256sum | cut -c1-64 > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(1) renewed"; fi

.PHONY: FORCE
FORCE:
