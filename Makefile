# Paragonite-LDC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOP := ldc
FILE_LIST := rtl/files.f
PLATFORM := /opt/orfs/flow/platforms/asap7

# Grade: empty for the released 1.0 GHz block; GRADE=1100 builds the 1.1 GHz grade of the same RTL beside it,
# with its own build folders, views, hand-off folder and sign-off names (NAME-GRADE), and its own settings in
# flow/grade_GRADE.tcl.
GRADE ?=

# Derivative: empty for the block. DERIVATIVE=NAME builds a derivative with an outline of its own (ldc-NAME, whose
# array is ldc_array-NAME), from the same RTL, with its settings, floorplan and power grid scripts in flow/NAME/,
# its flow-only constraints, its own build folders, views and hand-off, and its own sign-off configurations
# signoff/ldc-NAME.toml and signoff/ldc_array-NAME.toml. It takes no grade and no change of eco/.
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
ifneq ($(GRADE)$(CHANGE),)
$(error DERIVATIVE=$(DERIVATIVE) is a design of its own and does not combine with GRADE or CHANGE)
endif
endif
export LDC_DERIVATIVE := $(DERIVATIVE)

# The suffix of a grade's or a derivative's names
GRADE_SUFFIX := $(if $(GRADE),-$(GRADE))$(if $(DERIVATIVE),-$(DERIVATIVE))
export LDC_GRADE := $(GRADE)
SETTING = $(shell echo 'source flow/settings.tcl; puts [join $(1) " "]' | LDC_GRADE=$(GRADE) LDC_DERIVATIVE=$(DERIVATIVE) tclsh)
BASE_NAME := $(TOP)$(GRADE_SUFFIX)
BASE_BUILD := build/$(BASE_NAME)

# Change: empty for a grade's base layout. CHANGE=NAME takes the metal-only change of eco/NAME, which eco/layout.mk
# routes on the grade's built base: the changed layout's views, array, own checks and hand-off then stand under
# NAME-CHANGE (ldc-mask, ldc-1100-mask) in build folders of their own, and the base's layout stages are not
# defined, so that nothing of the base is built again under the change's name.
CHANGE ?=
CHANGE_SUFFIX := $(if $(CHANGE),-$(CHANGE))
export LDC_CHANGE := $(CHANGE)
NAME := $(BASE_NAME)$(CHANGE_SUFFIX)
BUILD := build/$(NAME)
SLOW_LIBS := $(call SETTING,$$slow_libs)
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)$(if $(DERIVATIVE),flow/$(DERIVATIVE)/settings.tcl)
GRADE_FILES := $(GRADE_SETTINGS) $(if $(GRADE)$(DERIVATIVE),$(call SETTING,$$flow_sdc))
CLK_PERIOD := $(call SETTING,$$clk_period)
ifneq ($(GRADE),)
export LDC_CLK_PERIOD := $(CLK_PERIOD)
endif
# The sign-off configurations take the grade as a variable, which names the design NAME-GRADE
SIGNOFF_VARS := $(if $(GRADE),-D grade=$(GRADE_SUFFIX))
# A derivative is judged through configurations of its own
BLOCK_CONFIG := signoff/$(TOP)$(if $(DERIVATIVE),-$(DERIVATIVE)).toml
ARRAY_CONFIG := signoff/ldc_array$(if $(DERIVATIVE),-$(DERIVATIVE)).toml

include tools/tools.mk

RTL := $(shell grep -v '^ *$$' $(FILE_LIST) 2>/dev/null)
SETTINGS := flow/settings.tcl flow/load.tcl constraints/ldc.sdc $(GRADE_FILES)
STAGES := floorplan scan_swap pdn global gpl place cts grt drt eco final

.PHONY: all synth $(STAGES) spare-table check-spares base-digest check-base-digest ci ci-released ci-grade ci-model ci-sim ci-bench ci-early check-clock signoff-timing ci-flow ci-equivalence check-floorplan check-scan check-slvt picture clean FORCE
all: place

# Write a stage's input hash, and touch it only when the content changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

