# Team tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 8

# Synthesis: file list, output folder
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(1) $(2) $(THREADS)

# The router: one flow script, with the build folder in the environment
ROUTER = LDC_BUILD=$(BUILD) LDC_THREADS=$(THREADS) LDC_TIMING_HOOK=tools/timing.tcl $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1)

# Equivalence check: file list, synthesis stages, netlist, work folder
EQUIVALENCE = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(THREADS) $(SLOW_LIBS)

# Fail on a constraint warning in a log (an SDC line that matches nothing or cannot run)
CHECK_SDC_LOG = ! grep -E '^(Warning: \[SDC-[0-9]+\]|\[WARNING STA-[0-9]+\])' $(1)

# Structural netlist of a top whose block stays a black box: top, block, sources, output.
# Synthesis needs an inverter, a buffer and a NAND to start, even where nothing is mapped.
BOX_LIBS = $(filter %INVBUF_LVT_SS_nldm_220122.lib.gz %SIMPLE_LVT_SS_nldm_211120.lib.gz,$(SLOW_LIBS))
BLACKBOX_NETLIST = $(GATESYN) --top $(1) --blackbox $(2) --threads $(THREADS) $(addprefix --lib ,$(BOX_LIBS)) -o $(4) $(3)

# Four-state simulation: file list, top
SIMULATE = poppy sim -f $(1) --top $(2)

# Four-state simulation of a gate netlist with the cells' functions only: file list, top, plusargs
SIMULATE_NETLIST = poppy sim -f $(1) --top $(2) -nospecify $(3)
