# ORFS settings for synthesis, the only stock stage that the flow uses

export DESIGN_NAME     = tonlesap_mmu
export DESIGN_NICKNAME = tonlesap_mmu
export PLATFORM        = asap7

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Library and corner
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# ABC maps for mclk's period. It is set here rather than left to ORFS, which
# takes the first -period in the SDC text, whatever clock that is.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
# The state machines keep their RTL encoding. Recoded one-hot, the AHB slave's
# data phase had codes that never returned to READY, which the RTL's default
# branch does, and the netlist no longer matched the RTL from every start.
# Flip-flops stay out of memory read ports (-nordff). Otherwise each bank's
# SWEEP_POSITIONS[frame_position] becomes a ROM that takes in frame_position's
# register, and memory mapping leaves an unnamed register behind the ROM that
# the RTL does not have, so the RTL comparison cannot partner it.
export SYNTH_ARGS             = -noabc -nofsm -nordff
export SYNTH_HIERARCHICAL     = 0
