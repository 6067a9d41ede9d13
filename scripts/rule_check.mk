# ROUTER RULE CHECK
# A DEF given in RULE_DEF is read back with the LEFs in place of the database. RULE_CHECK_OUT takes
# the reports and the log out of the layout's own folders, for runs on a scratch copy.
RULE_DB ?= $(FLOW_DIR)/6_final.odb
RULE_DEF ?=
RULE_CHECK_OUT ?=
RULE_THREADS ?= $(THREADS)
RULE_CHECK_TIMEOUT ?= 1800
RULE_CHECK_DIR := $(or $(RULE_CHECK_OUT),$(REPORTS))
RULE_CHECK_LOG := $(or $(RULE_CHECK_OUT),$(LOGS))/rule_check.log

# Checks $(1) (a database, or a DEF where $(2) is def) into folder $(3), with its log in $(4).
define rule_check_run
test -s $(1) || { echo "rule check: no database $(1)"; exit 2; }; \
mkdir -p $(3) $(dir $(4)) && rm -f $(3)/rule_check.rpt $(3)/rule_check_raw.rpt; \
RULE_RAW_REPORT=$(3)/rule_check_raw.rpt THREADS=$(RULE_THREADS) \
$(if $(filter def,$(2)),RULE_DEF=$(1) RULE_DB=,RULE_DEF= RULE_DB=$(1)) \
  timeout $(RULE_CHECK_TIMEOUT) $(PNR) flow/rule_check.tcl > $(4) 2>&1 \
  || { echo "rule check: the session failed (exit $$?), see $(4)"; tail -3 $(4); exit 2; }; \
python3 scripts/rule_summary.py --raw $(3)/rule_check_raw.rpt --output $(3)/rule_check.rpt
endef

.PHONY: rule_check rule_check_cases

rule_check:
	@$(call rule_check_run,$(or $(RULE_DEF),$(RULE_DB)),$(if $(RULE_DEF),def,db),$(RULE_CHECK_DIR),$(RULE_CHECK_LOG))

# Each case in tests/cases/rule_check is a sed script that edits a copy of the released routed DEF. The
# check of the copy, read back, must fail with the rule and layer that its first comment names. The
# DEF itself must pass, and a database that is not there must stop the check. Each script in
# tests/cases/rule_check/raw spoils a copy of the short case's raw report, and the summary must stop
# with the message that its first comment names.
RULE_CASES := $(wildcard tests/cases/rule_check/*.sed)
RULE_RAW_CASES := $(wildcard tests/cases/rule_check/raw/*.sed)
RULE_CASE_DEF ?= $(RELEASED_FLOW_DIR)/6_final.def
RULE_CASE_DIR ?= build/checks/rule_check

rule_check_cases:
	@mkdir -p $(RULE_CASE_DIR)
	@status=0; \
	if ( $(call rule_check_run,$(RULE_CASE_DEF),def,$(RULE_CASE_DIR)/base,$(RULE_CASE_DIR)/base/rule_check.log) ) \
	  > $(RULE_CASE_DIR)/base.log 2>&1; then \
	  echo "rule case base: passes as it should"; \
	else echo "rule case base: MISS, see $(RULE_CASE_DIR)/base.log"; status=1; fi; \
	( $(call rule_check_run,$(RULE_CASE_DIR)/missing.odb,db,$(RULE_CASE_DIR)/missing,$(RULE_CASE_DIR)/missing/rule_check.log) ) \
	  > $(RULE_CASE_DIR)/missing.log 2>&1; result=$$?; \
	if [ $$result -eq 2 ] && grep -q "^rule check: no database" $(RULE_CASE_DIR)/missing.log; then \
	  echo "rule case missing: stops as it should: $$(head -1 $(RULE_CASE_DIR)/missing.log)"; \
	else echo "rule case missing: MISS, exit $$result, see $(RULE_CASE_DIR)/missing.log"; status=1; fi; \
	for case in $(RULE_CASES); do \
	  name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  sed -f $$case $(RULE_CASE_DEF) > $(RULE_CASE_DIR)/$$name.def; \
	  if cmp -s $(RULE_CASE_DEF) $(RULE_CASE_DIR)/$$name.def; then \
	    echo "rule case $$name: MISS, the script changes nothing"; status=1; continue; \
	  fi; \
	  ( $(call rule_check_run,$(RULE_CASE_DIR)/$$name.def,def,$(RULE_CASE_DIR)/$$name,$(RULE_CASE_DIR)/$$name/rule_check.log) ) \
	    > $(RULE_CASE_DIR)/$$name.log 2>&1; result=$$?; \
	  rule=$${expect% *}; layer=$${expect##* }; \
	  if [ -n "$$expect" ] && [ $$result -eq 1 ] \
	    && grep -Eq "^$$rule +$$layer +[0-9]+$$" $(RULE_CASE_DIR)/$$name/rule_check.rpt; then \
	    echo "rule case $$name: fails as it should: $$(grep -E "^$$rule +$$layer " $(RULE_CASE_DIR)/$$name/rule_check.rpt)"; \
	  else echo "rule case $$name: MISS, exit $$result without '$$expect', see $(RULE_CASE_DIR)/$$name.log"; status=1; fi; \
	  rm -f $(RULE_CASE_DIR)/$$name.def; \
	done; \
	for case in $(RULE_RAW_CASES); do \
	  name=raw_$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  sed -f $$case $(RULE_CASE_DIR)/short/rule_check_raw.rpt > $(RULE_CASE_DIR)/$$name.rpt; \
	  python3 scripts/rule_summary.py --raw $(RULE_CASE_DIR)/$$name.rpt --output $(RULE_CASE_DIR)/$$name.summary \
	    > /dev/null 2>&1; result=$$?; \
	  if [ -n "$$expect" ] && [ $$result -eq 2 ] && grep -qF "$$expect" $(RULE_CASE_DIR)/$$name.summary; then \
	    echo "rule case $$name: stops as it should: $$(head -1 $(RULE_CASE_DIR)/$$name.summary)"; \
	  else echo "rule case $$name: MISS, exit $$result, see $(RULE_CASE_DIR)/$$name.summary"; status=1; fi; \
	done; exit $$status
