export PLATFORM               = asap7
export DESIGN_NAME            = ha_top
export DESIGN_NICKNAME        = ha_top

# The partitions stay black boxes. They are read whole, with their SRAMs'
# views, only because the front end elaborates a black box's submodules too.
export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES       = ha_slice ha_order
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ha_top/blackboxes.tcl
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SDC_FILE               = $(PROJECT_ROOT)/constraints/ha_top_func.sdc
export SYNTH_HDL_FRONTEND     = slang

include $(PROJECT_ROOT)/flow/synth.mk
