# Hand-off views of each level for the SoC

HANDOFF_LEVELS := slc_bank slc_tag slc
handoff_files = $(addprefix $(FLOW_BUILD)/$(1)/handoff/$(1),.gds .lef \
  $(foreach corner,$(BACKEND_CORNERS),_$(corner).lib _$(corner).insertion) \
  .v _power.v .spef _func.sdc _shift.sdc _pins.csv _pins.txt)

.PRECIOUS: $(FLOW_BUILD)/%/final_netlist.v $(FLOW_BUILD)/%/final_netlist_power.v $(FLOW_BUILD)/%/pin_order.csv \
  $(FLOW_BUILD)/%/pin_order.txt $(TOP_BUILD)/slc.lef $(TOP_BUILD)/slc_%.lib

# Abstracts of the top, written as the partitions' are, with the partitions' views as inputs
define top_abstract
$(TOP_BUILD)/slc$(1): $(TOP_BUILD)/6_final.odb FORCE
	$$(call top_stage,$$< $(call abstract_inputs,slc) $(TOP_VIEWS) $(TOP_CORNER_VIEWS), \
	  $$(top_env) CORNERS=$(2) VIEW=$(3) $$(OPENROAD) -log $$(@D)/abstract_$(3)_$(2).log flow/abstract.tcl $$(stage_out))
endef
$(eval $(call top_abstract,.lef,ss,lef))
$(foreach corner,$(BACKEND_CORNERS),$(eval $(call top_abstract,_$(corner).lib,$(corner),lib)))
$(foreach corner,$(BACKEND_CORNERS),$(eval $(TOP_BUILD)/slc_$(corner).insertion: $(TOP_BUILD)/slc_$(corner).lib ;))

.PHONY: flow-abstract-slc
flow-abstract-slc: $(TOP_BUILD)/slc.lef $(foreach corner,$(BACKEND_CORNERS),$(TOP_BUILD)/slc_$(corner).lib)

# Netlists, with and without supply pins, from the final database
$(FLOW_BUILD)/%/final_netlist.v: $(FLOW_BUILD)/%/6_final.odb FORCE
	$(call flow_stage,$< flow/netlist.tcl, \
	  LEVEL=$* OUT_DIR=$(@D) $(OPENROAD) -log $(@D)/final_netlist.log flow/netlist.tcl $(stage_out))
$(FLOW_BUILD)/%/final_netlist_power.v: $(FLOW_BUILD)/%/final_netlist.v ;

# Parasitics, extracted by the final stage with the kit's one rule set for every corner
$(FLOW_BUILD)/%/6_final.spef: $(FLOW_BUILD)/%/6_final.odb ;

# Pin order of each die edge
$(FLOW_BUILD)/%/pin_order.csv: $(FLOW_BUILD)/%/6_final.odb FORCE
	$(call flow_stage,$< scripts/pin_order.py, \
	  openroad -python -exit scripts/pin_order.py $< $@ $(@D)/pin_order.txt > $(@D)/pin_order.log 2>&1 \
	    || { grep '^pin_order: FAIL' $(@D)/pin_order.log; false; })
$(FLOW_BUILD)/%/pin_order.txt: $(FLOW_BUILD)/%/pin_order.csv ;

# Copy a view into the hand-off folder when its content differs: $(call handoff_copy,level,source,suffix)
define handoff_copy
$(FLOW_BUILD)/$(1)/handoff/$(1)$(3): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { echo "flow: $(1) handoff/$$(@F)"; cp $$< $$@.part && mv $$@.part $$@; }
endef

define handoff_level
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/6_final.gds,.gds)
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/$(1).lef,.lef)
$(foreach corner,$(BACKEND_CORNERS),
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib,_$(corner).lib)
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/$(1)_$(corner).insertion,_$(corner).insertion))
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/final_netlist.v,.v)
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/final_netlist_power.v,_power.v)
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/6_final.spef,.spef)
$(call handoff_copy,$(1),constraints/$(1)_func.sdc,_func.sdc)
$(call handoff_copy,$(1),constraints/$(1)_shift.sdc,_shift.sdc)
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/pin_order.csv,_pins.csv)
$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/pin_order.txt,_pins.txt)
flow-handoff-$(1): $(call handoff_files,$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
.PHONY: $(addprefix flow-handoff-,$(HANDOFF_LEVELS))

# Pin order on bad inputs, each of which must fail with its own verdict
PINS_BAD_LEVEL ?= slc_bank
PINS_BAD_PIN ?= rst_n
.PHONY: check-pins-bad
check-pins-bad: $(FLOW_BUILD)/$(PINS_BAD_LEVEL)/4_5_place.odb
	@mkdir -p $(CHECK_BUILD)
	@for case in unplaced unreadable; do \
	  if [ $$case = unplaced ]; then \
	    arguments="$< --unplace $(PINS_BAD_PIN)"; \
	  else \
	    arguments="constraints/$(PINS_BAD_LEVEL)_func.sdc"; \
	  fi; \
	  log=$(CHECK_BUILD)/pins_bad_$$case.log; \
	  echo "check: expecting the pin order to fail on the $$case database"; \
	  openroad -python -exit scripts/pin_order.py $$arguments $(CHECK_BUILD)/pins_bad.csv \
	    $(CHECK_BUILD)/pins_bad.txt > $$log 2>&1; \
	  status=$$?; grep '^pin_order: FAIL' $$log; \
	  if [ $$status -ne 1 ] || ! tail -n 1 $$log | grep -q '^pin_order: FAIL ('; then \
	    echo "check: the $$case database did not fail as it must"; exit 1; fi; \
	done
