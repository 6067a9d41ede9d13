Pilot queue change, sign-off from a clean checkout
==================================================

A directed run written for DR-24 failed on the signed-off RTL. At P = 8 and D = 132, a 9-word
block, forty 1-word blocks and a 9-word block sent back to back filled the 32 pilot queue entries.
The capture read ``overflow`` set, and the last block never left the slice. Every start took an
entry, and none was freed before the first block was read about 132 cycles later.

A block that ends before its second pilot now gives its entry back when it ends, and a start in
the same cycle takes that entry. Each pilot carries its entry index through the correlator (five
bits beside the CORDIC stages), so its phase is written where the pilot was put. Such a block
leaves with ``sym_out_valid`` low. The change is in ``cpr_pilot_queue``, ``cpr_pilot_correlator``
and ``cpr_atan``. The outline, derived again from the new netlist by the same rule, is unchanged.

R10 ran ``make signoff`` in a fresh clone of commit 69fbdf1, with its own empty build folder. The
flow took about two minutes to the hand-off views and the sign-off command about 23. The verdict::

  SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` held the figures to ``runs/signoff.csv`` from R7, and every own check passed:

::

  scan shift: 9 of 9 chains traced, 10967 of 10967 scan flops, 1761 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  FIGURE stage_slack_spread_ps 114.2
  FIGURE refine_fanout_max 24
  layout figures: 8368 refine-path registers in build/flow/6_final.odb, 0 misses

==========================  ===========  ===========
figure                      R9           R10
==========================  ===========  ===========
setup slack (func, SS)      +37.1 ps     +45.9 ps
hold slack (FF)             +7.5 ps      +8.0 ps
setup slack (shift, SS)     +765 ps      +782 ps
stage slack spread          104.3 ps     114.2 ps
synthesized cells           55,992       55,923
registers                   10,575       10,601
placed cells                61,626       61,355
cell area                   9,423 um2    9,431 um2
SLVT share                  9.9%         10.8%
static IR drop              1.39%        1.35%
power (workload, TT)        39.0 mW      39.1 mW
lines, branches covered     99.5, 98.3%  99.2, 98.3%
mutants caught              29/30,       29/30,
                            18/20        17/20
==========================  ===========  ===========

The new logic left two paths that no traffic inside the envelope reaches, because the queue can
no longer fill: the overflow flag and the interpolator's drop of an entry whose address went by
outside a block. Coverage shows the second as an uncovered branch, and one control mutant in it
survives (``cpr_interpolator.sv:101``). The window's rule for blocks shorter than 9 words is now a
guard too, because no such block reaches the refine path.

The ``rtl`` check again needed the five refine units listed as retimed. 1,572 of 30,249 compare
points rest on random cycles, against 1,582 of 30,165 at R9.
