# Paragonite-LDC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOP := ldc
BUILD := build/$(TOP)
FILE_LIST := rtl/files.f
PLATFORM := /opt/orfs/flow/platforms/asap7
SLOW_LIBS := $(shell echo 'source flow/settings.tcl; puts [join $$slow_libs " "]' | tclsh)

include tools/tools.mk

RTL := $(shell grep -v '^ *$$' $(FILE_LIST) 2>/dev/null)
SETTINGS := flow/settings.tcl flow/load.tcl constraints/ldc.sdc
STAGES := floorplan scan_swap pdn global gpl place

.PHONY: all synth floorplan scan_swap pdn global gpl place ci-flow ci-equivalence check-floorplan picture clean FORCE
all: place

# Write a stage's input hash, and touch it only when the content changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(FILE_LIST) $(RTL) tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/ldc.sdc)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(words $(RTL)) files"
	$(call SYNTHESIZE,$(FILE_LIST),$(BUILD)/synth) 2>&1 | tee $(BUILD)/synth/synth.log
	$(call CHECK_SDC_LOG,$(BUILD)/synth/synth.log)
	@cat $(BUILD)/synth/counts.rpt

# List the synchronizer instances, which no scan chain may end on
$(BUILD)/synth/synchronizers.txt: $(BUILD)/synth/inputs.sha
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(filter %SEQ_LVT_SS_nldm_220123.lib %fakeram7_256x256.lib,$(SLOW_LIBS)); \
	    read_slang --keep-hierarchy --top $(TOP) $(RTL); hierarchy -top $(TOP); flatten; \
	    select -write $@.raw a:module=ldc_sync\$$* a:module=ldc_reset_sync\$$*"
	sed 's|^$(TOP)/||' $@.raw > $@
	rm $@.raw
	@echo "synth: $$(wc -l < $@) synchronizer instances"

synth: $(BUILD)/synth/$(TOP).v $(BUILD)/synth/synchronizers.txt

# Layout stages, each from the checkpoint before it
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(2)
	$$(call stamp,$(2) $(SETTINGS) flow/$(3).tcl)

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	@echo "$(1): running flow/$(3).tcl"
	@mkdir -p $(BUILD)/$(1)
	$$(call ROUTER,flow/$(3).tcl) 2>&1 | tee $(BUILD)/$(1)/$(1).log
	$$(call CHECK_SDC_LOG,$(BUILD)/$(1)/$(1).log)

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v,floorplan))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/$(TOP).odb,scan_swap))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/$(TOP).odb,pdn))
$(eval $(call layout_stage,global,$(BUILD)/pdn/$(TOP).odb,gpl))
$(eval $(call layout_stage,gpl,$(BUILD)/global/$(TOP).odb $(BUILD)/synth/synchronizers.txt,scan_stitch))
$(eval $(call layout_stage,place,$(BUILD)/gpl/$(TOP).odb,place))

# Floorplan and scan targets on the stitched global placement
check-floorplan: $(BUILD)/gpl/$(TOP).odb
	tclsh flow/check_floorplan.tcl $(BUILD)/gpl/$(TOP).def $(BUILD)/synth/synchronizers.txt

ci-flow: check-floorplan

ci-equivalence: $(BUILD)/gpl/$(TOP).odb
	$(call EQUIVALENCE,$(FILE_LIST),$(BUILD)/synth/stages,$(BUILD)/gpl/$(TOP).v,$(BUILD)/eqcheck)

# Picture of the placed layout
picture: $(BUILD)/place/$(TOP).odb
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE_PNG=$(BUILD)/place/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl

clean:
	rm -rf $(BUILD)
