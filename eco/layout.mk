# Metal-only ECO layout

ECO_NETLIST := eco/$(ECO)/netlist.tcl
ECO_BASE := $(BUILD)/final/$(TOP).odb
ECO_LAYERS ?=
ECO_RELEASE ?=

.PHONY: eco-layout eco-final

# The patched copy synthesizes with BUILD set to the change's build folder, where these rules have no use
ifneq ($(BUILD),$(ECO_BUILD))

# Note the routing options, so that a change of them routes again
$(ECO_BUILD)/options.txt: FORCE
	@mkdir -p $(@D)
	@echo "layers $(ECO_LAYERS), released $(ECO_RELEASE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Route the change on the released base layout, whose base layers must match the committed digest first
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BASE) $(ECO_BUILD)/options.txt flow/eco_metal.tcl flow/eco_spare_repair.tcl $(ECO_NETLIST) \
    flow/load_corners.tcl $(SETTINGS)
	python3 flow/base_digest.py $(BUILD)/final/$(TOP).def --check eco/base/$(NAME).digest
	@mkdir -p $(@D)
	@echo "eco-layout: routing eco/$(ECO) on $(ECO_BASE) into $(ECO_BUILD)"
	ECO_BASE=$(ECO_BASE) ECO_SCRIPT=$(ECO_NETLIST) ECO_BUILD=$(ECO_BUILD) ECO_LAYERS=$(ECO_LAYERS) ECO_RELEASE='$(ECO_RELEASE)' \
	    $(call ROUTER,flow/eco_metal.tcl) 2>&1 | tee $(@D)/eco_metal.log
	$(call CHECK_SDC_LOG,$(@D)/eco_metal.log)

eco-layout: $(ECO_BUILD)/final/$(TOP).odb

# GDS and picture of the ECO layout
$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final/$(TOP).def -rd gds_file=$@ \
	    -rd tech=$(LAYOUT_TECH) -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(CELL_GDS)"

$(ECO_BUILD)/final/$(TOP).png: $(ECO_BUILD)/final/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(ECO_BUILD)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl

eco-final: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).png

endif
