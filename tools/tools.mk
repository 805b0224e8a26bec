# Tool commands for the root Makefile

THREADS ?= 8

# Synthesis: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# Place and route: OpenROAD Tcl run by laypnr
PNR_RUN = laypnr -exit -threads $(THREADS)

# Messages that mean a constraint named nothing: gatesyn's SDC-002, and OpenSTA's inside laypnr
UNMATCHED_SDC = SDC-002|STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0473| not found
