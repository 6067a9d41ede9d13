Isbergues-CPR releases
======================

Each release is one commit, named here by its hash. Its release run is ``make signoff
SIGNOFF_ARGS=--release`` and ``make handoff`` in a fresh clone of that commit, and the run's record is
in ``runs/``. A release's own commit cannot name its run, so the entry gets the run in the commit
that records it. Tags, where a copy of the repository has them, only repeat these hashes.

=============  ========  ===========  ==========================================================
release        commit    signed off   run and verdict
=============  ========  ===========  ==========================================================
1.0            d051a24   yes          R12: SIGNOFF PASS, 29 passed, 5 not applicable, hand-off
                                      set built and checked
1.0.1          22e0901   no           R15: SIGNOFF FAIL, 28 passed, only the open hold miss of
                                      ``scan_en`` failed, record held; hand-off set built and
                                      checked
1.1            3cc8f0c   ECO only     R17: SIGNOFF PASS for the ECO's database, 30 passed;
                                      the released database FAIL on its listed hold miss;
                                      hand-off set built from the ECO's database and checked
1.2            be8d762   yes          R21: SIGNOFF PASS, 29 passed, 5 not applicable, record
                                      held; hand-off set built and checked
1.3            5b99bae   yes          R25: SIGNOFF PASS, 29 passed, 5 not applicable, record
                                      and power goal held; hand-off set built and checked
1.4            b42ee00   yes, both    R29: SIGNOFF PASS for the released layout and for the
                         layouts      1.125 GHz grade, 29 passed each, 5 not applicable,
                                      record and power goals held; both hand-off sets built
                                      and checked, the grade's LEF the released one's
1.5            e49f671   yes, three   R34: SIGNOFF PASS for the released layout, the grade and
                         layouts      the derivative with two 256 x 128 SRAMs, 29 passed each,
                                      5 not applicable, records and power goals held; three
                                      hand-off sets built and checked, both other LEFs the
                                      released one's
1.6            3c40a6c   yes, four    R39: SIGNOFF PASS for the released layout, the grade, the
                         layouts      derivative (29 passed each) and the metal-only ECO (30
                                      passed, frozen and its goals held), records and power
                                      goals held; four hand-off sets built and checked, the
                                      other three LEFs the released one's
1.7            db98335   yes, five    R44: SIGNOFF PASS for the released layout, the grade,
                         layouts      the derivative and the rectangle (29 passed each) and the
                                      ECO (30 passed), records and power goals held; five
                                      hand-off sets built and checked, the L's other three
                                      LEFs the released one's
=============  ========  ===========  ==========================================================

1.0
---

The first release. The RTL is frozen, the outline is sized for 53% starting utilization, and the
routed DEF is that of R11 (MD5 7d57f84486cd5da3f00fbcb25dc2d4d6).

1.0.1
-----

Corrections to the hand-off from a review of release 1.0. The RTL, the synthesis and layout scripts
and the routed DEF are unchanged from 1.0.

* The locked limits no longer add 3 mW to each SRAM on top of its Liberty view, which already gives
  3.0 mW on the workload. Power, current and drop figures are corrected everywhere.
* The shift mode times ``scan_en`` as a signal. Sign-off found a hold miss of up to 6.7 ps (TT)
  from ``scan_en`` to the ``ring_rst_n`` synchronizer's two flops, which the layout of 1.0 never
  repaired (R13, R14). It stays open in ``signoff/pending``, and the release bars allow nothing
  open, so the fix is left to an ECO release.
* The specification counts the 64-cycle setting rule from the later of the ``ring_update`` edge and
  the end of the core's hold-off after a core reset, and the ``core_reset`` run covers it.
* The load check and both refine-path reports read the clone stage's list of refine-path
  registers, which adds the read side's registers.
* The sign-off record is renewed from R14.
* This release list, and corrections to the specification, the integration and verification notes
  and the README.

1.1
---

A functional ECO on the routed database of 1.0.1, which that release left unchanged from 1.0. The
RTL in ``rtl/`` and every stage of 1.0.1 stay as they are, so ``make`` still builds the database of
1.0 byte for byte, and ``make eco`` changes it by script. The hand-off set comes from the ECO's
database.

* The window reads zero past position 8 of its position arrays, takes ``cfg_window`` as an argument
  and takes the claiming start's bank inside its claim loop (``eco/cpr_window.patch``). The RTL
  then leaves no read past an end, and the ECO's equivalence check keeps the RTL's x free.
