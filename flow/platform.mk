# The ASAP7 platform, found from one setting
# FLOW_HOME is the flow folder of OpenROAD-flow-scripts, as its installation exports it. Where it is
# unset or empty, the installed location on the build machine stands as the default. Every script and
# include that reads the kit takes the folder from PLATFORM_DIR: make from this file, Tcl and the
# simulator's file lists from the environment, where it is exported.
ifeq ($(strip $(FLOW_HOME)),)
FLOW_HOME := /opt/orfs/flow
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# A build without the platform stops here, before its first step, and names the folder it missed.
# These are the kit's files that the build reads by name or pattern.
PLATFORM_NEEDS := lef/asap7_tech_1x_201209.lef lef/fakeram_256x128.lef lib/NLDM/fakeram_256x128.lib \
	gds/asap7sc7p5t_28_R_220121a.gds verilog/stdcell/empty.v KLayout/asap7.lyt setRC.tcl rcx_patterns.rules
PLATFORM_MISSING := $(filter-out $(wildcard $(addprefix $(PLATFORM_DIR)/,$(PLATFORM_NEEDS))), \
	$(addprefix $(PLATFORM_DIR)/,$(PLATFORM_NEEDS)))
ifneq ($(wildcard $(PLATFORM_DIR)/.),$(PLATFORM_DIR)/.)
$(error the ASAP7 platform is missing: no folder $(PLATFORM_DIR) (FLOW_HOME=$(FLOW_HOME)); \
set FLOW_HOME to the flow folder of OpenROAD-flow-scripts)
endif
ifneq ($(PLATFORM_MISSING),)
$(error the ASAP7 platform in $(PLATFORM_DIR) is incomplete, missing: $(PLATFORM_MISSING))
endif
