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
include eco/eco1.mk
include tools/tools.mk
include tools/equivalence.mk
include checks/checks.mk

# Layout that the views, the project checks and sign-off read: release 1.2's
# (base) or ECO 1's (eco1)
ifeq ($(LAYOUT_VARIANT),base)
VIEW_RESULTS   = $(RESULTS)
VIEW_DEF       = $(FINAL_DEF)
VIEWS          = $(BUILD)/views
PIN_TABLE      = doc/pins.rst
SIGNOFF_CONFIGS = $(GRADE_CONFIGS)
else
VIEW_RESULTS   = $(ECO_RESULTS)
VIEW_DEF       = $(ECO_FINAL_DEF)
VIEWS          = $(BUILD)/views_$(LAYOUT_VARIANT)
PIN_TABLE      = $(VIEWS)/pins.rst
SIGNOFF_CONFIGS = $(ECO_CONFIGS)
endif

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

.PHONY: all synth floorplan place cts route final views pin-table image picture reports timing early checks signoff clean FORCE

all: views
	$(MAKE) views LAYOUT_VARIANT=$(ECO)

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
# that much. The result goes to the fill cells as 5_2_route.odb.
PORT_SKEW_BOUND        = 28
PORT_SKEW_SLACK_MARGIN = 5
PORT_SKEW_DIR          = $(BUILD)/port_skew
config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route_repaired.odb $(STAMPS)/port_skew.sum
	mkdir -p $(PORT_SKEW_DIR)
	LAYOUT_IN=$< LAYOUT_OUT=$(RESULTS)/5_2_route.odb LAYOUT_SDC=$(FUNC_SDC) \
	  SLOW_LIBS="$(VIEW_LIBS_ss)" FAST_LIBS="$(VIEW_LIBS_ff)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_DIR=flow ECO_DIR=$(PORT_SKEW_DIR) \
	  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) \
	  PORT_SKEW_BOUND=$(PORT_SKEW_BOUND) PORT_SKEW_SLACK_MARGIN=$(PORT_SKEW_SLACK_MARGIN) \
	  $(LAYOUT_SCRIPT) flow/port_skew_eco.tcl > $(BUILD)/logs/port_skew_eco.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/port_skew_eco.log; exit 1)
	grep -E "^Port skew (before|after): .*(worst|mean)|registers moved" $(BUILD)/logs/port_skew_eco.log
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

# The pin table in doc/ follows release 1.2's final DEF, so that a changed
# layout shows as a change of that committed file. An ECO's pin table goes
# to its views and is compared with it.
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
	  openroad -no_init -threads 1 -exit flow/pin_table.tcl > $(BUILD)/pin_table_$(LAYOUT_VARIANT).log 2>&1 \
	  || (tail -20 $(BUILD)/pin_table_$(LAYOUT_VARIANT).log; exit 1)
	grep "^pin_table:" $(BUILD)/pin_table_$(LAYOUT_VARIANT).log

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

image: $(BUILD)/layout.png $(BUILD)/layout_$(ECO).png

# Small copy of the picture of release 1.3 for the README, committed with its
# source named
picture: doc/images/layout.png

doc/images/layout.png: $(BUILD)/layout_$(ECO).png
	mkdir -p $(@D)
	convert $< -resize 480x480 -strip -colors 128 \
	  -set comment "generated by make picture from flow/layout_image.tcl" $@

