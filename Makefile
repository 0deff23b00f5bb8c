# Melfort-CMS build: synthesis and layout of the tile and the top
include tools/tools.mk
include flow/platform.mk

# Speed grades and derivatives
# The 1.0 GHz product builds by default. GRADE=1g1 builds the 1.1 GHz grade in folders of its own, at
# a core period of 908 ps (flow/grade_1g1.mk), with the grade's settings of each level in
# flow/LEVEL/grade_1g1.tcl. DERIVATIVE=portrait builds the portrait derivative of the top at
# 1.0 GHz around the product's tile (flow/portrait.mk, flow/cms_top/portrait*.tcl). Every top is
# built from synthesis of the patched copy of the RTL (eco/eco.mk).
GRADE ?=
DERIVATIVE ?=
VARIANT := $(or $(GRADE),$(DERIVATIVE))
VARIANT_SETTINGS := $(if $(GRADE),grade_$(GRADE),$(DERIVATIVE))
ifneq ($(VARIANT),)
include flow/$(VARIANT_SETTINGS).mk
BUILD ?= build/flow_$(VARIANT)
HANDOFF ?= build/handoff/$(VARIANT)
export FLOW_SETTINGS := $(VARIANT_SETTINGS)
export CORE_PERIOD
GRADE_SETTINGS = $(wildcard flow/$(VARIANT_SETTINGS).mk flow/$(1)/$(VARIANT_SETTINGS).tcl)
else
# The 1.0 GHz product never takes a period or settings from the environment
unexport CORE_PERIOD FLOW_SETTINGS FLOW_TILE_VIEWS
endif

BUILD ?= build/flow

# RTL of each level, as its design description lists it, and the patched copy of the top's
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_cms_tile := $(call design_files,designs/cms_tile.json)
RTL_cms_top := $(patsubst rtl/%,build/eco/rtl/%,$(call design_files,design.json))

# A derivative builds the top alone, around the product's tile (TILE_BUILD)
LEVELS ?= cms_tile cms_top
TILE_BUILD ?= $(BUILD)

.PHONY: all place route gds handoff synth modules ci-place views pictures check clean FORCE \
	$(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) scan-$(level) \
	  place-$(level) spares-$(level) stitch-$(level) timing-$(level) clock-$(level) route-$(level) eco-$(level) \
	  final-$(level) gds-$(level) handoff-$(level) check-$(level) picture-$(level))
.DELETE_ON_ERROR:

