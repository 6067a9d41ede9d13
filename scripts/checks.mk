CHECKS_DIR := build/checks$(LAYOUT_SUFFIX)
CHECK_NETLIST ?= $(FLOW_DIR)/3_place.v
CHECK_START_DB ?= $(BASE_FLOW_DIR)/2_floorplan.odb
CHECK_DB ?= $(FLOW_DIR)/3_place.odb
CHECK_SPEF ?=
CHECK_MODELS := tb/models/icg_asap7.sv $(MACRO_MODEL)
# The released layouts' functional report keeps its set-up. The derivatives' and the ECO's read
# sign-off's parasitics with the timer's settings that match sign-off (R33).
LAYOUT_TIMING_HOOK := $(if $(DERIVATIVE)$(ECO)$(OUTLINE),$(TIMING_HOOK))

.PHONY: own_checks scan_shift reset_x layout_figures queue_probe scan_enable power_breakdown enable_registers clock_views

own_checks: scan_shift reset_x layout_figures queue_probe scan_enable clock_views

# SCAN SHIFT
scan_shift:
	@mkdir -p $(CHECKS_DIR)
	LIB_FILES="$(FINAL_LIB_FILES)" python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --models $(CHECK_MODELS) --simulator "$(SIM)" --build $(CHECKS_DIR)/scan \
	  2>&1 | tee $(CHECKS_DIR)/scan_shift.log

# RESET
reset_x:
	@mkdir -p $(CHECKS_DIR)
	LIB_FILES="$(FINAL_LIB_FILES)" python3 scripts/reset_x.py --rtl $(RTL_FILES) --netlist $(CHECK_NETLIST) --models $(CHECK_MODELS) --simulator "$(SIM)" \
	  --build $(CHECKS_DIR)/reset 2>&1 | tee $(CHECKS_DIR)/reset_x.log

# LAYOUT FIGURES
# The floorplan database gives the starting utilization, so it is read without constraints.
layout_figures:
	@mkdir -p $(CHECKS_DIR)/layout
	rm -f $(CHECKS_DIR)/layout/start.txt $(CHECKS_DIR)/layout/final.txt
	LIB_FILES="$(FINAL_LIB_FILES)" LAYOUT_DB=$(CHECK_START_DB) LAYOUT_DUMP=$(CHECKS_DIR)/layout/start.txt SDC_FILE= \
	  timeout 1800 $(PNR) scripts/report_layout.tcl > $(CHECKS_DIR)/layout/start.log 2>&1
	LIB_FILES="$(FINAL_LIB_FILES)" LAYOUT_DB=$(CHECK_DB) LAYOUT_DUMP=$(CHECKS_DIR)/layout/final.txt SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(CHECK_SPEF) \
	  TIMING_HOOK=$(LAYOUT_TIMING_HOOK) \
	  timeout 1800 $(PNR) scripts/report_layout.tcl > $(CHECKS_DIR)/layout/final.log 2>&1
	python3 scripts/layout_figures.py --start $(CHECKS_DIR)/layout/start.txt --final $(CHECKS_DIR)/layout/final.txt \
	  --period-ps $(CLK_PERIOD_PS) 2>&1 | tee $(CHECKS_DIR)/layout_figures.log

# PILOT QUEUE OCCUPANCY
# The sign-off bench may not read inside the design, so the probe of the queue's occupancy runs the
# same bench runs in a build of its own.
queue_probe:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/queue_probe.py --simulator "$(SIM)" --design $(DESIGN_FILE) --models $(CHECK_MODELS) --build $(CHECKS_DIR)/queue_probe \
	  2>&1 | tee $(CHECKS_DIR)/queue_probe.log

# SETTING PROBE
# The ECO's testbench, built with its probe of the configuration unit, prints every switch of the start
# bank and every application with its cause. The race run must meet a raised acknowledge with its core
# reset before a ring edge, the drop run must drop a request in the cycle in which the slice drains, and
# the undrained runs may apply no setting from the start bank on a drained slice. The probe reads inside
# the design, so sign-off never builds it. SETTING_PROBE_RUNS gives other runs than the design file's.
SETTING_PROBE_RACE ?= core_reset_eco2
SETTING_PROBE_DROP ?= update_eco2
SETTING_PROBE_UNDRAINED ?= ring_reset
SETTING_PROBE_RUNS ?=

