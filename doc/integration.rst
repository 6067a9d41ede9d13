Isbergues-CPR integration notes
===============================

``cpr_slice`` is one carrier phase recovery slice of the DSP, and the top places 64 of them, 32
per polarization. Each slice is closed flat in ASAP7 at 941 ps (SS, 0.63 V, 100 C) with hold at
FF, and comes to the top as a hard block with its own clock trees, supply straps and scan chains.
A second layout of the same block, the 1.125 GHz grade (888 ps), has its own section below.
These notes give what the top needs to place, connect, time and program it. The function itself is
in the specification and the port behaviour in the interface note.

Figures that belong to one layout carry a run column. Release 1.2 laid the block out again from
the RTL of release 1.1, with the outline, pins and constraints of 1.1 kept. Release 1.3 recovers
power on that layout with the RTL, testbench, outline, pins and constraints of 1.2 unchanged, so
the top sees only new views. Its figures come from R24, the sign-off run that renewed the record.
The LEF abstract of R24 is byte for byte that of releases 1.1 and 1.2, whose pins and outline were
those of R11.

Outline
-------

The outline is an L inside a W x H bounding box. The top-right quarter (x above W/2 and y above
H/2) belongs to the neighbouring slice's FEC staging (the specification, Floorplan). The block has
no cell, wire, pin or supply strap there on any layer, so the top may place and route through the
quarter freely, M8 and M9 included. The rectangular derivative has an outline of its own (The
rectangular derivative).

=============================  ==========================  =====
figure                         value                       run
=============================  ==========================  =====
bounding box W x H             154.548 x 180.360 um        R24
bounding-box area              27,874 um2                  R24
area of the L                  20,905.7 um2                R24
quarter left to the neighbour  x above 77.274, y above     R24
                               90.180 um
=============================  ==========================  =====

H is set by the SRAM cluster in the upper-left arm and W was set by the netlist's cell area at RTL
freeze, as derived in the specification, Sizes. Since then the outline and the SRAM slots are fixed
inputs of the floorplan, so a later netlist leaves them, and the pins, where they are.

The abstract keeps SIZE at the bounding box and gives the L as a polygon on the OVERLAP layer. Its
obstructions cover the L only, as two rectangles on each layer, and cover it whole on M1 to M9, so
the top routes over the block on no layer. The GDS draws the L on the kit's boundary layer (100/0)
and on the die-area layer (235/0), and holds nothing in the quarter.

Note that the kit's technology LEF has its OVERLAP layer commented out. OpenROAD then reads the
abstract with the warning ``undefined layer (OVERLAP) referenced``, keeps the obstructions and
sees a plain W x H box. With an OVERLAP layer in the top's technology, OpenROAD reads the outline as
the two rectangles of the L. A placer that knows only the bounding box keeps the neighbour's cells
out of the quarter, so the top must let them overlap the slice's box there.

The abstract names no SYMMETRY. A mirrored slice moves the quarter and swaps the symbol edges,
and the checks of the hand-off cover R0 only.

Pins
----

Signal pins sit on the die edge, 24 nm wide and 84 nm deep, on M4 on the west and east edges and
on M5 on the south edge. Each interface keeps its bus order along its edge at an even pitch
(flow/floorplan.tcl).

=================  =====  ============================================================
edge               layer  ports, in order
=================  =====  ============================================================
west, lower arm    M4     ``sym_in_valid``, ``sym_in_start``, ``sym_in_data[0]`` to
                          ``[63]``, from south to north
east, lower arm    M4     ``sym_out_valid``, ``sym_out_start``, then for each lane k
                          ``sym_out_data[16k]`` to ``[16k+15]`` and
                          ``sym_out_phase[10k]`` to ``[10k+9]``, from south to north
south, west end    M5     ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
                          ``ring_update``, ``ring_capture``, ``ring_out``,
                          ``scan_en``, then ``scan_in[n]``, ``scan_out[n]`` for n = 0
                          to 8, from west to east
south, middle      M5     ``clk``, ``rst_n``
=================  =====  ============================================================

The symbol pins span the lower arm from 2 um above the core margin to 2 um below the notch's
keep-out. The ring and scan pins span the south edge from the same margin to W/4, and ``clk`` and
``rst_n`` sit within 2 um of W/2.

=================  ===========================================  =====
pins               place                                        run
=================  ===========================================  =====
west, 66           y from 3.708 to 86.460 um                    R24
east, 106          y from 3.468 to 86.700 um                    R24
south, 26          x from 3.756 to 37.932 um                    R24
``clk``            x 76.284 um                                  R24
``rst_n``          x 78.252 um                                  R24
=================  ===========================================  =====

The supply pins are the block's own M8 and M9 straps, described under Power.

Clocks and resets
-----------------

=============  ===========  ===========  =======================================
clock          func         shift        notes
=============  ===========  ===========  =======================================
``clk``        941 ps       10 ns        core, south edge near the middle
``ring_clk``   10 ns        10 ns        register ring, asynchronous to ``clk``
=============  ===========  ===========  =======================================

The two clocks are asynchronous. Every path between them passes a synchronizer or is qualified by
one, and the constraints bound each crossing to 941 ps without a hold check. The top needs no
phase relation between them.

Each clock has its own tree inside the block. The top's tree should reach the ``clk`` pin earlier
than its own registers by the block's insertion delay, so that the symbol interfaces see the budgets
below.

============  ======  =======  =======  ===================  =====
clock         corner  max      min      release 1.2 (R20)    run
============  ======  =======  =======  ===================  =====
``clk``       SS      214 ps   178 ps   212 / 180 ps         R24
``clk``       TT      160 ps   134 ps   160 / 135 ps         R24
``clk``       FF      130 ps   108 ps   132 / 110 ps         R24
``ring_clk``  SS      88 ps    77 ps    91 / 83 ps           R24
============  ======  =======  =======  ===================  =====

These are the clock-tree paths of the timing models, from the pin to the registers, for a 20 ps
transition at the pin. Release 1.3 sizes the leaf buffers of the tree down, and the ``clk``
insertion stays within 3 ps of release 1.2's at every corner, so a top balanced to 1.2 needs no
change. The input capacitance of ``clk`` is 12.0 fF at SS (11.5 fF in release 1.2).

``rst_n`` and ``ring_rst_n`` are active low and need no timing relation to their clocks. Each is
sampled on its own clock, which must run, by a two-flop synchronizer, and every flop resets
synchronously (the specification, Clocks, resets and modes). A reset must stay low for at least two
rising edges of its clock and acts on the third edge after it falls, or the fourth with a late
synchronizer. A port accepts its first word or ring command on the third edge of its clock after
its reset is released and ignores one on the second. The DSP sends from the fourth edge, because
the synchronizer of one slice may release an edge later than the next slice's.

At power-up both clocks run and both resets are asserted, and ``ring_rst_n`` is sampled low by a
``ring_clk`` edge at least 3 ring cycles before the core's hold-off ends, on the 66th ``clk`` edge
after ``rst_n`` rises. Otherwise the core can take the ring's power-up contents as a setting. At the
func periods the hold-off ends at least 61 ns after ``rst_n`` rises, so a ring reset sampled low
before ``rst_n`` rises meets this.

=================  ==========================================================================
reset alone        effect
=================  ==========================================================================
``rst_n``          clears the data path and the pilot queue, drops every word in flight,
                   returns the applied setting to the defaults, clears the core's status bits
                   and sets ``defaults``. The ring keeps its hold registers
``ring_rst_n``     clears the shift register, the request, the ring's ``refused`` and the status
                   copies. The hold registers and the core's applied setting stay
=================  ==========================================================================

Either reset may be asserted alone in mid-traffic. The interface note, Resets, gives what each does
to blocks and requests in flight.

Port timing
-----------

Every input is sampled on the rising edge of its clock and every output comes from a register. The
budgets of the constraints are these, with input and output delays counted from the clock edge as
the block's registers see it. The written constraints name a reference register next to the mean
clock arrival for this.

