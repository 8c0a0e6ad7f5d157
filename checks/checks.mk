include tools/sim.mk

CHECKS_DIR := $(BUILD)/checks
.PHONY: clock-report clock-report-signoff clock-report-bad scan-shift scan-shift-routed scan-shift-bad \
	reset-x reset-x-rtl reset-x-synth reset-x-bad reset-x-routed reset-x-routed-bad \
	mutant-proofs mutant-proofs-bad mutant-miter mutant-miter-bad power-groups power-groups-bad clock-power clock-power-bad

# clock tree at every corner
CLOCK_DEF ?= $(CTS_DEF)
CLOCK_SPEF_DIR ?=
CLOCK_SDC := constraints/clocks_func.sdc constraints/environment.sdc
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
clock_report = CLOCK_DEF=$(1) SPEF_DIR=$(2) REPORT_DIR=$(3) SRAM_LEF_DIR=$(VIEWS) SRAM_LIB_DIR=$(VIEWS) \
	SDC_FILES="$(CLOCK_SDC)" openroad -exit -no_splash -threads 1 checks/clock_report.tcl

clock-report: $(CLOCK_DEF) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(CHECKS_DIR)/clock
	$(call clock_report,$(CLOCK_DEF),$(CLOCK_SPEF_DIR),$(CHECKS_DIR)/clock) | tee $(CHECKS_DIR)/clock/clock_report.txt

# the sign-off layout with the parasitics that sign-off extracted for each corner
clock-report-signoff: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(CHECKS_DIR)/clock_signoff
	$(call clock_report,$(SIGNOFF_OUT)/layout/final.def,$(SIGNOFF_OUT)/parasitics,$(CHECKS_DIR)/clock_signoff) \
		| tee $(CHECKS_DIR)/clock_signoff/clock_report.txt

# power by cell group and by part of the clock network, from the power check's per-instance table
power-groups:
	@mkdir -p $(CHECKS_DIR)/power
	python3 checks/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv | tee $(CHECKS_DIR)/power/power_groups.txt

# The grouping must refuse a table with a row cut short and one with a power figure that is no number.
power-groups-bad:
	@mkdir -p $(CHECKS_DIR)/power_bad
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a\tsky130_fd_sc_hd__inv_1\t1e-6\t1e-6\n' \
		> $(CHECKS_DIR)/power_bad/short.tsv
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a\tsky130_fd_sc_hd__inv_1\t1e-6\tnan?\t0\t1e-6\n' \
		> $(CHECKS_DIR)/power_bad/word.tsv
	@for table in short word; do \
		if python3 checks/power_groups.py $(CHECKS_DIR)/power_bad/$$table.tsv > $(CHECKS_DIR)/power_bad/$$table.log 2>&1; then \
			echo "the power grouping read a bad table ($$table)"; exit 1; fi; \
		tail -1 $(CHECKS_DIR)/power_bad/$$table.log; \
	done
	@echo "the power grouping refused both bad tables"

# Clock network power of the database after the tree, with placement parasitics and the enable activity of a
# sign-off power run, to rank trees before routing.
CLOCK_POWER_DB ?= $(BUILD)/clock/$(DESIGN).odb
CLOCK_POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
clock_power = BUILD_DIR=$(CHECKS_DIR)/clock_power MODES=func SDC_FILES_func="$(LAYOUT_SDC_func)" DONT_USE=$(DONT_USE) \
	SRAM_LIB_DIR=$(VIEWS) SRAM_LEF_DIR=$(VIEWS) THREADS=$(THREADS) STAGE_DB=$(1) ACTIVITY=$(2) REPORT=$(3) \
	$(PNR) -exit checks/clock_power.tcl

clock-power: $(CLOCK_POWER_DB)
	@mkdir -p $(CHECKS_DIR)/clock_power
	$(call clock_power,$<,$(CLOCK_POWER_ACTIVITY),$(CHECKS_DIR)/clock_power/instances.txt) \
		> $(CHECKS_DIR)/clock_power/clock_power.log 2>&1 || { tail -5 $(CHECKS_DIR)/clock_power/clock_power.log; exit 1; }
	@grep '^clock power:' $(CHECKS_DIR)/clock_power/clock_power.log

