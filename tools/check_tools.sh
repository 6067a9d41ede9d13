#!/usr/bin/env bash
# The team's tools and the sign-off command come with the machine, not from a registry, so a missing
# one stops the run here.
set -u
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator yosys openroad klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
