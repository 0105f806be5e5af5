# CHECK SIMULATIONS
# sim_check runs top $(1) from file list $(2), four-state from X. The SRAM
# models take their functional branch, since the timed one drives the
# memory from the specify block's delayed copies of its pins. Gate netlists
# ($(3) = gates) run with the specify blocks off.
SIM_CHECK := $(SIM) --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL
sim_check = $(SIM_CHECK) $(if $(filter gates,$(3)),-nospecify) -f $(2) --top $(1)

# The idle run for the always-on power estimate: a gate netlist from a
# two-state random start (seed 7), so that the registers without a reset hold
# values and the activity has no unknowns.
sim_idle = $(SIM_CHECK) -nospecify -f $(1) --top idle_tb --two-state=random:7 --two-state-module $(DESIGN)
