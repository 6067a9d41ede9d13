Release 1.5, release run from a clean checkout
==============================================

R34 is the release run of 1.5: a fresh clone of e49f671 with an empty build folder, ``signoff
lock``, then ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff``.

* ``signoff lock`` passed in the clone before the run and again after it. The lock is that of 1.4,
  and it also passed on a clone of b42ee00 (release 1.4).
* ``make signoff`` synthesized the shared netlist once, then signed off the released layout, the
  grade and the derivative in turn, each with its own checks, power breakdown and strict
  equivalence. It ended with exit 0 after 84 min 13 s (15:33:18 to 16:57:31 UTC).
* ``make handoff`` built the three sets, 13 files each, in 75 s, passed the floorplan, abstract and
  GDS quarter checks of each, and found the grade's and the derivative's LEF to be the released
  layout's byte for byte. It ended with exit 0.
* CI (``.ci/run`` with an empty HOME) passed on a separate clone of e49f671 in 755 s, run beside
  the release run.

===================================  ====================  ====================  ====================
figure                               released layout       grade                 derivative
===================================  ====================  ====================  ====================
verdict under the release bars       SIGNOFF PASS, 29      SIGNOFF PASS, 29      SIGNOFF PASS, 29
                                     passed                passed                passed
power goal                           26.207 <= 26.21       27.981 <= 27.99       20.287 <= 20.29
goals / record                       5 of 5 / 18 of 18     5 of 5 / 18 of 18     5 of 5 / 18 of 18
setup at SS, func                    +40.1 ps              +24.7 ps              +26.2 ps
hold at FF, both modes               +6.8 ps               +9.3 ps               +9.5 ps
setup at SS, shift                   +706.5 ps             +641.9 ps             +720.0 ps
power, workload at TT                26.21 mW              27.98 mW              20.29 mW
static drop, worst rail              1.23%                 1.20%                 0.98%
placed cells with spares             61,678                62,233                61,961
cell area                            9,387.0 um2           9,432.0 um2           9,450.2 um2
routed DEF MD5                       27401c2c...           7dc57ed0...           b18df72e...
LEF MD5                              7e1c8f06...           7e1c8f06...           7e1c8f06...
own checks                           all passed            all passed            all passed
routed netlist against the RTL       proved (exit 0)       proved (exit 0)       proved (exit 0)
===================================  ====================  ====================  ====================

The released layout's routed DEF is R25's byte for byte (27401c2c57760495b121963d6339b620), the
grade's is R28's (7dc57ed0e3adac8d63487d3a16297621) and the derivative's is R32's
(b18df72ea40df41df829505ae41a02b6). All three LEF abstracts are 7e1c8f06ae770666c19877598f8bebeb.
The own checks on each database are the scan shift (9 of 9 chains, 11,026 scan flops in the
released layout and the grade, 11,133 in the derivative), reset x on the RTL and the netlist, the
layout figures (0 misses), the queue probe (12 of 12 runs), the ``scan_en`` report and the clock
views, which compare the derivative's with the released layout's (0 misses).

::

  SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_1g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_2x128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clock views: pass, 0 misses against build/flow/views
  handoff: build/flow_2x128/handoff/cpr_slice.lef is the released layout's LEF byte for byte

Not checked here
----------------

* The refine-path list that the derivative's load check and stage-slack report read is the
  released layout's, which names the released buffer's ``u_buffer.bank_*`` registers. The
  derivative's ``u_buffer.macro_*`` address and enable registers are not in either report.
* The items that the README lists as open stay open. The design-rule deck ran on 61 of 304
  windows, and ASAP7 has no LVS deck.
