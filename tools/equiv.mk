# Equivalence of the placed tile with its RTL (make ci-equiv ci-equiv-negative)

EQUIV ?= build/equiv
EQUIV_NETLIST := $(BUILD)/cms_tile/6_placed.v
EQUIV_STAGES := $(BUILD)/cms_tile/stages
EQUIV_WALL_S ?= 600

# Slow-corner libraries of every threshold, as synthesis reads them
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))
comma := ,
space := $() $()

# Job file, one shell word a line
# The RTL ties scan_out low and layout stitches the chains, so both designs lose that port and
# scan_en is held low. Registers are compared as free, since the reference names them by cell.
equiv_job = \
	'input_paths:' \
	'  - [inputs/reference.v, inputs/reference.v.boxes]' \
	'  - [inputs/netlist.v, inputs/reference.v.boxes]' \
	'verilog_design1_top: cms_tile' \
	'verilog_design2_top: cms_tile' \
	'liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBERTY)))]' \
	'mode: replace' \
	'golden_x: free' \
	'coarse_cells: true' \
	'clock: [clk]' \
	'constants: {scan_en: 0}' \
	'hints: [inputs/stages]' \
	'threads: $(THREADS)' \
	'budget_wall_s: $(EQUIV_WALL_S)' \
	'report_json: report.json' \
	'log_file: check.log'

# $(call equiv_prepare,FOLDER,NETLIST): reference, netlist copy, stages and job in a fresh folder
# The checker refuses inputs in its own folder, so they go one folder below.
equiv_prepare = rm -rf $(1) && mkdir -p $(1)/inputs && \
	$(SYNTHESIS) ref --top cms_tile $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(1)/findings.txt -o $(1)/inputs/reference.v $(RTL_cms_tile) > $(1)/reference.log 2>&1 && \
	python3 scripts/remove_ports.py --top cms_tile $(2) $(1)/inputs/netlist.v scan_out && \
	test -d $(EQUIV_STAGES) && cp -r $(EQUIV_STAGES) $(1)/inputs/stages && \
	printf '%s\n' $(equiv_job) > $(1)/job.yaml

# $(call equiv_run,FOLDER): the checker in the real folder, since it refuses a path through a link
equiv_run = cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1

equiv_verdict = grep -h 'Verdict' $(1)/run.log | sed 's/^.*Verdict: //'

.PHONY: ci-equiv ci-equiv-negative

# Only exit 0 passes. Exit 2 is no answer, which can hide a real difference.
ci-equiv: $(BUILD)/cms_tile/6_placed.odb
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL in $(EQUIV)/placed"
	@( $(call equiv_prepare,$(EQUIV)/placed,$(EQUIV_NETLIST)) ) || \
	  { echo "FAIL ci-equiv: inputs not made (logs in $(EQUIV)/placed)"; exit 1; }
	@start=$$(date +%s); \
	if ( $(call equiv_run,$(EQUIV)/placed) ); then \
	  echo "PASS ci-equiv in $$(( $$(date +%s) - start )) s: $$($(call equiv_verdict,$(EQUIV)/placed))"; \
	else \
	  $(call equiv_verdict,$(EQUIV)/placed); echo "FAIL ci-equiv (log $(EQUIV)/placed/run.log)"; exit 1; \
	fi

# One gate of an accumulator's adder changes function, so the check must end in exit 1.
ci-equiv-negative: $(BUILD)/cms_tile/6_placed.odb
	@mkdir -p $(EQUIV)
	@python3 tests/cases/equiv/break_adder.py $(EQUIV_NETLIST) $(EQUIV)/broken_adder.v
	@( $(call equiv_prepare,$(EQUIV)/negative,$(EQUIV)/broken_adder.v) ) || \
	  { echo "FAIL ci-equiv-negative: inputs not made (logs in $(EQUIV)/negative)"; exit 1; }
	@start=$$(date +%s); \
	( $(call equiv_run,$(EQUIV)/negative) ); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PASS ci-equiv-negative in $$(( $$(date +%s) - start )) s: $$($(call equiv_verdict,$(EQUIV)/negative))"; \
	else \
	  $(call equiv_verdict,$(EQUIV)/negative); \
	  echo "FAIL ci-equiv-negative: exit $$status, not 1 (log $(EQUIV)/negative/run.log)"; exit 1; \
	fi
