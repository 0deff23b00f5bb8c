# Flat timing of the macro across its tile instances (make -f tools/flat.mk flat-timing)
include tools/tools.mk
include flow/platform.mk

BUILD ?= build/flow
FLAT_BUILD ?= build/flat

# Inputs
# The placed levels until the routed ones exist. For those, name the routed netlists
# (build/signoff/LEVEL/layout/final.v), each level's extracted SPEF per corner
# (build/signoff/LEVEL/parasitics/CORNER.spef) and the routed tile's Liberty. An empty SPEF
# variable times that corner without parasitics.
FLAT_TOP_NETLIST ?= $(BUILD)/cms_top/6_placed.v
FLAT_TILE_NETLIST ?= $(BUILD)/cms_tile/6_placed.v
FLAT_TOP_SPEF_SS ?= $(FLAT_BUILD)/spef/cms_top_SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_BUILD)/spef/cms_top_FF.spef
FLAT_TILE_SPEF_SS ?= $(FLAT_BUILD)/spef/cms_tile_SS.spef
FLAT_TILE_SPEF_FF ?= $(FLAT_BUILD)/spef/cms_tile_FF.spef
FLAT_TILE_LIB_SS ?= $(BUILD)/cms_tile/views/cms_tile_SS.lib
FLAT_TILE_LIB_FF ?= $(BUILD)/cms_tile/views/cms_tile_FF.lib
FLAT_LIBERTY ?= $(PLATFORM_DIR)/lib/NLDM
FLAT_SRAM_LIB ?= $(FLAT_LIBERTY)/fakeram_256x128.lib
FLAT_TOP_SDC ?= constraints/cms_top.sdc
FLAT_TILE_SDC ?= constraints/cms_tile.sdc

# Placed databases for the estimated parasitics
FLAT_TOP_DB ?= $(BUILD)/cms_top/6_placed.odb
FLAT_TILE_DB ?= $(BUILD)/cms_tile/6_placed.odb

# auto follows the netlists: propagated where both levels have a clock tree, ideal where neither has
FLAT_CLOCKS ?= auto
FLAT_UNANNOTATED_LIMIT ?= 10

# laypnr times the inputs of a gate that carry one signal as switching together, and picks such
# gates by a rule that follows instance names: renamed alone, one tile instance moved by 34 ps.
# The sign-off timer takes every input on its own, and so do these sessions.
FLAT_TIMER_SETUP ?= set_joint_inputs 0

SESSIONS := $(FLAT_BUILD)/sessions
REPORTS := $(FLAT_BUILD)/report
NEGATIVE := $(FLAT_BUILD)/negative
RUNS := SS_func SS_shift FF_func FF_shift

.PHONY: flat-timing flat-compare flat-spef flat-negative flat-negative-renamed flat-negative-missing \
	flat-negative-unlinked flat-negative-unannotated flat-negative-stale flat-negative-derated \
	flat-negative-joint flat-negative-slack FORCE
.DELETE_ON_ERROR:

# Each session takes THREADS threads, so sessions run one at a time.
.NOTPARALLEL:

# Sessions
# $(call flat_session,SCOPE,CORNER,MODE,OUTPUT)
flat_session = FLAT_SCOPE=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_OUTPUT=$(4) \
	FLAT_LIBERTY=$(FLAT_LIBERTY) FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) FLAT_TILE_LIB=$(FLAT_TILE_LIB_$(2)) \
	FLAT_TOP_SDC=$(FLAT_TOP_SDC) FLAT_TILE_SDC=$(FLAT_TILE_SDC) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_TIMER_SETUP="$(FLAT_TIMER_SETUP)" \
	$(call lay_out,scripts/flat_timing.tcl,$(4).log)

# The timer only warns where a SPEF names pins or nets that the netlist lacks, so a stale SPEF
# fails the session here.
spef_clean = ! grep -E '\[WARNING STA-[0-9]+\] [^ ]+\.spef: .*(has no|not found)' $(1)

# $(call flat_checked,SCOPE,CORNER,MODE,OUTPUT)
flat_checked = $(call flat_session,$(1),$(2),$(3),$(4)) && $(call log_clean,$(4).log) && $(call spef_clean,$(4).log)

# $(call flat_run,SCOPE,CORNER,MODE,OUTPUT): a session that must pass, with its failure shown
flat_run = mkdir -p $(dir $(4)) && rm -f $(4).txt $(4).txt.new && \
	( $(call flat_checked,$(1),$(2),$(3),$(4)) ) || \
	{ grep -h -E 'FLAT FAIL|^Error|WARNING STA-[0-9]+\] .*(not found|has no)' $(4).log | head -n 20; \
	  echo "FAIL flat timing $(1) $(2) $(3) (log $(4).log)"; exit 1; }

