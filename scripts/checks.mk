CHECKS_DIR := build/checks$(LAYOUT_SUFFIX)
CHECK_NETLIST ?= $(FLOW_DIR)/3_place.v
CHECK_START_DB ?= $(FLOW_DIR)/2_floorplan.odb
CHECK_DB ?= $(FLOW_DIR)/3_place.odb
CHECK_SPEF ?=
CHECK_MODELS := tb/models/icg_asap7.sv $(MACRO_MODEL)
# The released layouts' functional report keeps its set-up. The derivative's reads sign-off's
# parasitics with the timer's settings that match sign-off (R33).
LAYOUT_TIMING_HOOK := $(if $(DERIVATIVE),$(TIMING_HOOK))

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
	python3 scripts/clock_views.py --views $(VIEWS_DIR) $(if $(DERIVATIVE),--reference $(RELEASED_FLOW_DIR)/views) \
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
