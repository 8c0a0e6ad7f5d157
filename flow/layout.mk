LAYOUT_DESIGN ?= martin_ble
LAYOUT_DIR ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/$(LAYOUT_DESIGN).v
# Timing modes as sign-off has them: functional at the fast grade's clock with scan_en held low, and scan shift on
# its own. Every stage times and repairs both.
LAYOUT_MODES ?= func shift
LAYOUT_SDC_func ?= constraints/clocks_func_fast.sdc constraints/scan_off.sdc constraints/environment.sdc constraints/ports_func.sdc
LAYOUT_SDC_shift ?= constraints/clocks_shift.sdc constraints/environment.sdc constraints/ports_shift.sdc
layout_sdc = $(sort $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_SDC_$(mode))))
LAYOUT_DONT_USE ?= $(LAYOUT_DIR)/cells/dont_use.txt
LAYOUT_SRAM_LIB_DIR ?= $(LAYOUT_DIR)/views
LAYOUT_SRAM_LEF_DIR ?= $(if $(SRAM_LEF_DIR),$(SRAM_LEF_DIR),$(LAYOUT_SRAM_LIB_DIR))
LAYOUT_THREADS ?= 4

# a derivative's own settings, read after the block's
LAYOUT_SETTINGS ?=

layout_env = BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) MODES="$(LAYOUT_MODES)" $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)) \
  $(foreach mode,$(LAYOUT_MODES),SDC_FILES_$(mode)="$(LAYOUT_SDC_$(mode))") \
  DONT_USE=$(LAYOUT_DONT_USE) SRAM_LIB_DIR=$(LAYOUT_SRAM_LIB_DIR) SRAM_LEF_DIR=$(LAYOUT_SRAM_LEF_DIR) \
  THREADS=$(LAYOUT_THREADS)
layout_common = flow/setup.tcl $(LAYOUT_SETTINGS) $(layout_sdc) $(LAYOUT_DONT_USE)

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

.PHONY: floorplan place cts clock_repair route final gds picture doc-pictures path-classes floorplan_check floorplan_check_bad floorplan-check-final \
	layout_force

layout_force:

$(LAYOUT_DIR)/floorplan/inputs.sha256: layout_force $(LAYOUT_NETLIST) $(LAYOUT_DONT_USE)
	$(call layout_stamp,$(layout_common) $(LAYOUT_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb: $(LAYOUT_DIR)/floorplan/inputs.sha256
	$(call layout_run,flow/floorplan.tcl,$(@D),)

$(LAYOUT_DIR)/place/inputs.sha256: layout_force $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb
	$(call layout_stamp,$(layout_common) $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl)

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

$(LAYOUT_DIR)/final/$(LAYOUT_DESIGN)_clock.png: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SRAM_LEFS="$(wildcard $(LAYOUT_SRAM_LEF_DIR)/*.lef)" LAYOUT_DEF=$< PICTURE=$@ CLOCK_NETS_ONLY=1 \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(@D)/clock_picture.log 2>&1 || { tail -20 $(@D)/clock_picture.log; exit 1; }
	@test -s $@ || { grep -h WARNING $(@D)/clock_picture.log; echo "no picture written"; exit 1; }

floorplan: $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb
place: $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
cts: $(LAYOUT_DIR)/clock/$(LAYOUT_DESIGN).odb
clock_repair: $(LAYOUT_DIR)/clock_repair/$(LAYOUT_DESIGN).odb
route: $(LAYOUT_DIR)/route/$(LAYOUT_DESIGN).odb
final: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb
gds: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).gds
picture: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).png $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN)_clock.png

# The pictures of the documents: the final layout and its clock nets, cut to a palette so that they stay small.
DOC_PICTURE_PREFIX ?=
doc-pictures: picture
	magick $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).png -colors 128 PNG8:doc/images/$(DOC_PICTURE_PREFIX)layout.png
	magick $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN)_clock.png -colors 64 PNG8:doc/images/$(DOC_PICTURE_PREFIX)clock_tree.png

