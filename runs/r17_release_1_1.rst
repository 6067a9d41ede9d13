Release 1.1, release run from a clean checkout
==============================================

R17 ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of
commit 3cc8f0c, with its own empty build folder. The released routed DEF came out byte-identical to
R11's (MD5 7d57f84486cd5da3f00fbcb25dc2d4d6) and the ECO's to R16's (MD5
15aa4c1ab4b6c44a3031e1dab30e67f5). The sign-off target took 60 minutes and the hand-off target
31 seconds. The verdicts::

  SIGNOFF FAIL cpr_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's configuration passed every check under the release bars, with all eight goals and
``record`` holding its 18 figures to R16. The released database failed on the shift-mode hold miss
from ``scan_en`` at the ring reset synchronizer alone, which ``signoff/pending`` lists and which the
release bars do not accept. Its ``record`` held all 18 figures as well. Every own check passed on both
databases::

  scan shift: 9 of 9 chains traced, 10967 of 10967 scan flops, 1734 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  layout figures: 8541 refine-path registers in build/eco/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses
  hold to flop SE 10.3 ps at u_ring_reset.meta$_DFF_P_/SE   (make scan_enable on the ECO's database, FF)

``make handoff`` built the set from the ECO's database and its checks found nothing in the quarter:

====================================  ===========
file                                  bytes
====================================  ===========
``cpr_slice.gds``                     74,675,346
``cpr_slice.lef``                     34,824
``cpr_slice.v``                       8,448,846
``cpr_slice_func.sdc``                87,744
``cpr_slice_shift.sdc``               88,504
``cpr_slice_ss.lib``                  565,421
``cpr_slice_tt.lib``                  568,840
``cpr_slice_ff.lib``                  585,608
``cpr_slice_ss.spef``                 42,313,200
``cpr_slice_tt.spef``                 42,313,212
``cpr_slice_ff.spef``                 42,313,198
``cpr_slice_fanout.rpt``              488,651
``cpr_slice_stage_slack.rpt``         1,273
====================================  ===========

CI (``.ci/run``) passed on a fresh clone of the same commit with an empty HOME, in 586 s.

Not checked or open
-------------------

* The released configuration cannot pass the release bars while its database keeps the hold miss,
  which only the ECO's database mends.
* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck.
* The SRAM figures rest on a typical-only view and are estimates.
