Release 1.6, release run from a clean checkout
==============================================

R39 is the release run of 1.6: a fresh clone of 3c40a6c with an empty build folder, ``signoff
lock``, then ``make signoff SIGNOFF_ARGS=--release``, ``make handoff``, the ECO stage's check cases
(``make wiring_compare_cases eco_route_cases gds_compare_cases``) and ``signoff lock`` again.

* ``signoff lock`` passed in the clone before the run and again after it. The lock is that of 1.5.
* ``make signoff`` synthesized the shared netlist and the patched RTL once, then signed off the
  released layout, the grade, the derivative and the ECO in turn, each with its own checks, power
  breakdown and strict equivalence, and the ECO with its GDS comparison. It ended with exit 0 after
  119 min 45 s (20:21:55 to 22:21:40 UTC).
* ``make handoff`` built the four sets, 13 files each, passed the floorplan, abstract and GDS quarter
  checks of each, and found the other three LEFs to be the released layout's byte for byte. It
  ended with exit 0 at 22:23:45.
* The check cases of the ECO stage failed and passed as they should (see below), and ended with
  exit 0 at 22:33:40.
* CI (``.ci/run`` with an empty HOME) passed on a separate clone of 3c40a6c in 1,078 s, run beside
  the release run.

===================================  ===============  ===============  ===============  ===============
figure                               released         grade            derivative       ECO
===================================  ===============  ===============  ===============  ===============
verdict under the release bars       SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                     29 passed        29 passed        29 passed        30 passed
power goal                           26.207 <= 26.21  27.981 <= 27.99  20.316 <= 20.32  26.207 <= 26.21
goals / record                       5 of 5 / 18      5 of 5 / 18      5 of 5 / 18      10 of 10 / 18
                                     of 18            of 18            of 18            of 18
setup at SS, func                    +40.1 ps         +24.7 ps         +32.0 ps         +40.1 ps
hold at FF, both modes               +6.8 ps          +9.3 ps          +7.7 ps          +6.8 ps
setup at SS, shift                   +706.5 ps        +641.9 ps        +726.0 ps        +706.5 ps
static drop, worst rail              1.23%            1.20%            0.96%            1.23%
placed cells with spares             61,678           62,233           61,452           61,678
routed DEF MD5                       27401c2c...      7dc57ed0...      bdbb94c4...      7a7de949...
===================================  ===============  ===============  ===============  ===============

The routed DEFs are R25's, R28's, R36's and R38's byte for byte (27401c2c57760495b121963d6339b620,
7dc57ed0e3adac8d63487d3a16297621, bdbb94c4cafde8cbb6bf08c3bad8eec7 and
7a7de949b27cfc47b46e378d7bd8d3c6), and every LEF abstract is 7e1c8f06ae770666c19877598f8bebeb. The
ECO's frozen check passed its 11 items with ``nets_rerouted`` 10 and no cell added, removed, moved
or resized.

Own checks, from the run's log::

  scan shift: 9 of 9 chains traced, 11026 of 11026 scan flops, 1704 cycles a clock, 0 misses   (released, ECO)
  scan shift: 9 of 9 chains traced, 11148 of 11148 scan flops, 1742 cycles a clock, 0 misses   (derivative)
  layout figures: 8592 refine-path registers in build/flow_2x128/6_final.odb, 0 misses
  clock views: pass, 0 misses against build/flow/views                                         (derivative, ECO)
  nets: 67705 and 67709, 10 differ in pins and 10 in wiring, 10 allowed to differ
  re-cut masks: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  PASS  no kept layer differs

Every layout's layout figures, queue probe, reset check and strict equivalence passed.

Check cases of the ECO stage::

  wiring case shifted_wire: fails as it should: FAIL  wiring of _000003_ differs outside the allowed list
  route_unlisted_net: fails as it should: ... _000003_ has pins but no wiring, and is not in the list
  splice_own_wiring: passes as it should, the DEF comes back byte for byte
  check_short: fails as it should: ... the spliced layout has 4 router violations
  gds case moved_cell: exit 1 as it should, 19 FAIL lines: FAIL  M1 (19/0) is kept and differs
  gds case m3_wire: exit 0 as it should, 0 FAIL lines: re-cut masks: M3