# floorplan and scan check, on the floorplan and on the placed design
floorplan_check: $(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
	@mkdir -p $(LAYOUT_DIR)/check
	$(call layout_run,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check/floorplan,$(LAYOUT_DIR)/floorplan/$(LAYOUT_DESIGN).odb)
	@tail -1 $(LAYOUT_DIR)/check/floorplan/check_floorplan.log
	$(call layout_run,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check/place,$(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb)
	@tail -1 $(LAYOUT_DIR)/check/place/check_floorplan.log

# worst setup slack by path class at the slow corner: CLASSES_STAGE=place (placement estimate), clock_repair (built
# tree) or final (the stage's extracted parasitics)
CLASSES_STAGE ?= final
classes_settings = $(if $(filter place,$(CLASSES_STAGE)),,TREE_BUILT=1) \
  $(if $(filter final,$(CLASSES_STAGE)),SPEF_DIR=$(LAYOUT_DIR)/final/spef)

path-classes: $(LAYOUT_DIR)/$(CLASSES_STAGE)/$(LAYOUT_DESIGN).odb
	$(call layout_run,flow/path_classes.tcl,$(LAYOUT_DIR)/check/classes_$(CLASSES_STAGE),$<,$(classes_settings))
	@grep '^class ' $(LAYOUT_DIR)/check/classes_$(CLASSES_STAGE)/path_classes.log

# the same check on the routed layout
floorplan-check-final: $(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb
	$(call layout_run,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check/final,$(LAYOUT_DIR)/final/$(LAYOUT_DESIGN).odb)
	@tail -1 $(LAYOUT_DIR)/check/final/check_floorplan.log

# the check must fail on a corrupted copy, for each of the three faults put in
floorplan_check_bad: $(LAYOUT_DIR)/place/$(LAYOUT_DESIGN).odb
	@mkdir -p $(LAYOUT_DIR)/check/bad
	STAGE_DB=$< BAD_DB=$(LAYOUT_DIR)/check/bad/$(LAYOUT_DESIGN).odb $(PNR) -exit tests/cases/floorplan_bad.tcl \
	  > $(LAYOUT_DIR)/check/bad/corrupt.log 2>&1 || { tail -20 $(LAYOUT_DIR)/check/bad/corrupt.log; exit 1; }
	@if $(layout_env) STAGE_DB=$(LAYOUT_DIR)/check/bad/$(LAYOUT_DESIGN).odb $(PNR) -exit flow/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check/bad/check_floorplan.log 2>&1; then \
	  echo "floorplan check passed a corrupted design"; exit 1; fi
	@grep -q 'MISS: .* is MX, target R0' $(LAYOUT_DIR)/check/bad/check_floorplan.log
	@grep -q 'MISS: scan chain 0 holds flops of clk_core clk_reg' $(LAYOUT_DIR)/check/bad/check_floorplan.log
	@grep -q 'MISS: island packer holds 2 mux2, target 3' $(LAYOUT_DIR)/check/bad/check_floorplan.log
	@grep 'MISS' $(LAYOUT_DIR)/check/bad/check_floorplan.log
	@echo "floorplan check failed on the corrupted copy, as it must"

# Hand-off views of the routed block, from the final database. Each Liberty view is written in a session with its
# own corner alone, from that corner's functional constraints without their driving cells: the timing model would
# otherwise count the clock driver into every arc.
HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
# the folder of the routed layout that is handed off
HANDOFF_SOURCE ?= $(LAYOUT_DIR)/final
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_NAME := $(HANDOFF_DIR)/$(LAYOUT_DESIGN)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# functional constraints for each speed grade, 80 MHz (func) and 100 MHz (fast), and scan shift
HANDOFF_MODES := func fast shift
HANDOFF_SDC_func ?= constraints/clocks_func.sdc constraints/scan_off.sdc constraints/environment.sdc constraints/ports_func.sdc
HANDOFF_SDC_fast ?= constraints/clocks_func_fast.sdc constraints/scan_off.sdc constraints/environment.sdc constraints/ports_func.sdc
HANDOFF_SDC_shift ?= constraints/clocks_shift.sdc constraints/environment.sdc constraints/ports_shift.sdc
HANDOFF_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_$(mode)_%.sdc))
HANDOFF_MODEL_SDC := $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_%_model.sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF_NAME),.gds .def .lef .v _supply.v $(HANDOFF_CORNERS:%=_%.spef) \
  $(HANDOFF_CORNERS:%=_%.lib)) $(HANDOFF_SDC)
