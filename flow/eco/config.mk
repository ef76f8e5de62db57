# DESIGN
export DESIGN_NAME = geode_lqi_patch
export DESIGN_NICKNAME = geode_lqi_patch
export PLATFORM = ihp-sg13g2

ECO_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ECO_SCRIPTS)/../..)

# The patch is the new unit and the OR into the read word, nothing of 1.0.
ECO_LQI_RTL ?= $(PROJECT_ROOT)/rtl/geode_lqi.sv
export VERILOG_FILES = $(ECO_LQI_RTL) $(ECO_SCRIPTS)/patch.sv
export SDC_FILE = $(ECO_SCRIPTS)/patch.sdc

# SYNTHESIS
# As in the full flow, so that the new flops are named as a synthesis of the whole RTL would name them.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/array_registers.tcl

export DONT_USE_CELLS = sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                        sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dllrq_1

# ABC's buffers, which the full flow removes at the floorplan, go when the netlist enters the database.
export POST_SYNTH_TCL = $(ECO_SCRIPTS)/patch_buffers.tcl

export SKIP_REPORT_METRICS = 1