=============  ====================================  ============  ===================  ============
interface      ports                                 clock         func (max, min)      shift
=============  ====================================  ============  ===================  ============
symbol in      ``sym_in_*``                          ``clk``       input 375 ps, 0      5,000 ps, 0
symbol out     ``sym_out_*``                         ``clk``       output 425 ps, 0     5,000 ps, 0
ring in        ``ring_in``, ``ring_shift``,          ``ring_clk``  input 5,000 ps, 0    5,000 ps, 0
               ``ring_update``, ``ring_capture``
ring out       ``ring_out``                          ``ring_clk``  output 5,000 ps, 0   5,000 ps, 0
core scan in   ``scan_in[0]`` to ``scan_in[7]``      ``clk``       input 470.5 ps, 0    5,000 ps, 0
scan enable    ``scan_en``                           ``clk``,      held at 0            5,000 ps, 0
                                                     ``ring_clk``                       on each clock
core scan out  ``scan_out[0]`` to ``scan_out[7]``    ``clk``       output 470.5 ps, 0   5,000 ps, 0
ring scan      ``scan_in[8]``, ``scan_out[8]``       ``ring_clk``  5,000 ps, 0          5,000 ps, 0
resets         ``rst_n``, ``ring_rst_n``             none          941 ps to the        as func
                                                                   synchronizer, no
                                                                   hold check
=============  ====================================  ============  ===================  ============

Both modes assume a ``BUFx4_ASAP7_75t_L`` driving every input, 10 fF on each ``sym_out_*`` and
4 fF on every other output. Clock uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on
cells and wires and 10% on the SRAM. ``scan_en`` is held at 0 in func. In shift it is a timed
signal with a budget on each clock, so each flop and clock gate is timed against its own clock, and
its arrival against the other clock is bounded by one shift period (10 ns).

The timing models differ from the routed run in four ways.

* They leave out ``set_driving_cell``. Their arcs start at the pin, and the top times its own
  driver and wire into them, with the transition that the driver gives. The routed run counted a
  BUFx4 at every input, so a weaker driver or a long wire in the top uses up budget that the block's
  own slack does not show.
* They are made in the functional mode. ``scan_en`` has no arc, and the shift mode is not modelled.
  The top times shift with the netlist, the parasitics and the shift constraints.
* They are timed on the parasitics of the hand-off set. In R24 these give a worst setup slack of
  +27.9 ps at SS, where the sign-off measured +40.1 ps, and a worst hold slack of +6.1 ps at FF
  against +6.8 ps.
* The SRAM has one typical view, which every corner's model uses.

Programming through the ring
----------------------------

The ring runs on ``ring_clk`` from ``ring_in`` to ``ring_out`` through all 64 slices. Each slice
holds a 69-bit shift register, 63 hold registers and a request flag (the interface note, Register
ring). The fields and their defaults are in the specification, Configuration.

A setting is loaded in this order.

#. Shift 64 x 69 bits with ``ring_shift`` high, bit 0 of each slice first. The bits for the slice
   farthest from the host go in first. Bits 63 to 68 of each slice are not used by an update.
#. Assert ``ring_update`` for one cycle. Each slice copies its bits [62:0] into the hold registers
   and opens a request, unless a request is still open, in which case the update is refused and
   sets ``refused``.
#. The core takes the request through a synchronizer and checks the setting against the envelope.
   A refused setting is acknowledged at once. A setting with the same k is applied at a block start,
   and every block from a fixed number of core cycles after the ``ring_update`` edge uses it. After a
   core reset that count starts at the end of the core's hold-off instead, if that comes later. On
   the released layout, the 1.125 GHz grade and the derivative, such a setting waits for a start
   however long the slice stays drained. On the ECO layout it is also applied as soon as the slice
   is drained (Metal-only ECO). A setting that changes k waits until the slice is drained on every
   layout (the specification, Applying a setting).
#. Capture with ``ring_capture`` for one cycle, then shift 64 x 69 times, reading ``ring_out``
   before each shift. ``pending`` stays set until the setting has reached every unit, and the host
   sends the next update only after every slice shows ``pending`` clear.

The core's status bits reach the ring through synchronizers, so a bit set in the core shows in a
capture up to four ring cycles later.

A setting is accepted only inside the envelope (the specification, Setting envelope), with
D = 4k + 4, P the pilot spacing, f the offset, B the number of test phases and s the step:

* the pilot spacing value is 5 or less,
* D >= P + ceil(max(f, 0) / 4) + 16,
* D + ceil(max(-f, 0) / 4) <= 15 (P + 1),
* D + ceil(max(-f, 0) / 4) + P <= 1024,
* (B - 1) s <= 255.

===  ===============  ======================================================  ======
bit  name             set by                                                  sticky
===  ===============  ======================================================  ======
63   ``late_pilot``   a word needing a pilot that was not yet measured        yes
64   ``overflow``     a pilot arriving with all 32 queue entries in use       yes
65   ``short_block``  a malformed block or a word outside any block           yes
66   ``refused``      a setting outside the envelope, or an update while a    yes
                      request is open
67   ``pending``      a request is open                                       no
68   ``defaults``     the defaults applied and no setting since               no
===  ===============  ======================================================  ======

Sticky bits are cleared only by a core reset, except the ring's own ``refused`` for an update while a
request is open, which a ring reset clears.

After a core reset the slice runs on the defaults with ``defaults`` set, and its hold registers
still hold the last setting. If a request was open, the core applies it again by itself once its
hold-off has ended, and ``pending`` shows it. Otherwise the host asserts ``ring_capture`` and then
``ring_update`` on a later edge with no shift between, which puts the hold registers back into every
slice's shift register and applies them again across the whole chain. On the ECO layout a same-k
setting that was applied on a drained slice leaves no request open, so after a core reset the host
repeats the two commands. After a ring reset the core keeps its setting, and a capture on the third
or fourth ring edge after the release reads the core's bits as 0.

Scan
----

The block has full scan with nine chains. Chains 0 to 7 hold the flops on ``clk`` and chain 8 those
on ``ring_clk``, so no chain crosses a domain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
Flops are stitched by location after a first global placement (flow/scan_stitch.tcl), which
balances the chains to one flop. The 65 spare flops are stitched with the others. A register that is
copied later for its load joins its chain right behind the original, so the routed chains differ in
length. Once the clock tree is built, each chain is ordered again within itself, one leaf of the tree
after another (flow/cts.tcl), which keeps its flops and its last flop.

=======  ============  =======  =====
chain    clock         flops    run
=======  ============  =======  =====
0        ``clk``       1,315    R24
1        ``clk``       1,325    R24
2        ``clk``       1,338    R24
3        ``clk``       1,422    R24
4        ``clk``       1,448    R24
5        ``clk``       1,320    R24
6        ``clk``       1,331    R24
7        ``clk``       1,379    R24
8        ``ring_clk``  148      R24
=======  ============  =======  =====

In shift mode both clocks run at 100 MHz and ``scan_en`` is timed as a signal, with 5,000 ps and 0
on each clock. Its buffer tree reaches the SE pins of 11,026 scan flops and the test enables of 43
clock gates. The figures below come from ``make scan_enable`` with the shift constraints, on the
database of release 1.2 (R20) and on that of release 1.3 (R24).

=====================================  ===============  ===============  ===============  ===============
path from ``scan_en``                  SS, R20          FF, R20          SS, R24          FF, R24
=====================================  ===============  ===============  ===============  ===============
setup to a flop's SE                   +4,603.6 ps      +4,764.0 ps      +4,571.3 ps      +4,751.2 ps
setup to a clock gate's SE             +4,608.1 ps      +4,757.7 ps      +4,571.0 ps      +4,748.7 ps
hold to a flop's SE                    +38.7 ps         +21.7 ps         +49.1 ps         +29.2 ps
hold to a clock gate's SE              +146.2 ps        +83.0 ps         +164.4 ps        +93.5 ps
largest slew in the tree               108.7 ps         78.3 ps          183.5 ps         92.7 ps
=====================================  ===============  ===============  ===============  ===============

