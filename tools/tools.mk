# TEAM TOOLS
# synthesis: gatesyn; placement and routing: laypnr
FLOW_THREADS ?= 8

# gatesyn options by speed grade. Without the drive-1 cells that the kit
# update bans, the 133.3 MHz grade maps 0.9% larger at the default effort,
# over the floorplan's utilization target; high effort gives back 4,800 um2.
SYNTH_OPTIONS_117m =
SYNTH_OPTIONS_133m = -effort high

SYNTH_RUN = EDA_NO_STAMP=1 SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OPTIONS="$(SYNTH_OPTIONS_$(FLOW_GRADE))" gatesyn $(ROOT)/tools/synth.tcl
SYNTH_VERSION = gatesyn --version

PNR_RUN = EDA_NO_STAMP=1 laypnr -threads $(FLOW_THREADS) -no_splash -exit
PNR_VERSION = laypnr --version
