LAYOUT_DESIGN ?= martin_ble
LAYOUT_DIR ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC ?= constraints/clocks_func.sdc constraints/environment.sdc constraints/ports_func.sdc
LAYOUT_DONT_USE ?= $(LAYOUT_DIR)/cells/dont_use.txt
LAYOUT_SRAM_LIB_DIR ?= $(LAYOUT_DIR)/views
LAYOUT_SRAM_LEF_DIR ?= $(if $(SRAM_LEF_DIR),$(SRAM_LEF_DIR),$(LAYOUT_SRAM_LIB_DIR))
LAYOUT_THREADS ?= 4

layout_env = BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILES="$(LAYOUT_SDC)" \
  DONT_USE=$(LAYOUT_DONT_USE) SRAM_LIB_DIR=$(LAYOUT_SRAM_LIB_DIR) SRAM_LEF_DIR=$(LAYOUT_SRAM_LEF_DIR) \
  THREADS=$(LAYOUT_THREADS)
layout_common = flow/setup.tcl $(LAYOUT_SDC) $(LAYOUT_DONT_USE)

# A stage reruns only when the content of its inputs or settings changes: its
# stamp is rewritten only then.
define layout_stamp
	@mkdir -p $(@D)
	@{ echo '$(layout_env)'; sha256sum $(1) $(LAYOUT_SRAM_LIB_DIR)/*.lib $(LAYOUT_SRAM_LEF_DIR)/*.lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage script, $(2) stage folder, $(3) input database or empty
define layout_run
	@mkdir -p $(2)
	$(layout_env) STAGE_DB=$(3) $(PNR) -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -40 $(2)/$(notdir $(basename $(1))).log; exit 1; }
	@grep -h -E '^(outline|scan chains|placement|placed|clk_core|clk_reg|clock tree):|^unit ' $(2)/$(notdir $(basename $(1))).log || true
endef

.PHONY: floorplan place cts floorplan_check floorplan_check_bad layout_force

layout_force:

$(LAYOUT_DIR)/floorplan/inputs.sha256: layout_force $(LAYOUT_NETLIST) $(LAYOUT_DONT_USE)
	$(call layout_stamp,$(layout_common) $(LAYOUT_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb: $(LAYOUT_DIR)/floorplan/inputs.sha256
	$(call layout_run,flow/floorplan.tcl,$(@D),)

$(LAYOUT_DIR)/place/inputs.sha256: layout_force $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb
	$(call layout_stamp,$(layout_common) $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb flow/place.tcl flow/scan_stitch.tcl)

$(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb: $(LAYOUT_DIR)/place/inputs.sha256
	$(call layout_run,flow/place.tcl,$(@D),$(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb)

$(LAYOUT_DIR)/clock/inputs.sha256: layout_force $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
	$(call layout_stamp,$(layout_common) $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb flow/clock.tcl)

$(LAYOUT_DIR)/clock/$(LAYOUT_DESIGN).odb: $(LAYOUT_DIR)/clock/inputs.sha256
	$(call layout_run,flow/clock.tcl,$(@D),$(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb)

floorplan: $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb
place: $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
cts: $(LAYOUT_DIR)/clock/$(LAYOUT_DESIGN).odb

# floorplan and scan check, on the floorplan and on the placed design
floorplan_check: $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
	@mkdir -p $(LAYOUT_DIR)/check
	$(call layout_run,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check/floorplan,$(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb)
	@tail -1 $(LAYOUT_DIR)/check/floorplan/check_floorplan.log
	$(call layout_run,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check/place,$(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb)
	@tail -1 $(LAYOUT_DIR)/check/place/check_floorplan.log

# the check must fail on a corrupted copy, for both faults put in
floorplan_check_bad: $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
	@mkdir -p $(LAYOUT_DIR)/check/bad
	STAGE_DB=$< BAD_DB=$(LAYOUT_DIR)/check/bad/$(LAYOUT_DESIGN).odb $(PNR) -exit tests/cases/floorplan_bad.tcl \
	  > $(LAYOUT_DIR)/check/bad/corrupt.log 2>&1 || { tail -20 $(LAYOUT_DIR)/check/bad/corrupt.log; exit 1; }
	@if $(layout_env) STAGE_DB=$(LAYOUT_DIR)/check/bad/$(LAYOUT_DESIGN).odb $(PNR) -exit flow/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check/bad/check_floorplan.log 2>&1; then \
	  echo "floorplan check passed a corrupted design"; exit 1; fi
	@grep -q 'MISS: .* is MX, target R0' $(LAYOUT_DIR)/check/bad/check_floorplan.log
	@grep -q 'MISS: scan chain 0 holds flops of clk_core clk_reg' $(LAYOUT_DIR)/check/bad/check_floorplan.log
	@grep 'MISS' $(LAYOUT_DIR)/check/bad/check_floorplan.log
	@echo "floorplan check failed on the corrupted copy, as it must"
