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
