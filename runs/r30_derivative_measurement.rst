Measurement of the derivative before detailed routing
=====================================================

R30 measures the derivative with two 256 x 128 SRAMs (``cpr_slice_2x128``) after synthesis, after
placement and at global route, against the released layout's databases of the release run of 1.4
(R29, commit b42ee00), before its first detailed route. The derivative's netlist comes from commit
272b88f and its flow from f9bd975, where the released floorplan and placed DEFs rebuild byte for byte.

What was timed
--------------

* Synthesis figures are the synthesis estimate at 941 ps and the synthesis log's cell count, which
  counts two cells more than sign-off's count of the same netlist (55,954 and 56,086).
* Placement and global route are timed by ``scripts/report_endpoints.tcl`` with each layout's
  functional constraints (``scan_en`` at 0) at SS, wires estimated from the placement. The placed
  databases have ideal clocks, and the global-route databases (``5_1_grt.odb``, after the route
  stage's repair) their built trees.
* Congestion is the router's own reading of the database after the tree stage, routed without
  timing, and the first global route of the route stage.

Synthesis and floorplan
-----------------------

===============================  ==================  ==================
figure                           derivative          released (R29)
===============================  ==================  ==================
cells in the synthesis log       55,956              56,090
registers                        10,708              10,601
synthesis estimate at 941 ps     +3 ps               +8 ps
counted area at placement start  8,748.6 um2         8,743.0 um2
free area                        16,540.3 um2        16,500.5 um2
starting utilization             52.89%              52.99%
===============================  ==================  ==================

The free area grows by 39.8 um2, the gap between stacked SRAMs that the derivative no longer has.
The derivative adds 107 registers, the write register's high half and the odd word's hold register
among them, but synthesis made 2.1 um2 less logic, so the starting utilization fell to 52.89%
rather than rising to the 53.1% that the plan expected. It is under the 53.5% bound.

Setup at SS, functional mode
----------------------------

========================  ===============  ===============  ===============  ===============
path group (ps)           placed, deriv.   placed, R29      routed globally  globally, R29
========================  ===============  ===============  ===============  ===============
worst endpoint            -9.2             +6.4             +11.9            +20.6
SRAM read                 +11.4            +54.5            +20.0            +43.9
SRAM write                +649.9           +653.9           +586.6           +558.9
arctangent stages         -4.7             +7.8             +26.5            +38.3
symbol input              +118.0           +91.3            +91.0            +78.0
symbol output             +180.8           +169.3           +172.4           +177.3
========================  ===============  ===============  ===============  ===============

The SRAM read path lost 24 ps at global route. Its worst path runs from a read pin of the west
macro (``g_macro[0]``, ``rd_out[36]``) through the read select into the coarse derotator. A
256 x 128 macro has its 128 read pins spread along an 84 um edge rather than 42 um, so the upper
pins lie further from the channel's mouth. The write path keeps over 550 ps. The placed worst
endpoint is in the interpolator, a unit that the derivative does not change, and was repaired
before global route.

Congestion
----------

The first global route of the route stage began with 337 tracks of overflow on 306 gcell edges
(R29's began with 1,424 on 571) and ended with one gcell edge a track over the adjusted capacity,
at (117.4, 71.8) um among the output pipeline's flops, with free tracks left. The stage stops on
any overflow, so no detailed route was started. The router's reading of the same database routed
without timing weights found no overflow, with the tightest area at (79.8, 42.2) um at 89% of what
detailed routing fills with ease (R29's: 91% at (76.4, 53.6) um). Neither tightest area is in the
channel between the SRAMs.

A global route with a fixed number of rounds ended the same way, since the router stops once every
overflowing edge has free tracks. The route stage of the derivative therefore routes by length
alone (``GLOBAL_ROUTE_ARGS``, D1 in the layout settings). Its first global route then ended with no
overflow after one extra round, and the repaired database read +15.6 ps of setup and +10.1 ps of
hold in the flow's timing (``scan_en`` free). The first detailed route followed in R31.

Not checked here
----------------

* The channel's congestion was not mapped gcell by gcell. It is judged by the router's tightest
  areas alone.
* Timing after synthesis is the synthesis estimate for the whole block. No SRAM path group was
  taken from it.