ifeq ($(CHANGE),)
# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(FILE_LIST) $(RTL) tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/ldc.sdc $(GRADE_SETTINGS))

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

# Layout stages, each from the checkpoint before it. A derivative runs its own floorplan and power grid scripts.
STAGE_DIR = $(if $(and $(DERIVATIVE),$(filter floorplan pdn,$(1))),flow/$(DERIVATIVE)/$(1),flow/$(1))

define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(2)
	$$(call stamp,$(2) $(SETTINGS) $(call STAGE_DIR,$(3)).tcl)

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	@echo "$(1): running $(call STAGE_DIR,$(3)).tcl"
	@mkdir -p $(BUILD)/$(1)
	$$(call ROUTER,$(call STAGE_DIR,$(3)).tcl) 2>&1 | tee $(BUILD)/$(1)/$(1).log
	$$(call CHECK_SDC_LOG,$(BUILD)/$(1)/$(1).log)

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v,floorplan))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/$(TOP).odb,scan_swap))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/$(TOP).odb,pdn))
$(eval $(call layout_stage,global,$(BUILD)/pdn/$(TOP).odb,gpl))
$(eval $(call layout_stage,gpl,$(BUILD)/global/$(TOP).odb $(BUILD)/synth/synchronizers.txt flow/spares.tcl,scan_stitch))
$(eval $(call layout_stage,place,$(BUILD)/gpl/$(TOP).odb,place))
$(eval $(call layout_stage,cts,$(BUILD)/place/$(TOP).odb flow/load_corners.tcl,cts))
$(eval $(call layout_stage,grt,$(BUILD)/cts/$(TOP).odb flow/load_corners.tcl,grt))
$(eval $(call layout_stage,drt,$(BUILD)/grt/$(TOP).odb flow/load_corners.tcl,drt))
$(eval $(call layout_stage,eco,$(BUILD)/drt/$(TOP).odb flow/load_corners.tcl,eco))
$(eval $(call layout_stage,final,$(BUILD)/eco/$(TOP).odb flow/load_corners.tcl,final))
endif

# GDS merged from the kit's cell layouts, and a picture of the final layout
LAYOUT_TECH := $(shell echo 'source flow/settings.tcl; puts $$layout_tech' | tclsh)
LAYOUT_LEFS := $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lefs $$sram_lef"' | tclsh)
CELL_GDS := $(shell echo 'source flow/settings.tcl; puts $$cell_gds' | tclsh)

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final/$(TOP).def -rd gds_file=$@ \
	    -rd tech=$(LAYOUT_TECH) -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(CELL_GDS)"

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl

final: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png

# Timing checks of the sign-off on the final layout, each run in a folder of its own
SIGNOFF_OUT ?= build/signoff/$(NAME)_timing
signoff-timing: $(BUILD)/final/$(TOP).gds
	signoff run $(BLOCK_CONFIG) $(SIGNOFF_VARS) --only slack,electrical,clocks -j $(THREADS) --out $(SIGNOFF_OUT)

# Clock tree figures at SS, against the limits in flow/settings.tcl
CLOCK_STAGE ?= cts
check-clock: $(BUILD)/$(CLOCK_STAGE)/$(TOP).odb
	CLOCK_STAGE=$(CLOCK_STAGE) $(call ROUTER,flow/clock_report.tcl)

# Worst setup at SS and hold at FF into the SRAMs' pins, which rest on the SRAM's typical-only view
.PHONY: sram-timing
sram-timing: $(BUILD)/final/$(TOP).odb
	$(call ROUTER,flow/sram_timing.tcl)

# Floorplan and scan targets on the stitched global placement
check-floorplan: $(BASE_BUILD)/gpl/$(TOP).odb
	tclsh flow/check_floorplan.tcl $(BASE_BUILD)/gpl/$(TOP).def $(BASE_BUILD)/synth/synchronizers.txt

ci-flow: check-floorplan

ci-equivalence: $(BUILD)/gpl/$(TOP).odb
	$(call EQUIVALENCE,$(FILE_LIST),$(BUILD)/synth/stages,$(BUILD)/gpl/$(TOP).v,$(BUILD)/equivalence)

