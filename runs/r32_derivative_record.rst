Record run of the derivative with two 256 x 128 SRAMs from a clean checkout
============================================================================

R32 is ``make signoff_layout DERIVATIVE=2x128 SIGNOFF_ARGS=--record`` on the build of a fresh clone
of commit 3420ea0, whose build folder was empty. The released layout was built first in the same
clone (``make final``), since the clock-view check compares the derivative's views with it. Its
routed DEF came out byte for byte R25's (MD5 27401c2c57760495b121963d6339b620) and its LEF
7e1c8f06ae770666c19877598f8bebeb. A build of the grade in the same clone gave R28's routed DEF
(7dc57ed0e3adac8d63487d3a16297621). The derivative's LEF abstract is the released one byte for
byte. The run ended with exit 0 and wrote the derivative's rows into ``runs/signoff.csv``. The
layout settings D1 (global route by length), D2 (the ``clk`` root buffer at the released layout's
place) and D3 (Vt guard of 1 ps) were all in.

Sign-off
--------

SIGNOFF PASS, 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record not
applicable (record wrote its rows). Excerpt of the command's output:

::

  PASS  slack        36 of 36 items passed, 516 s
  PASS  mutants      2 of 2 items passed, 1293 s
  PASS  ir           2 of 2 items passed, 1273 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_words_per_cycle=1 bench_refine_latency_cycles=22 bench_latency_spread_cycles=0
    synth_cells=55954 die_area_um2=27874 core_area_um2=27156 cell_area_um2=9450.2
    wire_length_um=2.6748e+05 power_mw=20.287 period_ns=0.941 setup_slack_ns=0.02617
    hold_slack_ns=0.009545 timed_endpoints=56418 exceptions=19 excepted_endpoints=33816
    max_delays_ns=10.941
  SIGNOFF PASS cpr_slice_2x128: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

=====================================  ===============  ===============  ===============
figure (sign-off report)               R32              R31              released (R24)
=====================================  ===============  ===============  ===============
setup, SS, func, 941 ps                +26.2 ps         +32.7 ps         +40.1 ps
hold, FF, worst of both modes          +9.5 ps          +8.0 ps          +6.8 ps
setup, SS, shift                       +720.0 ps        not kept         +706.5 ps
power, workload at TT                  20.287 mW        20.314 mW        26.207 mW
of which the SRAMs                     6.008 mW         not kept         12.021 mW
static drop, VDD / VSS                 0.98% / 0.78%    not kept         1.23% / 1.17%
cell area                              9,450.2 um2      9,387.5 um2      9,387.0 um2
placed cells, spares apart             61,181           not kept         60,898
wire length                            267,481 um       268,110 um       268,867 um
cells after synthesis                  55,954           55,954           56,086
=====================================  ===============  ===============  ===============

The clocks check gives a ``clk`` arrival of 218.2 ps at SS, 22.9 ps of clock skew,
13.7 ps of port skew and a largest clock slew of 33.1 ps. Coverage is 99.42% of lines (1,032 of
1,038) and 98.50% of branches (526 of 534). The mutants check caught 29 of 30 and 17 of 20 in
control logic, and the four survivors are the released layout's (``cpr_pilot_queue.sv:81`` and
``:117``, ``cpr_interpolator.sv:101``, ``cpr_derotator.sv:27``), none in the derivative's buffer.
The RTL check proved 107 of 107 outputs and 9,715 of 11,257 registers' next states, and 1,542 of
33,988 compare points rest on 20,000 random cycles. The design-rule deck ran on 61 of the die's
304 windows with no violation, and its 36,274 markers in 13 rules that stock blocks break too are
counted and not judged.

Own checks
----------

Every own check passed on the routed database:

* Scan shift: 9 of 9 chains, 11,133 of 11,133 scan flops. Reset: no control output unknown.
* Layout figures, read with sign-off's SS parasitics and the timer setting of R33: SLVT 5.4% of
  cells, refine-path loads at most 24, stage slacks 26.6 to 38.8 ps (spread 12.2 ps against
  141 ps), starting utilization 52.9% (final 56.6%, 57.1% with the spares), 780 spare cells of
  89.1 um2. Both SRAMs are clocked at 250.3 ps at SS, the latest register arrival.
* Queue probe: 12 of 12 runs within the bound.
* Scan enable at SS: +4,552.6 ps of setup and +43.0 ps of hold to a flop's SE, +145.0 ps of hold to
  a clock gate's SE and a largest slew of 120.3 ps. At FF the hold is +27.5 ps and +80.8 ps.
* Clock views against the released layout's (``make clock_views``):

::

  clock      corner  pin (fF)  max (ps)  min (ps)   reference pin, max, min
  clk        SS          11.2     217.4     179.6   12.0, 213.7, 178.5
  ring_clk   SS          10.1      87.2      74.6   11.8, 87.8, 77.0
  clk        TT          11.4     163.1     133.8   12.2, 160.1, 133.6
  ring_clk   TT          10.3      65.9      58.2   11.9, 66.3, 60.0
  clk        FF          11.7     132.5     106.7   12.4, 130.1, 108.1
  ring_clk   FF          10.6      53.7      47.5   12.2, 54.2, 49.8
  clock views: pass, 0 misses against build/flow/views

* Power breakdown: written (integration notes, The derivative with two 256 x 128 SRAMs).
* Strict equivalence of the routed netlist with the RTL: EQUIVALENT.

Vt recovery
-----------

With the guard of 1 ps (D3), the stage's floor was 23.31 ps and it swapped 33,284 of 49,355
candidates (R31, with 10 ps: 31,000). Its own worst setup read 23.34 ps after the stage, and
sign-off read +26.2 ps. SLVT fell from 6,876 to 3,356 cells, and the cells' leakage at SS in the
stage's own session from 0.982 to 0.616 mW (the power breakdown's SS session gives 0.718 mW after
it). R33 compares the stage's timing with sign-off's on this database.

Power goal
----------

The derivative's configuration holds its power at 20.29 mW (``[[goal]]`` in
``signoff/cpr_slice_2x128.toml``), from this run, as the other layouts' goals were set from their
record runs.

Not checked here
----------------

* The power goal was added after this run, so R32's goals check held four figures and not the
  power. The release run checks it.
* The hand-off set was not built (``make handoff`` is not part of ``signoff_layout``). The LEF
  comparison rests on the views' MD5 above.
* ``ring_clk``'s pin capacitance (10.1 fF against 11.8 fF at SS) is held by no check.
* The Vt stage times with the tool's own extraction, uncorrected. R33 measures its error.
