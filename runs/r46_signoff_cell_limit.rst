Sign-off of the five layouts under the cell limit of 50,000
===========================================================

R46 signs off the five layouts from a fresh clone of 6c86e06, whose locked limits plan 50,000 cells,
with an empty build folder: ``signoff lock``, ``make signoff SIGNOFF_ARGS=--release`` and ``signoff
lock`` again. It ran from 15:41:56 to 17:05:26 UTC on 2026-12-22, and ``make signoff`` exited 0.
The commits after 6c86e06 change only documents and run records. CI ran beside it twice on clones
of bfb4f7d: the first ended with status 2 when sign-off's mutant check of the ECO could not start a
bench (``prlimit: failed to execute .../test=workload.sh: Text file busy``), and the second passed
in 574 s.

* ``signoff lock`` passed before and after the run (0 of 52 locked files missing or changed), and
  each sign-off's own lock check passed.
* ``make signoff`` synthesized the shared netlist and the ECO's patched RTL, then signed off the
  released layout, the grade, the derivative, the ECO and the rectangle in turn, each with its own
  checks, power breakdown, strict equivalence and router rule check, and the ECO with its GDS
  comparison. No layout wrote a miss.

===================================  ===============  ===============  ===============  ===============  ===============
figure                               released         grade            derivative       ECO              rectangle
===================================  ===============  ===============  ===============  ===============  ===============
verdict under the release bars       SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                     29 passed        29 passed        29 passed        30 passed        29 passed
size (bar 75,000), synth_cells       pass, 56,086     pass, 56,086     pass, 55,954     pass, 55,585     pass, 56,086
power (mW)                           26.207           27.981           20.316           26.207           26.336
goals / record                       5 of 5 / 18      5 of 5 / 18      5 of 5 / 18      10 of 10 / 18    5 of 5 / 18
                                     of 18            of 18            of 18            of 18            of 18
setup at SS, func                    +40.1 ps         +24.7 ps         +32.0 ps         +40.1 ps         +32.7 ps
hold at FF, both modes               +6.8 ps          +9.3 ps          +7.7 ps          +6.8 ps          +6.2 ps
router rule check                    0                0                0                0                0
routed DEF MD5                       27401c2c...      7dc57ed0...      bdbb94c4...      7a7de949...      6e77c27b...
===================================  ===============  ===============  ===============  ===============  ===============

The routed DEFs are R44's byte for byte (27401c2c57760495b121963d6339b620,
7dc57ed0e3adac8d63487d3a16297621, bdbb94c4cafde8cbb6bf08c3bad8eec7,
7a7de949b27cfc47b46e378d7bd8d3c6 and 6e77c27b39a8283000f5749855e50621), so the layout figures are
R44's. Each verdict line, from the run's log::

  SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_1g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_2x128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run here
------------

* ``make handoff``, the check cases and the rectangle's floorplan cases were not run again; R44 ran
  them on the same layouts.
* The notes of every sign-off run are those of R44: the deck's windows (61 of 304 in the L, 46 of
  228 in the rectangle), the RTL check's random compare points and the SRAM's typical-only views.
