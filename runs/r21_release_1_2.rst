Release 1.2, release run from a clean checkout
==============================================

R21 ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of commit
be8d762, the commit of release 1.2, with an empty build folder. The routed DEF came out
byte-identical to R20's (MD5 ea39d714918ce97d59f0cc16d73d466b). The sign-off target took 1,814 s
from the empty folder, synthesis to the last step included, and the hand-off target 25 s.

Verdict::

  SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allowed nothing open, and the pending list is empty. ``record`` held all 18
figures to R20's. The RTL check rested 1,541 of 33,706 compare points on random cycles, as in R20.

The own checks passed: scan shift 9 of 9 chains with 11,026 scan flops, reset x 0 unknown on the
RTL and the netlist, layout figures 0 misses (stage slack spread 94.2 ps, SLVT 11.0%, refine-path
loads at most 24, starting utilization 53.0%, final 57.4% and 57.9% with the 780 spare cells),
queue probe 12 of 12 runs. The power breakdown gave R20's tables. The last step proved the routed
netlist equal to the RTL with the reference's x free, after merging its 360 register copies. The
target ended with exit 0.

``make handoff`` built all 13 files into ``build/flow/handoff/`` and passed the floorplan check with
the abstract and the GDS quarter check. The LEF is byte-identical to the hand-off LEF of release
1.1 (MD5 7e1c8f06ae770666c19877598f8bebeb).

Not checked or open
-------------------

* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck.
* The SRAM figures rest on a typical-only view and are estimates.
* No metal-only ECO has used the spare cells.
