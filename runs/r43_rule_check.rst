Router rule check of the five layouts
=====================================

R43 runs the router's own rule check on the routed databases of the four signed-off layouts and of
the rectangle, and traces the markers that OpenROAD's ``drt::check_drc`` reported on the released
DEF in an earlier scratch session. The four L layouts are those of R39: the build folders hold R39's
routed DEFs byte for byte (released 27401c2c5776..., grade 7dc57ed0e3ad..., derivative
bdbb94c4cafd..., ECO 7a7de949b27c...). The step is new and was run from the working tree on top of
046c455, with its reports and logs written to a scratch folder outside the layouts' own. The
rectangle's database is the one that R41 and R42 signed off (routed DEF 6e77c27b3928...). It was
checked after R42 had ended, at 1ba7342, whose rule-check files are those of 8bfc4dd.

The step
--------

``make rule_check`` reads ``6_final.odb`` of the layout that the Makefile selects, refuses a database
without routed nets, runs the router's check on the whole block as one area and closes the raw report
with the router's own count. ``scripts/rule_summary.py`` then writes ``rule_check.rpt`` by rule and
layer, with up to five locations a class, and exits with 1 on any violation and 2 on a report that is
empty, unparsed, cut short or at odds with the router's count. ``RULE_DB`` checks another database of
the layout, ``RULE_DEF`` a DEF read back with the LEFs, and ``RULE_CHECK_OUT`` moves the reports and
the log out of ``$(REPORTS)`` and ``$(LOGS)``. A session takes about 3 s on a database or a DEF at
four threads, under a 1,800 s time-out.

``make rule_check_cases`` was seen to pass its cases::

  rule case base: passes as it should
  rule case missing: stops as it should: rule check: no database .../cases/missing.odb
  rule case short: fails as it should: Short            M3           1
  rule case raw_cut: stops as it should: ERROR rule check: .../raw_cut.rpt lacks its closing count line, the check did not finish
  rule case raw_empty: stops as it should: ERROR rule check: .../raw_empty.rpt is empty
  rule case raw_miscount: stops as it should: ERROR rule check: .../raw_miscount.rpt lists 2 violations, the router counted 3
  rule case raw_unparsed: stops as it should: ERROR rule check: .../raw_unparsed.rpt:2: unparsed line '	sources: ...'

The short case runs the M3 wire of ``_001382_`` at x = 17.973 um on to y = 9.315 um, into the via
pad of ``_052332_``. Its summary::

  rule             layer    count
  Lef58EolKeepOut  M3           2
  Short            M3           1
  ...
  FAIL  3 violations in 2 classes

The step also failed on a 1 s time-out and on a flow folder without a database, and it refused
each ``5_1_grt.odb`` ("holds no routed net").

Results
-------

Every database and DEF below read ``PASS  0 violations``:

==================  ==============================================  =========  ==========
layout              checked                                         nets       violations
==================  ==============================================  =========  ==========
released, 941 ps    5_2_route.odb, 5_3_route.odb, 6_final.odb,      67,303     0
                    5_3_route.def and 6_final.def read back
grade 1g125         the same five                                   67,858     0
derivative 2x128    the same five                                   67,198     0
ECO eco2            6_final.odb, 6_final.def and                    67,307     0
                    6_3_eco_database.def read back
rectangle           6_final.odb of R42 (routed DEF                  68,060     0
                    6e77c27b39a8283000f5749855e50621)
==================  ==============================================  =========  ==========

The nets column counts nets with wiring. The route stage's own reports (``5_2_route_drc.rpt`` and
``5_3_route_drc.rpt``) are empty for the same layouts, so the step and the route stage agree.

OpenROAD's check of the released DEF
------------------------------------

OpenROAD (26Q2) read the released ``6_final.def`` into a fresh session with the LEFs and ran
``drt::check_drc`` on the whole die at four threads. It took 227 s and 18.6 GB, and reported 426
markers in 22 classes. Its report on ``5_3_route.def``, the route stage's output before the Vt
recovery, is the same file byte for byte, so the markers come with the routed wiring and the Vt
stage adds none.

To keep within the machine's memory beside a sign-off run, the four layouts were then checked in the
same four quadrant boxes of the die each, at up to 12.7 GB and about 4 minutes a layout:

==================  =======  ======  ===========  ============  =========
layout              markers  corner  line ends    metal space   min width
==================  =======  ======  ===========  ============  =========
released            423      81      258          80            4
grade 1g125         510      85      323          96            6
derivative 2x128    392      80      226          84            2
ECO eco2            423      81      258          80            4
==================  =======  ======  ===========  ============  =========

