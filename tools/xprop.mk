# Four-state netlist simulation for the project checks

SIM_EXE ?= poppy

# simulate FILE_LIST,TOP,PLUSARGS: compiles and runs at once, from unknown state, with the
# cells' timing off; exits non-zero on $error, $fatal or a failed assertion.
simulate = $(SIM_EXE) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 $(3)
