# NETLIST OF THE PLACED DATABASE
$(PLACE_DIR)/placed.v: $(PLACE_DIR)/placed.odb
	cd $(PLACE_DIR) && NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) $(ROOT)/tools/write_netlist.tcl > $(PLACE_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/netlist.log; exit 1; }

# FOUR-STATE RESET CHECK
.PHONY: reset-x
reset-x: $(PLACE_DIR)/placed.v
	bash $(ROOT)/tools/reset_x.sh $< $(realpath $(ROOT)/build)/reset-x

# FOUR-STATE RESET CHECK OF THE FINAL NETLIST
.PHONY: reset-x-final
reset-x-final: $(FINAL_DIR)/$(DESIGN).odb
	bash $(ROOT)/tools/reset_x.sh $(FINAL_DIR)/$(DESIGN).v $(realpath $(ROOT)/build)/reset-x-final