handoff_liberty = $(LAYOUT_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

handoff_run = @mkdir -p $(HANDOFF_WORK); \
  BUILD_DIR=$(LAYOUT_DIR) HANDOFF_DB=$(HANDOFF_SOURCE)/$(LAYOUT_DESIGN).odb SRAM_LIB_DIR=$(LAYOUT_SRAM_LIB_DIR) \
  THREADS=$(LAYOUT_THREADS) OUTPUT=$@ $(1) \
  $(PNR) -exit flow/handoff.tcl > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(notdir $@).log; rm -f $@; exit 1; }

.PHONY: handoff handoff-check handoff-check-bad pin-table
.SECONDARY: $(HANDOFF_MODEL_SDC)

handoff: $(HANDOFF_FILES)

# the final GDS, which holds the kit's cell and SRAM layouts, and the routed DEF and netlist
$(HANDOFF_NAME).gds: $(HANDOFF_SOURCE)/$(LAYOUT_DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NAME).def $(HANDOFF_NAME).v: $(HANDOFF_NAME)%: $(HANDOFF_SOURCE)/$(LAYOUT_DESIGN)%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NAME).lef: $(HANDOFF_SOURCE)/$(LAYOUT_DESIGN).odb flow/handoff.tcl
	$(call handoff_run,HANDOFF_VIEW=lef)
	@grep '^handoff:' $(HANDOFF_WORK)/$(notdir $@).log

$(HANDOFF_NAME)_supply.v: $(HANDOFF_SOURCE)/$(LAYOUT_DESIGN).odb flow/handoff.tcl
	$(call handoff_run,HANDOFF_VIEW=supply_netlist)

$(HANDOFF_NAME)_%.spef: $(HANDOFF_SOURCE)/$(LAYOUT_DESIGN).odb flow/handoff.tcl
	$(call handoff_run,HANDOFF_VIEW=spef CORNER=$*)

# Constraints that stand alone. The block's own constraints place each port budget at the mean clock arrival
# through a helper of the sign-off installation, and the timer resolves that into plain delays for each corner.
define handoff_sdc
$(HANDOFF_NAME)_$(1)_%.sdc: $(HANDOFF_NAME)_%.spef $(HANDOFF_NAME).v $(HANDOFF_SDC_$(1)) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	MODE=$(1) CORNER=$$* SDC_FILES="$(HANDOFF_SDC_$(1))" NETLIST=$(HANDOFF_NAME).v SPEF=$$< \
	  LIBERTY="$$(call handoff_liberty,$$*) $(HANDOFF_SRAMS:%=$(LAYOUT_SRAM_LIB_DIR)/%_TT_1p8V_25C.lib)" \
	  OUTPUT=$$@ SLACKS=$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_$(1)_$$*.slacks \
	  sta -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$$(notdir $$@).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$$(notdir $$@).log; rm -f $$@; exit 1; }
	@if grep -E '^(Warning|Error)' $(HANDOFF_WORK)/$$(notdir $$@).log; then rm -f $$@; exit 1; fi
	@grep '^handoff:' $(HANDOFF_WORK)/$$(notdir $$@).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_%_model.sdc: $(HANDOFF_NAME)_func_%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