# The estimate must refuse activity that lacks a clock gate.
clock-power-bad: $(CLOCK_POWER_DB)
	@mkdir -p $(CHECKS_DIR)/clock_power_bad
	grep -F -v 'g_block\[0\].u_gate.u_cell.GCLK' $(CLOCK_POWER_ACTIVITY) > $(CHECKS_DIR)/clock_power_bad/activity.tcl
	@if $(call clock_power,$<,$(CHECKS_DIR)/clock_power_bad/activity.tcl,$(CHECKS_DIR)/clock_power_bad/instances.txt) \
		> $(CHECKS_DIR)/clock_power_bad/clock_power.log 2>&1; then echo "the estimate ran without a gate's activity"; exit 1; fi
	@grep 'no enable activity' $(CHECKS_DIR)/clock_power_bad/clock_power.log
	@echo "the estimate refused activity that lacks a clock gate"

# The report must refuse a tree with one leaf buffer moved to the far corner of the die, and a folder without
# parasitics.
CLOCK_BAD_DIR := $(CHECKS_DIR)/clock_bad

clock-report-bad: $(CTS_DEF) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(CLOCK_BAD_DIR)/parasitics
	awk '/^DIEAREA/ { x = $$7 - 10000; y = $$8 - 10000 } \
		/^ *- clkbuf_leaf_0_clk_core / { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )") } { print }' \
		$(CTS_DEF) > $(CLOCK_BAD_DIR)/moved.def
	@if cmp -s $(CTS_DEF) $(CLOCK_BAD_DIR)/moved.def; then echo "no leaf buffer was moved"; exit 1; fi
	@if $(call clock_report,$(CLOCK_BAD_DIR)/moved.def,,$(CLOCK_BAD_DIR)/moved) > $(CLOCK_BAD_DIR)/moved.txt; then \
		cat $(CLOCK_BAD_DIR)/moved.txt; echo "the clock report passed a tree with a moved leaf buffer"; exit 1; fi
	@grep -q 'skew over' $(CLOCK_BAD_DIR)/moved.txt || { cat $(CLOCK_BAD_DIR)/moved.txt; \
		echo "the clock report failed the moved buffer without a skew finding"; exit 1; }
	@grep '^FAIL' $(CLOCK_BAD_DIR)/moved.txt
	@if $(call clock_report,$(CTS_DEF),$(CLOCK_BAD_DIR)/parasitics,$(CLOCK_BAD_DIR)/empty) > $(CLOCK_BAD_DIR)/empty.txt; then \
		cat $(CLOCK_BAD_DIR)/empty.txt; echo "the clock report passed without parasitics"; exit 1; fi
	@grep -q 'no parasitics' $(CLOCK_BAD_DIR)/empty.txt || { cat $(CLOCK_BAD_DIR)/empty.txt; \
		echo "the clock report failed without parasitics but did not say so"; exit 1; }
	@grep -m 1 'no parasitics' $(CLOCK_BAD_DIR)/empty.txt
	@echo "the clock report refused both bad inputs"

# scan shift through every chain, with the chains traced from the netlist itself
SCAN_LEFS := $(CELL_LEF) $(SRAM_LEFS)
ROUTED_NETLIST ?= $(FINAL_DEF:.def=.v)
scan_chains = python3 checks/scan_chains.py $(1) --lef $(SCAN_LEFS) --plusargs $(2)

# $(1) run folder, $(2) netlist
define scan_shift
	@mkdir -p $(1)
	$(call scan_chains,$(2),$(1)/chains.args) | tee $(1)/chains.txt
	$(call simulate,$(2) checks/scan_shift_tb.sv,scan_shift_tb,$(1)/shift.log,$(1)/chains.args) \
		|| { grep -E '^(ERROR|SCAN|FATAL)' $(1)/shift.log | head -40; exit 1; }
	@sed -n '/^chain  length/,/^SCAN/p' $(1)/shift.log | grep -v -E ' (Reading|Writing) '
	@grep -q '^SCAN PASS' $(1)/shift.log
endef

scan-shift: $(PLACED_NETLIST) $(SRAM_LEFS) checks/scan_shift_tb.sv checks/scan_chains.py
	$(call scan_shift,$(CHECKS_DIR)/scan/place,$(PLACED_NETLIST))

