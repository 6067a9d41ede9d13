New base from the RTL of release 1.1, with spare cells, sign-off from a clean checkout
======================================================================================

R20 lays the block out again from the RTL of release 1.1, whose window fix is now in ``rtl/``. The
outline, SRAM slots, pins and both mode constraints of 1.1 are kept. Three changes go into the
flow: ``scan_en`` is timed on both clocks in the layout's constraints, 65 clusters of spare cells
are placed after global placement, and each SRAM is clocked by one buffer on its nearest leaf's
input net.

The flow was built in a fresh clone of commit db58758 with an empty build folder. The clone was
then moved to commit 6110893, which only empties ``signoff/pending`` and
changes no input of any stage, and ``make signoff SIGNOFF_ARGS=--record`` ran there. Every stage was
kept by its content stamp, the sign-off command's last check (the RTL check) ended after 1,526 s,
and the own checks and the power breakdown followed. A first sign-off of the same build
had read the old pending list and failed only because its ``scan_en`` hold row stood over nothing
(``nothing fails under the pending row ... remove the row``). The routed DEF (MD5
ea39d714918ce97d59f0cc16d73d466b) is byte-identical to the one built in the working copy with eight
threads for every stage.

Verdict::

  SIGNOFF PASS cpr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The target ended with exit 0. Its last step, the strict equivalence of the routed netlist
(``make final_equiv``), was added after R20 and proved on R20's build, with the 360 register
copies merged. The own checks passed: scan shift 9 of 9 chains (11,026 scan flops),
reset x 0 unknown on the RTL and the netlist, layout figures 0 misses, queue probe 12 of 12 runs.

Shift-mode hold
---------------

Release 1.0 timed ``scan_en`` on ``clk`` alone in the layout, so the SE pins of the ``ring_rst_n``
synchronizer got no hold repair and missed by 6.7 ps at TT. The layout's constraints now give the
port the same budget on ``ring_clk``. Sign-off's shift mode passes hold at every corner (worst
+8.4 ps at FF, the same path as in the functional mode), and ``make scan_enable`` gives:

===========================  ============  ============
path from ``scan_en``        SS            FF
===========================  ============  ============
setup to a flop's SE         +4,603.6 ps   +4,764.0 ps
hold to a flop's SE          +38.7 ps      +21.7 ps
setup to a clock gate's SE   +4,608.1 ps   +4,757.7 ps
hold to a clock gate's SE    +146.2 ps     +83.0 ps
largest slew in the tree     108.7 ps      78.3 ps
===========================  ============  ============

Spare cells and outline
-----------------------

The floorplan kept the outline of 1.1 and gave a starting utilization of 52.99% for the function's
cells (56,090 cells from synthesis, 8,743.0 um2 counted). Placement put 65 clusters, 780 cells and
89.1 um2, on the 15.12 um grid::

  spares: 65 clusters of 12 cells at a pitch of 15.12 um, 780 cells, 89.1 um2

The floorplan check held them to the grid, the tie, fixed placement and the chains. Each of the
four cases of ``make check_cases`` failed it as it should. The LEF abstract is byte-identical to
the hand-off LEF of release 1.1 (MD5 7e1c8f06ae770666c19877598f8bebeb), so the outline, pins and
obstructions are unchanged.

Two stages needed fixes on the way. The clone stage stopped with one derotator register at 82 loads,
because placement repair had put a CKINVDCx20 in its load tree, which the load count passed and the
clone's tracing did not. The clock-tree stage then stopped on its clock slew check, 67.5 ps at TT
against 60, at the four SRAM feeds and a branch buffer: the tree had fewer levels over the SRAM
cluster, and all four two-buffer feeds landed on one 40 x 65 um net with three clock gates and four
branch buffers. Sizing that net's driver up to BUFx24 still gave 61.8 ps. Each SRAM now takes one
buffer from the input net of its nearest leaf, and that net read 43.4 ps.

Before and after
----------------

Release 1.1 is the ECO's database of R16 and R17. Sign-off figures unless noted.

=================================  ====================  ====================
figure                             release 1.1 (R16)     release 1.2 (R20)
=================================  ====================  ====================
setup, func, SS                    +36.1 ps              +37.9 ps
hold, func, FF                     +9.0 ps               +8.4 ps
hold, shift, worst corner          +9.0 ps (FF)          +8.4 ps (FF)
``scan_en`` hold to a flop's SE    +25.2 ps SS, +10.3    +38.7 ps SS, +21.7
                                   ps FF (own report)    ps FF (own report)
placed cells                       61,399                63,117 (62,337 and
                                                         780 spares)
spare cells                        none                  780, 89.1 um2
cell area                          9,440.1 um2           9,561.9 um2
utilization, start (final)         53.0% (57.2%)         53.0% (57.4%, 57.9%
                                                         with spares)
power, workload at TT              27.2 mW               27.2 mW
static drop, VDD / VSS             1.21% / 1.13%         1.28% / 1.11%
stage slack spread (own)           123.8 ps              94.2 ps
refine-path loads (own)            at most 24            at most 24
SLVT share (own)                   13.5%                 11.0%
die area                           27,874 um2            27,874 um2
=================================  ====================  ====================

Power breakdown
---------------

``make power_breakdown`` on the sign-off report (workload of 2,834 ns at TT, 77.2 nJ):

===================================  ==========  =========
category                             power (mW)  share
===================================  ==========  =========
clock network                        3.15        11.6%
registers                            7.50        27.5%
combinational logic                  4.56        16.7%
SRAMs                                12.02       44.2%
leakage, within the rows above       0.68        2.5%
total                                27.22       100%
===================================  ==========  =========

By unit, the SRAMs take 44.2%, the clock tree 11.5%, the test rotator 10.6%, the derotator and
the output stage 8.4% each, the metric 5.3% and the interpolator 3.4%. Every other unit is under
3%, the spare cells 0.3% (their flops' clock pins). Outside the SRAMs, the rotations and the clock
tree draw most, so they decide the next power work.

Not checked or open
-------------------

* The design-rule deck ran on 61 of the die's 304 windows (35,865 markers in 13 rules that stock
  blocks break too, not judged), and ASAP7 has no LVS deck.
* The RTL check rests 1,541 of 33,706 compare points on random cycles, with the five refine units
  listed as retimed.
* The SRAM figures (paths, power and drop) rest on a typical-only view and are estimates.
* No metal-only ECO has used the spare cells.
