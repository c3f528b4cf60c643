export DESIGN_NAME = lro_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(PROJECT)/constraints/lro_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0

# SRAMs of the kit, and the placed partition's abstract. Synthesis reads
# the partition as a black box from its RTL (flow/flow.mk).
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PORT_VIEWS)/lro_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The stream writer reads this as one regular expression: the kit's SRAMs and
# register files have no layout; the partition's comes from ADDITIONAL_GDS.
export GDS_ALLOW_EMPTY = fake.*

# the final partition's layout, merged into the top's stream
export ADDITIONAL_GDS = $(PORT_VIEWS)/6_final.gds
