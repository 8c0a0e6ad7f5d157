LAYOUT_DESIGN ?= martin_ble
LAYOUT_DIR ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/$(LAYOUT_DESIGN).v
# Timing modes as sign-off has them: functional with scan_en held low, and scan shift on its own. Every stage times
# and repairs both.
LAYOUT_MODES ?= func shift
LAYOUT_SDC_func ?= constraints/clocks_func.sdc constraints/scan_off.sdc constraints/environment.sdc constraints/ports_func.sdc
LAYOUT_SDC_shift ?= constraints/clocks_shift.sdc constraints/environment.sdc constraints/ports_shift.sdc
layout_sdc = $(sort $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_SDC_$(mode))))
LAYOUT_DONT_USE ?= $(LAYOUT_DIR)/cells/dont_use.txt
LAYOUT_SRAM_LIB_DIR ?= $(LAYOUT_DIR)/views
LAYOUT_SRAM_LEF_DIR ?= $(if $(SRAM_LEF_DIR),$(SRAM_LEF_DIR),$(LAYOUT_SRAM_LIB_DIR))
LAYOUT_THREADS ?= 4

layout_env = BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) MODES="$(LAYOUT_MODES)" \
  $(foreach mode,$(LAYOUT_MODES),SDC_FILES_$(mode)="$(LAYOUT_SDC_$(mode))") \
  DONT_USE=$(LAYOUT_DONT_USE) SRAM_LIB_DIR=$(LAYOUT_SRAM_LIB_DIR) SRAM_LEF_DIR=$(LAYOUT_SRAM_LEF_DIR) \
  THREADS=$(LAYOUT_THREADS)
layout_common = flow/setup.tcl $(layout_sdc) $(LAYOUT_DONT_USE)

