# ==============================================================================
# eco1.mk  ECO 1 on the routed database of release 1.2
# ==============================================================================

# The frozen rtl/, tb/ and model/ build release 1.2 as before. ECO 1 is the
# patch eco/eco1.patch, applied to a copy of them, and the script
# eco/eco1.tcl, run on release 1.2's final database.
ECO           = eco1
ECO_PATCH     = eco/eco1.patch
ECO_DIR       = build/$(ECO)
ECO_SOURCES   = $(ECO_DIR)/src
ECO_APPLIED   = $(ECO_SOURCES)/applied
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SYNTH     = $(ECO_DIR)/synth/$(DESIGN).v
ECO_RESULTS   = $(BUILD)/results/asap7/$(DESIGN)/$(ECO)
ECO_LOGS      = $(BUILD)/logs/asap7/$(DESIGN)/$(ECO)
ECO_WORK      = $(ECO_DIR)/layout
ECO_FINAL_DEF = $(BUILD)/$(DESIGN)_$(ECO)_final.def

# Final DEF of release 1.2 as run R81 built it
BASE_DEF_MD5 = 947718ffbb7b45e6e125b29326e4a5f4

.PHONY: eco-sources eco-synth eco eco-final

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy is made again only when the patch or a frozen source changes.
INPUTS_eco_sources = $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.sv model/*.svh model/macros/*.sv)

eco-sources: $(ECO_APPLIED)

$(ECO_APPLIED): $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	patch -s -t -p1 -d $(ECO_SOURCES) --no-backup-if-mismatch < $(ECO_PATCH)
	md5sum $(INPUTS_eco_sources) > $@

# ------------------------------------------------------------------------------
# Reference netlist: the patched RTL through the release's synthesis script
# ------------------------------------------------------------------------------

INPUTS_eco_synth  = $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl
COMMAND_eco_synth = $(SYNTHESIZE)

$(STAMPS)/eco_synth.sum: $(ECO_APPLIED)

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(STAMPS)/eco_synth.sum
	mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTHESIS_SUMMARY) $(@D)/synth.log

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

# The ECO starts only from release 1.2's database as R81 built it.
.PHONY: eco-start
eco-start: $(FINAL_DEF)
	@$(MAKE) --no-print-directory -f checks/checks.mk check-base-layout \
	  CHECK_BASE_DEF=$(FINAL_DEF) CHECK_BASE_MD5=$(BASE_DEF_MD5)

# ------------------------------------------------------------------------------
# Layout change
# ------------------------------------------------------------------------------

# New cells go within ECO_SITE_REACH um of the median of their connections,
# in SLVT. The fill takes both thresholds, since the filler places the one
# that matches the implant of a gap's neighbours. A changed path with less than ECO_SETUP_MARGIN ps of setup slack
# at the slow corner gets threshold swaps.
ECO_SITE_REACH   = 12
ECO_CELL_VT      = SL
ECO_SETUP_MARGIN = 10
ECO_FILL_CELLS   = $(foreach vt,L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
                   DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ \
                   DECAPx10_ASAP7_75t_))

INPUTS_eco_layout  = eco/eco1.tcl flow/global_route.tcl $(FUNC_SDC)
COMMAND_eco_layout = $(ECO_SITE_REACH) $(ECO_CELL_VT) $(ECO_SETUP_MARGIN) $(ECO_FILL_CELLS)

eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(STAMPS)/eco_layout.sum | eco-start
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)
	ECO_START=$< ECO_OUT=$@ ECO_WORK=$(ECO_WORK) ECO_SDC=$(FUNC_SDC) \
	  SLOW_LIBS="$(VIEW_LIBS_ss)" FAST_LIBS="$(VIEW_LIBS_ff)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_DIR=flow \
	  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) \
	  ECO_SITE_REACH=$(ECO_SITE_REACH) ECO_CELL_VT=$(ECO_CELL_VT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(LAYOUT_SCRIPT) eco/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1 || (tail -30 $(ECO_LOGS)/eco1.log; exit 1)
	grep -E "^ECO: (lane|cells added|.* nets rerouted|router|.*changed paths)" $(ECO_LOGS)/eco1.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# ------------------------------------------------------------------------------
# Final database, GDS and DEF of the ECO
# ------------------------------------------------------------------------------

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO)

eco-final: $(ECO_FINAL_DEF) $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/final.sum
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_final.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl
