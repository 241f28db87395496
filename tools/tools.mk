# ==============================================================================
# tools.mk  Synthesis and layout tool commands
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis: gatesyn
# ------------------------------------------------------------------------------

PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef

# Slow corner, LVT before SLVT, SRAM views last.
SYNTH_CELL_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                   OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                   SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_LIBS)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_CELL_KINDS))))
SRAM_LIBS  = $(foreach name,$(SRAMS),$(PLATFORM_LIBS)/$(name).lib)
SYNTH_LEFS = $(PLATFORM_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach name,$(SRAMS),$(PLATFORM_LEFS)/$(name).lef)

# Scan flops, latches, clock gates and DFFHQx4 stay out of synthesis. The
# one clock gate that the RTL instantiates, ICGx1, is kept as written.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* \
                 ICGx6* ICGx8* DFFHQx4* DFFLQ* DHL* DLL*

SYNTHESIZE = DESIGN_NAME=$(DESIGN) NUM_CORES=$(NUM_CORES) \
             RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
             SYNTH_LIB_FILES="$(SYNTH_LIBS)" MACRO_LIB_FILES="$(SRAM_LIBS)" \
             TECH_LEF=$(PLATFORM_LEFS)/asap7_tech_1x_201209.lef \
             SYNTH_LEF_FILES="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
             gatesyn tools/synth.tcl

# Cell count, area, slack and self-check from the run's notes
SYNTHESIS_SUMMARY = grep -E "FLOW-040|PROOF-001"

# ------------------------------------------------------------------------------
# Layout: laypnr, running the ORFS flow
# ------------------------------------------------------------------------------

LAYOUT_EXE    = /usr/local/bin/laypnr
LAYOUT_FLOW   = OPENROAD_EXE=$(LAYOUT_EXE)
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_init -threads $(NUM_CORES) -exit

# Timing repair on the routed database, with incremental routing
ROUTED_REPAIR = $(LAYOUT_SCRIPT) tools/routed_repair.tcl
