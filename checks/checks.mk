# ==============================================================================
# checks.mk  Project checks of the targets outside sign-off
# ==============================================================================

include tools/checks.mk
include grades.mk

FLOW_HOME ?= /opt/orfs/flow

# The including makefile keeps its own default goal.
CHECK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The layout stage whose database the checks read. Until the final database
# exists, CHECK_STAGE=3_place takes the placed one, which has the scan chains
# but no clock tree and no parasitics.
CHECK_STAGE ?= 6_final
CHECK_TOP    = maggiore_tr

# The layout variant names the flow's results folder of the layout checked.
LAYOUT_VARIANT      ?= base
CHECK_BUILD          = build/checks
CHECK_SOURCES        = .
CHECK_SYNTH_NETLIST ?= build/flow/synth/maggiore_tr.v
CHECK_FLOW_RESULTS ?= build/flow/results/asap7/maggiore_tr/$(LAYOUT_VARIANT)
CHECK_FLOW_LOGS    ?= build/flow/logs/asap7/maggiore_tr/base
CHECK_RTL_DIR      ?= $(CHECK_SOURCES)/rtl

CHECK_LAYOUT   = $(CHECK_BUILD)/layout/$(CHECK_STAGE)
CHECK_RECORD  ?= $(CHECK_BUILD)/results.txt
CHECK_TIMEOUT  = timeout 3600
CHECK_STA      = sta -no_init -threads 4 -exit
CHECK_OPENROAD = openroad -no_init -threads 4 -exit
VERDICT        = tclsh checks/verdict.tcl

# Limits, from the specification's targets
CHECK_SLVT_MAX_PCT   = 32
CHECK_GATED_MIN_PCT  = 90
CHECK_IDLE_MAX_PCT   = 15
CHECK_SINGLE_MAX_PCT = 60
CHECK_SCAN_CHAINS    = 16

# Own power goals of release 1.4, by grade
CHECK_STDCELL_MAX_1450 = 44.3
CHECK_STDCELL_MAX_1500 = 45.9
CHECK_CLOCK_GAP_MAX    = 0.5
CHECK_SRAM_IDLE_MAX    = 1.5

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_SRAMS    = fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256

check_cell_libs = AO_%_$(1)_nldm_211120.lib.gz INVBUF_%_$(1)_nldm_220122.lib.gz \
                  OA_%_$(1)_nldm_211120.lib.gz SEQ_%_$(1)_nldm_220123.lib \
                  SIMPLE_%_$(1)_nldm_211120.lib.gz
check_libs = $(foreach vt,LVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(call check_cell_libs,$(1))))) \
             $(foreach name,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lib/NLDM/$(name).lib)

CHECK_POWER_CORNER = TT
CHECK_SLOW_LIBS    = $(call check_libs,SS)
CHECK_TYPICAL_LIBS = $(call check_libs,$(CHECK_POWER_CORNER))
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach name,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lef/$(name).lef)

# ------------------------------------------------------------------------------
# Simulation sources
# ------------------------------------------------------------------------------

