SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := cpr_slice
TEST_PHASES := $(shell sed -n 's/.*parameter int TEST_PHASES = \([0-9]*\).*/\1/p' rtl/cpr_slice.sv)
THREADS := 4

# LAYOUTS
# The released layout runs clk at 941 ps. GRADE=1g125 builds the 1.125 GHz grade (888 ps) from the same
# scripts and the same synthesized netlist, with its own constraints, configuration, design file,
# settings and build folders. DERIVATIVE=2x128 builds the derivative with two 256 x 128 SRAMs from its
# own design file and netlist, at 941 ps. Each layout's files carry its suffix.
# ECO=eco2 builds the metal-only ECO of the released layout from its routed database, with the patched
# RTL, model and testbench copies that eco/ makes, in its own folders. OUTLINE=rect lays the released
# design, netlist and constraints out again in a rectangle of the L's height.
GRADE ?=
DERIVATIVE ?=
ECO ?=
OUTLINE ?=
ifneq ($(word 2,$(GRADE) $(DERIVATIVE) $(ECO) $(OUTLINE)),)
$(error give at most one of GRADE, DERIVATIVE, ECO and OUTLINE)
endif
CONSTRAINT_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(DERIVATIVE),_$(DERIVATIVE))
DESIGN_SUFFIX := $(CONSTRAINT_SUFFIX)$(if $(ECO),_$(ECO))
LAYOUT_SUFFIX := $(DESIGN_SUFFIX)$(if $(OUTLINE),_$(OUTLINE))
CASE_SUFFIX := $(if $(GRADE),_$(GRADE))
RELEASED_FLOW_DIR := build/flow
FLOW_DIR ?= $(RELEASED_FLOW_DIR)$(LAYOUT_SUFFIX)
DESIGN_FILE := design$(DESIGN_SUFFIX).json
LIMITS_FILE := signoff/cpr_slice$(if $(GRADE),_$(GRADE))$(if $(OUTLINE),_$(OUTLINE)).limits.toml
CLK_PERIOD_PS := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(DESIGN_FILE)"))["clocks"] if c["port"] == "clk"][0] * 1000)')

# SRAM
MACRO := fakeram_256x64
MACRO_MODEL := tb/models/fakeram_256x64.sv
MACRO_COUNT := 4
MACRO_SLOTS :=
ifeq ($(DERIVATIVE),2x128)
MACRO := fakeram_256x128
MACRO_MODEL := tb_2x128/models/fakeram_256x128.sv
MACRO_COUNT := 2
# The two columns of the released cluster, each macro flush with the top of the upper arm's core.
MACRO_SLOTS := 26.730 93.264 MY 57.456 93.264 R0
endif

# OUTLINE
# The L's outline, slots and pin spans are the floorplan's defaults. The rectangle keeps the L's
# symbol pin span and takes the cluster at the slots that its placement record chose.
OUTLINE_ARGS :=
ifeq ($(OUTLINE),rect)
OUTLINE_ARGS := --outline rect --symbol-pins 3.08 87.10
MACRO_SLOTS := 26.730 92.304 MY 57.456 92.304 R0 26.730 135.264 MY 57.456 135.264 R0
endif

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/$(MACRO).lef
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Logic comes from LVT and SLVT, flops from LVT alone. The SRAM's view is read last, since the first
# Liberty file sets the units.
kit_logic = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
LIB_FILES := $(call kit_logic,LVT,SS) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(call kit_logic,SLVT,SS) $(LIB_DIR)/$(MACRO).lib

# Flops without a scan twin and the scan flops themselves (placed by the scan swap) are barred. The
# kit's fractional-drive cells are barred for pin access, as in its own flow, and so are its larger
# DC clock gates. The clock-tree stage sizes each clock gate from ICGx1 to ICGx5 for its load.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* ICGx*DC*

export TOP TEST_PHASES THREADS PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS MAKE_TRACKS LIB_FILES DONT_USE_CELLS MACRO