scan-shift-routed: $(ROUTED_NETLIST) $(SRAM_LEFS) checks/scan_shift_tb.sv checks/scan_chains.py
	$(call scan_shift,$(CHECKS_DIR)/scan/route,$(ROUTED_NETLIST))

# The shift must fail with the scan enable of one flop tied low and with a chain one flop longer than traced,
# and the tracer must refuse a chain cut by a constant.
SCAN_BAD_DIR := $(CHECKS_DIR)/scan/bad

scan-shift-bad: $(PLACED_NETLIST) $(SRAM_LEFS) checks/scan_shift_tb.sv checks/scan_chains.py
	@mkdir -p $(SCAN_BAD_DIR)
	awk '/\.SCE\(/ && ++count == 1000 { sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)") } { print }' \
		$(PLACED_NETLIST) > $(SCAN_BAD_DIR)/enable.v
	awk '/\.SCD\(/ && ++count == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") } { print }' \
		$(PLACED_NETLIST) > $(SCAN_BAD_DIR)/cut.v
	@for fault in enable cut; do \
		if cmp -s $(PLACED_NETLIST) $(SCAN_BAD_DIR)/$$fault.v; then echo "the $$fault fault was not put in"; exit 1; fi; \
	done
	$(call scan_chains,$(SCAN_BAD_DIR)/enable.v,$(SCAN_BAD_DIR)/enable.args) > $(SCAN_BAD_DIR)/enable.chains.txt
	@if $(call simulate,$(SCAN_BAD_DIR)/enable.v checks/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BAD_DIR)/enable.log,$(SCAN_BAD_DIR)/enable.args); then \
		echo "the scan shift passed a flop with its scan enable tied low"; exit 1; fi
	@grep '^SCAN FAIL' $(SCAN_BAD_DIR)/enable.log
	$(call scan_chains,$(PLACED_NETLIST),$(SCAN_BAD_DIR)/traced.args) > $(SCAN_BAD_DIR)/traced.txt
	awk '{ for (field = 1; field <= NF; field++) if ($$field ~ /^\+chain_length_8=/) { split($$field, part, "="); \
		$$field = part[1] "=" part[2] + 1 } print }' $(SCAN_BAD_DIR)/traced.args > $(SCAN_BAD_DIR)/longer.args
	@if $(call simulate,$(PLACED_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BAD_DIR)/longer.log,$(SCAN_BAD_DIR)/longer.args); then \
		echo "the scan shift passed chain 8 one flop longer than traced"; exit 1; fi
	@grep '^SCAN FAIL' $(SCAN_BAD_DIR)/longer.log
	@if $(call scan_chains,$(SCAN_BAD_DIR)/cut.v,$(SCAN_BAD_DIR)/cut.args) > $(SCAN_BAD_DIR)/cut.txt; then \
		echo "the chain tracer passed a chain cut by a constant"; exit 1; fi
	@grep '^FAIL' $(SCAN_BAD_DIR)/cut.txt
	@echo "the scan shift refused all three bad inputs"

# control outputs and the ID and STATUS reads known after reset from an unknown start
# $(1) sources, $(2) log
define reset_x
	@mkdir -p $(dir $(2))
	$(call simulate,$(1) checks/reset_x_tb.sv,reset_x_tb,$(2),) || { grep -E '^(ERROR|RESET|FATAL)' $(2) | head -40; exit 1; }
	@grep -E '^(clk_core cycles|clk_reg cycles|ID reads|STATUS reads|RESET)' $(2)
	@grep -q '^RESET PASS' $(2)
endef

reset-x: reset-x-rtl reset-x-synth

reset-x-rtl: $(RTL) checks/reset_x_tb.sv
	$(call reset_x,$(RTL),$(CHECKS_DIR)/reset/rtl.log)

reset-x-synth: $(NETLIST) checks/reset_x_tb.sv
	$(call reset_x,$(NETLIST),$(CHECKS_DIR)/reset/synth.log)

reset-x-routed: $(ROUTED_NETLIST) checks/reset_x_tb.sv
	$(call reset_x,$(ROUTED_NETLIST),$(CHECKS_DIR)/reset/routed.log)

