Rebalanced refine path, second sign-off run
===========================================

R7 is ``make signoff SIGNOFF_ARGS=--record`` at commit ef24195, after the end of the refine path
was rebalanced. Every stage from synthesis on was rebuilt, since the RTL had changed. The verdict::

  SIGNOFF OPEN cpr_slice (not signed off): 27 passed; open: rtl;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The stage slacks now lie within the specification's 141 ps:

=====================  =========  =========
row                    R6 (ps)    R7 (ps)
=====================  =========  =========
read                   65.0       60.4
coarse derotation      77.1       60.1
test rotation          36.6       33.6
metric                 74.0       68.6
word sum               69.1       63.2
window                 31.5       37.6
minimum select         91.4       111.5
quadrant unwrap        248.2      138.0
output rotation        39.5       76.6
output                 312.4      94.0
spread                 280.9      104.3
=====================  =========  =========

Other figures against R6:

==========================  ===========  ===========
figure                      R6           R7
==========================  ===========  ===========
setup slack (func, SS)      +34.7 ps     +37.1 ps
hold slack (FF)             +9.0 ps      +7.5 ps
synthesized cells           54,936       55,992
registers                   10,366       10,575
placed cells                60,573       61,626
die (W x H)                 156.8 x      159.3 x
                            180.4 um     180.4 um
power (workload, TT)        38.6 mW      39.0 mW
IR drop                     1.46%        1.39%
SLVT share                  8.9%         9.9%
refine register loads       22           24
==========================  ===========  ===========

The extra registers are the compare halves and phase pipes of the rebalanced rows, and the outline
grew by 2.5 um in width under the 53% rule. All own checks passed: scan shift through all nine
chains (1,304 to 1,443 flops on ``clk``, 148 on ``ring_clk``), no unknown control output after reset
on the RTL or the final netlist, and the layout figures with no miss.

The ``rtl`` check still fails the same way (1,865 of 10,792 registers). In CI on the same commit,
the equivalence check proved the whole placed netlist equal to the RTL in about 30 s, so the five
refine units whose registers the RTL check cannot pair are listed as retimed, and that check was run
again alone.
