# ==============================================================================
# Makefile  Implementation flow of maggiore_tr
# ==============================================================================

SHELL     = /bin/bash
DESIGN    = maggiore_tr
SRAMS     = fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256
NUM_CORES = 4
FLOW_HOME ?= /opt/orfs/flow

RTL_FILES  = $(wildcard rtl/*.sv)
FUNC_SDC   = constraints/maggiore_tr_func.sdc
SHIFT_SDC  = constraints/maggiore_tr_scan_shift.sdc
BUILD      = build/flow
RESULTS    = $(BUILD)/results/asap7/$(DESIGN)/base
STAMPS     = $(BUILD)/stamps
PLACED_DEF = $(BUILD)/$(DESIGN)_placed.def
FINAL_DEF  = $(BUILD)/$(DESIGN)_final.def
FLOORPLAN_DEF_OUT = $(BUILD)/$(DESIGN)_floorplan.def

include grades.mk
include tools/tools.mk
include tools/equivalence.mk
include checks/checks.mk

# Layout that the views, the project checks and sign-off read
VIEW_RESULTS = $(RESULTS)
VIEW_DEF     = $(FINAL_DEF)
VIEWS        = $(BUILD)/views
PIN_TABLE    = $(VIEWS)/pins.rst

NOTCH_AREA = $(shell sed -n 's/^export NOTCH_AREA *= *//p' flow/config.mk)

# The flow takes the netlist as given: -o keeps it from rebuilding
# 1_2_yosys.v and 1_2_yosys.sdc.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
       NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW) \
       -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)

# Libraries of each corner for the views and reports, LVT and SLVT
CORNER_KINDS = AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz \
               SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz
corner_libs  = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
               $(subst @,$(1),$(subst %,$(vt),$(CORNER_KINDS))))) \
               $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
VIEW_LIBS_ss = $(call corner_libs,SS)
VIEW_LIBS_ff = $(call corner_libs,FF)

.PHONY: all synth floorplan place cts route final views pin-table image picture reports timing tapset-hold early checks signoff clean FORCE

all: views

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

# Each stage depends on a checksum of its own sources, of its command where
# that is set here, and of the sample period that the layout is built at,
# rather than on their dates, so that a fresh checkout of unchanged files
# rebuilds nothing. A stamp is rewritten only when its content changes.
INPUTS_synth     = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
COMMAND_synth    = $(SYNTHESIZE)
INPUTS_floorplan = flow/config.mk flow/floorplan_setup.tcl flow/pins.tcl \
                   flow/floorplan.tcl flow/rows.tcl flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl
INPUTS_place     = flow/scan_stitch.tcl
INPUTS_cts       = flow/cts_setup.tcl flow/cts_finish.tcl $(FUNC_SDC)
INPUTS_route     = flow/global_route.tcl
INPUTS_eco       = tools/routed_repair.tcl $(FUNC_SDC)
INPUTS_port_skew = flow/port_skew_eco.tcl flow/global_route.tcl $(FUNC_SDC)
COMMAND_port_skew = $(PORT_SKEW_BOUND) $(PORT_SKEW_SLACK_MARGIN)
INPUTS_power_recovery  = flow/power_recovery.tcl $(FUNC_SDC)
COMMAND_power_recovery = $(RECOVERY_SETUP_MARGIN) $(RECOVERY_HOLD_MARGIN) $(RECOVERY_BATCH)
INPUTS_final     = flow/final_report.tcl
INPUTS_views     = flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_abstract  = flow/abstract.tcl
INPUTS_reports   = flow/report_placement.tcl flow/report_timing.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(INPUTS_$*); echo '$(COMMAND_$*)'; echo 'SAMPLE_PERIOD=$(SAMPLE_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	$(SYNTHESIS_SUMMARY) $(BUILD)/synth/synth.log

# A netlist or SDC equal to the last one is not copied, so that the layout
# stages keep their results.
$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/$(DESIGN).v
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(STAMPS)/synth.sum
	mkdir -p $(RESULTS)
	cmp -s $(FUNC_SDC) $@ || cp $(FUNC_SDC) $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ------------------------------------------------------------------------------
# Floorplan: outline, pins, scan swap, macros, taps, power grid
# ------------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# ------------------------------------------------------------------------------
# Placement: first placement, scan stitch, timing-driven placement, repair
# ------------------------------------------------------------------------------

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# ------------------------------------------------------------------------------
# Clock tree, then timing repair against the built tree
# ------------------------------------------------------------------------------

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