# DESIGN
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
FUNC_SDC := constraints/cpr_slice$(CONSTRAINT_SUFFIX)_func.sdc
SHIFT_SDC := constraints/cpr_slice$(CONSTRAINT_SUFFIX)_shift.sdc
FLOW_SDC := constraints/cpr_slice$(CONSTRAINT_SUFFIX)_flow.sdc
SIGNOFF := signoff/cpr_slice$(LAYOUT_SUFFIX).toml

STAMP := python3 flow/stamp.py
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
# Every grade starts from the netlist synthesized for 941 ps, in the released layout's folder. The
# derivative has RTL of its own, and so its own netlist.
SYNTH_FLOW_DIR := $(if $(GRADE)$(OUTLINE),$(RELEASED_FLOW_DIR),$(FLOW_DIR))
SYNTH_SDC := constraints/cpr_slice$(if $(DERIVATIVE),_$(DERIVATIVE))_flow.sdc
SYNTH_FUNC_SDC := constraints/cpr_slice$(if $(DERIVATIVE),_$(DERIVATIVE))_func.sdc
SYNTH_DIR := $(SYNTH_FLOW_DIR)/1_synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth floorplan place check check_cases early equiv final_equiv bench ci signoff picture

# ECO SOURCES
# Each patch in eco/ applies to a copy of the file that its header names, in the ECO's source folder.
# Files that a patched copy needs beside it are copied unchanged.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIES := model/__init__.py
ECO_SOURCE_DIR := build/flow_eco2/src

.PHONY: eco_sources
eco_sources:
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	for file in $(ECO_COPIES); do mkdir -p $(ECO_SOURCE_DIR)/$$(dirname $$file) && cp $$file $(ECO_SOURCE_DIR)/$$file || exit 1; done
	for patch in $(ECO_PATCHES); do \
	  file=$$(sed -n 's|^+++ b/||p' $$patch | head -1); \
	  mkdir -p $(ECO_SOURCE_DIR)/$$(dirname $$file) && cp $$file $(ECO_SOURCE_DIR)/$$file \
	    && patch --quiet --forward -p1 -d $(ECO_SOURCE_DIR) < $$patch || exit 1; \
	done

