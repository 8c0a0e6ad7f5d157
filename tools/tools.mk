# Tools by step: synthesis, place and route, simulation, equivalence. Only this folder names them.
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SYNTH_VERSION = $(shell $(SYNTH) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# synthesis into folder $(1) with LANES = $(2)
define synthesis
$(1)/inputs.sha256: $(SYNTH_INPUTS) tools/synth.tcl tools/unit_cells.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),lanes $(2) $$(SYNTH_VERSION))

$(1)/$(DESIGN).v: $(1)/inputs.sha256
	$(SYNTH) tools/synth.tcl out $(1) top $(DESIGN) lanes $(2) rtl "$(RTL)" sdc "$(FLOW_SDC)" \
		liberty $(SLOW_LIB) macros "$(SRAM_LIBS)" lef "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
		cells $(CELLS_TCL) threads $(THREADS) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E '^(Note: \[(FLOW-04[0-2]|PROOF-001)\]|ERROR)' $(1)/synth.log || true
	tclsh tools/unit_cells.tcl $(1)/hierarchy.v $(DESIGN) "$(UNIT_MAP)" | tee $(1)/units.txt
endef

$(eval $(call synthesis,$(SYNTH_DIR),$(LANES)))
$(eval $(call synthesis,$(BUILD)/lanes/2,2))
$(eval $(call synthesis,$(BUILD)/lanes/3,3))

# Equivalence of a netlist with the RTL. eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. scan_en is held at 0 and the scan outputs are
# taken off both sides; with two clocks the glitch rule is off.
REFERENCE := $(BUILD)/eqcheck/ref/$(DESIGN).v

$(BUILD)/eqcheck/ref/inputs.sha256: $(RTL) $(SLOW_LIB) $(SRAM_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^),lanes $(LANES) $(SYNTH_VERSION))

$(REFERENCE): $(BUILD)/eqcheck/ref/inputs.sha256
	$(SYNTH) ref --top $(DESIGN) -G LANES=$(LANES) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) \
		--remove-port scan_out --findings $@.findings -o $@ $(RTL) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

# proof of netlist $(2) in run folder eqcheck/$(1)
define equivalence
$(BUILD)/eqcheck/$(1).pass: $(2) $(REFERENCE) tools/eqcheck_prepare.tcl tools/eqcheck_job.yaml
	@rm -f $$@
	tclsh tools/eqcheck_prepare.tcl run $$(realpath $(BUILD)/eqcheck)/$(1) top $(DESIGN) netlist $(2) reference $(REFERENCE) \
		hints $(SYNTH_DIR)/hints liberty "$(SLOW_LIB) $(SRAM_LIBS)" clocks "$(CLOCKS)" constants scan_en=0 \
		remove scan_out threads $(THREADS) wall 3600
	cd $$(realpath $(BUILD)/eqcheck)/$(1) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
		grep 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$$$status
	echo '$$(EQUIV_VERSION)' > $$@
endef

$(eval $(call equivalence,synth,$(NETLIST)))
$(eval $(call equivalence,place,$(PLACED_NETLIST)))

equiv: $(BUILD)/eqcheck/synth.pass
equiv-place: $(BUILD)/eqcheck/place.pass