# Estimated parasitics are used only where the SPEF variables name them.
PLACED_SPEF := $(filter $(FLAT_BUILD)/spef/%,$(foreach corner,SS FF,$(FLAT_TOP_SPEF_$(corner)) $(FLAT_TILE_SPEF_$(corner))))

define session_rule
$(SESSIONS)/$(1)_$(2)_$(3).txt: $(PLACED_SPEF) FORCE
	@echo "flat timing: $(1) $(2) $(3)"
	@$$(call flat_run,$(1),$(2),$(3),$(SESSIONS)/$(1)_$(2)_$(3))
endef
$(foreach scope,flat tile top,$(foreach corner,SS FF,$(foreach mode,func shift,\
  $(eval $(call session_rule,$(scope),$(corner),$(mode))))))

# Accumulator report
flat-timing: $(foreach run,$(RUNS),$(SESSIONS)/flat_$(run).txt)
	tclsh scripts/flat_report.tcl $(SESSIONS) $(REPORTS)

# Each level's own timing beside the flat one
flat-compare: $(foreach scope,flat tile top,$(foreach run,$(RUNS),$(SESSIONS)/$(scope)_$(run).txt))
	tclsh scripts/flat_report.tcl $(SESSIONS) $(REPORTS) compare

# Estimated parasitics of the placed levels
flat-spef: $(PLACED_SPEF)

# $(call placed_spef,LEVEL,DATABASE,CORNER)
define placed_spef
$(FLAT_BUILD)/spef/$(1)_$(3).spef: $(2) scripts/estimate_spef.tcl
	@mkdir -p $$(@D)
	FLAT_LIBERTY=$(FLAT_LIBERTY) FLAT_PLATFORM=$(PLATFORM_DIR) FLAT_CORNER=$(3) FLAT_INPUT=$(2) FLAT_OUTPUT=$$@ \
	$$(call lay_out,scripts/estimate_spef.tcl,$$@.log)
endef
$(foreach corner,SS FF,$(eval $(call placed_spef,cms_top,$(FLAT_TOP_DB),$(corner))))
$(foreach corner,SS FF,$(eval $(call placed_spef,cms_tile,$(FLAT_TILE_DB),$(corner))))

# Negative tests
# Each gives the script one broken input and must see it fail with the expected line.
# $(call refuse,NAME,OUTPUT,FAIL LINE,COMMAND), where the command logs to OUTPUT.log
refuse = mkdir -p $(NEGATIVE); \
	if ( $(4) ) > $(2).out 2>&1; then \
	  echo "FAIL $(1): flat timing passed (log $(2).log)"; exit 1; \
	elif grep -q '$(3)' $(2).out $(2).log; then \
	  echo "PASS $(1): $$(grep -h '$(3)' $(2).out $(2).log | head -n 1)"; \
	else \
	  tail -n 8 $(2).out; echo "FAIL $(1): failed, but without '$(3)' (log $(2).log)"; exit 1; \
	fi

flat-negative: flat-negative-renamed flat-negative-missing flat-negative-unlinked flat-negative-unannotated \
	flat-negative-stale flat-negative-derated flat-negative-joint flat-negative-slack

TILE_NETLIST := $(FLAT_TILE_NETLIST)
TILE_SPEF := $(FLAT_TILE_SPEF_SS)

# One accumulator register renamed in the tile, so that every instance lacks it: 46 of 54 are
# found. Parasitics are left out, because the SPEF would no longer match the renamed cells.
flat-negative-renamed: FLAT_TILE_NETLIST = $(NEGATIVE)/renamed.v
flat-negative-renamed: FLAT_TOP_SPEF_SS =
flat-negative-renamed: FLAT_TILE_SPEF_SS =
flat-negative-renamed:
	@mkdir -p $(NEGATIVE)
	@sed -f tests/cases/flat/rename_accumulator.sed $(TILE_NETLIST) > $(NEGATIVE)/renamed.v
	@$(call refuse,$@,$(NEGATIVE)/renamed,FLAT FAIL: 46 accumulators found,\
	  $(call flat_checked,flat,SS,func,$(NEGATIVE)/renamed))

flat-negative-missing: FLAT_TILE_NETLIST = $(NEGATIVE)/no_such_netlist.v
flat-negative-missing:
	@$(call refuse,$@,$(NEGATIVE)/missing,FLAT FAIL: FLAT_TILE_NETLIST: .* is missing,\
	  $(call flat_checked,flat,SS,func,$(NEGATIVE)/missing))

