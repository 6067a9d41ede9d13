Outline at 53% starting utilization and sized clock gates, sign-off from a clean checkout
=========================================================================================

R10 passed sign-off on an outline of 159.300 x 180.360 um, but its starting utilization was
51.0%, not 53%. The outline rule counted a hold-buffer allowance of 339.7 um2, which is not in the
netlist when placement starts. Without it the rule gives 154.548 x 180.360 um from the same
netlist (27,874 um2 of bounding box, 52.96% starting utilization), and the die-area goal of the
locked limits (at most 27,875 um2) holds. The RTL did not change.

The smaller die moved the channel mouth, the notch corner and the pins. We judged it at placement
and global route. Placement ended at +10.3 ps (flow estimate, ideal clocks). Global routing started
with 957 tracks of overflow on 713 gcell edges and ended with none, 17.8% of the tracks used and no
area above 100%. The tightest gcell (92.3, 49.0 um, in the lower arm) reached 93%. Detailed routing
ended with 0 violations.

Clock tree
----------

The clock-tree stage stopped twice on its own 60 ps check of clock slew at TT. Both faults were in
the SRAM taps, which hang each SRAM one level above its nearest leaf::

  tap at the SRAM pin:        clock_tap_u_buffer_g_bank3_u_sram_u_ram/A   60.00   68.73   -8.73 (VIOLATED)
                              clkbuf_4_9__f_clk/A                         60.00   60.45   -0.45 (VIOLATED)
  tap beside the leaf driver: u_buffer.g_bank[3].u_sram.u_ram/clk         60.00   79.84  -19.84 (VIOLATED)

At the pin, the tap stretched the upper tree net by up to 40 um (bbox 40 x 55 um, nine loads),
which slowed every load on it. Beside the leaf's driver, the tap drove 33 um of wire into the SRAM's
25 fF clock pin. Each SRAM is now clocked through two buffers: one beside the leaf's driver, on the
same upper net, and one at the SRAM pin. The SRAMs are clocked 239 to 246 ps after the root, against
211 to 233 ps for the registers (estimates at the clock-tree stage), and the stage inserted 1,365
hold buffers, against 1,487 in R10.

The bit-identical refactor of the output rotation, reverted before R10, had stopped the same stage
because an ICGx1 drove four leaf buffers at 64 to 66 ps. The larger plain gates (ICGx2 to ICGx5)
are now allowed. The tree builder sizes most gates itself, and a step after the tree gives each gate
the smallest size that keeps its load pins under 40 ps at TT. The netlist simulations have a model
of every size. We showed this in two scratch runs of the clock-tree stage:

* The refactored RTL in a scratch build (same outline, since its cell area is the same) hit the
  two SRAM-tap faults above (61.9 and 77.4 ps), and passed the stage with the two-buffer branch. Its
  configuration bank-0 gate came out as ICGx2 with one load at 13.6 ps.
* On that build's clock tree, every gate was set back to ICGx1 and the sizing step was run again.
  23 of the 43 gates were above 40 ps and were sized to ICGx2 or ICGx3. The worst then stood at
  39.4 ps.

The refactor itself was not landed.

Sign-off
--------

R11 ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 1925486, with its own
empty build folder. The flow took a few minutes to the hand-off views and the sign-off command 30.
The routed DEF is byte-identical to the one built in the working tree. The verdict::

  SIGNOFF PASS cpr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``. A first attempt with
``--release --record`` stopped at once, since a release compares with the record and cannot write
it. Every own check passed, and so did ``make handoff`` in the same clone::

  scan shift: 9 of 9 chains traced, 10967 of 10967 scan flops, 1734 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  FIGURE utilization_start_pct 53.0
  FIGURE stage_slack_spread_ps 110.0
  FIGURE refine_fanout_max 24
  layout figures: 8368 refine-path registers in build/flow/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses

Worst paths
-----------

From the sign-off command's timing reports:

=============  ============================================  ============================================  ========  =======================
check          start                                         end                                           slack     unit or row
=============  ============================================  ============================================  ========  =======================
setup, func,   ``u_correlator.u_atan.y_stage[27]``           ``u_correlator.u_atan.y_stage[41]``           +46.2 ps  pilot correlator,
SS                                                                                                                   arctangent stage
setup, shift,  ``u_ring.hold[34]`` (``ring_clk``)            ``u_config.staging[34]``                      +755 ps   ring to configuration
SS                                                                                                                   (bounded delay)
hold, func,    ``u_test_rotator.centre_pipe[156]``           ``u_test_rotator.centre_pipe[158]``           +9.0 ps   test_rotation row
FF
hold, shift,   ``u_test_rotator.centre_pipe[156]``           ``u_test_rotator.centre_pipe[158]``           +9.0 ps   test_rotation row
FF
=============  ============================================  ============================================  ========  =======================

The clock is now limited by the arctangent's CORDIC stages in the pilot correlator, outside the
refine path. On the worst path the top bit of one stage's y register drives 37 loads through one
buffer, and the next stage's add or subtract then passes seven full adders and two majority gates. The refine path comes next, with the window's accumulators at
+41.2 ps in the own stage-slack figures, which time the routed database with the hand-off SS
parasitics in the router and read about 5 ps lower than the sign-off command.

Before and after
----------------

==========================  ===========  ===========
figure                      R10          R11
==========================  ===========  ===========
W x H                       159.300 x    154.548 x
                            180.360 um   180.360 um
die area                    28,731 um2   27,874 um2
starting utilization        51.0%        53.0%
final utilization           55.0%        57.0%
setup slack (func, SS)      +45.9 ps     +46.2 ps
hold slack (FF)             +8.0 ps      +9.0 ps
setup slack (shift, SS)     +782 ps      +755 ps
stage slack spread          114.2 ps     110.0 ps
clock skew (clk, own)       27.5 ps      30.3 ps
synthesized cells           55,923       55,923
placed cells                61,355       61,095
cell area                   9,431 um2    9,406 um2
SLVT share                  10.8%        12.5%
static IR drop, VDD / VSS   1.35% / --   1.64% / 1.30%
power (workload, TT)        39.1 mW      39.1 mW
lines, branches covered     99.2, 98.3%  99.4, 98.5%
mutants caught              29/30,       29/30,
                            17/20        17/20
==========================  ===========  ===========

The drop rose with the smaller die, and its worst point is now at the SRAM clock taps in the upper
arm. Power and drop rest on the SRAM's typical-only view and are estimates.

Not checked or open
-------------------

* ``record`` was written, not compared, in this run.
* The same four mutants survive (cpr_pilot_queue.sv:81 and :117, cpr_interpolator.sv:101,
  cpr_derotator.sv:27). The interpolator's stale-entry drop and the ``overflow`` flag stay
  unreachable: the occupancy probe shows 31 of 32 entries at most, in ``overflow`` and
  ``ring_reset``.
* The rtl check rests on 1,577 of 30,249 compare points over random cycles for the five retimed
  refine units. The equivalence of the placed netlist is proved.
