GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

SYNTH_EFFORT ?= medium

# synthesis: the project's script, driven by the variables that the Makefile exports
SYNTH = $(GATESYN) tools/synth.tcl

# the same synthesis with every module kept, for the cell counts by unit
SYNTH_UNITS = $(GATESYN) tools/units.tcl

# place and route stages: OpenROAD scripts, run to the end
PNR = $(LAYPNR) -no_splash -threads $(NUM_THREADS) -exit

# pictures come from OpenROAD, since laypnr draws none
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version; $(OPENROAD) -version

# equivalence check: synthesis once more for the hints, the RTL as reference,
# and a job from tools/equiv.yaml, run in the folder that holds in/
SYNTH_STAGES = $(GATESYN) tools/stages.tcl
EQUIV = $(EQCHECK) --config

# $(call equiv_reference,top,liberty files,outputs the netlist lacks,reference,findings,rtl[,black boxes])
equiv_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(2)) \
  $(addprefix --remove-port ,$(3)) $(addprefix --blackbox ,$(7)) --findings $(5) -o $(4) $(6)

# $(call equiv_job,top,liberty files,clocks,inputs held as name=value,threads,budget in s[,several clocks[,template]])
# tools/equiv_netlists.yaml compares two netlists of library cells, with no hints
comma = ,
empty =
space = $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))
equiv_job = { sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call yaml_list,$(2))|" \
  -e "s|@CLOCKS@|$(call yaml_list,$(3))|" \
  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(4))))|" \
  -e "s|@THREADS@|$(5)|" -e "s|@BUDGET@|$(6)|" $(or $(8),tools/equiv.yaml); $(if $(7),echo 'control_rule: off';) }

# the synchronizer query: each instance of the wrapper in the elaborated RTL
# with its registers and the driver of each data input, run as
# $(SYNC_QUERY) TABLE TOP MODULE FILES
SYNC_QUERY = $(GATESYN) tools/sync_query.tcl

# programs that the flow and its checks run
TOOL_PROGRAMS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD)

# the simulator's own runs: $(call simulate,FILES,TOP)
simulate = $(POPPY) sim -DFUNCTIONAL $(1) --top $(2)