# Continuous integration. The released grade: model, benches, flow through global placement, equivalence and
# early sign-off. Beside it, the faster grade (CI_GRADE) and the derivative (CI_DERIVATIVE): each one's synthesis
# and flow through global placement, the floorplan check and the early sign-off of both levels, with their logs
# in build/ci-grade.log and build/ci-derivative.log.
SIGNOFF_OUT := build/signoff
CI_GRADE := 1100
CI_DERIVATIVE := compact

ci:
	@mkdir -p build
	@echo "ci: grade $(CI_GRADE) and the $(CI_DERIVATIVE) derivative beside the released grade, logs in build/ci-grade.log and build/ci-derivative.log"
	@$(MAKE) --no-print-directory GRADE=$(CI_GRADE) ci-grade > build/ci-grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory DERIVATIVE=$(CI_DERIVATIVE) ci-grade > build/ci-derivative.log 2>&1 & derivative=$$!; \
	status=0; $(MAKE) --no-print-directory ci-released || status=1; \
	if wait $$grade; then echo "ci: grade $(CI_GRADE) passed"; \
	else echo "ci: grade $(CI_GRADE) failed"; tail -n 40 build/ci-grade.log; status=1; fi; \
	if wait $$derivative; then echo "ci: the $(CI_DERIVATIVE) derivative passed"; \
	else echo "ci: the $(CI_DERIVATIVE) derivative failed"; tail -n 40 build/ci-derivative.log; status=1; fi; \
	[ $$status -eq 0 ] && echo "ci: every stage passed"; exit $$status

ci-released: ci-model ci-sim ci-bench ci-flow ci-equivalence ci-early

ci-grade: ci-flow ci-early
	@echo "ci: $(if $(DERIVATIVE),the $(DERIVATIVE) derivative,grade $(GRADE)) through global placement and its early sign-off passed"

ci-model:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

# Four-state reset check, the SRAM wrapper against the macro model, and the status copy of the register file
# Each grade runs them in its own build folder, so that two grades can check side by side.
SIM_BUILD ?= build/sim$(GRADE_SUFFIX)
ci-sim:
	mkdir -p $(SIM_BUILD)
	$(call SIMULATE,tests/xcheck.f,xcheck_tb) > $(SIM_BUILD)/xcheck.log 2>&1; status=$$?; cat $(SIM_BUILD)/xcheck.log; \
	    if [ $$status -ne 0 ]; then echo "ci-sim: the four-state check exited with $$status"; exit 1; fi
	grep -qx 'BENCH PASS' $(SIM_BUILD)/xcheck.log
	mkdir -p $(SIM_BUILD)/sram_tb
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module sram_tb \
	    -Mdir $(SIM_BUILD)/sram_tb rtl/ldc_sram.sv tb/models/fakeram7_256x256.sv tests/sram_tb.sv > $(SIM_BUILD)/sram_tb/build.log 2>&1
	$(SIM_BUILD)/sram_tb/Vsram_tb | tee $(SIM_BUILD)/sram_tb/run.log
	grep -qx 'BENCH PASS' $(SIM_BUILD)/sram_tb/run.log
	mkdir -p $(SIM_BUILD)/regs_tb
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module regs_tb \
	    -Mdir $(SIM_BUILD)/regs_tb tb/models/ICGx1_ASAP7_75t_L.sv rtl/ldc_pkg.sv rtl/ldc_clock_gate.sv rtl/ldc_sync.sv \
	    rtl/ldc_regs.sv tests/regs_tb.sv > $(SIM_BUILD)/regs_tb/build.log 2>&1
	$(SIM_BUILD)/regs_tb/Vregs_tb | tee $(SIM_BUILD)/regs_tb/run.log
	grep -qx 'BENCH PASS' $(SIM_BUILD)/regs_tb/run.log

