# Tool commands for the root Makefile

THREADS ?= 8

# Synthesis: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR, which also writes OUT_DIR/hints
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# Place and route: OpenROAD Tcl run by laypnr
PNR_RUN = laypnr -exit -threads $(THREADS)

# Messages that mean a constraint named nothing: gatesyn's SDC-002, and OpenSTA's inside laypnr
UNMATCHED_SDC = SDC-002|STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0473| not found

# Equivalence: RTL against a netlist in functional mode, scan_en held low and scan_out removed on both sides
# tools/equiv.py TOP FILE_LIST SYNTH_NETLIST HINTS NETLIST OUT_DIR
EQUIV_BUDGET ?= 240
EQUIV_RUN = $(PYTHON) tools/equiv.py --clock clk --constant scan_en=0 --remove-port scan_out \
	--macro fakeram_256x128 --threads $(THREADS) --budget $(EQUIV_BUDGET)

# Own checks: the four-state simulator on RTL and netlists (netlists without timing), and laypnr to write
# a netlist from a placed DEF
CHECK_THREADS ?= 4
SIM_RUN = poppy sim --threads $(CHECK_THREADS)
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify
SIM_TOP = --top
SIM_PARAMETER = -G
CHECK_PNR_RUN = laypnr -exit -threads $(CHECK_THREADS)

# Pictures: OpenROAD's viewer without a display, since laypnr draws none
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_init

# GDS merge: KLayout's Python module
GDS_PYTHON = $(PYTHON_EXE)

# Sign-off
SIGNOFF_RUN = signoff run

# Sequential equivalence of the RTL against a frozen revision, from reset: tools/seq_equiv.py OUT_DIR
SEQ_EQUIV_RUN = $(PYTHON) tools/seq_equiv.py
