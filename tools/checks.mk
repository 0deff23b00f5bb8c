# The project's own checks beside sign-off (make -f tools/checks.mk checks)
include tools/tools.mk
include flow/platform.mk

BUILD ?= build/flow
CHECKS ?= build/checks
LOGS := $(CHECKS)/logs
PYTHON ?= python3

RTL_FILES ?= rtl/cms_pkg.sv $(filter-out rtl/cms_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODEL := tb/models/fakeram_256x128.sv
export PYTHONDONTWRITEBYTECODE := 1

# Cell models
# The platform models RVT cells only, so LVT and SLVT cells get generated wrappers of them.
CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS := $(addprefix $(CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
VT_WRAPPERS := $(CHECKS)/cells/vt_wrappers.v
CELL_MODELS := $(RVT_MODELS) $(CELL_DIR)/empty.v $(VT_WRAPPERS)

$(VT_WRAPPERS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(RVT_MODELS) $(CELL_DIR)/empty.v --output $@ > /dev/null

# Simulator, two threads at most
simulate = $(SIMULATOR) sim --threads 1 --build-threads 1 --seed 1 -nospecify $(addprefix -v ,$(CELL_MODELS))

# $(call judge,NAME,LOG,PASS LINE,COMMAND): one PASS or FAIL line for a check that must pass
judge = mkdir -p $(LOGS); \
	if ( $(4) ) > $(2) 2>&1 && grep -q '$(3)' $(2); then \
	  echo "PASS $(1): $$(grep -h '$(3)' $(2) | tail -n 1)"; \
	else \
	  tail -n 8 $(2); echo "FAIL $(1) (log $(2))"; exit 1; \
	fi

# $(call prepare,NAME,COMMAND): make a bad input, or fail with one line
prepare = mkdir -p $(NEGATIVE); ( $(2) ) > /dev/null || { echo "FAIL $(1): could not make its input"; exit 1; }

# $(call refuse,NAME,LOG,FAIL LINE,COMMAND): a check that must fail, and with the given line
refuse = mkdir -p $(LOGS); \
	if ( $(4) ) > $(2) 2>&1; then \
	  echo "FAIL $(1): the check passed (log $(2))"; exit 1; \
	elif grep -q '$(3)' $(2); then \
	  echo "PASS $(1): $$(grep -h '$(3)' $(2) | head -n 1)"; \
	else \
	  tail -n 8 $(2); echo "FAIL $(1): failed, but without '$(3)' (log $(2))"; exit 1; \
	fi

.PHONY: checks check-negative xcheck-tile-rtl xcheck-top-rtl xcheck-tile-netlist xcheck-top-netlist \
	scan-tile scan-top vt-tile vt-top negative-xcheck negative-xcheck-missing negative-scan-trace \
	negative-scan-shift negative-scan-unparsed negative-vt negative-vt-truncated \
	b3-cost b3-cost-eco b3-cost-negative patch-mutants patch-mutants-negative patch-build patch-bench \
	core-reset-eco core-reset-negative core-reset-mutants

checks: xcheck-tile-rtl xcheck-top-rtl xcheck-tile-netlist xcheck-top-netlist scan-tile scan-top vt-tile vt-top \
	check-negative

# Reset in four states
xcheck-tile-rtl: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,XCHECK PASS,\
	  $(simulate) --top cms_tile_xcheck_tb $(RTL_FILES) $(SRAM_MODEL) tests/xcheck/cms_tile_xcheck_tb.sv)

xcheck-top-rtl: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,XCHECK PASS,\
	  $(simulate) --top cms_top_xcheck_tb $(RTL_FILES) $(SRAM_MODEL) tests/xcheck/cms_top_xcheck_tb.sv)

xcheck-tile-netlist: NETLIST ?= $(BUILD)/cms_tile/synth.v
xcheck-tile-netlist: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,XCHECK PASS,\
	  test -f $(NETLIST) && $(simulate) --top cms_tile_xcheck_tb $(NETLIST) tests/xcheck/cms_tile_xcheck_tb.sv)

# The top's netlist holds the tiles as hard blocks, so it needs the tile netlist too.
xcheck-top-netlist: NETLIST ?= $(BUILD)/cms_top/synth.v
xcheck-top-netlist: TILE_NETLIST ?= $(BUILD)/cms_tile/synth.v
xcheck-top-netlist: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,XCHECK PASS,\
	  test -f $(NETLIST) && test -f $(TILE_NETLIST) && \
	  $(simulate) --top cms_top_xcheck_tb $(NETLIST) $(TILE_NETLIST) $(SRAM_MODEL) tests/xcheck/cms_top_xcheck_tb.sv)