ci-bench:
	signoff run $(BLOCK_CONFIG) $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_$(NAME)_bench
	signoff run $(ARRAY_CONFIG) $(SIGNOFF_VARS) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci_array$(GRADE_SUFFIX)_bench

ci-early: $(BUILD)/gpl/$(TOP).odb array-early
	signoff run $(BLOCK_CONFIG) $(SIGNOFF_VARS) --early $(BUILD)/gpl/$(TOP).def -j $(THREADS) --out $(SIGNOFF_OUT)/ci_$(NAME)_early

# Scan shift of the final netlist through every chain. The kit's cell models name the RVT cells only, so a
# run-time copy under the build folder gives them the LVT and SLVT names (primitives once).
SCAN_SIM := $(BUILD)/scan_sim
CELL_MODELS := $(PLATFORM)/verilog/stdcell

check-scan: $(BUILD)/final/$(TOP).odb
	rm -rf $(SCAN_SIM)
	mkdir -p $(SCAN_SIM)
	for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	    name=$$(basename $$model); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SCAN_SIM)/L_$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model | awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' > $(SCAN_SIM)/SL_$$name; \
	done
	grep -v -E '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(L|SL) .*\(\);\s*$$' $(BUILD)/final/$(TOP).v > $(SCAN_SIM)/$(TOP).v
	awk 'NR > 1 {print $$1, $$3}' $(BASE_BUILD)/gpl/scan_chains.rpt > $(SCAN_SIM)/chains.txt
	ls $(SCAN_SIM)/L_*.v $(SCAN_SIM)/SL_*.v > $(SCAN_SIM)/files.f
	echo tb/models/fakeram7_256x256.sv >> $(SCAN_SIM)/files.f
	echo $(SCAN_SIM)/$(TOP).v >> $(SCAN_SIM)/files.f
	echo tests/scan_tb.sv >> $(SCAN_SIM)/files.f
	$(call SIMULATE_NETLIST,$(SCAN_SIM)/files.f,scan_tb,+chains=$(SCAN_SIM)/chains.txt) 2>&1 | tee $(SCAN_SIM)/scan.log
	grep -qx 'BENCH PASS' $(SCAN_SIM)/scan.log

# SLVT share of the final netlist
check-slvt: $(BUILD)/final/$(TOP).odb
	python3 flow/check_slvt.py $(BUILD)/final/$(TOP).v

# Spare table of the final layout, committed under spares/, and its check against the committed one.
# A change's layout keeps every spare of its base where it stands, used or not, so its table is checked against
# the base's (all but the first line, which names the layout read).
SPARE_BUILD := $(BUILD)/final/spares
SPARE_FILES := $(BASE_NAME).csv $(BASE_NAME)_clusters.csv

$(SPARE_BUILD)/$(BASE_NAME).csv: $(BUILD)/final/$(TOP).odb flow/spare_table.py flow/settings.tcl
	@mkdir -p $(SPARE_BUILD)
	python3 flow/spare_table.py $(BUILD)/final/$(TOP).def --instances $@ --clusters $(SPARE_BUILD)/$(BASE_NAME)_clusters.csv

spare-table: $(SPARE_BUILD)/$(BASE_NAME).csv
	@test -z "$(CHANGE)" || { echo "spare-table: the table is the base's; write it without CHANGE"; exit 1; }
	@mkdir -p spares
	for file in $(SPARE_FILES); do cp $(SPARE_BUILD)/$$file spares/$$file; done

check-spares: $(SPARE_BUILD)/$(BASE_NAME).csv
	for file in $(SPARE_FILES); do diff -u <(tail -n +2 spares/$$file) <(tail -n +2 $(SPARE_BUILD)/$$file) || \
	    { echo "check-spares: spares/$$file differs from the table of $(BUILD)/final/$(TOP).def"; exit 1; }; done
	@echo "check-spares: the spare table of $(BUILD)/final/$(TOP).def matches spares/"

# Digest of the final layout's base layers, committed at a release under eco/base/, and its check.
# A change's layout is checked against its base's digest: the change must leave every base layer as it was.
BASE_DIGEST := eco/base/$(BASE_NAME).digest
RELEASE ?= 1.2

