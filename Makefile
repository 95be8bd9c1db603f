# Leda-SLC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

-include mk/flow.mk
-include mk/backend.mk
-include mk/top.mk
-include mk/checks.mk
-include mk/flat.mk
-include mk/model.mk
-include mk/handoff.mk

.PHONY: help test bench signoff-function

help:
	@echo "make test       checks run on every landing (CI)"
	@echo "make bench      the top-level testbench on the RTL, through signoff"
	@echo "make model      the protocol models (outside CI)"
	@echo "make signoff    every level from RTL to GDS, then the sign-off runs and own checks"

# Run the landing checks
test:
	bash scripts/ci.sh

# Run the testbench on the RTL
bench:
	signoff run signoff/slc.toml --only design,bench -j $(THREADS) --out build/signoff_bench/slc

# Rebuild every level to GDS, then run the sign-off command and the project's own checks.
# It runs for hours, outside CI; each failure is the next piece of work. Each partition is signed
# off once its own flow has ended, the top once its flow has ended; a level whose flow fails gets
# no sign-off run, so that no earlier layout is read in its place, and the target fails at the end.
# The thread counts are those of the recorded layouts, since the global and detailed routers'
# results depend on them.
SIGNOFF_FLOW_THREADS ?= 7
SIGNOFF_TOP_THREADS ?= 8
.PHONY: signoff
signoff:
	status=0; \
	for level in slc_bank slc_tag; do \
	  if $(MAKE) flow-final-$$level flow-abstract-$$level FLOW_THREADS=$(SIGNOFF_FLOW_THREADS); then \
	    signoff run signoff/$$level.toml -j $(THREADS) --out build/signoff_full/$$level || status=1; \
	  else \
	    echo "signoff: no sign-off run of $$level, its flow failed"; status=1; \
	  fi; \
	done; \
	if $(MAKE) flow-final-slc flow-handoff-slc FLOW_THREADS=$(SIGNOFF_FLOW_THREADS) TOP_THREADS=$(SIGNOFF_TOP_THREADS); then \
	  signoff run signoff/slc.toml -j $(THREADS) --out build/signoff_full/slc || status=1; \
	else \
	  echo "signoff: no sign-off run of slc, its flow failed"; status=1; \
	fi; \
	for check in check-scan-slc_bank check-scan-slc_tag check-scan-slc check-reset check-slvt \
	  flat-timing boundary-skew bus-plan; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status
