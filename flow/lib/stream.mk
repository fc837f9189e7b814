# GDS from the final DEF

KLAYOUT_TEMPLATE := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Cells named by FLOW_EMPTY_CELLS (the memories) have no layout and stay empty
$(B)/9_final.gds: $(B)/hash/gds.sha $(B)/9_final.odb
	@echo "flow: GDS"
	@$(call run_stage,$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	    --output $(B)/tech/klayout.lyt --reference-dir $(B) \
	    --lef-files $$(tclsh flow/lib/kit_lefs.tcl $(B)/tech/kit.tcl),9_gds_tech)
	@$(call run_stage,GDS_ALLOW_EMPTY="$(FLOW_EMPTY_CELLS)" klayout -zz -rd design_name=$(FLOW_BLOCK) -rd in_def=$(B)/9_final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B)/tech/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,9_gds)
	@grep -E '^\[(ERROR|WARNING)\]' $(B)/logs/9_gds.log || true
