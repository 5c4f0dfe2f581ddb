# ORFS synthesis settings for the scoring lane
export DESIGN_NAME = csi_lane
export DESIGN_NICKNAME = csi_lane
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/csi_lane*.sv)) $(PROJECT_DIR)/rtl/csi_cg.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/csi_lane.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