In release 1.3 most buffers of the ``scan_en`` tree moved to RVT in the Vt recovery after routing,
which slows the tree's edges at SS. The tree is timed as a signal, within the cells' slew limits.

The layout of release 1.0 timed ``scan_en`` on ``clk`` only, so the SE pins of the ``ring_rst_n``
synchronizer (``u_ring_reset.meta`` and ``u_ring_reset.released``) got no hold repair, and sign-off
measured -6.7 ps at TT there (R14). Release 1.1 mended it with one buffer placed by its ECO. Since
release 1.2 the layout's constraints time ``scan_en`` on both clocks, and hold repair covers every
SE pin. The worst hold at a flop's SE pin in R24 is at a register copy of the derotator, and every
flop and clock gate meets hold. The kit's scan flop has only an inverted output, so a chain with an
odd number of inverting stages between its ports shifts out inverted (chains 0, 1, 6 and 7 in R24).
The first stage of the ``ring_rst_n`` synchronizer is the first flop of chain 8, right behind
``scan_in[8]``, and every other synchronizer stage is inside a chain. Note that the RTL ties
``scan_out`` low, because the chains are built by the layout flow, so only the hand-off netlist
shifts.

Spare cells
-----------

The base layers hold 65 clusters of spare cells on a 15.12 um grid over both arms (the
specification, Spare cells). Each holds two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AOI21x1, an
OAI21x1, an XOR2x2, an SDFHx1 and the TIELOx1 that ties every input low. Their names start with
``spare_`` and give the grid point (``spare_c03_r02_nand0``). They are fixed, their outputs are open,
and they appear in the hand-off netlist. The top needs to do nothing about them. Each spare flop
runs on ``clk`` and sits in a scan chain, so a fix that uses it rewires only its D and QN loads.
``doc/images/cpr_slice_spares.png`` marks them.

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide at a pitch of 21.6 um for each net.
M8 runs east to west and M9 north to south, and every strap stops short of the quarter. The M8 and
M9 above the quarter stay free for the top's own grid.

The drop analysis fed each net over its M9 pins at TT (0.70 V) with the workload's power, so the
top's grid must reach every M9 strap. The limit is 3% per rail for the block and the top together,
since the two drops add, and the top keeps what the block leaves.

===========================================  ===================  ===================  =====
figure                                       release 1.3          release 1.2 (R20)    run
===========================================  ===================  ===================  =====
power, workload at TT                        26.2 mW              27.2 mW              R24
of which the four SRAMs                      12.0 mW              12.0 mW              R24
mean current per rail (power / 0.70 V)       37.4 mA              38.9 mA              R24
static drop, VDD                             1.23% (8.63 mV)      1.28% (8.97 mV)      R24
static drop, VSS                             1.17% (8.18 mV)      1.11% (7.79 mV)      R24
left to the top, VDD                         1.77% (12.37 mV)     1.72% (12.03 mV)     R24
left to the top, VSS                         1.83% (12.82 mV)     1.89% (13.21 mV)     R24
===========================================  ===================  ===================  =====

Both rails drop most in the upper-left arm: VDD beside the clock buffer on the lowest west SRAM's
clock pin (x 45.8, y 134.2 um) and VSS at that buffer's neighbour in the channel (x 55.0, y 133.9
um). The analysis is static at the workload's mean power, so it gives no peak current or dynamic
drop. The SRAMs' 12.0 mW is what their own typical-only Liberty view gives on the workload (2.87 mW
internal and 0.13 mW leakage each), which is the 3 mW per SRAM that the requirements take for the
drop analysis. Nothing is added to it, so the power, the current and both drops are estimates that
rest on that view. Releases up to 1.0 added another 3 mW to each SRAM in the sign-off settings and
reported 39.1 mW and drops of 1.64% and 1.30% (R11). The VSS drop of release 1.3 is 0.06 points
above 1.2's, at the same place, and the VDD drop 0.05 points below.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power_breakdown`` cuts the sign-off's power on the workload at TT by category, by unit and by
cell class, and gives the cells' leakage at SS, TT and FF by flavour. The category rows come from
the sign-off's own figures. A cell without a unit in its name (most combinational cells of the flat
netlist, and repair buffers) is charged to the unit that owns most of the registers its output
reaches, and clock-tree buffers form a row of their own. The tables cut the same totals. Release
1.3 moved only the layout, so both releases run the same workload with the same activity at the
registers.

===================================  ===========  ===========
category (mW)                        1.3 (R24)    1.2 (R20)
===================================  ===========  ===========
clock network                        2.48         3.15
registers                            7.47         7.50
combinational logic                  4.23         4.56
SRAMs                                12.02        12.02
leakage, within the rows above       0.61         0.68
total                                26.21        27.22
===================================  ===========  ===========

=========================  ===========  ===========  ===========  ===========
unit                       1.3 (mW)     share        1.2 (mW)     share
=========================  ===========  ===========  ===========  ===========
SRAMs                      12.02        45.9%        12.02        44.2%
``u_test_rotator``         2.79         10.7%        2.88         10.6%
clock tree                 2.45         9.4%         3.12         11.5%
``u_output``               2.23         8.5%         2.28         8.4%
``u_derotator``            2.21         8.4%         2.29         8.4%
``u_metric``               1.39         5.3%         1.43         5.3%
``u_interpolator``         0.91         3.5%         0.92         3.4%
``u_window``               0.78         3.0%         0.79         2.9%
``u_buffer``, SRAMs apart  0.47         1.8%         0.48         1.8%
``u_correlator``           0.26         1.0%         0.27         1.0%
``u_config``               0.23         0.9%         0.23         0.9%
``u_input``                0.18         0.7%         0.19         0.7%
``u_min_select``           0.10         0.4%         0.10         0.4%
spare cells                0.09         0.3%         0.09         0.3%
``u_queue``                0.06         0.2%         0.06         0.2%
other                      0.06         0.2%         0.06         0.2%
=========================  ===========  ===========  ===========  ===========

By cell class, the logic (15.20 mW in 1.2, 14.19 mW in 1.3) goes as follows. The flops' internal
power is 72% clock pin and 28% data in both releases (4.67 and 1.79 mW in 1.3).

==============================  ===========  ===========  ===========  ===========
class                           1.3 cells    1.3 (mW)     1.2 cells    1.2 (mW)
==============================  ===========  ===========  ===========  ===========
flops                           10,961       7.39         10,961       7.41
clock-tree buffers              613          2.01         613          2.67
clock wires                     --           0.44         --           0.45
inverters behind flops          7,183        0.50         7,171        0.53
hold buffers                    1,142        0.17         2,633        0.27
timing repair buffers           2,196        0.12         2,159        0.16
port buffers                    198          0.06         198          0.06
clock gates                     43           0.03         43           0.03
spare cells                     780          0.09         780          0.09
combinational logic             38,562       3.38         38,559       3.54
==============================  ===========  ===========  ===========  ===========

==============  ===========  =========  =========  =========
cell leakage    cells        SS (mW)    TT (mW)    FF (mW)
==============  ===========  =========  =========  =========
LVT, 1.3        28,724       0.475      0.052      0.029
SLVT, 1.3       3,803        0.245      0.041      0.026
RVT, 1.3        29,151       0.040      0.003      0.002
total, 1.3      61,678       0.760      0.095      0.057
total, 1.2      63,117       1.250      0.160      0.095
==============  ===========  =========  =========  =========

The SRAMs leak 0.516 mW more at every corner by their typical-only view. In release 1.3 the clock
tree's leaf buffers are half their former size, the scan chains are ordered by leaf so that fewer
hops need hold buffers, and logic with slack to spare moved to slower cells after routing (the
specification, Clocking and Cell flavours). Outside the SRAMs, the test rotator, the output stage,
the derotator and the clock tree still draw about 37% of the block's power.

Views
-----

