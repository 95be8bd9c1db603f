# Top-level physical stages, with the partitions as abstracts

TOP_BUILD := $(FLOW_BUILD)/slc
TOP_THREADS ?= $(FLOW_THREADS)
TOP_SETTINGS := flow/settings/slc.json
TOP_VIEWS := $(shell $(FLOW_PYTHON) -c 'import json; \
  views = json.load(open("$(TOP_SETTINGS)"))["partitions"].values(); \
  print(" ".join(view[kind] for view in views for kind in ("lef", "lib", "insertion") if kind in view))')
top_env = LEVEL=slc OUT_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS)
top_common = flow/load.tcl $(TOP_SETTINGS) $(TOP_VIEWS)

# Run a top stage unless the stamp of its inputs is current: $(call top_stage,inputs,command)
define top_stage
	@mkdir -p $(@D)
	@$(FLOW_PYTHON) flow/stamp.py check $@ $(1) || { \
	  echo "flow: slc $(notdir $@)"; rm -f $(stage_file); \
	  { $(2) && $(FLOW_PYTHON) flow/stamp.py write $@ $(1); } || { status=$$?; \
	    echo "flow: slc $(notdir $@) failed (exit $$status); the end of $(stage_file):"; \
	    tail -n 15 $(stage_file) 2>/dev/null; exit $$status; }; }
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
	  $(top_env) $(OPENROAD) -log $(@D)/2_floorplan.log flow/floorplan_top.tcl $(stage_out))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_stage,$< $(top_common) flow/pdn_top.tcl flow/macro_vias.tcl, \
	  $(top_env) $(OPENROAD) -log $(@D)/3_pdn.log flow/pdn_top.tcl $(stage_out))

$(TOP_BUILD)/4_1_scan.odb: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call top_stage,$< $(TOP_SETTINGS) flow/scan.py, \
	  openroad -python -exit flow/scan.py swap $< $@ $(TOP_SETTINGS) > $(@D)/4_1_scan.log 2>&1)

$(TOP_BUILD)/4_2_global.odb: $(TOP_BUILD)/4_1_scan.odb FORCE
	$(call top_stage,$< $(top_common) flow/global_place_top.tcl flow/links_top.tcl flow/ports_top.tcl flow/rc.tcl constraints/slc_func.sdc, \
	  $(top_env) $(OPENROAD) -log $(@D)/4_2_global.log flow/global_place_top.tcl $(stage_out))

$(TOP_BUILD)/4_3_chains.odb: $(TOP_BUILD)/4_2_global.odb FORCE
	$(call top_stage,$< $(TOP_SETTINGS) flow/scan.py, \
	  openroad -python -exit flow/scan.py stitch $< $@ $(TOP_SETTINGS) > $(@D)/4_3_chains.log 2>&1)

$(TOP_BUILD)/4_5_place.odb: $(TOP_BUILD)/4_3_chains.odb FORCE
	$(call top_stage,$< $(top_common) flow/place_top.tcl flow/links_top.tcl flow/ports_top.tcl flow/rc.tcl constraints/slc_func.sdc, \
	  $(top_env) $(OPENROAD) -log $(@D)/4_5_place.log flow/place_top.tcl $(stage_out))

$(TOP_BUILD)/boundary_place.rpt: $(TOP_BUILD)/4_5_place.odb FORCE
	$(call top_stage,$< $(top_common) flow/boundary_top.tcl flow/rc.tcl constraints/slc_func.sdc \
	    signoff/slc_bank.toml signoff/slc_tag.toml, \
	  $(top_env) $(OPENROAD) -log $(@D)/boundary_place.log flow/boundary_top.tcl $(stage_out))