all: place views pictures check
place: $(addprefix timing-,$(LEVELS))
route: $(addprefix final-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

# CI: the tile through global placement, repair and the floorplan check
ci-place: timing-cms_tile check-cms_tile test-check

# Content stamps
# A stage reruns only when the sum of its inputs changes, never for a newer date alone.
# $(call stamp,STAMP,FILES)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

# Synthesis
$(eval $(call stamp,$(BUILD)/cms_tile/synth.sha,designs/cms_tile.json $(RTL_cms_tile) constraints/cms_tile.sdc tools/synth.tcl \
  $(call GRADE_SETTINGS,cms_tile)))
$(eval $(call stamp,$(BUILD)/cms_top/synth.sha,design.json $(RTL_cms_top) constraints/cms_top.sdc tools/synth.tcl \
  $(call GRADE_SETTINGS,cms_top)))

$(BUILD)/cms_tile/synth.v: $(BUILD)/cms_tile/synth.sha
	RTL_FILES="$(RTL_cms_tile)" $(call synthesize,cms_tile,$@,$(BUILD)/cms_tile/reports/synth,,,$(BUILD)/cms_tile/synth.log)
	touch $@

$(BUILD)/cms_top/synth.v: $(BUILD)/cms_top/synth.sha
	RTL_FILES="$(RTL_cms_top)" $(call synthesize,cms_top,$@,$(BUILD)/cms_top/reports/synth,cms_tile,,$(BUILD)/cms_top/synth.log)
	touch $@

# Cell counts by module, from a second build that keeps the hierarchy
modules: $(BUILD)/cms_tile/modules/modules.rpt $(BUILD)/cms_top/modules/modules.rpt
$(BUILD)/cms_tile/modules/modules.rpt: $(BUILD)/cms_tile/synth.sha
	mkdir -p $(@D)
	RTL_FILES="$(RTL_cms_tile)" $(call synthesize,cms_tile,$(@D)/modules.v,$(@D),,modules,$(@D)/synth.log)
$(BUILD)/cms_top/modules/modules.rpt: $(BUILD)/cms_top/synth.sha
	mkdir -p $(@D)
	RTL_FILES="$(RTL_cms_top)" $(call synthesize,cms_top,$(@D)/modules.v,$(@D),cms_tile,modules,$(@D)/synth.log)

# Layout stages
# Extraction as sign-off extracts, where a level's settings ask for it (flow/common/extract.tcl)
EXTRACTION := openroad -exit -no_init -no_splash -threads $(THREADS)

# $(call stage,LEVEL,STAGE,SCRIPT,INPUT,OTHER FILES)
define stage
$(eval $(call stamp,$(BUILD)/$(1)/$(2).sha,$(4) $(3) flow/$(1)/setup.tcl flow/common/views.tcl \
  flow/common/lef.tcl flow/common/supplies.tcl flow/common/hold.tcl constraints/$(1).sdc $(LAYOUT_HOOKS) $(5) \
  $(call GRADE_SETTINGS,$(1))))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_OUTPUT=$(BUILD)/$(1)/$(2) \
	FLOW_REPORTS=$(BUILD)/$(1)/reports $(if $(filter %.odb,$(4)),FLOW_INPUT=$(4)) FLOW_EXTRACT="$(EXTRACTION)" \
	$$(call lay_out,$(3),$(BUILD)/$(1)/$(2).log)
	$$(call log_clean,$(BUILD)/$(1)/$(2).log)
	touch $$@
endef

CORNERS := SS TT FF
TILE_VIEWS := $(TILE_BUILD)/cms_tile/views/cms_tile.lef $(foreach corner,$(CORNERS),$(TILE_BUILD)/cms_tile/views/cms_tile_$(corner).lib)

# Stage scripts of each level; a derivative names its own (flow/portrait.mk)
$(foreach level,cms_tile cms_top,$(foreach step,floorplan pdn place,\
  $(eval SCRIPT_$(step)_$(level) ?= flow/$(level)/$(step).tcl)))

$(if $(filter cms_tile,$(LEVELS)),\
  $(eval $(call stage,cms_tile,1_floorplan,flow/cms_tile/floorplan.tcl,$(BUILD)/cms_tile/synth.v)))
# A grade's top takes its outline and pins from release 1.2's top (flow/cms_top/grade_*.tcl), and a
# derivative's floorplan starts only once the tile that it reads has passed the reference check
# Signal pins of the release that a top replaces (scripts/pin_table.py)
PIN_TABLES := $(wildcard flow/cms_top/pins_release_*.txt)
$(eval $(call stage,cms_top,1_floorplan,$(SCRIPT_floorplan_cms_top),$(BUILD)/cms_top/synth.v,$(TILE_VIEWS) \
  flow/common/copy_pins.tcl $(PIN_TABLES) $(if $(GRADE),build/flow/cms_top/9_final.def) $(DERIVATIVE_FLOORPLAN_INPUTS)))
VIEWS_cms_tile :=
VIEWS_cms_top := $(TILE_VIEWS)
PLACE_INPUTS_cms_tile :=
PLACE_INPUTS_cms_top := flow/common/copy_pins.tcl $(PIN_TABLES)
EXTRACTION_SCRIPTS := flow/common/extract.tcl flow/common/signoff_extraction.tcl
$(foreach level,$(LEVELS),\
  $(eval $(call stage,$(level),2_pdn,$(SCRIPT_pdn_$(level)),$(BUILD)/$(level)/1_floorplan.odb,$(VIEWS_$(level)))) \
  $(eval $(call stage,$(level),3_scan,flow/common/scan_swap.tcl,$(BUILD)/$(level)/2_pdn.odb,$(VIEWS_$(level)))) \
  $(eval $(call stage,$(level),4_place,$(SCRIPT_place_$(level)),$(BUILD)/$(level)/3_scan.odb,$(VIEWS_$(level)) \
    $(PLACE_INPUTS_$(level)))) \
  $(eval $(call stage,$(level),4_spares,flow/common/spares.tcl,$(BUILD)/$(level)/4_place.odb,$(VIEWS_$(level)) \
    scripts/spare_plan.py)) \
  $(eval $(call stage,$(level),5_stitch,flow/common/scan_stitch.tcl,$(BUILD)/$(level)/4_spares.odb,$(VIEWS_$(level)))) \
  $(eval $(call stage,$(level),6_placed,flow/common/placed_timing.tcl,$(BUILD)/$(level)/5_stitch.odb,$(VIEWS_$(level)) flow/common/reports.tcl)) \
  $(eval $(call stage,$(level),7_clock,flow/$(level)/clock.tcl,$(BUILD)/$(level)/6_placed.odb,$(VIEWS_$(level)) flow/common/reports.tcl)) \
  $(eval $(call stage,$(level),8_route,flow/common/route.tcl,$(BUILD)/$(level)/7_clock.odb,$(VIEWS_$(level)) flow/common/reports.tcl)) \
  $(eval $(call stage,$(level),8_eco,flow/$(level)/eco.tcl,$(BUILD)/$(level)/8_route.odb,$(VIEWS_$(level)) flow/common/reports.tcl \
    $(EXTRACTION_SCRIPTS))) \
  $(eval $(call stage,$(level),9_final,flow/common/final.tcl,$(BUILD)/$(level)/8_eco.odb,$(VIEWS_$(level)) flow/common/reports.tcl \
    $(EXTRACTION_SCRIPTS))))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval pdn-$(level): $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval scan-$(level): $(BUILD)/$(level)/3_scan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/4_place.odb))
$(foreach level,$(LEVELS),$(eval spares-$(level): $(BUILD)/$(level)/4_spares.odb))
$(foreach level,$(LEVELS),$(eval stitch-$(level): $(BUILD)/$(level)/5_stitch.odb))
$(foreach level,$(LEVELS),$(eval timing-$(level): $(BUILD)/$(level)/6_placed.odb))
$(foreach level,$(LEVELS),$(eval clock-$(level): $(BUILD)/$(level)/7_clock.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/8_route.odb))
$(foreach level,$(LEVELS),$(eval eco-$(level): $(BUILD)/$(level)/8_eco.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/9_final.odb))

# Abstract, timing views and constraints of each routed level, one session a corner
views: $(TILE_VIEWS)

# $(call level_views,FOLDER): a layout folder holds a level's routed database (LEVEL_ and FINAL_ name
# them)
LEVEL_cms_tile := cms_tile
LEVEL_cms_top := cms_top
FINAL_cms_tile := 9_final
FINAL_cms_top := 9_final
define level_views
$(eval $(call stamp,$(BUILD)/$(1)/views/abstract.sha,$(BUILD)/$(1)/$(FINAL_$(1)).odb flow/common/write_abstract.tcl \
  flow/common/views.tcl))