# every flop of the packer and the register port without its reset: $(1) netlist, $(2) damaged copy
untie_units = awk '/^ *sky130_fd_sc_hd__[a-z0-9_]+ +\\u_(packer|regport)\./ { inside = 1 } \
	inside { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1\047b1)"); sub(/\.SET_B\([^)]*\)/, ".SET_B(1\047b1)") } \
	/\);/ { inside = 0 } { print }' $(1) > $(2)

# Both runs must fail when units lose their reset: the packer at its port in the RTL, and the flops of the packer
# and the register port in the netlist, so that both clock domains are seen to fail.
RESET_BAD_DIR := $(CHECKS_DIR)/reset/bad
TOP_RTL := $(filter %/$(DESIGN).sv,$(RTL))

reset-x-bad: $(RTL) $(NETLIST) checks/reset_x_tb.sv
	@mkdir -p $(RESET_BAD_DIR)
	awk '/ble_packer u_packer \(/ { inside = 1 } inside && /\.rst_n/ { sub(/\(core_rst_n\)/, "(1\047b1)"); inside = 0 } { print }' \
		$(TOP_RTL) > $(RESET_BAD_DIR)/$(DESIGN).sv
	$(call untie_units,$(NETLIST),$(RESET_BAD_DIR)/netlist.v)
	@if cmp -s $(TOP_RTL) $(RESET_BAD_DIR)/$(DESIGN).sv; then echo "the RTL fault was not put in"; exit 1; fi
	@if cmp -s $(NETLIST) $(RESET_BAD_DIR)/netlist.v; then echo "the netlist fault was not put in"; exit 1; fi
	@if $(call simulate,$(filter-out $(TOP_RTL),$(RTL)) $(RESET_BAD_DIR)/$(DESIGN).sv checks/reset_x_tb.sv,reset_x_tb,$(RESET_BAD_DIR)/rtl.log,); then \
		echo "the reset check passed RTL whose packer has no reset"; exit 1; fi
	@grep '^RESET FAIL' $(RESET_BAD_DIR)/rtl.log
	@if $(call simulate,$(RESET_BAD_DIR)/netlist.v checks/reset_x_tb.sv,reset_x_tb,$(RESET_BAD_DIR)/netlist.log,); then \
		echo "the reset check passed a netlist whose packer and register port flops have no reset"; exit 1; fi
	@grep -q 'tm_valid x' $(RESET_BAD_DIR)/netlist.log && grep -q 'reg_ack x' $(RESET_BAD_DIR)/netlist.log \
		|| { echo "the reset check missed tm_valid or reg_ack unknown in the netlist"; exit 1; }
	@grep '^RESET FAIL' $(RESET_BAD_DIR)/netlist.log
	@echo "the reset check refused both bad inputs"

# The routed run must fail with the packer and register port flops unreset, and with the flop of one STATUS flag
# unreset (RESET_FLAG, the name of its output net). The reg_ack or tm_valid flop alone is no bad input, because with
# the clocks running through reset it loads a known value from its reset neighbours before release.
RESET_ROUTED_BAD_DIR := $(CHECKS_DIR)/reset/routed_bad
RESET_FLAG ?= u_regs.limit_sticky

