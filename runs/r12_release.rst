Release 1.0, sign-off and hand-off from a clean checkout
========================================================

R12 ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of the
tag ``v1.0`` (commit d051a24), with its own empty build folder. The design, constraints and flow
are those of R11, and the routed DEF is byte-identical to R11's. The sign-off command took 34
minutes and the hand-off target 21 seconds. The verdict::

  SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars left nothing open, and ``record`` held all 18 figures to ``runs/signoff.csv`` from
R11. Every own check passed::

  scan shift: 9 of 9 chains traced, 10967 of 10967 scan flops, 1734 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  FIGURE utilization_start_pct 53.0
  FIGURE slvt_share_pct 12.5
  layout figures: 8368 refine-path registers in build/flow/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses

The figures are R11's: setup +46.2 ps (func, SS), +755 ps (shift, SS), hold +9.0 ps (FF), die
area 27,874 um2, 61,095 placed cells, static drop 1.64%, power 39.1 mW, coverage 99.4% of lines and
98.5% of branches, mutants 29 of 30 and 17 of 20.

Hand-off set
------------

====================================  ===========
file                                  bytes
====================================  ===========
``cpr_slice.gds``                     73,868,640
``cpr_slice.lef``                     34,824
``cpr_slice.v``                       8,368,137
``cpr_slice_func.sdc``                87,744
``cpr_slice_shift.sdc``               87,935
``cpr_slice_ss.lib``                  565,943
``cpr_slice_tt.lib``                  569,340
``cpr_slice_ff.lib``                  585,447
``cpr_slice_ss.spef``                 41,880,440
``cpr_slice_tt.spef``                 41,880,450
``cpr_slice_ff.spef``                 41,880,436
``cpr_slice_fanout.rpt``              480,273
``cpr_slice_stage_slack.rpt``         1,132
====================================  ===========

The abstract keeps the bounding box as its size, gives the L on the OVERLAP layer and cuts every
obstruction to the L::

  MACRO cpr_slice
    CLASS BLOCK ;
    SIZE 154.548 BY 180.36 ;
    OBS
      LAYER LVTN ;
       RECT  0 0 154.548 90.18 ;
       RECT  0 90.18 77.274 180.36 ;
      LAYER OVERLAP ;
       POLYGON  0 0 154.548 0 154.548 90.18 77.274 90.18 77.274 180.36 0 180.36 ;

The checks of the hand-off target found nothing in the quarter::

  ok    no obstruction shape of the hand-off abstract in the notch (0 of 30 found)
  ok    no signal pin shape of the hand-off abstract in the notch (0 of 200 found)
  ok    no supply pin shape of the hand-off abstract in the notch (0 of 31 found)
  ok    hand-off abstract outline on OVERLAP is the L (1 shapes, 20905.7 of 20905.7 um2)
  ok    nothing on any of 44 layers in the quarter above (77.274, 90.18)
  ok    the boundary on 100/0 is the L

On R10's rectangular abstract the same LEF check failed on 15 obstructions in the quarter and on
the missing outline, and the GDS check failed on the die-area and placement-blockage layers.

Excerpts of the two reports::

  Refine-path register loads
  commit    d051a24d181b21a6bba6c947f4c1741385300168
  limit     24 loads, counted through buffers and inverters (net: the loads on its own net)
  result    8368 registers, largest 24, 0 above the limit

  Refine-path stage slack
  parasitics  build/flow/views/cpr_slice_ss.spef
  commit      d051a24d181b21a6bba6c947f4c1741385300168
  stage               cycles  slack (ps)  endpoint
  read                     1        56.0  u_derotator.g_lane[3].u_rotator.g_split.upper[50]$_DFF_P_
  test_rotation          4-6        47.7  u_test_rotator.g_offset[2].g_lane[0].u_rotator.product[49]$_DFF_P_
  window               11-15        41.2  u_window.accumulator[107]$_SDFF_PP0_
  quadrant_unwrap         18       151.2  u_output.phase_pipe[29]$_DFF_P_
  spread 110.0 ps (window 41.2 to quadrant_unwrap 151.2), within the limit of 141 ps

Not checked or open
-------------------

* The kit's technology LEF has its OVERLAP layer commented out, so OpenROAD reads the abstract with
  a warning and sees only the bounding box. A top whose technology defines OVERLAP reads the L.
* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins and extracted no devices.
* The SRAM figures rest on a typical-only view and are estimates.
