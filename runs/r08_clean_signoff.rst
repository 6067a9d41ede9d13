Sign-off from a clean checkout
==============================

R8 ran ``make signoff`` in a fresh clone of commit 1b5de1b, with its own empty build folder, so that
every stage was rebuilt from the committed files. The flow took about three minutes to the hand-off
views and the sign-off command about 18. The verdict::

  SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out identical to R7's (the flow holds its thread counts and seeds), and so did every
figure: setup +37.1 ps at SS, hold +7.5 ps at FF, 61,626 placed cells on 159.300 x 180.360 um.
``record`` held the figures to ``runs/signoff.csv`` from R7. ``rtl`` passed with the five refine
units listed as retimed:

::

  PASS  rtl          7 of 7 items passed, 1109 s
        note: not a full proof: 1582 of 30165 compare points rest on 20000 random cycles

The own checks passed on the final database:

::

  scan shift: 9 of 9 chains traced, 10939 of 10939 scan flops, 1699 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  FIGURE stage_slack_spread_ps 104.3
  FIGURE refine_fanout_max 24
  layout figures: 8366 refine-path registers in build/flow/6_final.odb, 0 misses

Not applicable, with the command's reasons: ``antenna`` (the kit has no antenna rules), ``frozen``
(no ECO), ``rebuilt`` (no committed view is compared), ``levels`` (no hardened block) and
``faults`` (no project fault listed).

Three mutants survive, within the bars (29 of 30 and 18 of 20). Each changes only outputs while
``sym_out_valid`` is low, or the timing of an acknowledge, as the verification note explains.

R9 repeated the same from a fresh clone of commit 3d5385f, after the ``core_reset``,
``ring_reset`` and ``step`` runs were extended to cover DR-16, DR-17 and the turned-axis clamp and
the bench learned to read a capture cycle alone. The layout and every layout and timing figure came
out as in R8, the verdict was again SIGNOFF PASS with 29 checks passed, and every own check passed.
Branch coverage rose from 98.1% to 98.3%, and the mutants caught stayed at 29 of 30 and 18 of 20.
