# Team tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 8

# Synthesis: file list, output folder
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(1) $(2) $(THREADS)

# The router: one flow script, with the build folder in the environment
ROUTER = LDC_BUILD=$(BUILD) LDC_THREADS=$(THREADS) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1)

# Equivalence check: file list, synthesis stages, netlist, work folder
EQUIVALENCE = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(THREADS) $(SLOW_LIBS)

# Fail on a constraint warning in a log (an SDC line that matches nothing or cannot run)
CHECK_SDC_LOG = ! grep -E '^(Warning: \[SDC-[0-9]+\]|\[WARNING STA-[0-9]+\])' $(1)
