Release 1.3, release run from a clean checkout
==============================================

R25 is the release run of commit 5b99bae: ``make signoff SIGNOFF_ARGS=--release`` and then ``make
handoff`` in a fresh clone with an empty build folder. The lock check passed in the clone before the
run. The sign-off target took 2,086 s, flow included, and the hand-off 22 s.

Verdict::

  SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed

The goals include the power goal of this release (26.207 mW, at most 26.21). The record check held
every figure to R24's. The target ended with exit 0: the own checks passed (scan shift 9 of 9
chains, 11,026 scan flops, reset x 0 unknown on the RTL and the netlist, layout figures 0 misses,
queue probe 12 of 12 runs), the power breakdown ran, and the strict equivalence of the routed
netlist with the RTL proved (exit 0).

The routed DEF is byte for byte R23's and R24's (MD5 27401c2c57760495b121963d6339b620), so every
figure of R24 stands: setup +40.1 ps at SS, hold +6.8 ps at FF in both modes, 26.21 mW on the
workload at TT. ``make handoff`` built all 13 files and passed its checks of the abstract, the GDS
quarter and the floorplan. The hand-off LEF is byte for byte that of releases 1.1 and 1.2 (MD5
7e1c8f06ae770666c19877598f8bebeb), and the views give the ``clk`` insertion of the integration
notes (214/178 ps at SS, 130/108 ps at FF).
