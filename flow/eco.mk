# ECO
# Release 1.1 changes the window on the released routed database. The patched RTL is a copy in the
# build folder, so that rtl/ and every stage of the release stay as they were.
ECO_DIR ?= build/eco
ECO_PATCH := eco/cpr_window.patch
ECO_SIGNOFF := signoff/cpr_slice_eco.toml
ECO_PATCHED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH))
eco_file = $(if $(filter $(1),$(ECO_PATCHED)),$(ECO_DIR)/$(1),$(1))
ECO_RTL_FILES := $(foreach file,$(RTL_FILES),$(call eco_file,$(file)))
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_SYNTH_DIR := $(ECO_DIR)/1_synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco_rtl eco_synth eco_plan eco eco_gds eco_views eco_final eco_equiv eco_proof eco_proof_cases eco_picture

# PATCHED RTL
# The ECO's design file is design.json with the patched files taken from the copy.
eco_rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"] = sys.argv[2:]; \
	  open(sys.argv[1], "w").write(json.dumps(design, indent=2) + "\n")' $(ECO_DIR)/design.json $(ECO_RTL_FILES)

# SYNTHESIS
# The release's script, libraries, constraints and register policy, in a folder of its own.
eco_synth: eco_rtl
	@mkdir -p $(ECO_SYNTH_DIR) $(ECO_LOGS)
	RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(FLOW_SDC) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	$(STAMP) $(ECO_DIR)/1_synth.sha256 \
	  --inputs $(ECO_RTL_FILES) $(FLOW_SDC) $(FUNC_SDC) tools/synth.tcl $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --values "TEST_PHASES=$(TEST_PHASES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(ECO_NETLIST) --log $(ECO_LOGS)/1_synth.log \
	  -- $(SYNTH)

# CHANGED CONES
# The two synthesized netlists give the registers whose next state changed and the estimate of the
# change. The same comparison against the released layout's netlist gives the plan.
ECO_PLAN := $(ECO_DIR)/eco_plan.tcl

eco_plan: eco_synth views
	@mkdir -p $(ECO_REPORTS)
	$(STAMP) $(ECO_DIR)/eco_plan.sha256 \
	  --inputs $(NETLIST) $(VIEWS_DIR)/$(TOP).v $(ECO_NETLIST) flow/eco_cones.py $(LIB_FILES) $(SC_LEF) \
	    $(ADDITIONAL_LEFS) \
	  --outputs $(ECO_PLAN) $(ECO_REPORTS)/eco_estimate.rpt --log $(ECO_LOGS)/eco_plan.log \
	  -- python3 flow/eco_cones.py --old $(NETLIST) --layout $(VIEWS_DIR)/$(TOP).v --new $(ECO_NETLIST) \
	    --lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(LIB_FILES) --plan $(ECO_PLAN) \
	    --report $(ECO_REPORTS)/eco_estimate.rpt

# LAYOUT PATCH
# The released routed database takes the new cones. No cell of it moves, and only nets whose pins
# changed are routed again.
eco: eco_plan route
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) \
	ECO_PLAN=$(ECO_PLAN) FLOORPLAN_VARS=$(FLOORPLAN_VARS) THREADS=$(ROUTE_THREADS) \
	$(STAMP) $(ECO_DIR)/6_final.sha256 \
	  --inputs $(FLOW_DIR)/6_final.odb $(ECO_PLAN) flow/eco.tcl flow/loads.tcl $(FLOORPLAN_VARS) $(BACKEND_INPUTS) \
	    $(PLATFORM_DIR)/rcx_patterns.rules \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def --log $(ECO_LOGS)/6_eco.log \
	  -- $(PNR) flow/eco.tcl

# GDS AND VIEWS
eco_gds: eco
	$(call gds_stage,$(ECO_DIR))

eco_views: eco
	$(call views_stage,$(ECO_DIR))

eco_final: eco_gds eco_views

# EQUIVALENCE
# The patched RTL reads nothing past an end, so the proof keeps the RTL's x free.
eco_equiv: eco_views
	RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(ECO_DIR)/views/$(TOP).v \
	STAGES_DIR="$(SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/stages" EQUIV_DIR=$(ECO_DIR)/4_equiv EQUIV_STRICT=1 \
	$(STAMP) $(ECO_DIR)/4_equiv.sha256 \
	  --inputs $(ECO_RTL_FILES) $(ECO_DIR)/views/$(TOP).v $(SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/stages tools/equiv.py \
	    tools/findings.py \
	    $(LIB_FILES) \
	  --log $(ECO_LOGS)/4_equiv.log \
	  -- $(EQUIV)

# WINDOW PROOF
# The patched window against the released one from reset, with the released RTL's open values free:
# the patch changes nothing at the window's ports in any state that a reset reaches.
WINDOW_FILES := rtl/cpr_window.sv rtl/cpr_clock_gate.sv
ECO_PROOF_DIR := $(ECO_DIR)/window_proof

eco_proof: eco_rtl
	RELEASED_FILES="$(WINDOW_FILES)" PATCHED_FILES="$(foreach file,$(WINDOW_FILES),$(call eco_file,$(file)))" \
	PROOF_DIR=$(ECO_PROOF_DIR) $(WINDOW_PROOF)

# Each case in tests/cases/window_proof is a fault that the proof must find: a patch named both_* goes
# into the released and the patched window, one named patched_* into the patched window alone. A case
# passes when the proof fails with a difference found: a difference that rests on an x of the
# released RTL ends as no answer (exit 2) and is named so. A pass, or a failure without a difference,
# fails the case.
WINDOW_CASES := $(wildcard tests/cases/window_proof/*.patch)

eco_proof_cases: eco_rtl
	@status=0; for case in $(WINDOW_CASES); do \
	  name=$$(basename $$case .patch); dir=$(ECO_DIR)/window_cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/released $$dir/patched; \
	  cp rtl/cpr_window.sv $$dir/released/; cp $(ECO_DIR)/rtl/cpr_window.sv $$dir/patched/; \
	  targets="$$dir/patched/cpr_window.sv"; \
	  case $$name in both_*) targets="$$dir/released/cpr_window.sv $$targets";; patched_*) ;; \
	    *) echo "window case $$name: the name says neither both_ nor patched_"; status=1; continue;; esac; \
	  for target in $$targets; do patch --fuzz=0 --no-backup-if-mismatch $$target < $$case || status=1; done; \
	  RELEASED_FILES="$$dir/released/cpr_window.sv rtl/cpr_clock_gate.sv" \
	  PATCHED_FILES="$$dir/patched/cpr_window.sv rtl/cpr_clock_gate.sv" PROOF_DIR=$$dir/proof \
	    $(WINDOW_PROOF) > $$dir/proof.log 2>&1; result=$$?; \
	  grep '^window proof' $$dir/proof.log; \
	  if [ $$result -ne 0 ] && grep -q '^window proof: .* difference found' $$dir/proof.log; then \
	    echo "window case $$name: difference found, as it should be (exit $$result)"; \
	  else echo "window case $$name: MISS, the proof ended with exit $$result and no difference"; status=1; fi; \
	done; exit $$status

# PICTURE
# The ECO's routed layout, with every cell that the released DEF lacks highlighted.
eco_picture: eco
	mkdir -p doc/images $(ECO_LOGS)
	PICTURE_DEF=$(ECO_DIR)/6_final.def PICTURE_START_DEF=$(FLOW_DIR)/6_final.def \
	  PICTURE=doc/images/cpr_slice_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(ECO_LOGS)/picture.log
