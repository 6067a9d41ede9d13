Hand-off corrections of release 1.0, sign-off from a clean checkout
===================================================================

R13 and R14 each ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with its own empty
build folder, R13 of commit e137044 and R14 of commit e479d57. The RTL, the synthesis and layout
scripts and their inputs are those of release 1.0, and the routed DEF of both runs is
byte-identical to R11's (MD5 7d57f84486cd5da3f00fbcb25dc2d4d6). What changed is how the layout is
judged: the shift constraints no longer hold ``scan_en`` at 1, the locked limits no longer add
3 mW to each SRAM, and the load check and both refine-path reports cover the read side's
registers.

Scan enable in shift mode
-------------------------

A first partial run with the constant simply removed timed ``scan_en`` on ``clk`` alone. Its
arrival at the 149 ``ring_clk`` flops then fell under the 941 ps bound between the clocks, and setup
missed by 4.28 ns at FF. The port now has a budget on each shift clock (5,000 ps and 0), and its
arrival against the other clock is bounded by one shift period. A second partial run showed the
constrained check rejecting a false path there, since it overrides the crossing bound, so both
arrivals are bounded with ``set_max_delay -ignore_clock_latency``.

R13 then failed the crossing check: with ``scan_en`` free in shift, the two reset synchronizers'
first stages take a scan input there too, and no entry covered them in that mode::

  fail unlisted/shift: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
       u_ring_reset.meta (ring_clk), rst_n (asynchronous) to u_core_reset.meta (clk).

A reset entry for the shift mode lists them (e479d57), and R14 passed the check. Hold from
``scan_en`` misses at the two flops of the ``ring_rst_n`` synchronizer in both runs::

  hold/shift/SS: -0.002968 ns, scan_en to u_ring_reset.meta$_DFF_P_/SE; 2 of 33265 endpoints miss
  hold/shift/TT: -0.006674 ns, scan_en to u_ring_reset.meta$_DFF_P_/SE; 2 of 33265 endpoints miss
  hold/shift/FF: -0.004733 ns, scan_en to u_ring_reset.meta$_DFF_P_/SE; 2 of 33265 endpoints miss

The layout's own constraints timed ``scan_en`` on ``clk`` only, so these SE pins saw it through the
crossing bound, which has no hold check, and got no hold buffers. The miss is listed in
``signoff/pending``, which makes the verdict SIGNOFF OPEN rather than PASS. Its fix is left to an
ECO on this routed database. ``make scan_enable``, with the views' parasitics, gives::

  corner SS
  tree 434 nets, 10967 flop SE pins, 43 clock-gate SE pins
  setup to flop SE 4620.9 ps at u_derotator.g_lane[3].u_rotator.g_split.upper[6]$_DFF_P_/SE
  hold to flop SE -1.5 ps at u_ring_reset.meta$_DFF_P_/SE
  setup to gate SE 4590.2 ps at u_metric.u_clock_gate.u_icg/SE
  hold to gate SE 116.9 ps at u_ring.u_hold_gate.u_icg/SE
  largest slew 108.1 ps at u_window.accumulator[100]$_SDFF_PP0_/SE
  corner FF
  setup to flop SE 4760.9 ps at u_output.g_lane[2].upper[29]$_DFF_P_/SE
  hold to flop SE -4.0 ps at u_ring_reset.meta$_DFF_P_/SE
  setup to gate SE 4746.3 ps at u_metric.u_clock_gate.u_icg/SE
  hold to gate SE 68.0 ps at u_ring.u_hold_gate.u_icg/SE
  largest slew 82.4 ps at u_output.g_lane[2].upper[29]$_DFF_P_/SE

The script's parasitics differ slightly from sign-off's own extraction, so its hold figures are a
few picoseconds better. The worst setup in shift mode is still the ring's hold-to-staging crossing
at +755 ps.

Figures
-------

==============================  ==================  ==================
figure                          R11                 R14
==============================  ==================  ==================
setup, func, SS                 +46.2 ps            +46.2 ps
hold, func, FF                  +9.0 ps             +9.0 ps
setup, shift, SS                +755 ps             +755 ps
hold, shift (worst corner)      not timed           -6.7 ps (TT), open
timed endpoints                 44,748              55,758
power, workload at TT           39.1 mW             27.1 mW
of which SRAMs                  24.0 mW             12.0 mW
static drop, VDD / VSS          1.64% / 1.30%       1.21% / 1.13%
refine-path registers counted   8,368               8,541
largest refine-path load        24                  24
stage-slack spread              110.0 ps            110.0 ps
==============================  ==================  ==================

The read side adds 173 registers to the load check. The largest of them reaches 20 loads
(``u_buffer.read_select[12]``), and the read row's worst slack stays at 56.0 ps. Every other own
check passed as in R11: scan shift 9 of 9 chains, reset X 0 unknown on the RTL and the netlist,
layout figures 0 misses, queue probe 12 of 12 runs.

Not checked or open
-------------------

* The shift-mode hold miss above.
* The design-rule deck ran on 61 of the die's 304 windows, and ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins and extracted no devices.
* The SRAM figures rest on a typical-only view and are estimates.