reset-x-routed-bad: $(ROUTED_NETLIST) checks/reset_x_tb.sv
	@mkdir -p $(RESET_ROUTED_BAD_DIR)
	$(call untie_units,$(ROUTED_NETLIST),$(RESET_ROUTED_BAD_DIR)/units.v)
	awk -v flag='$(RESET_FLAG)' 'BEGIN { RS = ";" } \
		index($$0, ".Q(\\" flag " )") { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1\047b1)") } \
		{ printf "%s%s", (NR > 1 ? ";" : ""), $$0 }' $(ROUTED_NETLIST) > $(RESET_ROUTED_BAD_DIR)/flag.v
	@for fault in units flag; do \
		if cmp -s $(ROUTED_NETLIST) $(RESET_ROUTED_BAD_DIR)/$$fault.v; then echo "the $$fault fault was not put in"; exit 1; fi; \
	done
	@if $(call simulate,$(RESET_ROUTED_BAD_DIR)/units.v checks/reset_x_tb.sv,reset_x_tb,$(RESET_ROUTED_BAD_DIR)/units.log,); then \
		echo "the reset check passed a routed netlist whose packer and register port flops have no reset"; exit 1; fi
	@grep -q 'tm_valid x' $(RESET_ROUTED_BAD_DIR)/units.log && grep -q 'reg_ack x' $(RESET_ROUTED_BAD_DIR)/units.log \
		|| { echo "the reset check missed tm_valid or reg_ack unknown in the routed netlist"; exit 1; }
	@grep '^RESET FAIL' $(RESET_ROUTED_BAD_DIR)/units.log
	@if $(call simulate,$(RESET_ROUTED_BAD_DIR)/flag.v checks/reset_x_tb.sv,reset_x_tb,$(RESET_ROUTED_BAD_DIR)/flag.log,); then \
		echo "the reset check passed a routed netlist whose $(RESET_FLAG) flop has no reset"; exit 1; fi
	@grep '^ERROR: STATUS reads' $(RESET_ROUTED_BAD_DIR)/flag.log \
		|| { echo "the reset check missed STATUS unknown in the routed netlist"; exit 1; }
	@grep '^RESET FAIL' $(RESET_ROUTED_BAD_DIR)/flag.log
	@echo "the reset check refused both bad routed netlists"

# Surviving mutants of sign-off's default draw, each proved to change no output from reset. The proofs compare the
# patched RTL with the netlist, so equiv must pass too. Only exit 0 is a proof: a time-out or no answer fails.
MUTANT_PROOFS := 3 20 92 94 101

mutant-proofs: equiv $(MUTANT_PROOFS:%=$(BUILD)/mutants/%/verdict.txt)
	@status=0; for number in $(MUTANT_PROOFS); do \
		echo "mutant $$number: $$(cat $(BUILD)/mutants/$$number/verdict.txt)"; \
		grep -q '^exit 0 ' $(BUILD)/mutants/$$number/verdict.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "not every mutant is proved"; fi; exit $$status

# The bad patch moves ch_ready to another phase, which the proof must find as a difference (exit 1).
mutant-proofs-bad: $(BUILD)/mutants/bad/verdict.txt
	@echo "bad patch: $$(cat $<)"
	@grep -q '^exit 1 ' $< || { echo "the mutant proof did not refuse a patch that changes ch_ready"; exit 1; }
	@echo "the mutant proof refused the bad patch"