base-digest: $(BUILD)/final/$(TOP).odb
	@test -z "$(CHANGE)" || { echo "base-digest: a digest is written from the base; write it without CHANGE"; exit 1; }
	@mkdir -p eco/base
	python3 flow/base_digest.py $(BUILD)/final/$(TOP).def --write $(BASE_DIGEST) --label "base layers of $(NAME), release $(RELEASE)"

check-base-digest: $(BUILD)/final/$(TOP).odb
	python3 flow/base_digest.py $(BUILD)/final/$(TOP).def --check $(BASE_DIGEST)

# Bump feed points on a derivative's own M9 straps, committed as signoff/NAME_power.toml, and their check on the
# final layout (all but the two title lines, which name the layout read)
POWER_TABLE := signoff/$(NAME)_power.toml
.PHONY: power-sources check-power-sources

power-sources: $(BUILD)/pdn/$(TOP).odb
	@test -n "$(DERIVATIVE)" || { echo "power-sources: the block's own table is signoff/ldc_power.toml"; exit 1; }
	python3 flow/power_sources.py $(BUILD)/pdn/$(TOP).def --output $(POWER_TABLE) \
	    --title "Paragonite-LDC $(DERIVATIVE) derivative: power analysis on its own outline"

check-power-sources: $(BUILD)/final/$(TOP).odb
	python3 flow/power_sources.py $(BUILD)/final/$(TOP).def --output $(BUILD)/final/power.toml --title check
	diff -u <(tail -n +3 $(POWER_TABLE)) <(tail -n +3 $(BUILD)/final/power.toml) || \
	    { echo "check-power-sources: $(POWER_TABLE) does not match the straps of $(BUILD)/final/$(TOP).def"; exit 1; }
	@echo "check-power-sources: $(POWER_TABLE) matches the M9 straps of $(BUILD)/final/$(TOP).def"

# Picture of the placed layout
picture: $(BUILD)/place/$(TOP).odb
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE_PNG=$(BUILD)/place/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl

clean:
	rm -rf $(BUILD)

# Array of four copies
ARRAY := ldc_array
ARRAY_BUILD := build/$(ARRAY)$(GRADE_SUFFIX)$(CHANGE_SUFFIX)
ARRAY_RTL := rtl/ldc_pkg.sv rtl/ldc.sv rtl/ldc_array.sv

.PHONY: array-netlist array-early

# Write the array netlist with the block as a black box
$(ARRAY_BUILD)/synth/$(ARRAY).v: $(ARRAY_RTL) tools/tools.mk
	@mkdir -p $(@D)
	$(call BLACKBOX_NETLIST,$(ARRAY),$(TOP),$(ARRAY_RTL),$@) 2>&1 | tee $(@D)/synth.log
	@echo "array-netlist: $$(grep -c '^  $(TOP) ' $@) copies of $(TOP) in $@"

array-netlist: $(ARRAY_BUILD)/synth/$(ARRAY).v

# Check the array's constraints on the netlist, before any layout
array-early: $(ARRAY_BUILD)/synth/$(ARRAY).v
	signoff run $(ARRAY_CONFIG) $(SIGNOFF_VARS) --early $< -j $(THREADS) --out build/signoff/ci_array_early$(GRADE_SUFFIX)

# Block views from the final layout, one corner a session, built under the build folder and copied to views/.
# A grade's views carry its name: views/ldc-GRADE.lef and views/ldc-GRADE_CORNER.lib. A change's views are
# used where they are built (VIEW_HOME), since only the base's stand committed in views/.
HANDOFF := $(BUILD)/handoff
VIEW_BUILD := $(BUILD)/views
VIEW_HOME := $(if $(CHANGE),$(VIEW_BUILD),views)
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(NAME).lef $(foreach corner,$(VIEW_CORNERS),$(NAME)_$(corner).lib)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_HOME)/$(NAME)_$(corner).lib)
VIEW_LEF := $(VIEW_HOME)/$(NAME).lef

.PHONY: views compare-views array array-flat check-array-rtl