$(HANDOFF_NAME)_%.lib: $(HANDOFF_NAME)_%.spef $(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_%_model.sdc flow/handoff.tcl
	$(call handoff_run,HANDOFF_VIEW=lib CORNER=$* SPEF=$< SDC_FILES="$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_$*_model.sdc")
	@grep '^handoff:' $(HANDOFF_WORK)/$(notdir $@).log

# the pin table of the integration notes, from the routed DEF
pin-table: $(HANDOFF_NAME).def flow/pin_table.py
	python3 flow/pin_table.py $< --doc doc/integration.rst $(PIN_TABLE_LEVEL)

# Read-back of each view by the kind of tool that consumes it: the abstract and the DEF by the router's reader, the
# supply netlist by the same, the GDS by KLayout, and each corner's model, netlist, parasitics and constraints by the
# timer. A read-back passes on exit code 0 with every result line passing and no warning but these two: the
# kit's cell LEF has an obsolete NOWIREEXTENSIONATPIN (LEFPARS-2008), and the supply netlist session reads no
# Liberty, so no master has a timing view there (ORD-2011).
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_TECH_LEF := $(LAYOUT_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
HANDOFF_LEFS := $(LAYOUT_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(HANDOFF_SRAMS:%=$(LAYOUT_KIT)/sky130_sram_macros/lef/%.lef)
HANDOFF_SRAM_LIBS := $(HANDOFF_SRAMS:%=$(LAYOUT_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
HANDOFF_TIMING_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/timing_$(mode)_%.txt))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_CHECK_DIR)/,layout.txt supply_netlist.txt gds.txt liberty.txt pins.txt) \
  $(HANDOFF_TIMING_CHECKS)

check_layout = TECH_LEF=$(HANDOFF_TECH_LEF) LEFS="$(HANDOFF_LEFS)" ABSTRACT=$(1) DEF=$(2) \
  openroad -exit -no_splash -threads $(LAYOUT_THREADS) checks/handoff_layout.tcl
check_supply_netlist = TECH_LEF=$(HANDOFF_TECH_LEF) LEFS="$(HANDOFF_LEFS)" NETLIST=$(1) DEF=$(2) \
  openroad -exit -no_splash -threads $(LAYOUT_THREADS) checks/handoff_netlist.tcl
check_gds = $(PYTHON_EXE) checks/handoff_views.py gds $(1) $(2)
check_liberty = python3 checks/handoff_views.py liberty $(1)
# a derivative's table stands apart from the block's in the integration notes
PIN_TABLE_LEVEL ?=
check_pins = python3 flow/pin_table.py $(1) --doc $(2) --check $(PIN_TABLE_LEVEL)
# $(1) corner, $(2) model, $(3) netlist, $(4) parasitics, $(5) constraints, $(6) slacks under the block's own
check_timing = CORNER=$(1) LIBERTY="$(call handoff_liberty,$(1)) $(HANDOFF_SRAM_LIBS)" BLOCK_LIB=$(2) NETLIST=$(3) \
  SPEF=$(4) SDC=$(5) SLACKS=$(6) sta -no_init -exit checks/handoff_timing.tcl

# $(1) read-back command, $(2) warnings it may give. The result lines go to the target, a refusal to target.fail;
# either way the recipe ends well, so that every read-back runs, and the summary rule decides.
define handoff_check
@mkdir -p $(@D)
@rm -f $@ $@.fail
@$(1) > $@.log 2>&1; status=$$?; \
  grep -E '^[A-Z]+ (PASS|FAIL) ' $@.log > $@.new; \
  warnings=$$(grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $@.log | grep -v -E '$(or $(2),^$$)' | head -3); \
  if [ $$status -eq 0 ] && [ -s $@.new ] && ! grep -q '^[A-Z]* FAIL ' $@.new && [ -z "$$warnings" ]; then \
    mv $@.new $@; cat $@; \
  else \
    { grep -h '^FAIL' $@.log | head -10; cat $@.new; [ -z "$$warnings" ] || echo "$$warnings"; \
      echo "READ-BACK FAIL $(notdir $@): exit code $$status, log $@.log"; } > $@.fail; \
    cat $@.fail; rm -f $@.new; \
  fi
endef

$(HANDOFF_CHECK_DIR)/layout.txt: $(HANDOFF_NAME).lef $(HANDOFF_NAME).def checks/handoff_layout.tcl
	$(call handoff_check,$(call check_layout,$(HANDOFF_NAME).lef,$(HANDOFF_NAME).def),LEFPARS-2008)

$(HANDOFF_CHECK_DIR)/supply_netlist.txt: $(HANDOFF_NAME)_supply.v $(HANDOFF_NAME).def checks/handoff_netlist.tcl
	$(call handoff_check,$(call check_supply_netlist,$(HANDOFF_NAME)_supply.v,$(HANDOFF_NAME).def),LEFPARS-2008|ORD-2011)

$(HANDOFF_CHECK_DIR)/gds.txt: $(HANDOFF_NAME).gds $(HANDOFF_NAME).def checks/handoff_views.py
	$(call handoff_check,$(call check_gds,$(HANDOFF_NAME).gds,$(HANDOFF_NAME).def))

$(HANDOFF_CHECK_DIR)/liberty.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.lib) checks/handoff_views.py
	$(call handoff_check,$(call check_liberty,$(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.lib)))

