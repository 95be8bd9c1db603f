# Partition stages after placement: clock tree, routing, final database, GDS and abstracts

BACKEND_LEVELS := slc_bank slc_tag
BACKEND_CORNERS := ss ff tt
backend_common = flow/load_corners.tcl flow/settings/$*.json flow/rc.tcl flow/balance.tcl constraints/$*_func.sdc
backend_targets = $(foreach level,$(BACKEND_LEVELS),$(FLOW_BUILD)/$(level)/$(1))
eco_3 = ECO_SOURCE=5_2_route ECO_SPEF=5_3_before ECO_TARGET=5_3_eco
eco_5 = ECO_SOURCE=5_4_hold ECO_SPEF=5_5_before ECO_TARGET=5_5_swap

.PRECIOUS: $(call backend_targets,5_cts.odb) $(call backend_targets,5_1_grt.odb) \
  $(call backend_targets,5_2_route.odb) $(call backend_targets,5_3_eco.odb) $(call backend_targets,5_4_hold.odb) \
  $(call backend_targets,5_5_swap.odb) \
  $(call backend_targets,6_final.odb) $(call backend_targets,6_final.def)

$(call backend_targets,5_cts.odb): $(FLOW_BUILD)/%/5_cts.odb: $(FLOW_BUILD)/%/4_5_place.odb FORCE
	$(call flow_stage,$< $(backend_common) flow/cts.tcl flow/clock_report.tcl, \
	  $(flow_env) $(OPENROAD) -log $(@D)/5_cts.log flow/cts.tcl $(stage_out))

# The global route stage runs on one thread from its start, since it does not repeat on several
$(call backend_targets,5_1_grt.odb): $(FLOW_BUILD)/%/5_1_grt.odb: $(FLOW_BUILD)/%/5_cts.odb FORCE
	$(call flow_stage,$< $(backend_common) flow/global_route.tcl flow/clock_report.tcl, \
	  $(flow_env) THREADS=1 $(OPENROAD) -log $(@D)/5_1_grt.log flow/global_route.tcl $(stage_out))

$(call backend_targets,5_2_route.odb): $(FLOW_BUILD)/%/5_2_route.odb: $(FLOW_BUILD)/%/5_1_grt.odb FORCE
	$(call flow_stage,$< $(backend_common) flow/route.tcl, \
	  $(flow_env) $(OPENROAD) -log $(@D)/5_2_route.log flow/route.tcl $(stage_out))

$(call backend_targets,5_3_eco.odb): $(FLOW_BUILD)/%/5_3_eco.odb: $(FLOW_BUILD)/%/5_2_route.odb FORCE
	$(call flow_stage,$< $(backend_common) flow/extract.tcl flow/eco.tcl, \
	  $(flow_env) $(eco_3) $(OPENROAD) -log $(@D)/5_3_extract.log flow/extract.tcl $(stage_out) && \
	  $(flow_env) $(eco_3) CORNERS="$(BACKEND_CORNERS)" $(OPENROAD) -log $(@D)/5_3_eco.log flow/eco.tcl $(stage_out))

$(call backend_targets,5_4_hold.odb): $(FLOW_BUILD)/%/5_4_hold.odb: $(FLOW_BUILD)/%/5_3_eco.odb FORCE
	$(call flow_stage,$< $(backend_common) flow/hold_eco.tcl flow/hold_route.tcl flow/hold_neighbours.py, \
	  $(flow_env) CORNERS="$(BACKEND_CORNERS)" $(OPENROAD) -log $(@D)/5_4_hold.log flow/hold_eco.tcl $(stage_out))

# Swap thresholds again on the hold stage's routing, whose new wires can cost a few ps of setup
$(call backend_targets,5_5_swap.odb): $(FLOW_BUILD)/%/5_5_swap.odb: $(FLOW_BUILD)/%/5_4_hold.odb FORCE
	$(call flow_stage,$< $(backend_common) flow/extract.tcl flow/eco.tcl, \
	  $(flow_env) $(eco_5) $(OPENROAD) -log $(@D)/5_5_extract.log flow/extract.tcl $(stage_out) && \
	  $(flow_env) $(eco_5) CORNERS="$(BACKEND_CORNERS)" $(OPENROAD) -log $(@D)/5_5_swap.log flow/eco.tcl $(stage_out))

$(call backend_targets,6_final.odb): $(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/5_5_swap.odb FORCE
	$(call flow_stage,$< $(backend_common) flow/finish.tcl flow/clock_report.tcl, \
	  $(flow_env) CORNERS="$(BACKEND_CORNERS)" $(OPENROAD) -log $(@D)/6_final.log flow/finish.tcl $(stage_out))

$(call backend_targets,6_final.gds): $(FLOW_BUILD)/%/6_final.gds: $(FLOW_BUILD)/%/6_final.odb FORCE
	$(call flow_stage,$(@D)/6_final.def flow/stream.py flow/settings/$*.json, \
	  $(PYTHON_EXE) flow/stream.py $(@D)/6_final.def flow/settings/$*.json $@ > $(@D)/6_stream.log 2>&1)

# Abstracts for the top, each Liberty view in a session with only its corner loaded
abstract_inputs = flow/abstract.tcl flow/load_corners.tcl flow/settings/$(1).json constraints/$(1)_func.sdc

define backend_abstract
$(FLOW_BUILD)/$(1)/$(1)$(2): $(FLOW_BUILD)/$(1)/6_final.odb FORCE
	$$(call flow_stage,$$< $(call abstract_inputs,$(1)), \
	  LEVEL=$(1) OUT_DIR=$$(@D) THREADS=$$(FLOW_THREADS) CORNERS=$(3) VIEW=$(4) \
	  $$(OPENROAD) -log $$(@D)/abstract_$(4)_$(3).log flow/abstract.tcl $(stage_out))
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_abstract,$(level),.lef,ss,lef)))
$(foreach level,$(BACKEND_LEVELS),$(foreach corner,$(BACKEND_CORNERS), \
  $(eval $(FLOW_BUILD)/$(level)/$(level)_$(corner).insertion: $(FLOW_BUILD)/$(level)/$(level)_$(corner).lib ;)))
$(foreach level,$(BACKEND_LEVELS),$(foreach corner,$(BACKEND_CORNERS), \
  $(eval $(call backend_abstract,$(level),_$(corner).lib,$(corner),lib))))

# Stage targets for each partition
$(foreach level,$(BACKEND_LEVELS),$(eval flow-cts-$(level): $(FLOW_BUILD)/$(level)/5_cts.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval flow-grt-$(level): $(FLOW_BUILD)/$(level)/5_1_grt.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval flow-route-$(level): $(FLOW_BUILD)/$(level)/5_2_route.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval flow-eco-$(level): $(FLOW_BUILD)/$(level)/5_3_eco.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval flow-hold-$(level): $(FLOW_BUILD)/$(level)/5_4_hold.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval flow-swap-$(level): $(FLOW_BUILD)/$(level)/5_5_swap.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval flow-final-$(level): $(FLOW_BUILD)/$(level)/6_final.odb $(FLOW_BUILD)/$(level)/6_final.gds))
$(foreach level,$(BACKEND_LEVELS),$(eval flow-abstract-$(level): $(FLOW_BUILD)/$(level)/$(level).lef \
  $(foreach corner,$(BACKEND_CORNERS),$(FLOW_BUILD)/$(level)/$(level)_$(corner).lib)))
.PHONY: $(foreach stage,cts grt route eco hold swap final abstract,$(addprefix flow-$(stage)-,$(BACKEND_LEVELS)))
