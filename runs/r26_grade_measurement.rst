Measurement of release 1.3 at the 1.125 GHz grade's clock
==========================================================

R26 times the routed database of release 1.3 at 888 ps before any layout of the grade, to find what
the grade needs and choose its starting netlist. The sections up to the starting netlist were
committed (6fd88e4) before the first run of the grade, R27. The section on the bench was added
after R27.

What was timed
--------------

* The database is ``5_3_route.odb`` of main after 1.3 (aeb9aac), the routed database before the Vt
  recovery stage. Main rebuilds R25's routed DEF byte for byte (MD5
  27401c2c57760495b121963d6339b620). The database after the stage is not timed: the stage slowed
  every path that it touched to at least 41.8 ps of slack at 941 ps in the flow's own extraction,
  which would read about -11 ps at 888 ps in every refine row and hide what the grade needs.
* The parasitics are those of the hand-off views of 1.3 (``cpr_slice_ss.spef`` and
  ``cpr_slice_ff.spef``). The Vt stage changes no wire, so they are the wires of this database.
* The constraints are the grade's functional and shift-mode files: ``clk`` at 888 ps, the crossing
  and reset bounds at 888 ps, the scan ports' functional budget at 444 ps, the symbol budgets at
  375 ps in and 425 ps out and the ring ports at 5 ns, with 30/8 ps uncertainty and 5% OCV (10% on
  the SRAM's typical-only view).
* ``scripts/report_endpoints.tcl`` wrote the failing endpoints, the cells on their worst paths and
  the path groups; ``scripts/endpoint_figures.py`` summed them. Setup is at SS, hold at FF in both
  modes.

Setup at SS, functional mode
----------------------------

WNS -21.2 ps, TNS -556.2 ps, 86 failing endpoints. At 941 ps the flow's extraction read +31.8 ps
on this database, so the loss is the 53 ps of period.

By unit:

==============  =========  ==========  ==========  ====================================================
unit            endpoints  worst (ps)  total (ps)  worst path
==============  =========  ==========  ==========  ====================================================
test rotator    53         -21.2       -388.7      derotator bank_pipe[2] clone to a product register
interpolator    10         -16.7       -51.7       keep_ptr[4] to span_index[5]
correlator      8          -11.9       -36.5       input in_data[0] to x_q[9], ahead of the arctangent
window          15         -10.9       -79.1       window_value[2] of the configuration to accumulator[17]
==============  =========  ==========  ==========  ====================================================

By refine row:

==================================  =========  ==========  ==========
row                                 endpoints  worst (ps)  total (ps)
==================================  =========  ==========  ==========
test_rotation                       53         -21.2       -388.7
window                              15         -10.9       -79.1
read                                2          -0.5        -0.7
outside the rows (pilot path)       16         -16.7       -87.5
==================================  =========  ==========  ==========

The other seven rows pass. The endpoints outside the rows are the interpolator's and the
correlator's.

Path groups (worst setup slack at SS):

=======================================  ==========  ==================================================
group                                    slack (ps)  path
=======================================  ==========  ==================================================
window running sums (one-cycle loop)     +278.0      accumulator[54] to accumulator[71]
quadrant unwrap (one-cycle loop)         +317.8      previous_residual[1] to previous_residual[9]
arctangent stages                        -3.3        correlator x_q[11] to x_stage[12]
SRAM read (typical view, 10% derate)     +5.2        bank 3 rd_out[33] to a derotator split register
SRAM write                               +530.9      write_data[15] to bank 3 wd_in[15]
symbol inputs (375 ps budget)            +54.4       sym_in_start to the configuration's state
symbol outputs (425 ps budget)           +171.8      start_pipe[22] to sym_out_start
scan inputs and scan_en (444 ps)         +225.4      scan_in[1] to a window line register's SI
scan outputs (444 ps)                    +196.8      sym_out_data[1] to scan_out[7]
=======================================  ==========  ==================================================

Neither one-cycle loop is near the period, and none of the ports is. The arctangent's worst stage
and the SRAM read side are the close ones after the four failing units.

Vt and cells
------------

The database has 61,678 timed cells: SLVT 6,590 (10.7%, the share the Vt stage's report gives
before its swaps), LVT 55,088, RVT 0. The cap of 25% leaves 8,829 cells of SLVT headroom (11,616
counted against the 3,803 SLVT cells, 6.2%, that 1.3 keeps after its Vt stage). The worst paths to the 86 failing
endpoints hold 1,130 distinct logic cells, 503 of them SLVT and 627 LVT. Making all 627 SLVT would
use 7% of the headroom.

Hold at FF
----------

Functional mode +6.1 ps, shift mode +6.1 ps, no failing endpoint in either (the worst is the same
scan hop in both). Hold does not depend on the period, so the grade starts from 1.3's hold, and
each LVT cell that becomes SLVT on a short path takes some of it.

Estimates
---------

1. Vt assignment: the failing paths are 21 ps or less short on about 850 ps, and 627 of their
   cells are LVT. At SS an SLVT cell is roughly a fifth faster than its LVT twin, so moving a
   third of those cells would close every path with about 20 ps to spare. This is the lever
   expected to close the grade, with SLVT rising from 10.7% to about 12% before the Vt stage.
   The grade's Vt stage then has a floor of zero if anything stays negative, and otherwise its
   own worst slack, far below 1.3's 31.8 ps, so it will swap fewer cells than 1.3 did.
2. Placement: the refine rows already run along the data flow, and the failing rows are the test
   rotator's product stage and the window's entry, both fed from wide broadcasts that the clone
   stage already splits to at most 24 loads. No placement setting shows a cause; none is changed.
3. Clock tree: 1.3's ``clk`` insertion is 214/178 ps (max/min) at SS. The 5% OCV on its
   non-common part costs at most about 10 ps a path; a lower insertion would win a few ps. Useful
   skew could lend the test rotator slack from the derotator's rows, but the repair below is the
   smaller change. Held back unless the first run leaves a clock-bound path.
4. Timing repair: the flow already repairs setup after the tree (10 ps margin) and after global
   routing (5 ps margin), by sizing, buffering and SLVT. At 888 ps it works on these 86 endpoints
   and the paths near them; with lever 1 it is expected to reach zero with a few ps to spare.

Starting netlist
----------------

The grade starts from the netlist synthesized for 941 ps. Synthesis at 888 ps was tried once as a
scratch build (the grade's flow constraints, same script): 56,661 cells and 10,806.6 um2 against
56,090 and 10,722.0 um2, an estimated slack of +4.8 ps at 888 ps against +8.2 ps at 941 ps, and a
starting utilization of 53.50%, at the limit of the specification's rule with nothing left. The
941 ps netlist starts at 52.99%, its equivalence with the RTL is proven, and the measurement above
shows its paths at most 21 ps short, which levers 1 and 4 cover. The grade therefore shares the
released layout's synthesized netlist, and its own layout starts at the floorplan.

The bench at 888 ps
-------------------

Run at 888 ps with the locked vectors (a scratch design file with ``clk`` at 0.888 ns and the locked
runs), the bench fails five of its twelve runs on the RTL: envelope (60 errors), update (4),
core_reset (1: "block 84 (p) from cycle 7361 alternative 0 word 0: expected df21222222212323
1344d1344d, got dd1f20241f241f26 10c410fc3d"), ring_reset (40) and spacing (11). The vector
generator placed ring commands and reset releases by a fixed core period of 0.941 ns, so at 888 ps
a setting lands on other blocks than the vectors expect. It now takes the period as an argument
(``--core-period``, with ``--suffix`` for the file names):

* ``python3 tests/gen_cases.py --test-phases 6`` writes all 24 locked files in ``tests/cases/``
  byte for byte. Each was compared with ``cmp`` against a copy taken before the run (24 of 24
  equal), and again in a fresh clone of the release commit, where both calls below left ``git
  status`` clean and ``cmp`` found all 48 files equal to the committed ones.
* ``python3 tests/gen_cases.py --test-phases 6 --core-period 0.888 --suffix _1g125`` writes the
  grade's 24 files beside them. Their runs differ from the locked ones in length and in the blocks
  that take each setting (core_reset 8,464 cycles and 103 blocks, against 8,111 and 94).
* With ``design_1g125.json``, which names these runs at ``clk`` 0.888 ns, the bench passes all 16
  items on the RTL, coverage passes, and the mutants give the released layout's figures (29 of 30
  and 17 of 20 caught, the same four survivors).

So the five failures came from the vectors, not from the RTL, and no RTL fault is listed for the
grade.
