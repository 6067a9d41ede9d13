Timing and drop correlation of the three layouts
================================================

R33 traces why the flow's timing, the project's functional report and sign-off read one routed
database differently (design review, DR-61), and why the grade's static drop is below the released
layout's with more current (DR-62). It ran in the clone of R32 (commit 3420ea0, with the
``--endpoint`` option of ``scripts/timing_correlation.py`` that landed after it) on three routed
databases: the released layout's (R25's routed DEF byte for byte), the grade's (R28's) and the
derivative's of R32. For the two released layouts, ``signoff run ... --only
parasitics,slack,power,ir`` wrote sign-off's parasitics, timing, power and drop into folders of
their own, and they gave R24's and R28's figures again (+40.1 and +24.7 ps of setup, 26.207 and
27.981 mW, 1.23% and 1.20% of drop). The derivative's are those of R32.

Readings
--------

Each reading is one session of the layout tool at SS on the final database, run by
``scripts/timing_correlation.py`` and ``scripts/timing_correlation.tcl``:

* flow: the flow's constraints, with ``scan_en`` free, and the tool's own extraction in the
  session, as the Vt stage sets up its SS sessions.
* A: the functional constraints (``scan_en`` held at 0) and the views' SS parasitics, as the
  project's functional reports of the released layouts read.
* B: A with the timer setting of ``tools/timing_hook.tcl``, which turns off the layout tool's model
  of gates whose inputs carry one signal.
* C: B with sign-off's SS parasitics in place of the views', as the derivative's reports read.

They are compared with sign-off's per-endpoint setup slack at SS in the functional mode on
sign-off's 20 worst endpoints (scan pins left out) and on the arctangent's
``z_stage[26]``, the endpoint that the review names. Per layout the command was:

::

  python3 scripts/timing_correlation.py --pnr "<the layout tool's command line>" \
    --db build/flow<suffix>/6_final.odb --libs "<FINAL_LIB_FILES>" \
    --flow-sdc constraints/cpr_slice<suffix>_flow.sdc --func-sdc constraints/cpr_slice<suffix>_func.sdc \
    --signoff <sign-off folder>/timing/func/SS/sta.tsv --platform $FLOW_HOME/platforms/asap7 \
    --endpoint 'u_correlator.u_atan.z_stage[26]$_DFF_P_/D' \
    --spef <views or sign-off SS.spef> [--hook tools/timing_hook.tcl] --out <folder>

The arctangent's endpoint
-------------------------

Setup slack at SS in ps at ``u_correlator.u_atan.z_stage[26]``:

=================  =========  =========  =========  =========  =========
layout             flow       A          B          C          sign-off
=================  =========  =========  =========  =========  =========
released, 941 ps   +46.20     +27.93     +46.42     +50.19     +50.23
grade, 888 ps      +32.82     +10.10     +33.23     +36.26     +36.30
derivative         +43.04     +16.38     +43.04     +49.17     +49.23
=================  =========  =========  =========  =========  =========

Sign-off's block figure of the grade (+24.7 ps) is another endpoint, a product register of the test
rotator, so the review's three figures were read at different endpoints. R27's +35.2 ps came from the
endpoint report with ``scan_en`` free on the views' parasitics, a set-up that this record does not
repeat.

Cause 1: the joint-input model under case analysis
--------------------------------------------------

With ``scan_en`` held at 0, the layout tool models gates whose inputs carry one signal, and
full-adder arcs on the arctangent's stages come out slower. Sign-off does not do this. Why the case
analysis on ``scan_en`` turns the model on for these gates was
not traced. On ``z_stage[26]`` the model costs 18.5 ps on the
released layout, 23.1 ps on the grade and 26.7 ps on the derivative (A against B). The functional
report's worst slack for the block moves from +27.93 to +32.00 ps (released), from +10.10 to
+18.71 ps (grade) and from -1.23 to +23.34 ps (derivative). Without the setting the derivative's
own report would read a negative slack that sign-off does not see. The flow reading leaves
``scan_en`` free and is not touched by it, and on sign-off's 20 worst endpoints A and B differ by at
most 0.62 ps.

Cause 2: the parasitics' source
-------------------------------

The layout tool's own extraction, which the flow reading and the views use, gives about 12% more
wire capacitance than sign-off's extraction of the same database. The figures are the sums of the
``*D_NET`` totals in the views' and sign-off's SS parasitics files (sign-off's report gives 38.47,
38.81 and 38.43 pF):

=================  ==================  ==================
layout             own extraction      sign-off
=================  ==================  ==================
released           43.2 pF             38.5 pF
grade              43.6 pF             38.8 pF
derivative         43.2 pF             38.4 pF
=================  ==================  ==================

