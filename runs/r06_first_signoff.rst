First full sign-off run
=======================

R6 ran ``make signoff`` on the routed database of R5 at commit 86096c4: the whole sign-off command,
both modes, the SS, TT and FF corners, then the own checks on the final netlist and database. It
took 17 minutes. The verdict was::

  SIGNOFF FAIL cpr_slice (not signed off): 27 passed; failed: rtl, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Every timing, layout and deck check passed. The main figures:

=========================  ============  ==========================================
figure                     value         limit or note
=========================  ============  ==========================================
setup slack (func, SS)     +34.7 ps      0 or more
hold slack (FF)            +9.0 ps       0 or more
setup slack (shift, SS)    +733 ps       0 or more
clock arrival (clk, SS)    222 ps
placed cells               60,573        synthesis 54,936
die area                   28,283 um2    156.816 x 180.36 um bounding box
utilisation                44.1%         cells, taps and SRAMs over the core
power (workload, TT)       38.6 mW       24.0 mW of it in the SRAMs, an estimate
IR drop                    1.46%         3% per rail, fed at the M9 pins
DRC                        0             36,667 markers in rules that stock blocks break too
lines / branches covered   99.5 / 97.9%
mutants caught             29/30, 18/20
=========================  ============  ==========================================

The two failures:

* ``rtl``: 1,750 of 10,565 registers of the final netlist have next states that differ from the RTL,
  in ``u_metric``, ``u_window``, ``u_test_rotator``, ``u_output`` and ``u_min_select``, and 11 RTL
  registers have no partner (``u_test_rotator.bank_pipe``, ``u_config.shared_tail_words`` and
  others). ``equiv`` (final against synthesized netlist) and ``gatesim`` (every bench run on both
  netlists from random starts) passed, so we read this as synthesis joining or re-encoding registers
  that the RTL check cannot follow, not as a functional fault. The units are being proved one by one
  with the equivalence check before they are listed.
* ``record``: ``runs/signoff.csv`` did not exist yet. The next whole run records it.

Own checks on the final database: scan shift passed on all nine chains (1,278 to 1,439 flops on
``clk``, 148 on ``ring_clk``), and no control output was unknown after reset on the RTL or the final
netlist. The layout figures gave 8.9% SLVT, skew 23.6 ps on ``clk``, at most 22 loads on a
refine-path register, and utilization 51.0% at the floorplan and 55.1% final. They missed one
target:

::

  MISS stage slacks spread over 280.9 ps, above 141 ps (window 31.5 at
  u_window.accumulator[67]$_SDFF_PP0_, output 312.4 at u_output.sym_out_phase[9]$_DFF_P_)

The eight rows from read to output rotation lie between 31.5 and 91.4 ps. The quadrant unwrap
(248.2 ps) and output (312.4 ps) rows hold too little logic, so the end of the refine path is being
rebalanced in the RTL.

Not covered by this run: the equivalence check of the RTL against a netlist (left to the unit-level
proofs above), and the goal on the die area, which joins the limits at RTL freeze.
