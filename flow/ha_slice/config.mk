export PLATFORM               = asap7
export DESIGN_NAME            = ha_slice
export DESIGN_NICKNAME        = ha_slice

export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/ha_slice*.sv)) \
                                $(PROJECT_ROOT)/rtl/ha_sram_payload.sv \
                                $(PROJECT_ROOT)/rtl/ha_sram_wait.sv \
                                $(PROJECT_ROOT)/rtl/ha_skid.sv \
                                $(PROJECT_ROOT)/rtl/ha_keep_ao22.sv \
                                $(PROJECT_ROOT)/rtl/ha_clock_gate.sv
export SDC_FILE               = $(PROJECT_ROOT)/constraints/ha_slice_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# the SRAMs are black boxes with the kit's views
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PROJECT_ROOT)/flow/synth.mk
