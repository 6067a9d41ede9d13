Cell limit of 50,000
====================

R45 runs sign-off's lock and size checks on the five configurations at 6c86e06, whose locked limits
plan 50,000 cells (the requirements' estimate) in ``cpr_slice.limits.toml``,
``cpr_slice_1g125.limits.toml`` and ``cpr_slice_rect.limits.toml``. The derivative and the ECO
include the first of these. The size check holds the synthesized netlist to at most 1.5 times the
planned cells, 75,000.

The build folder was empty, so ``make synth`` built the three netlists from the committed files
(2026-12-22, 15:32 to 15:36 UTC, side by side): the shared netlist of the released layout, the grade
and the rectangle (MD5 7987d0d7...), the derivative's (e3e78639...) and the ECO's synthesis of its
patched RTL (712937d0...). Each configuration then ran with ``--only lock,size`` and its own
``--out`` folder, from 15:38:58 to 15:40:38 UTC.

===================  ====================  ===========  ==========  =========  ========
configuration        lock                  size         cells       synthesis  registers
===================  ====================  ===========  ==========  =========  ========
``cpr_slice``        pass (3 of 3 items)   pass         55,945      56,086     10,601
``cpr_slice_1g125``  pass (3 of 3 items)   pass         55,945      56,086     10,601
``cpr_slice_2x128``  pass (2 of 2 items)   pass         55,740      55,954     10,708
``cpr_slice_eco2``   pass (2 of 2 items)   pass         55,393      55,585     10,601
``cpr_slice_rect``   pass (3 of 3 items)   pass         55,945      56,086     10,601
===================  ====================  ===========  ==========  =========  ========

"cells" is the size check's count (buffers and ties aside), "synthesis" its ``synth_cells`` figure.
Every count lies below 75,000, and the ``synth_cells`` figures equal those of ``runs/signoff.csv``.
The lines of the derivative::

  PASS  lock         2 of 2 items passed, 0 s
          pass files: 0 of 52 locked files are missing or changed
          pass pending: 0 pending rows are not on the locked list
  PASS  size         2 of 2 items passed, 22 s
          pass mapped: 0 cell types with no Liberty and no [[macro]] entry
          pass cells: 55740 cells (at most 75000), buffers and ties aside; 50000 planned
  figures: synth_cells=55954 logic_cells=55740 registers=10708
  SIGNOFF PARTIAL cpr_slice_2x128 (not signed off): 2 passed; not run: ...

The others read alike, with the released configuration's ``pass cells: 55945 cells (at most
75000), buffers and ties aside; 50000 planned``. Each verdict is SIGNOFF PARTIAL, because
``--only`` leaves the other checks out. The release run R44 ran under the limits before the copy,
which planned 100,000 cells; the checks' help names the planned cells only in the size check's bar,
and R45 ran that check on every configuration. No other check was run again.
