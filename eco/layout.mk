# Metal-only ECO layout

ECO_NETLIST := eco/$(ECO)/netlist.tcl
ECO_BASE := $(BASE_BUILD)/final/$(TOP).odb
ECO_LAYERS ?=
ECO_RELEASE ?=

.PHONY: eco-layout eco-final eco-picture

# The patched copy only synthesizes (ECO_COPY=1), and these rules have no use there
ifeq ($(ECO_COPY),)

# Note the routing options, so that a change of them routes again
$(ECO_BUILD)/options.txt: FORCE
	@mkdir -p $(@D)
	@echo "layers $(ECO_LAYERS), released $(ECO_RELEASE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stage's inputs by content, so that it is redone when they change and not when their dates do
ECO_INPUTS := $(ECO_BASE) $(ECO_BUILD)/options.txt flow/eco_metal.tcl flow/eco_spare_repair.tcl $(ECO_NETLIST) \
    flow/load_corners.tcl $(SETTINGS)

$(ECO_BUILD)/inputs.sha: FORCE $(ECO_INPUTS)
	$(call stamp,$(ECO_INPUTS))

# Route the change on the released base layout, whose base layers must match the committed digest first
# The router's session reads the corners from the base's build folder, whether CHANGE is given or not.
$(ECO_BUILD)/final/$(TOP).odb: BUILD := $(BASE_BUILD)
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/inputs.sha
	python3 flow/base_digest.py $(BASE_BUILD)/final/$(TOP).def --check eco/base/$(BASE_NAME).digest
	@mkdir -p $(@D)
	@echo "eco-layout: routing eco/$(ECO) on $(ECO_BASE) into $(ECO_BUILD)"
	ECO_BASE=$(ECO_BASE) ECO_SCRIPT=$(ECO_NETLIST) ECO_BUILD=$(ECO_BUILD) ECO_LAYERS=$(ECO_LAYERS) ECO_RELEASE='$(ECO_RELEASE)' \
	    $(call ROUTER,flow/eco_metal.tcl) 2>&1 | tee $(@D)/eco_metal.log
	$(call CHECK_SDC_LOG,$(@D)/eco_metal.log)

eco-layout: $(ECO_BUILD)/final/$(TOP).odb

# GDS and picture of the ECO layout; with CHANGE given, the Makefile's own rules for the final layout serve
ifeq ($(CHANGE),)
$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final/$(TOP).def -rd gds_file=$@ \
	    -rd tech=$(LAYOUT_TECH) -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(CELL_GDS)"

$(ECO_BUILD)/final/$(TOP).png: $(ECO_BUILD)/final/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(ECO_BUILD)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl

endif

eco-final: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).png

# Picture of the change alone: its rerouted nets by layer and the spares it took, over the outline and SRAMs,
# committed as doc/NAME-CHANGE_eco.png
SRAM_LEF := $(shell echo 'source flow/settings.tcl; puts $$sram_lef' | tclsh)

eco-picture: $(ECO_BUILD)/final/$(TOP).odb flow/eco_picture.py
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} flow/eco_picture.py --def $(ECO_BUILD)/final/$(TOP).def \
	    --nets $(ECO_BUILD)/final/changed_nets.txt --sram-lef $(SRAM_LEF) --png doc/$(ECO_NAME)_eco.png

endif
