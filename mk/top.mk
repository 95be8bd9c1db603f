# Top-level physical stages, with the partitions as abstracts

TOP_BUILD := $(FLOW_BUILD)/slc
TOP_THREADS ?= $(FLOW_THREADS)
TOP_SETTINGS := flow/settings/slc.json
TOP_VIEWS := $(shell $(FLOW_PYTHON) -c 'import json; \
  views = json.load(open("$(TOP_SETTINGS)"))["partitions"].values(); \
  print(" ".join(view[kind] for view in views for kind in ("lef", "lib")))')
top_env = LEVEL=slc OUT_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS)
top_common = flow/load.tcl $(TOP_SETTINGS) $(TOP_VIEWS)

# Run a top stage unless the stamp of its inputs is current: $(call top_stage,inputs,command)
define top_stage
	@mkdir -p $(@D)
	@$(FLOW_PYTHON) flow/stamp.py check $@ $(1) || { \
	  echo "flow: slc $(notdir $@)"; \
	  $(2) && $(FLOW_PYTHON) flow/stamp.py write $@ $(1); }
endef

# Interim partition views from the placed partitions, one corner per session
# The placed partition is a stamp input only, so that the top never rebuilds a partition's stages.
.PRECIOUS: $(TOP_BUILD)/views/%.lef $(TOP_BUILD)/views/%_ss.lib
$(TOP_BUILD)/views/%.lef: FORCE
	@mkdir -p $(@D)
	@test -f $(FLOW_BUILD)/$*/4_5_place.odb || { echo "flow: $* is not placed"; exit 1; }
	@$(FLOW_PYTHON) flow/stamp.py check $@ $(FLOW_BUILD)/$*/4_5_place.odb flow/load.tcl flow/settings/$*.json flow/views_top.tcl flow/rc.tcl \
	    constraints/$*_func.sdc || { \
	  echo "flow: slc views of $*"; \
	  LEVEL=$* OUT_DIR=$(FLOW_BUILD)/$* VIEW_DIR=$(@D) THREADS=1 $(OPENROAD) -log $(@D)/$*.log flow/views_top.tcl > /dev/null && \
	  $(FLOW_PYTHON) flow/stamp.py write $@ $(FLOW_BUILD)/$*/4_5_place.odb flow/load.tcl flow/settings/$*.json flow/views_top.tcl flow/rc.tcl \
	    constraints/$*_func.sdc; }
$(TOP_BUILD)/views/%_ss.lib: $(TOP_BUILD)/views/%.lef ;

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) FORCE
	$(call top_stage,$< $(top_common) flow/floorplan_top.tcl flow/links_top.tcl constraints/slc_func.sdc, \
	  $(top_env) $(OPENROAD) -log $(@D)/2_floorplan.log flow/floorplan_top.tcl > /dev/null)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_stage,$< $(top_common) flow/pdn_top.tcl flow/macro_vias.tcl, \
	  $(top_env) $(OPENROAD) -log $(@D)/3_pdn.log flow/pdn_top.tcl > /dev/null)

$(TOP_BUILD)/4_1_scan.odb: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call top_stage,$< $(TOP_SETTINGS) flow/scan.py, \
	  openroad -python -exit flow/scan.py swap $< $@ $(TOP_SETTINGS) > $(@D)/4_1_scan.log 2>&1)

$(TOP_BUILD)/4_2_global.odb: $(TOP_BUILD)/4_1_scan.odb FORCE
	$(call top_stage,$< $(top_common) flow/global_place_top.tcl flow/links_top.tcl flow/rc.tcl constraints/slc_func.sdc, \
	  $(top_env) $(OPENROAD) -log $(@D)/4_2_global.log flow/global_place_top.tcl > /dev/null)

$(TOP_BUILD)/4_3_chains.odb: $(TOP_BUILD)/4_2_global.odb FORCE
	$(call top_stage,$< $(TOP_SETTINGS) flow/scan.py, \
	  openroad -python -exit flow/scan.py stitch $< $@ $(TOP_SETTINGS) > $(@D)/4_3_chains.log 2>&1)

$(TOP_BUILD)/4_5_place.odb: $(TOP_BUILD)/4_3_chains.odb FORCE
	$(call top_stage,$< $(top_common) flow/place_top.tcl flow/links_top.tcl flow/rc.tcl constraints/slc_func.sdc, \
	  $(top_env) $(OPENROAD) -log $(@D)/4_5_place.log flow/place_top.tcl > /dev/null)

$(TOP_BUILD)/boundary_place.rpt: $(TOP_BUILD)/4_5_place.odb FORCE
	$(call top_stage,$< $(top_common) flow/boundary_top.tcl flow/rc.tcl constraints/slc_func.sdc \
	    signoff/slc_bank.toml signoff/slc_tag.toml, \
	  $(top_env) $(OPENROAD) -log $(@D)/boundary_place.log flow/boundary_top.tcl > /dev/null)

$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/4_5_place.odb FORCE
	$(call top_stage,$< $(top_common) flow/groute_top.tcl flow/boundary_top.tcl flow/rc.tcl constraints/slc_func.sdc \
	    signoff/slc_bank.toml signoff/slc_tag.toml, \
	  $(top_env) $(OPENROAD) -log $(@D)/5_groute.log flow/groute_top.tcl > /dev/null)

# Stage targets of the top
.PHONY: flow-floorplan-slc flow-pdn-slc flow-place-slc flow-groute-slc
flow-floorplan-slc: $(TOP_BUILD)/2_floorplan.odb
flow-pdn-slc: $(TOP_BUILD)/3_pdn.odb
flow-place-slc: $(TOP_BUILD)/4_5_place.odb $(TOP_BUILD)/boundary_place.rpt $(TOP_BUILD)/place.png
flow-groute-slc: $(TOP_BUILD)/5_groute.odb
