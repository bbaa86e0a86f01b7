export DESIGN_NAME = fbc_enc
export DESIGN_NICKNAME = fbc_enc
export PLATFORM = asap7

# sources, passed in by the partition's make fragment
export VERILOG_FILES = $(FBC_ENC_RTL)
export SDC_FILE = $(FBC_ENC_SDC)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_ARGS = -noabc

# the kit's half and full adder map gives slow carry chains at the slow corner,
# so adders are left to ABC
export ADDER_MAP_FILE =

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*