$(BUILD)/$(1)/views/$(LEVEL_$(1)).lef: $(BUILD)/$(1)/views/abstract.sha
	FLOW_LEVEL=$(LEVEL_$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_INPUT=$(BUILD)/$(1)/$(FINAL_$(1)).odb FLOW_OUTPUT=$$@ \
	$$(call lay_out,flow/common/write_abstract.tcl,$(BUILD)/$(1)/views/abstract.log)
	touch $$@

endef

MODES := func shift

define mode_view
$(eval $(call stamp,$(BUILD)/$(1)/views/constraints_$(2).sha,$(BUILD)/$(1)/$(FINAL_$(1)).odb \
  $(BUILD)/$(1)/$(FINAL_$(1)).spef flow/common/write_constraints.tcl flow/$(LEVEL_$(1))/setup.tcl \
  flow/common/views.tcl constraints/$(LEVEL_$(1)).sdc $(VIEWS_$(LEVEL_$(1))) $(call GRADE_SETTINGS,$(LEVEL_$(1)))))
$(BUILD)/$(1)/views/$(LEVEL_$(1))_$(2).sdc: $(BUILD)/$(1)/views/constraints_$(2).sha
	FLOW_LEVEL=$(LEVEL_$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_MODE=$(2) FLOW_INPUT=$(BUILD)/$(1)/$(FINAL_$(1)).odb \
	FLOW_SPEF=$(BUILD)/$(1)/$(FINAL_$(1)).spef FLOW_OUTPUT=$$@ \
	$$(call lay_out,flow/common/write_constraints.tcl,$(BUILD)/$(1)/views/constraints_$(2).log)
	touch $$@
endef

define corner_view
$(eval $(call stamp,$(BUILD)/$(1)/views/model_$(2).sha,$(BUILD)/$(1)/$(FINAL_$(1)).odb \
  $(BUILD)/$(1)/$(FINAL_$(1)).spef flow/common/write_model.tcl flow/$(LEVEL_$(1))/setup.tcl \
  flow/common/views.tcl constraints/$(LEVEL_$(1)).sdc $(VIEWS_$(LEVEL_$(1))) $(call GRADE_SETTINGS,$(LEVEL_$(1)))))
$(BUILD)/$(1)/views/$(LEVEL_$(1))_$(2).lib: $(BUILD)/$(1)/views/model_$(2).sha
	FLOW_LEVEL=$(LEVEL_$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_CORNER=$(2) FLOW_INPUT=$(BUILD)/$(1)/$(FINAL_$(1)).odb \
	FLOW_SPEF=$(BUILD)/$(1)/$(FINAL_$(1)).spef FLOW_OUTPUT=$$@ \
	$$(call lay_out,flow/common/write_model.tcl,$(BUILD)/$(1)/views/model_$(2).log)
	touch $$@
endef
$(foreach folder,$(LEVELS),$(eval $(call level_views,$(folder))) \
  $(foreach corner,$(CORNERS),$(eval $(call corner_view,$(folder),$(corner)))) \
  $(foreach mode,$(MODES),$(eval $(call mode_view,$(folder),$(mode)))))

# GDS, from the final DEF with the platform's cell layouts and, at the top, the tile's own.
# The SRAMs have no layout in the platform and stay empty cells.
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = python3 scripts/merge_gds.py $(1) $(2) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(3) --cells $(CELL_GDS) $(4) $(5) > $(2:.gds=.log)

gds-cms_tile: $(BUILD)/cms_tile/cms_tile.gds
gds-cms_top: $(BUILD)/cms_top/cms_top.gds
$(BUILD)/cms_tile/cms_tile.gds: $(BUILD)/cms_tile/9_final.odb scripts/merge_gds.py
	$(call merge_gds,$(BUILD)/cms_tile/9_final.def,$@)
$(BUILD)/cms_top/cms_top.gds: $(BUILD)/cms_top/9_final.odb $(TILE_BUILD)/cms_tile/cms_tile.gds scripts/merge_gds.py
	$(call merge_gds,$(BUILD)/cms_top/9_final.def,$@,$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_BUILD)/cms_tile/views/cms_tile.lef,\
	  $(TILE_BUILD)/cms_tile/cms_tile.gds,--empty 'fakeram_*')

# Hand-off views of each level
# The platform has one set of extraction rules, so the SPEF is the same at every corner.
HANDOFF ?= build/handoff

# $(call handoff_file,LEVEL,NAME,PREREQUISITE,SOURCE)
define handoff_file
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $(4) $$@
endef

# $(call handoff_level,FOLDER): the views of the level that the folder holds
define handoff_level
handoff-$(LEVEL_$(1)): $(addprefix $(HANDOFF)/$(LEVEL_$(1))/$(LEVEL_$(1)),.gds .lef .v $(foreach mode,$(MODES),_$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
$(eval $(call handoff_file,$(LEVEL_$(1)),$(LEVEL_$(1)).gds,$(BUILD)/$(1)/$(LEVEL_$(1)).gds,$(BUILD)/$(1)/$(LEVEL_$(1)).gds))
$(eval $(call handoff_file,$(LEVEL_$(1)),$(LEVEL_$(1)).lef,$(BUILD)/$(1)/views/$(LEVEL_$(1)).lef,$(BUILD)/$(1)/views/$(LEVEL_$(1)).lef))
$(foreach mode,$(MODES),\
  $(eval $(call handoff_file,$(LEVEL_$(1)),$(LEVEL_$(1))_$(mode).sdc,$(BUILD)/$(1)/views/$(LEVEL_$(1))_$(mode).sdc,\
    $(BUILD)/$(1)/views/$(LEVEL_$(1))_$(mode).sdc)))
$(eval $(call handoff_file,$(LEVEL_$(1)),$(LEVEL_$(1)).v,$(BUILD)/$(1)/$(FINAL_$(1)).odb,$(BUILD)/$(1)/$(FINAL_$(1)).v))
$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_file,$(LEVEL_$(1)),$(LEVEL_$(1))_$(corner).lib,$(BUILD)/$(1)/views/$(LEVEL_$(1))_$(corner).lib,\
    $(BUILD)/$(1)/views/$(LEVEL_$(1))_$(corner).lib)) \
  $(eval $(call handoff_file,$(LEVEL_$(1)),$(LEVEL_$(1))_$(corner).spef,$(BUILD)/$(1)/$(FINAL_$(1)).odb,\
    $(BUILD)/$(1)/$(FINAL_$(1)).spef)))
endef
HANDOFF_TOP := cms_top
$(foreach folder,$(LEVELS),$(eval $(call handoff_level,$(folder))))

# The 1.0 GHz product's views go to build/handoff, the 1.1 GHz grade's to build/handoff/1g1 and the
# portrait derivative's top to build/handoff/portrait. The grade's top takes its pins from release
# 1.2's top and the derivative reads the product's tile, so the product is built first.
ifeq ($(VARIANT),)
.PHONY: handoff-grades
handoff: handoff-grades
handoff-grades: handoff-cms_tile handoff-cms_top
	$(MAKE) GRADE=1g1 handoff
	$(MAKE) DERIVATIVE=portrait handoff
endif

# Worst slack of every accumulator loop in each tile instance and at the top, from flat
# timing of the hand-off views, with the commit that they were built from
handoff: $(HANDOFF)/flat_accumulators.csv
HANDOFF_FLAT_INPUTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v \
	$(foreach corner,SS FF,$(HANDOFF)/$(level)/$(level)_$(corner).spef))