.PHONY: setting_probe
setting_probe: $(if $(ECO),eco_sources)
	@test -n "$(ECO)" || { echo "setting_probe needs ECO=eco2, whose testbench holds the probe"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/setting_probe.py --simulator "$(SIM)" --design $(DESIGN_FILE) --models $(CHECK_MODELS) \
	  --build $(CHECKS_DIR)/setting_probe $(if $(SETTING_PROBE_RUNS),--runs $(SETTING_PROBE_RUNS)) \
	  --race $(SETTING_PROBE_RACE) --drop-drain $(SETTING_PROBE_DROP) --undrained $(SETTING_PROBE_UNDRAINED) \
	  2>&1 | tee $(CHECKS_DIR)/setting_probe.log

# SCAN ENABLE
# Shift mode times scan_en as a signal. The report gives its worst slack to the flops' and clock gates'
# SE pins and the largest slew in its tree, at SS and at FF.
scan_enable:
	@mkdir -p $(CHECKS_DIR)/scan_enable
	CORNER=SS REPORT_LIB_FILES="$(FINAL_LIB_FILES)" LAYOUT_DB=$(CHECK_DB) SPEF_FILE=$(VIEWS_DIR)/$(TOP)_ss.spef \
	  SDC_FILE=$(SHIFT_SDC) REPORT_FILE=$(CHECKS_DIR)/scan_enable/ss.rpt \
	  timeout 1800 $(PNR) scripts/report_scan_enable.tcl > $(CHECKS_DIR)/scan_enable/ss.log 2>&1
	CORNER=FF REPORT_LIB_FILES="$(FINAL_FF_LIB_FILES)" LAYOUT_DB=$(CHECK_DB) SPEF_FILE=$(VIEWS_DIR)/$(TOP)_ff.spef \
	  SDC_FILE=$(SHIFT_SDC) REPORT_FILE=$(CHECKS_DIR)/scan_enable/ff.rpt \
	  timeout 1800 $(PNR) scripts/report_scan_enable.tcl > $(CHECKS_DIR)/scan_enable/ff.log 2>&1
	cat $(CHECKS_DIR)/scan_enable/ss.rpt $(CHECKS_DIR)/scan_enable/ff.rpt

# CLOCK PINS
# The pin capacitance and insertion delay of each clock in the timing views. The derivative stands in
# for the released layout at the top, so its clk is held to the released layout's views.
clock_views:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/clock_views.py --views $(VIEWS_DIR) $(if $(DERIVATIVE)$(ECO),--reference $(RELEASED_FLOW_DIR)/views) \
	  2>&1 | tee $(CHECKS_DIR)/clock_views.log

# POWER BREAKDOWN
# Sign-off's power figures and instance table on the workload at TT, cut by category, by unit and by
# cell class, and the leakage of the routed database at SS, TT and FF by Vt flavour. It reads the
# report of a whole sign-off run of that database.
SIGNOFF_REPORT_DIR ?= build/signoff/cpr_slice$(LAYOUT_SUFFIX)
POWER_DB ?= $(FLOW_DIR)/6_final.odb
POWER_DIR := $(CHECKS_DIR)/power

# One timing session per corner, with the sign-off's own port loads and workload activity. Only TT
# also gives the flops' internal power with their data held.
define power_corner
CORNER=$(1) POWER_LIB_FILES="$(call all_flavours,$(1))" POWER_DB=$(POWER_DB) \
  SPEF_FILE=$(SIGNOFF_REPORT_DIR)/parasitics/$(1).spef PORTS_SDC=$(SIGNOFF_REPORT_DIR)/power/ports.sdc \
  ACTIVITY_FILE=$(SIGNOFF_REPORT_DIR)/activity/activity.tcl POWER_DUMP=$(POWER_DIR)/$(1).tsv $(2) \
  timeout 1800 $(PNR) scripts/report_power_corner.tcl > $(POWER_DIR)/$(1).log 2>&1
endef

power_breakdown:
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.tsv
	$(call power_corner,SS) & ss=$$!; \
	$(call power_corner,FF) & ff=$$!; \
	$(call power_corner,TT,HELD_DUMP=$(POWER_DIR)/TT_held.tsv); status=$$?; \
	wait $$ss || status=1; wait $$ff || status=1; \
	if [ $$status -ne 0 ]; then tail -5 $(POWER_DIR)/*.log; exit 1; fi
	python3 scripts/power_breakdown.py --report-dir $(SIGNOFF_REPORT_DIR) --netlist $(CHECK_NETLIST) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --corners $(POWER_DIR)/SS.tsv $(POWER_DIR)/TT.tsv $(POWER_DIR)/FF.tsv \
	  --held $(POWER_DIR)/TT_held.tsv --output $(CHECKS_DIR)/power_breakdown.rst

# REGISTERS WITH A LOAD ENABLE
# Registers that reload through a multiplexer on an ungated clock, their load rate on the workload run
# and the saving at TT of a clock gate for each. The rates come from a simulation of the RTL netlist of
# its own, and the power figures from the instance table and activity of a sign-off run.
enable_registers:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/enable_registers.py --simulator "$(SIM)" --design $(DESIGN_FILE) --test workload$(CASE_SUFFIX) \
	  --build $(CHECKS_DIR)/enable_registers \
	  --instances $(SIGNOFF_REPORT_DIR)/power/instances.tsv --activity $(SIGNOFF_REPORT_DIR)/activity/activity.tcl \
	  --output $(CHECKS_DIR)/enable_registers.rst 2>&1 | tee $(CHECKS_DIR)/enable_registers.log

# SYMBOL BUFFER PAIR
.PHONY: buffer_pair
buffer_pair:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/buffer_pair.py --simulator "$(SIM)" --build $(CHECKS_DIR)/buffer_pair 2>&1 | tee $(CHECKS_DIR)/buffer_pair.log

# WIRING COMPARISON
# Each case in tests/cases/wiring_compare is a sed script that changes a copy of the released routed
# DEF. The comparison must fail on it with the line that its first comment names, or pass where that
# comment says pass, with the nets of an allow comment allowed to differ. The DEF against itself must
# pass.
WIRING_CASES := $(wildcard tests/cases/wiring_compare/*.sed)
WIRING_CASE_DEF := $(RELEASED_FLOW_DIR)/6_final.def
WIRING_CASE_DIR := build/checks/wiring_compare
COMPARE_WIRING := python3 scripts/compare_wiring.py --same-cells

.PHONY: wiring_compare_cases
wiring_compare_cases:
	@mkdir -p $(WIRING_CASE_DIR)
	@status=0; \
	if $(COMPARE_WIRING) $(WIRING_CASE_DEF) $(WIRING_CASE_DEF) > $(WIRING_CASE_DIR)/base.log 2>&1; then \
	  echo "wiring case base: passes as it should"; \
	else echo "wiring case base: MISS, see $(WIRING_CASE_DIR)/base.log"; status=1; fi; \
	for case in $(WIRING_CASES); do \
	  name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  sed -n 's/^# allow: //p' $$case | tr ' ' '\n' > $(WIRING_CASE_DIR)/$$name.allow; \
	  sed -f $$case $(WIRING_CASE_DEF) > $(WIRING_CASE_DIR)/$$name.def; \
	  if cmp -s $(WIRING_CASE_DEF) $(WIRING_CASE_DIR)/$$name.def; then \
	    echo "wiring case $$name: MISS, the script changes nothing"; status=1; continue; \
	  fi; \
	  $(COMPARE_WIRING) $(WIRING_CASE_DEF) $(WIRING_CASE_DIR)/$$name.def --allow $(WIRING_CASE_DIR)/$$name.allow \
	    > $(WIRING_CASE_DIR)/$$name.log 2>&1; \
	  result=$$?; \
	  if [ "$$expect" = pass ] && [ $$result -eq 0 ]; then \
	    echo "wiring case $$name: passes as it should"; \
	  elif [ -n "$$expect" ] && [ "$$expect" != pass ] && [ $$result -eq 1 ] \
	    && grep -qxF "FAIL  $$expect" $(WIRING_CASE_DIR)/$$name.log; then \
	    echo "wiring case $$name: fails as it should: FAIL  $$expect"; \
	  else echo "wiring case $$name: MISS, exit $$result, see $(WIRING_CASE_DIR)/$$name.log"; status=1; fi; \
	  rm -f $(WIRING_CASE_DIR)/$$name.def; \
	done; exit $$status

# ECO ROUTE CASES
# Each case is a sed script that changes a copy of the released routed DEF, which stands for the ECO's
# DEF. A nets comment names the nets to route or splice (_000003_ by default). A case must fail with
# the message that its first comment names or, where that says pass, come through as described below.
#   tests/cases/eco_route: the copy goes through the router's session. A passing case is spliced,
#   checked and compared with the released DEF, with the named nets allowed to differ.
#   tests/cases/eco_splice: the copy stands for the router's DEF. A passing case must write the
#   released DEF back byte for byte.
#   tests/cases/eco_check: the copy is checked as a spliced layout. The released DEF must pass.
ECO_ROUTE_CASES := $(wildcard tests/cases/eco_route/*.sed)
ECO_SPLICE_CASES := $(wildcard tests/cases/eco_splice/*.sed)
ECO_CHECK_CASES := $(wildcard tests/cases/eco_check/*.sed)
ECO_ROUTE_CASE_DIR := build/checks/eco_route_cases
ECO_ROUTE_RUN = THREADS=$(ROUTE_THREADS) REPORTS_DIR=$(ECO_ROUTE_CASE_DIR)/$(1) ECO_DEF=$(ECO_ROUTE_CASE_DIR)/$(1).def \
  ECO_NETS=$(ECO_ROUTE_CASE_DIR)/$(1).nets ECO_ROUTED_DEF=$(ECO_ROUTE_CASE_DIR)/$(1).routed.def \
  FLOORPLAN_VARS=$(RELEASED_FLOW_DIR)/2_floorplan_vars.tcl timeout 900 $(PNR) flow/eco_route.tcl \
  > $(ECO_ROUTE_CASE_DIR)/$(1).log 2>&1
ECO_SPLICE_RUN = python3 flow/eco_splice.py --eco-def $(2) --routed-def $(ECO_ROUTE_CASE_DIR)/$(1).routed.def \
  --nets $(ECO_ROUTE_CASE_DIR)/$(1).nets --output $(ECO_ROUTE_CASE_DIR)/$(1).spliced.def >> $(ECO_ROUTE_CASE_DIR)/$(1).log 2>&1
ECO_CHECK_RUN = THREADS=$(ROUTE_THREADS) REPORTS_DIR=$(ECO_ROUTE_CASE_DIR)/$(1) ECO_SPLICED_DEF=$(2) \
  ECO_SPLICED_DB=$(ECO_ROUTE_CASE_DIR)/$(1).odb timeout 600 $(PNR) flow/eco_check.tcl >> $(ECO_ROUTE_CASE_DIR)/$(1).log 2>&1

# The expected message of case $(1), its nets file and its copy of the DEF, made by sed script $(2).
define eco_case_setup
expect=$$(sed -n '1s/^# expect: //p' $(2)); \
nets=$$(sed -n 's/^# nets: //p' $(2)); echo $${nets:-_000003_} | tr ' ' '\n' > $(ECO_ROUTE_CASE_DIR)/$(1).nets; \
sed -f $(2) $(WIRING_CASE_DEF) > $(ECO_ROUTE_CASE_DIR)/$(1).def; \
rm -f $(ECO_ROUTE_CASE_DIR)/$(1).log
endef

# Reports a case that has to fail with the expected message, from its exit status $(2).
define eco_case_failure
if [ -n "$$expect" ] && [ "$$expect" != pass ] && [ $(2) -ne 0 ] && grep -qF "$$expect" $(ECO_ROUTE_CASE_DIR)/$(1).log; then \
  echo "$(1): fails as it should: $$(grep -m1 -F "$$expect" $(ECO_ROUTE_CASE_DIR)/$(1).log)"; \
else echo "$(1): MISS, exit $(2), see $(ECO_ROUTE_CASE_DIR)/$(1).log"; status=1; fi
endef

.PHONY: eco_route_cases
eco_route_cases:
	@mkdir -p $(ECO_ROUTE_CASE_DIR)
	@status=0; \
	for case in $(ECO_ROUTE_CASES); do \
	  name=route_$$(basename $$case .sed); $(call eco_case_setup,$$name,$$case); \
	  $(call ECO_ROUTE_RUN,$$name); result=$$?; \
	  if [ "$$expect" = pass ]; then \
	    if [ $$result -eq 0 ] && $(call ECO_SPLICE_RUN,$$name,$(ECO_ROUTE_CASE_DIR)/$$name.def) \
	      && $(call ECO_CHECK_RUN,$$name,$(ECO_ROUTE_CASE_DIR)/$$name.spliced.def) \
	      && $(COMPARE_WIRING) $(WIRING_CASE_DEF) $(ECO_ROUTE_CASE_DIR)/$$name.spliced.def \
	        --allow $(ECO_ROUTE_CASE_DIR)/$$name.nets >> $(ECO_ROUTE_CASE_DIR)/$$name.log 2>&1; then \
	      echo "$$name: passes as it should: $$(grep -m1 '^nets:' $(ECO_ROUTE_CASE_DIR)/$$name.log)"; \
	    else echo "$$name: MISS, see $(ECO_ROUTE_CASE_DIR)/$$name.log"; status=1; fi; \
	  else $(call eco_case_failure,$$name,$$result); fi; \
	  rm -f $(ECO_ROUTE_CASE_DIR)/$$name.def $(ECO_ROUTE_CASE_DIR)/$$name.*.def $(ECO_ROUTE_CASE_DIR)/$$name.odb; \
	done; \
	for case in $(ECO_SPLICE_CASES); do \
	  name=splice_$$(basename $$case .sed); $(call eco_case_setup,$$name,$$case); \
	  mv $(ECO_ROUTE_CASE_DIR)/$$name.def $(ECO_ROUTE_CASE_DIR)/$$name.routed.def; \
	  $(call ECO_SPLICE_RUN,$$name,$(WIRING_CASE_DEF)); result=$$?; \
	  if [ "$$expect" = pass ]; then \
	    if [ $$result -eq 0 ] && cmp -s $(WIRING_CASE_DEF) $(ECO_ROUTE_CASE_DIR)/$$name.spliced.def; then \
	      echo "$$name: passes as it should, the DEF comes back byte for byte"; \
	    else echo "$$name: MISS, exit $$result, see $(ECO_ROUTE_CASE_DIR)/$$name.log"; status=1; fi; \
	  else $(call eco_case_failure,$$name,$$result); fi; \
	  rm -f $(ECO_ROUTE_CASE_DIR)/$$name.*.def; \
	done; \
	rm -f $(ECO_ROUTE_CASE_DIR)/check_base.log; \
	if $(call ECO_CHECK_RUN,check_base,$(WIRING_CASE_DEF)); then echo "check_base: passes as it should"; \
	else echo "check_base: MISS, see $(ECO_ROUTE_CASE_DIR)/check_base.log"; status=1; fi; \
	rm -f $(ECO_ROUTE_CASE_DIR)/check_base.odb; \
	for case in $(ECO_CHECK_CASES); do \
	  name=check_$$(basename $$case .sed); $(call eco_case_setup,$$name,$$case); \
	  $(call ECO_CHECK_RUN,$$name,$(ECO_ROUTE_CASE_DIR)/$$name.def); result=$$?; \
	  $(call eco_case_failure,$$name,$$result); \
	  rm -f $(ECO_ROUTE_CASE_DIR)/$$name.def $(ECO_ROUTE_CASE_DIR)/$$name.odb; \
	done; exit $$status