``make handoff`` builds the hand-off set from the routed database into ``build/flow/handoff/``.
It rebuilds the database, the GDS and the views first where their inputs changed (``make final``),
and fails on a missing or empty file or on a failed check.

==============================  ========================================================  =========
file                            contents                                                  corner
==============================  ========================================================  =========
``cpr_slice.gds``               layout with the cells as instances and the L on the       none
                                boundary layer. The SRAMs are empty cells, since the kit
                                has no layout for ``fakeram_256x64``
``cpr_slice.lef``               abstract, the L described above                           none
``cpr_slice.v``                 final netlist without taps, fill and decaps               none
``cpr_slice_func.sdc``          functional constraints with propagated clocks             SS
``cpr_slice_shift.sdc``         shift constraints with propagated clocks                  SS
``cpr_slice_ss.lib``            timing model, functional mode                             SS
``cpr_slice_tt.lib``            timing model, functional mode                             TT
``cpr_slice_ff.lib``            timing model, functional mode                             FF
``cpr_slice_{ss,tt,ff}.spef``   parasitics of the routed database                         each
``cpr_slice_fanout.rpt``        every refine-path register's loads, worst first, against  SS
                                the limit of 24
``cpr_slice_stage_slack.rpt``   worst setup slack of each refine-path stage and its       SS
                                endpoint, and their spread against 141 ps
==============================  ========================================================  =========

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each model comes from a
session of its own. The three parasitics files come from the same extraction, run once in each
corner's session with the kit's one extraction rule set, which the sign-off command also uses. They
carry the same RC and differ only in the last digit of a few values, so they are not RC corners, and
the spread between SS and FF comes from the cells alone. The two reports name the database and the
commit that they were made from.

Release 1.3 changes the timing models and keeps the abstract. The models give new arcs and power
figures, since about half the logic cells are now RVT, the clock pins' capacitance (``clk`` 12.0 fF
and ``ring_clk`` 11.8 fF at SS, from 11.5 and 11.7 fF) and the clock-tree paths in the table under
Clocks and resets. The final netlist holds cells of all three flavours, so a top that reads it
needs the kit's RVT views as well. The LEF abstract of R24 is byte for byte that of release 1.2.

Both reports cover the scan flops of the six refine units (``u_derotator``, ``u_test_rotator``,
``u_metric``, ``u_window``, ``u_min_select`` and ``u_output``) and the read side's registers
(``u_interpolator.rd_*``, ``u_buffer.read_*`` and ``u_buffer.bank_*``, and in the derivative also
``u_buffer.hold_*``, ``u_buffer.odd_hold`` and ``u_buffer.macro_*``), which hold the coarse phase,
sine and cosine that all four lanes read, the bank select and the SRAM controls. This is the list
that the flow clones from and that the router's load check reads, and each report names it in its
header. A load is an input pin or output port that the register reaches through buffers and
inverters. The read side's registers load at the SRAM read edge or the cycle before it, and the
stage-slack report counts them in the read row, whose logic they drive.

The target also runs three checks, and each must pass:

* the floorplan and scan check with the abstract (``scripts/check_floorplan.py --handoff-lef``),
  which fails on any obstruction, pin or supply shape in the quarter, on an outline that is not the
  L and on a SIZE that is not the die's bounding box,
* the quarter check of the GDS (``scripts/check_gds_quarter.py``), which fails on any shape or
  label in the quarter on any layer and on a boundary that is not the L,
* the layout figures (``scripts/layout_figures.py``), which write the two reports.

``make gds`` and ``make views`` rebuild the GDS or the views alone. Like every stage, they first
redo the earlier stages whose inputs changed.

The 1.125 GHz grade
-------------------

Release 1.4 adds a second layout of the same RTL and synthesized netlist with ``clk`` at 888 ps
(1.125 GHz, so that 32 slices carry 144 GBd), signed off as the configuration ``cpr_slice_1g125``.
It has the same outline, SRAM slots, pins and pin order, and its LEF abstract is the released
layout's byte for byte (``make handoff`` compares them), so the top places either layout in the
same slot without a change to its floorplan. The sections above hold for the grade except where
this section gives its own figures. These come from R28, the grade's record run, and R29, the
release run, which gave the same figures.

``make handoff`` builds the grade's set into ``build/flow_1g125/handoff/`` with the same thirteen
files and names as the released set. Its stage-slack report holds the spread to 15% of 888 ps
(133 ps).

The symbol budgets stay absolute (375 ps in, 425 ps out), because the equalizer's and the
demapper's delays do not shrink with the period, and the ring ports keep 5 ns. The scan ports'
functional budget is half the period (444 ps), and the reset and crossing bounds are 888 ps. Shift
mode is the same as for the released layout, with both clocks at 100 MHz.

Clocks
~~~~~~

The clock-tree paths of the grade's timing models, for a 20 ps transition at the pin, are these.
The top balances its tree to the layout that it places.

============  ======  =======  =======  =====================  =====
clock         corner  max      min      released layout (R24)  run
============  ======  =======  =======  =====================  =====
``clk``       SS      235 ps   196 ps   214 / 178 ps           R28
``clk``       TT      177 ps   146 ps   160 / 134 ps           R28
``clk``       FF      143 ps   118 ps   130 / 108 ps           R28
``ring_clk``  SS      105 ps   89 ps    88 / 77 ps             R28
============  ======  =======  =======  =====================  =====

The grade's ``clk`` arrives about 20 ps later at SS and 13 ps later at FF. Its tree is built with a
buffer distance of 60 um and has nine levels, where the released layout's has seven. ``ring_clk``
arrives 17 ps later at SS, with four levels against three. A top built for one layout must be
balanced again for the other. The input capacitance at SS is 5.8 fF on ``clk`` (released layout
12.0 fF) and 6.6 fF on ``ring_clk`` (11.8 fF).

Power
~~~~~

The power is taken on the same workload at TT at the grade's own period.

===========================================  ===================  ===================  =====
figure                                       1.125 GHz grade      released layout      run
===========================================  ===================  ===================  =====
power, workload at TT                        27.98 mW             26.21 mW             R28
of which the four SRAMs                      12.71 mW             12.02 mW             R28
clock network                                2.77 mW              2.48 mW              R28
registers                                    7.91 mW              7.47 mW              R28
combinational logic                          4.59 mW              4.23 mW              R28
leakage (in the rows above)                  0.64 mW              0.61 mW              R28
mean current per rail (power / 0.70 V)       40.0 mA              37.4 mA              R28
static drop, VDD                             1.20% (8.39 mV)      1.23% (8.63 mV)      R28
static drop, VSS                             1.00% (7.00 mV)      1.17% (8.18 mV)      R28
left to the top, VDD                         1.80% (12.61 mV)     1.77% (12.37 mV)     R28
left to the top, VSS                         2.00% (14.00 mV)     1.83% (12.82 mV)     R28
===========================================  ===================  ===================  =====

=======================  =====================  =====================
unit                     grade (mW)             released layout (mW)
=======================  =====================  =====================
SRAMs                    12.71                  12.02
test rotator             3.02                   2.79
clock tree               2.74                   2.45
output                   2.36                   2.23
derotator                2.35                   2.21
metric                   1.47                   1.39
interpolator             0.97                   0.91
window                   0.83                   0.78
buffer without SRAMs     0.50                   0.47
correlator               0.28                   0.26
configuration            0.24                   0.23
input                    0.19                   0.18
the rest                 0.30                   0.30
=======================  =====================  =====================

Every unit above 0.2 mW draws 4 to 12% more, about the ratio of the periods (6%), and the clock tree
draws the most extra (12%). The grade draws 7% more current, yet its worst static drop sits at the
same place as the released layout's (beside the clock buffer of the lowest west SRAM) and came out
slightly lower. Both worst points lie on one short rail segment between the SRAM columns, fed near
its middle, with the clock-tap buffers of the lower SRAM pair at its ends. In the grade the tap
buffer of the east SRAM stands one row higher, so its VSS pin is on the next rail and the segment's
VSS current falls from 82.0 to 61.8 uA (8.18 to 7.00 mV). On VDD both taps stay on the segment, and
the grid above it reads 0.47 mV more in the grade, but the rail's own drop from its feed to the tap
is 0.70 mV less, which was not traced further (R33). A top that places the grade should check its
grid against the grade's current (40.0 mA a rail for each slice), not the released layout's. The
cells leak 0.921 mW at SS, 0.122 mW at TT and 0.074 mW at FF:

