DESIGN := martin_ble
BUILD := build/$(DESIGN)
THREADS := 4
LANES := 2

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all cells views synth lanes equiv equiv-place check-cells check-cells-layout check-cells-fault \
	early early-synth bench bench-fast model-check signoff ir-specified signoff-checks ci clean FORCE

all: synth

# design, from design.json (a derivative names its own)
DESIGN_JSON := design.json
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_DEFINES := $(shell jq -r '(.defines // [])[]' $(DESIGN_JSON))
# The one layout closes at the fast grade's 100 MHz and is signed off at both clocks.
FLOW_SDC := $(shell jq -r '.flow.sdc[]' design_fast.json)
CLOCKS := clk_core clk_reg
ifeq ($(RTL),)
$(error design.json lists no RTL files)
endif

# kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
CORNER_LIBS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_KIT := $(KIT)/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Content stamp: the file is rewritten only when the hashes of its inputs, or the settings given, change. A stage
# that depends on its stamp is therefore redone on a change of content, never on a touched file.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef
FORCE:

# approved cell list
CELLS_DIR := $(BUILD)/cells
CELLS_TCL := $(CELLS_DIR)/cells.tcl
DONT_USE := $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/inputs.sha256: flow/approved_cells.tcl $(CORNER_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(CELLS_TCL): $(CELLS_DIR)/inputs.sha256
	tclsh flow/approved_cells.tcl $(CELLS_DIR) $(CORNER_LIBS) | tee $(CELLS_DIR)/approved_cells.log

$(DONT_USE): $(CELLS_TCL) ;

cells: $(CELLS_TCL)

# Run-time copies of the SRAM views. The Liberty loses the 0.04 ns transition limit of the address and mask pins,
# which no cell meets and which stops repair; the SDC's limit holds there instead. The LEF gains an antenna gate
# area on each input, which the kit's LEF lacks, so that the flow protects the nets into the macros.
VIEWS := $(BUILD)/views
SRAM_LIBS := $(SRAMS:%=$(VIEWS)/%_TT_1p8V_25C.lib)
SRAM_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
KIT_SRAM_VIEWS := $(SRAMS:%=$(SRAM_KIT)/lib/%_TT_1p8V_25C.lib) $(SRAMS:%=$(SRAM_KIT)/lef/%.lef)

LIB_EDIT := /max_transition *: *0\.04 *;/d
LEF_EDIT := s/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/

$(VIEWS)/inputs.sha256: $(KIT_SRAM_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LIB_EDIT) $(LEF_EDIT))

$(VIEWS)/%_TT_1p8V_25C.lib: $(VIEWS)/inputs.sha256
	sed '$(LIB_EDIT)' $(SRAM_KIT)/lib/$(@F) > $@

$(VIEWS)/%.lef: $(VIEWS)/inputs.sha256
	sed '$(LEF_EDIT)' $(SRAM_KIT)/lef/$(@F) > $@

views: $(SRAM_LIBS) $(SRAM_LEFS)

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(RTL) $(FLOW_SDC) $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF) $(SRAM_LIBS) $(SRAM_LEFS) $(CELLS_TCL)
UNIT_MAP := ble_frontend {front end} ble_lane {search lanes} ble_search {search control} ble_history history \
	ble_loader {bit loader} ble_packer packer ble_regs registers ble_regport registers \
	ble_sram_snr wrappers ble_sram_bits wrappers ble_sram_bits_pair wrappers ble_sram_prec wrappers ble_clock_gate wrappers \
	ble_sync wrappers ble_reset_sync wrappers

synth: $(NETLIST)

lanes: $(BUILD)/lanes/2/$(DESIGN).v $(BUILD)/lanes/3/$(DESIGN).v
	@for count in 2 3; do echo "LANES = $$count"; cat $(BUILD)/lanes/$$count/units.txt; done

# layout databases of the flow's stages
PLACED_ODB := $(BUILD)/place/$(DESIGN).odb
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
PLACED_NETLIST := $(BUILD)/place/$(DESIGN).v
CTS_DEF := $(BUILD)/clock/$(DESIGN).def
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds

# tool rules, then the layout's own: floorplan, place and cts
LAYOUT_DIR := $(BUILD)
LAYOUT_NETLIST := $(NETLIST)
LAYOUT_DONT_USE := $(DONT_USE)
LAYOUT_SRAM_LIB_DIR := $(VIEWS)
LAYOUT_THREADS := $(THREADS)
export SRAM_LEF_DIR := $(VIEWS)

include tools/tools.mk
include flow/layout.mk
include checks/checks.mk
include checks/compare.mk
include checks/tonemap_rate.mk
include flow/consolidated.mk

# the flow reads and hashes the SRAM views, so they come first
$(BUILD)/floorplan/inputs.sha256: $(SRAM_LIBS) $(SRAM_LEFS)

$(PLACED_DEF): $(PLACED_ODB) ;
$(CTS_DEF): $(BUILD)/clock/$(DESIGN).odb ;

# placed netlist for the equivalence check, without the physical-only cells
PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
	sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

$(PLACED_NETLIST): $(PLACED_DEF) $(SRAM_LEFS)
	{ printf 'read_lef %s\n' $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS); echo 'read_def $<'; \
	  echo 'write_verilog -remove_cells {$(PHYSICAL_CELLS)} $@'; } > $(@D)/write_netlist.tcl
	openroad -exit -no_splash $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; exit 1; }

