First layout and sign-off of the metal-only ECO
===============================================

R37 is the ECO's first sign-off: ``make signoff_layout ECO=eco2`` in the build folder of main, with
the files that landed in 3c86f5c present as uncommitted files. The ECO stage itself had run in the
same folder before it, from 18:21 to 18:45 UTC (``make eco`` and ``make final`` with ``ECO=eco2``),
and its strict equivalence stage at 19:13, on the same files. R37's make found their inputs
unchanged and kept them. The released layout's stages also kept their outputs, so the ECO started
from R34's routed database (DEF MD5 27401c2c57760495b121963d6339b620). The ECO's routed DEF came out with MD5
7a7de949b27cfc47b46e378d7bd8d3c6, and its LEF abstract is the released one byte for byte.

The edit
--------

``flow/eco.tcl`` found ``start_accepted`` as the output of the AND2 that ``sym_in_start`` reaches
through its buffers, and three pins of it and its complement whose cells reach only ``u_config``'s
registers. The three literals of the term are nets at the inputs of those cells. The nearest free
cluster lay 4.5 um from the pins' centre.

==========================  ======================  ==========================================
cell                        type                    function
==========================  ======================  ==========================================
``spare_c01_r03_inv1``      INVx2                   ``eco_armed_n = ~armed``
``spare_c01_r03_nor0``      NOR2x1                  ``eco_armed_kept = armed & ~drop``
``spare_c01_r03_aoi``       AOI21x1                 ``eco_config_start_n = ~((eco_armed_kept &
                                                    drained) | start_accepted)``
``spare_c01_r03_inv0``      INVx2                   ``eco_config_start = ~eco_config_start_n``
==========================  ======================  ==========================================

``_093062_/B`` moved to ``eco_config_start``, and ``_094701_/A`` and ``_093066_/B`` to
``eco_config_start_n``. A first version of the edit used a NAND2, two NOR2 and an inverter, and so
put three gates behind ``drained``, the latest literal. The layout tool's own timing (ideal clocks,
in scratch sessions whose logs were not kept) then read the worst path through the cells at +19.3 ps against the base's worst +46.3 ps. With the
AOI taking ``drained`` and ``start_accepted`` one gate ahead of the pins, the same timing read the
base's worst slack unchanged, +49.5 ps or more on the paths through the cells, and hold at FF
unchanged (+13.3 ps).

Ten nets changed pins. They were routed in about 10 s with every other net held as special wiring,
with no router violation, and the spliced layout passed the placement check and the router's rule
check. The wiring comparison read::

  nets: 67705 and 67709, 10 differ in pins and 10 in wiring, 10 allowed to differ
  ok    nets outside the allowed list keep their pins and wiring
  ok    components are the same

Sign-off
--------

The sign-off command passed 29 checks and failed one, ``record``, since ``runs/signoff.csv`` held no
row of ``cpr_slice_eco2`` yet. The frozen check passed its 11 items with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 10, and the
configuration's goals on them passed. A first ``--only frozen`` run with M1 among the frozen layers
had failed on the V1 cuts of the touched nets (``layer/M1: 10 changes``), which the frozen check
counts on M1, so M1 is left to the GDS comparison.

=====================================  ===============  ===============
figure (sign-off report)               R37              released (R34)
=====================================  ===============  ===============
setup, SS, func, 941 ps                +40.1 ps         +40.1 ps
hold, FF, worst of both modes          +6.8 ps          +6.8 ps
setup, SS, shift                       +706.5 ps        +706.5 ps
power, workload at TT                  26.207 mW        26.207 mW
static drop, worst rail                1.23%            1.23%
``clk`` arrival at SS                  211.8 ps         211.8 ps
wire length                            268,892 um       268,867 um
cells after synthesis                  55,585           56,086
=====================================  ===============  ===============

The cells after synthesis are the patched RTL's own netlist, which sign-off's equivalence check
compares with the ECO's routed netlist; that check passed. Coverage is 99.42% of lines and 98.48%
of branches, and the mutants check caught 29 of 30 and 17 of 20 in control logic, the four
survivors being the released layout's.

Own checks
----------

* Scan shift: 9 of 9 chains traced, 11,026 scan flops, at their released lengths. Reset: no
  register left at x on the RTL or the netlist.
* Layout figures: no miss, with 24 loads at most, a stage slack spread of 13.2 ps (sign-off's
  parasitics with the timer setting of R33) and an SLVT share of 6.2%.
* Queue probe: 12 of 12 runs, no miss. Clock views: pass against the released views, with ``clk``
  at 218.3/181.8 ps at SS against 213.7/178.5 ps (see below).
* Strict equivalence of the routed netlist with the patched RTL: passed in about 30 s in the stage
  run of 19:13, with the patched RTL's synthesis as the proof's guide. In scratch runs of the same
  job guided by the released synthesis, alone or beside the patched one, it had no answer after 15
  and 10 minutes and was stopped.
* GDS comparison: all 32 kept layers the same, re-cut masks M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, the
  supply wires and the DEF's special nets unchanged.

The views' ``clk`` insertion differs from the released views although the tree is untouched. The
ECO's database is read from its DEF, and the released DEF read the same way gives 218.3/181.7 ps at
SS, with a SPEF of 2.20 million lines against 1.83 million from the released database, in a scratch
views run outside the flow. The
difference comes from the database's source. It was not traced further.
