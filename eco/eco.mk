# ECO trees

# The change: CHANGE when it is given, else ECO (mask by default)
ECO ?= $(or $(CHANGE),mask)
# Each grade patches a copy of its own, so that both grades can build and judge a change side by side
ECO_SRC := build/eco/$(ECO)$(GRADE_SUFFIX)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_OUT := $(abspath build/signoff/eco_$(ECO)_bench)
# The change's own checks of its patched copy, each given the copy's folder
ECO_CHECKS := $(sort $(wildcard eco/$(ECO)/check_*.py))

.PHONY: eco-copy eco-bench

# Copy the tracked files as they stand and apply the patches, failing on any hunk that does not fit exactly
eco-copy:
	@test -n "$(ECO_PATCHES)" || { echo "eco-copy: no patches in eco/$(ECO)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z | xargs -0 cp -P --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    echo "eco-copy: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 --batch < $$patch; \
	done
	@echo "eco-copy: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Judge the copy's function from its own report, since a run that fails still writes one
eco-bench: eco-copy
	cd $(ECO_SRC) && signoff run signoff/ldc.toml --only design,bench,coverage,mutants -j $(THREADS) \
	    --out $(ECO_OUT) || true
	test -f $(ECO_OUT)/report.json || { echo "eco-bench: the sign-off wrote no report"; exit 1; }
	python3 -c "import json, sys; report = json.load(open('$(ECO_OUT)/report.json')); \
	    failed = [name for name, check in report['checks'].items() if check['status'] not in ('pass', 'n/a')]; \
	    print('eco-bench: verdict', report['verdict'] + ', checks not passed:', ' '.join(failed) or 'none'); \
	    sys.exit(report['verdict'] not in ('PASS', 'PARTIAL') or bool(failed))"
	cd $(ECO_SRC) && python3 -m pytest -q model
	cd $(ECO_SRC) && python3 model/gen_cases.py --check
	for check in $(ECO_CHECKS); do python3 $$check $(ECO_SRC) || exit 1; done
	@echo "eco-bench: $(ECO) passed"

# Synthesis of the patched RTL, run in the copy into this tree's build folder under the change's name
# (build/ldc-mask, build/ldc-1100-mask), which the change's sign-off reads as its synthesized netlist
ECO_NAME := $(BASE_NAME)-$(ECO)
ECO_BUILD := build/$(ECO_NAME)
ECO_SIGNOFF_OUT := $(abspath build/signoff/$(ECO_NAME))

.PHONY: eco-synth eco-signoff eco-array-signoff eco-sim

eco-synth: eco-copy
	ln -sfn $(abspath build) $(ECO_SRC)/build
	$(MAKE) -C $(ECO_SRC) --no-print-directory GRADE=$(GRADE) CHANGE= ECO_COPY=1 BUILD=$(ECO_BUILD) THREADS=$(THREADS) synth

# Sign-off of the changed layout, from the copy, whose configuration freezes the base
eco-signoff:
	test -d $(ECO_SRC) || { echo "eco-signoff: no copy in $(ECO_SRC); run make eco-synth first"; exit 1; }
	cd $(ECO_SRC) && signoff run signoff/ldc-$(ECO).toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT)
	grep -v '^$(ECO_NAME),' runs/signoff.csv > runs/signoff.csv.new
	grep '^$(ECO_NAME),' $(ECO_SRC)/runs/signoff.csv >> runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv
	@echo "eco-signoff: the rows of $(ECO_NAME) are in runs/signoff.csv"

# Sign-off of the array of four changed copies, from the copy, whose RTL the array's bench simulates. The copies
# are the change's layout, its views as built (make CHANGE=NAME views) and its own sign-off run
# (signoff/grade/ldc_array-GRADE-CHANGE.toml).
ECO_ARRAY_NAME := ldc_array$(GRADE_SUFFIX)-$(ECO)
ECO_ARRAY_OUT := $(abspath build/signoff/$(ECO_ARRAY_NAME))

eco-array-signoff:
	test -d $(ECO_SRC) || { echo "eco-array-signoff: no copy in $(ECO_SRC); run make eco-synth first"; exit 1; }
	cd $(ECO_SRC) && signoff run signoff/ldc_array.toml -D grade=$(GRADE_SUFFIX)-$(ECO) -j $(SIGNOFF_JOBS) --record \
	    --out $(ECO_ARRAY_OUT)
	grep -v '^$(ECO_ARRAY_NAME),' runs/signoff.csv > runs/signoff.csv.new
	grep '^$(ECO_ARRAY_NAME),' $(ECO_SRC)/runs/signoff.csv >> runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv
	@echo "eco-array-signoff: the rows of $(ECO_ARRAY_NAME) are in runs/signoff.csv"

# Four-state reset check and SRAM wrapper check of the patched RTL, in the copy
eco-sim:
	test -d $(ECO_SRC) || { echo "eco-sim: no copy in $(ECO_SRC); run make eco-synth first"; exit 1; }
	$(MAKE) -C $(ECO_SRC) --no-print-directory GRADE=$(GRADE) CHANGE= ECO_COPY=1 \
	    SIM_BUILD=$(abspath build/sim$(GRADE_SUFFIX)-$(ECO)) ci-sim
