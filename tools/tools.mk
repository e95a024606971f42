GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

SYNTH_EFFORT ?= medium

# synthesis: the project's script, driven by the variables that the Makefile exports
SYNTH = $(GATESYN) tools/synth.tcl

# place and route stages: OpenROAD scripts, run to the end
PNR = $(LAYPNR) -no_splash -threads $(NUM_THREADS) -exit

# pictures come from OpenROAD, since laypnr draws none
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version; $(OPENROAD) -version
