# ----------------------------------------------------------------------------
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

# Synthesis: tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..
SYNTHESIZE       = gatesyn tools/synth.tcl
SYNTHESIS_INPUTS = tools/synth.tcl tools/tools.mk

# OpenROAD scripts outside the flow, such as the view writers and checks
LAYOUT_SHELL = laypnr -exit -no_init -no_splash -threads $(THREADS)

# The layout tool takes the place of openroad in every step of the flow
FLOW_TOOLS = OPENROAD_EXE=/usr/local/bin/laypnr

# Equivalence: tools/eqcheck.sh WORK_DIR NETLIST STAGES THREADS RTL_FILES..
# The script ends with the checker's verdict and passes only on exit code 0.
EQUIVALENCE        = tools/eqcheck.sh
EQUIVALENCE_INPUTS = tools/eqcheck.sh tools/eqcheck_libraries.sh tools/eqcheck_job.yaml tools/tools.mk

# Mutant proofs: tools/eqcheck_mutant.sh WORK_DIR PATCH SDC THREADS RTL_FILES..
# exits 0 on a proof, 1 on a difference found, and otherwise with no answer
EQUIVALENCE_MUTANT = tools/eqcheck_mutant.sh

# Simulation: $(SIMULATE) -f FILES.f --top TOP; exits non-zero on a failed
# check or assertion
SIMULATE = poppy sim --threads 2

# Random power-up state: $(call RANDOM_START,SEED,MODULE) starts every
# register and memory of each MODULE instance from values drawn from SEED
# instead of unknown. A violated unique or priority check then fails the
# run, where it would otherwise only warn.
RANDOM_START = --two-state=random:$(1) --two-state-module $(2) --violations error

# Failed assertions in a simulation log: $(FAILED_ASSERTS) LOG prints
# FILE:LINE of each
FAILED_ASSERTS = tools/failed_asserts.sh

# Verilator-compatible builds of the simulator: VERILATE OPTIONS FILES..
# builds a binary that writes SAIF activity with --trace-saif
VERILATE = poppy verilate
