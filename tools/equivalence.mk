# ==============================================================================
# equivalence.mk  Layout netlist proved against the RTL with eqcheck
# ==============================================================================

EQUIVALENCE_DIR     = build/ci/equivalence
EQUIVALENCE_INPUTS  = $(EQUIVALENCE_DIR)/in
EQUIVALENCE_REMOVED = scan_out
EQUIVALENCE_BUDGET  = 900
EQUIVALENCE_RTL     = $(RTL_FILES)
EQUIVALENCE_LAYOUT  =
SYNTH_STAGES        = $(BUILD)/synth/stages

.PHONY: equivalence equivalence-eco

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------

$(EQUIVALENCE_INPUTS)/reference.v: $(EQUIVALENCE_RTL) tools/equivalence.mk
	mkdir -p $(EQUIVALENCE_INPUTS)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS) $(SRAM_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) --threads $(NUM_CORES) \
	  --findings $(EQUIVALENCE_INPUTS)/reference.findings -o $@ $(EQUIVALENCE_RTL) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (cat $(EQUIVALENCE_DIR)/reference.log; exit 1)

# ------------------------------------------------------------------------------
# Proof of the last layout
# ------------------------------------------------------------------------------

# The last stage reached is the latest database that is newer than the one
# before it, so that a stale route from an older run is never taken. eqcheck
# refuses paths through a link and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
equivalence: $(EQUIVALENCE_INPUTS)/reference.v $(or $(EQUIVALENCE_LAYOUT),$(RESULTS)/3_place.odb)
	layout=$(RESULTS)/3_place.odb; \
	for stage in 4_cts 5_route 6_final; do \
	  [ $(RESULTS)/$$stage.odb -nt $$layout ] || break; \
	  layout=$(RESULTS)/$$stage.odb; \
	done; \
	if [ -n "$(EQUIVALENCE_LAYOUT)" ]; then layout=$(EQUIVALENCE_LAYOUT); fi; \
	echo "Equivalence of $$layout"; \
	LAYOUT_IN=$$layout NETLIST_OUT=$(EQUIVALENCE_INPUTS)/$(DESIGN)_layout.v \
	  NETLIST_COMPARED=$(EQUIVALENCE_INPUTS)/netlist.v REMOVED_PORTS="$(EQUIVALENCE_REMOVED)" \
	  $(LAYOUT_SCRIPT) tools/equivalence_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 \
	  || (cat $(EQUIVALENCE_DIR)/netlist.log; exit 1)
	rm -rf $(EQUIVALENCE_INPUTS)/stages; hints=; \
	if [ -f $(SYNTH_STAGES)/hints.lec ]; then \
	  cp -r $(SYNTH_STAGES) $(EQUIVALENCE_INPUTS)/stages; hints="'in/stages'"; \
	fi; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS) $(SRAM_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@HINTS@|$$hints|; s|@THREADS@|$(NUM_CORES)|; s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
	    tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && rm -f report.json eqcheck.log && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$status; }

# ------------------------------------------------------------------------------
# Proof of an ECO's final layout against the patched RTL
# ------------------------------------------------------------------------------

# The hints are release 1.2's synthesis's, since the ECO's layout netlist
# descends from that netlist and not from the ECO's own synthesis.
equivalence-eco: $(ECO_APPLIED) $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_DIR=build/ci/equivalence_$(ECO) \
	  EQUIVALENCE_RTL="$(ECO_RTL_FILES)" EQUIVALENCE_LAYOUT=$(ECO_RESULTS)/6_final.odb