$(VIEW_BUILD)/$(NAME).lef: $(BUILD)/final/$(TOP).odb flow/views.tcl flow/change.tcl flow/lef_keepout.py
	@mkdir -p $(HANDOFF) $(VIEW_BUILD)
	VIEWS_DIR=$(VIEW_BUILD) VIEWS_CORNER=none $(call ROUTER,flow/views.tcl) 2>&1 | tee $(HANDOFF)/views_lef.log

$(VIEW_BUILD)/$(NAME)_%.lib: $(BUILD)/final/$(TOP).odb flow/views.tcl flow/change.tcl constraints/ldc_views.sdc
	@mkdir -p $(HANDOFF) $(VIEW_BUILD)
	VIEWS_DIR=$(VIEW_BUILD) VIEWS_CORNER=$$(echo $* | tr a-z A-Z) $(call ROUTER,flow/views.tcl) 2>&1 | tee $(HANDOFF)/views_$*.log
	$(call CHECK_SDC_LOG,$(HANDOFF)/views_$*.log)

# Keep the built views, which the sign-off compares with the committed ones
.SECONDARY: $(addprefix $(VIEW_BUILD)/,$(VIEW_FILES))

ifeq ($(CHANGE),)
views/%: $(VIEW_BUILD)/%
	@mkdir -p views
	cp $< $@
endif

views: $(addprefix $(VIEW_HOME)/,$(VIEW_FILES))

# Compare every view with the block's own timing at its corner
compare-views: views
	python3 flow/compare_views.py --views $(VIEW_HOME) --name $(NAME) --handoff $(HANDOFF) --work $(HANDOFF)/compare --jobs $(THREADS)

# Array layout from the block's abstract and GDS
ARRAY_TECH_LEF := $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)

$(ARRAY_BUILD)/final/$(ARRAY).odb: $(ARRAY_BUILD)/synth/$(ARRAY).v $(VIEW_LEF) flow/array.tcl flow/change.tcl flow/settings.tcl $(GRADE_FILES)
	@mkdir -p $(@D)
	VIEWS_DIR=$(VIEW_HOME) ARRAY_BUILD=$(ARRAY_BUILD) $(call ROUTER,flow/array.tcl) 2>&1 | tee $(@D)/array.log

$(ARRAY_BUILD)/final/$(ARRAY).gds: $(ARRAY_BUILD)/final/$(ARRAY).odb $(BUILD)/final/$(TOP).gds
	klayout -zz -r flow/gds.py -rd def_file=$(ARRAY_BUILD)/final/$(ARRAY).def -rd gds_file=$@ \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(ARRAY_TECH_LEF) $(abspath $(VIEW_LEF))" \
	    -rd cells="$(abspath $(BUILD)/final/$(TOP).gds)"

array: $(ARRAY_BUILD)/final/$(ARRAY).gds

# Compare the array's layout netlist with its RTL, pin bit by pin bit, with the block as a black box.
# The block's RTL instantiates a kit cell and the SRAM, so their simulation models stand in for them.
ARRAY_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(ARRAY).json'))['files']))")

check-array-rtl: $(ARRAY_BUILD)/final/$(ARRAY).odb
	yosys -q -p "read_slang --top $(ARRAY) --single-unit --blackboxed-module $(TOP) tb/models/ICGx1_ASAP7_75t_L.sv \
	    tb/models/fakeram7_256x256.sv $(ARRAY_FILES); hierarchy -top $(ARRAY); proc; opt_clean; \
	    write_verilog -noattr -noexpr $(ARRAY_BUILD)/final/$(ARRAY).rtl.v"
	python3 flow/compare_netlists.py --top $(ARRAY) --cell $(TOP) $(ARRAY_BUILD)/final/$(ARRAY).rtl.v \
	    $(ARRAY_BUILD)/final/$(ARRAY).v

# Flat timing of the whole array in both modes, and of the timing bus against the array's Liberty timing.
# Each run is named side:mode, and runs at SS for setup and at FF for hold.
FLAT_WORK := $(ARRAY_BUILD)/flat
FLAT_HANDOFF := $(HANDOFF)
FLAT_RUNS := flat:func flat:shift views:func