==========  ======  =========  =========  =========
flavour     cells   SS (mW)    TT (mW)    FF (mW)
==========  ======  =========  =========  =========
LVT         28,304  0.471      0.051      0.029
SLVT        5,930   0.413      0.068      0.044
RVT         27,999  0.037      0.003      0.002
==========  ======  =========  =========  =========

The SRAMs leak 0.516 mW at every corner.

Scan
~~~~

The grade has the same nine chains and ports, but the flops are ordered by the grade's own tree,
so the chain lengths differ.

=======  ============  =======  =======================  =====
chain    clock         flops    released layout (R24)    run
=======  ============  =======  =======================  =====
0        ``clk``       1,315    1,315                    R29
1        ``clk``       1,325    1,325                    R29
2        ``clk``       1,334    1,338                    R29
3        ``clk``       1,386    1,422                    R29
4        ``clk``       1,488    1,448                    R29
5        ``clk``       1,320    1,320                    R29
6        ``clk``       1,327    1,331                    R29
7        ``clk``       1,383    1,379                    R29
8        ``ring_clk``  148      148                      R29
=======  ============  =======  =======================  =====

=====================================  ===============  ===============
path from ``scan_en``, grade           SS, R29          FF, R29
=====================================  ===============  ===============
setup to a flop's SE                   +4,584.7 ps      +4,754.4 ps
setup to a clock gate's SE             +4,591.2 ps      +4,747.4 ps
hold to a flop's SE                    +29.0 ps         +21.1 ps
hold to a clock gate's SE              +124.0 ps        +70.8 ps
largest slew in the tree               157.5 ps         75.7 ps
=====================================  ===============  ===============

Views and cells
~~~~~~~~~~~~~~~

The grade's final netlist holds 5,930 SLVT, 28,304 LVT and 27,999 RVT cells (9.5% SLVT), so a top
that reads it needs the kit's SLVT and RVT views as well as LVT, as for the released layout. Its
timing models are made as above, one session a corner. On the hand-off parasitics they read
+10.1 ps of setup at SS, where sign-off measured +24.7 ps, and +8.9 ps of hold at FF against
+9.3 ps.

Other differences from the released layout:

* 61,453 placed cells without spares (60,898) and 9,432 um2 of cell area (9,387). The grade has
  555 more timing-repair buffers and the same count of hold buffers (1,142).
* Setup at SS is +24.7 ps (released +40.1 ps) and hold at FF +9.3 ps (+6.8 ps) in sign-off.
* The spare pool is the same (780 cells on the same grid), and so are the refine latency (22
  cycles) and the throughput (one word per cycle).

The derivative with two 256 x 128 SRAMs
---------------------------------------

Release 1.5 adds a derivative for a memory set with 128-bit words, which holds the symbol buffer in
two ``fakeram_256x128`` in place of the four ``fakeram_256x64``. The cell is still ``cpr_slice``,
with the same outline, pins, pin order and LEF abstract, byte for byte the released layout's (``make
handoff`` compares them), so the top swaps it for the released slice with no change to its
floorplan. Its function is the released slice's cycle for cycle (the specification, Derivative with
two 256 x 128 SRAMs), and every target and limit of the 941 ps layout holds. It is signed off as the
configuration ``cpr_slice_2x128`` and selected with ``DERIVATIVE=2x128``. The sections above hold
for it except where this section gives its own figures, which come from R36, the derivative's record
run of release 1.6, after its own read-side registers were cloned.

``make handoff`` builds its set into ``build/flow_2x128/handoff/`` with the same thirteen files and
names as the released set. The GDS holds the two SRAMs as empty cells, since the kit has no layout
for ``fakeram_256x128``, and the top's merge needs that macro's view in place of
``fakeram_256x64``. The set's two refine-path reports are read with sign-off's slow parasitics and
the timer setting of R33, which the released sets do not use.

Clocks
~~~~~~

