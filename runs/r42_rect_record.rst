Record run of the rectangular derivative
========================================

R42 is ``make signoff_layout OUTLINE=rect SIGNOFF_ARGS=--record`` in the build folder of main at
67f3c65, with the rectangle's hand-off checks as uncommitted files (``flow/lef_outline.py`` MD5
24414937..., committed since in 9786a6e). The views had been written again with that script just
before the run, and every stage of R42 said "inputs unchanged, stage kept". R42 therefore signed off
R41's database: the routed DEF's MD5 is 6e77c27b39a8283000f5749855e50621, the GDS's 0ebc5ba6... and
the abstract's 04bcabdc.... It ran from 00:45 to 01:10 UTC and ended with exit 0. It wrote the
rectangle's rows into ``runs/signoff.csv``, and the power goal of 26.34 mW was set from its 26.336 mW,
as the other layouts' goals were set from their record runs.

::

  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cpr_slice_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks, the power breakdown and the strict equivalence of the routed netlist with the RTL
then passed. The Makefile of 67f3c65 had no rule-check step yet, so R43 checked this database after
the run.

==============================  ====================  ====================  ====================
figure                          R41                   R42                   released (R24)
==============================  ====================  ====================  ====================
routed DEF MD5                  6e77c27b...           6e77c27b...           27401c2c...
setup at SS, func               +32.7 ps              +32.7 ps              +40.1 ps
hold at FF, both modes          +6.2 ps               +6.2 ps               +6.8 ps
setup at SS, shift              report not kept       +725.6 ps             +706.5 ps
power, workload at TT           26.336 mW             26.336 mW             26.21 mW
static drop, VDD / VSS          not kept              1.20% / 1.26%         1.23% / 1.17%
cell area                       9,440.4 um2           9,440.4 um2           9,387 um2
placed cells, spares apart      --                    61,671                60,898
hold buffers                    --                    1,431                 1,142
stage spread                    12.8 ps               12.8 ps               12.1 ps
SLVT share                      6.0%                  6.0%                  6.2%
verdict                         FAIL: record          PASS                  PASS
own checks                      all passed, by hand   all passed            all passed
==============================  ====================  ====================  ====================

R41's own checks ran on the same database after that run and printed the lines below. Its power
breakdown, drop and strict equivalence were not run or kept.

Timing and power
----------------

The worst paths are R41's, since the DEF is the same, and R41's record traces each one to the
floorplan. Setup is held by the SRAM read stream from bank 1 into the derotator's lane 0 in the strip
east of the cluster, and hold by a scan hop from the spare flop of cluster c05_r01 into the test
rotator. The ring's own hold is +11.9 ps at FF (``u_ring.hold[4]`` to ``u_ring.hold[23]``).

The workload draws 26.34 mW at TT, 0.13 mW over the released layout, with the same 12.02 mW in the
four SRAMs. Clock network 2.51 mW, registers 7.48 mW and combinational logic 4.33 mW (2.48, 7.47 and
4.23 mW in R24). The test rotator and the derotator draw 2.82 and 2.25 mW (2.79 and 2.21 mW), and the
hold buffers 0.23 mW (0.17 mW). The worst static drop lies where the L's does, on the rail between
the SRAM columns at y = 133.92 um (R33): VDD 1.20% (8.41 mV) at (55.134, 134.19) um, and VSS 1.26%
(8.81 mV) at bank 1's clock-tap buffer at (55.026, 133.92) um.

Own checks
----------

::

  scan shift: 9 of 9 chains traced, 11018 of 11018 scan flops, 1770 cycles a clock, 0 misses
  reset x on the rtl: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  FIGURE refine_fanout_max 24
  FIGURE stage_slack_spread_ps 12.8
  FIGURE utilization_start_pct 53.0
  FIGURE utilization_final_pct 56.7
  FIGURE spare_cells 684
  FIGURE spare_area_um2 78.1
  layout figures: 8535 refine-path registers in build/flow_rect/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses
  equiv: 360 register copies merged into their registers

The stage slacks run from 33.7 ps (read) to 46.6 ps (output), read with sign-off's parasitics and
the timer setting of R33. The chains hold 1,314 to 1,514 flops on ``clk`` and 148 on ``ring_clk``,
57 spare flops among them. ``make clock_views`` gives the rectangle's own views, with no reference:

============  ======  ==========  =======  =======
clock         corner  pin         max      min
============  ======  ==========  =======  =======
``clk``       SS      11.3 fF     216.5    176.8
``clk``       TT      11.5 fF     162.7    131.7
``clk``       FF      11.7 fF     131.9    105.7
``ring_clk``  SS      2.5 fF      111.0    96.3
``ring_clk``  TT      2.7 fF      84.1     73.8
``ring_clk``  FF      3.0 fF      68.6     60.6
============  ======  ==========  =======  =======

Insertion is in ps. The ``ring_clk`` root buffer stands beside its pin, at (5.4, 1.08) um, so the pin
sees one short net. The ``clk`` root stands where the tree builder put it, at (56.16, 70.74) um.
Sign-off's clock check read 33.5 ps of slew at the worst clock pin at TT, against 60 ps.

``make scan_enable`` with the shift constraints:

=====================================  ===============  ===============
path from ``scan_en``                  SS               FF
=====================================  ===============  ===============
setup to a flop's SE                   +4,567.0 ps      +4,739.8 ps
setup to a clock gate's SE             +4,572.6 ps      +4,741.5 ps
hold to a flop's SE                    +47.6 ps         +30.7 ps
hold to a clock gate's SE              +139.3 ps        +79.5 ps
largest slew in the tree               159.5 ps         75.1 ps
=====================================  ===============  ===============

Not checked here
----------------

* The hand-off set (``make handoff OUTLINE=rect``) was not built. The release run builds it and
  checks the abstract and the GDS against the rectangle.
* The router's rule check did not run in R42. R43 ran it on this database afterwards.
* The four L layouts were not signed off again. Their placements were rebuilt byte for byte after the
  outline became an input (0e2eb4e), and the release run will rebuild their routed DEFs.
* The design-rule deck ran on 46 of the die's 228 windows. The SRAM paths, the power and the drop rest
  on the SRAM's typical-only view.
* No check holds the rectangle's clock views. They are the figures that a top balances its tree to.