* One buffer in front of the SE pins of the ``ring_rst_n`` synchronizer mends the shift-mode hold
  miss of 1.0.1.
* The ECO has its own sign-off configuration, ``signoff/cpr_slice_eco.toml``, with the locked limits,
  a frozen comparison against the released DEF and goals on the size of the change. ``make
  signoff`` runs both configurations.

On main after 1.1
-----------------

The commits after 3cc8f0c change no RTL, patch, constraint or layout setting. R18, a release run
of 35c8270 from a clean checkout, built both routed DEFs byte-identical to those of R17.

* The ECO stage's own direct-load count no longer replaces the load check's count, which read 20
  loads at most where the rule's count gives 24.
* The ECO stage fails when the router's detailed-route report is missing, is left from an earlier
  run or shows violations.
* ``make -n signoff`` only prints the steps. The sign-off target runs every step, collects the
  misses and fails at the end.
* The ECO's design file is written into the build folder from ``design.json``.
* The patched window is proved against the released one from reset (``make eco_proof``, part of
  ``make ci``), and ``make eco_proof_cases`` shows that proof failing on two faults.
* The sign-off target ends with the ECO's strict equivalence check (``make eco_equiv``). R19, a
  release run of 8c4e9b1 from a clean checkout, ran it and again built both DEFs byte-identical.

1.2
---

The base laid out again from the RTL of 1.1, so that the whole block passes the release bars with
one configuration and later small fixes can be made in metal. The outline, the SRAM slots, the pins
and both mode constraints of 1.1 stay, and the LEF abstract is byte for byte that of 1.1.

* ``rtl/cpr_window.sv`` is the window of 1.1. The patch, the ECO stage, its configuration, the
  window proof and its CI steps are gone, and their records stay in ``runs/``.
* Every equivalence run keeps the RTL's x free, and the sign-off target ends with one on the routed
  netlist (``make final_equiv``).
* The floorplan takes the outline and SRAM slots as fixed inputs and stops if the netlist's
  starting utilization leaves 53 +- 0.5%.
* The layout's constraints time ``scan_en`` on both clocks, so hold repair covers the ring's SE
  pins, and the shift-mode hold miss of 1.0.1 is closed by the flow. The pending list is empty.
* 65 clusters of spare cells on a 15.12 um grid, with their flops in the scan chains, held by the
  floorplan check and its cases (``make check_cases``).
* Each SRAM is clocked by one buffer on the input net of its nearest leaf, and the clone stage
  traces loads through clock inverters.
* The sign-off target adds a power breakdown by category and by unit.
* The sign-off record is renewed from R20.

On main after 1.2
-----------------

The commits after be8d762 only restructure scripts: the load count and the clone stage's tracing
share one repeater pattern, the clock-tree stage reads slews through one procedure, the spare
placement and its check keep out of the SRAM cluster's halo box alone, the layout report counts
spare cells in its cell loop, and the two equivalence stages share one make function. Rebuilt from
placement, the routed DEF is byte-identical to R21's (MD5 ea39d714918ce97d59f0cc16d73d466b), and
the layout figures, the floorplan check and its cases give R21's lines.

1.3
---

Power and area recovery on the layout of 1.2. The RTL, the testbench and its vectors, the outline,
the SRAM slots, the pins and their order, both mode constraints, the refine latency and the spare
pool are those of 1.2, and the LEF abstract is byte for byte that of 1.2. The power on the workload
falls from 27.22 to 26.21 mW, and the cell area from 9,562 to 9,387 um2.

* The clock tree's leaf buffers take BUFx6f instead of BUFx12f. The ``clk`` insertion delay stays
  within 3 ps of 1.2's at SS and FF.
* After the tree, each scan chain is ordered by leaf, which cuts the hold buffers from 2,633 to
  1,142.
* A Vt recovery stage after routing (``make vt``) moves logic with slack to spare to slower cells
  of the same footprint. The router now writes ``5_3_route.odb``, and the stage writes
  ``6_final.odb``, which the GDS, the views and sign-off read. Every later stage and check reads
  the RVT views too.
* Synthesis keeps every register at its RTL polarity, since the strict equivalence check cannot
  pair registers that store their complement.