The clock-tree paths of the derivative's timing models, for a 20 ps transition at the pin, and the
pins' input capacitance, beside the released layout's (both from R36's build, whose released layout
is R25's byte for byte):

============  ======  =======  =======  ==========  =======================  =====
clock         corner  max      min      pin         released layout          run
============  ======  =======  =======  ==========  =======================  =====
``clk``       SS      219 ps   181 ps   11.5 fF     214 / 178 ps, 12.0 fF    R36
``clk``       TT      164 ps   136 ps   11.7 fF     160 / 134 ps, 12.2 fF    R36
``clk``       FF      133 ps   109 ps   11.9 fF     130 / 108 ps, 12.4 fF    R36
``ring_clk``  SS      88 ps    77 ps    10.7 fF     88 / 77 ps, 11.8 fF      R36
============  ======  =======  =======  ==========  =======================  =====

The ``clk`` insertion lies within 6 ps of the released layout's at every corner, so a top balanced
for the released slice needs no change. ``make clock_views`` holds the derivative's ``clk`` within
10 ps and 10% of the released views at each corner and fails otherwise. The tree builder first put
the ``clk`` root buffer 60 um from the pin, and the pin read 9.4 fF (R31). The root now stands at
the released layout's place. With its read-side registers cloned, the tree built with 40 um leaf
clusters came out a level deeper and read 228/187 ps at SS, so the derivative's leaf clusters are 45
um (R35). ``ring_clk``'s pin reads 9% below the released layout's and is not held by the check. Both
SRAMs are clocked at 245.6 ps at SS (layout figures of R36).

Power
~~~~~

The power is taken on the same workload at TT at 941 ps.

===========================================  ===================  ===================  =====
figure                                       derivative (R36)     released (R24)       run
===========================================  ===================  ===================  =====
power, workload at TT                        20.32 mW             26.21 mW             R36
of which the SRAMs                           6.01 mW (two)        12.02 mW (four)      R36
clock network                                2.54 mW              2.48 mW              R36
registers                                    7.63 mW              7.47 mW              R36
combinational logic                          4.13 mW              4.23 mW              R36
leakage (in the rows above)                  0.35 mW              0.61 mW              R36
mean current per rail (power / 0.70 V)       29.0 mA              37.4 mA              R36
static drop, VDD                             0.96% (6.75 mV)      1.23% (8.63 mV)      R36
static drop, VSS                             0.71% (4.96 mV)      1.17% (8.18 mV)      R36
left to the top, VDD                         2.04% (14.25 mV)     1.77% (12.37 mV)     R36
left to the top, VSS                         2.29% (16.04 mV)     1.83% (12.82 mV)     R36
===========================================  ===================  ===================  =====

=======================  ======================  =====================
unit                     derivative (mW)         released layout (mW)
=======================  ======================  =====================
SRAMs                    6.01                    12.02
test rotator             2.73                    2.79
clock tree               2.53                    2.45
output                   2.22                    2.23
derotator                2.11                    2.21
metric                   1.40                    1.39
interpolator             0.90                    0.91
window                   0.78                    0.78
buffer without SRAMs     0.61                    0.47
correlator               0.26                    0.26
configuration            0.23                    0.23
input                    0.20                    0.18
the rest                 0.31                    0.30
=======================  ======================  =====================

The SRAM share halves only because two fewer macros are clocked. The kit's views of both macros
charge 1.345 pJ on every clock edge, whether or not the macro is accessed, and 128.9 uW of leakage,
so each draws about 3.0 mW on any workload. Each macro still takes one write and one read every
four cycles, as each 64-bit bank did. A compiler memory charges by access and by width, so with
real memories the saving will not be this: a 128-bit access costs more than a 64-bit one, and the
two memory sets would have to be compared on their own views. The buffer's logic draws 0.14 mW more
(the write register's high half and the odd word's hold register), and the other units are within
5% of the released layout's where they draw over 0.5 mW.

The worst static drop moves to the top of the channel between the two SRAMs, beside the west
SRAM's clock-tap buffer (R33). The corner sessions of R36's power breakdown give the cells' leakage
as 0.728 mW at SS, 0.091 mW at TT and 0.054 mW at FF:

==========  ======  =========  =========  =========
flavour     cells   SS (mW)    TT (mW)    FF (mW)
==========  ======  =========  =========  =========
LVT         26,279  0.450      0.049      0.027
SLVT        3,518   0.234      0.039      0.025
RVT         31,655  0.044      0.003      0.002
==========  ======  =========  =========  =========

The two SRAMs leak 0.258 mW at every corner.

Scan
~~~~

The chains and ports are the same nine, and the flops are ordered by the derivative's own tree.

=======  ============  =======  =======================  =====
chain    clock         flops    released layout (R24)    run
=======  ============  =======  =======================  =====
0        ``clk``       1,329    1,315                    R36
1        ``clk``       1,338    1,325                    R36
2        ``clk``       1,346    1,338                    R36
3        ``clk``       1,423    1,422                    R36
4        ``clk``       1,486    1,448                    R36
5        ``clk``       1,341    1,320                    R36
6        ``clk``       1,333    1,331                    R36
7        ``clk``       1,404    1,379                    R36
8        ``ring_clk``  148      148                      R36
=======  ============  =======  =======================  =====

=====================================  ===============  ===============
path from ``scan_en``, derivative      SS, R36          FF, R36
=====================================  ===============  ===============
setup to a flop's SE                   +4,559.7 ps      +4,751.2 ps
setup to a clock gate's SE             +4,563.5 ps      +4,746.7 ps
hold to a flop's SE                    +40.2 ps         +27.1 ps
hold to a clock gate's SE              +160.0 ps        +87.9 ps
largest slew in the tree               129.6 ps         81.0 ps
=====================================  ===============  ===============

Views and cells
~~~~~~~~~~~~~~~

The derivative's final netlist holds 3,518 SLVT, 26,279 LVT and 31,655 RVT cells (5.7% SLVT, R36),
so a top that reads it needs the kit's three flavours' views, as for the released layout, and
``fakeram_256x128``'s views in place of ``fakeram_256x64``'s. Other differences from the released
layout:

* 60,672 placed cells without spares (60,898) and 9,400 um2 of cell area (9,387), with 1,255 hold
  buffers (1,142), in R36.
* Setup at SS is +32.0 ps (released +40.1 ps), hold at FF +7.7 ps (+6.8 ps) and shift-mode setup
  +726.0 ps (+706.5 ps) in R36's sign-off.
* The spare pool is the same (780 cells on the same grid), and so are the refine latency (22
  cycles), the throughput (one word per cycle) and E = 4k + 26.

Metal-only ECO
--------------

Release 1.6 adds a fourth layout, a metal-only functional ECO of the released 941 ps layout on its
spare cells. It is signed off as the configuration ``cpr_slice_eco2`` and built with ``ECO=eco2``
into ``build/flow_eco2``, from the released routed database. It changes one rule of the
configuration unit, and its function is otherwise the released layout's. The cell is still
``cpr_slice`` on the released base layers, with the released outline, pins and pin order, and its
LEF abstract is the released one byte for byte (MD5 7e1c8f06ae770666c19877598f8bebeb). The 1.125 GHz
grade and the derivative keep the released rule.

Programming
~~~~~~~~~~~

The rules differ only for a setting that keeps k and is written before traffic or in a pause. On
the ECO layout such a setting is taken once the slice drains: it is applied, ``pending`` clears
within 5 ring cycles of the update at B = 6, ``defaults`` clears, and the next update is accepted.
On the released layout, the grade and the derivative it waits for a block start with ``pending``
set, and every update meanwhile is refused. A setting that changes k is taken on a drained slice on
every layout.

Firmware for the ECO layout repeats ``ring_capture`` and ``ring_update`` after a core reset, as it
already does after an applied change of k, because a setting applied on a drained slice leaves no
request for the core to take again. The specification (Applying a setting) gives the bound and the
three cases in which the blocks differ from the released layout's under the same ring traffic.

Masks and views
~~~~~~~~~~~~~~~

The ECO re-cuts twelve masks, V1 to V6 and M2 to M7. Every touched net is routed again whole, and
the ``drained`` net alone runs about 67 um (from y = 121.8 to 55 um), so every routing mask from V1
to M7 changes. Every layer up to and including M1 (the cells' layers, V0 and M1), V7, M8, V8 and M9
stays as released, and so does the power grid on every layer. ``make gds_compare ECO=eco2``
compares the two GDS files layer by layer, with the supply wires of each net on M2 to M7 and the
DEF's special nets, and fails on any change to a kept layer or to the grid.

=================================  ====================================================
hand-off file                      against the released layout's
=================================  ====================================================
``cpr_slice.lef``                  the same, byte for byte
``cpr_slice.gds``                  V1 to V6 and M2 to M7 changed
``cpr_slice.v``                    four spare cells connected
``cpr_slice_{ss,tt,ff}.lib``       changed
``cpr_slice_{ss,tt,ff}.spef``      changed
``cpr_slice_{func,shift}.sdc``     written from the same constraints
=================================  ====================================================

``make handoff`` builds the ECO's set into ``build/flow_eco2/handoff/`` with the same thirteen
files and names, and fails unless its LEF is the released one byte for byte. As for the derivative,
its two refine-path reports read sign-off's slow parasitics.

The change
~~~~~~~~~~

The new term, armed and drained and not dropped, is ORed into the configuration unit's own copy of
the accepted block start, which feeds only the unit's apply and revert terms. The revert term needs
a dropped request, so it does not change. The term's three literals are nets of the released
netlist: the decode of the waiting state from the three state registers, ``drained`` (the front and
refine pipelines idle) and ``drop``. Three pins of the unit's copy move to the new nets. The cells
come from ``spare_c01_r03``, the nearest free cluster to the unit's pins (4.54 um from their
centre).

==========================  =========  =======================================================
cell                        type       output
==========================  =========  =======================================================
``spare_c01_r03_inv1``      INVx2      not armed
``spare_c01_r03_nor0``      NOR2x1     armed and not dropped
``spare_c01_r03_aoi``       AOI21x1    not (start, or armed, drained and not dropped)
``spare_c01_r03_inv0``      INVx2      start, or armed, drained and not dropped
==========================  =========  =======================================================

Four of the cluster's twelve cells are used, and its flop stays unused. No cell is added, removed,
moved or resized, and ten nets change their pins. ``drained`` arrives latest (about 518 ps at SS
with ideal clocks, in the layout tool's own timing), so the AOI21 takes it one gate ahead of the
moved pins. A first mapping of NAND2, NOR2, NOR2 and INV passed it through three spare gates, and
the worst setup path through the new cells read 19.3 ps against the base's 46.3 ps in that timing
(scratch sessions whose logs were not kept).
With the AOI21 the worst setup slack in the same timing equals the base's (46.26 ps), the paths
through the new cells keep 49.5 ps or more, and hold at FF is unchanged (13.27 ps at worst). These
figures come from the ECO stage, and sign-off's are those of R37 and of R38, the ECO's record run.
``doc/images/cpr_slice_eco2_spares_detail.png`` marks the four cells.

The rectangular derivative
--------------------------

Release 1.7 adds a fifth layout, the released 941 ps design in a plain rectangle, for a top whose slot
for the slice has no notch. It is signed off as the configuration ``cpr_slice_rect`` and built with
``OUTLINE=rect`` into ``build/flow_rect``. The cell is still ``cpr_slice``, with the released netlist,
constraints, port budgets, scan ports and programming rules, and the sections above hold for it
except for the outline, the abstract and the figures given here. These come from R42, its record
run.

Outline and pins
~~~~~~~~~~~~~~~~

=============================  ==========================  =====
figure                         value                       run
=============================  ==========================  =====
W x H                          115.452 x 180.360 um        R42
die area                       20,823 um2                  R42
quarter left to a neighbour    none                        R42
=============================  ==========================  =====

The rectangle has the L's height, so it stands in the same row of the top as the L layouts, but it
needs a slot of its own. Above H/2 it reaches past x = 77.274 um, where an L's slot leaves the quarter
to the neighbouring slice, and an L is 39.096 um wider than the rectangle. The width and the SRAM
cluster's place are derived in the specification, Derivative in a rectangular outline.

=================  =====  ===========================================  =====
pins               layer  place                                        run
=================  =====  ===========================================  =====
west, 66           M4     y from 3.708 to 86.460 um                    R42
east, 106          M4     y from 3.468 to 86.700 um                    R42
south, 26          M5     x from 3.564 to 28.380 um                    R42
``clk``            M5     x 56.748 um                                  R42
``rst_n``          M5     x 58.716 um                                  R42
=================  =====  ===========================================  =====

Each interface keeps its edge and its order (Pins). The symbol pins stand at the L's heights. The
south-edge pins move with the width: the ring and scan ports span the west quarter of the edge
(W/4 = 28.863 um), and ``clk`` and ``rst_n`` sit within 2 um of W/2 = 57.726 um. The north edge has
no pin. The supply pins are the released M8 and M9 straps (Power), over the whole rectangle.

The rectangle has an abstract of its own (MD5 04bcabdc... in R42), not the released one. Its SIZE is
the die, it gives no OVERLAP polygon, and one obstruction on each layer covers the whole rectangle on
M1 to M9, so the top routes over the block on no layer. The GDS draws the rectangle on the kit's
boundary layer (100/0) and on the die-area layer.

Which top takes which layout:

=====================  ========================  ==========================  ==========================
layout                 slot                      abstract                    ``clk`` balanced to
=====================  ========================  ==========================  ==========================
released, 941 ps       L, 154.548 x 180.360 um   released (7e1c8f06...)      released views
1.125 GHz grade        the same L                released                    the grade's views
derivative 2x128       the same L                released                    released views (within
                                                                             6 ps)
metal-only ECO         the same L                released                    released views
rectangle              rectangle, 115.452 x      its own (04bcabdc...)       its own views
                       180.360 um
=====================  ========================  ==========================  ==========================

Clocks
~~~~~~

The clock-tree paths of the rectangle's timing models, for a 20 ps transition at the pin, and the pins'
input capacitance (``make clock_views`` in R42):

============  ======  =======  =======  ==========  =====
clock         corner  max      min      pin         run
============  ======  =======  =======  ==========  =====
``clk``       SS      216.5    176.8    11.3 fF     R42
``clk``       TT      162.7    131.7    11.5 fF     R42
``clk``       FF      131.9    105.7    11.7 fF     R42
``ring_clk``  SS      111.0    96.3     2.5 fF      R42
``ring_clk``  TT      84.1     73.8     2.7 fF      R42
``ring_clk``  FF      68.6     60.6     3.0 fF      R42
============  ======  =======  =======  ==========  =====

Insertion is in ps. A top that places the rectangle balances its tree to these views, and no check
holds them to the released layout's. The tree builder put the ``clk`` root buffer about 71 um from
the pin, and it is left there, because a root moved to the pin would lengthen the root net and risk
the clock slew limit (the specification, Derivative in a rectangular outline). Sign-off read 33.5 ps
of slew at the worst clock pin at TT, against 60 ps. The ``ring_clk`` root buffer stands beside its
pin, so that pin reads 2.5 fF at SS, against 11.8 fF on the released layout, and the ring's tree is
23 ps later there (111.0 against 88 ps).

Power
~~~~~

The power is taken on the same workload at TT at 941 ps.

===========================================  ===================  ===================  =====
figure                                       rectangle (R42)      released (R24)       run
===========================================  ===================  ===================  =====
power, workload at TT                        26.34 mW             26.21 mW             R42
of which the four SRAMs                      12.02 mW             12.02 mW             R42
clock network                                2.51 mW              2.48 mW              R42
registers                                    7.48 mW              7.47 mW              R42
combinational logic                          4.33 mW              4.23 mW              R42
leakage (in the rows above)                  0.61 mW              0.61 mW              R42
mean current per rail (power / 0.70 V)       37.6 mA              37.4 mA              R42
static drop, VDD                             1.20% (8.41 mV)      1.23% (8.63 mV)      R42
static drop, VSS                             1.26% (8.81 mV)      1.17% (8.18 mV)      R42
left to the top, VDD                         1.80% (12.59 mV)     1.77% (12.37 mV)     R42
left to the top, VSS                         1.74% (12.19 mV)     1.83% (12.82 mV)     R42
===========================================  ===================  ===================  =====

Both worst points lie on the rail between the SRAM columns at y = 133.92 um, as in the L layouts:
VDD at (55.134, 134.19) um and VSS at the clock-tap buffer of bank 1 at (55.026, 133.92) um. A top
that places the rectangle should check its grid against 37.6 mA a rail and the VSS drop left to it.
The cells leak 0.763 mW at SS, 0.095 mW at TT and 0.057 mW at FF, and the four SRAMs 0.516 mW at
every corner:

==========  ======  =========  =========  =========
flavour     cells   SS (mW)    TT (mW)    FF (mW)
==========  ======  =========  =========  =========
LVT         28,613  0.473      0.051      0.029
SLVT        3,722   0.249      0.041      0.026
RVT         30,020  0.042      0.003      0.002
==========  ======  =========  =========  =========

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The chains and ports are the same nine, ordered by the rectangle's own tree. The core holds 57 spare
clusters (684 cells, 78.1 um2) on the released grid, so 57 spare flops sit in the chains instead of
65, and 11,018 scan flops in all.

=======  ============  =======  =======================  =====
chain    clock         flops    released layout (R24)    run
=======  ============  =======  =======================  =====
0        ``clk``       1,314    1,315                    R42
1        ``clk``       1,324    1,325                    R42
2        ``clk``       1,317    1,338                    R42
3        ``clk``       1,355    1,422                    R42
4        ``clk``       1,514    1,448                    R42
5        ``clk``       1,338    1,320                    R42
6        ``clk``       1,383    1,331                    R42
7        ``clk``       1,325    1,379                    R42
8        ``ring_clk``  148      148                      R42
=======  ============  =======  =======================  =====

=====================================  ===============  ===============
path from ``scan_en``, rectangle       SS, R42          FF, R42
=====================================  ===============  ===============
setup to a flop's SE                   +4,567.0 ps      +4,739.8 ps
setup to a clock gate's SE             +4,572.6 ps      +4,741.5 ps
hold to a flop's SE                    +47.6 ps         +30.7 ps
hold to a clock gate's SE              +139.3 ps        +79.5 ps
largest slew in the tree               159.5 ps         75.1 ps
=====================================  ===============  ===============

Views and cells
~~~~~~~~~~~~~~~

``make handoff`` builds the rectangle's set into ``build/flow_rect/handoff/`` with the same thirteen
files and names. Its LEF is its own, so the target holds the abstract to the rectangle instead of
comparing it with the released LEF: SIZE the die, no obstruction or pin shape outside it,
obstructions over it on M1 to M9, no outline but the rectangle, and every signal pin on its edge and
span. The GDS check fails on any shape or label outside the rectangle and on a boundary that is not
the rectangle. The target still fails unless the other three L layouts' LEFs are the released one
byte for byte. As for the derivative, the two refine-path reports read sign-off's slow parasitics
with the timer setting of R33.

The rectangle's final netlist holds 3,722 SLVT, 28,613 LVT and 30,020 RVT cells (6.0% SLVT). Other
differences from the released layout:

* 61,671 placed cells without spares (60,898) and 9,440 um2 of cell area (9,387), with 1,431 hold
  buffers (1,142).
* Setup at SS is +32.7 ps (released +40.1 ps), hold at FF +6.2 ps (+6.8 ps) and shift-mode setup
  +725.6 ps (+706.5 ps) in sign-off. The worst setup path is the SRAM read into the derotator, which
  the rectangle places mostly in the strip east of the SRAMs (R41).
* The refine latency (22 cycles), the throughput (one word per cycle) and E = 4k + 26 are the
  released layout's.

Not signed off, or estimated
----------------------------

* The SRAM has only a typical Liberty view. Its paths are timed at every corner with it and twice
  the cells' derate, and its power, and so the drop, are estimates.
* R24's sign-off read the GDS with the L on the boundary and die-area layers. Its LVS check passes,
  but the kit has no LVS deck, so the check traces the GDS's metal and vias to the cells' pins,
  extracts no device and takes the SRAMs as their LEF pins.
* The sign-off command checks the layout and the netlist, not the views made for the top. The
  abstract and the GDS outline are held by the hand-off target's checks, and the timing models and
  the written constraints by no check.
* The kit has no antenna rules, so no antenna check applies.
* The RTL check passes with the five refine units listed as retimed, since it cannot pair their
  registers. At R24, 1,535 of 33,688 compare points rest on random cycles, and in the grade's
  sign-off of R34 1,533 of 33,689. The equivalence check proves the whole placed netlist equal to
  the RTL.
* The design-rule deck passes at R24 on the 61 of the die's 304 windows that it ran on. Its 35,835
  markers in 13 rules that stock blocks of the kit break too are counted and not judged.
* Four mutants survive at R24 (29 of 30 and 17 of 20 caught). The verification note explains each.
* The released layout, the grade and the derivative leave every spare cell unused. The ECO layout
  uses four cells of one cluster (Metal-only ECO).
* The ECO layout's rule was simulated only at B = 6, the RTL's parameter. That the ring accepts a
  new update from about the seventh ring edge after an update on an idle slice is derived, not
  tested at that edge (the verification note, The metal-only ECO).
* The queue's ``overflow`` flag, the interpolator's drop of a stale entry and the window's rule for
  blocks shorter than 9 words are guards that no traffic inside the envelope reaches.
* The derivative (R39): each item above holds for it too, with 1,545 of 34,040 compare points of its
  RTL check on random cycles, the same four surviving mutants and 36,478 stock markers of the
  design-rule deck. Its SRAMs have only a typical view as well, so its SRAM paths, its power and
  its drop are estimates. Its ``ring_clk`` pin capacitance (10.7 fF at SS, R36) is 9% below the
  released layout's and is held by no check, and only the ``clk`` root buffer is placed by hand
  (D2). Its Vt guard of 1 ps rests on the agreement of the flow's timing with sign-off on R31's and
  R32's databases (R33), not on a bound. On R32's 20 worst endpoints the flow never read above
  sign-off. The stage's own sessions keep the tool's extraction, which reads about 12% more wire
  capacitance than sign-off's, and the corrected reading's remaining gap of up to 0.90 ps on SRAM
  read paths was not traced. From release 1.6 its hand-off load and stage-slack reports also cover
  its own read-side registers (``u_buffer.hold_*``, ``u_buffer.odd_hold`` and
  ``u_buffer.macro_*``).
* The derivative's channel between the macros was judged at global route by the router's tightest
  areas, not mapped gcell by gcell, and its route stage routes by length alone, without the timing
  weights of the released layouts (R30). Its synthesis timing was read for the whole block only,
  with no SRAM path group. Its leaf cluster width of 45 um (D4) was chosen over 35 um on the views'
  power estimate, not on a sign-off run of each (R35). R31's strict equivalence ran on a database
  rebuilt after the root setting, not on R31's own. R32's ran on its own.
* The block is larger than the requirements' estimate of about 50,000 cells. The locked limits plan
  50,000, so sign-off's size check allows at most 75,000 synthesized cells, and it counts 55,945 in
  the shared netlist, 55,740 in the derivative's and 55,393 in the ECO's (R45). At six test
  phases, the fewest allowed, the metric and the window came out about twice their estimates and
  the interpolator three times (R1 to R4), and many flops carry an inverter behind their inverted
  scan-flop output, so R24 places 60,898 cells. The outline follows the measured count (the
  specification, Sizes).
* The released layout's hold at FF is +6.8 ps (+8.4 ps in release 1.2), on a scan hop between two
  leaves of the tree (R23). Its Vt recovery moved most of the ``scan_en`` tree to RVT, and the
  tree's slowest edge is 183.5 ps at SS (Scan).
* The inverters behind the flops stay (7,183 cells, 0.50 mW at R24), since synthesis keeps every
  register at its RTL polarity and the strict equivalence check cannot pair a register that stores
  its complement.
* Registers that seldom load still reload through their multiplexers. ``make enable_registers``
  lists 41 groups (416 bits) whose gating through the clock-gate wrapper would save about 0.38 mW
  (R23), as input to a later RTL change.
* The grade's ``clk`` arrives about 20 ps later than the released layout's at SS, because its tree
  has nine levels (The 1.125 GHz grade, Clocks). No attempt was made to lower it.
* The released layouts' own functional reports keep their set-up, which holds ``scan_en`` at 0 and
  so turns on the layout tool's joint-input model. On the arctangent's ``z_stage[26]`` they read
  18.5 ps (941 ps) and 23.1 ps (grade) below what the same report reads with the model off, and with
  sign-off's parasitics as well they come within 0.1 ps of sign-off (R33). Why the case analysis
  turns the model on was not traced. Their Vt stages keep a 10 ps guard where 2 and 4 ps would have
  served.
* The ECO routes every touched net again whole, so the ``drained`` net alone re-cuts every routing
  mask from V1 to M7 (Masks and views). Keeping the untouched parts of the touched nets' wiring
  would re-cut fewer masks, and was not tried.
* The ECO's database is read from its DEF, which the layout tool extracts with more nodes than the
  released database. The ``clk`` insertion in the ECO's SS view reads 218.3/181.8 ps against
  213.7/178.5 ps, and the released DEF read the same way gives 218.3/181.7 ps in a scratch views
  run outside the flow (R37). The difference comes from the database's source and not from the
  ECO's wires, and sign-off gives both layouts the same ``clk`` arrival (211.8 ps at SS).
* The router's own rule check (``make rule_check``) reads 0 violations on the routed databases of
  all five layouts (R43). OpenROAD's ``drt::check_drc`` on a DEF reports markers that the route
  stage does not (426 in 22 classes on the released DEF). R43 traces every class to a wire segment,
  a router patch or a pin rectangle that the check's windows leave out, and none is a violation of
  the kit's rules. Why the windows drop these shapes was not traced inside OpenROAD. OpenROAD's
  check ran on the whole released DEF and on the grade's, the derivative's and the ECO's in quadrant
  boxes, and not on the rectangle or the test ECO of six clusters. Sign-off's design-rule deck passes
  every layout.
* The rectangle (R42): each item above holds for it too, with 1,535 of 33,687 compare points of its
  RTL check on random cycles, the same four surviving mutants and 29,490 stock markers of the
  design-rule deck, which ran on 46 of its 228 windows. Its worst setup path is an SRAM read, so its
  setup margin, like its power and drop, rests on the SRAM's typical-only view.
* The release run R44 built the rectangle's hand-off set and passed its checks, but no top has
  read its abstract yet. No check holds its clock views, and its ``ring_clk`` pin (2.5 fF at
  SS, with the root buffer beside the pin) reads far below the L layouts'.
* R40 chose the rectangle's cluster position on one placement of each candidate, at placement and
  global route. The placer's spread over seeds and the centred position after a repaired global
  route were not measured.
* After the outline became an input of each configuration, the L layouts' placements were rebuilt
  byte for byte (0e2eb4e), and the release run R44 rebuilt their routed DEFs and LEF byte for byte.
