export PLATFORM               = asap7
export DESIGN_NAME            = ha_order
export DESIGN_NICKNAME        = ha_order

export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/ha_order*.sv)) \
                                $(PROJECT_ROOT)/rtl/ha_sram_line.sv \
                                $(PROJECT_ROOT)/rtl/ha_skid.sv \
                                $(PROJECT_ROOT)/rtl/ha_clock_gate.sv
export SDC_FILE               = $(PROJECT_ROOT)/constraints/ha_order_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# the line buffer SRAMs are black boxes with the kit's views
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

include $(PROJECT_ROOT)/flow/synth.mk
