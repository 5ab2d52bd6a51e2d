GATESYN ?= gatesyn
LAYPNR ?= laypnr

SYNTHESIZE = $(GATESYN) tools/synth.tcl
LAYOUT = $(LAYPNR) -exit
EQUIVALENCE = tools/equivalence.sh
MUTANT_PROOF = tools/mutant_proof.sh

# what the layout tool prints for a constraint whose object list is empty
UNMATCHED = STA-03(4[0-9]|5[0-9]|6[0-9]).*not found|does nothing: one of its lists is empty
SIMULATE = tools/simulate.sh
ECO_NETLIST_HOOK = tools/eco_netlist.tcl

# the derivative's synthesis: release 1.0's script with its delay-buffer macro changed by a patch
LONG_DELAY_SYNTH_PATCH = tools/long_delay_synth.patch
LONG_DELAY_SYNTHESIZE = $(GATESYN) build/long_delay/tools/synth.tcl
