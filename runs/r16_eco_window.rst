Release 1.1, functional ECO of the window on the released layout
=================================================================

R16 ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 8c005b9 with its own
empty build folder. The target built the released database, whose routed DEF is byte-identical to
R11's (MD5 7d57f84486cd5da3f00fbcb25dc2d4d6), applied the ECO (routed DEF MD5
15aa4c1ab4b6c44a3031e1dab30e67f5, the same as in the working build) and ran the sign-off command
and the own checks on both databases. It took 60 minutes. The verdicts::

  SIGNOFF OPEN cpr_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  SIGNOFF PASS cpr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The released database keeps the shift-mode hold miss of release 1.0.1, listed in ``signoff/pending``
for that configuration. The ECO's database mends it and passes.

The change
----------

The window read position_valid, position_counted, position_parity and position_metric at
owner_leave, a 4-bit register whose values in use are 5 to 8, from arrays of 9 entries
(synthesis warning SV-276). Reads at 9 to 15 were x in simulation and free in the netlist, so the
equivalence check had to run with the RTL's x taken as a don't-care. The window also read
cfg_window inside window_length rather than through an argument (SV-222), and the leave length
read position_bank, 5 entries, at claim_position, a 3-bit index. The reference writer flagged that
read as an x of an index too, although claim_position never leaves 0 to 4.

The patch (``eco/cpr_window.patch``) reads the leaving word from 16-entry copies of the arrays
whose entries past position 8 are zero, passes cfg_window to window_length, and takes the
claiming start's bank in the claim loop. In every reachable state the function is unchanged, and
the accumulators still update in one cycle. The release's RTL stays in ``rtl/``, and ``make eco``
applies the patch to a copy in ``build/eco/rtl/``. Synthesis of the patched RTL gives neither
warning.

Estimate
--------

We compared the release's synthesized netlist with that of the patched RTL (same script,
libraries, constraints and register policy) before the first ECO run, with
``flow/eco_cones.py`` (``make eco_plan``). Flat synthesis of the patched RTL rebuilt logic all over
the design, so nets are paired by function, simulated on 8,192 random words of the register
outputs and inputs, not by name or structure::

  released netlist  build/flow/1_synth/cpr_slice.v: 55927 cells
  patched netlist   build/eco/1_synth/cpr_slice.v: 56090 cells
  registers whose next state changed  216
      216  u_window.accumulator[*]
  cells added       2714
  cells removed     2653
  anchor nets       1545
  nets with other pins  4669 (2935 new, 2870 removed besides)

Only the 216 accumulator registers change, as expected, since their leaving term is the only
logic that reads past position 8. Their new cones stop at 1,545 nets that the released netlist
already has, but everything between the leaving word and the register inputs is new, because
synthesis built each sum as one tree. In the layout we expected:

* 2,714 cells added, and up to 10% more if timing repair is needed;
* about 2,650 cells removed, plus the repair and hold buffers that the layout added inside the
  old cones, so at most about 3,200;
* about 1,750 released nets with other pins (the anchors, the data nets of the changed registers and
  the nets that fed the removed gates), and 2,935 new nets.

The script's present form, which also draws the plan, counts 2,651 removed cells and 1,865
released nets with other pins from the same two netlists.

The first run stopped before it changed anything: the plan named a net of the synthesized netlist
that placement repair had replaced by two inverters. The plan is now drawn against the released
layout's own netlist (``build/flow/views/cpr_slice.v``), with the synthesized netlists kept for the
estimate, and both must name the same changed registers. Against the layout the plan adds 2,714
cells and removes 2,715, of which 67 are the layout's buffers and inverters.

ECO stage
---------

``flow/eco.tcl`` reads ``build/flow/6_final.odb``, removes the fill, adds the new cells, moves the
216 register inputs to them (behind any hold buffer that serves the register alone) and removes
the gates that are left without a load. Every released cell is then locked, so that global and
detailed placement move only the new cells. Repair runs on global-route parasitics with every
released cell marked dont_touch. Only nets whose pins changed lose their wires, and the router
takes them up again. Fill and the supply connections come last.

Two faults were met on the way:

* New cells started at the mean of their pins and were only legalized, so the legalizer spread
  them 7 um on average. Incremental global routing then left 6,922 gcell edges over capacity
  around (28.5, 28.5) um. Incremental global placement of the new cells alone, at a density of
  0.6 with a site of room on either side, brought that to none.
* The new cones load nets of the layout whose drivers were sized for their old loads, such as an
  OR3x1 that now drove 53 pins at a slew of 693 ps. Setup read -485.9 ps on global routes.
  ``repair_design`` and ``repair_timing -setup`` on the new cells mended it (+24.8 ps). Hold repair
  at a margin of 0 padded 167 endpoints that meet hold narrowly with 129 buffers, so it now runs
  at a margin just under 0 and mends real misses only. It found none.

``make eco`` took 46.7 s on 8 threads with the earlier stages kept (before the scan-enable buffer
below was added), and the DEF came out
byte-identical each time it was run again. Synthesis of the patched RTL took 23 s, the plan 45 s,
and the GDS and views 69 s.

Scan-enable hold
----------------

