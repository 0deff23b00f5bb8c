# Tool commands of the flow

# Threads are pinned, so runs repeat exactly
THREADS ?= 4

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -no_init -no_splash -threads $(THREADS)
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# $(call synthesize,TOP,NETLIST,REPORTS,BLACKBOX,MODULES,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(THREADS) "$(4)" $(5) > $(6) 2>&1

# $(call lay_out,SCRIPT,LOG)
# The flow's scripts take options of the placer's own from the hooks.
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)
lay_out = FLOW_HOOKS=tools/hooks $(LAYOUT) -log $(2) $(1) > /dev/null

# $(call log_clean,LOG): an SDC line that matches nothing is only a warning, so it fails the stage here
log_clean = ! grep -E '\[WARNING STA-[0-9]+\] .* not found|\[WARNING STA-0471\]' $(1)

# $(call map_eco,LOGIC,NETLIST,CELLS,LOG): an ECO's new logic onto the spares' cells
map_eco = $(SYNTHESIS) tools/eco_map.tcl $(1) $(2) $(3) > $(4) 2>&1
