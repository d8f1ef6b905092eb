# houstonia_svr synthesis settings for OpenROAD-flow-scripts
export PLATFORM = asap7
export DESIGN_NAME = houstonia_svr
export DESIGN_NICKNAME = houstonia_svr

# Sources and constraints (PROJECT, RTL_FILES and PARTITION_LEF come from the top Makefile)
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT)/flow/houstonia_svr/houstonia_svr.sdc
# ABC maps each stage only until its own estimate, without derates, input
# delay or wires, reaches the target, so it gets 700 ps to leave room for them
export ABC_CLOCK_PERIOD_IN_PS = 700

# The partition is hardened on its own and enters as a macro from its abstract
export SYNTH_BLACKBOXES = svr_partition

# Kit macros and the partition: its early abstract through placement, its
# final abstract from the link stage on (PARTITION_LEF, top Makefile)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis at the slow corner, mixed Vt; LVT comes first, so flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_SCRIPT = $(PROJECT)/flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc -booth
export ADDER_MAP_FILE :=
export CLOCK_GATE_MIN_REGISTERS = 4

# Routing layers; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
