Measurement of the derivative's own refine-path registers and its first layout with them
=========================================================================================

R35 measured the derivative's read-side registers on R32's database and laid it out again with
them in its refine-path list, in the build folder of main at d895724 with the list and the clone and
report changes as uncommitted files. The measurement read R32's routed
database (DEF MD5 b18df72ea40df41df829505ae41a02b6) with R34's sign-off slow parasitics.

The derivative's load check, clone stage and stage-slack report read the released list, which
names the released buffer's ``u_buffer.bank_*``. The derivative's buffer holds its SRAM controls in
``u_buffer.macro_*``, and ``u_buffer.hold_load`` and ``u_buffer.hold_macro`` reach all 64 bits of
``u_buffer.odd_hold``, so no report saw them. The list is now an input of each layout
(``REFINE_LIST``). The derivative's (``flow/refine_registers_2x128.txt``) adds
``u_buffer.hold_*``, ``u_buffer.odd_hold*`` and ``u_buffer.macro_*`` to the released one.
``u_buffer.write_addr`` stays out of both lists, although each of its bits drives 40 to 42 loads.
The released layouts keep their list, and their routed DEFs rebuilt byte for byte after the change.

Measurement
-----------

With the new list, the layout figures of R32's database count 8,577 registers instead of 8,491 and
give two misses::

  MISS fanout of u_buffer.hold_load$_DFF_P_ is 193 (2 on its own net), above 24
  MISS fanout of u_buffer.hold_macro$_DFF_P_ is 129 (3 on its own net), above 24

``hold_load`` reaches three pins of each bit's enable logic and ``hold_macro`` two, which is why the
counts are above 64. The stage spread stayed at 12.2 ps. Every new register sits in the read row:
``macro_*`` loads one cycle before the read edge, ``hold_load`` and ``hold_macro`` at it, and
``odd_hold`` in cycle 1, on the edge that takes the even word into the derotator.

============================  ==========  ==========  ==========
register group                registers   loads       slack
============================  ==========  ==========  ==========
hold_load                     1           193         761.0 ps
hold_macro                    1           129         769.0 ps
macro_addr                    16          2           34.4 ps
macro_ce                      2           2           191.1 ps
macro_we                      2           2           224.4 ps
odd_hold                      64          3           542.6 ps
============================  ==========  ==========  ==========

Slack is the worst setup slack at SS in the functional mode.

First layout
------------

The clone stage took both registers as they are (9 copies of ``hold_load`` and 6 of
``hold_macro``, 375 copies in all against 360), and the router's check read "refine-path registers
drive 24 loads at most". No RTL changed. The first record run of this layout (DEF MD5
7966392cff98d2aa8730707f05d9c3d5) failed the power goal (20.384 mW against 20.29) and its own
clock-view check::

  MISS  clk at SS reaches its registers in 228.2/187.3 ps against 213.7/178.5 ps, over 10 ps apart

The tree built with 40 um leaf clusters had come out a level deeper (path depth 7 to 8, latency
238.6 to 254.5 ps at placement, against 6 to 7 and 219.6 to 242.5 ps in R32). A ``-max_skew`` of 45
or 50, ``-may_skew 0`` and a buffer distance of 100 um gave the same tree, and 60 um a deeper one.
Leaf clusters of 35 and 45 um both gave the shallower tree, and both layouts passed the clock views
in scratch runs. The derivative takes 45 um (D4): 502 leaf buffers against 538, and 0.16 mW less at
TT on the views' parasitics with the first record run's activity, not a sign-off figure. The
released layout and the grade keep 40 um. R36 is the record run with D4.
