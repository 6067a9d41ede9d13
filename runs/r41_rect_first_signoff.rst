First sign-off of the rectangular derivative
============================================

R41 is ``signoff run signoff/cpr_slice_rect.toml`` in the build folder of main at 046c455, with the
GDS stage's rectangular outline (``flow/gds.py --outline``) as an uncommitted change, which 67f3c65
later committed unchanged. It ran from 00:11 to 00:36 UTC on 2026-12-22. The database is the one that
R40 chose, with the SRAM cluster at the released slots (placed DEF 91c971fa...), routed and swapped by
the flow at 0e2eb4e. The routed DEF's MD5 is 6e77c27b39a8283000f5749855e50621.

The sign-off command passed 28 checks and failed one, ``record``, since the configuration had no rows
yet. There was no power goal yet either, so ``goals`` held the four bench and die-area goals::

  PASS  goals        4 of 4 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for cpr_slice_rect: run once with --record, and commit it
  figures: ... die_area_um2=20823 core_area_um2=20189 cell_area_um2=9440.4 wire_length_um=2.762e+05 power_mw=26.336 period_ns=0.941 setup_slack_ns=0.032712 hold_slack_ns=0.006214 ...
  SIGNOFF FAIL cpr_slice_rect (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as it does for the released layout, with the same notes: the design-rule
deck ran on 46 of the die's 228 windows and left 29,490 stock markers unjudged, and the RTL check put
1,535 of 33,687 compare points on random cycles. Nothing in the layout needed a change, so the next
run was the record run R42.

Worst paths
-----------

R42 signed off the same DEF with the same slacks and replaced R41's timing reports, so the paths below
are read from R42's reports (``timing/*/*/setup.rpt`` and ``hold.rpt``).

=============  ======  ==========  ==================================================================
mode, check    corner  slack       path
=============  ======  ==========  ==================================================================
func, setup    SS      +32.7 ps    ``u_buffer.g_bank[1].u_sram.u_ram/rd_out[15]`` to
                                   ``u_derotator.g_lane[0].u_rotator.g_split.upper[50]``
func, hold     FF      +6.2 ps     ``spare_c05_r01_flop/QN`` to the SI pin of
                                   ``u_test_rotator.g_offset[2].g_lane[1].u_rotator.product[2]``
shift, setup   SS      +725.6 ps   ``u_ring.hold[28]`` to ``u_config.staging[28]``, the crossing's
                                   941 ps bound (+4,483.1 ps on ``clk`` paths)
shift, hold    FF      +6.2 ps     the functional hold path above
=============  ======  ==========  ==================================================================

The setup path is the SRAM read stream. Bank 1 is the lower SRAM of the east column. Its read data
goes to the first stage of the bank select at (54.3, 96.7) um, at the channel's mouth, then back up
the channel to the second stage and its inverter at (54.7, 134.2) um, between the lower and the upper
pair. That inverter drives 18 loads, and the coarse products end at lane 0 of the derotator at
(78.4, 131.5) um. That register lies in the strip east of the cluster, the area that the L gives to
its neighbour. R40 found most of the derotator there (575 registers at placement), and the routed
layout has 586 of its registers there and 364 below the cluster. The SRAM is clocked at 246.3 ps and
the register at 191.8 ps, so the path also loses the SRAM's late clock, as it does in the L. In the
released layout's sign-off report on its own DEF (27401c2c..., R25's), the worst SRAM read path ends
in lane 0 of the derotator too, which stands below the mouth there at (54.6, 73.4) um, and keeps
+40.5 ps. The next paths (+35.0 ps) run from the derotator's ``bank_pipe[2]`` copies at (86.9, 62.1)
um to the test rotator's products in the lower middle. At placement R40 read +38.5 ps on the SRAM
read group (94 um) and +7.8 ps on the test phases by bank, so the read stream became the tightest
path only after the tree and the repairs.

The hold path is a scan hop. The spare flop of cluster c05_r01 stands at (85.4, 23.8) um on leaf 46
of the main tree, and its chain goes on to a product register of the test rotator 4 um away, on a leaf
behind the test rotator's clock gate. The capture clock arrives 12.8 ps later than the launch clock
at FF, and nothing but the wire lies between the flops. The released layout's worst hold (+6.8 ps) is
a hop between leaves as well (R23). The shift mode times the same hop, so its worst hold is the same
path.

The shift setup is the ring's hold register to the core's staging register, bounded by one core
period. The ring's hold registers stand in the lower west and the staging register in the lower
east, 66 um apart, where the released layout's stand 78 um apart (+706.5 ps).

Own checks
----------

``make own_checks`` ran by hand on R41's database after the run, into ``build/checks_rect``. Every
check passed and printed the lines that R42 printed again (R42 gives them). ``make clock_views``
prints the rectangle's own views, with no reference to compare them with.

Not checked here
----------------

* No power goal and no record rows were held. R42 wrote the rows and the goal was set from it.
* Static drop, the power breakdown and the strict equivalence of the routed netlist were not read or
  run for R41. R42 gives them.
* The hand-off set was not built, and the rule check of the routed database had not landed yet
  (R43).
* The slacks of the SRAM paths rest on the SRAM's typical-only view.