# ------------------------------------------------------------------------------
# Routing: global route with repair, detailed route, antennas, fill cells
# ------------------------------------------------------------------------------

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt

# The routed database is repaired on extracted wires before the fill cells go
# in. The router's own result stays as 5_2_route_unrepaired.odb, and the
# repaired one as 5_2_route_repaired.odb.
ROUTED_HOLD_MARGIN = 5
FLOW_DONT_USE = $(shell sed -n '/DONT_USE_CELLS *=/,/[^\\]$$/p' flow/config.mk | \
                  sed 's/.*DONT_USE_CELLS *= *//; s/\\$$//' | tr -s ' \n' ' ')

$(RESULTS)/5_2_route_repaired.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/eco.sum
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb
	LAYOUT_IN=$(RESULTS)/5_2_route_unrepaired.odb LAYOUT_OUT=$@ \
	  LAYOUT_SDC=$(FUNC_SDC) SLOW_LIBS="$(VIEW_LIBS_ss)" FAST_LIBS="$(VIEW_LIBS_ff)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) \
	  $(ROUTED_REPAIR) > $(BUILD)/logs/routed_repair.log 2>&1 || (tail -20 $(BUILD)/logs/routed_repair.log; exit 1)
	grep -E "^worst slack" $(BUILD)/logs/routed_repair.log

# Port registers more than PORT_SKEW_BOUND ps off the mean register arrival
# at SS or FF, on extracted wires, are moved up or down the tree, each move
# keeping PORT_SKEW_SLACK_MARGIN ps of setup and hold where the register had
# that much. The result goes to the threshold recovery.
PORT_SKEW_BOUND        = 28
PORT_SKEW_SLACK_MARGIN = 5
PORT_SKEW_DIR          = $(BUILD)/port_skew
config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

$(RESULTS)/5_2_route_port_skew.odb: $(RESULTS)/5_2_route_repaired.odb $(STAMPS)/port_skew.sum
	mkdir -p $(PORT_SKEW_DIR)
	LAYOUT_IN=$< LAYOUT_OUT=$@ LAYOUT_SDC=$(FUNC_SDC) \
	  SLOW_LIBS="$(VIEW_LIBS_ss)" FAST_LIBS="$(VIEW_LIBS_ff)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_DIR=flow ECO_DIR=$(PORT_SKEW_DIR) \
	  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) \
	  PORT_SKEW_BOUND=$(PORT_SKEW_BOUND) PORT_SKEW_SLACK_MARGIN=$(PORT_SKEW_SLACK_MARGIN) \
	  $(LAYOUT_SCRIPT) flow/port_skew_eco.tcl > $(BUILD)/logs/port_skew_eco.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/port_skew_eco.log; exit 1)
	grep -E "^Port skew (before|after): .*(worst|mean)|registers moved" $(BUILD)/logs/port_skew_eco.log

# SLVT cells whose every path keeps more than RECOVERY_SETUP_MARGIN ps of
# setup slack at SS on the stage's own extraction go back to their LVT
# twins, batch by batch, where hold keeps RECOVERY_HOLD_MARGIN ps at every
# corner and no slew or capacitance limit is newly broken. The margin is the
# own goal of 10 ps at grade 1500, the 2.5 ps by which sign-off read paths
# of release 1.2's layout below this extraction, and 1.5 ps. No wire
# changes. The result goes to the fill cells as 5_2_route.odb.
VIEW_LIBS_tt          = $(call corner_libs,TT)
RECOVERY_SETUP_MARGIN = 14
RECOVERY_HOLD_MARGIN  = 5
RECOVERY_BATCH        = 256
RECOVERY_DIR          = $(BUILD)/power_recovery

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route_port_skew.odb $(STAMPS)/power_recovery.sum
	mkdir -p $(RECOVERY_DIR)
	LAYOUT_IN=$< LAYOUT_OUT=$(RESULTS)/5_2_route.odb LAYOUT_SDC=$(FUNC_SDC) \
	  SLOW_LIBS="$(VIEW_LIBS_ss)" FAST_LIBS="$(VIEW_LIBS_ff)" TYPICAL_LIBS="$(VIEW_LIBS_tt)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" RECOVERY_DIR=$(RECOVERY_DIR) \
	  RECOVERY_SETUP_MARGIN=$(RECOVERY_SETUP_MARGIN) RECOVERY_HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN) \
	  RECOVERY_BATCH=$(RECOVERY_BATCH) \
	  $(LAYOUT_SCRIPT) flow/power_recovery.tcl > $(BUILD)/logs/power_recovery.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/power_recovery.log; exit 1)
	grep -E "^Power recovery (before|after|PASS)|^Power recovery: (returned|refused)" $(BUILD)/logs/power_recovery.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Final database, reports and GDS
