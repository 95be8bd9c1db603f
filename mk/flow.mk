# Physical flow stages, rebuilt when the content of their inputs changes

FLOW_THREADS ?= 4
FLOW_PYTHON ?= python3
OPENROAD ?= openroad -no_splash -exit
FLOW_BUILD ?= build

flow_design = $(or $(DESIGN_JSON_$(1)),$(if $(filter slc,$(1)),design.json,designs/$(1).json))
flow_blackboxes = $(if $(filter slc,$(1)),slc_bank slc_tag)
flow_env = LEVEL=$* OUT_DIR=$(@D) THREADS=$(FLOW_THREADS)
flow_common = flow/load.tcl flow/settings/$*.json
flow_script = flow/$(1)$(if $(filter slc,$*),_top).tcl

# A stage's console output, which holds a Tcl error that OpenROAD's log does not
stage_file = $(@D)/$(notdir $@).out
stage_out = >> $(stage_file)

# Run a stage unless the stamp of its inputs is current: $(call flow_stage,inputs,command)
# A stage that fails prints the end of its console output, where its error stands.
define flow_stage
	@mkdir -p $(@D)
	@$(FLOW_PYTHON) flow/stamp.py check $@ $(1) || { \
	  echo "flow: $* $(notdir $@)"; rm -f $(stage_file); \
	  { $(2) && $(FLOW_PYTHON) flow/stamp.py write $@ $(1); } || { status=$$?; \
	    echo "flow: $* $(notdir $@) failed (exit $$status); the end of $(stage_file):"; \
	    tail -n 15 $(stage_file) 2>/dev/null; exit $$status; }; }
endef

.PHONY: FORCE
FORCE:
.PRECIOUS: $(addprefix $(FLOW_BUILD)/%/,1_synth.v 2_floorplan.odb 3_pdn.odb 4_1_scan.odb 4_2_global.odb 4_3_chains.odb 4_5_place.odb)

$(FLOW_BUILD)/%/1_synth.v: FORCE
	$(call flow_stage,--design $(call flow_design,$*) flow/synth.tcl, \
	  LEVEL=$* OUT_DIR=$(@D) DESIGN_JSON=$(call flow_design,$*) BLACKBOXES="$(call flow_blackboxes,$*)" \
	  yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl)

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/1_synth.v FORCE
	$(call flow_stage,$< $(flow_common) $(call flow_script,floorplan) constraints/$*_func.sdc, \
	  $(flow_env) $(OPENROAD) -log $(@D)/2_floorplan.log $(call flow_script,floorplan) $(stage_out))

$(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_BUILD)/%/2_floorplan.odb FORCE
	$(call flow_stage,$< $(flow_common) $(call flow_script,pdn) flow/macro_vias.tcl, \
	  $(flow_env) $(OPENROAD) -log $(@D)/3_pdn.log $(call flow_script,pdn) $(stage_out))

$(FLOW_BUILD)/%/4_1_scan.odb: $(FLOW_BUILD)/%/3_pdn.odb FORCE
	$(call flow_stage,$< flow/settings/$*.json flow/scan.py, \
	  openroad -python -exit flow/scan.py swap $< $@ flow/settings/$*.json > $(@D)/4_1_scan.log 2>&1)

$(FLOW_BUILD)/%/4_2_global.odb: $(FLOW_BUILD)/%/4_1_scan.odb FORCE
	$(call flow_stage,$< $(flow_common) flow/global_place.tcl flow/rc.tcl constraints/$*_func.sdc, \
	  $(flow_env) $(OPENROAD) -log $(@D)/4_2_global.log flow/global_place.tcl $(stage_out))

$(FLOW_BUILD)/%/4_3_chains.odb: $(FLOW_BUILD)/%/4_2_global.odb FORCE
	$(call flow_stage,$< flow/settings/$*.json flow/scan.py, \
	  openroad -python -exit flow/scan.py stitch $< $@ flow/settings/$*.json > $(@D)/4_3_chains.log 2>&1)

