# CHECK SIMULATIONS
# sim_check runs top $(1) from file list $(2), four-state from X. The SRAM
# models take their functional branch, since the timed one drives the
# memory from the specify block's delayed copies of its pins. Gate netlists
# ($(3) = gates) run with the specify blocks off.
SIM_CHECK := $(SIM) --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL
sim_check = $(SIM_CHECK) $(if $(filter gates,$(3)),-nospecify) -f $(2) --top $(1)
