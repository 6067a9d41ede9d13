# CORNERS
# The typical and fast views of the cells sit beside the slow ones. The SRAM has one view for all.
TT_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))
FF_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))

# The Vt recovery after routing leaves RVT cells in the database, so every stage and check from there
# on reads all three flavours of each library at its corner, with the SRAM's view last.
all_flavours = $(foreach flavour,LVT SLVT RVT,$(call kit_logic,$(flavour),$(1)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) $(LIB_DIR)/$(MACRO).lib
FINAL_LIB_FILES := $(call all_flavours,SS)
FINAL_TT_LIB_FILES := $(call all_flavours,TT)
FINAL_FF_LIB_FILES := $(call all_flavours,FF)
ROUTE_THREADS := 8

# LAYOUT SETTINGS
# The released layout keeps every default. The 1.125 GHz grade's and the derivative's own settings,
# each with the run that showed its cause, are here.
CTS_BUFFER_DISTANCE :=
CTS_CLOCK_ROOT :=
CTS_CLUSTER_DIAMETER :=
GLOBAL_ROUTE_ARGS :=
SWAP_GUARD := 10
ifeq ($(GRADE),1g125)
# R27: the grade's tree came out with a root net of eight loads over 173 um, whose loads saw 60 to
# 68 ps at TT, and a BUFx24 root still gave 58.9 ps. With no wire of the tree over 60 um, no net
# passed 50 ps.
CTS_BUFFER_DISTANCE := 60
endif
ifeq ($(DERIVATIVE),2x128)
# D1: the first global route left one gcell edge a track over the adjusted capacity, among the output
# pipeline's flops, where a route of the same database without timing weights came out clean. Nets are
# then routed by length alone.
GLOBAL_ROUTE_ARGS := -critical_nets_percentage 0
# D2: the tree builder put the clk root buffer 60 um from the pin, where the released layout's stands
# 79 um away, and the pin read 9.4 fF at SS against 12.0 fF. The root takes the released layout's
# place.
CTS_CLOCK_ROOT := 74.682 77.490
# D3: on the 20 worst functional endpoints at SS of R31, the Vt stage's own timing read 0.3 to 7.8 ps
# below sign-off, never above, and a reading with sign-off's parasitics came within 0.93 ps of it. The
# guard keeps 1 ps for that agreement.
SWAP_GUARD := 1
# D4 (R35): once the clone stage copied the hold registers, the tree built with 40 um leaf clusters came out a
# level deeper (238.6 to 254.5 ps at placement, against 219.6 to 242.5 ps before), and the clk views
# read 228.2/187.3 ps at SS against the released 213.7/178.5 ps. Clusters of 35 and 45 um both gave
# the shallower tree and passed the clock views. 45 um takes 502 leaf buffers against 538.
CTS_CLUSTER_DIAMETER := 45
endif
export TT_LIB_FILES FF_LIB_FILES

VIEWS_DIR := $(FLOW_DIR)/views
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
BACKEND_INPUTS := $(FLOW_SDC) $(FUNC_SDC) $(LIB_FILES) $(TT_LIB_FILES) $(FF_LIB_FILES) $(PLATFORM_DIR)/setRC.tcl
FINAL_INPUTS := $(FLOW_SDC) $(FUNC_SDC) $(FINAL_LIB_FILES) $(FINAL_TT_LIB_FILES) $(FINAL_FF_LIB_FILES)

.PHONY: clone cts route vt gds views final

# REFINE-PATH REGISTERS
# flow/loads.tcl lists the released buffer's registers. The derivative's buffer adds its hold, held
# odd word and macro registers, which the clone stage, the load check and the reports must count.
REFINE_LIST :=
ifeq ($(DERIVATIVE),2x128)
REFINE_LIST := flow/refine_registers_2x128.txt
endif
export REFINE_LIST

# A list that names no register would let the load check pass on nothing. Each file in
# tests/cases/refine_list must be refused, and the layout's own list read.
REFINE_LIST_CASES := $(wildcard tests/cases/refine_list/*.txt)

.PHONY: refine_list_cases
refine_list_cases:
	@status=0; \
	for case in $(REFINE_LIST_CASES); do \
	  message=$$(REFINE_LIST=$$case tclsh flow/loads.tcl 2>&1 | head -1); \
	  if [ "$$message" = "$$case names no refine-path registers" ]; then \
	    echo "refine list case $$case: refused as it should: $$message"; \
	  else echo "refine list case $$case: MISS, $${message:-the list is taken}"; status=1; fi; \
	done; \
	if tclsh flow/loads.tcl; then echo "refine list $${REFINE_LIST:-of flow/loads.tcl}: read"; \
	else echo "refine list $$REFINE_LIST: MISS, not read"; status=1; fi; \
	exit $$status

# CLONING
clone: place
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(FLOW_DIR)/3_4_clone.sha256 \
	  --inputs $(FLOW_DIR)/3_place.odb flow/clone.tcl flow/loads.tcl $(REFINE_LIST) $(BACKEND_INPUTS) \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(FLOW_DIR)/3_4_clone.odb \
	  --log $(LOGS)/3_4_clone.log -- $(PNR) flow/clone.tcl

# CLOCK TREES
cts: clone
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) CTS_CLOCK_ROOT="$(CTS_CLOCK_ROOT)" \
	CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	$(STAMP) $(FLOW_DIR)/4_cts.sha256 \
	  --inputs $(FLOW_DIR)/3_4_clone.odb flow/cts.tcl $(BACKEND_INPUTS) \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" "CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE)" \
	    $(if $(CTS_CLOCK_ROOT),"CTS_CLOCK_ROOT=$(CTS_CLOCK_ROOT)") \
	    $(if $(CTS_CLUSTER_DIAMETER),"CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER)") \
	  --outputs $(FLOW_DIR)/4_cts.odb \
	  --log $(LOGS)/4_cts.log -- $(PNR) flow/cts.tcl

# ROUTING
route: cts
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	FLOORPLAN_VARS=$(FLOORPLAN_VARS) GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" \
	$(STAMP) $(FLOW_DIR)/5_route.sha256 \
	  --inputs $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/loads.tcl $(REFINE_LIST) $(FLOORPLAN_VARS) $(BACKEND_INPUTS) \
	    $(PLATFORM_DIR)/rcx_patterns.rules \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" $(if $(GLOBAL_ROUTE_ARGS),"GLOBAL_ROUTE_ARGS=$(GLOBAL_ROUTE_ARGS)") \
	  --outputs $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_3_route.odb $(FLOW_DIR)/5_3_route.def \
	  --log $(LOGS)/5_route.log -- $(PNR) flow/route.tcl

# VT RECOVERY
# Logic cells with slack to spare move to the slower flavour of the same footprint on the routed
# database, which needs no new routing. Flops and the clock network keep theirs, so the tree's loads
# and insertion delay stay as routed.
SWAP_SS = SDC_FILE=$(FLOW_SDC) SWAP_LIB_FILES="$(FINAL_LIB_FILES)" $(PNR) flow/vt_swap.tcl
SWAP_HOLD = SWAP_STEP=hold SWAP_LIB_FILES="$(FINAL_FF_LIB_FILES)" $(PNR) flow/vt_swap.tcl

vt: route
	rm -f $(REPORTS)/vt_swap_*
	SWAP_INPUT_DB=$(FLOW_DIR)/5_3_route.odb SWAP_OUTPUT_DB=$(FLOW_DIR)/6_final.odb \
	SWAP_OUTPUT_DEF=$(FLOW_DIR)/6_final.def REPORTS_DIR=$(REPORTS) SWAP_GUARD=$(SWAP_GUARD) THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(FLOW_DIR)/6_final.sha256 \
	  --inputs $(FLOW_DIR)/5_3_route.odb flow/vt_swap.tcl $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) \
	    $(FINAL_LIB_FILES) $(FINAL_FF_LIB_FILES) $(PLATFORM_DIR)/rcx_patterns.rules \
	  --values "SWAP_GUARD=$(SWAP_GUARD)" \
	  --outputs $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(REPORTS)/vt_swap.rpt \
	  --log $(LOGS)/6_vt.log \
	  -- bash -o pipefail -c 'SWAP_WHEN=before SWAP_MODE=func SDC_FILE=$(FUNC_SDC) $(SWAP_HOLD) \
	    && SWAP_WHEN=before SWAP_MODE=shift SDC_FILE=$(SHIFT_SDC) $(SWAP_HOLD) \
	    && SWAP_STEP=swap $(SWAP_SS) && SWAP_STEP=apply $(SWAP_SS) \
	    && SWAP_WHEN=after SWAP_MODE=func SDC_FILE=$(FUNC_SDC) $(SWAP_HOLD) \
	    && SWAP_WHEN=after SWAP_MODE=shift SDC_FILE=$(SHIFT_SDC) $(SWAP_HOLD) \
	    && SWAP_STEP=report $(PNR) flow/vt_swap.tcl'

# METAL-ONLY ECO
# The ECO starts from the released routed database, which the released line of this flow rebuilds. The
# edit reconnects spare gates and leaves the touched nets unrouted. The router then takes them alone,
# in a session that holds every other net as special wiring, and their new wiring is spliced into the
# edited DEF. The comparison with the base DEF fails if any other net's pins or wiring, or any cell,
# differ. The database is read from a copy of the spliced DEF that lists the supply pins last, the
# order in which the released database made them, so that the abstract lists its pins as the
# released one does, and is written only if its placement and the router's rules check clean.
ECO_BASE_DB := $(RELEASED_FLOW_DIR)/6_final.odb
ECO_BASE_DEF := $(RELEASED_FLOW_DIR)/6_final.def
ECO_EDIT_DEF := $(FLOW_DIR)/6_1_eco_edit.def
ECO_NETS := $(FLOW_DIR)/6_1_eco_nets.txt
ECO_ROUTED_DEF := $(FLOW_DIR)/6_2_eco_route.def
ECO_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: eco eco_base

eco_base:
	$(MAKE) vt ECO=

eco: eco_base
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_EDIT_DEF=$(ECO_EDIT_DEF) ECO_NETS=$(ECO_NETS) ECO_RECORD=$(REPORTS)/eco_edit.txt \
	$(STAMP) $(FLOW_DIR)/6_1_eco_edit.sha256 \
	  --inputs $(ECO_BASE_DB) flow/eco.tcl \
	  --outputs $(ECO_EDIT_DEF) $(ECO_NETS) $(REPORTS)/eco_edit.txt --log $(LOGS)/6_1_eco_edit.log \
	  -- $(PNR) flow/eco.tcl
	ECO_DEF=$(ECO_EDIT_DEF) ECO_NETS=$(ECO_NETS) ECO_ROUTED_DEF=$(ECO_ROUTED_DEF) REPORTS_DIR=$(REPORTS) \
	FLOORPLAN_VARS=$(FLOORPLAN_VARS) THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(FLOW_DIR)/6_2_eco_route.sha256 \
	  --inputs $(ECO_EDIT_DEF) $(ECO_NETS) flow/eco_route.tcl $(FLOORPLAN_VARS) $(ECO_LEFS) \
	  --outputs $(ECO_ROUTED_DEF) --log $(LOGS)/6_2_eco_route.log \
	  -- $(PNR) flow/eco_route.tcl
	ECO_SPLICED_DEF=$(FLOW_DIR)/6_3_eco_database.def ECO_SPLICED_DB=$(FLOW_DIR)/6_final.odb REPORTS_DIR=$(REPORTS) \
	THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(FLOW_DIR)/6_final.sha256 \
	  --inputs $(ECO_BASE_DEF) $(ECO_EDIT_DEF) $(ECO_ROUTED_DEF) $(ECO_NETS) flow/eco_splice.py \
	    scripts/compare_wiring.py flow/supply_pins_last.py flow/eco_check.tcl $(ECO_LEFS) \
	  --outputs $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.odb $(REPORTS)/eco_wiring.rpt --log $(LOGS)/6_3_eco_splice.log \
	  -- bash -o pipefail -c 'python3 flow/eco_splice.py --eco-def $(ECO_EDIT_DEF) --routed-def $(ECO_ROUTED_DEF) \
	      --nets $(ECO_NETS) --output $(FLOW_DIR)/6_final.def \
	    && python3 scripts/compare_wiring.py $(ECO_BASE_DEF) $(FLOW_DIR)/6_final.def --allow $(ECO_NETS) --same-cells \
	      | tee $(REPORTS)/eco_wiring.rpt \
	    && python3 flow/supply_pins_last.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_3_eco_database.def \
	    && $(PNR) flow/eco_check.tcl'

# The ECO's routed database comes from its own stage above, the others' from the Vt recovery.
ROUTED_STAGE := $(if $(ECO),eco,vt)

# GDS
# The stage and the views below take the folder of a routed database.
define gds_stage
$(STAMP) $(1)/6_final_gds.sha256 \
  --inputs $(1)/6_final.def flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(CELL_GDS) \
  $(if $(OUTLINE),--values "OUTLINE=$(OUTLINE)") \
  --outputs $(1)/6_final.gds --log $(1)/logs/6_gds.log \
  -- python3 flow/gds.py --def $(1)/6_final.def --technology $(KLAYOUT_TECH) \
    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) --black-box $(MACRO) \
    $(if $(OUTLINE),--outline $(OUTLINE)) --output $(1)/6_final.gds
endef

gds: $(ROUTED_STAGE)
	$(call gds_stage,$(FLOW_DIR))

# GDS COMPARISON
# A metal-only ECO's GDS against the released one, layer by layer, with the supply nets of the two DEFs.
# Only V1 to V6 and M2 to M7 may differ. Run it with ECO=eco2, so that the report goes to the ECO's
# folder.
GDS_BASE ?= $(RELEASED_FLOW_DIR)/6_final.gds
GDS_ECO ?= build/flow_eco2/6_final.gds
GDS_BASE_DEF ?= $(GDS_BASE:.gds=.def)
GDS_ECO_DEF ?= $(GDS_ECO:.gds=.def)
COMPARE_GDS := timeout 1200 python3 scripts/compare_gds_layers.py --technology $(KLAYOUT_TECH) --threads $(THREADS)

.PHONY: gds_compare gds_compare_cases

gds_compare:
	@mkdir -p $(REPORTS)
	$(COMPARE_GDS) --base $(GDS_BASE) --eco $(GDS_ECO) --base-def $(GDS_BASE_DEF) --eco-def $(GDS_ECO_DEF) \
	  2>&1 | tee $(REPORTS)/gds_layers.rpt

# Each case edits a copy of the released GDS or DEF with a recipe from tests/cases/gds_compare. The
# comparison must end with the exit status given and print the lines given. The released files against
# themselves must pass.
GDS_CASES_DIR ?= build/checks/gds_compare

define gds_case
$(COMPARE_GDS) --base $(GDS_BASE) --eco $(2) --base-def $(GDS_BASE_DEF) --eco-def $(3) \
  > $(GDS_CASES_DIR)/$(1).rpt 2>&1; result=$$?; \
if [ $$result -eq $(4) ] && grep -q '$(5)' $(GDS_CASES_DIR)/$(1).rpt && grep -q '$(6)' $(GDS_CASES_DIR)/$(1).rpt; then \
  echo "gds case $(1): exit $$result as it should, $$(grep -c '^FAIL' $(GDS_CASES_DIR)/$(1).rpt) FAIL lines:" \
    "$$(grep -m1 '$(5)' $(GDS_CASES_DIR)/$(1).rpt)"; \
else echo "gds case $(1): MISS, exit $$result without '$(5)' '$(6)', see $(GDS_CASES_DIR)/$(1).rpt"; status=1; fi
endef

gds_compare_cases:
	@mkdir -p $(GDS_CASES_DIR)
	python3 tests/cases/gds_compare/edit_gds.py moved_cell --input $(GDS_BASE) --output $(GDS_CASES_DIR)/moved_cell.gds
	python3 tests/cases/gds_compare/edit_gds.py m3_wire --input $(GDS_BASE) --output $(GDS_CASES_DIR)/m3_wire.gds
	python3 tests/cases/gds_compare/edit_gds.py strap --input $(GDS_BASE) --output $(GDS_CASES_DIR)/strap.gds
	sed -f tests/cases/gds_compare/strap.sed $(GDS_BASE_DEF) > $(GDS_CASES_DIR)/strap.def
	! cmp -s $(GDS_BASE_DEF) $(GDS_CASES_DIR)/strap.def
	@status=0; \
	$(call gds_case,same,$(GDS_BASE),$(GDS_BASE_DEF),0,^PASS); \
	$(call gds_case,moved_cell,$(GDS_CASES_DIR)/moved_cell.gds,$(GDS_BASE_DEF),1,^FAIL  M1 (19/0) is kept,^FAIL  Gate (7/0) is kept); \
	$(call gds_case,m3_wire,$(GDS_CASES_DIR)/m3_wire.gds,$(GDS_BASE_DEF),0,^re-cut masks: M3$$); \
	$(call gds_case,strap,$(GDS_CASES_DIR)/strap.gds,$(GDS_CASES_DIR)/strap.def,1,^FAIL  VDD wires on M5,^FAIL  SPECIALNETS VDD); \
	rm -f $(GDS_CASES_DIR)/*.gds $(GDS_CASES_DIR)/strap.def; \
	exit $$status

# HAND-OFF VIEWS
# One session a corner, so that no view takes another corner's delays. The abstract comes out over the
# whole bounding box and is then cut to the L.
view_files = $(addprefix $(1)/views/$(TOP),.lef .v _func.sdc _shift.sdc _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef \
  _ff.spef)

define views_stage
RESULTS_DIR=$(1) VIEWS_DIR=$(1)/views THREADS=$(ROUTE_THREADS) \
$(STAMP) $(1)/7_views.sha256 \
  --inputs $(1)/6_final.odb $(FLOORPLAN_VARS) flow/views.tcl flow/lef_outline.py $(SHIFT_SDC) $(FINAL_INPUTS) \
    $(PLATFORM_DIR)/rcx_patterns.rules \
  --outputs $(call view_files,$(1)) --log $(1)/logs/7_views.log \
  -- bash -o pipefail -c 'VIEW_LIB_FILES="$(FINAL_LIB_FILES)" VIEW_SDC=$(FUNC_SDC) VIEW_MODE=func VIEW=block $(PNR) flow/views.tcl \
    && python3 flow/lef_outline.py --abstract $(1)/views/$(TOP)_box.lef --vars $(FLOORPLAN_VARS) \
      --output $(1)/views/$(TOP).lef \
    && VIEW_LIB_FILES="$(FINAL_LIB_FILES)" VIEW_SDC=$(SHIFT_SDC) VIEW_MODE=shift VIEW=constraints $(PNR) flow/views.tcl \
    && VIEW_LIB_FILES="$(FINAL_LIB_FILES)" VIEW_SDC=$(FUNC_SDC) VIEW=ss $(PNR) flow/views.tcl \
    && VIEW_LIB_FILES="$(FINAL_TT_LIB_FILES)" VIEW_SDC=$(FUNC_SDC) VIEW=tt $(PNR) flow/views.tcl \
    && VIEW_LIB_FILES="$(FINAL_FF_LIB_FILES)" VIEW_SDC=$(FUNC_SDC) VIEW=ff $(PNR) flow/views.tcl'
endef

views: $(ROUTED_STAGE)
	$(call views_stage,$(FLOW_DIR))

final: gds views

# HAND-OFF SET
# The views, the GDS and two refine-path reports for the top, in one folder, from the routed database.
# The reports come from the layout figures' report of the routed database, timed at SS
# with the slow parasitics of the views.
HANDOFF_SOURCE = $(FLOW_DIR)
HANDOFF_DIR = $(HANDOFF_SOURCE)/handoff
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _func.sdc _shift.sdc _ss.lib _tt.lib _ff.lib \
  _ss.spef _tt.spef _ff.spef _fanout.rpt _stage_slack.rpt)
HANDOFF_SPEF = $(if $(DERIVATIVE)$(ECO)$(OUTLINE),$(REPORT_SPEF),$(HANDOFF_SOURCE)/views/$(TOP)_ss.spef)

.PHONY: handoff handoff_layout

# The five sets, the released layout's, the grade's, the derivative's, the ECO's and the rectangle's.
# The LEFs of the other L layouts must be the released layout's byte for byte, so that the top places
# any of them in the same slot. The rectangle's abstract has its own check of shape and pins.
handoff:
	$(MAKE) handoff_layout GRADE=
	$(MAKE) handoff_layout GRADE=1g125
	$(MAKE) handoff_layout DERIVATIVE=2x128
	$(MAKE) handoff_layout ECO=eco2
	$(MAKE) handoff_layout OUTLINE=rect

handoff_layout: final
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_SOURCE)/reports $(HANDOFF_SOURCE)/logs
	rm -f $(HANDOFF_FILES)
	status=0; \
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds || status=1; \
	cp $(call view_files,$(HANDOFF_SOURCE)) $(HANDOFF_DIR)/ || status=1; \
	LIB_FILES="$(FINAL_LIB_FILES)" LAYOUT_DB=$(BASE_FLOW_DIR)/2_floorplan.odb LAYOUT_DUMP=$(HANDOFF_SOURCE)/reports/handoff_start.txt SDC_FILE= \
	  timeout 1800 $(PNR) scripts/report_layout.tcl > $(HANDOFF_SOURCE)/logs/handoff_start.log 2>&1 || status=1; \
	LIB_FILES="$(FINAL_LIB_FILES)" LAYOUT_DB=$(HANDOFF_SOURCE)/6_final.odb LAYOUT_DUMP=$(HANDOFF_SOURCE)/reports/handoff_final.txt SDC_FILE=$(FUNC_SDC) \
	  SPEF_FILE=$(HANDOFF_SPEF) TIMING_HOOK=$(LAYOUT_TIMING_HOOK) timeout 1800 $(PNR) scripts/report_layout.tcl \
	  > $(HANDOFF_SOURCE)/logs/handoff_final.log 2>&1 || status=1; \
	python3 scripts/layout_figures.py --start $(HANDOFF_SOURCE)/reports/handoff_start.txt --final $(HANDOFF_SOURCE)/reports/handoff_final.txt \
	  --parasitics $(HANDOFF_SPEF) --period-ps $(CLK_PERIOD_PS) --fanout-report $(HANDOFF_DIR)/$(TOP)_fanout.rpt \
	  --stage-report $(HANDOFF_DIR)/$(TOP)_stage_slack.rpt 2>&1 | tee $(HANDOFF_SOURCE)/logs/handoff_figures.log || status=1; \
	$(CHECK_FLOORPLAN) --def $(BASE_FLOW_DIR)/3_place.def --handoff-lef $(HANDOFF_DIR)/$(TOP).lef \
	  2>&1 | tee $(HANDOFF_SOURCE)/logs/handoff_floorplan.log || status=1; \
	python3 scripts/check_gds_quarter.py --gds $(HANDOFF_DIR)/$(TOP).gds --vars $(FLOORPLAN_VARS) \
	  --technology $(KLAYOUT_TECH) 2>&1 | tee $(HANDOFF_SOURCE)/logs/handoff_gds.log || status=1; \
	if [ -n "$(LAYOUT_SUFFIX)" ] && [ -z "$(OUTLINE)" ]; then \
	  if cmp $(RELEASED_FLOW_DIR)/views/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef; then \
	    echo "handoff: $(HANDOFF_DIR)/$(TOP).lef is the released layout's LEF byte for byte"; \
	  else echo "handoff: $(HANDOFF_DIR)/$(TOP).lef differs from $(RELEASED_FLOW_DIR)/views/$(TOP).lef"; status=1; fi; \
	fi; \
	for file in $(HANDOFF_FILES); do \
	  if [ -s $$file ]; then echo "handoff: $$file $$(stat -c %s $$file) bytes"; \
	  else echo "handoff: $$file is missing or empty"; status=1; fi; \
	done; \
	exit $$status