# ------------------------------------------------------------------------------

final: $(RESULTS)/6_final.gds $(FINAL_DEF)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

$(FINAL_DEF): $(RESULTS)/6_final.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, netlist, and the SPEF and Liberty model of each corner serve
# every grade. Each grade has its own folder with a stand-alone SDC of each
# mode and corner, the block's timing from those views alone, and the power
# report of each workload of the power check at the grade's bench period.
HANDOFF_MODES   = func scan_shift
HANDOFF_CORNERS = ss ff
HANDOFF_PAIRS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
grade_views     = $(VIEWS)/grade_$(1)
HANDOFF_SDCS    = $(foreach grade,$(GRADES),$(foreach pair,$(HANDOFF_PAIRS),$(call grade_views,$(grade))/$(DESIGN)_$(pair).sdc))
HANDOFF_TIMING  = $(foreach grade,$(GRADES),$(foreach pair,$(HANDOFF_PAIRS),\
                    $(call grade_views,$(grade))/timing/$(pair).rpt $(call grade_views,$(grade))/timing/$(pair)_flow.rpt))
POWER_VIEWS     = $(foreach grade,$(GRADES),$(foreach run,$(CHECK_POWER_RUNS),$(call grade_views,$(grade))/$(DESIGN)_power_$(run).rpt))

VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
             $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
             $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef \
             $(HANDOFF_SDCS) $(HANDOFF_TIMING) $(POWER_VIEWS)

# The pin table goes to the views and is compared with the committed one by
# views-compare.
views: $(VIEW_FILES) $(PIN_TABLE)

$(VIEWS)/$(DESIGN).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(VIEW_RESULTS)/6_final.odb $(STAMPS)/abstract.sum
	mkdir -p $(VIEWS)
	LAYOUT_IN=$< VIEWS=$(VIEWS) DESIGN=$(DESIGN) NOTCH_AREA="$(NOTCH_AREA)" \
	  $(LAYOUT_SCRIPT) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 || (tail -20 $(VIEWS)/abstract.log; exit 1)

# The Liberty models are timed from the SDC without its driving cells, which
# would otherwise be counted into every arc, at the layout's grade. Each
# corner is written in a session of its own.
$(VIEWS)/timing.sdc: $(STAMPS)/views.sum
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEW_RESULTS)/6_final.odb $(VIEWS)/timing.sdc
	LAYOUT_IN=$< VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/timing.sdc VIEWS=$(VIEWS) DESIGN=$(DESIGN) \
	  CORNER_LIBS="$(VIEW_LIBS_$*)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(LAYOUT_SCRIPT) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || (tail -20 $(VIEWS)/views_$*.log; exit 1)

# The flow's SDC sources the sign-off helper and branches on the sign-off
# mode, so it is resolved here, grade by grade, mode by mode and corner by
# corner, into an SDC that holds only literal commands. The timing of each is
# then read back in plain OpenSTA from the views and the kit's Liberty alone.
# $(1) grade, $(2) mode, $(3) corner
define handoff_rules
$(call grade_views,$(1))/$(DESIGN)_$(2)_$(3).sdc: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_$(3).spef \
                                  constraints/$(DESIGN)_$(2).sdc flow/handoff_sdc.tcl grades.mk
	mkdir -p $$(@D)
	SAMPLE_PERIOD=$(SAMPLE_PERIOD_$(1)) DESIGN=$(DESIGN) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SOURCE=constraints/$(DESIGN)_$(2).sdc \
	  HANDOFF_OUT=$$@ VIEW_NETLIST=$(VIEWS)/$(DESIGN).v VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(3).spef \
	  VIEW_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(VIEW_LIBS_$(3))" \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/handoff_sdc.tcl > $$(@D)/handoff_sdc_$(2)_$(3).log 2>&1 \
	  || (tail -20 $$(@D)/handoff_sdc_$(2)_$(3).log; rm -f $$@; exit 1)
	grep "^handoff_sdc:" $$(@D)/handoff_sdc_$(2)_$(3).log || (tail -20 $$(@D)/handoff_sdc_$(2)_$(3).log; rm -f $$@; exit 1)