The extra load makes logic paths pessimistic in the flow, by up to 8.30 ps (released) and 7.34 ps
(grade) on sign-off's 20 worst endpoints. On the released layouts' SRAM read paths (into the coarse
derotator from ``rd_out``) the flow is optimistic instead, by up to 1.79 ps (released) and 3.51 ps
(grade). On the derivative's 20 worst endpoints, most of them such read paths from the two
256 x 128 macros, the flow reads 1.32 to 4.03 ps below sign-off and never above. Reading C, with
sign-off's parasitics and the setting of cause 1, comes within -0.25 to +0.73 ps (released), -0.12
to +0.92 ps (grade) and -0.04 to +0.90 ps (derivative) of sign-off on the 20 worst endpoints, and
within 0.06 ps at ``z_stage[26]``. The
remaining gap of up to 0.92 ps, largest on SRAM read paths, was not traced. Libraries, derates,
the SRAM derate, clock uncertainty and clock reconvergence pessimism were the same in all readings.

==============================  ===================  ===================  ===================
20 worst endpoints, ps          released             grade                derivative (R32)
==============================  ===================  ===================  ===================
flow against sign-off           -8.30 to +1.79       -7.34 to +3.51       -4.03 to -1.32
C against sign-off              -0.25 to +0.73       -0.12 to +0.92       -0.04 to +0.90
worst: flow, C, sign-off        31.82, 40.07, 40.12  18.49, 24.61, 24.67  23.34, 26.56, 26.17
==============================  ===================  ===================  ===================

What the stages saw, and the guard
----------------------------------

The released layouts' Vt stages decide on the flow reading with a 10 ps guard. Against sign-off,
that reading was at most 1.79 ps (released) and 3.51 ps (grade) optimistic, on SRAM read paths, and
pessimistic by up to 8.3 ps elsewhere, so a guard of 2 ps and 4 ps would have covered them. The
rest of the guard was spent on paths whose slack the flow understated. The released layouts keep
their stages and guard byte for byte.

The derivative's guard of 1 ps (D3) came from R31's database, where the flow read 0.31 to 7.80 ps
below sign-off on the 20 worst endpoints and reading C came within 0.93 ps. On R32's database the
flow is never above sign-off on its 20 worst endpoints, so the guard keeps at least 1.32 ps of
margin there. The project's correction for new layouts is in their reports, which read sign-off's
parasitics with the setting of cause 1. The stage's own sessions keep the tool's extraction, whose
error is pessimistic on the derivative.

Drop: why the grade reads less than the released layout
-------------------------------------------------------

``scripts/ir_map.py`` reads sign-off's node voltages, its instance power and the routed DEF. Both
layouts' worst points lie on one M1 rail segment between the two SRAM columns, at y = 133.92 um
(VSS) and 134.19 um (VDD), x 45.4 to 55.5 um, where the halos cut the rails to about 10 um and the
grid feeds the segment near its middle (its least-drop node, at x = 50.1 to 50.5 um). The two SRAM
clock-tap buffers of the lower pair (``clock_tap_u_buffer_g_bank0/1_...``, BUFx6f, 23 to 25 uA each)
stand at its ends.

The segment figures below (its load, pins and feed-point drop) come from a reading of sign-off's
node voltages and instance power for the nodes on the two rails at x 45.4 to 55.5 um, made by hand
with a few lines of Python that were not kept in the repository.

* VSS, 8.18 mV (1.17%) released against 7.00 mV (1.00%) grade. In the released layout both tap
  buffers sit on the row at y = 133.92 um (orientation N) and draw from the VSS segment, 82.0 uA on
  50 pins in all, and the worst node is bank 1's tap. In the grade bank 1's tap stands one row
  higher (y = 134.19 um, FS), so its VSS pin is on the next rail up. The VSS segment then carries
  61.8 uA on 48 pins, and the worst node is bank 0's tap with 7.00 mV.
* VDD, 8.63 mV (1.23%) released against 8.39 mV (1.20%) grade, at the same node (bank 0's tap). The
  grade's segment carries more (92.7 uA against 82.5 uA, both taps on it in both layouts), and its
  feed point reads 5.30 mV against 4.83 mV, the grade's 7% more current in the grid above. The
  drop along the rail from the feed to the tap is 3.10 mV in the grade and 3.80 mV in the released
  layout, although 59.8 uA against 53.3 uA is drawn west of the feed. Why the rail's own drop is
  lower in the grade was not traced further.

The map also shows each layout's other hot areas. Next to the worst tile, the 10 um tile east of it
(50 to 60 um by 130 to 140 um) reads up to 7.96 mV on VDD in the released layout and 8.13 mV in the
grade, and the channel's top (40 to 50 um by 170 to 180 um) reads 7.26 and 7.81 mV.

The derivative's drop
---------------------

The derivative's worst points move to the top of the channel, at the clock-tap buffer of macro 0
(``clock_tap_u_buffer_g_macro0_...``, 23.3 uA), with 6.84 mV (0.98%) on VDD at (45.846, 176.85) um
and 5.48 mV (0.78%) on VSS at (45.846, 177.12) um, at 28.98 mA a rail (20.29 mW at 0.70 V). The two macros draw 8.58 mA
(29.6%) and the cells among them 2.22 mA. The 3% limit leaves 2.02% (14.16 mV) on VDD and 2.22%
(15.52 mV) on VSS to the top.