$(BUILD)/layout.png: $(FINAL_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< IMAGE=$@ \
	  openroad -no_init -exit flow/layout_image.tcl > $(BUILD)/layout_image.log 2>&1

$(BUILD)/layout_$(ECO).png: $(ECO_FINAL_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< IMAGE=$@ \
	  openroad -no_init -exit flow/layout_image.tcl > $(BUILD)/layout_image_$(ECO).log 2>&1

# ------------------------------------------------------------------------------
# Early sign-off and floorplan checks
# ------------------------------------------------------------------------------

$(PLACED_DEF): $(RESULTS)/3_place.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

$(FLOORPLAN_DEF_OUT): $(RESULTS)/2_floorplan.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

# Early sign-off at every grade, of release 1.2's placed layout and of the
# ECO's final layout
early: $(PLACED_DEF) $(ECO_FINAL_DEF) $(ECO_APPLIED)
	status=0; \
	for config in $(GRADE_CONFIGS); do \
	  signoff run $$config --early $(PLACED_DEF) || status=1; \
	done; \
	for config in $(ECO_CONFIGS); do \
	  signoff run $$config --early $(ECO_FINAL_DEF) || status=1; \
	done; \
	exit $$status

# An ECO's final layout is held to the placed stage's targets as well.
checks: $(FLOORPLAN_DEF_OUT) $(PLACED_DEF) $(if $(filter-out base,$(LAYOUT_VARIANT)),$(VIEW_DEF))
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF_OUT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit checks/floorplan_targets.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit checks/floorplan_targets.tcl
ifneq ($(LAYOUT_VARIANT),base)
	CHECK_STAGE=final CHECK_DEF=$(VIEW_DEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit checks/floorplan_targets.tcl
endif

# The project's own checks and the floorplan check first, since sign-off
# plants its faults in a copy of the files that they build. Then sign-off and
# the hand-off views, whose power reports come from the power check. Each
# runs to the end, and any one failing fails the target. Sign-off runs at a
# fixed number of jobs, so that a run repeats exactly. SIGNOFF_FLAGS takes
# --record or --release. The two go in runs of their own, since a release
# compares its figures with the record. Four jobs gave the release run
# (S27). The mutant analysis, which has a fixed CPU limit, left a survivor
# undecided at eight jobs (S22, S24) and at six (S26), and decided it at four,
# though its verdict has also varied between runs at one count.
# Each grade's configuration is run in turn on the same layout.
# make signoff judges release 1.3, ECO 1 on release 1.2's layout, at every
# grade. make signoff-release-1.2 judges release 1.2's own layout with its
# configurations. The two share the layout of release 1.2 and the sign-off
# folders of each configuration's name.
SIGNOFF_JOBS  = 4
SIGNOFF_FLAGS =

# $(1) layout variant
define signoff_steps
	status=0; \
	$(MAKE) checks LAYOUT_VARIANT=$(1) || status=1; \
	$(MAKE) -k -j 4 own-checks LAYOUT_VARIANT=$(1) || status=1; \
	for config in $(if $(filter base,$(1)),$(GRADE_CONFIGS),$(ECO_CONFIGS)); do \
	  signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) views LAYOUT_VARIANT=$(1) || status=1; \
	$(if $(filter base,$(1)),,$(MAKE) views-compare || status=1;) \
	exit $$status
endef

.PHONY: signoff-release-1.2 views-compare
signoff: $(ECO_FINAL_DEF) $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH)
	$(call signoff_steps,eco1)

signoff-release-1.2: $(FINAL_DEF) $(RESULTS)/6_final.gds
	$(call signoff_steps,base)

# The ECO's abstract and pin table must equal release 1.2's. The abstract's
# threshold implant obstructions (LVTN, LVTP, SLVTN, SLVTP) follow the cells'
# thresholds, which the ECO's swaps change, so where the whole files differ
# they are compared without those layers, and the difference is reported.
# The Liberty models are compared arc by arc, and the differences are listed.
without_implants = awk '/^ *LAYER /{skip = ($$2 ~ /^S?LVT[NP]$$/)} /^ *END/{skip = 0} !skip' $(1)
views-compare: $(BUILD)/views/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)
	@mkdir -p $(BUILD)/views_$(ECO)
	@status=0; \
	if cmp -s $(BUILD)/views/$(DESIGN).lef $(BUILD)/views_$(ECO)/$(DESIGN).lef; then \
	  echo "PASS  views_compare  $(BUILD)/views_$(ECO)/$(DESIGN).lef equals release 1.2's"; \
	elif cmp -s <($(call without_implants,$(BUILD)/views/$(DESIGN).lef)) \
	            <($(call without_implants,$(BUILD)/views_$(ECO)/$(DESIGN).lef)); then \
	  echo "PASS  views_compare  $(BUILD)/views_$(ECO)/$(DESIGN).lef equals release 1.2's in its pins and on every routing and cut layer; $$(diff $(BUILD)/views/$(DESIGN).lef $(BUILD)/views_$(ECO)/$(DESIGN).lef | grep -c '^[<>] *RECT') implant rectangles differ"; \
	else echo "FAIL  views_compare  $(BUILD)/views_$(ECO)/$(DESIGN).lef differs from release 1.2's beyond the implant layers"; status=1; fi; \
	if [ -s $(BUILD)/views_$(ECO)/pins.rst ] && \
	   cmp -s <(grep -v '^\.\.' doc/pins.rst) <(grep -v '^\.\.' $(BUILD)/views_$(ECO)/pins.rst); then \
	  echo "PASS  views_compare  the pin table of $(BUILD)/views_$(ECO) equals doc/pins.rst, its source comment aside"; \
	else echo "FAIL  views_compare  the pin table of $(BUILD)/views_$(ECO) differs from doc/pins.rst"; status=1; fi; \
	for corner in $(HANDOFF_CORNERS); do \
	  tclsh flow/liberty_compare.tcl $(BUILD)/views/$(DESIGN)_$$corner.lib \
	    $(BUILD)/views_$(ECO)/$(DESIGN)_$$corner.lib > $(BUILD)/views_$(ECO)/liberty_$$corner.diff || status=1; \
	  head -3 $(BUILD)/views_$(ECO)/liberty_$$corner.diff; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Sign-off groups run on every landing, the mutant check in a step of its
