# ==============================================================================
# Makefile  Implementation flow of maggiore_tr
# ==============================================================================

DESIGN    = maggiore_tr
SRAMS     = fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256
NUM_CORES = 4
FLOW_HOME ?= /opt/orfs/flow

RTL_FILES  = $(wildcard rtl/*.sv)
FUNC_SDC   = constraints/maggiore_tr_func.sdc
BUILD      = build/flow
RESULTS    = $(BUILD)/results/asap7/$(DESIGN)/base
PLACED_DEF = $(BUILD)/$(DESIGN)_placed.def
FLOORPLAN_DEF_OUT = $(BUILD)/$(DESIGN)_floorplan.def

include tools/tools.mk

NOTCH_AREA = $(shell sed -n 's/^export NOTCH_AREA *= *//p' flow/config.mk)

# The flow takes the netlist as given: -o keeps it from rebuilding
# 1_2_yosys.v and 1_2_yosys.sdc.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
       NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW) \
       -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place reports early checks clean

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	$(SYNTHESIS_SUMMARY) $(BUILD)/synth/synth.log

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/$(DESIGN).v
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ------------------------------------------------------------------------------
# Floorplan: outline, pins, scan swap, macros, taps, power grid
# ------------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk \
                              flow/floorplan_setup.tcl flow/pins.tcl flow/floorplan.tcl \
                              flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ------------------------------------------------------------------------------
# Placement: first placement, scan stitch, timing-driven placement, repair
# ------------------------------------------------------------------------------

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-place

reports: $(RESULTS)/3_place.odb
	mkdir -p $(BUILD)/reports
	LAYOUT_IN=$< REPORT_SDC=$(RESULTS)/3_place.sdc REPORT_LIBS="$(SYNTH_LIBS) $(SRAM_LIBS)" \
	  NOTCH_AREA="$(NOTCH_AREA)" FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) flow/report_placement.tcl > $(BUILD)/reports/placement.rpt 2>&1
	grep -A14 "Cells and area" $(BUILD)/reports/placement.rpt

# ------------------------------------------------------------------------------
# Early sign-off and floorplan checks
# ------------------------------------------------------------------------------

$(PLACED_DEF): $(RESULTS)/3_place.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

$(FLOORPLAN_DEF_OUT): $(RESULTS)/2_floorplan.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

checks: $(FLOORPLAN_DEF_OUT) $(PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF_OUT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit checks/floorplan_targets.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit checks/floorplan_targets.tcl

clean:
	rm -rf $(BUILD)
