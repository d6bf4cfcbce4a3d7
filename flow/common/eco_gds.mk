# GDS of the ECO stage

# Stream the DEF from the results folder, as the flow streams 6_final.def,
# because the technology file finds its LEFs relative to the DEF's folder.
.PHONY: eco-gds
eco-gds: $(OBJECTS_DIR)/klayout.lyt
	($(TIME_CMD) $(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	        -rd in_def=$(RESULTS_DIR)/7_eco.def \
	        -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	        -rd seal_file="$(SEAL_GDSOAS)" \
	        -rd out_file=$(RESULTS_DIR)/7_eco.gds \
	        -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	        -rd layer_map=$(GDS_LAYER_MAP) \
	        -r $(UTILS_DIR)/def2stream.py) 2>&1 | tee $(abspath $(LOG_DIR)/7_eco_gds.log)
