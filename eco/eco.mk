# Release 1.3: a functional change made as an ECO on the frozen routed database. The frozen RTL, bench and model
# stay as they are; their patched copies live under build/eco/src.
ECO_SRC := build/eco/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL := $(shell jq -r '.files[]' eco/design.json)
ECO_BENCH := $(ECO_SRC)/tb/martin_ble_tb.sv
ECO_MODEL := $(ECO_SRC)/model/ble_model.py
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: eco-sources eco-bench eco-synth eco-patch eco-layout eco-gds eco-floorplan-check eco-signoff eco-checks eco-ci eco-picture

$(ECO_SRC)/inputs.sha256: $(RTL) tb/martin_ble_tb.sv $(wildcard model/*.py) $(ECO_PATCHES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

# every patch applies with -p1 from the project's root
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@if diff -q -r rtl $(ECO_SRC)/rtl > /dev/null; then echo "the patches change no RTL"; exit 1; fi
	touch $@

$(ECO_RTL) $(ECO_BENCH) $(ECO_MODEL): $(ECO_SRC)/patched ;

eco-sources: $(ECO_SRC)/patched

eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/eco_bench

# synthesis of the patched RTL, with the frozen design's script and settings
ECO_BUILD := $(BUILD)/eco
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v

$(eval $(call synthesis,$(ECO_BUILD)/synth,$(LANES),$(ECO_RTL),eco/synthesis.sdc))

eco-synth: $(ECO_NETLIST)

# The difference of the new netlist from the frozen routed one, as a patch for the ECO stage.
FROZEN_NETLIST := $(BUILD)/final/$(DESIGN).v
ECO_LEFS := $(CELL_LEF) $(SRAM_LEFS)

$(ECO_BUILD)/patch.tcl: $(ECO_NETLIST) $(FROZEN_NETLIST) flow/eco_diff.py $(SRAM_LEFS)
	python3 flow/eco_diff.py $(FROZEN_NETLIST) $(ECO_NETLIST) --lef $(ECO_LEFS) --patch $@ | tee $(ECO_BUILD)/patch.txt

# the ECO stage on the frozen routed database
$(ECO_BUILD)/final/inputs.sha256: layout_force $(BUILD)/final/$(DESIGN).odb $(ECO_BUILD)/patch.tcl
	$(call layout_stamp,$(layout_common) $(BUILD)/final/$(DESIGN).odb $(ECO_BUILD)/patch.tcl flow/post_tree.tcl flow/functional_eco.tcl)

$(ECO_BUILD)/final/$(DESIGN).odb: $(ECO_BUILD)/final/inputs.sha256
	$(call layout_run,flow/functional_eco.tcl,$(@D),$(BUILD)/final/$(DESIGN).odb,BUILD_DIR=$(ECO_BUILD) ECO_PATCH=$(ECO_BUILD)/patch.tcl THREADS=$(LAYOUT_ROUTE_THREADS))

$(ECO_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).v: $(ECO_BUILD)/final/$(DESIGN).odb ;

eco-patch: $(ECO_BUILD)/patch.tcl
eco-layout: $(ECO_BUILD)/final/$(DESIGN).odb

# The ECO's case scripts come from the patched model. The ones that release 1.2 also has must equal its locked
# copies once the reads of ID (0x000) and MAP_BITS (0x086) are taken out of both.
ECO_CASES := $(ECO_SRC)/tests/cases
RELEASE_CASES := $(wildcard tests/cases/*.hex)
ECO_READS := ^2.{20}(000|086)

.PHONY: eco-cases eco-model-check

$(ECO_SRC)/cases.txt: $(ECO_SRC)/patched
	rm -rf $(ECO_CASES)
	python3 $(ECO_SRC)/model/gen_cases.py $(ECO_CASES) > $@.new
	@for case in $(RELEASE_CASES); do \
		if ! cmp -s <(grep -vE '$(ECO_READS)' $$case) <(grep -vE '$(ECO_READS)' $(ECO_CASES)/$${case##*/}); then \
			echo "$(ECO_CASES)/$${case##*/} differs from $$case in more than the reads of ID and MAP_BITS"; exit 1; \
		fi; \
	done
	mv -f $@.new $@

eco-cases: $(ECO_SRC)/cases.txt

eco-sources eco-bench: $(ECO_SRC)/cases.txt

eco-model-check: $(ECO_SRC)/cases.txt
	python3 $(ECO_SRC)/model/test_model.py

ECO_FINAL := $(ECO_BUILD)/final/$(DESIGN)

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ "$(LAYOUT_LEFS)" "$(LAYOUT_CELL_GDS)" $(LAYOUT_LAYER_MAP) > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

eco-gds: $(ECO_FINAL).gds

# the ECO layout's floorplan and scan check
eco-floorplan-check: $(ECO_FINAL).odb
	$(call layout_run,flow/check_floorplan.tcl,$(ECO_BUILD)/check,$(ECO_FINAL).odb)
	@tail -1 $(ECO_BUILD)/check/check_floorplan.log

# The ECO's sign-off run, then the project's checks on the ECO layout. Every one runs, and any miss fails.
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco
ECO_CHECKS := CHECKS_DIR=$(ECO_BUILD)/checks

eco-signoff: $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_NETLIST) $(ECO_SRC)/cases.txt
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks: $(ECO_FINAL).def $(ECO_NETLIST) $(ECO_SRC)/cases.txt
	status=0; \
	$(MAKE) clock-report-signoff power-groups SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) $(ECO_CHECKS) || status=1; \
	$(MAKE) scan-shift-routed ROUTED_NETLIST=$(ECO_FINAL).v $(ECO_CHECKS) || status=1; \
	$(MAKE) reset-x RTL="$(ECO_RTL)" NETLIST=$(ECO_NETLIST) $(ECO_CHECKS) || status=1; \
	$(MAKE) check-cells-layout CHECK_CELLS_DEF=$(ECO_FINAL).def || status=1; \
	$(MAKE) eco-floorplan-check || status=1; \
	exit $$status

# continuous integration: the patched sources' model test and the ECO configuration's bench
eco-ci: $(ECO_SRC)/cases.txt
	$(MAKE) eco-model-check
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco_ci

# pictures of the ECO layout
$(ECO_FINAL).png $(ECO_FINAL)_clock.png: $(ECO_FINAL).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SRAM_LEFS="$(wildcard $(LAYOUT_SRAM_LEF_DIR)/*.lef)" LAYOUT_DEF=$< PICTURE=$(ECO_FINAL).png \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/final/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen SRAM_LEFS="$(wildcard $(LAYOUT_SRAM_LEF_DIR)/*.lef)" LAYOUT_DEF=$< PICTURE=$(ECO_FINAL)_clock.png CLOCK_NETS_ONLY=1 \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(ECO_BUILD)/final/clock_picture.log 2>&1 || { tail -20 $(ECO_BUILD)/final/clock_picture.log; exit 1; }
	@test -s $(ECO_FINAL).png && test -s $(ECO_FINAL)_clock.png

eco-picture: $(ECO_FINAL).png
