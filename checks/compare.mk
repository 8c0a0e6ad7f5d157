# Release 3.0 and the derivative with the bit tables on two macros, simulated side by side under the derivative's
# bench runs. The bench sees release 3.0, and every output of the two is compared at each edge of both clocks.
.PHONY: compare compare-bad assertions-bad

COMPARE_DIR := $(BUILD)/checks/compare
COMPARE_BENCH := design_consolidated.json
COMPARE_PERIOD := +period_ns=12.5

# renamed copies of both designs
COMPARE_BASE_RTL := $(shell jq -r '.files[]' design.json)
COMPARE_PAIR_RTL := $(shell jq -r '.files[]' $(COMPARE_BENCH))
COMPARE_COPIES := $(addprefix $(COMPARE_DIR)/rtl/base/,$(notdir $(COMPARE_BASE_RTL))) \
	$(addprefix $(COMPARE_DIR)/rtl/pair/,$(notdir $(COMPARE_PAIR_RTL)))
COMPARE_WRAPPER := checks/compare/martin_ble.sv
COMPARE_TB := $(shell jq -r '.bench.files[]' $(COMPARE_BENCH))
COMPARE_TOP := $(shell jq -r '.bench.top' $(COMPARE_BENCH))
COMPARE_SOURCES := $(COMPARE_COPIES) $(COMPARE_WRAPPER) $(COMPARE_TB)
COMPARE_RUNS := $(shell seq -w 1 $$(jq '.bench.plusargs | length' $(COMPARE_BENCH)))
ifeq ($(COMPARE_RUNS),)
$(error $(COMPARE_BENCH) lists no bench runs)
endif

$(COMPARE_DIR)/rtl/copies.txt: checks/compare/copies.py $(COMPARE_WRAPPER) design.json $(COMPARE_BENCH) \
		$(sort $(COMPARE_BASE_RTL) $(COMPARE_PAIR_RTL))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 checks/compare/copies.py $(@D) base:design.json pair:$(COMPARE_BENCH) --wrapper $(COMPARE_WRAPPER) > $@.new
	@cat $@.new
	mv $@.new $@

$(COMPARE_COPIES): $(COMPARE_DIR)/rtl/copies.txt ;

# one run a line of the bench's plusargs, with the clock that sign-off gives
.PRECIOUS: $(COMPARE_DIR)/runs/%.args