flat-negative-unlinked: FLAT_TILE_NETLIST = $(NEGATIVE)/unlinked.v
flat-negative-unlinked:
	@mkdir -p $(NEGATIVE)
	@sed -f tests/cases/flat/rename_module.sed $(TILE_NETLIST) > $(NEGATIVE)/unlinked.v
	@$(call refuse,$@,$(NEGATIVE)/unlinked,FLAT FAIL: 8 instances of cms_tile have neither,\
	  $(call flat_checked,flat,SS,func,$(NEGATIVE)/unlinked))

flat-negative-unannotated: FLAT_TILE_SPEF_SS = $(NEGATIVE)/sparse.spef
flat-negative-unannotated: $(PLACED_SPEF)
	@mkdir -p $(NEGATIVE)
	@awk -f tests/cases/flat/drop_nets.awk $(TILE_SPEF) > $(NEGATIVE)/sparse.spef
	@$(call refuse,$@,$(NEGATIVE)/unannotated,loaded nets have no parasitics,\
	  $(call flat_checked,flat,SS,func,$(NEGATIVE)/unannotated))

# A tile SPEF whose accumulator cells carry other names than the netlist's
flat-negative-stale: FLAT_TILE_SPEF_SS = $(NEGATIVE)/stale.spef
flat-negative-stale: $(PLACED_SPEF)
	@mkdir -p $(NEGATIVE)
	@sed -f tests/cases/flat/stale_spef.sed $(TILE_SPEF) > $(NEGATIVE)/stale.spef
	@$(call refuse,$@,$(NEGATIVE)/stale,\.spef: net .* has no pin,\
	  $(call flat_checked,flat,SS,func,$(NEGATIVE)/stale))

# A top SDC that derates the cells of one tile instance twice, so that the instances time apart
flat-negative-derated: FLAT_TOP_SDC = $(NEGATIVE)/derated.sdc
flat-negative-derated: $(PLACED_SPEF)
	@mkdir -p $(NEGATIVE)
	@sed -f tests/cases/flat/derate_one_tile.sed constraints/cms_top.sdc > $(NEGATIVE)/derated.sdc
	@$(call refuse,$@,$(NEGATIVE)/derated,FLAT FAIL: tile instances differ inside,\
	  $(call flat_checked,flat,SS,func,$(NEGATIVE)/derated))

# The timer's own default for gates whose inputs carry one signal. It moves the tile instances
# apart on the routed hand-off views, not on the placed ones, so this case times those.
FLAT_HANDOFF ?= build/handoff
flat-negative-joint: FLAT_TIMER_SETUP =
flat-negative-joint: FLAT_TOP_NETLIST = $(FLAT_HANDOFF)/cms_top/cms_top.v
flat-negative-joint: FLAT_TILE_NETLIST = $(FLAT_HANDOFF)/cms_tile/cms_tile.v
flat-negative-joint: FLAT_TOP_SPEF_SS = $(FLAT_HANDOFF)/cms_top/cms_top_SS.spef
flat-negative-joint: FLAT_TILE_SPEF_SS = $(FLAT_HANDOFF)/cms_tile/cms_tile_SS.spef
flat-negative-joint:
	@$(call refuse,$@,$(NEGATIVE)/joint,FLAT FAIL: tile instances differ inside,\
	  $(call flat_checked,flat,SS,func,$(NEGATIVE)/joint))

# A top SDC with the core period cut by 100 ps: every session runs and is sound, and the report
# must fail on the setup slack
SLACK_CASE := $(NEGATIVE)/slack
slack_case_run = { $(call flat_run,flat,$(word 1,$(1)),$(word 2,$(1)),$(SLACK_CASE)/sessions/flat_$(word 1,$(1))_$(word 2,$(1))) ; } > /dev/null
flat-negative-slack: FLAT_TOP_SDC = $(SLACK_CASE)/cut_period.sdc
flat-negative-slack: $(PLACED_SPEF)
	@mkdir -p $(SLACK_CASE)/sessions
	@sed -f tests/cases/flat/cut_period.sed constraints/cms_top.sdc > $(FLAT_TOP_SDC)
	@! cmp -s constraints/cms_top.sdc $(FLAT_TOP_SDC) || { echo "FAIL $@: the period was not cut"; exit 1; }
	@$(foreach run,$(RUNS),$(call slack_case_run,$(subst _, ,$(run))) &&) true
	@$(call refuse,$@,$(SLACK_CASE)/report,FLAT FAIL: setup WNS SS func,\
	  tclsh scripts/flat_report.tcl $(SLACK_CASE)/sessions $(SLACK_CASE)/report > $(SLACK_CASE)/report.log 2>&1)

FORCE:
