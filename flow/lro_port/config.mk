export DESIGN_NAME = lro_port
export PLATFORM = asap7

export VERILOG_FILES = $(PORT_VERILOG_FILES)
export SDC_FILE = $(PROJECT)/constraints/lro_port.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0

# register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
