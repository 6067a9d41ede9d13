First layout and sign-off of the derivative with two 256 x 128 SRAMs
=====================================================================

R31 is the first detailed route and sign-off of the derivative:
``make signoff_layout DERIVATIVE=2x128`` in the build folder of main at f9bd975, with the
clock-view check and the report changes that landed later in 3420ea0 present as uncommitted
files. Its route stage routes globally by length alone (D1, from R30). The released layout's floorplan
and placed DEFs rebuilt byte for byte at that commit. The figures below come from the run's
sign-off report and own-check logs, which were not kept.

Sign-off
--------

The sign-off command passed 28 checks and failed one, ``record``, since ``runs/signoff.csv`` held no
row of ``cpr_slice_2x128`` yet. Every other check passed on the first layout.

=====================================  ===============
figure (sign-off report)               R31
=====================================  ===============
setup, SS, func, 941 ps                +32.7 ps
hold, worst of both modes              +8.0 ps
power, workload at TT                  20.314 mW
cell area                              9,387.5 um2
wire length                            268,110 um
cells after synthesis                  55,954
=====================================  ===============

Own checks
----------

* Scan shift: 9 of 9 chains shift, 11,133 flops. Reset: no register left at x.
* Layout figures: no miss.
* Clock views: failed. The derivative's ``clk`` pin read 9.4 fF at SS against the released
  layout's 12.0 fF, over the 10% bound, and its insertion delay 217.7/176.1 ps at SS (released
  213.7/178.5) and 132.9/107.8 ps at FF (130.1/108.1), within 10 ps. The tree builder had put the
  root buffer 60 um from the pin, where the released layout's stands 79 um away, and the wire to
  it is most of the pin's load.
* Power breakdown: written.
* Strict equivalence of the routed netlist with the RTL passed, but on a database rebuilt after the
  root-buffer setting below (D2), not on R31's own.
* The Vt stage worked with a floor of 24.88 ps and a guard of 10 ps and swapped 31,000 cells.

Surviving mutants 27, 91, 98 and 104 lie in units that the derivative shares with the released
layout. None survived in the derivative's symbol buffer.

What followed
-------------

* D2: the root buffer of ``clk`` takes the released layout's place (``CTS_CLOCK_ROOT``). A build of
  main with it read 11.2 fF at SS (6.7% below 12.0 fF) and 217.4/179.6 ps of insertion at SS,
  163.1/133.8 at TT and 132.5/106.7 at FF, so the clock-view check passes. ``ring_clk`` reads
  10.1 fF against 11.8 fF, and the check holds only ``clk`` to the released layout.
* D3: on R31's database, the Vt stage's own timing read 0.31 to 7.80 ps below sign-off on the 20
  worst functional endpoints at SS, never above. With sign-off's parasitics and the timer setting of
  the correlation record, the reading came within 0.93 ps of sign-off's. The derivative's guard is
  1 ps (R33 gives the causes).