$(call grade_views,$(1))/timing/$(2)_$(3).rpt: $(call grade_views,$(1))/$(DESIGN)_$(2)_$(3).sdc flow/handoff_timing.tcl
	mkdir -p $$(@D)
	DESIGN=$(DESIGN) TIMING_LABEL="$(2) $(3) hand-off" TIMING_SDC=$$< \
	  VIEW_NETLIST=$(VIEWS)/$(DESIGN).v VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(3).spef CORNER_LIBS="$(VIEW_LIBS_$(3))" \
	  sta -no_init -threads $(NUM_CORES) -exit flow/handoff_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	grep "^$(2) $(3) hand-off: setup" $$@.log || (tail -20 $$@.log; exit 1)
	mv $$@.log $$@

# The same views timed with the flow's SDC and the sign-off helper, against
# which the hand-off SDC is compared
$(call grade_views,$(1))/timing/$(2)_$(3)_flow.rpt: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_$(3).spef \
                                    constraints/$(DESIGN)_$(2).sdc flow/handoff_timing.tcl grades.mk
	mkdir -p $$(@D)
	SAMPLE_PERIOD=$(SAMPLE_PERIOD_$(1)) DESIGN=$(DESIGN) TIMING_LABEL="$(2) $(3) flow" \
	  TIMING_SDC=constraints/$(DESIGN)_$(2).sdc TIMING_FLOW_MODE=$(2) \
	  VIEW_NETLIST=$(VIEWS)/$(DESIGN).v VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(3).spef CORNER_LIBS="$(VIEW_LIBS_$(3))" \
	  VIEW_LEFS="$(LAYOUT_LEFS)" \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/handoff_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	grep "^$(2) $(3) flow: setup" $$@.log || (tail -20 $$@.log; exit 1)
	mv $$@.log $$@
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_rules,$(grade),$(mode),$(corner))))))

# Power of each workload, as the power check computed it at the typical
# corner and the grade's bench period. make signoff runs that check for every
# grade before the views.
define power_view_rules
$(call grade_views,$(1))/$(DESIGN)_power_%.rpt: $(CHECK_BUILD)/power/$(1)/$(CHECK_STAGE)/%.result flow/power_views.tcl
	mkdir -p $$(@D)
	tclsh flow/power_views.tcl $(CHECK_BUILD)/power/$(1)/$(CHECK_STAGE) $$* $$@
endef
$(foreach grade,$(GRADES),$(eval $(call power_view_rules,$(grade))))

# Pin table of the integration notes, committed with its generator
pin-table: $(PIN_TABLE)

$(PIN_TABLE): $(VIEW_DEF) flow/pin_table.tcl
	mkdir -p $(@D)
	PIN_DEF=$< PIN_TABLE=$@ NOTCH_AREA="$(NOTCH_AREA)" PIN_LEFS="$(LAYOUT_LEFS)" \
	  openroad -no_init -threads 1 -exit flow/pin_table.tcl > $(BUILD)/pin_table.log 2>&1 \
	  || (tail -20 $(BUILD)/pin_table.log; exit 1)
	grep "^pin_table:" $(BUILD)/pin_table.log

# ------------------------------------------------------------------------------
# Reports and picture
# ------------------------------------------------------------------------------

reports: $(RESULTS)/3_place.odb $(STAMPS)/reports.sum
	mkdir -p $(BUILD)/reports
	LAYOUT_IN=$< REPORT_SDC=$(RESULTS)/3_place.sdc REPORT_LIBS="$(SYNTH_LIBS) $(SRAM_LIBS)" \
	  NOTCH_AREA="$(NOTCH_AREA)" FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) flow/report_placement.tcl > $(BUILD)/reports/placement.rpt 2>&1
	grep -A14 "Cells and area" $(BUILD)/reports/placement.rpt

# Extracted slack of the final database, by mode and corner
timing: $(foreach mode,func scan_shift,$(foreach corner,ss ff,$(BUILD)/reports/timing_$(mode)_$(corner).rpt))