$(COMPARE_DIR)/runs/%.args: $(COMPARE_BENCH)
	@mkdir -p $(@D)
	jq -r --argjson index $$((10#$* - 1)) '.bench.plusargs[$$index] // empty' $< > $@.new
	@test -s $@.new || { echo "$(COMPARE_BENCH) has no run $*"; exit 1; }
	echo "$$(cat $@.new) $(COMPARE_PERIOD)" > $@ && rm $@.new

# The exit record is written whatever the outcome, so that every run is done and the summary judges them all.
$(COMPARE_DIR)/runs/%.exit: $(COMPARE_DIR)/runs/%.args $(COMPARE_SOURCES) $(wildcard tests/cases/*.hex)
	start=$$(date +%s); status=0; \
	$(call simulate,$(COMPARE_SOURCES),$(COMPARE_TOP),$(COMPARE_DIR)/runs/$*.log,$<) || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" > $@
	@grep -E '^(BENCH|COMPARE cycles)' $(COMPARE_DIR)/runs/$*.log || true

compare: $(COMPARE_RUNS:%=$(COMPARE_DIR)/runs/%.exit)
	python3 checks/compare/summary.py $(COMPARE_DIR)/runs $(COMPARE_RUNS) | tee $(COMPARE_DIR)/summary.txt

# The comparison must find two faults put into the derivative's copy of the bit tables, each on one short run:
# bytes 0 and 1 of the read data swapped, and bit 2 of the write mask of the odd-row macro inverted. The bench sees
# release 3.0 and must still pass, so that the difference alone fails the run. The copier must also refuse a
# wrapper with one port narrowed.
COMPARE_BAD_RUN ?= 07
COMPARE_BAD_DIR := $(COMPARE_DIR)/bad
COMPARE_BAD_FILE := $(COMPARE_DIR)/rtl/pair/ble_sram_bits_pair.sv
compare_fault_swap := s/dout\[8\*bank +: 8\] <= macro_dout\[read_half\]\[8\*bank +: 8\]/dout[8*bank +: 8] <= macro_dout[read_half][8*(bank < 2 ? 1 - bank : bank) +: 8]/
compare_fault_mask := /u_macro_1 (/,/);/ s/\.wmask0 (byte_write)/.wmask0 (byte_write ^ 4'\''b0100)/

# $(1) fault name
define compare_fault
	sed '$(compare_fault_$(1))' $(COMPARE_BAD_FILE) > $(COMPARE_BAD_DIR)/$(1).sv
	@if cmp -s $(COMPARE_BAD_FILE) $(COMPARE_BAD_DIR)/$(1).sv; then echo "the $(1) fault was not put in"; exit 1; fi
	@diff $(COMPARE_BAD_FILE) $(COMPARE_BAD_DIR)/$(1).sv | grep '^>' || true
	@if $(call simulate,$(filter-out $(COMPARE_BAD_FILE),$(COMPARE_SOURCES)) $(COMPARE_BAD_DIR)/$(1).sv,$(COMPARE_TOP),$(COMPARE_BAD_DIR)/$(1).log,$<); then \
		echo "the comparison passed the derivative with the $(1) fault"; exit 1; fi
	@grep -q '^BENCH PASS' $(COMPARE_BAD_DIR)/$(1).log || { echo "the bench failed with the $(1) fault"; exit 1; }
	@grep -m 3 'COMPARE difference' $(COMPARE_BAD_DIR)/$(1).log
	@grep -E '^COMPARE cycles core [1-9][0-9]* reg [1-9][0-9]* differences [1-9]' $(COMPARE_BAD_DIR)/$(1).log \
		|| { echo "the $(1) fault failed the run without a counted difference"; exit 1; }
endef

compare-bad: $(COMPARE_DIR)/runs/$(COMPARE_BAD_RUN).args $(COMPARE_SOURCES)
	@mkdir -p $(COMPARE_BAD_DIR)
	sed 's/output logic \[63:0\] tm_data/output logic [62:0] tm_data/' $(COMPARE_WRAPPER) > $(COMPARE_BAD_DIR)/martin_ble.sv
	@if cmp -s $(COMPARE_WRAPPER) $(COMPARE_BAD_DIR)/martin_ble.sv; then echo "the port fault was not put in"; exit 1; fi
	@if python3 checks/compare/copies.py $(COMPARE_BAD_DIR)/rtl base:design.json pair:$(COMPARE_BENCH) \
		--wrapper $(COMPARE_BAD_DIR)/martin_ble.sv > $(COMPARE_BAD_DIR)/copies.txt 2>&1; then \
		echo "the copier passed a wrapper with tm_data narrowed"; exit 1; fi
	@grep '^FAIL' $(COMPARE_BAD_DIR)/copies.txt
	$(call compare_fault,swap)
	$(call compare_fault,mask)
	@echo "the comparison refused both faults of the derivative and the copier the narrowed port"

# The derivative's assertions must fire on two faults of its copy, each on the same short run: the packer reading the
# bit tables in every cycle, so that it meets the loader's requests, and one bank of the loader's requests on a row of
# its own. The bench sees release 3.0 and passes, so the assertions alone fail the run.
ASSERT_BAD_DIR := $(COMPARE_DIR)/assertions_bad
assert_file_meet := ble_packer.sv
assert_edit_meet := s/bits_csb_reg  <= !issue_load;/bits_csb_reg  <= 1'b0;/
assert_where_meet := rtl/pair/martin_ble.sv:
assert_file_row := ble_loader.sv
assert_edit_row := s/? bits_word : 10'd0;/? bits_word ^ 10'(bank == 1) : 10'd0;/
assert_where_row := rtl/pair/ble_sram_bits_pair.sv:

# $(1) fault name
define assert_fault
	sed "$(assert_edit_$(1))" $(COMPARE_DIR)/rtl/pair/$(assert_file_$(1)) > $(ASSERT_BAD_DIR)/$(assert_file_$(1))
	@if cmp -s $(COMPARE_DIR)/rtl/pair/$(assert_file_$(1)) $(ASSERT_BAD_DIR)/$(assert_file_$(1)); then \
		echo "the $(1) fault was not put in"; exit 1; fi
	@if $(call simulate,$(filter-out $(COMPARE_DIR)/rtl/pair/$(assert_file_$(1)),$(COMPARE_SOURCES)) \
		$(ASSERT_BAD_DIR)/$(assert_file_$(1)),$(COMPARE_TOP),$(ASSERT_BAD_DIR)/$(1).log,$<); then \
		echo "the assertions passed the derivative with the $(1) fault"; exit 1; fi
	@grep -q '$(assert_where_$(1))' $(ASSERT_BAD_DIR)/$(1).log || { echo "the $(1) fault failed the run elsewhere"; exit 1; }
	@grep -m 1 '$(assert_where_$(1))' $(ASSERT_BAD_DIR)/$(1).log
endef

assertions-bad: $(COMPARE_DIR)/runs/$(COMPARE_BAD_RUN).args $(COMPARE_SOURCES)
	@mkdir -p $(ASSERT_BAD_DIR)
	$(call assert_fault,meet)
	$(call assert_fault,row)
	@echo "the derivative's assertions fired on both faults"
