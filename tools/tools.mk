# TEAM TOOLS
# synthesis: gatesyn; placement and routing: laypnr
FLOW_THREADS ?= 8

SYNTH_RUN = EDA_NO_STAMP=1 SYNTH_THREADS=$(FLOW_THREADS) gatesyn $(ROOT)/tools/synth.tcl
SYNTH_VERSION = gatesyn --version

PNR_RUN = EDA_NO_STAMP=1 laypnr -threads $(FLOW_THREADS) -no_splash -exit
PNR_VERSION = laypnr --version
