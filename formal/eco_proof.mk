# ECO PROOF
# The patched configuration unit against the released one, on the same inputs from the same reset, up
# to the first cycle in which the ECO's term can apply a setting. The proof must pass. Each patch in
# tests/cases/eco_proof spoils a copy of the patched unit, and the proof must fail on it with a trace
# from the reset to a cycle in which an output differs. The runs go side by side, each in its own
# folder.
ECO_PROOF_DIR := build/flow_eco2/proof
ECO_PROOF_CASES := $(sort $(wildcard tests/cases/eco_proof/*.patch))
ECO_PROOF_MITER := formal/eco_config_miter.sv

# The proof in folder $(1) of the patched unit $(2), which leaves its exit status beside its log.
ECO_PROOF_RUN = (RELEASED_CONFIG=$(ECO_PROOF_DIR)/released/cpr_config.sv PATCHED_CONFIG=$(2) \
  sby -f -d $(ECO_PROOF_DIR)/$(1) formal/eco_config.sby > $(ECO_PROOF_DIR)/$(1).log 2>&1; \
  echo $$? > $(ECO_PROOF_DIR)/$(1).status)

.PHONY: eco_proof
eco_proof: eco_sources
	rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)/released
	@grep -q '^  parameter int TEST_PHASES = $(TEST_PHASES)$$' $(ECO_PROOF_MITER) \
	  || { echo "$(ECO_PROOF_MITER) must take TEST_PHASES = $(TEST_PHASES), as the slice does"; exit 1; }
	sed 's/^module cpr_config #/module cpr_config_released #/' rtl/cpr_config.sv > $(ECO_PROOF_DIR)/released/cpr_config.sv
	grep -q '^module cpr_config_released #' $(ECO_PROOF_DIR)/released/cpr_config.sv
	@if cmp -s rtl/cpr_config.sv $(ECO_SOURCE_DIR)/rtl/cpr_config.sv; then echo "the ECO leaves cpr_config.sv as released"; exit 1; fi
	for case in $(ECO_PROOF_CASES); do \
	  name=$$(basename $$case .patch); mkdir -p $(ECO_PROOF_DIR)/src/$$name/rtl; \
	  cp $(ECO_SOURCE_DIR)/rtl/cpr_config.sv $(ECO_PROOF_DIR)/src/$$name/rtl/ \
	    && patch --quiet --forward -p1 -d $(ECO_PROOF_DIR)/src/$$name < $$case || exit 1; \
	  if cmp -s $(ECO_SOURCE_DIR)/rtl/cpr_config.sv $(ECO_PROOF_DIR)/src/$$name/rtl/cpr_config.sv; then \
	    echo "eco proof case $$name: the patch changes nothing"; exit 1; \
	  fi; \
	done
	@$(call ECO_PROOF_RUN,eco2,$(ECO_SOURCE_DIR)/rtl/cpr_config.sv) & \
	for case in $(ECO_PROOF_CASES); do \
	  name=$$(basename $$case .patch); \
	  $(call ECO_PROOF_RUN,$$name,$(ECO_PROOF_DIR)/src/$$name/rtl/cpr_config.sv) & \
	done; wait
	@status=0; \
	time=$$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: //p' $(ECO_PROOF_DIR)/eco2.log); \
	if [ "$$(cat $(ECO_PROOF_DIR)/eco2.status)" = 0 ] && grep -q 'DONE (PASS, rc=0)' $(ECO_PROOF_DIR)/eco2.log; then \
	  echo "eco proof eco2: passes as it should, in $$time"; \
	else echo "eco proof eco2: MISS, exit $$(cat $(ECO_PROOF_DIR)/eco2.status), see $(ECO_PROOF_DIR)/eco2.log"; status=1; fi; \
	grep -E 'summary: .*(returned|successful)|DONE' $(ECO_PROOF_DIR)/eco2.log | sed 's/.*\] /  /'; \
	for case in $(ECO_PROOF_CASES); do \
	  name=$$(basename $$case .patch); log=$(ECO_PROOF_DIR)/$$name.log; \
	  time=$$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: //p' $$log); \
	  if [ "$$(cat $(ECO_PROOF_DIR)/$$name.status)" = 2 ] && grep -q 'DONE (FAIL, rc=2)' $$log \
	    && grep -q 'counterexample trace \[basecase\]' $$log && [ -s $(ECO_PROOF_DIR)/$$name/engine_0/trace.vcd ] \
	    && grep 'failed assertion .* step [0-9]*$$' $$log | grep -v registers_equal | grep -q '_equal at'; then \
	    echo "eco proof case $$name: fails as it should, in $$time"; \
	  else echo "eco proof case $$name: MISS, exit $$(cat $(ECO_PROOF_DIR)/$$name.status), see $$log"; status=1; fi; \
	  grep -E 'summary: .*(returned|counterexample|failed assertion)|DONE' $$log | sed 's/.*\] /  /'; \
	done; exit $$status
