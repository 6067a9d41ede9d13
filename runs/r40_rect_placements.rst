Placement of the rectangular derivative with the SRAM cluster north-west or centred
===================================================================================

The rectangular derivative (``cpr_slice_rect``) lays the released netlist out in a rectangle of
115.452 x 180.360 um. Its SRAM cluster keeps the released 2 x 2 arrangement and stands flush with
the top of the core, either at the released slots (north-west, x 26.730 and 57.456 um) or centred
(x 33.966 and 64.692 um). R40 compares the two after placement and after global route, with the
released L as the reference for the stream lengths and paths that it has proven.

Both candidates were placed and routed by the flow at main 0e2eb4e. The report scripts of R40
(``scripts/report_placement.tcl``, ``scripts/placement_figures.py``, ``scripts/placement.mk`` and
``scripts/placement_picture.tcl``) were uncommitted files in the same working tree. Every stage stamp
of the three folders that R40 read matched its inputs, except the centred candidate's route stage,
which stopped (below).

=============  =============================  ================================  =================================
layout         folder                         placed DEF (MD5)                  global route database
=============  =============================  ================================  =================================
north-west     ``build/flow_rect``            91c971fa52364fe21e3b58959a919e34  ``5_1_grt.odb``
centred        ``build/flow_rect_mid``        89e4c0b3d46a8b32517985bab3882e45  ``5_1_grt_failed.odb``
L (released)   ``build/flow``                 0c70af70e4269f161ab916c955b8b5ae  ``5_1_grt.odb``
=============  =============================  ================================  =================================

What ran
--------

Each folder was reported twice, once on its route stage's database and once on its tree stage's
database (``4_cts.odb``), which the report routes again by length alone::

  make placement_report OUTLINE=rect PLACEMENT_DIR=$SCRATCH/nw
  make placement_report OUTLINE=rect FLOW_DIR=build/flow_rect_mid \
    PLACEMENT_ROUTE_DB=build/flow_rect_mid/5_1_grt_failed.odb PLACEMENT_DIR=$SCRATCH/mid
  make placement_report PLACEMENT_DIR=$SCRATCH/l
  make placement_report OUTLINE=rect \
    PLACEMENT_ROUTE_DB=build/flow_rect/4_cts.odb PLACEMENT_DIR=$SCRATCH/nw_cts

and the same with ``4_cts.odb`` for the other two. ``$SCRATCH`` is a folder outside the build
folders, and no database was written. The pictures come from ``make placement_picture`` on each candidate's
placed DEF.

* Timing is setup at SS in the functional mode (``scan_en`` at 0) with the flow's constraints.
  After placement the clocks are ideal and the wires are estimated from the placement, as the
  placement stage's own functional report does. After global route the tree is propagated and the
  wires are estimated from the global routes.
* Each group gives its worst paths to distinct endpoints, without paths into a scan input. A path's
  length adds the distance from each driver to the load that the path takes.
* A stream bit is the net on an SRAM data pin with the nets behind it through buffers and
  inverters, 64 write bits and 256 read pins.
* The route stage of the centred candidate stopped after its first global route, so its
  ``5_1_grt_failed.odb`` holds that route before repair. The other two databases are after repair.
  The new route of each ``4_cts.odb`` by length alone is the same step for all three and has no
  repair, so its timing is lower than the route stage's.

Figures
-------

Slack in ps, with the path length in um in brackets where it tells something. The lengths of the
streams are placed HPWL, and after global route the router's own length of the guides.

====================================================  ==================  ==================  ==================
figure                                                north-west          centred             L
====================================================  ==================  ==================  ==================
**after placement, ideal clocks**
worst slack, total negative slack                     +5.1, 0             -39.9, -221.3       +6.4, 0
worst path                                            correlator, atan    coarse sine/cosine  coarse sine/cosine
SRAM read, from the macros                            +38.5 (94)          +42.2 (93)          +54.5 (75)
coarse phase base, into the lane copies               +35.0 (65)          +36.3 (64)          +49.1 (43)
coarse sine and cosine table                          +31.2 (49)          -39.9 (44)          +6.4 (61)
test phases by bank, into the lanes' products         +7.8 (28)           +8.5 (43)           +6.5 (44)
selected test phase, into the lane copies             +70.6 (157)         +89.7 (159)         +73.6 (172)
window accumulators, every path in                    +22.4 (62)          +26.6 (42)          +37.9 (62)
window loop                                           +343.9              +353.1              +351.7
unwrap cycle, into the residual                       +155.9 (149)        +163.0 (142)        +138.7 (154)
unwrap loop                                           +370.2              +369.1              +357.9
write stream, total and worst bit                     6,329.5, 109.7      6,188.9, 104.8      6,396.4, 110.5
read stream, total and worst bit                      4,146.1, 78.5       4,622.7, 78.4       4,862.9, 67.6
**route stage**
overflow of the first global route (tracks, edges)    719, 612            1,721, 1,027        1,424, 571
end of the global route                               clean, one round    1 track, 6 rounds   clean, one round
tightest area of the router                           94%                 84%                 87%
worst slack on its routes                             +18.9 (repaired)    +16.6 (unrepaired)  +17.4 (repaired)
**tree stage's database routed by length**
worst slack, total negative slack                     +3.2, 0             -21.7, -88.6        -3.8, -4.3
SRAM read, from the macros                            +37.3               +44.3               +36.7
test phases by bank, into the lanes' products         +3.2                -21.7               +30.9
selected test phase, into the lane copies             +105.8              +80.0               +124.2
window accumulators, every path in                    +6.7                -3.7                -3.8
write stream, total and worst bit                     10,395.7, 187.0     9,728.2, 185.2      9,329.2, 176.1
read stream, total and worst bit                      4,341.1, 79.2       4,955.6, 80.4       5,122.6, 68.4
overflow of the first routes, then after the rounds   24, 0               18, 0               14, 0
wires at the channel's mouth, mean and fullest gcell  11.4%, 81%          13.7%, 100%         13.8%, 92%
wires in the channel                                  18.9%               18.8%               17.6%
====================================================  ==================  ==================  ==================