# Back-end stages, with each partition's view of every corner that exists
TOP_CORNER_VIEWS := $(wildcard $(foreach corner,ff tt,$(subst _ss.lib,_$(corner).lib,$(filter %_ss.lib,$(TOP_VIEWS)))))
top_backend = flow/load_corners.tcl $(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_CORNER_VIEWS) flow/rc.tcl constraints/slc_func.sdc
.PRECIOUS: $(addprefix $(TOP_BUILD)/,5_cts.odb 5_1_grt.odb 5_1_hold.odb 5_2_route.odb 5_3_eco.odb 6_final.odb 6_final.def)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_5_place.odb FORCE
	$(call top_stage,$< $(top_backend) flow/cts_top.tcl flow/balance.tcl flow/clock_report.tcl flow/links_top.tcl flow/fence_top.tcl, \
	  $(top_env) $(OPENROAD) -log $(@D)/5_cts.log flow/cts_top.tcl $(stage_out))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_cts.odb FORCE
	$(call top_stage,$< $(top_backend) flow/groute_top.tcl flow/corridor_top.tcl flow/balance.tcl flow/boundary_top.tcl flow/clock_report.tcl \
	    flow/links_top.tcl flow/fence_top.tcl signoff/slc_bank.toml signoff/slc_tag.toml, \
	  $(top_env) $(OPENROAD) -log $(@D)/5_1_grt.log flow/groute_top.tcl $(stage_out))

$(TOP_BUILD)/5_1_hold.odb: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call top_stage,$(@D)/5_1_grt_repaired.odb $(top_backend) flow/hold_top.tcl flow/corridor_top.tcl flow/clock_report.tcl flow/links_top.tcl flow/fence_top.tcl, \
	  $(top_env) $(OPENROAD) -log $(@D)/5_1_hold.log flow/hold_top.tcl $(stage_out))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_hold.odb FORCE
	$(call top_stage,$< $(top_backend) flow/route_top.tcl, \
	  $(top_env) $(OPENROAD) -log $(@D)/5_2_route.log flow/route_top.tcl $(stage_out))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb FORCE
	$(call top_stage,$< $(top_backend) flow/extract.tcl flow/eco_top.tcl flow/eco_swap.py, \
	  $(top_env) $(eco_3) $(OPENROAD) -log $(@D)/5_3_extract.log flow/extract.tcl $(stage_out) && \
	  $(top_env) $(eco_3) CORNERS="ss ff" $(OPENROAD) -log $(@D)/5_3_eco.log flow/eco_top.tcl $(stage_out) && \
	  openroad -python -exit flow/eco_swap.py $< $(@D)/5_3_eco_swaps.txt $@ > $(@D)/5_3_swap.log 2>&1)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call top_stage,$< $(top_backend) flow/finish_top.tcl flow/finish.tcl flow/clock_report.tcl \
	    flow/boundary_top.tcl signoff/slc_bank.toml signoff/slc_tag.toml, \
	  $(top_env) CORNERS="ss ff" $(OPENROAD) -log $(@D)/6_final.log flow/finish_top.tcl $(stage_out))

# The partitions' layouts are merged in by cell name, so each is a stamp input when it exists
TOP_PARTITION_GDS := $(wildcard $(foreach partition,slc_bank slc_tag,$(FLOW_BUILD)/$(partition)/6_final.gds))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_stage,$(@D)/6_final.def flow/stream.py $(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_PARTITION_GDS), \
	  $(PYTHON_EXE) flow/stream.py $(@D)/6_final.def $(TOP_SETTINGS) $@ > $(@D)/6_stream.log 2>&1)

# Stage targets of the top
.PHONY: flow-floorplan-slc flow-pdn-slc flow-place-slc flow-cts-slc flow-grt-slc flow-hold-slc flow-route-slc flow-eco-slc flow-final-slc
flow-floorplan-slc: $(TOP_BUILD)/2_floorplan.odb
flow-pdn-slc: $(TOP_BUILD)/3_pdn.odb
flow-place-slc: $(TOP_BUILD)/4_5_place.odb $(TOP_BUILD)/boundary_place.rpt $(TOP_BUILD)/place.png
flow-cts-slc: $(TOP_BUILD)/5_cts.odb
flow-grt-slc: $(TOP_BUILD)/5_1_grt.odb
flow-hold-slc: $(TOP_BUILD)/5_1_hold.odb
flow-route-slc: $(TOP_BUILD)/5_2_route.odb
flow-eco-slc: $(TOP_BUILD)/5_3_eco.odb
flow-final-slc: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