TILE_HANDOFF ?= $(HANDOFF)
$(HANDOFF)/flat_accumulators.csv: $(HANDOFF_FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_report.tcl tools/flat.mk
	$(MAKE) -f tools/flat.mk flat-timing $(FLAT_ROUTED)
	{ printf '# Flat timing (make -f tools/flat.mk flat-timing) of the hand-off views of commit %s%s; slack in ps\n' \
	  "$$(git rev-parse --short HEAD)" "$$(git diff --quiet HEAD -- . || echo ', with uncommitted changes')" ; \
	  cat $(FLAT_BUILD)/report/accumulators.csv ; } > $@.new
	mv $@.new $@

# Worst slack by path class of each level in both modes, at the grade's period or at PERIOD (make
# path-classes PERIOD=908 times release 1.2's layouts at the 1.1 GHz grade's period). It reads the
# routed levels as they stand and builds nothing. STAGE=6_placed times the placed levels on the
# placer's estimate, and STAGE=7_clock those with a clock tree on global routes, for judging a
# floorplan before routing.
CLASS_PERIOD = $(or $(PERIOD),$(CORE_PERIOD),1000)
STAGE ?= 9_final
CLASS_PARASITICS_6_placed := placement
CLASS_PARASITICS_7_clock := global_routing
CLASS_SUFFIX := $(if $(filter-out 9_final,$(STAGE)),_$(STAGE))
.PHONY: path-classes
path-classes:
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES), \
	  test -f $(BUILD)/$(level)/$(STAGE).odb && \
	  CORE_PERIOD=$(CLASS_PERIOD) SIGNOFF_MODE=$(mode) FLOW_LEVEL=$(level) FLOW_BUILD=$(BUILD)/$(level) \
	  FLOW_INPUT=$(BUILD)/$(level)/$(STAGE).odb \
	  $(if $(CLASS_PARASITICS_$(STAGE)),FLOW_PARASITICS=$(CLASS_PARASITICS_$(STAGE)),FLOW_SPEF=$(BUILD)/$(level)/$(STAGE).spef) \
	  FLOW_OUTPUT=$(BUILD)/$(level)/reports/path_classes_$(mode)_$(CLASS_PERIOD)$(CLASS_SUFFIX).rpt \
	  $(call lay_out,scripts/path_classes.tcl,$(BUILD)/$(level)/reports/path_classes_$(mode)$(CLASS_SUFFIX).log) &&)) true

# Setup and hold repair cells of each routed level by the class of the worst setup path through
# each, for comparing a grade's repair with the product's (make repair-paths, GRADE=1g1 for the grade)
.PHONY: repair-paths
repair-paths:
	$(foreach level,$(LEVELS),$(foreach prefix,rebuffer hold, \
	  test -f $(BUILD)/$(level)/9_final.odb && \
	  CORE_PERIOD=$(CLASS_PERIOD) REPAIR_PREFIX=$(prefix) FLOW_LEVEL=$(level) FLOW_BUILD=$(BUILD)/$(level) \
	  FLOW_INPUT=$(BUILD)/$(level)/9_final.odb FLOW_SPEF=$(BUILD)/$(level)/9_final.spef \
	  FLOW_OUTPUT=$(BUILD)/$(level)/reports/repair_paths_$(prefix).rpt \
	  $(call lay_out,scripts/repair_paths.tcl,$(BUILD)/$(level)/reports/repair_paths_$(prefix).log) &&)) true

# Floorplan and scan check of each placed level
# $(call check_run,LEVEL,LOG,EDIT)
check_run = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_INPUT=$(BUILD)/$(1)/6_placed.odb $(if $(3),CHECK_EDIT=$(3)) \
	$(call lay_out,scripts/check_floorplan.tcl,$(2))

check: $(addprefix check-,$(LEVELS)) test-check
$(foreach level,$(LEVELS),$(eval check-$(level): $(BUILD)/$(level)/6_placed.odb ; \
	$$(call check_run,$(level),$(BUILD)/$(level)/check_floorplan.log) || { grep -E '^(FAIL|Error)' $(BUILD)/$(level)/check_floorplan.log ; false ; }))

# The check must fail on a pin off its edge: a tile input moved north, and on the portrait top a
# load input moved west
.PHONY: test-check test-check-cms_tile test-check-portrait
test-check: $(if $(filter cms_tile,$(LEVELS)),test-check-cms_tile) $(if $(filter portrait,$(DERIVATIVE)),test-check-portrait)
test-check-cms_tile: $(BUILD)/cms_tile/6_placed.odb
	! $(call check_run,cms_tile,$(BUILD)/cms_tile/check_case.log,tests/cases/floorplan_pin_north.tcl)
	grep -q '^FAIL signal pins' $(BUILD)/cms_tile/check_case.log
