# Simulator of the sign-off checks, included by signoff.mk

SIM_EXE ?= poppy
SIM_THREADS ?= 4

# rtl or gate, the top, a file list, the log, then the run's plusargs
SIM_RUN = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) tools/poppy_run.sh

# compiled once for probes of many short cases: the top, a file list, the build folder, the log
SIM_BUILD = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) tools/poppy_build.sh
