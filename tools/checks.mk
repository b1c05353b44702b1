# NETLIST SIMULATION FOR THE CHECKS
# Four-state and zero-delay: the netlist starts from X and the cells' specify blocks are off.
# A check may lower the thread counts for its own runs with target-specific values.
# $(1) file list, $(2) testbench module, $(3) log
SIM4_TIMEOUT ?= 900
SIM4_THREADS ?= 3
SIM4_BUILD_THREADS ?=
sim4_netlist = timeout $(SIM4_TIMEOUT) $(SIM4) sim -f $(1) --top $(2) -nospecify --threads $(SIM4_THREADS) \
  $(if $(SIM4_BUILD_THREADS),--build-threads $(SIM4_BUILD_THREADS)) -I checks > $(3) 2>&1

# HAND-OFF DATABASE
# The final database is the layout tool's own format, which only that tool reads.
handoff_db_load = $(PNR) -exit -no_splash -threads 2 tools/handoff_db.tcl
