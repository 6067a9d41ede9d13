Release 1.7, release run from a clean checkout
==============================================

R44 is the release run of 1.7: a fresh clone of db98335 with an empty build folder, ``signoff
lock``, then ``make signoff SIGNOFF_ARGS=--release``, ``make handoff``, the check cases (``make
wiring_compare_cases eco_route_cases gds_compare_cases rule_check_cases``), the rectangle's
floorplan check and cases (``make check check_cases OUTLINE=rect``), ``make rule_check`` on each of
the five layouts and ``signoff lock`` again.

* ``signoff lock`` passed in the clone before the run and again after it, with the rectangle's
  locked limits among the locked files.
* ``make signoff`` synthesized the shared netlist and the patched RTL once, then signed off the
  released layout, the grade, the derivative, the ECO and the rectangle in turn, each with its own
  checks, power breakdown, strict equivalence and router rule check, and the ECO with its GDS
  comparison. It ended with exit 0 after 160 min 16 s (01:27:54 to 04:08:10 UTC on 2026-12-22).
  CI ran beside it for its first 18 minutes.
* ``make handoff`` built the five sets, 13 files each, and passed the floorplan, abstract and GDS
  checks of each. The LEFs of the grade, the derivative and the ECO are the released layout's byte
  for byte, and the rectangle's abstract passed its own checks.
* The check cases, the rectangle's 13 floorplan cases and the five rule checks passed or failed as
  they should, and the run ended at 04:19:33.
* CI (``.ci/run`` with an empty HOME) passed on a separate clone of db98335 in 1,103 s, beside the
  release run.

===================================  ===============  ===============  ===============  ===============  ===============
figure                               released         grade            derivative       ECO              rectangle
===================================  ===============  ===============  ===============  ===============  ===============
verdict under the release bars       SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                     29 passed        29 passed        29 passed        30 passed        29 passed
power goal                           26.207 <= 26.21  27.981 <= 27.99  20.316 <= 20.32  26.207 <= 26.21  26.336 <= 26.34
goals / record                       5 of 5 / 18      5 of 5 / 18      5 of 5 / 18      10 of 10 / 18    5 of 5 / 18
                                     of 18            of 18            of 18            of 18            of 18
setup at SS, func                    +40.1 ps         +24.7 ps         +32.0 ps         +40.1 ps         +32.7 ps
hold at FF, both modes               +6.8 ps          +9.3 ps          +7.7 ps          +6.8 ps          +6.2 ps
static drop, VDD / VSS               1.23% / 1.17%    1.20% / 1.00%    0.96% / 0.71%    1.23% / 1.17%    1.20% / 1.26%
die area                             27,874 um2       27,874 um2       27,874 um2       27,874 um2       20,823 um2
router rule check                    0                0                0                0                0
routed DEF MD5                       27401c2c...      7dc57ed0...      bdbb94c4...      7a7de949...      6e77c27b...
LEF MD5                              7e1c8f06...      7e1c8f06...      7e1c8f06...      7e1c8f06...      04bcabdc...
===================================  ===============  ===============  ===============  ===============  ===============

The routed DEFs are R25's, R28's, R36's, R38's and R42's byte for byte
(27401c2c57760495b121963d6339b620, 7dc57ed0e3adac8d63487d3a16297621,
bdbb94c4cafde8cbb6bf08c3bad8eec7, 7a7de949b27cfc47b46e378d7bd8d3c6 and
6e77c27b39a8283000f5749855e50621). The four L abstracts are 7e1c8f06ae770666c19877598f8bebeb and
the rectangle's is R42's, 04bcabdc14bf249cc39836c9c9a187ae. The ECO's GDS comparison passed with the
same re-cut masks as R39 (V1 to V6 and M2 to M7) and no kept layer changed.

Own checks of the rectangle, from the run's log::

  SIGNOFF PASS cpr_slice_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan shift: 9 of 9 chains traced, 11018 of 11018 scan flops, 1770 cycles a clock, 0 misses
  layout figures: 8535 refine-path registers in build/flow_rect/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses

The other four layouts' own checks printed R39's lines. Every layout's reset check, power breakdown
and strict equivalence passed, and each rule check read ``PASS  0 violations``.

Rule check cases::

  rule case base: passes as it should
  rule case missing: stops as it should: rule check: no database build/checks/rule_check/missing.odb
  rule case short: fails as it should: Short            M3           1
  rule case raw_cut: stops as it should: ERROR rule check: ... lacks its closing count line, the check did not finish
  rule case raw_empty: stops as it should: ERROR rule check: ... is empty
  rule case raw_miscount: stops as it should: ERROR rule check: ... lists 2 violations, the router counted 3
  rule case raw_unparsed: stops as it should: ERROR rule check: ...:2: unparsed line

Not checked here
----------------

* The rectangle's hand-off set was built and checked, but no top has read its abstract or balanced
  its tree to its views.
* The notes of every sign-off run are those of R39 and R42: the deck's windows (61 of 304 in the L,
  46 of 228 in the rectangle), the RTL check's random compare points and the SRAM's typical-only
  views.