report_corner = $(lastword $(subst _, ,$(1)))
report_mode   = $(patsubst %_$(call report_corner,$(1)),%,$(1))

$(BUILD)/reports/timing_%.rpt: $(RESULTS)/6_final.odb $(STAMPS)/reports.sum
	mkdir -p $(BUILD)/reports
	LAYOUT_IN=$< REPORT_MODE=$(call report_mode,$*) REPORT_CORNER=$(call report_corner,$*) \
	  REPORT_SDC=constraints/$(DESIGN)_$(call report_mode,$*).sdc REPORT_SPEF=$(BUILD)/reports/$*.spef \
	  CORNER_LIBS="$(VIEW_LIBS_$(call report_corner,$*))" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(LAYOUT_SCRIPT) flow/report_timing.tcl > $@ 2>&1
	grep -E "^(worst|tns)" $@

# Hold at FF of every input pin of the two tap-set macros, whose clocks come
# through their own gates early, with the macros' clock arrivals
TAPSET_INPUT_PINS  = 528
TAPSET_HOLD_MARGIN = 0

tapset-hold: $(BUILD)/reports/tapset_hold_ff.rpt

$(BUILD)/reports/tapset_hold_ff.rpt: $(RESULTS)/6_final.odb flow/tapset_hold.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	LAYOUT_IN=$< REPORT_SDC=$(FUNC_SDC) REPORT_SPEF=$(@D)/tapset_hold_ff.spef CORNER_LIBS="$(VIEW_LIBS_ff)" \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TAPSET_INPUT_PINS=$(TAPSET_INPUT_PINS) TAPSET_HOLD_MARGIN=$(TAPSET_HOLD_MARGIN) \
	  $(LAYOUT_SCRIPT) flow/tapset_hold.tcl > $@.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)  tapset_hold" $@.log || { tail -20 $@.log; exit 1; }; \
	[ $$status -eq 0 ] && grep -q "^PASS  tapset_hold" $@.log && mv $@.log $@

# Setup from scan_en to every SE pin of the scan flops and clock gates in the
# shift mode, at SS on the final database
SCAN_ENABLE_RPT = $(BUILD)/reports/scan_enable_timing.rpt

scan-enable-timing: $(SCAN_ENABLE_RPT)

scan_enable_check = LAYOUT_IN=$(RESULTS)/6_final.odb REPORT_SDC=$(1) REPORT_SPEF=$(BUILD)/reports/scan_shift_ss.spef \
                      CORNER_LIBS="$(VIEW_LIBS_ss)" $(LAYOUT_SCRIPT) checks/scan_enable_timing.tcl > $(2) 2>&1

$(SCAN_ENABLE_RPT): $(BUILD)/reports/timing_scan_shift_ss.rpt checks/scan_enable_timing.tcl $(SHIFT_SDC)
	@$(call scan_enable_check,$(SHIFT_SDC),$@.log); \
	$(VERDICT) scan_enable_timing $@.log $$? && mv $@.log $@

# The check must fail with scan_en held at 1 by case analysis.
SCAN_ENABLE_FAULT_DIR = $(BUILD)/faults/scan_enable_case

