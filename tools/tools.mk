# Tool commands
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM4    ?= poppy
EQCHECK ?= eqcheck
SIM     ?= verilator
