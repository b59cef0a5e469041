# Tool commands and options, included by the Makefile

SYNTH_THREADS = 4
PNR_THREADS = 4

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

# $(call synthesize,TOP,OUT,SDC,RTL FILES,BLACK BOXES)
synthesize = $(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) threads $(SYNTH_THREADS) \
	libs "$(SLOW_LIBS) $(MACRO_LIB)" lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" \
	dont_use "$(SYNTH_DONT_USE)" tie_high "$(SYNTH_TIE_HIGH)" tie_low "$(SYNTH_TIE_LOW)" \
	blackbox "$(5)" -- $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# Place and route: $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
