# PLACEMENT REPORT
# The global-routed database is read as the route stage left it and then routed again in the same
# session, which writes nothing back. A database from before the route stage is timed on that new
# route alone. PLACEMENT_DIR takes the dumps, logs and report, so that a scratch run leaves the build
# folder alone. An empty PLACEMENT_ROUTE_DB leaves global route out, and the report says so.
PLACEMENT_DIR ?= $(REPORTS)
PLACEMENT_PLACE_DB ?= $(FLOW_DIR)/3_place.odb
PLACEMENT_ROUTE_DB ?= $(FLOW_DIR)/5_1_grt.odb
PLACEMENT_PATHS ?= 5
PLACEMENT_REPORT := python3 scripts/placement_figures.py

define placement_stage
LIB_FILES="$(LIB_FILES)" SDC_FILE=$(FLOW_SDC) FLOORPLAN_VARS=$(FLOORPLAN_VARS) LAYOUT_DB=$(2) \
PLACEMENT_STAGE=$(1) PLACEMENT_DUMP=$(PLACEMENT_DIR)/placement_$(1).txt PLACEMENT_SCRATCH=$(PLACEMENT_DIR)/$(1) \
PLACEMENT_PATHS=$(PLACEMENT_PATHS) timeout 1800 $(PNR) scripts/report_placement.tcl > $(PLACEMENT_DIR)/placement_$(1).log 2>&1 \
  || { tail -20 $(PLACEMENT_DIR)/placement_$(1).log; echo "placement report: the $(1) session failed"; exit 1; }
endef

.PHONY: placement_report placement_report_cases placement_picture

placement_report:
	@mkdir -p $(PLACEMENT_DIR)
	rm -f $(PLACEMENT_DIR)/placement_place.txt $(PLACEMENT_DIR)/placement_route.txt $(PLACEMENT_DIR)/placement.rpt
	$(call placement_stage,place,$(PLACEMENT_PLACE_DB))
	$(if $(PLACEMENT_ROUTE_DB),test -f $(PLACEMENT_ROUTE_DB) || { echo "placement report: no $(PLACEMENT_ROUTE_DB)"; exit 1; })
	$(if $(PLACEMENT_ROUTE_DB),$(call placement_stage,route,$(PLACEMENT_ROUTE_DB)))
	$(PLACEMENT_REPORT) --place $(PLACEMENT_DIR)/placement_place.txt \
	  $(if $(PLACEMENT_ROUTE_DB),--route $(PLACEMENT_DIR)/placement_route.txt) \
	  --output $(PLACEMENT_DIR)/placement.rpt
	cat $(PLACEMENT_DIR)/placement.rpt

# Each case in tests/cases/placement is a sed script that spoils a copy of a placed dump. The summary
# must refuse it with the line that its first comment names.
PLACEMENT_CASES := $(wildcard tests/cases/placement/*.sed)

placement_report_cases:
	@test -s $(PLACEMENT_DIR)/placement_place.txt || { echo "placement cases: run placement_report first"; exit 1; }
	@mkdir -p $(PLACEMENT_DIR)/cases
	@status=0; for case in $(PLACEMENT_CASES); do \
	  name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  sed -f $$case $(PLACEMENT_DIR)/placement_place.txt > $(PLACEMENT_DIR)/cases/$$name.txt; \
	  $(PLACEMENT_REPORT) --place $(PLACEMENT_DIR)/cases/$$name.txt --output $(PLACEMENT_DIR)/cases/$$name.rpt \
	    > $(PLACEMENT_DIR)/cases/$$name.log 2>&1; \
	  result=$$?; \
	  if [ -n "$$expect" ] && [ $$result -ne 0 ] && grep -qF "$$expect" $(PLACEMENT_DIR)/cases/$$name.log; then \
	    echo "placement case $$name: refused as it should: $$(tail -1 $(PLACEMENT_DIR)/cases/$$name.log)"; \
	  else echo "placement case $$name: MISS, exit $$result without '$$expect'"; status=1; fi; \
	done; exit $$status

# PLACEMENT PICTURE
# OpenROAD draws the placed DEF with the regions of the report outlined and the placement density
# behind them.
PLACEMENT_PICTURE ?= doc/images/cpr_slice$(LAYOUT_SUFFIX)_place.png

placement_picture:
	@mkdir -p $(dir $(PLACEMENT_PICTURE)) $(PLACEMENT_DIR)
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE=$(PLACEMENT_PICTURE) PLACEMENT_DUMP=$(PLACEMENT_DIR)/placement_place.txt \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(THREADS) -no_splash -exit scripts/placement_picture.tcl \
	  2>&1 | tee $(PLACEMENT_DIR)/placement_picture.log
	@test -s $(PLACEMENT_PICTURE) || { echo "placement picture: $(PLACEMENT_PICTURE) was not written"; exit 1; }