# Scan shift
# $(call chains,LEVEL,NETLISTS,EXPECT)
chains = $(PYTHON) scripts/scan_chains.py $(2) --top $(1) --cells $(CELL_MODELS) $(SRAM_MODEL) --expect $(3)

scan-tile: NETLIST ?= $(BUILD)/cms_tile/6_placed.v
scan-tile: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,SCAN PASS,\
	  $(call chains,cms_tile,$(NETLIST),$(CHECKS)/scan/cms_tile.hex) && \
	  $(simulate) --top cms_scan_tb $(NETLIST) tests/scan/cms_scan_tb.sv +chains=$(CHECKS)/scan/cms_tile.hex)

scan-top: NETLIST ?= $(BUILD)/cms_top/6_placed.v
scan-top: TILE_NETLIST ?= $(BUILD)/cms_tile/6_placed.v
scan-top: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,SCAN PASS,\
	  $(call chains,cms_top,$(NETLIST) $(TILE_NETLIST),$(CHECKS)/scan/cms_top.hex) && \
	  $(simulate) -DSCAN_TOP --top cms_scan_tb $(NETLIST) $(TILE_NETLIST) $(SRAM_MODEL) tests/scan/cms_scan_tb.sv \
	    +chains=$(CHECKS)/scan/cms_top.hex)

# SLVT share of each level's own cells
vt-tile: INPUT ?= $(BUILD)/cms_tile/6_placed.def
vt-tile:
	@$(call judge,$@,$(LOGS)/$@.log,VT PASS,$(PYTHON) scripts/vt_share.py $(INPUT))

vt-top: INPUT ?= $(BUILD)/cms_top/6_placed.def
vt-top:
	@$(call judge,$@,$(LOGS)/$@.log,VT PASS,$(PYTHON) scripts/vt_share.py $(INPUT))

# Negative tests
# Each runs a check on a broken copy of the tile, or on an input it can't read, and must see it fail.
check-negative: negative-xcheck negative-xcheck-missing negative-scan-trace negative-scan-shift \
	negative-scan-unparsed negative-vt negative-vt-truncated

TILE_SYNTH := $(BUILD)/cms_tile/synth.v
TILE_STITCHED := $(BUILD)/cms_tile/6_placed.v
TILE_LAYOUT := $(BUILD)/cms_tile/6_placed.def
NEGATIVE := $(CHECKS)/negative

negative-xcheck: $(VT_WRAPPERS)
	@$(call prepare,$@,sed -f tests/cases/xcheck/cut_reset.sed $(TILE_SYNTH) > $(NEGATIVE)/cut_reset.v)
	@$(call refuse,$@,$(LOGS)/$@.log,XCHECK FAIL,\
	  $(simulate) --top cms_tile_xcheck_tb $(NEGATIVE)/cut_reset.v tests/xcheck/cms_tile_xcheck_tb.sv)

negative-xcheck-missing: $(VT_WRAPPERS)
	@$(call refuse,$@,$(LOGS)/$@.log,FAIL xcheck-tile-netlist,\
	  $(MAKE) --no-print-directory -f tools/checks.mk xcheck-tile-netlist NETLIST=$(NEGATIVE)/missing.v LOGS=$(NEGATIVE))

negative-scan-trace: $(VT_WRAPPERS)
	@$(call prepare,$@,$(PYTHON) tests/cases/scan/break_chain.py $(TILE_STITCHED) $(NEGATIVE)/broken_trace.v)
	@$(call refuse,$@,$(LOGS)/$@.log,SCAN FAIL: chain,\
	  $(call chains,cms_tile,$(NEGATIVE)/broken_trace.v,$(NEGATIVE)/broken_trace.hex))

# The bench must also see the break on its own, with the lengths of the whole netlist.
negative-scan-shift: $(VT_WRAPPERS)
	@$(call prepare,$@,$(PYTHON) tests/cases/scan/break_chain.py $(TILE_STITCHED) $(NEGATIVE)/broken_shift.v && \
	  $(call chains,cms_tile,$(TILE_STITCHED),$(NEGATIVE)/whole_chain.hex))
	@$(call refuse,$@,$(LOGS)/$@.log,SCAN FAIL,\
	  $(simulate) --top cms_scan_tb $(NEGATIVE)/broken_shift.v tests/scan/cms_scan_tb.sv \
	    +chains=$(NEGATIVE)/whole_chain.hex)

negative-scan-unparsed: $(VT_WRAPPERS)
	@$(call prepare,$@,head -n 200 $(TILE_STITCHED) > $(NEGATIVE)/cut_netlist.v)
	@$(call refuse,$@,$(LOGS)/$@.log,SCAN FAIL,\
	  $(call chains,cms_tile,$(NEGATIVE)/cut_netlist.v,$(NEGATIVE)/cut_netlist.hex))

