include $(PROJECT_ROOT)/flow/asap7.mk

export DESIGN_NAME = lu_column
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lu_column_func.sdc

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# ROUTING
export MAX_ROUTING_LAYER = M6
