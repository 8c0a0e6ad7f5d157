# Release 3.1: the derivative martin_ble_consolidated, release 3.0's sources with the bit tables on two 2 KB macros
# (design_consolidated.json), at 80 MHz in an outline of its own. Its stages are the block's rules in a make of their
# own, with the derivative's folder, sources and settings: make consolidated-TARGET runs TARGET there
# (consolidated-place, consolidated-final, consolidated-level-signoff, ...).
CONSOLIDATED := $(DESIGN)_consolidated
CONSOLIDATED_JSON := design_consolidated.json
CONSOLIDATED_BUILD ?= build/$(CONSOLIDATED)
CONSOLIDATED_SDC_func := constraints/clocks_func.sdc constraints/scan_off.sdc constraints/environment.sdc \
	constraints/ports_func.sdc
CONSOLIDATED_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(CONSOLIDATED_JSON) BUILD=$(CONSOLIDATED_BUILD) \
	FLOW_SDC="$(shell jq -r '.flow.sdc[]' $(CONSOLIDATED_JSON))" LAYOUT_SETTINGS=flow/consolidated.tcl \
	LAYOUT_SDC_func="$(CONSOLIDATED_SDC_func)" FAST_CONFIG= HANDOFF_MODES="func shift" \
	SIGNOFF_CONFIG=signoff/$(CONSOLIDATED).toml SIGNOFF_OUT=build/signoff/$(CONSOLIDATED) \
	PIN_TABLE_LEVEL="--level $(CONSOLIDATED)" DOC_PICTURE_PREFIX=consolidated_

consolidated-%: FORCE
	$(CONSOLIDATED_MAKE) $*

# continuous integration of the derivative: its bench, its flow through placement with the floorplan and scan check
# and its bad input, the equivalence proof of the placed netlist, the early sign-off run on the placed DEF, and the
# approved-list check of the placed layout
consolidated-ci:
	$(CONSOLIDATED_MAKE) bench CI_CHECKS=lock,design,bench BENCH_SUFFIX=_consolidated
	$(CONSOLIDATED_MAKE) floorplan_check floorplan_check_bad equiv-place early
	$(CONSOLIDATED_MAKE) check-cells-layout CHECK_CELLS_DEF=$(CONSOLIDATED_BUILD)/place/$(DESIGN).def
