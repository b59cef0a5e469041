# Tool commands and options, included by the Makefile

SYNTH_THREADS = 4
PNR_THREADS = 4
EQUIV_THREADS = 4

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# Synthesis
# Cells barred from mapping: the kit's crowded small drives, scan flops and clock gates (placed by the
# flow and the RTL), and the flops without a scan twin (DFFHQx4, falling edge, set and reset).
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L

# $(call synthesize,TOP,OUT,SDC,RTL FILES,BLACK BOXES,STAGES FOLDER)
synthesize = $(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) threads $(SYNTH_THREADS) \
	libs "$(SLOW_LIBS) $(MACRO_LIB)" lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" \
	dont_use "$(SYNTH_DONT_USE)" tie_high "$(SYNTH_TIE_HIGH)" tie_low "$(SYNTH_TIE_LOW)" \
	blackbox "$(5)" stages "$(6)" -- $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# Equivalence of a netlist with the RTL, guided by the stages of its synthesis
# $(call equivalence,TOP,BUILD,NETLIST,RTL FILES,CLOCKS,HELD INPUTS AND VALUES,OUTPUTS LEFT OUT)
EQUIV_BUDGET = 900
equivalence = tclsh tools/equiv.tcl top $(1) build $(2) netlist $(3) libs "$(SLOW_LIBS) $(MACRO_LIB)" \
	clocks "$(5)" constants "$(6)" remove "$(7)" budget $(EQUIV_BUDGET) threads $(EQUIV_THREADS) \
	synth $(SYNTH) equiv $(EQUIV) -- $(4)

# Hold repair at the top stops at the flow's margin and pads no end that meets it.
export PNR_HOLD_OPTIONS = -hold_missed_only

# Place and route: $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Open tools: pictures, the GDS merge and the project's own checks
OPENROAD = openroad
STA = sta
KLAYOUT = klayout
PYTHON = python3
CHECK_THREADS = 3

# $(call open_check,SCRIPT) and $(call timing_check,SCRIPT) print to the terminal and pass the exit code on
open_check = $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) $(1)
timing_check = $(STA) -exit -no_splash -threads $(CHECK_THREADS) $(1)
python_check = $(PYTHON) $(1)

# $(call open_road,SCRIPT,LOG) draws without a display
open_road = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call layout_merge,SCRIPT,NAME=VALUE ...,LOG)
layout_merge = $(KLAYOUT) -zz -r $(1) $(foreach pair,$(2),-rd $(pair)) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# Simulation in four states, from X: $(call simulate,FILE LIST,TOP,LOG,MORE OPTIONS)
# A netlist takes SIM_NETLIST, which turns the cells' specify blocks off. Without --build-threads
# the build before each run takes every core, so it is held to the run's own count.
SIM_THREADS = 4
SIM_BUILD_THREADS = $(SIM_THREADS)
SIM_SEED = 1
SIM_TIMEOUT = 1800
SIM_NETLIST = -nospecify
simulate = timeout $(SIM_TIMEOUT) $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	--build-threads $(SIM_BUILD_THREADS) $(4) > $(3) 2>&1