test-check-portrait: $(BUILD)/cms_top/6_placed.odb
	! $(call check_run,cms_top,$(BUILD)/cms_top/check_case.log,tests/cases/floorplan_load_west.tcl)
	grep -q '^FAIL signal pins' $(BUILD)/cms_top/check_case.log

# The top's floorplan before placement (CI), and the same check failing on a load pin moved west
.PHONY: check-floorplan
check-floorplan: $(BUILD)/cms_top/1_floorplan.odb
	CHECK_SCOPE=floorplan FLOW_LEVEL=cms_top FLOW_BUILD=$(BUILD)/cms_top FLOW_INPUT=$< \
	  $(call lay_out,scripts/check_floorplan.tcl,$(BUILD)/cms_top/check_floorplan_stage.log) || \
	  { grep -E '^(FAIL|Error)' $(BUILD)/cms_top/check_floorplan_stage.log ; false ; }
	! CHECK_SCOPE=floorplan FLOW_LEVEL=cms_top FLOW_BUILD=$(BUILD)/cms_top FLOW_INPUT=$< \
	  CHECK_EDIT=tests/cases/floorplan_load_west.tcl \
	  $(call lay_out,scripts/check_floorplan.tcl,$(BUILD)/cms_top/check_floorplan_case.log)
	grep -q '^FAIL signal pins' $(BUILD)/cms_top/check_floorplan_case.log

# Pictures
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
pictures: picture-cms_tile picture-cms_top
picture-cms_tile: $(BUILD)/cms_tile/cms_tile_placed.png
picture-cms_top: $(BUILD)/cms_top/cms_top_placed.png
$(BUILD)/cms_tile/cms_tile_placed.png: $(BUILD)/cms_tile/6_placed.odb scripts/picture.py
	python3 scripts/picture.py $(BUILD)/cms_tile/6_placed.def $@ 500 $(PICTURE_LEFS)
$(BUILD)/cms_top/cms_top_placed.png: $(BUILD)/cms_top/6_placed.odb scripts/picture.py
	python3 scripts/picture.py $(BUILD)/cms_top/6_placed.def $@ 1000 $(PICTURE_LEFS) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_BUILD)/cms_tile/views/cms_tile.lef

clean:
	rm -rf $(BUILD)

FORCE:

# Repair buffers of each level, by interface and stage, held to release 1.1's targets: half of
# release 1.0's count of setup and hold repair cells (603 in the tile, 10,434 at the top)
REPAIR_LIMIT_cms_tile := $(if $(GRADE),450,301)
REPAIR_LIMIT_cms_top := 5217
REPAIR_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_BUILD)/cms_tile/views/cms_tile.lef
.PHONY: repair-buffers repair-buffers-negative
repair-buffers: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final.odb) $(TILE_BUILD)/cms_tile/views/cms_tile.lef
	$(foreach level,$(LEVELS),python3 scripts/repair_buffers.py $(level) $(BUILD)/$(level) $(REPAIR_LEFS) \
	  --limit $(REPAIR_LIMIT_$(level)) --csv $(BUILD)/$(level)/reports/repair_buffers.csv \
	  > $(BUILD)/$(level)/reports/repair_buffers.rpt; status=$$?; \
	  tail -n 1 $(BUILD)/$(level)/reports/repair_buffers.rpt; test $$status -eq 0 || exit 1;)
# The same count must fail on a copy of the tile whose other buffers carry hold names, one over
repair-buffers-negative: $(BUILD)/cms_tile/9_final.odb
	mkdir -p $(BUILD)/cms_tile/relabel_case
	python3 tests/cases/buffers/relabel.py $(BUILD)/cms_tile/9_final.def $(BUILD)/cms_tile/relabel_case/9_final.def \
	  $(REPAIR_LIMIT_cms_tile)
	! python3 scripts/repair_buffers.py cms_tile $(BUILD)/cms_tile/relabel_case $(REPAIR_LEFS) \
	  --limit $(REPAIR_LIMIT_cms_tile)

# Equivalence in CI
include tools/equiv.mk

# Continuous integration: the test command
CI_LOGS := build/ci
.PHONY: ci signoff own-checks own-checks-grade own-checks-portrait
ci:
	scripts/run_steps.sh $(CI_LOGS) \
	  model-tests "python3 -m unittest discover -s model" \
	  tile-function "signoff run signoff/cms_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_LOGS)/tile_function" \
	  top-function "$(MAKE) eco-rtl && \
	    signoff run signoff/cms_top.toml --only lock,design,bench,mutants,coverage --out $(CI_LOGS)/top_function" \
	  tile-placement "$(MAKE) ci-place" \
	  tile-equivalence "$(MAKE) ci-equiv ci-equiv-negative" \
	  tile-early "signoff run signoff/cms_tile.toml --early $(BUILD)/cms_tile/6_placed.def" \
	  top-early "$(MAKE) views synth-cms_top && signoff run signoff/cms_top.toml --early $(BUILD)/cms_top/synth.v" \
	  own-check-negatives "$(MAKE) -f tools/checks.mk check-negative" \
	  illegal-size-cost "$(MAKE) -f tools/checks.mk b3-cost b3-cost-negative && $(MAKE) eco-rtl && \
	    $(MAKE) -f tools/checks.mk b3-cost-eco" \
	  patch-mutants "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk patch-mutants patch-mutants-negative" \
	  core-reset "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk core-reset-eco core-reset-negative core-reset-mutants" \
	  grade-function "$(MAKE) grade-designs && \
	    signoff run signoff/cms_tile_1g1.toml --only lock,design,bench --out $(CI_LOGS)/grade_tile_function && \
	    signoff run signoff/cms_top_1g1.toml --only lock,design,bench --out $(CI_LOGS)/grade_top_function" \
	  portrait-function "$(MAKE) eco-rtl && \
	    signoff run signoff/cms_top_portrait.toml --only lock,design,bench --out $(CI_LOGS)/portrait_function" \
	  portrait-floorplan "$(MAKE) DERIVATIVE=portrait floorplan-cms_top check-floorplan && \
	    signoff run signoff/cms_top_portrait.toml --early build/flow_portrait/cms_top/synth.v --out $(CI_LOGS)/portrait_early"

