Release run of main with the ECO's equivalence check in the sign-off target
===========================================================================

R19 ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of
commit 8c4e9b1, whose sign-off target ends with the strict equivalence check of the ECO's netlist
against the patched RTL (``make eco_equiv``), in its own empty build folder. A CI run shared the
machine for its first twelve minutes. Both routed DEFs came out byte-identical to R18's (released
MD5 7d57f84486cd5da3f00fbcb25dc2d4d6, ECO MD5 15aa4c1ab4b6c44a3031e1dab30e67f5). The sign-off target
took 74 minutes and the hand-off target 30 seconds. The verdicts were those of R18::

  SIGNOFF FAIL cpr_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults
  SIGNOFF PASS cpr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The released configuration failed on the listed shift-mode hold miss alone (-6.674 ps at TT, from
``scan_en`` to ``u_ring_reset.meta``). The ECO's configuration held all eight goals, and ``record``
held its 18 figures: setup +36.1 ps at SS and hold +9.0 ps at FF in the functional mode, and
+11.9 ps at TT on the repaired ``scan_en`` path. The own checks passed on both databases with
R18's figures (scan shift 9 of 9 chains, reset x 0 unknown, layout figures 0 misses, queue probe 12
of 12 runs). The new last step proved the ECO's netlist equal to the patched RTL with the
reference's x free, after merging the 366 register copies (its lines are in ``tools/README.rst``,
log excerpts).

The target then ended with exit 2, naming the one miss::

  signoff: misses in
  signoff/cpr_slice.toml

``make handoff`` built the set from the ECO's database, and all 13 files came out with the byte
counts of R17 and R18.

Not checked or open
-------------------

* The released configuration cannot pass the release bars while its database keeps the hold miss,
  which only the ECO's database mends.
* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck.
* The SRAM figures rest on a typical-only view and are estimates.
