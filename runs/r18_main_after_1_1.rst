Main after release 1.1, release run from a clean checkout, and the window proof
===============================================================================

R18 ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of
commit 35c8270, the state of main after 1.1 with the corrections to the ECO stage and the sign-off
target, in its own empty build folder on a machine whose cache held nothing from earlier runs. The
released routed DEF came out byte-identical to R11's (MD5 7d57f84486cd5da3f00fbcb25dc2d4d6) and the
ECO's to R16's and R17's (MD5 15aa4c1ab4b6c44a3031e1dab30e67f5). The sign-off target took 65 minutes
and the hand-off target 31 seconds. The verdicts::

  SIGNOFF FAIL cpr_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

As in R17, the ECO's configuration passed every check under the release bars, with all eight goals
and ``record`` holding its 18 figures, and the released database failed on the listed shift-mode
hold miss from ``scan_en`` at the ring reset synchronizer alone::

  fail hold/shift/TT: -0.006674 ns (at least 0), scan_en to u_ring_reset.meta$_DFF_P_/SE; 2 of 33265
    endpoints miss

The sign-off target now runs every step and fails at the end. It ran the own checks on both
databases after that verdict, then stopped with exit 2 and named the one miss::

  signoff: misses in
  signoff/cpr_slice.toml

The own checks passed on both databases, with the same figures as in R17::

  scan shift: 9 of 9 chains traced, 10967 of 10967 scan flops, 1734 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  layout figures: 8541 refine-path registers in build/eco/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses
  hold to flop SE 10.3 ps at u_ring_reset.meta$_DFF_P_/SE   (make scan_enable on the ECO's database, FF)

The ECO's database gave setup +36.1 ps at SS and hold +9.0 ps at FF in the functional mode, and
+11.9 ps at TT on the repaired ``scan_en`` path. ``make handoff`` built the set from the ECO's
database, and every file came out with the byte count of R17's.

After the run, ``make eco_equiv`` in R18's build folder proved the ECO's final netlist equal to the
patched RTL with the reference's x free, in 2 minutes 45 seconds, with the 366 register copies
merged. The sign-off target of 35c8270 did not run it; from 8c4e9b1 on it does.

Window proof
------------

``make eco_proof`` and ``make eco_proof_cases`` ran on commit bbe4626 in the working checkout, with
the patched RTL from ``eco/cpr_window.patch`` as in R18. The proof passed in 2 minutes 27 seconds at
four threads: the released RTL left 5 values open, which stayed free, and both jobs (the released
RTL from reset, and the patched RTL) ended in a proof::

  window proof: the released RTL leaves 5 values open, free in the proof

Both faults of ``tests/cases/window_proof`` failed it, in 7 minutes in all::

  window case both_leave_reset_9: difference found, as it should be (exit 2)
  window case patched_claim_bank_0: difference found, as it should be (exit 1)

With ``owner_leave`` reset to 9, the difference rests on an open value of the released RTL, which
the tool reports as no answer rather than as not equivalent; ``owner_leave[0]`` was among its
suspects. The other fault differed at ``window_sum``. Before the case runner accepted a difference
found with no answer, it counted the first case as a miss, which is how that outcome came to light.
The tool's lines are in ``tools/README.rst`` (log excerpts). With the released window given as the
patched one, the script stopped before the equivalence tool, with exit 1::

  window proof: the patched RTL leaves 6 values open

Checks of the ECO stage and the sign-off target
-----------------------------------------------

Before R18, on the scripts of commits ffff4d0 and dad8528, in scratch copies of the build folder:

* ``flow/eco.tcl`` with the router's ``-output_drc`` taken out stopped with "couldn't open ...
  eco_route_drc.rpt" and exit 1, where it had read the report of an earlier run.
* With the detailed route held to M3 and one iteration, it stopped with "detailed routing left
  113541 violations" and exit 1. One iteration alone still ended at 0 violations.
* ``make -n signoff`` printed the steps and ran none of them.

Not checked or open
-------------------

* The released configuration cannot pass the release bars while its database keeps the hold miss,
  which only the ECO's database mends.
* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck.
* The SRAM figures rest on a typical-only view and are estimates.
* The window proof covers the window alone; the rest of the patched RTL is the released RTL.