* The floorplan accepts a starting utilization up to 53.5% and no longer stops below 52.5%.
* The power breakdown gives the logic's power by cell class and the cells' leakage at SS, TT and
  FF by flavour, and ``make enable_registers`` lists the registers that reload through a
  multiplexer on an ungated clock, with their load rates on the workload.
* The sign-off configuration holds a goal on ``power_mw`` at the figure of R24, and
  ``runs/signoff.csv`` holds only that configuration's rows, renewed from R24.

R22 estimated each lever on R21's report, and R23, the first run with the three levers taken,
measured them. The leaf buffers saved 0.67 mW (estimate 0.55 mW), the scan order 0.10 mW (0.06 to
0.07 mW) and the Vt recovery 0.24 mW (0.05 mW). Register polarity (0.08 to 0.11 mW) was left out,
and the registers that seldom load (about 0.38 mW) are only listed. The figures of 1.3 come from
R24, ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of d7c31d2. The release run R25 gave
SIGNOFF PASS under the release bars with the power goal held and every own check passing, built
R24's routed DEF and the hand-off set, and ended with exit 0.

Release 1.2 stays buildable from its own commit: ``git checkout be8d762`` in a clone, then ``make
signoff`` and ``make handoff`` as for any release, which is how R21 built it. Its flow writes the
routed database as ``6_final.odb`` straight from the router, reads no RVT view, and builds R21's
routed DEF (MD5 ea39d714918ce97d59f0cc16d73d466b). Main after 1.2 rebuilt that DEF byte for byte up
to 8d704ef. The locked files of 1.3 are those of 1.2, so the lock check passes on either commit.

On main after 1.3
-----------------

The commits after 5b99bae record R25 and only restructure scripts: the power breakdown reads the
sign-off instance table once, the scan reordering finds the nearest instance with one procedure,
one make function gives every list of all three flavours' views, and the Vt stage takes its guard
from make alone. Rebuilt from the tree stage, the routed DEF is byte-identical to R25's (MD5
27401c2c57760495b121963d6339b620), and so are the LEF, the netlist, the Liberty models and the
SPEF. The written mode constraints differ only in the header line that lists the libraries read,
which now includes the SLVT and RVT flop libraries. The own checks, the power breakdown and the
routed netlist's equivalence give R25's results.

1.4
---

Adds the 1.125 GHz grade: the RTL, testbench and synthesized netlist of 1.3 laid out again at
888 ps in the same outline, SRAM slots, pins and LEF abstract, beside the released 941 ps layout,
which stays as in 1.3.

* The grade's configuration is ``signoff/cpr_slice_1g125.toml``, with the locked limits
  ``signoff/cpr_slice_1g125.limits.toml``, its own design file ``design_1g125.json`` and its own
  constraints (``constraints/cpr_slice_1g125_*.sdc``). ``GRADE=1g125`` selects them and the build
  folder ``build/flow_1g125``.
* The vector generator takes the core period, and the grade's bench runs its own vectors
  (``tests/cases/NAME_1g125``). The locked vectors are unchanged.
* The grade's tree is built with a buffer distance of 60 um. The Vt stage's floor is its worst
  setup slack before the stage or zero, whichever is larger. Every path through a swapped cell
  keeps the floor plus 10 ps, and the stage fails if the block's worst slack, failing endpoints or
  total negative slack get worse. Neither changes the released layout: main rebuilds R25's routed
  DEF byte for byte (MD5 27401c2c57760495b121963d6339b620).
* ``make signoff`` synthesizes once and signs off both layouts, with the own checks, the power
  breakdown and the strict equivalence of each routed netlist. ``make handoff`` builds both sets
  and fails unless the grade's LEF is the released layout's byte for byte.
* ``runs/signoff.csv`` holds both configurations' rows, the grade's from R28.
* The release run R29 built the released layout's routed DEF byte for byte R25's and the grade's
  byte for byte R28's, and passed the lock check before and after.

R26 timed the routed database of 1.3 at 888 ps before its Vt stage and found 86 failing endpoints
(WNS -21.2 ps) in the test rotator, the interpolator, the correlator and the window. The grade's
first sign-off, R27 at 665c49c, met every target with placement, tree and repair timed at 888 ps,
and failed only ``record``. Its first pass, at d068e37, had stopped in the tree stage on the clock
slew limit, which the buffer distance of 60 um mends, and R27 gives the failing paths before and
after. The record run R28, ``make signoff_layout GRADE=1g125 SIGNOFF_ARGS=--record`` on a fresh
clone of 14a6a67, gave SIGNOFF PASS and built R27's routed DEF byte for byte. R29 held both power
goals and records with every own check passing, built both hand-off sets and ended with exit 0. The
commits after b42ee00 record R29 and correct the documents.