# ECO VECTORS
# The patched generator writes the vectors of every run of the ECO's design file beside its copy, and
# each file must equal the committed one byte for byte. Each sed script in tests/cases/eco_vectors
# spoils a copy of the committed file that its first comment names, and the comparison must find it.
ECO_VECTOR_DIR := $(ECO_SOURCE_DIR)/tests/cases
ECO_VECTOR_FAULTS := $(wildcard tests/cases/eco_vectors/*.sed)

.PHONY: eco_vectors
eco_vectors: eco_sources
	@test -n "$(ECO)" || { echo "eco_vectors needs ECO=eco2"; exit 1; }
	python3 $(ECO_SOURCE_DIR)/tests/gen_cases.py --test-phases $(TEST_PHASES)
	@status=0; \
	runs=$$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))'); \
	for run in $$runs; do for kind in stim exp; do \
	  if cmp -s $(ECO_VECTOR_DIR)/$$run.$$kind tests/cases/$$run.$$kind; then echo "eco vectors $$run.$$kind: same"; \
	  else echo "eco vectors $$run.$$kind: DIFFER from tests/cases"; status=1; fi; \
	done; done; \
	for fault in $(ECO_VECTOR_FAULTS); do \
	  name=$$(basename $$fault .sed); file=$$(sed -n '1s/^# file: //p' $$fault); \
	  sed -f $$fault tests/cases/$$file > $(ECO_VECTOR_DIR)/$$name.spoiled; \
	  if [ -n "$$file" ] && ! cmp -s $(ECO_VECTOR_DIR)/$$name.spoiled $(ECO_VECTOR_DIR)/$$file; then \
	    echo "eco vector fault $$name: found in $$file"; \
	  else echo "eco vector fault $$name: MISS, the spoiled copy of '$$file' equals the generated one"; status=1; fi; \
	done; exit $$status

# SYNTHESIS
synth: $(if $(ECO),eco_sources)
	@mkdir -p $(SYNTH_DIR) $(SYNTH_FLOW_DIR)/logs
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SYNTH_SDC) SYNTH_DIR=$(SYNTH_DIR) \
	$(STAMP) $(SYNTH_FLOW_DIR)/1_synth.sha256 \
	  --inputs $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_FUNC_SDC) tools/synth.tcl $(LIB_FILES) $(TECH_LEF) $(SC_LEF) \
	    $(ADDITIONAL_LEFS) \
	  --values "TEST_PHASES=$(TEST_PHASES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(NETLIST) --log $(SYNTH_FLOW_DIR)/logs/1_synth.log \
	  -- $(SYNTH)

# FLOORPLAN
# The ECO keeps the released layout's floorplan and placement, and reads them from its folder.
BASE_FLOW_DIR := $(if $(ECO),$(RELEASED_FLOW_DIR),$(FLOW_DIR))
FLOORPLAN_VARS := $(BASE_FLOW_DIR)/2_floorplan_vars.tcl

floorplan: synth
	@mkdir -p $(LOGS)
	NETLIST=$(NETLIST) FLOORPLAN_VARS=$(FLOORPLAN_VARS) RESULTS_DIR=$(FLOW_DIR) \
	$(STAMP) $(FLOW_DIR)/2_floorplan.sha256 \
	  --inputs $(NETLIST) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	    $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(MAKE_TRACKS) \
	  $(if $(MACRO_SLOTS),--values "MACRO=$(MACRO)" "MACRO_SLOTS=$(MACRO_SLOTS)" $(if $(OUTLINE_ARGS),"OUTLINE_ARGS=$(OUTLINE_ARGS)")) \
	  --outputs $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def --log $(LOGS)/2_floorplan.log \
	  -- bash -o pipefail -c 'python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(LIB_FILES) \
	    --macro-lef $(ADDITIONAL_LEFS) --macro $(MACRO) $(if $(MACRO_SLOTS),--slots $(MACRO_SLOTS)) $(OUTLINE_ARGS) \
	    --output $(FLOORPLAN_VARS) && $(PNR) flow/floorplan.tcl'

# PLACEMENT
place: floorplan
	SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS) FLOORPLAN_VARS=$(FLOORPLAN_VARS) \
	$(STAMP) $(FLOW_DIR)/3_place.sha256 \
	  --inputs $(FLOW_DIR)/2_floorplan.odb $(FLOORPLAN_VARS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	    $(FLOW_SDC) $(FUNC_SDC) \
	    $(LIB_FILES) $(PLATFORM_DIR)/setRC.tcl \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  --outputs $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v --log $(LOGS)/3_place.log \
	  -- $(PNR) flow/place.tcl

# CHECKS
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --vars $(FLOORPLAN_VARS) \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --limits $(LIMITS_FILE) --macro $(MACRO) --macros $(MACRO_COUNT) \
  --scripts flow/floorplan.tcl flow/pdn.tcl flow/place.tcl

check: place
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/3_place.def

# Each case in tests/cases/floorplan is a sed script that spoils a copy of the placed DEF. The check
# must fail on it with the line that its first comment names. The rectangle adds the cases of its own
# outline in tests/cases/floorplan_rect.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/*.sed $(if $(OUTLINE),tests/cases/floorplan_$(OUTLINE)/*.sed))

check_cases: place
	@mkdir -p $(FLOW_DIR)/check_cases
	@status=0; for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  sed -f $$case $(FLOW_DIR)/3_place.def > $(FLOW_DIR)/check_cases/$$name.def; \
	  $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/check_cases/$$name.def > $(FLOW_DIR)/check_cases/$$name.log 2>&1; \
	  result=$$?; \
	  if [ -n "$$expect" ] && [ $$result -eq 1 ] && grep -q "^FAIL  $$expect" $(FLOW_DIR)/check_cases/$$name.log; then \
	    echo "floorplan case $$name: fails as it should: $$(grep -m1 '^FAIL' $(FLOW_DIR)/check_cases/$$name.log)"; \
	  else echo "floorplan case $$name: MISS, exit $$result without the line '$$expect'"; status=1; fi; \
	done; exit $$status

# The ECO is never placed by this flow, so its early run reads the patched RTL's synthesized netlist.
ifeq ($(ECO),)
early: place
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/3_place.def
else
early: synth
	signoff run $(SIGNOFF) --early $(NETLIST)
endif

# The equivalence of a netlist with the RTL, as stage $(2) of the flow folder. The ECO's netlist is
# the released synthesis's with the patch in spare gates, and its own synthesis of the patched RTL
# guides the proof. Guided by the released synthesis, beside it or alone, the proof had no answer
# after 10 minutes, and guided by the patched one alone it passed in about 30 s.
define equiv_stage
RTL_FILES="$(RTL_FILES)" NETLIST=$(1) STAGES_DIR=$(SYNTH_DIR)/stages EQUIV_DIR=$(FLOW_DIR)/$(2) \
LIB_FILES="$(FINAL_LIB_FILES)" $(STAMP) $(FLOW_DIR)/$(2).sha256 \
  --inputs $(RTL_FILES) $(1) $(SYNTH_DIR)/stages tools/equiv.py tools/findings.py $(FINAL_LIB_FILES) \
  --log $(LOGS)/$(2).log \
  -- $(EQUIV)
endef

equiv: place
	$(call equiv_stage,$(FLOW_DIR)/3_place.v,4_equiv)

# The routed netlist of the hand-off views, with its register copies, against the RTL.
final_equiv: views
	$(call equiv_stage,$(VIEWS_DIR)/$(TOP).v,7_equiv)

# The run has its own folder, so that it never empties a whole run's.
bench: $(if $(ECO),eco_sources)
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench$(LAYOUT_SUFFIX)

# The grade shares the synthesized netlist, the floorplan script and the checks that the released
# layout's line runs on it, and gets its own bench runs, queue probe and early sign-off of its placed
# design. The derivative's line synthesizes, places and checks its own netlist, with the unit test of
# its symbol buffer beside the released one. The ECO's line patches the sources, reproduces its case
# files, proves the patched configuration unit against the released one, probes the setting's
# application in its runs, and runs its bench, queue probe and an early sign-off of the patched RTL's
# netlist. Its layout needs the released routed database, which CI does not build, so make signoff
# takes the rest. The rectangle's line checks its configuration and design, places the released
# synthesis in its outline, checks the floorplan, proves the placed netlist and runs an early sign-off
# of it. Its bench, coverage and mutants are those of the released line, which has the same design file
# and vectors. After the shared synthesis the five lines run side by side.
.PHONY: ci_941 ci_1g125 ci_2x128 ci_eco2 ci_rect design_checks

ci:
	$(MAKE) synth GRADE=
	$(MAKE) -j5 ci_941 ci_1g125 ci_2x128 ci_eco2 ci_rect

ci_941: bench queue_probe place check check_cases equiv early

ci_1g125:
	$(MAKE) bench queue_probe early GRADE=1g125

ci_2x128:
	$(MAKE) bench queue_probe buffer_pair refine_list_cases place check equiv early DERIVATIVE=2x128

ci_eco2:
	$(MAKE) eco_sources ECO=eco2
	$(MAKE) eco_vectors eco_proof setting_probe bench queue_probe early ECO=eco2

ci_rect:
	$(MAKE) design_checks place check check_cases equiv early OUTLINE=rect

design_checks:
	signoff run $(SIGNOFF) --only lock,design --out build/signoff/design$(LAYOUT_SUFFIX)

include flow/backend.mk
include scripts/checks.mk
include scripts/placement.mk
include scripts/rule_check.mk
include formal/eco_proof.mk

# SIGN-OFF
# make signoff rebuilds and signs off the five layouts, the released one at 941 ps, the 1.125 GHz
# grade, the derivative with two 256 x 128 SRAMs, the metal-only ECO of the released one and the
# rectangle, each in a make of its own after the syntheses. make signoff_layout with GRADE,
# DERIVATIVE, ECO or OUTLINE signs off one. For each layout the command runs first, then the own
# checks on the routed database, the power breakdown of the command's report and the strict
# equivalence of the routed netlist with the RTL, and for the ECO the comparison of its GDS with the
# base's. A miss in any of them fails the target. The router's rule check of the routed database is
# one of the rectangle's own checks, and a diagnostic of the four layouts signed off before it. Each
# step is a line of its own, so that make -n only prints the sign-off run.
SIGNOFF_MISSES := build/signoff/misses$(LAYOUT_SUFFIX).txt
# The derivative's and the ECO's reports take sign-off's slow parasitics, the released layouts' those
# of the views.
REPORT_SPEF = $(if $(DERIVATIVE)$(ECO)$(OUTLINE),build/signoff/cpr_slice$(LAYOUT_SUFFIX)/parasitics/SS.spef,$(VIEWS_DIR)/$(TOP)_ss.spef)

.PHONY: signoff_941 signoff_1g125 signoff_2x128 signoff_eco2 signoff_rect signoff_layout

signoff:
	$(MAKE) synth GRADE=
	$(MAKE) synth ECO=eco2
	$(MAKE) -k signoff_941 signoff_1g125 signoff_2x128 signoff_eco2 signoff_rect

signoff_941:
	$(MAKE) signoff_layout GRADE=

signoff_1g125:
	$(MAKE) signoff_layout GRADE=1g125

signoff_2x128:
	$(MAKE) signoff_layout DERIVATIVE=2x128

signoff_eco2:
	$(MAKE) signoff_layout ECO=eco2

signoff_rect:
	$(MAKE) signoff_layout OUTLINE=rect

signoff_layout: final
	@mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	signoff run $(SIGNOFF) $(SIGNOFF_ARGS) || echo "$(SIGNOFF)" >> $(SIGNOFF_MISSES)
	$(MAKE) own_checks CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_DB=$(FLOW_DIR)/6_final.odb \
	  CHECK_SPEF=$(REPORT_SPEF) || echo "own checks of $(FLOW_DIR)" >> $(SIGNOFF_MISSES)
	$(MAKE) power_breakdown CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v || echo "power breakdown" >> $(SIGNOFF_MISSES)
	$(MAKE) final_equiv || echo "final_equiv" >> $(SIGNOFF_MISSES)
	$(MAKE) rule_check || $(if $(OUTLINE),echo "rule_check" >> $(SIGNOFF_MISSES),echo "rule check of $(FLOW_DIR): \
	  violations, an open item of this layout (see $(REPORTS)/rule_check.rpt)")
	$(if $(ECO),$(MAKE) gds_compare || echo "gds_compare" >> $(SIGNOFF_MISSES))
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff $(SIGNOFF): misses in"; cat $(SIGNOFF_MISSES); exit 1; fi

# PICTURE
# The router draws no picture, so OpenROAD itself reads the routed DEF. The second picture marks the
# spare cells.
# The ECO's second picture marks the spare cells that it uses.
PICTURE_SPARES = $(if $(ECO),$(shell sed -n 's/^cell \(spare_[^ ]*\) .*/\1/p' $(REPORTS)/eco_edit.txt),spare_*)

picture: $(ROUTED_STAGE)
	mkdir -p doc/images
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE=doc/images/cpr_slice$(LAYOUT_SUFFIX)_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE=doc/images/cpr_slice$(LAYOUT_SUFFIX)_spares.png PICTURE_MARK='$(PICTURE_SPARES)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture_spares.log
	$(if $(ECO),PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE=doc/images/cpr_slice$(LAYOUT_SUFFIX)_spares_detail.png \
	  PICTURE_MARK='$(PICTURE_SPARES)' PICTURE_ZOOM=6 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture_detail.log)
