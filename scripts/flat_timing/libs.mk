# Liberty lists of the platform, every flavour loaded so that any cell the flow picks resolves
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT := RVT LVT SLVT
include $(PLATFORM_DIR)/config.mk

print:
	@echo slow $(WC_NLDM_LIB_FILES)
	@echo fast $(BC_NLDM_LIB_FILES)