How to build each release: clone the repository, check out the release's commit, make ``build/``
a folder of its own (or a link to one), and run ``make signoff SIGNOFF_ARGS=--release`` and then
``make handoff``. From 1.4 on these build and sign off both layouts, and ``make signoff_layout``
and ``make handoff_layout`` with ``GRADE=`` (released layout) or ``GRADE=1g125`` build one. The
941 ps layout of 1.3 is rebuilt from 1.4's commit, which gives R25's routed DEF byte for byte.

The lock of 1.4 holds the grade's limits file, which earlier commits lack, so ``signoff lock``
against this lock fails on the commits of 1.3 and before. On 5b99bae (release 1.3) it gave "LOCK
FAIL" with "1 of 51 locked files are missing or changed: signoff/cpr_slice_1g125.limits.toml".
Their release runs would fail the lock check under this lock. They stay buildable from their own
commits against the lock they were released with.

1.5
---

Adds the derivative with two 256 x 128 SRAMs beside the released 941 ps layout and the 1.125 GHz
grade, which stay as in 1.4.

* The derivative's configuration is ``signoff/cpr_slice_2x128.toml``, which includes the locked
  limits of the released layout unchanged, with its own design file ``design_2x128.json``, its own
  constraints (``constraints/cpr_slice_2x128_*.sdc``, the SRAM derate on ``fakeram_256x128``), its
  SRAM model and its power goal (20.29 mW, from R32). ``DERIVATIVE=2x128`` selects them and the
  build folder ``build/flow_2x128``.
* Its symbol buffer and SRAM wrapper are in ``rtl_2x128/``. The buffer keeps its module name and
  ports, so every other unit, the testbench and the locked vectors are shared. The bank schedule
  and its argument are in the specification (Derivative with two 256 x 128 SRAMs).
* The macro, its model, count and slots are make variables with the released values as defaults, and
  each layout's constraints name the macro that carries the SRAM derate. The derivative's layout
  settings (D1 global route by length, D2 the ``clk`` root at the released layout's place, D3 a Vt
  guard of 1 ps) are its own. After these changes, the clone of R32 rebuilt R25's and R28's routed
  DEFs (MD5 27401c2c57760495b121963d6339b620 and 7dc57ed0e3adac8d63487d3a16297621) and the LEF
  (7e1c8f06ae770666c19877598f8bebeb) byte for byte.
* New own checks and tests: ``make clock_views`` (the derivative's ``clk`` against the released
  views), which runs with the own checks, and ``make buffer_pair`` (the two buffers side by side,
  with three planted faults), which CI runs. The derivative's layout figures and hand-off reports
  read sign-off's parasitics with the timer setting of R33.
* ``make signoff`` signs off the three layouts in turn, and ``make handoff`` builds three sets and
  fails unless the grade's and the derivative's LEF are the released layout's byte for byte.
* ``runs/signoff.csv`` holds the three configurations' rows, the derivative's from R32.
* The release run R34 built R25's, R28's and R32's routed DEFs byte for byte and passed the lock
  check before and after. The commits after e49f671 correct the release's documents after an
  independent read against R32's and R33's outputs and record R34.

The derivative's first sign-off, R31, met every target but ``record``, which it had none of, and
failed its own clock-view check, because the tree builder had put the ``clk`` root buffer 60 um
from the pin. D2 puts it where the released layout's stands. The record run R32, ``make
signoff_layout DERIVATIVE=2x128 SIGNOFF_ARGS=--record`` on a fresh clone of 3420ea0, passed. The
correlation record R33 names the two causes that make the flow's timing, the project's functional
report and sign-off disagree, which the derivative's reports correct, and explains the grade's
lower drop on VSS. R34 held the three power goals and records with every own check passing, and
ended with exit 0.

How to build each layout from 1.5 on: clone the repository, check out the commit, make ``build/`` a
folder of its own (or a link to one), and run ``make signoff SIGNOFF_ARGS=--release`` and then
``make handoff``. These build and sign off the released layout (``build/flow``), the grade
(``GRADE=1g125``, ``build/flow_1g125``) and the derivative (``DERIVATIVE=2x128``,
``build/flow_2x128``). ``make signoff_layout`` and ``make handoff_layout`` with one of those
variables, or neither for the released layout, build one. The derivative's own checks need the
released layout built first. The lock of 1.5 is that of 1.4, and ``signoff lock`` passed on a
clone of b42ee00 (release 1.4) under it.

