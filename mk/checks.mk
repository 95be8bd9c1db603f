# Project checks beyond sign-off: scan shift, four-state reset and threshold share

SHELL := /bin/bash
CHECK_PYTHON ?= python3
CHECK_BUILD ?= build/checks
SCAN_LEVELS := slc_bank slc_tag slc

# Bad inputs and the message each must produce
SCAN_BAD_LEVEL := slc_bank
SCAN_BAD_CUT := 2:400
SCAN_BAD_MESSAGE := ^scan_shift: chain 2: does not flush
RESET_BAD_DROP := slc_bank_return:rsp_valid
RESET_BAD_MESSAGE := ^reset_x: [a-z]+_rsp_valid unknown at

.PHONY: $(addprefix check-scan-,$(SCAN_LEVELS)) check-scan-bad check-reset check-reset-bad check-slvt

$(addprefix check-scan-,$(SCAN_LEVELS)): check-scan-%:
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; $(CHECK_PYTHON) scripts/scan_shift.py $* 2>&1 | tee $(CHECK_BUILD)/scan_$*.log

# Cut one link of a chain, which the shift simulation must report
check-scan-bad:
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_PYTHON) scripts/scan_shift.py $(SCAN_BAD_LEVEL) --cut $(SCAN_BAD_CUT) 2>&1 \
	  | tee $(CHECK_BUILD)/scan_bad.log | grep -v '^CHECK '; status=$${PIPESTATUS[0]}; \
	  figure=$$(sed -n 's/^CHECK [^ ]* \([^ ]*\) .*/\1/p' $(CHECK_BUILD)/scan_bad.log); \
	  if [ $$status -eq 1 ] && grep -Eq '$(SCAN_BAD_MESSAGE)' $(CHECK_BUILD)/scan_bad.log; then \
	    echo "CHECK scan-bad $${figure:-none} PASS"; \
	  else echo "CHECK scan-bad $${figure:-none} FAIL"; exit 1; fi

check-reset: flow-synth-slc flow-synth-slc_tag
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; $(CHECK_PYTHON) scripts/reset_x.py 2>&1 | tee $(CHECK_BUILD)/reset.log

# Remove one valid register's reset, which the four-state simulation must report
check-reset-bad: flow-synth-slc flow-synth-slc_tag
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_PYTHON) scripts/reset_x.py --drop-reset $(RESET_BAD_DROP) 2>&1 \
	  | tee $(CHECK_BUILD)/reset_bad.log | grep -v '^CHECK '; status=$${PIPESTATUS[0]}; \
	  figure=$$(sed -n 's/^CHECK [^ ]* \([^ ]*\) .*/\1/p' $(CHECK_BUILD)/reset_bad.log); \
	  if [ $$status -eq 1 ] && grep -Eq '$(RESET_BAD_MESSAGE)' $(CHECK_BUILD)/reset_bad.log; then \
	    echo "CHECK reset-bad $${figure:-none} PASS"; \
	  else echo "CHECK reset-bad $${figure:-none} FAIL"; exit 1; fi

check-slvt:
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; openroad -python -exit scripts/slvt_share.py 2>&1 | grep -v '^\[WARNING ORD-0039\]' \
	  | tee $(CHECK_BUILD)/slvt.log