negative-vt:
	@$(call prepare,$@,sed -f tests/cases/vt/all_slvt.sed $(TILE_LAYOUT) > $(NEGATIVE)/all_slvt.def)
	@$(call refuse,$@,$(LOGS)/$@.log,VT FAIL,$(PYTHON) scripts/vt_share.py $(NEGATIVE)/all_slvt.def)

negative-vt-truncated:
	@$(call prepare,$@,head -n 2000 $(TILE_LAYOUT) > $(NEGATIVE)/cut_layout.def)
	@$(call refuse,$@,$(LOGS)/$@.log,VT FAIL,$(PYTHON) scripts/vt_share.py $(NEGATIVE)/cut_layout.def)

# Replay cycles lost to a block of an illegal size
# The frozen RTL must give exactly its recorded figures, and the ECO's patched copy 0 in every case.
B3_FROZEN_LOST ?= +expect_a=36 +expect_b=36 +expect_c=36 +expect_f=72 +expect_g=72 +expect_h=180 \
	+expect_j=36 +expect_p=72 +expect_q=72
B3_ECO_LOST := +expect_a=0 +expect_b=0 +expect_c=0 +expect_f=0 +expect_g=0 +expect_h=0 \
	+expect_j=0 +expect_p=0 +expect_q=0
ECO_RTL_DIR ?= build/eco/rtl
ECO_RTL_FILES = $(ECO_RTL_DIR)/cms_pkg.sv $(filter-out $(ECO_RTL_DIR)/cms_pkg.sv,$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)))

# $(call b3_bench,RTL FILES,EXPECTED FIGURES)
b3_bench = $(simulate) --top cms_b3_tb $(1) $(SRAM_MODEL) tb/cms_b3_tb.sv +cases=tests/cases/b3 $(2)

b3-cost: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,BENCH PASS,$(call b3_bench,$(RTL_FILES),$(B3_FROZEN_LOST)))

b3-cost-eco: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,BENCH PASS,\
	  { test -f $(ECO_RTL_DIR)/cms_pkg.sv && test -f $(ECO_RTL_DIR)/cms_top.sv || \
	    { echo "no patched RTL in $(ECO_RTL_DIR)"; exit 1; }; } && \
	  $(call b3_bench,$(ECO_RTL_FILES),$(B3_ECO_LOST)))

b3-cost-negative: $(VT_WRAPPERS)
	@$(call refuse,$@,$(LOGS)/$@.log,BENCH FAIL.*the replay lost [0-9]* cycles,\
	  $(call b3_bench,$(RTL_FILES),$(B3_ECO_LOST)))

# Mutants on the lines that the ECO's patch adds
# Every mutant there must build, then fail a run of the top bench or the illegal-size bench.
PATCH ?= eco/b3_illegal_size.patch
MUTANTS ?= $(CHECKS)/patch_mutants
MUTANT_JOBS ?= 4
MUTANT_SECONDS ?= 40

# $(call patch_mutants,PATCH,RTL DIR,WORK DIR,BENCH COMMAND)
patch_mutants = $(PYTHON) scripts/patch_mutants.py --patch $(1) --rtl $(2) --work $(3) \
	--jobs $(MUTANT_JOBS) --seconds $(MUTANT_SECONDS) \
	--build '$(MAKE) --no-print-directory -f tools/checks.mk patch-build ECO_RTL_DIR={rtl} LOGS={logs}' \
	--command '$(4)'
patch_bench = $(MAKE) --no-print-directory -f tools/checks.mk patch-bench ECO_RTL_DIR={rtl} LOGS={logs}

patch-mutants: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,PASS patch mutants,\
	  $(call patch_mutants,$(PATCH),$(ECO_RTL_DIR),$(MUTANTS),$(patch_bench)))

# Build check of one copy
patch-build: $(VT_WRAPPERS)
	@$(simulate) --lint-only --top cms_top_tb $(ECO_RTL_FILES) $(SRAM_MODEL) tb/cms_top_tb.sv

# The bench's own runs, as design.json lists them with the first clock's period, stopping at the
# first that fails, then the illegal-size bench. Each copy compiles into a cache of its own, which
# goes when its runs end.
BENCH_RUNS := design = json.load(open("design.json")); runs = design["bench"]["plusargs"]; \
	period = design["clocks"][0]["period_ns"]; assert runs, "no bench run"; \
	print("\n".join(run.replace("+", "").replace(" ", "_") + f" {run} +period_ns={period}" for run in runs))

