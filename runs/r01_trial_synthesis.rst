Trial synthesis and placement
=============================

Runs R1 to R4 set the number of test phases and showed that the RTL meets the clock once placed.

Synthesis at SS with every RTL register kept gave these counts. The refine path is most of the
design, and the test rotator, metric and window scale with B.

=======================  ==========  ==========
figure                   B = 8       B = 6
=======================  ==========  ==========
cells                    63,580      54,940
registers                11,871      10,366
cell area (um2)          9,078       7,809
placed cells             66,137      56,979
=======================  ==========  ==========

Placed cells exclude taps and the SRAMs. Neither value reaches the 50,000 of the specification, and
B = 6 comes nearest, so ``TEST_PHASES`` is 6. Per unit at B = 8, synthesis alone gave the test
rotator 17,279 cells, the metric 11,018, the window 7,867, the output 7,960, the derotator 4,560 and
the interpolator 5,897. The metric and the window are about twice the plan's estimates, and the
interpolator three times (four sine and cosine tables and the pilot selects).

The placed design at B = 6 (R4) starts at 53.0% of the free L area with the scan allowance and ends
placement at 52.0% measured. Its worst path is inside the CORDIC:

::

  Startpoint: u_correlator.u_atan.y_stage[13]$_DFF_P_
  Endpoint: u_correlator.u_atan.z_stage[26]$_DFF_P_
                              -2.2   slack (VIOLATED)

That is 2.2 ps short against a target of -47 ps (5% of the period), with scan flops, clock gates,
OCV and uncertainty in. The next endpoints are in the CORDIC and the test rotator's products, at
+0.7 to +21 ps. No RTL change was needed to reach the target.

Not run at this stage: hold repair beyond the flow's estimate, and the clock tree.
