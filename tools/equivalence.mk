# ==============================================================================
# equivalence.mk  Layout netlist proved against the RTL with eqcheck
# ==============================================================================

EQUIVALENCE_DIR     = build/ci/equivalence
EQUIVALENCE_INPUTS  = $(EQUIVALENCE_DIR)/in
EQUIVALENCE_REMOVED = scan_out
EQUIVALENCE_BUDGET  = 900
EQUIVALENCE_RTL     = $(RTL_FILES)
EQUIVALENCE_LAYOUT  =
EQUIVALENCE_NETLIST =
EQUIVALENCE_GOLDEN  =
SYNTH_STAGES        = $(BUILD)/synth/stages

.PHONY: equivalence

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------

# A golden netlist, in place of the RTL, is taken without its scan outputs.
$(EQUIVALENCE_INPUTS)/reference.v: $(or $(EQUIVALENCE_GOLDEN),$(EQUIVALENCE_RTL)) tools/equivalence.mk
	mkdir -p $(EQUIVALENCE_INPUTS)
ifneq ($(EQUIVALENCE_GOLDEN),)
	NETLIST_IN=$(EQUIVALENCE_GOLDEN) NETLIST_OUT=$(EQUIVALENCE_INPUTS)/golden.v NETLIST_COMPARED=$@ \
	  REMOVED_PORTS="$(EQUIVALENCE_REMOVED)" $(LAYOUT_SCRIPT) tools/equivalence_netlist.tcl \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (cat $(EQUIVALENCE_DIR)/reference.log; exit 1)
	echo "/* no boxes: the golden netlist instantiates the macros */" > $@.boxes
else
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS) $(SRAM_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) --threads $(NUM_CORES) \
	  --findings $(EQUIVALENCE_INPUTS)/reference.findings -o $@ $(EQUIVALENCE_RTL) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (cat $(EQUIVALENCE_DIR)/reference.log; exit 1)
endif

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
	echo "Equivalence of $(or $(EQUIVALENCE_NETLIST),$$layout) against $(or $(EQUIVALENCE_GOLDEN),the RTL)"; \
	LAYOUT_IN=$$layout NETLIST_IN=$(EQUIVALENCE_NETLIST) NETLIST_OUT=$(EQUIVALENCE_INPUTS)/$(DESIGN)_layout.v \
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