.PHONY: scan-enable-timing fault-scan-enable-case
fault-scan-enable-case: $(BUILD)/reports/timing_scan_shift_ss.rpt
	@mkdir -p $(SCAN_ENABLE_FAULT_DIR)
	@{ cat $(SHIFT_SDC); echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(SCAN_ENABLE_FAULT_DIR)/scan_shift.sdc
	@$(call scan_enable_check,$(SCAN_ENABLE_FAULT_DIR)/scan_shift.sdc,$(SCAN_ENABLE_FAULT_DIR)/check.log); \
	if line=$$(grep -m1 "^FAIL  scan_enable_timing  .*no timed setup path" $(SCAN_ENABLE_FAULT_DIR)/check.log); then \
	  echo "PASS  fault_scan_enable_case  caught: $$line"; \
	else echo "FAIL  fault_scan_enable_case  the check did not fail with scan_en held by case analysis"; exit 1; fi

image: $(BUILD)/layout.png

# Small copy of the layout picture for the README, committed with its source
# named
picture: doc/images/layout.png

doc/images/layout.png: $(BUILD)/layout.png
	mkdir -p $(@D)
	convert $< -resize 480x480 -strip -colors 128 \
	  -set comment "generated by make picture from flow/layout_image.tcl" $@

$(BUILD)/layout.png: $(FINAL_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< IMAGE=$@ \
	  openroad -no_init -exit flow/layout_image.tcl > $(BUILD)/layout_image.log 2>&1

# ------------------------------------------------------------------------------
# Early sign-off and floorplan checks
# ------------------------------------------------------------------------------

$(PLACED_DEF): $(RESULTS)/3_place.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

$(FLOORPLAN_DEF_OUT): $(RESULTS)/2_floorplan.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

# Early sign-off of the placed layout at every grade
early: $(PLACED_DEF)
	status=0; \
	for config in $(GRADE_CONFIGS); do \
	  signoff run $$config --early $(PLACED_DEF) || status=1; \
	done; \
	exit $$status

checks: $(FLOORPLAN_DEF_OUT) $(PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF_OUT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit checks/floorplan_targets.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit checks/floorplan_targets.tcl

# The project's own checks and the floorplan check first, since sign-off
# plants its faults in a copy of the files that they build. Then sign-off and
# the hand-off views, whose power reports come from the power check, and the
# comparison of the pins with release 1.3's. Each runs to the end, and any
# one failing fails the target. Sign-off runs at a fixed number of jobs, so
# that a run repeats exactly. SIGNOFF_FLAGS takes --record or --release. The
# two go in runs of their own, since a release compares its figures with the
# record. Four jobs gave the release run (S27). The mutant analysis, which
# has a fixed CPU limit, left a survivor undecided at eight jobs (S22, S24)
# and at six (S26), and decided it at four, though its verdict has also
# varied between runs at one count. Each grade's configuration is run in
# turn on the same layout.
SIGNOFF_JOBS  = 4
SIGNOFF_FLAGS =

.PHONY: views-compare
signoff: $(FINAL_DEF) $(RESULTS)/6_final.gds
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) -k -j 4 own-checks || status=1; \
	for config in $(GRADE_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) views || status=1; \
	$(MAKE) views-compare || status=1; \
	$(MAKE) tapset-hold || status=1; \
	$(MAKE) scan-enable-timing || status=1; \
	$(MAKE) fault-scan-enable-case || status=1; \
	exit $$status

# Chip integration keeps release 1.3's pins: the abstract's pin shapes must
# equal the extract of release 1.3's abstract (run R97) line by line, and the
# pin table that the views write must equal the committed one.
PIN_SHAPES = tests/cases/pin_shapes_release_1_3.txt

views-compare: $(VIEWS)/$(DESIGN).lef $(PIN_TABLE)
	@status=0; \
	tclsh checks/pin_shapes.tcl compare $(VIEWS)/$(DESIGN).lef $(PIN_SHAPES) || status=1; \
	if [ -s $(PIN_TABLE) ] && cmp -s <(grep -v '^\.\.' doc/pins.rst) <(grep -v '^\.\.' $(PIN_TABLE)); then \
	  echo "PASS  views_compare  the pin table of $(VIEWS) equals doc/pins.rst, its source comment aside"; \
	else echo "FAIL  views_compare  the pin table of $(VIEWS) differs from doc/pins.rst"; status=1; fi; \
	exit $$status

# The comparison must fail on an abstract with one pin moved one track.
PIN_FAULT_DIR = $(BUILD)/faults/pin_move

.PHONY: fault-pin-move
fault-pin-move: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(PIN_FAULT_DIR)
	@tclsh tests/faults/pin_move.tcl $< $(PIN_FAULT_DIR)/$(DESIGN).lef
	@if tclsh checks/pin_shapes.tcl compare $(PIN_FAULT_DIR)/$(DESIGN).lef $(PIN_SHAPES) > $(PIN_FAULT_DIR)/compare.log; then \
	  echo "FAIL  fault_pin_move  pin_shapes passed on a moved pin"; exit 1; \
	elif line=$$(grep -m1 "^FAIL  pin_shapes  .*differ" $(PIN_FAULT_DIR)/compare.log); then \
	  echo "PASS  fault_pin_move  caught: $$line"; \
	else echo "FAIL  fault_pin_move  pin_shapes failed without a FAIL line of a difference"; exit 1; fi

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Sign-off groups run on every landing, the mutant check in a step of its
# own
CI_SIGNOFF_CHECKS = lock,design,bench,coverage

# The flow runs at full size through the final database.
CI_FLOW_TARGET = final

FLOW_GATE_DIR = build/ci/flow_gate

.PHONY: ci ci-signoff flow-gate

# ------------------------------------------------------------------------------
# Sequence
# ------------------------------------------------------------------------------

# Each step is a make call of its own, so that it sees the databases that the
# step before it wrote. The first step that fails ends the run.
CI_STEPS = grade-files-check ci-signoff ci-mutants $(CI_FLOW_TARGET) equivalence early checks flow-gate scan-enable-timing

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

ci-signoff:
	status=0; \
	for config in $(GRADE_CONFIGS); do \
	  signoff run $$config --only $(CI_SIGNOFF_CHECKS) || status=1; \
	done; \
	exit $$status

# The mutant check of both grades, each at the sign-off's job count, side by
# side, each in a folder of its own. With --only, a failed check still
# ends the run with SIGNOFF PARTIAL, so the check's own line is read.
CI_MUTANTS_DIR = build/ci/mutants
CI_MUTANT_RUNS = $(addprefix ci-mutants-,$(basename $(notdir $(GRADE_CONFIGS))))

.PHONY: ci-mutants $(CI_MUTANT_RUNS)
ci-mutants:
	$(MAKE) --no-print-directory -k -j 2 $(CI_MUTANT_RUNS)

$(CI_MUTANT_RUNS): ci-mutants-%:
	@mkdir -p $(CI_MUTANTS_DIR)
	@signoff run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI_MUTANTS_DIR)/$* \
	  > $(CI_MUTANTS_DIR)/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) +mutants|note: (survivor|all: set aside|control: set aside)|^SIGNOFF' $(CI_MUTANTS_DIR)/$*.log; \
	grep -qE '^PASS +mutants' $(CI_MUTANTS_DIR)/$*.log && [ $$status -eq 0 ]

