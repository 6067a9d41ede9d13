Power split of release 1.2 and the estimates for release 1.3
============================================================

R22 measures where the logic's power of release 1.2 goes, before any change for release 1.3. It
reads the sign-off report of R21 (power at TT on the workload, 27.22 mW) together with the routed
database and netlist of main after 1.2, which rebuilds R21's routed DEF byte for byte (MD5
ea39d714918ce97d59f0cc16d73d466b). The estimates below were written before the first run with the
changes (R23) was read.

Where the power goes
--------------------

Of the 27.22 mW, the four SRAMs take 12.02 mW, which their view fixes, and the logic 15.20 mW.
The leakage of 0.68 mW is mostly the SRAMs' (0.516 mW). The standard cells leak only 0.160 mW at
TT (LVT 0.077 mW, SLVT 0.083 mW), and the filler, tap and decap cells, the only RVT cells, leak
nothing in the view.

The largest single items in the instance table are the 10,693 SDFHx1 flops (7.06 mW, of which
6.27 mW internal), the 613 clock-tree buffers, all BUFx12f (3.12 mW: 1.35 mW internal and 1.77 mW
switching), the 12,358 INVx1 (0.57 mW), the 2,633 hold buffers (0.27 mW) and the 2,298 repair
buffers (0.15 mW).

Three findings shape the levers:

* The synthesized netlist has 6,764 inverters behind a flop's QN, not the 13,000 of all INVx1. The
  rest sit in the logic, 4,452 of them in front of a flop's data pin.
* Every one of the 1,448 scan inputs that hold repair had buffered sits on a hop between two leaves
  of the clock tree. Inside one leaf, 6,979 hops needed none. The chains, stitched by location
  before the tree existed, crossed between leaves about 4,000 times. 1,893 hold buffers (0.108 mW, about
  150 um2) serve only scan inputs, since these paths carry no logic.
* 521 of the 613 clock buffers are leaves that drive flops only.

Split by cell class and corner
------------------------------

``make power_breakdown`` of commit 9b95c01, run on R21's report and database, cuts the logic's
15.20 mW as follows (TT, workload). It reruns the power in one timing session per corner, and its
TT session gives the sign-off table's total to the microwatt.

=================================  =======  ==========  ========  =========  =======  =======
class                              cells    area (um2)  internal  switching  leakage  total
=================================  =======  ==========  ========  =========  =======  =======
flops                              10,961   4,004.0     6.445     0.936      0.031    7.412
clock-tree buffers                 613      160.9       1.348     1.320      0.004    2.672
clock wires (656 nets)             --       --          --        0.451      --       0.451
inverters behind flops             7,171    321.4       0.084     0.440      0.004    0.529
hold buffers                       2,633    219.0       0.178     0.090      0.004    0.271
timing repair buffers              2,159    184.4       0.017     0.103      0.036    0.156
port buffers                       198      14.9        0.013     0.045      0.000    0.059
clock gates                        43       12.6        0.023     0.003      0.000    0.026
spare cells                        780      89.1        0.087     0.000      0.001    0.088
combinational logic                38,559   4,555.5     1.635     1.825      0.081    3.543
=================================  =======  ==========  ========  =========  =======  =======

Powers are in mW. The flops' internal power is 4.660 mW at the clock pin (72%) and 1.785 mW on
the data side, taken with the data pins and QN nets held. The combinational logic by unit is, in
mW: test rotator 1.092, derotator 1.063, metric 0.545, output 0.304, correlator 0.153,
interpolator 0.135, window 0.127, buffer 0.080, the rest 0.044.

==============  =======  =======  =======  =======
cell leakage    cells    SS       TT       FF
==============  =======  =======  =======  =======
LVT             56,162   0.731    0.077    0.042
SLVT            6,955    0.520    0.083    0.052
total           63,117   1.250    0.160    0.095
==============  =======  =======  =======  =======

The SRAMs leak 0.516 mW at every corner, from their typical-only view.

Levers and their estimates
--------------------------

All figures are at TT on the workload. A removed cell saves its internal and leakage power and the
charge of its input pins. The switching power of the net it drove moves to the new driver.

=====================================  =============  ==================================================
lever                                  estimate       basis
=====================================  =============  ==================================================
register polarity                      0.08-0.11 mW   2,204 inverters that a flip of 1,102 registers
                                                      removes: 0.079 mW internal and leakage in R21's
                                                      table, plus their input pins' charge
Vt recovery on the routed database     0.05 mW        the stage on this database cut the cells'
                                                      leakage at SS by 31%; at TT that is 31% of
                                                      0.160 mW
clock-tree leaf buffers to BUFx6f      0.55 mW        a TT session on this database gave the leaves
                                                      49% less internal power; 49% of the 521 leaves'
                                                      share of 1.35 mW is 0.56 mW
scan chains ordered by leaf            0.06-0.07 mW   the CTS stage on this placement left 630 hold
                                                      buffers instead of 1,677, at the 0.057 uW that
                                                      a scan-only hold buffer takes in R21's table
registers that seldom load (list)      0.38 mW        not taken in this release (see the list)
=====================================  =============  ==================================================

The four taken levers together are expected at about 0.66 mW, or 2.4% of the total. The figure of
about 0.3 mW for the Vt lever assumed the whole 0.68 mW of leakage was the cells'. The SRAMs' 0.516
mW is not touched by any swap, so the estimate is 0.05 mW.

Register polarity
-----------------

Synthesis gives no way to store a register's complement while it keeps every register by name.
Without ``-same_polarity`` the netlist came out byte for byte the same, and with the other register
policy every register still stored its RTL value. A netlist pass of our own, tried on the
synthesized netlist, flips a register where an inverter drives its data pin alone and only
inverters read its QN. It flipped 1,102 registers and removed 2,204 inverters. Hold would have cost
little: on R21's database at FF, 6 of the 1,261 traced hops would come within the 10 ps margin of
the repair. The strict equivalence check could not pair the flipped registers. It found no relation
between the registers within its budget, and every job form that would let a register hold its
complement was refused for a block with two clocks and resets (tools/README.rst gives the lines).
The sign-off RTL check was not tried on it. The lever is left out, and synthesis keeps every
register at its RTL polarity.

Clock-tree leaves
-----------------

On R21's database, with the sign-off parasitics, every leaf buffer was set to each candidate size
in turn. The flops' clock arrival (largest and smallest, clk and ring_clk together) moved as below,
and the worst leaf pin slew stayed within the 60 ps limit.

==========  ======================  ======================  ==============
leaf size   SS max / min (ps)       FF max / min (ps)       leaf slew, TT
==========  ======================  ======================  ==============
BUFx12f     239.9 / 95.1            142.9 / 55.3            --
BUFx8       245.2 / 97.5            145.7 / 57.1            28.5 ps
BUFx6f      239.7 / 91.7            142.2 / 54.5            31.7 ps
BUFx4f      243.7 / 92.1            144.1 / 55.0            43.2 ps
==========  ======================  ======================  ==============

BUFx6f holds every figure within 4 ps. Its smaller input pin lightens the level above, which makes
up for its own slower edge. BUFx4f would save a further third of the leaves' internal power, but
its slew comes closer to the limit and setup at SS lost 7 ps. The flow takes BUFx6f.