CHECK_RTL         = $(wildcard $(CHECK_RTL_DIR)/*.sv)
CHECK_CELL_MODELS = $(CHECK_BUILD)/cells/asap7_cells.v
CHECK_SIM_MODELS  = checks/clock_gate_cell.sv $(wildcard model/macros/*.sv)
CHECK_BENCH       = $(addprefix $(CHECK_SOURCES)/,model/maggiore_tr_model_pkg.sv model/maggiore_tr_model.sv \
                    tb/tb_read_signal.sv tb/tb_interpolator_table.sv tb/tb.sv)

$(CHECK_CELL_MODELS): checks/cell_models.tcl
	mkdir -p $(@D)
	tclsh checks/cell_models.tcl $@ $(CHECK_PLATFORM)/verilog/stdcell L SL

# ------------------------------------------------------------------------------
# Layout copy: netlist, DEF, parasitics and scan stitch
# ------------------------------------------------------------------------------

CHECK_ROUTED      = $(filter 5_route 6_final,$(CHECK_STAGE))
CHECK_LAYOUT_SPEF = $(if $(CHECK_ROUTED),$(CHECK_LAYOUT).spef)
CHECK_STITCH_LOG  = $(CHECK_BUILD)/layout/stitch.log

$(CHECK_LAYOUT).odb: $(CHECK_FLOW_RESULTS)/$(CHECK_STAGE).odb
	mkdir -p $(@D)
	cp $< $@

$(CHECK_LAYOUT).v $(CHECK_LAYOUT).def $(CHECK_LAYOUT_SPEF) &: $(CHECK_LAYOUT).odb checks/layout_export.tcl
	EXPORT_DB=$< EXPORT_PREFIX=$(CHECK_LAYOUT) \
	  EXPORT_RCX_RULES=$(if $(CHECK_ROUTED),$(CHECK_PLATFORM)/rcx_patterns.rules) \
	  $(CHECK_TIMEOUT) $(LAYOUT_RUN) checks/layout_export.tcl > $(CHECK_LAYOUT).export.log 2>&1 \
	  || (tail -20 $(CHECK_LAYOUT).export.log; exit 1)

$(CHECK_STITCH_LOG): $(CHECK_FLOW_LOGS)/3_1_place_gp_skip_io.log
	mkdir -p $(@D)
	cp $< $@

.PHONY: own-checks check-vt-mix check-gating check-gating-synth check-gating-layout \
        check-power check-power-ratios check-power-goals check-power-grades check-loop-latency check-reset-known check-reset-known-rtl \
        check-reset-known-synth check-scan-shift

own-checks: check-vt-mix check-gating check-power-grades check-loop-latency check-reset-known check-scan-shift

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------

CHECK_VT_DESIGN ?= $(CHECK_LAYOUT).def

check-vt-mix: $(CHECK_VT_DESIGN)
	@mkdir -p $(CHECK_BUILD)/vt_mix
	@CHECK_DESIGN=$(CHECK_VT_DESIGN) CHECK_TOP=$(CHECK_TOP) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_SLVT_MAX_PCT=$(CHECK_SLVT_MAX_PCT) \
	  $(CHECK_TIMEOUT) $(CHECK_OPENROAD) checks/vt_mix.tcl > $(CHECK_BUILD)/vt_mix/vt_mix.log 2>&1; \
	  $(VERDICT) vt_mix $(CHECK_BUILD)/vt_mix/vt_mix.log $$? $(CHECK_RECORD)

# ------------------------------------------------------------------------------
# Gating share, on the synthesized and the layout netlist
# ------------------------------------------------------------------------------

check-gating: check-gating-synth check-gating-layout

check_gating = mkdir -p $(CHECK_BUILD)/gating; \
  CHECK_NETLIST=$(1) CHECK_TOP=$(CHECK_TOP) CHECK_LIBS="$(CHECK_SLOW_LIBS)" \
  CHECK_GATED_MIN_PCT=$(CHECK_GATED_MIN_PCT) \
  $(CHECK_TIMEOUT) $(CHECK_STA) checks/gating_share.tcl > $(CHECK_BUILD)/gating/$(2).log 2>&1; \
  $(VERDICT) gating_share $(CHECK_BUILD)/gating/$(2).log $$? $(CHECK_RECORD)

check-gating-synth:
	@$(call check_gating,$(CHECK_SYNTH_NETLIST),synth)

check-gating-layout: $(CHECK_LAYOUT).v
	@$(call check_gating,$(CHECK_LAYOUT).v,$(CHECK_STAGE))

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------

# Each run is first simulated on the RTL to find its window, then on the
# netlist with its activity recorded over that window only. The bench runs at
# the sample period of one speed grade (CHECK_GRADE), and each grade has a
# folder of its own.
CHECK_GRADE         ?= $(LAYOUT_GRADE)
CHECK_BENCH_PERIOD   = $(BENCH_PERIOD_$(CHECK_GRADE))
CHECK_POWER_NETLIST ?= $(CHECK_LAYOUT).v
CHECK_POWER_SPEF    ?= $(CHECK_LAYOUT_SPEF)
CHECK_POWER_DIR     ?= $(CHECK_BUILD)/power/$(CHECK_GRADE)/$(basename $(notdir $(CHECK_POWER_NETLIST)))
CHECK_POWER_RUNS     = workload idle reader_a reader_b

# The windows and activity files are kept, so that a changed power script
# does not repeat the simulations.
.PRECIOUS: $(CHECK_POWER_DIR)/window_%.log $(CHECK_POWER_DIR)/%.saif $(CHECK_POWER_DIR)/gate_%.log

$(CHECK_POWER_DIR)/window_%.log: $(CHECK_RTL) $(CHECK_BENCH) checks/power_window.sv
	mkdir -p $(@D)
	$(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_INCLUDE)$(CHECK_SOURCES)/model $(CHECK_RTL) $(CHECK_SIM_MODELS) $(CHECK_BENCH) \
	  checks/power_window.sv $(SIM_TOP) tb $(SIM_TOP) power_window +test=$* +period_ns=$(CHECK_BENCH_PERIOD) \
	  > $@ 2>&1 || true

$(CHECK_POWER_DIR)/%.saif $(CHECK_POWER_DIR)/gate_%.log: $(CHECK_POWER_DIR)/window_%.log \
                                                         $(CHECK_POWER_NETLIST) $(CHECK_CELL_MODELS)
	start=$$(sed -n 's/^WINDOW $* start_ps \([0-9]*\)$$/\1/p' $<); \
	if [ -z "$$start" ]; then echo "FAIL  power_ratios  no window in $<"; exit 1; fi; \
	$(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_RANDOM_DUT) \
	  $(call SIM_ACTIVITY,$(@D)/$*.saif,$$start) $(SIM_INCLUDE)$(CHECK_SOURCES)/model \
	  $(CHECK_CELL_MODELS) $(CHECK_SIM_MODELS) $(CHECK_POWER_NETLIST) $(CHECK_BENCH) \
	  checks/power_window.sv $(SIM_TOP) tb $(SIM_TOP) power_window +test=$* +period_ns=$(CHECK_BENCH_PERIOD) \
	  > $(@D)/gate_$*.log 2>&1 || true

# $(1) run, $(2) activity file, $(3) result file
power_report = POWER_WORKLOAD=$(1) POWER_NETLIST=$(CHECK_POWER_NETLIST) POWER_TOP=$(CHECK_TOP) \
  POWER_ACTIVITY=$(2) POWER_SCOPE=tb/dut POWER_SPEF="$(CHECK_POWER_SPEF)" \
  POWER_LEFS="$(CHECK_LEFS)" POWER_LIBS="$(CHECK_TYPICAL_LIBS)" POWER_CORNER=$(CHECK_POWER_CORNER) \
  POWER_SDC=constraints/maggiore_tr_func.sdc SAMPLE_PERIOD=$(SAMPLE_PERIOD_$(CHECK_GRADE)) POWER_RESULT=$(3) \
  $(CHECK_TIMEOUT) $(CHECK_OPENROAD) checks/power_report.tcl > $(basename $(3)).power.log 2>&1 \
  || { grep "^FAIL" $(basename $(3)).power.log || echo "FAIL  power_ratios  power of $(1) failed (log $(basename $(3)).power.log)"; exit 1; }

$(CHECK_POWER_DIR)/%.result: $(CHECK_POWER_DIR)/%.saif $(CHECK_POWER_SPEF) checks/power_report.tcl
	$(call power_report,$*,$<,$@)

# check-power-ratios judges a power folder as it stands.
check_power_ratios = tclsh checks/power_ratios.tcl $(CHECK_POWER_DIR) $(CHECK_IDLE_MAX_PCT) $(CHECK_SINGLE_MAX_PCT) \
  $(CHECK_BENCH_PERIOD) \
  > $(CHECK_POWER_DIR)/ratios.log 2>&1; \
  $(VERDICT) power_ratios $(CHECK_POWER_DIR)/ratios.log $$? $(CHECK_RECORD)

check_power_goals = tclsh checks/power_goals.tcl $(CHECK_POWER_DIR) $(CHECK_STDCELL_MAX_$(CHECK_GRADE)) \
  $(CHECK_CLOCK_GAP_MAX) $(CHECK_SRAM_IDLE_MAX) > $(CHECK_POWER_DIR)/goals.log 2>&1; \
  $(VERDICT) power_goals $(CHECK_POWER_DIR)/goals.log $$? $(CHECK_RECORD)

check-power: $(foreach run,$(CHECK_POWER_RUNS),$(CHECK_POWER_DIR)/$(run).result)
	@status=0; \
	$(check_power_ratios) || status=1; \
	$(check_power_goals) || status=1; \
	exit $$status

check-power-ratios:
	@$(check_power_ratios)

check-power-goals:
	@$(check_power_goals)

# The power ratios at the bench period of every grade. The layout copy and
# the cell models are made here first, since a make of each grade would
# otherwise write them at the same time as the other checks of a parallel
# make (a crash in R72).
check-power-grades: $(CHECK_POWER_NETLIST) $(CHECK_POWER_SPEF) $(CHECK_CELL_MODELS)
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -f checks/checks.mk CHECK_GRADE=$$grade check-power || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Power by unit, SRAM and clock subtree
# ------------------------------------------------------------------------------

# Each workload's activity of the power check, split by unit, at every grade
.PHONY: power-units
power-units: $(foreach grade,$(GRADES),$(foreach run,$(CHECK_POWER_RUNS),$(CHECK_BUILD)/power/$(grade)/$(CHECK_STAGE)/$(run).units))

$(CHECK_BUILD)/power/%.units: $(CHECK_BUILD)/power/%.saif $(CHECK_BUILD)/power/%.result checks/power_units.tcl
	POWER_WORKLOAD=$(notdir $*) POWER_NETLIST=$(CHECK_POWER_NETLIST) POWER_SPEF=$(CHECK_POWER_SPEF) \
	  POWER_DEF=$(CHECK_LAYOUT).def POWER_ACTIVITY=$< POWER_REFERENCE=$(CHECK_BUILD)/power/$*.result POWER_UNITS=$@ \
	  POWER_TOP=$(CHECK_TOP) POWER_SCOPE=tb/dut POWER_CORNER=$(CHECK_POWER_CORNER) POWER_SDC=constraints/maggiore_tr_func.sdc \
	  SAMPLE_PERIOD=$(SAMPLE_PERIOD_$(firstword $(subst /, ,$*))) POWER_LEFS="$(CHECK_LEFS)" POWER_LIBS="$(CHECK_TYPICAL_LIBS)" \
	  $(CHECK_TIMEOUT) $(CHECK_OPENROAD) checks/power_units.tcl > $(basename $@).units.log 2>&1 \
	  || { grep "^FAIL" $(basename $@).units.log || tail -5 $(basename $@).units.log; exit 1; }

# ------------------------------------------------------------------------------
# Loop latency, on the RTL of timing_recovery
# ------------------------------------------------------------------------------

check-loop-latency:
	@mkdir -p $(CHECK_BUILD)/loop_latency
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(CHECK_RTL) $(CHECK_SIM_MODELS) checks/loop_latency_tb.sv \
	  $(SIM_TOP) loop_latency_tb > $(CHECK_BUILD)/loop_latency/loop_latency.log 2>&1; \
	  $(VERDICT) loop_latency $(CHECK_BUILD)/loop_latency/loop_latency.log $$? $(CHECK_RECORD)

# ------------------------------------------------------------------------------
# Four-state reset, on the RTL and the synthesized netlist
# ------------------------------------------------------------------------------

check-reset-known: check-reset-known-rtl check-reset-known-synth

check-reset-known-rtl:
	@mkdir -p $(CHECK_BUILD)/reset_known
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(CHECK_RTL) $(CHECK_SIM_MODELS) checks/reset_known_tb.sv \
	  $(SIM_TOP) reset_known_tb +design=RTL > $(CHECK_BUILD)/reset_known/rtl.log 2>&1; \
	  $(VERDICT) reset_known $(CHECK_BUILD)/reset_known/rtl.log $$? $(CHECK_RECORD)

check-reset-known-synth: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_BUILD)/reset_known
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_GATE_FLAGS) $(CHECK_CELL_MODELS) $(CHECK_SIM_MODELS) \
	  $(CHECK_SYNTH_NETLIST) checks/reset_known_tb.sv $(SIM_TOP) reset_known_tb +design=$(notdir $(CHECK_SYNTH_NETLIST)) \
	  > $(CHECK_BUILD)/reset_known/synth.log 2>&1; \
	  $(VERDICT) reset_known $(CHECK_BUILD)/reset_known/synth.log $$? $(CHECK_RECORD)

# ------------------------------------------------------------------------------
# Scan shift, on the layout netlist
# ------------------------------------------------------------------------------

CHECK_SCAN_NETLIST ?= $(CHECK_LAYOUT).v

check-scan-shift: $(CHECK_SCAN_NETLIST) $(CHECK_STITCH_LOG) $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_BUILD)/scan_shift
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_GATE_FLAGS) $(CHECK_CELL_MODELS) $(CHECK_SIM_MODELS) \
	  $(CHECK_SCAN_NETLIST) checks/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb \
	  > $(CHECK_BUILD)/scan_shift/shift.log 2>&1; \
	  tclsh checks/scan_chains.tcl $(CHECK_STITCH_LOG) $(CHECK_BUILD)/scan_shift/shift.log \
	  $(CHECK_SCAN_CHAINS) $(CHECK_SCAN_NETLIST) > $(CHECK_BUILD)/scan_shift/chains.log 2>&1; \
	  $(VERDICT) scan_shift $(CHECK_BUILD)/scan_shift/chains.log $$? $(CHECK_RECORD)

# ------------------------------------------------------------------------------
# Deliberate faults: each check must fail on its bad input
# ------------------------------------------------------------------------------

CHECK_FAULTS = $(CHECK_BUILD)/faults
CHECK_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_RECORD=

# $(1) fault, $(2) check name, $(3) make arguments of the check
expect_failure = mkdir -p $(CHECK_FAULTS); \
  if $(CHECK_MAKE) $(3) > $(CHECK_FAULTS)/$(1).log 2>&1; then \
    echo "FAIL  fault_$(1)  $(2) passed on the bad input (log $(CHECK_FAULTS)/$(1).log)"; exit 1; \
  elif line=$$(grep -m1 "^FAIL  $(2)  " $(CHECK_FAULTS)/$(1).log | grep -v -e "no verdict" -e "timed out"); then \
    echo "PASS  fault_$(1)  caught: $$line"; \
  else \
    echo "FAIL  fault_$(1)  $(2) failed without a measured FAIL line (log $(CHECK_FAULTS)/$(1).log)"; exit 1; \
  fi

# Bad inputs
CHECK_FAULT_DEF   = $(CHECK_FAULTS)/vt_mix/$(CHECK_STAGE).def
CHECK_FAULT_GATES = $(CHECK_FAULTS)/gating/maggiore_tr.v
CHECK_FAULT_SCAN  = $(CHECK_FAULTS)/scan_shift/$(CHECK_STAGE)
CHECK_FAULT_POWER = $(CHECK_FAULTS)/power

$(CHECK_FAULT_DEF): $(CHECK_LAYOUT).def tests/faults/vt_mix_slvt_swap.tcl
	mkdir -p $(@D)
	tclsh tests/faults/vt_mix_slvt_swap.tcl $< $@

$(CHECK_FAULT_GATES): $(CHECK_SYNTH_NETLIST) tests/faults/gating_bypass.tcl
	mkdir -p $(@D)
	tclsh tests/faults/gating_bypass.tcl $< $@

$(CHECK_FAULT_SCAN).v: $(CHECK_LAYOUT).odb tests/faults/scan_cut_chain.tcl
	mkdir -p $(@D)
	FAULT_DB_IN=$< FAULT_DB_OUT=$(CHECK_FAULT_SCAN).odb \
	  $(LAYOUT_RUN) tests/faults/scan_cut_chain.tcl > $(CHECK_FAULT_SCAN).cut.log 2>&1
	EXPORT_DB=$(CHECK_FAULT_SCAN).odb EXPORT_PREFIX=$(CHECK_FAULT_SCAN) \
	  $(LAYOUT_RUN) checks/layout_export.tcl > $(CHECK_FAULT_SCAN).export.log 2>&1

# A copy of the power folder whose idle run has the full-load activity
.PHONY: fault-power-input
fault-power-input: $(foreach run,$(CHECK_POWER_RUNS),$(CHECK_POWER_DIR)/$(run).result)
	rm -rf $(CHECK_FAULT_POWER)
	mkdir -p $(CHECK_FAULT_POWER)
	cp -p $(CHECK_POWER_DIR)/window_*.log $(CHECK_POWER_DIR)/gate_*.log $(CHECK_POWER_DIR)/*.saif \
	  $(CHECK_POWER_DIR)/*.result $(CHECK_FAULT_POWER)/
	sh tests/faults/power_idle_activity.sh $(CHECK_FAULT_POWER)
	$(call power_report,idle,$(CHECK_FAULT_POWER)/idle.saif,$(CHECK_FAULT_POWER)/idle.result)

# RTL copies with a patch applied. A patch whose change is already in the
# sources stops here rather than being taken as reversed.
$(CHECK_FAULTS)/%/rtl: tests/faults/%.patch $(CHECK_RTL)
	rm -rf $@
	mkdir -p $(@D)
	cp -r $(CHECK_RTL_DIR) $@
	cd $(@D) && patch -s --forward -p1 < $(CURDIR)/$<

# Each fault target passes when its check fails with its own FAIL line
.PHONY: own-checks-faults fault-vt-mix fault-gating fault-power fault-loop-latency \
        fault-reset-known fault-scan-shift

own-checks-faults: fault-vt-mix fault-gating fault-power fault-loop-latency fault-reset-known fault-scan-shift

fault-vt-mix: $(CHECK_FAULT_DEF)
	@$(call expect_failure,vt_mix,vt_mix,check-vt-mix CHECK_VT_DESIGN=$<)

fault-gating: $(CHECK_FAULT_GATES)
	@$(call expect_failure,gating,gating_share,check-gating-synth CHECK_SYNTH_NETLIST=$<)

fault-power: fault-power-input
	@$(call expect_failure,power,power_ratios,check-power-ratios CHECK_POWER_DIR=$(CHECK_FAULT_POWER))

fault-loop-latency: $(CHECK_FAULTS)/loop_latency_kick_stages/rtl
	@$(call expect_failure,loop_latency,loop_latency,check-loop-latency CHECK_RTL_DIR=$<)

fault-reset-known: $(CHECK_FAULTS)/reset_known_error_flag/rtl
	@$(call expect_failure,reset_known,reset_known,check-reset-known-rtl CHECK_RTL_DIR=$<)

fault-scan-shift: $(CHECK_FAULT_SCAN).v $(CHECK_STITCH_LOG)
	@$(call expect_failure,scan_shift,scan_shift,check-scan-shift CHECK_SCAN_NETLIST=$<)

.DEFAULT_GOAL := $(CHECK_DEFAULT_GOAL)