# Every grade's design description is design.json with the grade's bench
# period on the sample clock. make grade-files writes them, and grade-files
# compares the committed ones with what it would write.
grade_design = sed -e 's/"period_ns": $(BENCH_PERIOD_1450),/"period_ns": $(BENCH_PERIOD_$(1)),/' \
                   -e 's/"target_ns": $(BENCH_PERIOD_1450)$$/"target_ns": $(call grade_target,$(1))/' design.json
grade_target = $(shell echo $(SAMPLE_PERIOD_$(1)) | awk '{ printf "%.4f", $$1 / 1000 }')
GRADE_FILES_DIR = build/grades

.PHONY: grade-files grade-files-check
grade-files:
	$(foreach grade,$(filter-out 1450,$(GRADES)),$(call grade_design,$(grade)) > $(GRADE_DESIGN_$(grade));)

grade-files-check:
	@mkdir -p $(GRADE_FILES_DIR)
	@status=0; \
	$(foreach grade,$(filter-out 1450,$(GRADES)),\
	  $(call grade_design,$(grade)) > $(GRADE_FILES_DIR)/$(notdir $(GRADE_DESIGN_$(grade))); \
	  if [ $$(diff design.json $(GRADE_FILES_DIR)/$(notdir $(GRADE_DESIGN_$(grade))) | grep -c '^>') -ne 2 ]; then \
	    echo "FAIL  grade_files  $(GRADE_DESIGN_$(grade)): the sample clock's period and target were not both replaced"; status=1; \
	  elif ! cmp -s $(GRADE_FILES_DIR)/$(notdir $(GRADE_DESIGN_$(grade))) $(GRADE_DESIGN_$(grade)); then \
	    echo "FAIL  grade_files  $(GRADE_DESIGN_$(grade)) differs from design.json with the grade's sample clock (make grade-files)"; status=1; \
	  else \
	    echo "PASS  grade_files  $(GRADE_DESIGN_$(grade)) is design.json with a sample period of $(BENCH_PERIOD_$(grade)) ns"; \
	  fi;) \
	exit $$status

# Unconstrained endpoints, placement, supply nets, routing and slack of the
# last stage reached, against signoff/open_items
flow-gate:
	mkdir -p $(FLOW_GATE_DIR)
	GATE_DIR=$(CURDIR)/$(FLOW_GATE_DIR) GATE_PENDING=$(CURDIR)/signoff/open_items GATE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/checks/flow_gate.tcl \
	  LOG_DIR=$(CURDIR)/$(FLOW_GATE_DIR) RUN_LOG_NAME_STEM=flow_gate run