# Whole sign-off from a clean checkout: the 1.0 GHz product, the 1.1 GHz grade and the portrait
# derivative, each with the project's own checks
SIGNOFF_LOGS := build/signoff_logs
signoff:
	scripts/run_steps.sh $(SIGNOFF_LOGS) \
	  handoff "$(MAKE) handoff gds check eco-rtl" \
	  tile-signoff "signoff run signoff/cms_tile.toml" \
	  top-signoff "signoff run signoff/cms_top.toml" \
	  own-checks "$(MAKE) own-checks" \
	  grade-handoff "$(MAKE) GRADE=1g1 handoff gds check && $(MAKE) grade-designs" \
	  grade-tile-signoff "signoff run signoff/cms_tile_1g1.toml" \
	  grade-top-signoff "signoff run signoff/cms_top_1g1.toml" \
	  own-checks-grade "$(MAKE) GRADE=1g1 own-checks-grade" \
	  portrait-handoff "$(MAKE) DERIVATIVE=portrait handoff gds check" \
	  portrait-signoff "signoff run signoff/cms_top_portrait.toml" \
	  own-checks-portrait "$(MAKE) DERIVATIVE=portrait own-checks-portrait" \
	  reference-layouts "$(MAKE) reference-check reference-check-negative"

# Design descriptions of the 1.1 GHz grade for its sign-off: its clock periods, and at the top
# the patched RTL of release 1.2.1
GRADE_PERIOD_NS = $(shell awk '$$1 == "CORE_PERIOD" {print $$3 / 1000}' flow/grade_$(1).mk)
.PHONY: grade-designs
grade-designs: build/flow_1g1/cms_tile.json build/flow_1g1/design.json eco-rtl
build/flow_1g1/cms_tile.json: designs/cms_tile.json scripts/grade_design.py flow/grade_1g1.mk
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns $(call GRADE_PERIOD_NS,1g1)
build/flow_1g1/design.json: design.json scripts/grade_design.py flow/grade_1g1.mk
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns $(call GRADE_PERIOD_NS,1g1) --rtl build/eco/rtl

# The released layouts, held byte for byte to clean builds of their release commits so that no
# later change moves them: the tiles of release 1.2 and of the 1.1 GHz grade's release 1.3
# (runs/release_1_2_layouts.sha256, runs/release_1_3_layouts.sha256) and the three tops of release
# 1.5 (runs/release_1_5_layouts.sha256)
.PHONY: reference-check reference-check-negative
reference-check:
	mkdir -p build
	grep ' build/flow/cms_tile/9_final.def$$' runs/release_1_2_layouts.sha256 > build/reference_tiles.sha256
	grep ' build/flow_1g1/cms_tile/9_final.def$$' runs/release_1_3_layouts.sha256 >> build/reference_tiles.sha256
	sha256sum --strict --check build/reference_tiles.sha256
	sha256sum --strict --check runs/release_1_5_layouts.sha256
# Each comparison must fail on a copy of its DEF with one coordinate changed: the tile's, the
# product's, the grade's and the derivative's top
REFERENCE_CASE := build/reference_case
REFERENCE_EDITED := release_1_2:build/flow/cms_tile/9_final.def release_1_5:build/flow/cms_top/9_final.def \
	release_1_5:build/flow_1g1/cms_top/9_final.def release_1_5:build/flow_portrait/cms_top/9_final.def