The same stage mends the shift-mode hold miss of release 1.0.1. After the local repair it puts one
BUFx2 in front of the SE pins of ``u_ring_reset.meta`` and ``u_ring_reset.released``, found by
name, with the two flops freed from dont_touch for the insertion alone. A first try with the flops
left dont_touch stopped with RSZ-3006. Sign-off's hold at that pin went from -6.7 ps to +11.9 ps at
TT, and ``make scan_enable`` reads +25.2 ps at SS and +10.3 ps at FF there.

Results
-------

The figures of the change are those of the sign-off command's frozen check in R16, against the
estimate:

=====================  ===============  ==========
figure                 estimate         measured
=====================  ===============  ==========
registers changed      216              216
cells added            2,714 (+10%)     3,019
cells removed          up to 3,200      2,715
cells resized          0                0
cells moved            0                0
nets rerouted          4,685            8,235
=====================  ===============  ==========

Of the 3,019 new cells, 2,711 are the cones' (repair took 3 of them out), 307 are repair buffers and
one is the scan-enable buffer. Repair added 11.3% over the cones, just over the allowance. The frozen
check counts as rerouted every net whose wires differ, also the neighbours that the router moved,
while the estimate counted the nets whose pins changed (2,004 released and 3,240 new in the run).
The goals of the ECO's configuration were set after the first complete ECO run, and are not an
independent bound: the cones plus 14% for cells added (3,100), the estimate's 3,200 for cells
removed, twice the estimate for nets rerouted (9,400), and no cell moved. The 2,715 removed cells are
listed under the frozen table's exceptions. Ports, pins, pin order, outline, clock tree and the place
of every released cell are unchanged, and all eight goals passed.

=============================  ================  ================
figure (sign-off, R16)         released          ECO
=============================  ================  ================
setup, func, SS                +46.2 ps          +36.1 ps
hold, func, FF                 +9.0 ps           +9.0 ps
setup, shift, SS               +755 ps           +759 ps
hold, shift, TT                -6.7 ps (open)    +11.9 ps
power, workload at TT          27.14 mW          27.17 mW
static drop, VDD / VSS         1.21% / 1.13%     1.21% / 1.13%
placed cells                   61,095            61,399
cell area                      9,406 um2         9,440 um2
SLVT share                     12.5%             13.5%
stage-slack spread             110.0 ps          123.8 ps
window row                     41.2 ps           27.0 ps
refine-path loads, largest     24                24
starting (final) utilization   53.0% (57.0%)     53.0% (57.2%)
=============================  ================  ================

The worst setup path after the ECO runs from ``u_config``'s window length through the new cones to
``u_window.accumulator[153]``. The window row is now the tightest refine row, and the spread stays
within 141 ps. The rtl check on the patched RTL rests 1,535 of 33,660 compare points on random
cycles. Every own check passed on both databases (scan shift 9 of 9 chains, reset X 0 unknown on the
patched RTL and the ECO's netlist, layout figures 0 misses, queue probe 12 of 12).

Time: the ECO's synthesis, plan and layout stage take about 2 minutes (23 s, 45 s and 47 s in the
working build), and its GDS and views about a minute more. A full rebuild of the released
database from synthesis to routed DEF took 2 minutes 21 seconds in R14 and 3 minutes 24 seconds
with the views, so the ECO saves no time on a block of this size. What it buys is the frozen
placement, pins and clock tree.

The picture (``doc/images/cpr_slice_eco.png``, drawn by ``make eco_picture``) marks the ECO's cells.
All of the window's new cones lie in the lower-left corner of the lower arm, where the window sits.

Equivalence
-----------

``make eco_equiv`` proved the ECO's final netlist equal to the patched RTL with the RTL's x free,
after merging the 366 register copies into their registers (2.5 minutes, working build)::

  equiv: strict run, the reference's x is free
  equiv: 366 register copies merged into their registers

The equivalence tool's verdict line is in ``tools/README.rst`` (log excerpts).

Without the merge, the proof gave no answer in 30 minutes on the ECO's netlist, with the strict and
with the lenient x, and on the released final netlist as well. The strict run stops before the proof
on the released RTL (``equiv: strict run, but the RTL leaves 6 values open``) and on a copy of the
ECO's netlist in which one register copy reads another data net (``equiv: the copy
\u_derotator.bank_pipe[2]$_DFF_P__clone4 does not share its register's clock, data and scan
enable``). A strict proof of the patched RTL against the released placed netlist gave no answer in
24 minutes, so that the patch changes nothing reachable rests on the range argument, the bench and
the rtl check.

Stops of the ECO stage seen to fail
-----------------------------------

* A plan with one register taken out: ``eco: the plan expects 2714 cells added and 2715 removed``.
* A scratch copy of ``flow/eco.tcl`` that moves one released cell by one site after placement:
  ``eco: 1 cells of the released layout moved``.
* Overflow after global routing ended the early runs described above.

The router-violation stop has not been seen to fail.

Not checked or open
-------------------

* The goals on cells added and nets rerouted were set after the first complete ECO run.
* The ECO takes about as long as a full rebuild of this block.
* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck.
* The SRAM figures rest on a typical-only view and are estimates.
