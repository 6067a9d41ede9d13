Release 1.0.1, release run from a clean checkout
================================================

R15 ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of
commit 22e0901, with its own empty build folder. The routed DEF is byte-identical to R11's and
R14's (MD5 7d57f84486cd5da3f00fbcb25dc2d4d6). The sign-off command took 31 minutes and the
hand-off target under a minute. The verdict::

  FAIL  slack        33 of 36 items passed, 501 s
        fail hold/shift/SS: -0.002968 ns (at least 0), scan_en to u_ring_reset.meta$_DFF_P_/SE
        fail hold/shift/TT: -0.006674 ns (at least 0), scan_en to u_ring_reset.meta$_DFF_P_/SE
        fail hold/shift/FF: -0.004733 ns (at least 0), scan_en to u_ring_reset.meta$_DFF_P_/SE
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL cpr_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults

The only failure is the shift-mode hold miss that ``signoff/pending`` lists. The release bars
accept no open row, so release 1.0.1 is not signed off. Every other check passed, and ``record``
held all 18 figures to ``runs/signoff.csv`` from R14. Every own check passed::

  scan shift: 9 of 9 chains traced, 10967 of 10967 scan flops, 1734 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  layout figures: 8541 refine-path registers in build/flow/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses
  hold to flop SE -4.0 ps at u_ring_reset.meta$_DFF_P_/SE   (make scan_enable, FF)

``make handoff`` passed, with the GDS quarter check as changed after release 1.0 (91c77cf). Only
the shift constraints (88,504 bytes, formerly 87,935) and the two reports changed in size from R12.
The reports now name the read side's registers::

  Refine-path register loads
  commit    22e09014c624d0d3dde5e8c42bbafb09f2574cfb
  registers u_derotator.* u_test_rotator.* u_metric.* u_window.* u_min_select.* u_output.* u_interpolator.rd_* u_buffer.read_* u_buffer.bank_*
  result    8541 registers, largest 24, 0 above the limit

  stage               cycles  slack (ps)  endpoint
  read                     1        56.0  u_derotator.g_lane[3].u_rotator.g_split.upper[50]$_DFF_P_
  window               11-15        41.2  u_window.accumulator[107]$_SDFF_PP0_
  quadrant_unwrap         18       151.2  u_output.phase_pipe[29]$_DFF_P_
  spread 110.0 ps (window 41.2 to quadrant_unwrap 151.2), within the limit of 141 ps

CI (``.ci/run``, which runs ``make ci``) passed on a fresh clone of the same commit with an empty
HOME, in 764 s.

Not checked or open
-------------------

* The shift-mode hold miss above, left to an ECO on this routed database.
* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins and extracted no devices.
* The SRAM figures rest on a typical-only view and are estimates.
