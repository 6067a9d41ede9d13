First run with the power levers, sign-off from a clean checkout
===============================================================

R23 builds commit d1ffae3 in a fresh clone with an empty build folder. Against release 1.2 it has
three changes in the flow, each estimated in R22 before this run: the clock tree's leaf buffers
move to BUFx6f, each scan chain is ordered by leaf after the tree, and a Vt recovery stage follows
routing. The RTL, the testbench, the outline, the pins and both mode constraints are those of 1.2.
The flow took 421 s from synthesis to the views, and ``make signoff`` 1,727 s.

Verdict::

  SIGNOFF FAIL cpr_slice (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every check passed but ``record``, whose figures are still R20's. The power fell by 3.7% against a
bar of 2%, which is the change this release makes. The own checks passed (scan shift 9 of 9
chains, 11,026 scan flops, reset x 0 unknown, layout figures 0 misses, queue probe 12 of 12 runs),
and so did the strict equivalence of the routed netlist with the RTL (360 register copies merged,
exit 0). The LEF abstract is byte for byte that of 1.2 (MD5 7e1c8f06ae770666c19877598f8bebeb).

Levers
------

Each saving is at TT on the workload, against R21. The Vt stage's share is measured on R23's own
database before and after the stage, with the same parasitics and activity. The other two come
from the rows of the power breakdown that only their change touches.

=================================  ==========  ==========  ==============================================
lever                              estimate    measured    what changed
=================================  ==========  ==========  ==============================================
register polarity                  0.08-0.11   not taken   left out before the run (R22)
leaf buffers to BUFx6f             0.55 mW     0.67 mW     clock-tree buffers 2.67 to 2.01 mW (internal
                                                           1.35 to 0.80), clock wires 0.45 to 0.44 mW,
                                                           tree area 160.9 to 99.6 um2
scan chains ordered by leaf        0.06-0.07   0.10 mW     hold buffers 2,633 to 1,142, 0.271 to
                                                           0.168 mW, 219.0 to 97.3 um2
Vt recovery                        0.05 mW     0.24 mW     30,043 cells swapped: leakage 0.155 to
                                                           0.095 mW, internal 0.13 mW and switching
                                                           0.04 mW lower
registers that seldom load         0.38 mW     listed      41 groups, 416 bits (``make enable_registers``)
=================================  ==========  ==========  ==============================================

The leaf buffers save more than estimated because their smaller input pins also lighten the
level above. The Vt stage saves more because the kit's RVT and LVT views give lower internal
power than the faster flavour as well as lower leakage, which the estimate had not counted. In all,
the power fell from 27.22 to 26.21 mW, by 1.02 mW, and the logic from 15.20 to 14.19 mW.

The chains now cross between leaves 774 times instead of 4,006, with 20.3 mm of scan wire instead
of 23.7. The tree stage inserted 631 hold buffers instead of 1,683, and routing 564 instead of 966.
The flop sizes did not change (10,693 SDFHx1, 65 SDFHx2, 268 SDFHx3), since flops are sized before
the tree. Of the 1,142 hold buffers, 1,128 moved to RVT in the Vt stage.

The Vt stage swapped 30,043 of 47,991 candidates::

  floor 31.82 ps, guard 10.00 ps, candidates 47991, swapped 30043
  worst slack through swapped cells, their drivers and their loads 41.82 ps

Its own worst setup at SS stayed at 31.82 ps and its hold at FF at 6.09 ps in both modes, with no
slew or capacitance violation before or after.

Registers that seldom load
--------------------------

``make enable_registers`` on R23's report lists 416 register bits in 41 groups that reload
through a multiplexer on an ungated clock (1,299 more bits with an enable sit behind the clock-gate
wrapper already). Their load rates come from a probed simulation of the workload run, 3,006 edges
of ``clk`` and 279 of ``ring_clk`` outside reset. A wrapper for each group would save 383.8 uW at
TT: a flop's clock pin takes 1.334 uW on ``clk`` and a wrapper 0.553 uW. Nothing is gated in this
release. The named registers and the largest savings:

==============================  ====  ====================================  =========  ===========
register                        bits  load enable                           load rate  saving (uW)
==============================  ====  ====================================  =========  ===========
``u_buffer.write_data``         64    word to write                         31.17%     58.23
``u_input.in_data``             64    word at the ports                     31.17%     58.23
six envelope limits             72    state LIMITS of the setting check     0.00%      92.76
``u_config.cfg_k``              8     setting applied                       0.00%      10.12
``u_config.cfg_start_bank``     1     bank switch, revert or apply          0.00%      0.78
``u_interpolator.seq_first``    6     block start taken (per block)         0.83%      7.39
``u_interpolator.seq_ptr``      6     block start, pilot or stale entry     2.73%      7.23
``u_interpolator.probe_ptr``    6     block start, pilot or stale entry     2.73%      7.23
``u_ring.shift_reg``            69    capture or shift                      0.00%      8.61
==============================  ====  ====================================  =========  ===========

The workload applies no new setting and runs only 6 ring cycles, so the setting registers and the
ring load on no edge of it, and about 190 uW of the total rests on that. The saving counts only the
flops' clock-pin power, not the multiplexers that a gate would remove. Three one-bit groups load on
most edges and would lose a little (``u_config.ack``, ``u_input.in_valid``, ``u_config.bank_busy``).

Before and after
----------------

Sign-off figures unless marked (layout figures from the own check, leakage from the power
breakdown's corner sessions).

===================================  ==================  ==================
figure                               release 1.2 (R21)   R23
===================================  ==================  ==================
setup at SS, func                    +37.9 ps            +40.1 ps
hold at FF, func and shift           +8.4 ps             +6.8 ps
setup at SS, shift                   +738.1 ps           +706.5 ps
placed cells, spares apart           62,337              60,898
cell area                            9,561.9 um2         9,387.0 um2
utilization, start (final)           53.0% (57.4%)       53.0% (56.3%)
power, workload at TT                27.22 mW            26.21 mW
clock network                        3.15 mW             2.48 mW
registers                            7.50 mW             7.47 mW
combinational logic                  4.56 mW             4.23 mW
SRAMs                                12.02 mW            12.02 mW
leakage, TT (cells and SRAMs)        0.68 mW             0.61 mW
cell leakage at SS / TT / FF         1.250 / 0.160 /     0.760 / 0.095 /
                                     0.095 mW            0.057 mW
static drop, VDD                     1.28%               1.23%
refine-path loads, largest           24                  24
stage-slack spread (layout figures)  94.2 ps             12.1 ps
SLVT / RVT share of cells            11.0% / 0%          6.2% / 47.3%
``clk`` insertion, SS max / min      212 / 180 ps        214 / 178 ps
``clk`` insertion, FF max / min      132 / 110 ps        130 / 108 ps
clock slew, worst clock pin          22.1 ps             31.6 ps
===================================  ==================  ==================

The insertion delays are the views' clock-tree paths for a 20 ps transition at the pin, as the
integration notes give them. Both corners stay within 3 ps of release 1.2's. The stage-slack spread
narrows because the Vt stage slows every refine row that had slack to spare, down to the floor
plus the guard. Hold at FF fell from +8.4 to +6.8 ps. The worst path is now a scan hop between leaves, from the
spare flop ``spare_c03_r01_flop`` to the SI pin of ``u_test_rotator.centre_pipe[85]``, with the
flop's QN straight on the next SI. In R21 it was a functional path in the pilot queue. The flow's
hold repair aims at 10 ps on the global routes, and its own extraction after detailed routing reads
+6.1 ps (+7.8 ps in R21).

What went unchecked or changed on the side
------------------------------------------

* The Vt stage also moved most of the ``scan_en`` buffer tree to RVT. ``make scan_enable`` gives
  the largest slew in that tree as 183.5 ps at SS and 92.7 ps at FF (108.7 and 78.3 ps in R20),
  with +4,571.3 ps of setup and +49.1 ps of hold to a flop's SE pin at SS. The tree is timed as a
  signal, so the electrical check's limits hold, which they did.
* The signoff target's power breakdown ran with the scripts of d1ffae3. The class and leakage
  tables above come from ``make power_breakdown`` of 9b95c01 run on R23's sign-off report.
