ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef FINAL_DIR
include $(ROOT)/flow/backend.mk
endif

# FILL
# Metal fill into a routed database with its filler cells, then its GDS with
# the database's fill in the top cell and Activ fill drawn there. A layout's
# stages come from fill_layout: $(1) the name of its targets, $(2) the
# routed database without its extension (.odb, .def), $(3) the folder of the
# filled database and GDS.
FILL_SCRIPTS = $(ROOT)/eco/fill.tcl $(ROOT)/eco/fill_rules.json

define fill_layout
.PHONY: fill-$(1) fill-$(1)-gds
fill-$(1): $(3)/$$(DESIGN).odb
fill-$(1)-gds: $(3)/$$(DESIGN).gds

# METAL FILL
$(3)/fill.inputs: $(2).odb flow_force
	$$(call flow_hash,$$@,$(2).def $$(FILL_SCRIPTS),$$(DESIGN) $$(shell $$(PNR_VERSION)))

$(3)/$$(DESIGN).odb: $(3)/fill.inputs
	cd $(3) && start=$$$$(date +%s) && $$(BACKEND_ENV) ROUTED_DB=$(2).odb FILL_RULES=$$(ROOT)/eco/fill_rules.json RESULTS=$(3) \
	  $$(PNR_RUN) $$(ROOT)/eco/fill.tcl > $(3)/fill.log 2>&1 || { tail -20 $(3)/fill.log; exit 1; }; \
	echo "Runtime fill: $$$$(($$$$(date +%s) - start)) s" | tee -a $(3)/fill.log
	@grep -h "^Fill" $(3)/fill.log

# GDS WITH ACTIV FILL
# The merge writes the database's fill on the filler data type into a cell
# of its own, and fill_gds.py moves it into the top cell. The merge can stop
# with a zero exit code, so its GDS is removed first and looked for after.
$(3)/gds.inputs: $(3)/$$(DESIGN).odb flow_force
	$$(call flow_hash,$$@,$(3)/$$(DESIGN).def $$(ROOT)/flow/merge_gds.py $$(ROOT)/eco/fill_gds.py $$(GDS_LEFS) $$(GDS_CELLS),$$(DESIGN) $$(shell klayout -v))

$(3)/$$(DESIGN).gds: $(3)/gds.inputs
	rm -f $(3)/merged.gds
	cd $(3) && klayout -zz -r $$(ROOT)/flow/merge_gds.py -rd def_file=$(3)/$$(DESIGN).def -rd gds_out=$(3)/merged.gds \
	  -rd lyt=$$(PLATFORM_DIR)/sg13g2.lyt -rd lefs=$$(subst $$(space),$$(comma),$$(GDS_LEFS)) \
	  -rd cells=$$(subst $$(space),$$(comma),$$(GDS_CELLS)) -rd top=$$(DESIGN) > $(3)/gds.log 2>&1 \
	  || { tail -20 $(3)/gds.log; exit 1; }
	@test -s $(3)/merged.gds || { tail -20 $(3)/gds.log; exit 1; }
	cd $(3) && klayout -zz -r $$(ROOT)/eco/fill_gds.py -rd gds_in=$(3)/merged.gds -rd gds_out=$$@ -rd top=$$(DESIGN) \
	  > $(3)/fill_gds.log 2>&1 || { tail -20 $(3)/fill_gds.log; exit 1; }
	@grep -h "^Metal fill\|^Activ" $(3)/fill_gds.log
	@rm -f $(3)/merged.gds
endef

# Any routed database: make fill-db fill-db-gds FILL_DB=PATH FILL_DIR=FOLDER,
# with PATH the database without its extension.
ifdef FILL_DB
FILL_DIR ?= $(dir $(FILL_DB))fill
$(eval $(call fill_layout,db,$(abspath $(FILL_DB)),$(abspath $(FILL_DIR))))
endif
