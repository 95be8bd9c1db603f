# Flat timing across the hierarchy, clock skew at the partition boundaries and the bus plan

SHELL := /bin/bash
FLAT_BUILD ?= build/flat
FLAT_CORNERS := ss ff
FLAT_MODES := func shift
# Take the routed top from the same sign-off run as the netlists that the flat timing reads
FLAT_DATABASE ?= $(firstword $(wildcard build/signoff_full/slc/layout/final.odb build/signoff/slc/layout/final.odb) \
  build/slc/6_final.odb)
FLAT_STA ?= sta -no_splash -exit
FLAT_PYTHON ?= openroad -no_splash -python -exit
FLAT_JOBS ?= 4
flat_make = $(MAKE) --no-print-directory -k -j$(FLAT_JOBS) -f $(firstword $(MAKEFILE_LIST))

flat_sessions := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-timing-$(corner)-$(mode)))
skew_sessions := $(addprefix boundary-skew-,$(FLAT_CORNERS))

# Bad inputs and the message each must produce
FLAT_BAD_NETLIST ?= $(firstword $(wildcard build/signoff_full/slc_bank/layout/final.v build/signoff/slc_bank/layout/final.v))
FLAT_BAD_MESSAGE := ^flat-timing ss func: missing $(FLAT_BUILD)/bad/slc_bank/parasitics/SS.spef
SKEW_BAD_INSTANCE := u_bank2
SKEW_BAD_DELAY := 100
SKEW_BAD_MESSAGE := ^CHECK boundary-skew-$(SKEW_BAD_INSTANCE)-ss [0-9.]+ FAIL
BUS_BAD_MESSAGE := ^bus_plan: u_bank2 return has no flat slack

.PHONY: flat-timing boundary-skew bus-plan flat-timing-bad boundary-skew-bad bus-plan-bad $(flat_sessions) $(skew_sessions)

# Run one single-threaded session for each corner and mode, side by side, and finish them all
flat-timing:
	@$(flat_make) $(flat_sessions)

$(flat_sessions): flat-timing-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); mkdir -p $(FLAT_BUILD)/$$corner; \
	  set -o pipefail; FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_BUILD)/$$corner \
	  $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_BUILD)/$$corner/flat_$$mode.log | grep -v '^Warning'

boundary-skew:
	@$(flat_make) $(skew_sessions)

$(skew_sessions): boundary-skew-%:
	@mkdir -p $(FLAT_BUILD)/skew_$*
	@set -o pipefail; FLAT_CORNER=$* FLAT_MODE=func FLAT_OUT=$(FLAT_BUILD)/skew_$* \
	  $(FLAT_STA) scripts/boundary_skew.tcl 2>&1 | tee $(FLAT_BUILD)/skew_$*/skew.log | grep -v '^Warning'

bus-plan:
	@set -o pipefail; $(FLAT_PYTHON) scripts/bus_plan.py --database $(FLAT_DATABASE) \
	  --setup $(FLAT_BUILD)/ss/boundary_func.tsv \
	  --hold $(FLAT_BUILD)/ss/boundary_func.tsv $(FLAT_BUILD)/ff/boundary_func.tsv \
	  --output doc/bus_plan.rst 2>&1 | grep -v '^\[WARNING ORD-0039\]'

# Run a check on a bad input, pass only when it fails with the expected message: $(call expect_failure,name,log,message,command)
define expect_failure
	@$(4) > $(2) 2>&1; status=$$?; grep -v '^Warning' $(2) | grep -v '^CHECK '; \
	  figure=$$({ grep -E '$(3)' $(2); grep '^CHECK .* FAIL$$' $(2); } | sed -n 's/^CHECK [^ ]* \([^ ]*\) .*/\1/p' | head -n 1); \
	  if [ $$status -eq 1 ] && grep -Eq '$(3)' $(2); then \
	    echo "CHECK $(1) $${figure:-none} PASS"; \
	  else echo "CHECK $(1) $${figure:-none} FAIL"; exit 1; fi
endef

