# Liberty lists of the platform at each corner, every flavour loaded
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT := RVT LVT SLVT
include $(PLATFORM_DIR)/config.mk

print:
	@echo SS $(WC_NLDM_LIB_FILES)
	@echo TT $(TC_NLDM_LIB_FILES)
	@echo FF $(BC_NLDM_LIB_FILES)