array-flat: $(ARRAY_BUILD)/synth/$(ARRAY).v $(VIEW_LIBS)
	rm -rf $(FLAT_WORK)
	mkdir -p $(FLAT_WORK)
	for corner in SS FF; do for run in $(FLAT_RUNS); do \
	    side=$${run%:*}; mode=$${run#*:}; echo "array-flat: $$side $$mode $$corner"; \
	    FLAT_SIDE=$$side FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(FLAT_WORK) FLAT_HANDOFF=$(FLAT_HANDOFF) \
	    VIEWS_DIR=$(VIEW_HOME) ARRAY_BUILD=$(ARRAY_BUILD) $(call ROUTER,flow/flat_timing.tcl) 2>&1 | tee $(FLAT_WORK)/$${side}_$${mode}_$$corner.log; \
	done; done
	FLAT_SIDE=compare FLAT_WORK=$(FLAT_WORK) tclsh flow/flat_timing.tcl 2>&1 | tee $(FLAT_WORK)/compare.log

# Figures of a floorplan at global route, and flat timing of its array from views with estimated parasitics, so
# that floorplans are compared before detailed routing
EARLY_VIEWS := $(BUILD)/grt_views
.PHONY: floorplan-figures congestion-picture early-flat

floorplan-figures: $(BUILD)/grt/$(TOP).odb
	$(call ROUTER,flow/floorplan_figures.tcl) 2>&1 | grep '^figures:' | tee $(BUILD)/grt/figures.txt
	grep -E '^(Total |worst slack|\[INFO GRT-(9011|0018)\])' $(BUILD)/grt/grt.log | tee -a $(BUILD)/grt/figures.txt

congestion-picture: $(BUILD)/grt/$(TOP).odb flow/congestion_picture.py
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} flow/congestion_picture.py --def $(BUILD)/grt/$(TOP).def \
	    --report $(BUILD)/grt/congestion.rpt --sram-lef $(lastword $(LAYOUT_LEFS)) --png $(BUILD)/grt/congestion.png \
	    --title "$(notdir $(BUILD)), global route"