The centred candidate's route stage ended as the derivative with two 256 x 128 SRAMs did before D1
(R30). Its first global route came down to one gcell edge one track over the adjusted capacity,
at (76.95, 42.18) um, 48 um below the cluster among the derotator's register copies, and the stage
stopped::

  Error: route.tcl, 59 global route left 1 overflowing gcells, see build/flow_rect_mid/reports/5_1_grt_congestion.rpt

The same placement routed by length alone came out clean after its rounds, so it is not
unroutable, but it would need a layout setting that the north-west candidate does not.

Wires at the mouth are the tracks that global routes take through the gcells from 10 um below the
cluster's halo to 10 um above the SRAMs' lower edge and 5 um beyond either pin edge of the channel,
as a share of their tracks on M2 to M7. The report also gives the used share, which counts
blockages and the layer adjustment. The L's reading covers the same box below its own channel.

Placement
---------

.. image:: ../doc/images/cpr_slice_rect_place_nw.png

.. image:: ../doc/images/cpr_slice_rect_place_mid.png

North-west above, centred below (R40). The registers are drawn by unit: the window green, the test
rotator yellow, the output cyan, the derotator magenta, the interpolator red, the pilot queue dark
green, the metric purple and the minimum select blue. Each label gives the region's placed cell area
over its free core.

In both candidates the pilot queue and the correlator take the strip west of the cluster, and the
interpolator the channel. The refine path then leaves the mouth eastward to the derotator, comes
back west through the test rotator and the metric to the window in the lower west, and the
selected test phase crosses the block again to the output at the east pins. That crossing is the
longest worst path of the named groups (157 um north-west, 159 um centred), and is 172 um in the L,
which has the same order. North-west, the east strip holds the output's upper part and most of the
derotator (1,438 and 575 registers).

Density by region
-----------------

The lower half is cut into three equal widths below the cluster's halo. Core is the region's area
less the SRAMs, their halos and hard blockages. Cells are the cells with a timing view, spares
included, at placement (R40).

==============  ====================================  ====================================  ====================================
region          north-west core, cells (ratio)        centred core, cells (ratio)           L core, cells (ratio)
==============  ====================================  ====================================  ====================================
lower west      3,369.5, 1,717.5 um2 (0.51)           3,369.5, 1,823.4 um2 (0.54)           4,532.2, 2,325.4 um2 (0.51)
lower middle    3,369.5, 1,967.8 um2 (0.58)           3,369.5, 1,996.8 um2 (0.59)           4,500.3, 2,688.9 um2 (0.60)
lower east      3,369.5, 1,887.7 um2 (0.56)           3,369.5, 1,876.6 um2 (0.56)           4,471.1, 2,405.4 um2 (0.54)
west strip      2,104.3, 1,195.1 um2 (0.57)           2,748.1, 1,381.1 um2 (0.50)           2,104.3, 1,163.8 um2 (0.55)
channel         890.3, 483.7 um2 (0.54)               890.3, 506.0 um2 (0.57)               890.3, 431.0 um2 (0.48)
east strip      3,398.5, 1,749.7 um2 (0.51)           2,754.7, 1,415.8 um2 (0.51)           none (the notch)
all             16,501.6, 9,001.5 um2 (0.55)          16,501.6, 8,999.7 um2 (0.55)          16,499.8, 9,014.5 um2 (0.55)
==============  ====================================  ====================================  ====================================

The north-west strips are 23.65 and 38.20 um wide, the centred ones 30.89 and 30.96 um. The
north-west east strip, the area that the L gives to its neighbour, holds 1,749.7 um2 of cells in
3,398.5 um2 of core, a little under the block's 0.55.

Choice
------

The figures point to the north-west slots, which the Makefile already gives the rectangle. At the
placement estimate with ideal clocks the north-west candidate meets setup by 5.1 ps and the centred
one misses by 39.9 ps, and after global route the north-west route stage ran clean where the
centred one stopped. The centred candidate is ahead on three figures. Its write stream is 2%
shorter at placement (6% after the tree stage), and its SRAM read and selected test phase have 4 and
19 ps more slack at placement. We weigh the whole block's timing at placement and the congestion
above them, since those decide whether the flow runs through without a new setting, and the group
slacks of both candidates are well positive where the centred one is ahead. Note that the centred miss at placement lies inside
the interpolator's sine and cosine table (44 um), not on a cluster stream, and the tree stage's
repair recovered it (+31.6 ps against +27.5 ps north-west in that stage's log), so the timing
difference alone would be weak. The north-west read streams are also shorter than the L's (4,146.1
against 4,862.9 um placed) and its write streams within 1% of them, so the proven stream lengths
hold.

Not checked here
----------------

* Detailed routing, extraction and sign-off timing of either candidate, hold, power and IR drop.
* One placement of each candidate. The spread of the placer over seeds was not measured, and the
  centred candidate's miss at placement may lie within it.
* The centred candidate after a repaired global route, which its route stage never reached. Its
  route stage's figures are of the first global route, and the route by length alone has no repair.
* The pictures show the registers alone, since only they keep their unit in their names.
