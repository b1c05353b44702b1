# Tool commands
SIM ?= verilator
