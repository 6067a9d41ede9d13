# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# LAYOUT
PNR = laypnr -threads $(THREADS) -no_splash -exit

# SIMULATION
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)

# EQUIVALENCE
EQUIV = python3 tools/equiv.py

# TIMING REPORTS
# Settings of the layout tool for reports that stand in for sign-off's timing.
TIMING_HOOK = tools/timing_hook.tcl
