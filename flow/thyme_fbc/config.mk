THYME_FBC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = thyme_fbc
export DESIGN_NICKNAME = thyme_fbc
export PLATFORM = asap7

# sources
THYME_FBC_RTL ?= $(THYME_FBC_ROOT)/rtl/fbc_pkg.sv $(filter-out %/fbc_pkg.sv,$(sort $(wildcard $(THYME_FBC_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(THYME_FBC_RTL)
export SDC_FILE = $(THYME_FBC_ROOT)/flow/thyme_fbc/thyme_fbc.sdc
export SYNTH_HDL_FRONTEND = slang

# The partitions are hardened on their own and stand here as black boxes,
# so the netlist holds only the spine.
export SYNTH_BLACKBOXES = fbc_enc

# The register files sit inside the partitions only. Their views let the
# partition's memory wrappers, which are among the sources, elaborate.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_ARGS = -noabc

# The kit's half and full adder map gives slow carry chains at the slow corner,
# so adders are left to ABC.
export ADDER_MAP_FILE =