$(HANDOFF_CHECK_DIR)/pins.txt: $(HANDOFF_NAME).def doc/integration.rst flow/pin_table.py
	$(call handoff_check,$(call check_pins,$(HANDOFF_NAME).def,doc/integration.rst))

define handoff_timing_check
$(HANDOFF_CHECK_DIR)/timing_$(1)_%.txt: $(HANDOFF_NAME)_%.lib $(HANDOFF_NAME).v $(HANDOFF_NAME)_%.spef \
  $(HANDOFF_NAME)_$(1)_%.sdc checks/handoff_timing.tcl
	$$(call handoff_check,$$(call check_timing,$$*,$(HANDOFF_NAME)_$$*.lib,$(HANDOFF_NAME).v,$(HANDOFF_NAME)_$$*.spef,$(HANDOFF_NAME)_$(1)_$$*.sdc,$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_$(1)_$$*.slacks))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing_check,$(mode))))

# the summary: one line for each view, and every refusal
handoff-check: $(HANDOFF_CHECKS)
	@for file in $(HANDOFF_CHECKS:%=% %.fail); do [ ! -f $$file ] || cat $$file; done | awk '!seen[$$0]++' \
	  > $(HANDOFF_CHECK_DIR)/handoff_check.txt
	@cat $(HANDOFF_CHECK_DIR)/handoff_check.txt
	@for check in $(HANDOFF_CHECKS); do [ -f $$check ] || { echo "HANDOFF CHECK FAIL"; exit 1; }; done
	@echo "HANDOFF CHECK PASS"

# Each read-back must refuse a damaged copy of its view, with the finding named here.
HANDOFF_BAD := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_FAULTS := abstract_li1 abstract_pin def_master supply_pin gds_sram liberty_fast model_cell sdc_port \
  sdc_delay spef_net netlist_cell pins_doc
finding_abstract_li1 := no obstruction on li1
finding_abstract_pin := pin ch_valid: abstract
finding_def_master := sky130_fd_sc_hd__buf_99
finding_supply_pin := supply pins not on VDD or VSS
finding_gds_sram := an abstract rather than its layout
finding_liberty_fast := does not fall from ss to tt to ff
finding_model_cell := does not hold the cell martin_ble
finding_sdc_port := ch_rdy
finding_sdc_delay := ns, with the block
finding_spef_net := drives a load without parasitics
finding_netlist_cell := instances without a cell of the Liberty
finding_pins_doc := differs from

$(HANDOFF_BAD)/abstract_li1.lef: $(HANDOFF_NAME).lef
	@mkdir -p $(@D)
	sed '/^    LAYER li1 ;/,/^    LAYER met1 ;/{/^    LAYER met1 ;/!d}' $< > $@