# The same mutants checked by a miter of one unit against its patched copy, with the open formal tools. Registers of
# equal name are merged, except those that a mutant changes, which are left free and covered by its invariants.
# Only a proof counts: a refusal, a time-out or no answer fails the target.
MUTANT_MITER ?= 3 20 94 101
MITER_DIR := $(CHECKS_DIR)/mutant_miter
MITER_WALL ?= 1800
MITER_SCRIPTS := $(wildcard checks/mutant_miter/*)

miter_top_3 := ble_frontend
miter_free_3 := ldet_exp ldet_man ldet
miter_invariants_3 := checks/mutant_miter/invariants_3.sv
miter_top_20 := loader_prec
miter_extra_20 := checks/mutant_miter/loader_prec.sv
miter_top_94 := loader_prec
miter_extra_94 := checks/mutant_miter/loader_prec.sv
miter_free_94 := u_loader.other_key u_loader.other_group u_loader.other_stream
miter_invariants_94 := checks/mutant_miter/invariants_94.sv
miter_top_101 := ble_frontend
miter_free_101 := last_edge
miter_top_bad := ble_frontend

# verdict.txt holds the exit code, the time and the result line, whatever the outcome
$(MITER_DIR)/%/verdict.txt: tests/cases/mutants/%.patch $(RTL) $(MITER_SCRIPTS)
	MITER_FREE="$(miter_free_$*)" MITER_INVARIANTS="$(miter_invariants_$*)" MITER_EXTRA="$(miter_extra_$*)" \
		MITER_PARAMETERS="$(miter_parameters_$*)" MITER_WALL=$(MITER_WALL) \
		checks/mutant_miter/run.sh $(@D) $< $(miter_top_$*) $(RTL)

mutant-miter: $(MUTANT_MITER:%=$(MITER_DIR)/%/verdict.txt)
	@status=0; for number in $(MUTANT_MITER); do \
		echo "mutant $$number: $$(head -1 $(MITER_DIR)/$$number/verdict.txt)"; \
		sed -n '2,$$p' $(MITER_DIR)/$$number/verdict.txt; \
		grep -q '^exit 0 .*DONE (PASS, rc=0)' $(MITER_DIR)/$$number/verdict.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "not every mutant is proved"; fi; exit $$status

# The bad patch moves ch_ready to another phase, which the miter must refuse with a failed check on ch_ready.
mutant-miter-bad: $(MITER_DIR)/bad/verdict.txt
	@cat $<
	@grep -q '^exit 2 .*DONE (FAIL, rc=2)' $< && grep -q '^failed in step [0-9]*: .*ch_ready' $< \
		|| { echo "the miter did not refuse a patch that changes ch_ready"; exit 1; }
	@echo "the miter refused the bad patch"

# Hold between the clk_reg and clk_core registers in the shift mode, at each corner, on the routed netlist with the
# hand-off parasitics. The bad run adds the two hold exceptions that once stood in the shift constraints, and must
# fail with no timed path.
CROSSING_DIR := $(CHECKS_DIR)/crossing_hold
CROSSING_NETLIST ?= $(HANDOFF_NAME).v
CROSSING_SPEF ?= $(HANDOFF_NAME)_%.spef
CROSSING_SDC := $(HANDOFF_SDC_shift)
CROSSING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# $(1) output folder, $(2) constraints
define crossing_hold
	@mkdir -p $(1)
	@rm -f $(1)/paths_*.txt
	@status=0; for corner in $(CROSSING_CORNERS); do \
		CORNER=$$corner LIBERTY="$(call handoff_liberty,$$corner) $(HANDOFF_SRAM_LIBS)" NETLIST=$(CROSSING_NETLIST) \
		SPEF=$(subst %,$$corner,$(CROSSING_SPEF)) SDC_FILES="$(2)" REPORT=$(1)/paths_$$corner.txt \
		REPAIR_CORNER=$(firstword $(CROSSING_CORNERS)) \
		sta -no_init -exit checks/crossing_hold.tcl > $(1)/$$corner.log 2>&1 || status=1; \
		grep '^crossing hold ' $(1)/$$corner.log || { tail -20 $(1)/$$corner.log; status=1; }; \
		if grep -E '^(Warning|Error)' $(1)/$$corner.log; then status=1; fi; \
	done; exit $$status
endef

.PHONY: crossing-hold crossing-hold-bad
crossing-hold: $(CROSSING_NETLIST) $(CROSSING_CORNERS:%=$(CROSSING_SPEF)) checks/crossing_hold.tcl
	$(call crossing_hold,$(CROSSING_DIR),$(CROSSING_SDC))

crossing-hold-bad: $(CROSSING_NETLIST) $(CROSSING_CORNERS:%=$(CROSSING_SPEF)) checks/crossing_hold.tcl
	@mkdir -p $(CROSSING_DIR)/bad
	{ cat constraints/ports_shift.sdc; \
	  echo 'set_false_path -hold -from [all_registers -clock clk_reg] -to [all_registers -clock clk_core]'; \
	  echo 'set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock clk_reg]'; } \
		> $(CROSSING_DIR)/bad/ports_shift.sdc
	@if $(MAKE) --no-print-directory crossing-hold CROSSING_DIR=$(CROSSING_DIR)/bad \
		CROSSING_SDC="$(filter-out constraints/ports_shift.sdc,$(CROSSING_SDC)) $(CROSSING_DIR)/bad/ports_shift.sdc" \
		> $(CROSSING_DIR)/bad/make.log 2>&1; then \
		cat $(CROSSING_DIR)/bad/make.log; echo "the crossing hold report passed with the paths excepted"; exit 1; fi
	@grep -q 'FAIL no timed path' $(CROSSING_DIR)/bad/make.log || { cat $(CROSSING_DIR)/bad/make.log; \
		echo "the crossing hold report failed without saying the paths were missing"; exit 1; }
	@grep -m 2 'FAIL no timed path' $(CROSSING_DIR)/bad/make.log
	@echo "the crossing hold report refused the constraints with the hold exceptions"
