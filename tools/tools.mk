# Tools by step: synthesis, place and route, simulation, equivalence. Only this folder names them.
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SYNTH_VERSION = $(shell $(SYNTH) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# synthesis into folder $(1) with LANES = $(2), of the RTL $(3) (the design's own when empty), with the constraints
# $(4) added to the flow's
define synthesis
$(1)/inputs.sha256: $(or $(3),$(RTL)) $(filter-out $(RTL),$(SYNTH_INPUTS)) $(4) tools/synth.tcl tools/unit_cells.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),lanes $(2) $$(SYNTH_VERSION)$(if $(RTL_DEFINES), defines $(RTL_DEFINES)))

$(1)/$(DESIGN).v: $(1)/inputs.sha256
	$(SYNTH) tools/synth.tcl out $(1) top $(DESIGN) lanes $(2) rtl "$(or $(3),$(RTL))" sdc "$(strip $(FLOW_SDC) $(4))" \
		liberty $(SLOW_LIB) macros "$(SRAM_LIBS)" lef "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
		cells $(CELLS_TCL) threads $(THREADS) $(if $(RTL_DEFINES),defines "$(RTL_DEFINES)") > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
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
	$(call stamp,$(filter-out FORCE,$^),lanes $(LANES) $(SYNTH_VERSION)$(if $(RTL_DEFINES), defines $(RTL_DEFINES)))

$(REFERENCE): $(BUILD)/eqcheck/ref/inputs.sha256
	$(SYNTH) ref --top $(DESIGN) -G LANES=$(LANES) $(RTL_DEFINES:%=-D %) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) \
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

# Sequential proof from reset that an RTL patch in tests/cases/mutants changes no output. The patched RTL is the
# reference and the netlist of the unpatched RTL the other side, so the proof rests on equiv for the rest of the
# chain. Registers pair freely, both designs start from both resets held together, and scan_en and test_mode are 0.
MUTANT_WALL ?= 1800

$(BUILD)/mutants/%/ref/$(DESIGN).v: tests/cases/mutants/%.patch $(RTL) $(SLOW_LIB) $(SRAM_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)/rtl && cp $(RTL) $(@D)/rtl/
	patch -s -d $(@D) -p1 < $<
	@if diff -q -r rtl $(@D)/rtl > /dev/null; then echo "$< changes nothing"; exit 1; fi
	$(SYNTH) ref --top $(DESIGN) -G LANES=$(LANES) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) \
		--remove-port scan_out --findings $@.findings -o $@ $(RTL:%=$(@D)/%) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

# verdict.txt holds the exit code, the time and the verdict line, whatever the outcome
.PRECIOUS: $(BUILD)/mutants/%/ref/$(DESIGN).v

$(BUILD)/mutants/%/verdict.txt: $(BUILD)/mutants/%/ref/$(DESIGN).v $(NETLIST) tools/eqcheck_prepare.tcl tools/eqcheck_job.yaml
	@rm -f $@
	run=$$(realpath -m $(@D))/run; \
	tclsh tools/eqcheck_prepare.tcl run $$run top $(DESIGN) netlist $(NETLIST) reference $< \
		hints $(SYNTH_DIR)/hints liberty "$(SLOW_LIB) $(SRAM_LIBS)" clocks "$(CLOCKS)" \
		constants "scan_en=0 test_mode=0" remove scan_out threads $(THREADS) wall $(MUTANT_WALL) \
		mode reset reset "rst_core_n=0 rst_reg_n=0" reset_cycles 4 || exit 1; \
	cd $$run || exit 1; \
	start=$$(date +%s); $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s: $$(grep -o 'Verdict.*' eqcheck.out || echo 'no verdict')" \
		> $(abspath $@)
