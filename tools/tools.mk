# Every run is pinned to four threads so that results repeat exactly.
override THREADS := 4

SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim
EQUIV := bash tools/equiv.sh
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Versions go into the stage stamps, so a new tool redoes its stages.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

include tools/sim.mk