Line ends count both line-end rules. The released layout's 423 are its whole-die markers less three
that lie within 0.4 um of a quadrant's edge. The ECO gives the released layout's 423 markers exactly,
and none of them names one of the ten nets that the ECO routed again.

The released layout's whole-die markers by class:

=====================  ===========  =====  ==================  ===========================================
rule                   layers       count  in 1 um boxes       the DEF's own geometry at the marker
=====================  ===========  =====  ==================  ===========================================
Corner Spacing         M2 to M5     84     4, then 0           no corner pair under the rule's spacing
Lef58EolKeepOut        M2 to M6     225    14, then 0          208 of 225 gaps filled by the net's metal
Lef58SpacingEndOfLine  M2 to M6     33     1, then 0           every gap filled by a wire of the net
Metal Spacing          M1           25     0                   the box lies on the pin that the via lands on
Metal Spacing          M2 to M6     55     2, then 0           every gap filled by a wire of the net
Min Width              M3, M5       4      0                   no width under 0.018 (M3) or 0.024 um (M5)
=====================  ===========  =====  ==================  ===========================================

We checked each class three ways:

* Local checks. The markers were grouped into 132 clusters, and each cluster was checked again in the
  same session with ``-box`` set 1 um around it. Only 21 of the 426 markers came back and no new one
  appeared. Those 21 were checked once more in boxes of about 0.5 um around them, and none came back.
  The same wiring therefore gives a marker or not depending on the area that is checked.
* The read-back. ``write_def`` from OpenROAD's session gives the same wiring as the released DEF for
  all 67,705 nets, so OpenROAD's database holds every wire, patch and via that the markers lack.
* The geometry. The DEF was read by KLayout's LEF/DEF reader, and the shapes of the named nets were
  measured at each marker against the technology LEF. The reader leaves out the cells' own shapes,
  so pins and obstructions were placed from the cell LEFs at the markers that name them. The
  grade's and the derivative's markers were measured the same way and give the same picture, but
  were not checked in small boxes.

Causes
------

All six classes have one cause. OpenROAD's check leaves a shape of the net out of some of its
windows: a wire segment, a router patch (a ``RECT`` in the DEF) or a rectangle of a cell pin. It then
reports the gap, the line ends or the corner that the missing shape leaves behind. No class is a
violation of the kit's rules, and none is a loss in the DEF. The route stage, the step on the
database and the step on the DEF read back all read 0. The cases below show the pattern.

* Same-net space and line ends, ``_052332_`` on M3 at x 17.964 to 17.982 um, y 9.311 to 9.319 um.
  Two VIA23 at (17.973, 9.297) and (17.973, 9.333) um have M3 pads from 9.283 to 9.311 and from
  9.319 to 9.347 um. The M3 wire ``( 17973 9297 ) ( * 9333 )`` spans 9.288 to 9.342 um and fills the
  8 nm between them. The marker reads as if that wire were absent ("Metal Spacing" under the M3
  spacing of 0.018 um, and line ends under ``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031``). All 55
  same-net spaces on M2 to M6 and all 33 line-end spaces are filled by a wire of the net in the same
  way.
* Corner spacing, ``_049931_`` against ``_009915_`` on M2 at x 7.871 to 7.879 um, y 53.856 to 53.874 um.
  The marker takes ``_049931_`` as ending at its via pad (x = 7.871 um), 19.7 nm diagonally from the
  via pad of ``_009915_``, against ``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02``. The net's
  patch ``RECT ( 5 -9 23 9 )`` at (7.857, 53.883) um runs on to x = 7.880 um, so the two shapes face
  each other over 1 nm at 0.018 um, the layer's spacing, and there is no corner pair. Of the 82
  corner markers that name two nets, 76 have as their nearest pair in the DEF two parallel edges at
  exactly 0.018 um (M2, M3) or 0.024 um (M4, M5), with 1 to 596 nm of parallel run, and 6 have no
  shapes of the two nets within 0.02 um. No convex corner pair is closer than 0.02 um on M2 and M3
  or 0.04 um on M4 and M5.