# own
CI_SIGNOFF_CHECKS = lock,design,bench,coverage

# The flow runs at full size through release 1.2's final database, and ECO 1
# on it through detailed routing
CI_FLOW_TARGET = eco-final

FLOW_GATE_DIR = build/ci/flow_gate

.PHONY: ci ci-signoff flow-gate

# ------------------------------------------------------------------------------
# Sequence
# ------------------------------------------------------------------------------

# Each step is a make call of its own, so that it sees the databases that the
# step before it wrote. The first step that fails ends the run.
CI_STEPS = grade-files-check eco-sources ci-signoff ci-mutants $(CI_FLOW_TARGET) equivalence equivalence-eco \
           early checks flow-gate flow-gate-eco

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

ci-signoff: $(ECO_APPLIED)
	status=0; \
	for config in $(GRADE_CONFIGS) $(ECO_CONFIGS); do \
	  signoff run $$config --only $(CI_SIGNOFF_CHECKS) || status=1; \
	done; \
	exit $$status

# The mutant check of every configuration, release 1.2's RTL at both
# grades and the ECO's at both, each at the sign-off's job count and two at
# a time, each in a folder of its own. With --only, a failed check still
# ends the run with SIGNOFF PARTIAL, so the check's own line is read.
CI_MUTANTS_DIR = build/ci/mutants
CI_MUTANT_RUNS = $(addprefix ci-mutants-,$(basename $(notdir $(GRADE_CONFIGS) $(ECO_CONFIGS))))

.PHONY: ci-mutants $(CI_MUTANT_RUNS)
ci-mutants: $(ECO_APPLIED)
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

# $(1) grade, $(2) output folder
eco_files = tclsh checks/eco_files.tcl $(ECO) $(2) $(GRADE_CONFIG_$(1)) $(ECO_CONFIG_$(1)) \
            $(GRADE_DESIGN_$(1)) $(ECO_DESIGN_$(1))

.PHONY: grade-files grade-files-check
grade-files:
	$(foreach grade,$(filter-out 1450,$(GRADES)),$(call grade_design,$(grade)) > $(GRADE_DESIGN_$(grade));)
	$(foreach grade,$(GRADES),$(call eco_files,$(grade),.) > /dev/null;)
	mv $(foreach grade,$(GRADES),$(notdir $(ECO_CONFIG_$(grade)))) signoff/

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
	$(foreach grade,$(GRADES),\
	  $(call eco_files,$(grade),$(GRADE_FILES_DIR)) || status=1; \
	  for file in $(ECO_CONFIG_$(grade)) $(ECO_DESIGN_$(grade)); do \
	    if ! cmp -s $(GRADE_FILES_DIR)/$$(basename $$file) $$file; then \
	      echo "FAIL  grade_files  $$file differs from what make grade-files writes"; status=1; \
	    fi; \
	  done;) \
	exit $$status

# Unconstrained endpoints, placement, supply nets, routing and slack of the
# last stage reached, against signoff/pending
flow-gate:
	mkdir -p $(FLOW_GATE_DIR)
	GATE_DIR=$(CURDIR)/$(FLOW_GATE_DIR) GATE_PENDING=$(CURDIR)/signoff/pending GATE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/checks/flow_gate.tcl \
	  LOG_DIR=$(CURDIR)/$(FLOW_GATE_DIR) RUN_LOG_NAME_STEM=flow_gate run

# The same gate on the ECO's final database, with the ECO's own router report
FLOW_GATE_ECO_DIR = build/ci/flow_gate_$(ECO)

.PHONY: flow-gate-eco
flow-gate-eco:
	mkdir -p $(FLOW_GATE_ECO_DIR)
	GATE_DIR=$(CURDIR)/$(FLOW_GATE_ECO_DIR) GATE_PENDING=$(CURDIR)/signoff/pending GATE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  GATE_STAGE=6_final GATE_DRC_REPORT=$(CURDIR)/$(ECO_WORK)/$(ECO)_route_drc.rpt \
	  $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/checks/flow_gate.tcl \
	  LOG_DIR=$(CURDIR)/$(FLOW_GATE_ECO_DIR) RUN_LOG_NAME_STEM=flow_gate run