# approved-list check of the netlist, of a layout, and of two damaged copies that it must refuse
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CHECK_CELLS = CELLS=$(CELLS_TCL) LEFS="$(CHECK_LEFS)" DESIGN=$(1) openroad -exit -no_splash flow/check_cells.tcl
CHECK_CELLS_DEF := $(CTS_DEF)

check-cells: $(NETLIST) $(CELLS_TCL) $(SRAM_LEFS)
	$(call CHECK_CELLS,$(NETLIST)) | tee $(SYNTH_DIR)/check_cells.txt

check-cells-layout: $(CHECK_CELLS_DEF) $(CELLS_TCL) $(SRAM_LEFS)
	$(call CHECK_CELLS,$(CHECK_CELLS_DEF)) | tee $(CHECK_CELLS_DEF:.def=.check_cells.txt)

check-cells-fault: $(NETLIST) $(CELLS_TCL) $(SRAM_LEFS)
	@mkdir -p $(CELLS_DIR)/fault
	sed -E '0,/sky130_fd_sc_hd__inv_[1248] /s//sky130_fd_sc_hd__inv_16 /' $(NETLIST) > $(CELLS_DIR)/fault/removed.v
	awk '!found && / sky130_fd_sc_hd__inv_[1248] / { found = 1 } found == 1 && /\.A\(/ { sub(/\.A\([^)]*\)/, ".A(clk_core)"); found = 2 } { print }' \
		$(NETLIST) > $(CELLS_DIR)/fault/clock.v
	@for fault in removed clock; do \
		if $(call CHECK_CELLS,$(CELLS_DIR)/fault/$$fault.v) > $(CELLS_DIR)/fault/$$fault.txt 2>&1; then \
			echo "check_cells passed the $$fault fault"; exit 1; \
		fi; \
		grep -q '^FAULT: ' $(CELLS_DIR)/fault/$$fault.txt || { echo "check_cells failed the $$fault fault without a finding"; exit 1; }; \
		grep '^FAULT: ' $(CELLS_DIR)/fault/$$fault.txt; \
	done
	@echo "check_cells refused both damaged netlists"

# sign-off
# The sign-off runs may take more jobs than the layout's fixed thread count, which the layout's repeatability needs.
# The block's one layout is signed off twice: as the block at 80 MHz and as the fast speed grade at 100 MHz. A
# derivative leaves FAST_CONFIG empty.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FAST_CONFIG := signoff/$(DESIGN)_fast.toml
FAST_SIGNOFF_OUT := build/signoff/$(DESIGN)_fast
SIGNOFF_JOBS ?= $(THREADS)
CI_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/bench$(BENCH_SUFFIX)

bench-fast:
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench_fast

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(SIGNOFF_OUT)_early
	$(if $(FAST_CONFIG),signoff run $(FAST_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(FAST_SIGNOFF_OUT)_early)

early-synth: $(NETLIST)
	signoff run $(or $(FAST_CONFIG),$(SIGNOFF_CONFIG)) --early $(NETLIST) -j $(THREADS) --out $(SIGNOFF_OUT)_early_synth

# The block's layout at both grades, then the derivative's. Every one runs, and any miss fails.
signoff:
	status=0; \
	$(MAKE) level-signoff || status=1; \
	$(MAKE) consolidated-level-signoff || status=1; \
	exit $$status

# One layout's sign-off runs (each grade), the drop at the specification's SRAM current for each grade, then the
# project's own checks.
level-signoff: $(FINAL_DEF) $(FINAL_GDS) $(NETLIST)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(if $(FAST_CONFIG),signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --out $(FAST_SIGNOFF_OUT) || status=1;) \
	$(MAKE) ir-specified || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

# The static drop with each SRAM at the specification's current (4 mA at 80 MHz, 5 mA at 100 MHz) in place of its
# Liberty power. These configurations run the ir check alone.
ir-specified: $(FINAL_DEF) $(NETLIST)
	status=0; \
	signoff run $(SIGNOFF_CONFIG:.toml=_ir.toml) --only ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)_ir || status=1; \
	$(if $(FAST_CONFIG),signoff run $(FAST_CONFIG:.toml=_ir.toml) --only ir -j $(SIGNOFF_JOBS) --out $(FAST_SIGNOFF_OUT)_ir || status=1;) \
	exit $$status

signoff-checks: $(FINAL_DEF) $(NETLIST)
	status=0; \
	$(MAKE) clock-report-signoff power-groups || status=1; \
	$(if $(FAST_CONFIG),$(MAKE) power-groups SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) CHECKS_DIR=$(BUILD)/checks/fast || status=1;) \
	$(MAKE) scan-shift-routed || status=1; \
	$(MAKE) reset-x reset-x-routed reset-x-routed-bad || status=1; \
	$(MAKE) check-cells-layout CHECK_CELLS_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) floorplan-check-final || status=1; \
	$(MAKE) crossing-hold crossing-hold-bad || status=1; \
	exit $$status

model-check:
	python3 model/test_model.py

ci: model-check bench bench-fast early equiv-place floorplan_check floorplan_check_bad check-cells-fault reset-x scan-shift \
	compare compare-bad assertions-bad tonemap-rate tonemap-rate-bad
	$(MAKE) check-cells-layout CHECK_CELLS_DEF=$(PLACED_DEF)
	$(MAKE) consolidated-ci

clean:
	rm -rf $(BUILD) build/signoff
