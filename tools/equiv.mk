# EQUIVALENCE
# Include after flow/flow.mk, whose stage folders the targets read. The work
# folder is the build link's real target, because eqcheck refuses a path
# through a symbolic link.
EQUIV_WORK ?= $(realpath $(ROOT)/build)/equiv-work
EQUIV_WALL ?= 300
EQUIV_STAGES = $(SYNTH_DIR)/stages

.PHONY: equiv equiv-placed equiv-synth

equiv: equiv-placed equiv-synth

# Placed and scan-stitched netlist against the RTL
equiv-placed: $(PLACE_DIR)/placed.odb
	bash $(ROOT)/tools/equiv.sh --design $(ROOT)/design.json --db $< --stages $(EQUIV_STAGES) \
	  --work $(EQUIV_WORK)/placed --threads $(FLOW_THREADS) --wall $(EQUIV_WALL)

# Synthesized netlist against the RTL
equiv-synth: $(NETLIST)
	bash $(ROOT)/tools/equiv.sh --design $(ROOT)/design.json --netlist $< --stages $(EQUIV_STAGES) \
	  --work $(EQUIV_WORK)/synth --threads $(FLOW_THREADS) --wall $(EQUIV_WALL)

# Synthesized netlist against the RTL of the previous release. The clock
# gates of release 1.2 replace enables, so each gated register must load in
# exactly the cycles that the earlier RTL gives it.
PREVIOUS_RELEASE ?= c2d6041
PREVIOUS_SOURCE = $(realpath $(ROOT)/build)/previous-$(PREVIOUS_RELEASE)
# With registers named apart from the earlier RTL, eqcheck pairs them by
# search: equal after 382 s on eight threads, no answer within 300 s on
# four threads while the flow ran beside it.
EQUIV_PREVIOUS_WALL ?= 1200

.PHONY: equiv-previous
equiv-previous: $(NETLIST)
	rm -rf $(PREVIOUS_SOURCE) && mkdir -p $(PREVIOUS_SOURCE)
	git -C $(ROOT) archive $(PREVIOUS_RELEASE) design.json rtl | tar -x -C $(PREVIOUS_SOURCE)
	bash $(ROOT)/tools/equiv.sh --design $(PREVIOUS_SOURCE)/design.json --netlist $< --stages $(EQUIV_STAGES) \
	  --work $(EQUIV_WORK)/previous --threads $(FLOW_THREADS) --wall $(EQUIV_PREVIOUS_WALL)
