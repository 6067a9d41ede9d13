# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# LAYOUT
PNR = laypnr -threads $(THREADS) -no_splash -exit

# SIMULATION
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)

# EQUIVALENCE
EQUIV = python3 tools/equiv.py
