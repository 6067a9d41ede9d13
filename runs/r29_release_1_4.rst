Release 1.4, release run from a clean checkout
==============================================

R29 is the release run of 1.4: a fresh clone of b42ee00 with an empty build folder, ``signoff
lock``, then ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff``.

* ``signoff lock`` passed in the clone before the run and again after it (51 locked files of the
  lock with the grade's limits file). Both outputs were kept in the run's folder. On a clone of
  5b99bae (release 1.3) the same lock gave "LOCK FAIL", with "1 of 51 locked files are missing or
  changed: signoff/cpr_slice_1g125.limits.toml".
* ``make signoff`` synthesized once, then signed off the released layout and the grade in turn.
  It ended with exit 0 after 67 min 50 s (03:27:49 to 04:35:39 UTC).
* ``make handoff`` built both sets, 13 files each, in 54 s, passed the floorplan, abstract and GDS
  quarter checks of each, and found the grade's LEF to be the released layout's byte for byte.
  It ended with exit 0.

===================================  ==================================  ==================================
figure                               released layout (``cpr_slice``)     grade (``cpr_slice_1g125``)
===================================  ==================================  ==================================
verdict under the release bars       SIGNOFF PASS, 29 passed             SIGNOFF PASS, 29 passed
not applicable                       frozen, antenna, rebuilt,           frozen, antenna, rebuilt,
                                     levels, faults                      levels, faults
goals (power goal) / record          5 of 5 (26.207 <= 26.21) / 18       5 of 5 (27.981 <= 27.99) / 18
                                     of 18                               of 18
setup at SS, func                    +40.1 ps                            +24.7 ps
hold at FF, both modes               +6.8 ps                             +9.3 ps
power, workload at TT                26.21 mW                            27.98 mW
static drop, worst rail              1.23%                               1.20%
placed cells with spares / area      61,678 / 9,387.0 um2                62,233 / 9,432.0 um2
routed DEF MD5                       27401c2c57760495b121963d6339b620    7dc57ed0e3adac8d63487d3a16297621
LEF MD5                              7e1c8f06ae770666c19877598f8bebeb    7e1c8f06ae770666c19877598f8bebeb
own checks                           all passed                          all passed
routed netlist against the RTL       proved (exit 0)                     proved (exit 0)
===================================  ==================================  ==================================

The released layout's routed DEF is R25's byte for byte, and the grade's is R27's and R28's. The
own checks on each database are the scan shift (9 of 9 chains, 11,026 scan flops), reset x on the
RTL and the netlist, the layout figures (0 misses), the queue probe (12 of 12 runs, each layout on
its own vectors and period) and the ``scan_en`` report; the power breakdown was written for each.