1.6
---

Adds the metal-only ECO of the released 941 ps layout beside the released layout, the 1.125 GHz
grade and the derivative, and gives the derivative its own refine-path registers.

* The ECO's configuration is ``signoff/cpr_slice_eco2.toml``, which includes the locked limits of the
  released layout unchanged, with its own design file ``design_eco2.json``, a frozen table on the
  released routed DEF, goals of no cell added, removed, moved or resized and at most the ten touched
  nets rerouted, and its power goal (26.21 mW, from R38). ``ECO=eco2`` selects them and the build
  folder ``build/flow_eco2``. It keeps the released constraints.
* ``rtl/``, ``tb/``, the model and the locked vectors are unchanged. The patches of the
  configuration unit, the model, the generator and the testbench are in ``eco/``, and make applies
  them to copies in ``build/flow_eco2/src``. Two of the twelve runs are the ECO's own
  (``update_eco2``, ``core_reset_eco2``), and both fail on the released RTL.
* New checks and tests: ``make eco_vectors``, ``make eco_proof`` (the patched configuration unit
  against the released one, with two wrong patches that must fail), ``make setting_probe``, which CI
  runs, and ``make gds_compare``, ``make wiring_compare_cases``, ``make eco_route_cases`` and
  ``make gds_compare_cases``, which need the released routed database.
* The ECO stage (``make eco ECO=eco2``) edits the released routed database with four spare gates,
  routes the ten touched nets with every other net held, splices them in, and fails if any other
  net or cell differs. The masks re-cut are V1 to V6 and M2 to M7, and the LEF is the released one
  byte for byte.
* The derivative's refine-path list adds ``u_buffer.hold_*``, ``u_buffer.odd_hold`` and
  ``u_buffer.macro_*`` (``flow/refine_registers_2x128.txt``), and its leaf clock clusters are 45 um
  (D4). Its routed DEF changed (R36, MD5 bdbb94c4cafde8cbb6bf08c3bad8eec7) and its power goal is
  20.32 mW, from R36.
* ``make signoff`` signs off the four layouts in turn, and ``make handoff`` builds four sets and
  fails unless the other three LEFs are the released layout's byte for byte.
* ``runs/signoff.csv`` holds the four configurations' rows, the derivative's from R36 and the ECO's
  from R38.
* The release run R39 built R25's, R28's, R36's and R38's routed DEFs byte for byte, passed the
  lock check before and after, and ran the ECO stage's check cases. The commit after 3c40a6c
  records R39.

The ECO's first sign-off, R37, passed every check but ``record``, which it had none of. Its record
run R38, ``make signoff_layout ECO=eco2 SIGNOFF_ARGS=--record`` on a clone of 3c86f5c, gave SIGNOFF
PASS with R37's figures, and every own check, the strict equivalence and the GDS comparison passed.
R35 measured the derivative's read-side registers on R32's database, where ``hold_load`` and
``hold_macro`` drove 193 and 129 loads. Their copies now drive 21 at most. With 40 um leaf clusters
the tree then came out a level deeper and ``clk``'s views failed their bounds, so the derivative
takes 45 um (D4). Its record run R36, ``make signoff_layout DERIVATIVE=2x128 SIGNOFF_ARGS=--record``
in main's build folder at 3c86f5c, passed every check and own check but R32's power goal (20.316
against 20.29 mW), and the goal was then reset from R36. R39 held the four power goals and records,
the ECO's frozen check and goals, every own check, the strict equivalences and the ECO's GDS
comparison, and ended with exit 0. All four LEF abstracts are one file
(7e1c8f06ae770666c19877598f8bebeb).

How to build each layout from 1.6 on: as from 1.5, ``make signoff SIGNOFF_ARGS=--release`` and then
``make handoff`` in a fresh clone, which now also build and sign off the ECO (``ECO=eco2``,
``build/flow_eco2``) after the released layout, from its routed database. ``make signoff_layout
ECO=eco2`` builds the released layout's database first if it is not built. The lock of 1.6 is that
of 1.5.

1.7
---

