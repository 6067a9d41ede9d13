Record run of the power levers from a clean checkout
====================================================

R24 runs ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit d7c31d2 with an empty build
folder. Against R23's commit it adds the floorplan's new utilization rule (at most 53.5%, no lower
bound), the power breakdown by cell class and corner, the list of registers with a load enable,
the records of R22 and R23, and takes the rows of the removed ECO configuration out of
``runs/signoff.csv``. No setting of any stage changed. The
whole target, flow included, took 2,284 s.

Verdict::

  SIGNOFF PASS cpr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The target ended with exit 0. The own checks passed (scan shift 9 of 9 chains, 11,026 scan flops,
reset x 0 unknown, layout figures 0 misses, queue probe 12 of 12 runs), the power breakdown ran, and
the strict equivalence of the routed netlist with the RTL proved (exit 0).

The routed DEF is byte for byte R23's (MD5 27401c2c57760495b121963d6339b620), and every sign-off
figure equals R23's: setup +40.1 ps at SS, hold +6.8 ps at FF in both modes, 26.21 mW, 9,387.0 um2
of cells and 61,678 placed cells (60,898 without the spares). The before-and-after table against
release 1.2 is in R23's record, and ``runs/signoff.csv`` now holds R24's figures for the one
configuration. The LEF abstract is byte for byte that of 1.2.

The goal on ``power_mw`` in ``signoff/cpr_slice.toml`` is set after this run at 26.21 mW, the
figure of R24 (26.2069 mW) rounded up to the figure's last recorded digit. The release run is held
to it.
