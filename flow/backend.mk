# CORNERS
# The typical and fast views of the cells sit beside the slow ones. The SRAM has one view for all.
TT_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))
FF_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
ROUTE_THREADS := 8
export TT_LIB_FILES FF_LIB_FILES

VIEWS_DIR := $(FLOW_DIR)/views
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
BACKEND_INPUTS := $(FLOW_SDC) $(FUNC_SDC) $(LIB_FILES) $(TT_LIB_FILES) $(FF_LIB_FILES) $(PLATFORM_DIR)/setRC.tcl

.PHONY: clone cts route gds views final

# CLONING
clone: place
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(FLOW_DIR)/3_4_clone.sha256 \
	  --inputs $(FLOW_DIR)/3_place.odb flow/clone.tcl flow/loads.tcl $(BACKEND_INPUTS) \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(FLOW_DIR)/3_4_clone.odb \
	  -- $(PNR) flow/clone.tcl 2>&1 | tee $(LOGS)/3_4_clone.log

# CLOCK TREES
cts: clone
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(FLOW_DIR)/4_cts.sha256 \
	  --inputs $(FLOW_DIR)/3_4_clone.odb flow/cts.tcl $(BACKEND_INPUTS) \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(FLOW_DIR)/4_cts.odb \
	  -- $(PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# ROUTING
route: cts
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	FLOORPLAN_VARS=$(FLOORPLAN_VARS) \
	$(STAMP) $(FLOW_DIR)/6_final.sha256 \
	  --inputs $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/loads.tcl $(FLOORPLAN_VARS) $(BACKEND_INPUTS) \
	    $(PLATFORM_DIR)/rcx_patterns.rules \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def \
	  -- $(PNR) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# GDS
gds: route
	$(STAMP) $(FLOW_DIR)/6_final_gds.sha256 \
	  --inputs $(FLOW_DIR)/6_final.def flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(CELL_GDS) \
	  --outputs $(FLOW_DIR)/6_final.gds \
	  -- python3 flow/gds.py --def $(FLOW_DIR)/6_final.def --technology $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) --black-box fakeram_256x64 \
	    --output $(FLOW_DIR)/6_final.gds 2>&1 | tee $(LOGS)/6_gds.log

# HAND-OFF VIEWS
# One session a corner, so that no view takes another corner's delays.
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .sdc _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef)

views: route
	RESULTS_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(FUNC_SDC) THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(FLOW_DIR)/7_views.sha256 \
	  --inputs $(FLOW_DIR)/6_final.odb flow/views.tcl $(BACKEND_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules \
	  --outputs $(VIEW_FILES) \
	  -- bash -o pipefail -c 'VIEW=block VIEW_LIB_FILES="$(LIB_FILES)" $(PNR) flow/views.tcl \
	    && VIEW=ss VIEW_LIB_FILES="$(LIB_FILES)" $(PNR) flow/views.tcl \
	    && VIEW=tt VIEW_LIB_FILES="$(TT_LIB_FILES)" $(PNR) flow/views.tcl \
	    && VIEW=ff VIEW_LIB_FILES="$(FF_LIB_FILES)" $(PNR) flow/views.tcl' 2>&1 | tee $(LOGS)/7_views.log

final: gds views
