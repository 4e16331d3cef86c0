# kit settings that both levels' flow configurations include

export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# LVT is named first, so flops and clock buffers are LVT. RVT stays in for the kit's clock gate
# (ICGx1_ASAP7_75t_R), which the RTL instantiates by name.
export ASAP7_USE_VT = LVT RVT SLVT

export LAYER_PARASITICS_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/wire_rc.tcl
