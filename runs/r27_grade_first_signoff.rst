First layout and sign-off of the 1.125 GHz grade
================================================

R27 is the first run of the grade: ``make signoff_layout GRADE=1g125`` in the build folder of main,
whose released layout rebuilds R25's routed DEF byte for byte. The grade starts from the netlist
synthesized for 941 ps (R26) and runs the same scripts with its own constraints (``clk`` at 888 ps)
from the floorplan on. Its first pass, at d068e37, stopped in the tree stage. The second pass, at
665c49c with the tree setting below, ran to the end and met every target.

Aim
---

The run was aimed at the 86 endpoints that failed at 888 ps on release 1.3's database (R26): the
test rotator's product registers (-21.2 ps), the interpolator (-16.7 ps), the correlator's inputs
ahead of the arctangent (-11.9 ps) and the window's sums fed from the configuration (-10.9 ps), with
the arctangent's stages (-3.3 ps) and the SRAM read side (+5.2 ps) next. Two levers of R26's
estimates act on them without a new setting: placement, clock tree and every repair now time at
888 ps, so the repairs after the tree and after global routing size and swap those paths to SLVT
(levers 1 and 4), and the Vt recovery stage works with the grade's own floor.

First pass: the clock tree
--------------------------

The tree stage stopped on its own check: six clock pins broke the 60 ps slew limit at TT, up to
67.5 ps at ``clkbuf_2_1__f_clk/A``, and also ``u_output``'s clock gate and a leaf buffer. The
grade's placement differs from 1.3's, and the tree builder, with the same seven levels, hung eight
loads on a root net over 173 um (1.3's root net has four loads over 116 um). All six pins sat on
that net. A scratch change that sized every buffer above the leaves up to BUFx24 while its net
passed 50 ps at TT still left the root net at 58.9 ps with BUFx24, so the wire, not the driver, set
the slew. These net figures come from a scratch timing session on the failed database and the
scratch change's stage log, which were not kept. The grade's tree is therefore built with
``-distance_between_buffers 60`` (``CTS_BUFFER_DISTANCE`` in ``flow/backend.mk``, the grade's
alone), the tree builder's longest way between two of its cells. The tree then has nine levels,
and no net above the leaves passes 50 ps at TT, so the scratch sizing found nothing to size and was
dropped. The stage's check passes with 39.4 ps at its worst clock pin at TT:

::

  Pin                                    Limit    Slew   Slack
  clkbuf_3_6__f__010866_/A               60.00   39.37   20.63 (MET)
  clock_tap_u_buffer_g_bank2_u_sram_u_ram/Y   60.00   38.65   21.35 (MET)

Sign-off gives 32.2 ps at the worst register clock pin. The released layout's
tree stage runs the same script without the option, and its database and routed DEF came out byte
for byte as before.

Paths before and after
----------------------

Worst setup slack at SS in the functional mode, from ``scripts/report_endpoints.tcl`` with the
grade's functional constraints and the views' SS parasitics (the project's own timing; sign-off's
figure follows below):

========================================  ==============  ==================  ==================
group                                     R26 (1.3 db)    R27 before Vt       R27 final
========================================  ==============  ==================  ==================
test rotator's product registers          -21.2 ps        +18.5 ps            +18.5 ps
interpolator                              -16.7 ps        +19.7 ps            +19.6 ps
correlator                                -11.9 ps        +22.3 ps            +10.1 ps
window's sums                             -10.9 ps        +25.1 ps            +25.1 ps
arctangent stages                         -3.3 ps         +31.6 ps            +10.1 ps
SRAM read (typical view, 10% derate)      +5.2 ps         +27.9 ps            +27.7 ps
window running sums (one-cycle loop)      +278.0 ps       +304.1 ps           +296.9 ps
quadrant unwrap (one-cycle loop)          +317.8 ps       +347.2 ps           +262.7 ps
symbol inputs (375 ps)                    +54.4 ps        +61.5 ps            +32.9 ps
symbol outputs (425 ps)                   +171.8 ps       +142.5 ps           +53.3 ps
whole block: WNS / failing endpoints      -21.2 / 86      +18.5 / 0           +10.1 / 0
========================================  ==============  ==================  ==================

Every aimed path passes. The Vt stage times with the flow's constraints, which leave ``scan_en``
free. Before the stage these and the functional constraints agree (+18.5 ps for the block). After
it they do not. Timed on the final database with the same parasitics, the arctangent's worst stage
(``y_stage[13]`` to ``z_stage[26]``) arrives at 1,033.1 ps with ``scan_en`` free (+35.2 ps) and at
1,058.2 ps with it held at 0 (+10.1 ps), through the same cells. Several full-adder arcs on it are
slower in the functional reading (``_097568_/CON`` 49.8 against 40.6 ps), and we did not trace why.
Sign-off, with its own extraction, gives +24.7 ps for the block. The released layout shows a gap
of the same kind: +27.9 ps in the project's functional reading against +40.1 ps in sign-off.

Vt, clock tree and repair
-------------------------

The insertion figures are the clock-tree paths of each layout's timing models for a 20 ps transition
at the pin; the clock power is sign-off's, and the buffers' power that of the power breakdown.

=================================  ===========================  ===========================
figure                             1.125 GHz grade (R27)        released layout (R25)
=================================  ===========================  ===========================
SLVT / LVT / RVT before Vt stage   9,441 / 52,792 / 0 (15.2%)   6,590 / 55,088 / 0 (10.7%)
SLVT / LVT / RVT, final            5,930 / 28,304 / 27,999      3,803 / 28,724 / 29,151
SLVT share, final                  9.5%                         6.2%
Vt stage floor / worst before      18.47 / 18.47 ps             31.82 / 31.82 ps
cells swapped                      29,189 of 47,527             30,043 of 47,991
hold buffers (hold*)               1,142, 97.4 um2              1,142, 97.3 um2
repair buffers (rebuffer*)         2,703, 222.7 um2             2,148, 185.9 um2
slew repair (load_slew*)           48, 4.7 um2                  48, 4.8 um2
leakage SS / TT / FF, cells        0.921 / 0.122 / 0.074 mW     0.760 / 0.095 / 0.057 mW
clk insertion SS, max / min        235 / 196 ps                 214 / 178 ps
clk insertion FF, max / min        143 / 118 ps                 130 / 108 ps
clk tree levels (tree builder)     9                            7
clk skew (sign-off)                23.4 ps                      14.8 ps
clock network power (TT)           2.77 mW                      2.48 mW
clock-tree buffers, power          635, 2.27 mW                 613, 2.01 mW
=================================  ===========================  ===========================

The repairs at 888 ps took 2,851 more cells to SLVT before the Vt stage and added 555 repair
buffers; faster cells added no hold buffer. The Vt stage's floor was its own worst slack (positive),
so the rule for a negative floor did not act. Its report adds the total negative slack and the
failing endpoints at SS before and after (0 and 0). On a scratch copy of this run's session figures
with the worst slack after the stage set to -6.2 ps, three failing endpoints and -12.5 ps of total
negative slack, the report step failed with exit 1 and three FAIL lines, one for each rule:

::

  worst setup SS (ps)               18.47        -6.20
  total neg. setup SS (ps)           0.00       -12.50
  failing endpoints SS                  0            3
  FAIL worst setup at SS fell from 18.47 ps to -6.20 ps
  FAIL failing setup endpoints at SS rose from 0 to 3
  FAIL total negative setup slack at SS fell from 0.00 ps to -12.50 ps

The stage itself, run again from the routed database into a scratch folder, wrote the same DEF byte
for byte (MD5 7dc57ed0e3adac8d63487d3a16297621).

Sign-off
--------

SIGNOFF FAIL, 28 passed, failed only ``record``: ``runs/signoff.csv`` had no rows for
``cpr_slice_1g125`` yet. Setup at SS +24.7 ps (func) and +641.9 ps (shift), hold +9.3 ps at FF in
both modes, power 27.98 mW on the workload at TT, static drop 1.20% (VDD) and 1.00% (VSS), clock
skew 23.4 ps, worst clock slew 32.2 ps, no routing or design-rule violation. The bench passed at
888 ps on the grade's vectors on the RTL and both netlists (gatesim 24 of 24), with the same four
surviving mutants as the released layout.

The own checks all passed: scan shift (9 chains, 11,026 scan flops), reset x on the RTL and the
netlist, the layout figures (loads at most 24, stage-slack spread 11.3 ps against 133 ps, SLVT
9.5%, starting utilization 53.0%, final 56.6%), the queue probe on the grade's twelve runs, and the
``scan_en`` report (flop SE hold +29.0 / +21.1 ps at SS / FF, largest slew 157.5 ps at SS). The
routed netlist proved equivalent to the RTL (exit 0).

The grade draws 27.98 mW against the released layout's 26.21 mW: the SRAMs 12.71 mW (12.02), the
clock network 2.77 (2.48), registers 7.91 (7.47), combinational logic 4.59 (4.23). The workload's
energy is nearly the same (74.84 against 74.28 nJ); it runs 6% faster.
