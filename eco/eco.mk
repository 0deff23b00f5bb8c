# The patched copy of rtl/, which every top is built from, and the synthesis of the retired ECO
# The frozen RTL stays as it is. The patches apply in the order listed.
ECO_BUILD := build/eco
RTL_PATCHES := eco/b3_illegal_size.patch eco/core_reset.patch
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
PATCHED_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_SOURCES))
PATCHED_cms_top = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_cms_top))

.PHONY: eco-rtl synth-eco
eco-rtl: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/design.json
synth-eco: $(ECO_BUILD)/synth/synth.v

# Patched copy, made again whenever a patch or a source changes in content.
# The patch must apply exactly, with no fuzz.
$(eval $(call stamp,$(ECO_BUILD)/rtl.sha,$(RTL_PATCHES) $(RTL_SOURCES)))
$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/rtl.sha
	rm -rf $(ECO_BUILD)/tree
	mkdir -p $(ECO_BUILD)/tree/rtl
	cp $(RTL_SOURCES) $(ECO_BUILD)/tree/rtl/
	$(foreach patch,$(RTL_PATCHES),patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_BUILD)/tree < $(patch) &&) true
	rm -rf $(ECO_BUILD)/rtl
	mv $(ECO_BUILD)/tree/rtl $(ECO_BUILD)/rtl
	rm -rf $(ECO_BUILD)/tree
	touch $@
$(PATCHED_RTL): $(ECO_BUILD)/rtl.done

# Design description naming the patched copies, otherwise the same
$(ECO_BUILD)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace("rtl/", sys.argv[3] + "/rtl/", 1) for f in d["files"]]; \
	  open(sys.argv[2], "w").write(json.dumps(d, indent=2) + "\n")' $< $@ $(ECO_BUILD)

# Synthesis of the patched top, as the top is synthesized from the frozen RTL
$(eval $(call stamp,$(ECO_BUILD)/synth/synth.sha,$(ECO_BUILD)/design.json $(PATCHED_cms_top) constraints/cms_top.sdc \
  tools/synth.tcl))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/synth.sha
	RTL_FILES="$(PATCHED_cms_top)" $(call synthesize,cms_top,$@,$(ECO_BUILD)/synth/reports,cms_tile,,$(ECO_BUILD)/synth/synth.log)
	touch $@