# Take the bank's netlist without its parasitics, which the flat timing must refuse
flat-timing-bad:
	@rm -rf $(FLAT_BUILD)/bad/slc_bank; mkdir -p $(FLAT_BUILD)/bad/slc_bank/layout
	@test -z "$(FLAT_BAD_NETLIST)" || ln -sf $(abspath $(FLAT_BAD_NETLIST)) $(FLAT_BUILD)/bad/slc_bank/layout/final.v
	$(call expect_failure,flat-timing-bad,$(FLAT_BUILD)/bad/flat_timing.log,$(FLAT_BAD_MESSAGE), \
	  FLAT_CORNER=ss FLAT_MODE=func FLAT_OUT=$(FLAT_BUILD)/bad FLAT_SOURCE_slc_bank=$(FLAT_BUILD)/bad/slc_bank \
	  $(FLAT_STA) scripts/flat_timing.tcl)

# Delay one bank's clock pin in a copy of the constraints, which the skew check must catch
# OpenSTA ignores set_clock_latency on an inner pin of a propagated clock, so the copy assigns a wire delay.
boundary-skew-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	@{ cat constraints/slc_func.sdc; echo; \
	   echo '# Delay the clock into $(SKEW_BAD_INSTANCE)'; \
	   echo 'set outer [get_nets -of_objects [get_pins $(SKEW_BAD_INSTANCE)/clk]]'; \
	   echo 'set driver [concat [get_pins -quiet -of_objects $$outer -filter "direction == output"] [get_ports -quiet -of_objects $$outer]]'; \
	   echo 'foreach root [get_pins -of_objects [get_nets $(SKEW_BAD_INSTANCE)/clk] -filter "direction == input"] {'; \
	   echo '  set_assigned_delay -net -from $$driver -to $$root $(SKEW_BAD_DELAY)'; \
	   echo '}'; \
	 } > $(FLAT_BUILD)/bad/slc_func_late.sdc
	$(call expect_failure,boundary-skew-bad,$(FLAT_BUILD)/bad/boundary_skew.log,$(SKEW_BAD_MESSAGE), \
	  FLAT_CORNER=ss FLAT_MODE=func FLAT_OUT=$(FLAT_BUILD)/bad/skew FLAT_SDC=$(FLAT_BUILD)/bad/slc_func_late.sdc \
	  $(FLAT_STA) scripts/boundary_skew.tcl)

# Drop one bank's return bus from a copy of the boundary slacks, which the bus plan must refuse
bus-plan-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	@test -f $(FLAT_BUILD)/ss/boundary_func.tsv || { echo "CHECK bus-plan-bad none FAIL"; exit 1; }
	@grep -v '^u_bank2/rsp_' $(FLAT_BUILD)/ss/boundary_func.tsv > $(FLAT_BUILD)/bad/boundary_func.tsv
	$(call expect_failure,bus-plan-bad,$(FLAT_BUILD)/bad/bus_plan.log,$(BUS_BAD_MESSAGE), \
	  $(FLAT_PYTHON) scripts/bus_plan.py --database $(FLAT_DATABASE) \
	  --setup $(FLAT_BUILD)/bad/boundary_func.tsv --hold $(FLAT_BUILD)/bad/boundary_func.tsv \
	  --output $(FLAT_BUILD)/bad/bus_plan.rst)

# Static drop of the top with each partition's current spread over its pins, from the sign-off run's
# database and power (scripts/ir_top.py), and the same on a grid without vias from M8 to M9 over
# u_bank2, which must fail at u_bank2's pins
IR_SIGNOFF ?= $(firstword $(wildcard build/signoff_full/slc build/signoff/slc))
IR_PARTITION_SIGNOFF = $(firstword $(wildcard build/signoff_full/$(1) build/signoff/$(1)))
ir_top = python3 scripts/ir_top.py --database $(IR_SIGNOFF)/layout/final.odb \
  --power $(IR_SIGNOFF)/power/instances.tsv --sources build/slc/ir_sources.toml \
  --partition slc_bank=$(call IR_PARTITION_SIGNOFF,slc_bank) --partition slc_tag=$(call IR_PARTITION_SIGNOFF,slc_tag)
IR_BAD_MESSAGE := ^ir_top: VDD u_bank2 pins ([2-9]|[1-9][0-9])\.[0-9]+%

.PHONY: ir-top ir-top-bad
ir-top:
	@$(ir_top) --out $(FLAT_BUILD)/ir_top

ir-top-bad:
	@mkdir -p $(FLAT_BUILD)
	$(call expect_failure,ir-top-bad,$(FLAT_BUILD)/ir_top_bad.log,$(IR_BAD_MESSAGE), \
	  $(ir_top) --out $(FLAT_BUILD)/ir_top_bad --cut-m9 u_bank2)