patch-bench: $(VT_WRAPPERS)
	@mkdir -p $(LOGS)
	@$(PYTHON) -c 'import json; $(BENCH_RUNS)' > $(LOGS)/runs.txt
	@status=0; \
	while read -r name run; do \
	  log=$(LOGS)/$$name.log; \
	  $(simulate) --cache $(LOGS)/cache --top cms_top_tb $(ECO_RTL_FILES) $(SRAM_MODEL) tb/cms_top_tb.sv \
	    $$run > $$log 2>&1 && \
	    test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log || \
	    { echo "FAIL top bench $$name (log $$log)"; status=1; break; }; \
	done < $(LOGS)/runs.txt; \
	rm -rf $(LOGS)/cache; \
	exit $$status
	@$(MAKE) --no-print-directory -f tools/checks.mk b3-cost-eco

# Both bad inputs come from copies of the frozen RTL. One reorders the operands of a line, which
# changes nothing, and runs with a bench that always passes. The other changes a comment only.
NEGATIVE_LINE := assign emit = word_valid \& ~hold;
NEGATIVE_SWAP := assign emit = ~hold \& word_valid;
NEGATIVE_COMMENT := s|^// The replay stage reads|// The replay stage now reads|

# $(call negative_patch,NAME,SED SCRIPT): a patch of rtl/cms_replay.sv and its patched copy
negative_patch = rm -rf $(NEGATIVE)/$(1) && mkdir -p $(NEGATIVE)/$(1)/rtl && cp rtl/*.sv $(NEGATIVE)/$(1)/rtl && \
	sed -i '$(2)' $(NEGATIVE)/$(1)/rtl/cms_replay.sv && \
	{ diff -u --label a/rtl/cms_replay.sv --label b/rtl/cms_replay.sv rtl/cms_replay.sv \
	    $(NEGATIVE)/$(1)/rtl/cms_replay.sv > $(NEGATIVE)/$(1).patch; test $$? -eq 1; }

patch-mutants-negative: $(VT_WRAPPERS)
	@$(call prepare,$@,$(call negative_patch,swapped,s|^  $(NEGATIVE_LINE)$$|  $(NEGATIVE_SWAP)|))
	@$(call refuse,$@,$(LOGS)/$@-always-pass.log,FAIL patch mutants: [0-9]* of [0-9]* survived,\
	  $(call patch_mutants,$(NEGATIVE)/swapped.patch,$(NEGATIVE)/swapped/rtl,$(NEGATIVE)/swapped_mutants,true))
	@$(call prepare,$@,$(call negative_patch,comment,$(NEGATIVE_COMMENT)))
	@$(call refuse,$@,$(LOGS)/$@-comment.log,FAIL patch mutants: no mutable line,\
	  $(call patch_mutants,$(NEGATIVE)/comment.patch,$(NEGATIVE)/comment/rtl,$(NEGATIVE)/comment_mutants,\
	    $(patch_bench)))

# STATUS after short core resets
# The frozen RTL's register side samples the core's internal reset itself, which a reset of two or
# three core cycles can slip past, so the bench must fail there.
CORE_RESET_SEED ?= 1
CORE_RESET_GRADE_NS := 0.908

# $(call core_reset_bench,RTL FILES,CORE PERIOD)
core_reset_bench = $(simulate) --top cms_core_reset_tb $(1) $(SRAM_MODEL) tests/core_reset/cms_core_reset_tb.sv \
	+period_ns=$(2) +seed=$(CORE_RESET_SEED)

core-reset-eco: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,CORE RESET PASS,\
	  { test -f $(ECO_RTL_DIR)/cms_pkg.sv && test -f $(ECO_RTL_DIR)/cms_top.sv || \
	    { echo "no patched RTL in $(ECO_RTL_DIR)"; exit 1; }; } && \
	  $(call core_reset_bench,$(ECO_RTL_FILES),1.0))
	@$(call judge,$@-grade,$(LOGS)/$@-grade.log,CORE RESET PASS,\
	  $(call core_reset_bench,$(ECO_RTL_FILES),$(CORE_RESET_GRADE_NS)))

# The frozen RTL has no reset level to the register side, so the bench runs on its ports alone there.
core-reset-negative: $(VT_WRAPPERS)
	@$(call refuse,$@,$(LOGS)/$@.log,CORE RESET FAIL,\
	  $(call core_reset_bench,$(RTL_FILES),1.0) +define+CORE_RESET_PORTS_ONLY)

# Mutants on the lines that the core-reset patch adds, each of which must fail this bench or the top bench
core_reset_patch_bench = $(MAKE) --no-print-directory -f tools/checks.mk core-reset-eco ECO_RTL_DIR={rtl} LOGS={logs} && \
	$(MAKE) --no-print-directory -f tools/checks.mk patch-bench ECO_RTL_DIR={rtl} LOGS={logs}
core-reset-mutants: $(VT_WRAPPERS)
	@$(call judge,$@,$(LOGS)/$@.log,PASS patch mutants,\
	  $(call patch_mutants,eco/core_reset.patch,$(ECO_RTL_DIR),$(CHECKS)/core_reset_mutants,$(core_reset_patch_bench)))