$(HANDOFF_BAD)/abstract_pin.lef: $(HANDOFF_NAME).lef
	@mkdir -p $(@D)
	awk '/^  PIN ch_valid$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 1; $$5 += 1; pin = 0 } { print }' $< > $@

$(HANDOFF_BAD)/def_master.def: $(HANDOFF_NAME).def
	@mkdir -p $(@D)
	sed '0,/ sky130_fd_sc_hd__buf_2 + /s// sky130_fd_sc_hd__buf_99 + /' $< > $@

$(HANDOFF_BAD)/supply_pin.v: $(HANDOFF_NAME)_supply.v
	@mkdir -p $(@D)
	sed '0,/\.VPWR(VDD)/s//.VPWR(VSS)/' $< > $@

$(HANDOFF_BAD)/gds_sram.gds: $(HANDOFF_NAME).gds
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell(sys.argv[3]); cell.prune_subcells(); cell.clear_shapes(); layout.write(sys.argv[2])' \
	  $< $@ sky130_sram_1kbyte_1rw1r_32x256_8

$(HANDOFF_BAD)/liberty_fast.lib: $(HANDOFF_NAME)_ss_100C_1v60.lib
	@mkdir -p $(@D)
	sed 's/^library (martin_ble_ss_100C_1v60)/library (martin_ble_ff_n40C_1v95)/' $< > $@

$(HANDOFF_BAD)/model_cell.lib: $(HANDOFF_NAME)_ss_100C_1v60.lib
	@mkdir -p $(@D)
	sed 's/^\( *cell *( *"*\)$(LAYOUT_DESIGN)\("* *)\)/\1$(LAYOUT_DESIGN)_copy\2/' $< > $@

$(HANDOFF_BAD)/sdc_port.sdc: $(HANDOFF_NAME)_func_ss_100C_1v60.sdc
	@mkdir -p $(@D)
	sed 's/\[get_ports ch_ready\]/[get_ports ch_rdy]/' $< > $@

$(HANDOFF_BAD)/sdc_delay.sdc: $(HANDOFF_NAME)_func_ss_100C_1v60.sdc
	@mkdir -p $(@D)
	awk '!done && /^set_input_delay .* -max / { for (i = 1; i < NF; i++) if ($$i == "-max") { $$(i + 1) += 0.1; done = 1 } } { print }' \
	  $< > $@

# the parasitics of the hundredth net left out
$(HANDOFF_BAD)/spef_net.spef: $(HANDOFF_NAME)_ss_100C_1v60.spef
	@mkdir -p $(@D)
	awk '/^\*D_NET / { net++ } net == 100 { skip = 1 } skip && /^\*END/ { skip = 0; net++; next } !skip { print }' $< > $@

$(HANDOFF_BAD)/netlist_cell.v: $(HANDOFF_NAME).v
	@mkdir -p $(@D)
	sed '0,/ sky130_fd_sc_hd__buf_2 /s// sky130_fd_sc_hd__buf_99 /' $< > $@

$(HANDOFF_BAD)/pins_doc.rst: doc/integration.rst
	@mkdir -p $(@D)
	sed 's/^\(``clk_core`` .*\) x [0-9.,]*$$/\1 x 0.00/' $< > $@

handoff_ss = $(HANDOFF_NAME)_ss_100C_1v60

$(HANDOFF_BAD)/abstract_li1.txt: $(HANDOFF_BAD)/abstract_li1.lef $(HANDOFF_NAME).def
	$(call handoff_check,$(call check_layout,$<,$(HANDOFF_NAME).def),LEFPARS-2008)
$(HANDOFF_BAD)/abstract_pin.txt: $(HANDOFF_BAD)/abstract_pin.lef $(HANDOFF_NAME).def
	$(call handoff_check,$(call check_layout,$<,$(HANDOFF_NAME).def),LEFPARS-2008)