reference-check-negative: $(foreach case,$(REFERENCE_EDITED),$(lastword $(subst :, ,$(case))))
	rm -rf $(REFERENCE_CASE) && mkdir -p $(REFERENCE_CASE)
	set -e; for case in $(REFERENCE_EDITED); do \
	  sums=runs/$${case%%:*}_layouts.sha256; def=$${case#*:}; \
	  mkdir -p $(REFERENCE_CASE)/$$(dirname $$def); \
	  sed '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\)/s//DIEAREA ( 0 0 ) ( 1\1/' $$def > $(REFERENCE_CASE)/$$def; \
	  ! cmp -s $$def $(REFERENCE_CASE)/$$def; \
	  grep " $$def\$$" $$sums > $(REFERENCE_CASE)/case.sha256; \
	  test $$(wc -l < $(REFERENCE_CASE)/case.sha256) -eq 1; \
	  ! ( cd $(REFERENCE_CASE) && sha256sum --strict --check case.sha256 ) > $(REFERENCE_CASE)/case.log 2>&1; \
	  grep -x "$$def: FAILED" $(REFERENCE_CASE)/case.log; \
	done

# Flat timing reads the routed netlists and the hand-off parasitics of both levels
FLAT_BUILD := build/flat$(if $(VARIANT),_$(VARIANT))
FLAT_ROUTED := BUILD=$(BUILD) FLAT_BUILD=$(FLAT_BUILD) FLAT_TOP_NETLIST=$(HANDOFF)/cms_top/cms_top.v FLAT_TILE_NETLIST=$(TILE_HANDOFF)/cms_tile/cms_tile.v \
	FLAT_TOP_SPEF_SS=$(HANDOFF)/cms_top/cms_top_SS.spef FLAT_TOP_SPEF_FF=$(HANDOFF)/cms_top/cms_top_FF.spef \
	FLAT_TILE_SPEF_SS=$(TILE_HANDOFF)/cms_tile/cms_tile_SS.spef FLAT_TILE_SPEF_FF=$(TILE_HANDOFF)/cms_tile/cms_tile_FF.spef \
	FLAT_TOP_DB=$(BUILD)/$(HANDOFF_TOP)/$(FINAL_$(HANDOFF_TOP)).odb FLAT_TILE_DB=$(TILE_BUILD)/cms_tile/9_final.odb \
	FLAT_TILE_LIB_SS=$(TILE_BUILD)/cms_tile/views/cms_tile_SS.lib FLAT_TILE_LIB_FF=$(TILE_BUILD)/cms_tile/views/cms_tile_FF.lib

own-checks:
	scripts/run_steps.sh $(SIGNOFF_LOGS)/own \
	  reset-xcheck-rtl "$(MAKE) -f tools/checks.mk xcheck-tile-rtl xcheck-top-rtl" \
	  reset-xcheck-tile "$(MAKE) -f tools/checks.mk xcheck-tile-netlist NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  reset-xcheck-top "$(MAKE) -f tools/checks.mk xcheck-top-netlist NETLIST=$(BUILD)/cms_top/9_final.v TILE_NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  scan-shift-tile "$(MAKE) -f tools/checks.mk scan-tile NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  scan-shift-top "$(MAKE) -f tools/checks.mk scan-top NETLIST=$(BUILD)/cms_top/9_final.v TILE_NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  vt-share-tile "$(MAKE) -f tools/checks.mk vt-tile INPUT=$(BUILD)/cms_tile/9_final.def" \
	  vt-share-top "$(MAKE) -f tools/checks.mk vt-top INPUT=$(BUILD)/cms_top/9_final.def" \
	  floorplan "$(MAKE) check" \
	  keepout-wires "python3 scripts/check_keepout_wires.py $(BUILD)/cms_top/9_final.def" \
	  keepout-negative "python3 tests/cases/keepout/inject_wire.py $(BUILD)/cms_top/9_final.def $(BUILD)/cms_top/keepout_case.def && ! python3 scripts/check_keepout_wires.py $(BUILD)/cms_top/keepout_case.def" \
	  repair-buffers "$(MAKE) repair-buffers" \
	  repair-buffers-negative "$(MAKE) repair-buffers-negative" \
	  flat-timing "$(MAKE) -f tools/flat.mk flat-timing flat-compare $(FLAT_ROUTED)" \
	  negatives "$(MAKE) -f tools/checks.mk check-negative && $(MAKE) -f tools/flat.mk flat-negative" \
	  spares "$(MAKE) spare-check spare-check-negative" \
	  pins "$(MAKE) pin-check pin-check-negative" \
	  illegal-size-cost "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk b3-cost-eco b3-cost-negative" \
	  patch-mutants "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk patch-mutants patch-mutants-negative" \
	  core-reset "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk core-reset-eco core-reset-negative core-reset-mutants"

# The project's own checks of a grade (make GRADE=1g1 own-checks-grade): its layouts, its patched
# RTL's illegal-size cost, and flat timing at its period
own-checks-grade:
	test -n "$(GRADE)"
	scripts/run_steps.sh $(SIGNOFF_LOGS)/own_$(GRADE) \
	  reset-xcheck-tile "$(MAKE) -f tools/checks.mk xcheck-tile-netlist NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  reset-xcheck-top "$(MAKE) -f tools/checks.mk xcheck-top-netlist NETLIST=$(BUILD)/cms_top/9_final.v TILE_NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  scan-shift-tile "$(MAKE) -f tools/checks.mk scan-tile NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  scan-shift-top "$(MAKE) -f tools/checks.mk scan-top NETLIST=$(BUILD)/cms_top/9_final.v TILE_NETLIST=$(BUILD)/cms_tile/9_final.v" \
	  vt-share-tile "$(MAKE) -f tools/checks.mk vt-tile INPUT=$(BUILD)/cms_tile/9_final.def" \
	  vt-share-top "$(MAKE) -f tools/checks.mk vt-top INPUT=$(BUILD)/cms_top/9_final.def" \
	  floorplan "$(MAKE) check" \
	  keepout-wires "python3 scripts/check_keepout_wires.py $(BUILD)/cms_top/9_final.def" \
	  repair-buffers "$(MAKE) repair-buffers" \
	  flat-timing "$(MAKE) -f tools/flat.mk flat-timing flat-compare $(FLAT_ROUTED)" \
	  spares "$(MAKE) spare-check" \
	  pins "$(MAKE) pin-check" \
	  illegal-size-cost "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk b3-cost-eco" \
	  core-reset "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk core-reset-eco"

# The project's own checks of the portrait derivative (make DERIVATIVE=portrait own-checks-portrait): its
# layout around the product's tile, its spares against the plan stored at its spare stage, and flat
# timing of its hand-off views with the product's tile
PORTRAIT_CHECKS := CHECKS=build/checks_portrait
own-checks-portrait:
	test "$(DERIVATIVE)" = portrait
	scripts/run_steps.sh $(SIGNOFF_LOGS)/own_portrait \
	  reset-xcheck-top "$(MAKE) -f tools/checks.mk $(PORTRAIT_CHECKS) xcheck-top-netlist NETLIST=$(BUILD)/cms_top/9_final.v TILE_NETLIST=$(TILE_BUILD)/cms_tile/9_final.v" \
	  scan-shift-top "$(MAKE) -f tools/checks.mk $(PORTRAIT_CHECKS) scan-top NETLIST=$(BUILD)/cms_top/9_final.v TILE_NETLIST=$(TILE_BUILD)/cms_tile/9_final.v" \
	  vt-share-top "$(MAKE) -f tools/checks.mk $(PORTRAIT_CHECKS) vt-top INPUT=$(BUILD)/cms_top/9_final.def" \
	  floorplan "$(MAKE) check" \
	  keepout-wires "python3 scripts/check_keepout_wires.py $(BUILD)/cms_top/9_final.def" \
	  keepout-negative "python3 tests/cases/keepout/inject_wire.py $(BUILD)/cms_top/9_final.def $(BUILD)/cms_top/keepout_case.def && ! python3 scripts/check_keepout_wires.py $(BUILD)/cms_top/keepout_case.def" \
	  repair-buffers "$(MAKE) repair-buffers" \
	  flat-timing "$(MAKE) -f tools/flat.mk flat-timing flat-compare $(FLAT_ROUTED)" \
	  spares "$(MAKE) spare-check-portrait spare-check-portrait-negative" \
	  pins "$(MAKE) pin-check pin-check-negative" \
	  illegal-size-cost "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk $(PORTRAIT_CHECKS) b3-cost-eco" \
	  core-reset "$(MAKE) eco-rtl && $(MAKE) -f tools/checks.mk $(PORTRAIT_CHECKS) core-reset-eco"

# Spare cells of each level against the plan drawn again from its final layout
.PHONY: spare-check spare-check-negative
spare-check:
	status=0; $(foreach level,$(LEVELS), \
	  mkdir -p $(BUILD)/$(level)/reports; \
	  python3 scripts/check_spares.py $(SPARE_PLAN_OPTIONS_$(level)) $(level) $(BUILD)/$(level)/9_final.def $(REPAIR_LEFS) \
	    > $(BUILD)/$(level)/reports/spares_check.rpt || status=1; \
	  tail -n 1 $(BUILD)/$(level)/reports/spares_check.rpt;) exit $$status
# The check must fail on a copy of the tile with a spare inverter a site off its place and a spare
# NAND2 output on a functional net, and name both
SPARE_CASE := $(BUILD)/cms_tile/spares_case
spare-check-negative: $(BUILD)/cms_tile/9_final.def
	mkdir -p $(SPARE_CASE)
	python3 tests/cases/spares/break_spares.py $< $(SPARE_CASE)/9_final.def
	! python3 scripts/check_spares.py cms_tile $(SPARE_CASE)/9_final.def $(REPAIR_LEFS) > $(SPARE_CASE)/spares_check.rpt
	tail -n 1 $(SPARE_CASE)/spares_check.rpt | grep '^FAIL spares cms_tile'
	grep '^FAULT place: spare_[a-z0-9]*_inv0 ' $(SPARE_CASE)/spares_check.rpt
	grep '^FAULT output: spare_[a-z0-9]*_nand20 Y ' $(SPARE_CASE)/spares_check.rpt

# The patched copy of the RTL that every top is built from
include eco/eco.mk

# Signal pins of each top against the release that it replaces
PIN_TABLE ?= flow/cms_top/pins_release_1_2.txt
PIN_CASE := $(BUILD)/cms_top/pins_case
.PHONY: pin-check pin-check-negative
pin-check: $(BUILD)/cms_top/9_final.odb
	python3 scripts/pin_table.py $(BUILD)/cms_top/9_final.def --check $(PIN_TABLE)
# The check must fail on a copy with one pin moved, and name it
pin-check-negative: $(BUILD)/cms_top/9_final.odb
	mkdir -p $(PIN_CASE)
	python3 tests/cases/pins/move_pin.py $(BUILD)/cms_top/9_final.def $(PIN_CASE)/9_final.def
	! python3 scripts/pin_table.py $(PIN_CASE)/9_final.def --check $(PIN_TABLE) > $(PIN_CASE)/pins_check.rpt
	grep '^PINS FAIL: cfg_ack is ' $(PIN_CASE)/pins_check.rpt

# The derivative's tile: the product's, held to release 1.2's checksum before the derivative is laid
# out against it
ifneq ($(DERIVATIVE),)
$(TILE_VIEWS) $(TILE_BUILD)/cms_tile/9_final.def $(TILE_BUILD)/cms_tile/9_final.odb $(TILE_BUILD)/cms_tile/cms_tile.gds: product-tile ;
.PHONY: product-tile
product-tile:
	$(MAKE) DERIVATIVE= views gds-cms_tile
$(BUILD)/cms_top/tile_reference.txt: $(TILE_BUILD)/cms_tile/9_final.def runs/release_1_2_layouts.sha256
	@mkdir -p $(@D)
	grep ' $(TILE_BUILD)/cms_tile/9_final.def$$' runs/release_1_2_layouts.sha256 | sha256sum --strict --check > $@.new
	mv $@.new $@
endif

# The portrait top against the plan that its spare stage stored (make DERIVATIVE=portrait)
.PHONY: spare-check-portrait spare-check-portrait-negative
spare-check-portrait: $(BUILD)/cms_top/9_final.odb
	python3 scripts/check_spares.py --plan-file $(BUILD)/cms_top/reports/spares.csv cms_top $(BUILD)/cms_top/9_final.def \
	  $(REPAIR_LEFS) > $(BUILD)/cms_top/reports/spares_check.rpt; \
	  status=$$?; tail -n 1 $(BUILD)/cms_top/reports/spares_check.rpt; exit $$status
# The check must fail on a copy with every cell of one spare group a row off its place, and name each
SPARE_MOVE_CASE := $(BUILD)/cms_top/spares_move_case
spare-check-portrait-negative: $(BUILD)/cms_top/9_final.odb
	mkdir -p $(SPARE_MOVE_CASE)
	python3 tests/cases/spares/move_group.py $(BUILD)/cms_top/9_final.def $(SPARE_MOVE_CASE)/9_final.def > $(SPARE_MOVE_CASE)/moved.txt
	! python3 scripts/check_spares.py --plan-file $(BUILD)/cms_top/reports/spares.csv cms_top $(SPARE_MOVE_CASE)/9_final.def \
	  $(REPAIR_LEFS) > $(SPARE_MOVE_CASE)/spares_check.rpt
	tail -n 1 $(SPARE_MOVE_CASE)/spares_check.rpt | grep '^FAIL spares cms_top'
	for cell in $$(cut -d: -f2 $(SPARE_MOVE_CASE)/moved.txt); do \
	  grep "^FAULT place: $$cell " $(SPARE_MOVE_CASE)/spares_check.rpt || exit 1; done
