# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# place and route, with OpenROAD's Tcl
PNR = laypnr
PNR_RUN = $(PNR) -exit
PNR_VERSION = $(PNR) -version

# simulation
SIM = poppy
SIM_VERSION = $(SIM) --version

# equivalence
EQUIV = eqcheck
EQUIV_VERSION = $(EQUIV) --version

# log lines that fail a stage: an object that a constraint names and the design lacks
# (instance, net, clock, library cell, pin, port), a constraint left with an empty list, and
# endpoints that no constraint times
PNR_UNMATCHED = \[WARNING STA-03(49|51|54|61|63|66)\]|\[WARNING STA-047[0-9]\]
PNR_UNCONSTRAINED = There (is|are) [0-9]+ unconstrained endpoint

# equivalence of a netlist with the RTL, by tools/equiv.sh
EQUIV_SCRIPT = tools/equiv.sh

# a testbench run: SIM_RUN TOP FILES; a failed assertion or $error ends it with 1
SIM_RUN = $(SIM) sim --seed 1 --timescale 1ns/1ps --top

# the same run with every signal and memory word dumped: $(call SIM_TRACE_RUN,FILE.vcd) TOP FILES
SIM_TRACE_RUN = $(SIM) sim --seed 1 --timescale 1ns/1ps --threads 2 --build-threads 4 -vcd $(1) +vcd_arrays --top

# the four-state check after reset: registers, memories and resets start unknown, so no
# two-state or register-initialization option may be added; $error or $fatal ends it with 1
XCHECK_RUN = $(SIM) sim --seed 1 --timescale 1ns/1ps --threads 2 --build-threads 2 --top reset_xcheck_tb
# cell models on a netlist run without their timing
XCHECK_NETLIST_RUN = $(XCHECK_RUN) -nospecify

# equivalence of the ECO netlist with the patched RTL, and the lines of its result
EQUIV_ECO_SCRIPT = tools/eco_equiv.sh