$(HANDOFF_BAD)/def_master.txt: $(HANDOFF_BAD)/def_master.def $(HANDOFF_NAME).lef
	$(call handoff_check,$(call check_layout,$(HANDOFF_NAME).lef,$<),LEFPARS-2008)
$(HANDOFF_BAD)/supply_pin.txt: $(HANDOFF_BAD)/supply_pin.v $(HANDOFF_NAME).def
	$(call handoff_check,$(call check_supply_netlist,$<,$(HANDOFF_NAME).def),LEFPARS-2008|ORD-2011)
$(HANDOFF_BAD)/gds_sram.txt: $(HANDOFF_BAD)/gds_sram.gds $(HANDOFF_NAME).def
	$(call handoff_check,$(call check_gds,$<,$(HANDOFF_NAME).def))
$(HANDOFF_BAD)/liberty_fast.txt: $(HANDOFF_BAD)/liberty_fast.lib $(handoff_ss).lib $(HANDOFF_NAME)_tt_025C_1v80.lib
	$(call handoff_check,$(call check_liberty,$(handoff_ss).lib $(HANDOFF_NAME)_tt_025C_1v80.lib $<))
$(HANDOFF_BAD)/model_cell.txt: $(HANDOFF_BAD)/model_cell.lib $(HANDOFF_FILES)
	$(call handoff_check,$(call check_timing,ss_100C_1v60,$<,$(HANDOFF_NAME).v,$(handoff_ss).spef,$(HANDOFF_NAME)_func_ss_100C_1v60.sdc,$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_ss_100C_1v60.slacks))
$(HANDOFF_BAD)/sdc_port.txt $(HANDOFF_BAD)/sdc_delay.txt: $(HANDOFF_BAD)/%.txt: $(HANDOFF_BAD)/%.sdc $(HANDOFF_FILES)
	$(call handoff_check,$(call check_timing,ss_100C_1v60,$(handoff_ss).lib,$(HANDOFF_NAME).v,$(handoff_ss).spef,$<,$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_ss_100C_1v60.slacks))
$(HANDOFF_BAD)/spef_net.txt: $(HANDOFF_BAD)/spef_net.spef $(HANDOFF_FILES)
	$(call handoff_check,$(call check_timing,ss_100C_1v60,$(handoff_ss).lib,$(HANDOFF_NAME).v,$<,$(HANDOFF_NAME)_func_ss_100C_1v60.sdc,$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_ss_100C_1v60.slacks))
$(HANDOFF_BAD)/netlist_cell.txt: $(HANDOFF_BAD)/netlist_cell.v $(HANDOFF_FILES)
	$(call handoff_check,$(call check_timing,ss_100C_1v60,$(handoff_ss).lib,$<,$(handoff_ss).spef,$(HANDOFF_NAME)_func_ss_100C_1v60.sdc,$(HANDOFF_WORK)/$(LAYOUT_DESIGN)_func_ss_100C_1v60.slacks))
$(HANDOFF_BAD)/pins_doc.txt: $(HANDOFF_BAD)/pins_doc.rst $(HANDOFF_NAME).def
	$(call handoff_check,$(call check_pins,$(HANDOFF_NAME).def,$<))

handoff-check-bad: $(HANDOFF_FAULTS:%=$(HANDOFF_BAD)/%.txt)
	@status=0; \
	$(foreach fault,$(HANDOFF_FAULTS),\
	  if [ -f $(HANDOFF_BAD)/$(fault).txt ]; then echo "the read-back passed the $(fault) fault"; status=1; \
	  elif line=$$(grep -h -m 1 -F '$(finding_$(fault))' $(HANDOFF_BAD)/$(fault).txt.fail $(HANDOFF_BAD)/$(fault).txt.log 2>/dev/null); then \
	    echo "$(fault) refused: $$(echo "$$line" | head -1 | cut -c 1-150)"; \
	  else echo "the $(fault) fault failed without the finding '$(finding_$(fault))'"; status=1; fi;) \
	exit $$status
