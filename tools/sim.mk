# Simulator runs of the project's checks, with the kit's functional cell models and SRAM models.
SIM_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(SRAMS:%=$(SRAM_KIT)/verilog/%.v)
SIM_THREADS ?= $(THREADS)

# $(1) sources, $(2) top, $(3) log, $(4) file of plusargs or empty. Cells run without delays or specify blocks,
# from an unknown state. Exit 1 on $fatal, $error or a failed assertion.
simulate = $(SIM) sim -DFUNCTIONAL -DUNIT_DELAY= $(RTL_DEFINES:%=-D%) -nospecify --seed 1 --threads $(SIM_THREADS) \
	$(SIM_MODELS) $(1) --top $(2) $(if $(4),-f $(4)) > $(3) 2>&1