# A stage reruns only when the content of its inputs or settings changes: its
# stamp is rewritten only then.
define layout_stamp
	@mkdir -p $(@D)
	@{ echo '$(layout_env)'; sha256sum $(1) $(LAYOUT_SRAM_LIB_DIR)/*.lib $(LAYOUT_SRAM_LEF_DIR)/*.lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage script, $(2) stage folder, $(3) input database or empty, $(4) settings that override layout_env
define layout_run
	@mkdir -p $(2)
	$(layout_env) $(4) STAGE_DB=$(3) $(PNR) -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -40 $(2)/$(notdir $(basename $(1))).log; exit 1; }
	@grep -h -E '^(outline|scan chains|placement|placed|clk_core|clk_reg|clock tree|tree built|clock repair|global route|antennas|routed|eco):|^(unit|timing) ' \
	  $(2)/$(notdir $(basename $(1))).log || true
endef

.PHONY: floorplan place cts clock_repair route final gds picture floorplan_check floorplan_check_bad layout_force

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

$(LAYOUT_DIR)/clock_repair/inputs.sha256: layout_force $(LAYOUT_DIR)/clock/$(LAYOUT_DESIGN).odb
	$(call layout_stamp,$(layout_common) $(LAYOUT_DIR)/clock/$(LAYOUT_DESIGN).odb flow/post_tree.tcl flow/clock_repair.tcl)

$(LAYOUT_DIR)/clock_repair/$(LAYOUT_DESIGN).odb: $(LAYOUT_DIR)/clock_repair/inputs.sha256
	$(call layout_run,flow/clock_repair.tcl,$(@D),$(LAYOUT_DIR)/clock/$(LAYOUT_DESIGN).odb)

# Routing and the ECO run on more threads than the stages before them.
LAYOUT_ROUTE_THREADS ?= 8

$(LAYOUT_DIR)/route/inputs.sha256: layout_force $(LAYOUT_DIR)/clock_repair/$(LAYOUT_DESIGN).odb
	$(call layout_stamp,$(layout_common) $(LAYOUT_DIR)/clock_repair/$(LAYOUT_DESIGN).odb flow/post_tree.tcl flow/route.tcl)

$(LAYOUT_DIR)/route/$(LAYOUT_DESIGN).odb: $(LAYOUT_DIR)/route/inputs.sha256
	$(call layout_run,flow/route.tcl,$(@D),$(LAYOUT_DIR)/clock_repair/$(LAYOUT_DESIGN).odb,THREADS=$(LAYOUT_ROUTE_THREADS))

# The ECO extracts the routed layout with the kit's rules. Sign-off's own
# parasitics can be read instead (LAYOUT_ECO_SPEF_DIR=build/signoff/NAME/parasitics),
# but only where that run was made from this same routed layout.
LAYOUT_ECO_SPEF_DIR ?=
eco_spef = $(if $(wildcard $(LAYOUT_ECO_SPEF_DIR)/*.spef),$(LAYOUT_ECO_SPEF_DIR))

$(LAYOUT_DIR)/final/inputs.sha256: layout_force $(LAYOUT_DIR)/route/$(LAYOUT_DESIGN).odb
	$(call layout_stamp,$(layout_common) $(LAYOUT_DIR)/route/$(LAYOUT_DESIGN).odb flow/post_tree.tcl flow/eco.tcl flow/antenna_check.tcl \
	  flow/slew_check.tcl $(wildcard $(eco_spef)/*.spef))

$(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb: $(LAYOUT_DIR)/final/inputs.sha256
	$(call layout_run,flow/eco.tcl,$(@D),$(LAYOUT_DIR)/route/$(LAYOUT_DESIGN).odb,THREADS=$(LAYOUT_ROUTE_THREADS) ECO_SPEF_DIR=$(eco_spef))

$(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).def $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).v: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb ;

# GDS: the final DEF with the kit's cell and memory layouts
LAYOUT_KIT ?= $(PDK_ROOT)/sky130A/libs.ref
LAYOUT_LEFS = $(LAYOUT_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(LAYOUT_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(wildcard $(LAYOUT_SRAM_LEF_DIR)/*.lef)
LAYOUT_CELL_GDS = $(LAYOUT_KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(LAYOUT_KIT)/sky130_sram_macros/gds/$(macro).gds)
LAYOUT_LAYER_MAP ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
PYTHON_EXE ?= python3

$(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).gds: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ "$(LAYOUT_LEFS)" "$(LAYOUT_CELL_GDS)" $(LAYOUT_LAYER_MAP) > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

$(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).png: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SRAM_LEFS="$(wildcard $(LAYOUT_SRAM_LEF_DIR)/*.lef)" LAYOUT_DEF=$< PICTURE=$@ \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@ || { grep -h WARNING $(@D)/picture.log; echo "no picture written"; exit 1; }

floorplan: $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb
place: $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
cts: $(LAYOUT_DIR)/clock/$(LAYOUT_DESIGN).odb
clock_repair: $(LAYOUT_DIR)/clock_repair/$(LAYOUT_DESIGN).odb
route: $(LAYOUT_DIR)/route/$(LAYOUT_DESIGN).odb
final: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb
gds: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).gds
picture: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).png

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

# Hand-off views of the routed block. Each Liberty view is written in a session with its own corner alone, from
# the functional constraints without their driving cells: the timing model would otherwise count the clock
# driver into every arc.
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FUNC_SDC ?= constraints/clocks_func.sdc constraints/scan_off.sdc constraints/environment.sdc constraints/ports_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/clocks_shift.sdc constraints/environment.sdc constraints/ports_shift.sdc
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/model/$(LAYOUT_DESIGN)_func_model.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(LAYOUT_DESIGN),.gds .lef .v _func.sdc _shift.sdc \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))

handoff_run = @mkdir -p $(HANDOFF_DIR)/model; \
  BUILD_DIR=$(LAYOUT_DIR) SRAM_LIB_DIR=$(LAYOUT_SRAM_LIB_DIR) THREADS=$(LAYOUT_THREADS) OUTPUT=$@ $(1) \
  $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/model/$(notdir $@).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/model/$(notdir $@).log; rm -f $@; exit 1; }

.PHONY: handoff

handoff: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(LAYOUT_DESIGN).gds: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LAYOUT_DESIGN).v: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LAYOUT_DESIGN)_func.sdc: $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_DIR)/$(LAYOUT_DESIGN)_shift.sdc: $(HANDOFF_SHIFT_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_MODEL_SDC): $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $^ > $@

$(HANDOFF_DIR)/$(LAYOUT_DESIGN).lef: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb flow/handoff.tcl
	$(call handoff_run,HANDOFF_VIEW=lef)

$(HANDOFF_DIR)/$(LAYOUT_DESIGN)_%.spef: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb flow/handoff.tcl
	$(call handoff_run,HANDOFF_VIEW=spef CORNER=$*)

$(HANDOFF_DIR)/$(LAYOUT_DESIGN)_%.lib: $(HANDOFF_DIR)/$(LAYOUT_DESIGN)_%.spef $(HANDOFF_MODEL_SDC) flow/handoff.tcl
	$(call handoff_run,HANDOFF_VIEW=lib CORNER=$* SPEF=$< SDC_FILES="$(HANDOFF_MODEL_SDC)")
	@grep '^handoff:' $(HANDOFF_DIR)/model/$(notdir $@).log
