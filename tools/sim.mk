# Simulator command lines for the checks in scripts/checks.mk

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SEED ?= 1
SIM_THREADS ?= 2

# Kit models. The cells' primitives are in a file of their own, which must come along.
# -v keeps the libraries' modules from being taken as tops.
SIM_CELL_MODELS := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   -v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SIM_SRAM_CORE := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SRAM_MODEL = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(1)_c2_bm_bist.v

# Run a bench from a file list: $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
# Netlists run four-state from X with the cells' timing off, and the SRAMs take their
# functional model.
simulate = poppy sim -f $(1) $(SIM_CELL_MODELS) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL $(4) > $(3) 2>&1
