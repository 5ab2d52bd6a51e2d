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
