export DESIGN_NAME = chalcocite_vge
export PLATFORM = asap7

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))

# The RTL carries concurrent assertions, which slang reads and drops and Yosys's
# own Verilog reader rejects.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# record store and FIFO macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_BLACKBOXES = fakeram_256x64 fakeregfile_128x64

# slow corner
export CORNER = WC

# LVT comes first, so flops, ties and clock buffers are LVT. ABC then
# picks RVT and SLVT per gate, which stays well under the SLVT share.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map chains FAx1 and HAxp5 cells, which are too slow for
# 1 GHz. Without it Yosys builds the adders from plain gates for ABC to map.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