* Same-net space on M1, ``clknet_leaf_47_clk`` at x 9.972 to 9.999 um, y 77.963 to 77.974 um. The
  VIA12 at (9.990, 77.985) um lands on the CLK pin of ``u_interpolator.phase_fraction[18]``
  (SDFHx1_ASAP7_75t_L at (9.882, 77.760) um, N), whose rectangle 0.099 0.185 0.117 0.236 spans y
  77.945 to 77.996 um. One of the two boxes lies inside that rectangle. The marker reads as if the
  via pad stood 11 nm above the pin's lower bar. All 25 M1 markers come in such pairs at the pin under
  a via: 13 nets, on the CLK pins of SDFHx1 flops and the outputs or inputs of AO32x1 and FAx1 cells.
* Min width on M3 and M5, for example ``_038595_`` at x 9.984 to 10.008 um, y 141.623 to 141.640 um. A
  patch, a via and a wire of the net cover the box, and the merged metal has no width under 0.024 um
  there. The same holds at the three other markers.
* Cell obstructions. Three released markers name a flop instead of a second net, each an SDFHx1 whose
  M2 obstruction (``RECT 0.936 0.144 1.283 0.162``) faces the net on the next track. At
  ``u_metric.symbol_metric[209]`` the obstruction ends at x = 49.878 um and the wire of ``_004332_``
  starts at 49.877 um, 0.018 um above it, which meets the M2 spacing and lies outside the keep-out's
  0.0125 um side extension. At ``g_split.lower[8]`` the marker takes ``_005019_`` as starting at its
  via pad, where its wire runs 0.347 um along the obstruction at 0.018 um.

The patches are common: 24,667 of the 67,705 nets carry one, and 372 of the 426 markers name such a
net. Why OpenROAD's windows drop these shapes was not traced inside OpenROAD.

The fix
-------

The layouts need no change, and the released flow scripts stay as they are. ``make rule_check``
runs the layout tool's own check on the database as one area, which reads all of these shapes, and
``flow/rule_check.tcl`` says why. OpenROAD's ``drt::check_drc`` should not be used as a sign of a
violation on these layouts without a check of the geometry at each marker.

Excerpts
--------

The released layout, ``make rule_check`` into the scratch folder::

  rule check of build/flow/6_final.odb
  raw report /var/cache/isbergues-cpr/rulecheck/flow/rule_check_raw.rpt

  PASS  0 violations

OpenROAD's report of the released DEF, summarized by the same script with a closing line added, two
locations a class::

  rule                   layer    count
  Corner Spacing         M2          51
  Corner Spacing         M3          26
  Corner Spacing         M4           4
  Corner Spacing         M5           3
  Lef58EolKeepOut        M2          25
  Lef58EolKeepOut        M3         144
  Lef58EolKeepOut        M4          30
  Lef58EolKeepOut        M5          18
  Lef58EolKeepOut        M6           8
  Lef58SpacingEndOfLine  M2           3
  Lef58SpacingEndOfLine  M3          13
  Lef58SpacingEndOfLine  M4           9
  Lef58SpacingEndOfLine  M5           6
  Lef58SpacingEndOfLine  M6           2
  Metal Spacing          M1          25
  Metal Spacing          M2           5
  Metal Spacing          M3          39
  Metal Spacing          M4           3
  Metal Spacing          M5           6
  Metal Spacing          M6           2
  Min Width              M3           1
  Min Width              M5           3
  ...
  Corner Spacing on M2:
    (7.871, 53.856) - (7.879, 53.874)  net:_009915_ net:_049931_
  Metal Spacing on M1:
    (9.972, 77.963) - (9.981, 77.974)  net:clknet_leaf_47_clk
    (9.981, 77.963) - (9.999, 77.974)  net:clknet_leaf_47_clk
  Metal Spacing on M3:
    (17.964, 9.311) - (17.982, 9.319)  net:_052332_
  ...
  FAIL  426 violations in 22 classes

What was not run
----------------

* OpenROAD's check ran on the whole die for the released DEFs alone. The other layouts were checked
  in quadrant boxes, because 18.6 GB would have shared the machine with a sign-off run. The test ECO
  of six clusters is not kept and was not run.
* The geometry was measured for every marker, but the line-end rules were judged only by whether
  the line end exists in the DEF, not by a check of their own. The 15 line-end keep-out markers that name two
  nets and the one corner marker that names a single net were judged by the local checks alone.
* The rectangle was checked on its final database alone, with ``make rule_check OUTLINE=rect
  RULE_CHECK_OUT=/var/cache/isbergues-cpr/rulecheck/rect`` (2.4 s at four threads). Its route stage's
  databases and its DEF read back were not checked, and OpenROAD's check was not run on it.
* Sign-off's design-rule deck was not run or read.