$(FLOW_BUILD)/%/4_5_place.odb: $(FLOW_BUILD)/%/4_3_chains.odb FORCE
	$(call flow_stage,$< $(flow_common) flow/place.tcl flow/rc.tcl constraints/$*_func.sdc, \
	  $(flow_env) $(OPENROAD) -log $(@D)/4_5_place.log flow/place.tcl $(stage_out))

$(FLOW_BUILD)/%/place.png: $(FLOW_BUILD)/%/4_5_place.odb FORCE
	$(call flow_stage,$< flow/image_shapes.py flow/image.py, \
	  openroad -python -exit flow/image_shapes.py $< $(@D)/place_shapes.json > $(@D)/image.log 2>&1 && \
	  $(PYTHON_EXE) flow/image.py $(@D)/place_shapes.json $@ >> $(@D)/image.log 2>&1)

$(FLOW_BUILD)/%/check_floorplan.txt: $(FLOW_BUILD)/%/4_5_place.odb FORCE
	@openroad -python -exit scripts/check_floorplan.py $< flow/settings/$*.json > $@.part; \
	  status=$$?; cat $@.part; mv $@.part $@; exit $$status

# Stage targets for each level
FLOW_LEVELS := slc_bank slc_tag slc
$(foreach level,$(FLOW_LEVELS),$(eval flow-synth-$(level): $(FLOW_BUILD)/$(level)/1_synth.v))
$(foreach level,$(FLOW_LEVELS),$(eval flow-floorplan-$(level): $(FLOW_BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(FLOW_LEVELS),$(eval flow-pdn-$(level): $(FLOW_BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(FLOW_LEVELS),$(eval flow-global-$(level): $(FLOW_BUILD)/$(level)/4_3_chains.odb))
$(foreach level,$(FLOW_LEVELS),$(eval flow-place-$(level): $(FLOW_BUILD)/$(level)/4_5_place.odb $(FLOW_BUILD)/$(level)/place.png))
$(foreach level,$(FLOW_LEVELS),$(eval flow-check-$(level): $(FLOW_BUILD)/$(level)/check_floorplan.txt))
.PHONY: $(foreach stage,synth floorplan pdn global place check,$(addprefix flow-$(stage)-,$(FLOW_LEVELS)))

# Main partition through global placement, with its constraint, macro and supply checks
.PHONY: ci-flow
ci-flow: $(FLOW_BUILD)/slc_bank/4_3_chains.odb
	LEVEL=slc_bank OUT_DIR=$(FLOW_BUILD)/slc_bank THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) -log $(FLOW_BUILD)/slc_bank/ci_check.log flow/ci_check.tcl > /dev/null
	openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/slc_bank/ci_legal.odb \
	  flow/settings/slc_bank.json

# Floorplan check on bad settings, which must fail with its own verdict
FLOW_BAD_CASES := $(wildcard tests/cases/floorplan_bad_*.json)
.PHONY: flow-check-bad
flow-check-bad: $(FLOW_BUILD)/slc_bank/4_5_place.odb
	@test -n "$(FLOW_BAD_CASES)" || { echo "flow: no bad floorplan cases"; exit 1; }
	@for case in $(FLOW_BAD_CASES); do \
	  echo "flow: expecting $$case to fail"; \
	  openroad -python -exit scripts/check_floorplan.py $< $$case > $(FLOW_BUILD)/slc_bank/bad_case.txt 2>&1; \
	  status=$$?; grep '^check_floorplan: FAIL' $(FLOW_BUILD)/slc_bank/bad_case.txt; \
	  if [ $$status -ne 1 ] || ! tail -n 1 $(FLOW_BUILD)/slc_bank/bad_case.txt | grep -q '^check_floorplan: FAIL ('; then \
	    echo "flow: $$case did not fail as it must"; exit 1; fi; \
	done