early-flat: $(BUILD)/grt/$(TOP).odb $(ARRAY_BUILD)/synth/$(ARRAY).v
	mkdir -p $(EARLY_VIEWS)
	for corner in none SS TT FF; do \
	    VIEWS_STAGE=grt VIEWS_DIR=$(EARLY_VIEWS) VIEWS_CORNER=$$corner $(call ROUTER,flow/views.tcl) \
	        > $(EARLY_VIEWS)/views_$$corner.log 2>&1 || { tail -n 20 $(EARLY_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory array-flat VIEW_HOME=$(EARLY_VIEWS) FLAT_WORK=$(BUILD)/grt_flat

# Hand-off folder for chip integration, with a manifest of checksums. A grade's folder is build/handoff-GRADE,
# and the grade is in the name of each of its files (ldc-GRADE.gds, ldc-GRADE_ss.lib and so on).
HANDOFF_DIR := build/handoff$(GRADE_SUFFIX)$(CHANGE_SUFFIX)
HANDOFF_MODES := func shift
GRADE_TITLE := $(if $(DERIVATIVE),$(DERIVATIVE) derivative at 1000 MHz,$(if $(GRADE),$(GRADE) MHz grade,1000 MHz grade, as released))$(if $(CHANGE), with the change of eco/$(CHANGE)) ($(NAME))
# A change's hand-off carries the patched copy's model, which has the change
HANDOFF_MODEL := $(if $(CHANGE),build/eco/$(CHANGE)$(GRADE_SUFFIX)/src/model/ldc_model.py,model/ldc_model.py)

.PHONY: handoff signoff

$(BUILD)/handoff/$(TOP)_%_mode.sdc: $(BUILD)/final/$(TOP).odb flow/handoff.tcl constraints/ldc.sdc constraints/ldc_%.sdc $(VIEW_LIBS)
	HANDOFF_MODE=$* HANDOFF_OUT=$@ $(call ROUTER,flow/handoff.tcl) 2>&1 | tee $(BUILD)/handoff/$*_mode.log
	$(call CHECK_SDC_LOG,$(BUILD)/handoff/$*_mode.log)

# The manifest names the grade, the commit and the layout that the views were written from; the views are
# checked to be the ones built from this layout before anything is copied.
handoff: $(BUILD)/final/$(TOP).gds $(addprefix $(VIEW_HOME)/,$(VIEW_FILES)) $(foreach mode,$(HANDOFF_MODES),$(BUILD)/handoff/$(TOP)_$(mode)_mode.sdc)
	for view in $(VIEW_FILES); do cmp $(VIEW_HOME)/$$view $(VIEW_BUILD)/$$view || \
	    { echo "handoff: $(VIEW_HOME)/$$view is not the view built from $(BUILD)/final/$(TOP).odb"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/final/$(TOP).gds $(HANDOFF_DIR)/$(NAME).gds
	cp $(VIEW_LEF) $(VIEW_LIBS) $(HANDOFF_DIR)/
	cp $(BUILD)/handoff/$(TOP).v $(HANDOFF_DIR)/$(NAME).v
	for corner in SS TT FF; do \
	    cp $(BUILD)/handoff/$(TOP)_$$corner.spef $(HANDOFF_DIR)/$(NAME)_$$corner.spef; \
	    cp $(BUILD)/handoff/$(TOP)_$$corner.sdc $(HANDOFF_DIR)/$(NAME)_views_$$(echo $$corner | tr A-Z a-z).sdc; \
	done
	for mode in $(HANDOFF_MODES); do cp $(BUILD)/handoff/$(TOP)_$${mode}_mode.sdc $(HANDOFF_DIR)/$(NAME)_$$mode.sdc; done
	cp $(HANDOFF_MODEL) $(HANDOFF_DIR)/
	commit=$$(git rev-parse HEAD 2>/dev/null || echo unknown); \
	state=$$(git status --porcelain 2>/dev/null | grep -q . && echo "with uncommitted changes" || echo clean); \
	cd $(HANDOFF_DIR) && { \
	    echo "# Paragonite-LDC hand-off: $(GRADE_TITLE), clk period $(CLK_PERIOD) ps"; \
	    echo "# commit $$commit ($$state)"; \
	    echo "# views written from $(BUILD)/final/$(TOP).odb, whose layout was merged into $(NAME).gds sha256 $$(sha256sum $(NAME).gds | cut -d' ' -f1)"; \
	    sha256sum $$(ls | grep -v '^MANIFEST'); } > MANIFEST.sha256
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR), checksums in MANIFEST.sha256"
	@head -3 $(HANDOFF_DIR)/MANIFEST.sha256

# Whole sign-off of both levels from the sources: the base layout and each metal-only change of eco/ made on it,
# the sign-off of each block and of its array, and the project's own checks. Each sign-off run takes SIGNOFF_JOBS
# cores; the base and each change are judged side by side, with their own checks beside them. PARTS=changes
# judges only the changes, on a base that is still built and checked against its committed digest.
SIGNOFF_JOBS ?= 10
PARTS ?= base changes

# The script takes make through SIGNOFF_MAKE so that make -n prints it rather than runs it: it starts sign-off runs
# of its own, which no -n reaches.
SIGNOFF_MAKE := $(MAKE)

signoff:
	MAKE="$(SIGNOFF_MAKE)" GRADE="$(GRADE)" $(if $(DERIVATIVE),DERIVATIVE="$(DERIVATIVE)" )PARTS="$(PARTS)" flow/signoff_all.sh $(THREADS) $(SIGNOFF_JOBS)

# Changes of eco/ are made on a grade's base layout only
ifeq ($(DERIVATIVE),)
include eco/eco.mk
include eco/layout.mk
else
eco-%:
	@echo "$@: the derivative $(DERIVATIVE) takes no change of eco/"; exit 1
endif
