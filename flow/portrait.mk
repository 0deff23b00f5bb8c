# Portrait derivative of the top at 1.0 GHz
# The top alone is built, around the product's tile, whose layout and views it reads from the
# product's build and hand-off folders.
CORE_PERIOD := 1000
LEVELS := cms_top
TILE_BUILD := build/flow
TILE_HANDOFF := build/handoff
export FLOW_TILE_VIEWS := $(TILE_BUILD)/cms_tile/views

# Stages with scripts of the derivative's own
SCRIPT_floorplan_cms_top := flow/cms_top/portrait_floorplan.tcl

SCRIPT_place_cms_top := flow/cms_top/portrait_place.tcl

# The floorplan starts once the product's tile has passed the reference check
DERIVATIVE_FLOORPLAN_INPUTS := build/flow_portrait/cms_top/tile_reference.txt

# Its signal pins are release 1.4's
PIN_TABLE := flow/cms_top/pins_release_1_4.txt