Adds the released 941 ps design in a rectangular outline beside the four L layouts, the router's rule
check of every routed database and a short README. The four L layouts keep the RTL, constraints and
settings of 1.6.

* The rectangle lays the released design, netlist and constraints out in 115.452 x 180.360 um, the
  L's height, with the SRAM cluster at the released slots (the specification, Derivative in a
  rectangular outline). Its configuration is ``signoff/cpr_slice_rect.toml`` with the locked limits
  ``signoff/cpr_slice_rect.limits.toml``, the released layout's with the die area at most 20,823 um2,
  and its power goal (26.34 mW, from R42). ``OUTLINE=rect`` selects it and the build folder
  ``build/flow_rect``. It has no design file, constraint or layout setting of its own.
* The outline's shape and size, the SRAM slots, the free-area formula and the symbol pin span are
  inputs of each configuration (``flow/floorplan.py --outline``, ``--slots`` and ``--symbol-pins``,
  and the Makefile's ``OUTLINE_ARGS`` and ``MACRO_SLOTS``), with the L's values as defaults. The L's
  floorplan variables are written byte for byte as before, and the released, grade and derivative
  placements were rebuilt byte for byte after the change (0e2eb4e).
* A spare cluster takes the row segment under its grid point, which the rows beside the rectangle's
  cluster need.
* The GDS stage takes the outline. ``make handoff`` builds five sets, fails unless the other three L
  layouts' LEFs are the released one byte for byte, and checks the rectangle's own abstract and GDS
  against its rectangle (the integration notes, The rectangular derivative).
* ``make rule_check`` runs the router's rule check on a routed database and keeps a summary by rule,
  layer and place, and ``make rule_check_cases`` shows it failing. It is one of the rectangle's own
  checks in ``make signoff``, and a reported diagnostic for the four L layouts.
* ``make signoff`` signs off the five layouts in turn, and CI gains the rectangle's line (the
  verification notes, The rectangular derivative).
* ``runs/signoff.csv`` holds the five configurations' rows, the rectangle's from R42.
* The README is one table of targets with a column for each layout and a short list of what is closed
  and open. The release history moved into this list and the README's open items into the notes.

R40 placed the rectangle's cluster at the released slots and centred. The released slots were kept,
since that placement met setup where the centred one missed by 39.9 ps, and its route stage ran clean
where the centred one stopped. The first sign-off, R41 at 046c455, passed every check but
``record``. The record run R42, ``make signoff_layout OUTLINE=rect SIGNOFF_ARGS=--record`` in main's
build folder at 67f3c65, gave SIGNOFF PASS on R41's routed DEF (6e77c27b39a8283000f5749855e50621),
with every own check, the power breakdown and the strict equivalence passing, and the power goal was
set from it. R43 ran the router's rule check on the routed databases of the five layouts, with 0
violations on each, and traced the markers of OpenROAD's own check on the released DEF to shapes that
its check windows leave out. Release 1.7 is db98335. Its release run R44, from a clean checkout,
gave SIGNOFF PASS for the five layouts under the release bars with every own check passing, rebuilt
the five routed DEFs byte for byte (the rectangle's is R42's, 6e77c27b...), built the five hand-off
sets and ended with exit 0. The commits after db98335 record R44.

How to build each layout from 1.7 on: clone the repository, check out the commit, make ``build/`` a
folder of its own (or a link to one), and run ``make signoff SIGNOFF_ARGS=--release`` and then ``make
handoff``, which build and sign off all five layouts. One layout is built and signed off with one of
these, and ``make handoff_layout`` with the same variable builds its set::

  make signoff_layout SIGNOFF_ARGS=--release                    # released, build/flow
  make signoff_layout GRADE=1g125 SIGNOFF_ARGS=--release        # grade, build/flow_1g125
  make signoff_layout DERIVATIVE=2x128 SIGNOFF_ARGS=--release   # derivative, build/flow_2x128
  make signoff_layout ECO=eco2 SIGNOFF_ARGS=--release           # metal-only ECO, build/flow_eco2
  make signoff_layout OUTLINE=rect SIGNOFF_ARGS=--release       # rectangle, build/flow_rect

The ECO builds the released layout's database first if it is not built, and the derivative's own
checks need the released layout built first. The lock of 1.7 holds the rectangle's limits file as
well, 52 locked files in all (01c24a4). The releases before 1.7 were not checked against it.
