Record run of the 1.125 GHz grade from a clean checkout
=======================================================

R28 is ``make signoff_layout GRADE=1g125 SIGNOFF_ARGS=--record`` in a fresh clone of 14a6a67 with
an empty build folder. The clone first built the shared synthesized netlist in ``build/flow``, then
the grade's layout from the floorplan on. ``signoff lock`` passed in the clone before the run.

* SIGNOFF PASS for ``cpr_slice_1g125``: 28 passed, not applicable frozen, antenna, rebuilt, levels,
  faults and record (``--record`` writes the record instead of holding the run to it).
* Every own check passed, the power breakdown was written, and the routed netlist proved equivalent
  to the RTL (exit 0). The target ended with exit 0 after 39 min 4 s.
* The grade's routed DEF is R27's byte for byte (MD5 7dc57ed0e3adac8d63487d3a16297621), and every
  figure of the sign-off report equals R27's but the RTL simulation's run time.
* ``runs/signoff.csv`` gained the grade's 16 rows and kept the released layout's 16 rows of R24,
  whose layout is unchanged. It now holds both configurations.

The figures are R27's: setup +24.7 ps at SS in the functional mode and +641.9 ps in shift mode,
hold +9.3 ps at FF in both modes, power 27.981 mW on the workload at TT, drop 1.20% / 1.00%, cell
area 9,432.0 um2, 62,233 placed cells with the 780 spares, wire 272,057 um. The grade's configuration
now holds a goal of at most 27.99 mW on ``power_mw``, set from this run, the last full run before
the release run.
