# Tool commands

# Synthesis: netlist, constraints, sources
SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route, simulation and equivalence
PNR = laypnr -no_init -exit
SIM = poppy sim
EQUIV = eqcheck --config
