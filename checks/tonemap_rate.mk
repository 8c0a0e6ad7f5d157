.PHONY: tonemap-rate tonemap-rate-bad

# tone-map send rate with tm_ready held high, every group size at each carrier count
RATE_DIR := $(BUILD)/checks/tonemap_rate
RATE_CARRIERS := 8 24 136 512 1000 4088 4096
RATE_TB := checks/tonemap_rate/tonemap_rate_tb.sv
RATE_LOG := $(RATE_DIR)/rate.log
rate_compare = python3 checks/tonemap_rate/compare.py $(1) $(RATE_LOG) --carriers $(RATE_CARRIERS)

$(RATE_DIR)/inputs.sha256: $(RTL) $(RATE_TB) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(RATE_CARRIERS) $(RTL_DEFINES))

# The memory models report every access, which the log does without.
$(RATE_LOG): $(RATE_DIR)/inputs.sha256
	echo '+carriers=$(shell echo $(RATE_CARRIERS) | tr ' ' ,)' > $(RATE_DIR)/rate.args
	$(call simulate,$(RTL) $(RATE_TB),tonemap_rate_tb,$(RATE_DIR)/run.log,$(RATE_DIR)/rate.args) \
		|| { grep -E '^(ERROR|FATAL|RATE)' $(RATE_DIR)/run.log | head -40; exit 1; }
	grep -v -E ' (Reading|Writing) ' $(RATE_DIR)/run.log > $@
	rm $(RATE_DIR)/run.log

tonemap-rate: $(RATE_LOG)
	$(call rate_compare,doc/interface.rst)

# The comparison must refuse a document whose constant term is one more, and one whose S = 1 term cannot be read.
tonemap-rate-bad: $(RATE_LOG)
	@mkdir -p $(RATE_DIR)/bad
	sed -E 's/^(  T = .*\+ )5( \+ B)$$/\16\2/' doc/interface.rst > $(RATE_DIR)/bad/figure.rst
	sed -E 's/^(  B = )2 x floor\(N\/24\)/\12 x floor(N\/24 cycles)/' doc/interface.rst > $(RATE_DIR)/bad/term.rst
	@for copy in figure term; do \
		if cmp -s doc/interface.rst $(RATE_DIR)/bad/$$copy.rst; then echo "the $$copy fault was not put in"; exit 1; fi; \
		if $(call rate_compare,$(RATE_DIR)/bad/$$copy.rst) > $(RATE_DIR)/bad/$$copy.txt; then \
			cat $(RATE_DIR)/bad/$$copy.txt; echo "the comparison passed the $$copy fault"; exit 1; fi; \
		tail -1 $(RATE_DIR)/bad/$$copy.txt; \
	done
	@grep -q 'DIFFERS' $(RATE_DIR)/bad/figure.txt || { echo "the changed figure failed without a difference"; exit 1; }
	@grep -q 'cannot parse' $(RATE_DIR)/bad/term.txt || { echo "the unreadable term failed without saying so"; exit 1; }
	@echo "the comparison refused both bad documents"
