Isbergues-CPR specification
===========================

Isbergues-CPR is one carrier phase recovery slice of a probabilistically shaped
64QAM coherent DSP. The DSP runs 64 slices, 32 per polarization at 136 GBd. Each
slice takes one word of four equalized symbols per cycle at 1.0625 GHz and
returns one word of derotated symbols with a 10-bit phase per symbol, without
stalls. Every block that a slice receives is phase-independent of the block
before it.

The slice works in two stages. A pilot stage measures the carrier phase on
pilot words and interpolates a coarse phase for every symbol. A blind stage
then tries a few test phases around that coarse phase and picks one refined
phase per word. Symbols wait in four SRAMs until the pilot after them has been
measured.

The block is flat, in ASAP7, closed at 941 ps at SS (0.63 V, 100 C) with hold
also at FF. The top module and the sign-off level are both named ``cpr_slice``.
The reference model in ``model/`` is the executable form of this document. Where
the two differ, the difference is a fault in one of them.

Number formats
--------------

* A symbol has a signed 8-bit I and a signed 8-bit Q.
* A phase is an unsigned 10-bit fraction of a turn (1024 units to a turn).
  Phase arithmetic wraps modulo 1024. ``wrap(x)`` maps an integer to the signed
  range -512 to 511 modulo 1024.
* Sine and cosine are signed 1.8 numbers (9 bits, -256 to 255 for -1 to
  255/256).
* ``rnd8(x)`` divides an integer by 256 and rounds to nearest with ties away from
  zero, ``sign(x) * floor((|x| + 128) / 256)``. ``rndn(x)`` is the same with
  2^n in place of 256.
* ``sat8(x)`` clamps to -128 to 127, and ``sat9(x)`` to -256 to 255.

Every product in the slice rounds with ``rnd`` and saturates to its output
width, and a rotation sums its two products exactly and rounds once per axis.
Squared distances and sums are exact.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

For 0 <= r <= 256, ``Q(r) = floor(256 * sin(2 pi r / 1024) + 0.5)``, so
``Q(256) = 256``. For a phase p with quadrant ``h = p / 256`` and
``r = p mod 256``:

====  =======================
h     SIN[p]
====  =======================
0     ``sat9(Q(r))``
1     ``sat9(Q(256 - r))``
2     ``sat9(-Q(r))``
3     ``sat9(-Q(256 - r))``
====  =======================

``COS[p] = SIN[(p + 256) mod 1024]``. Note that ``COS[0]`` is 255, not 256, and
that a rotation by phase 0 still leaves every 8-bit symbol unchanged, because
``|x| / 256`` is below one half.

Rotation
~~~~~~~~

Every rotation in the slice derotates a symbol ``(i, q)`` by a phase p:

* ``i' = sat8(rnd8(i * COS[p] + q * SIN[p]))``
* ``q' = sat8(rnd8(q * COS[p] - i * SIN[p]))``

This is written ``rot(s, p)`` below.

Stream and blocks
-----------------

* A word is four symbols, lane 0 first in time. Lane k holds I in bits
  [16k+15:16k+8] and Q in bits [16k+7:16k].
* The 64QAM grid sits at odd multiples of 12 on each axis (plus or minus 12, 36,
  60 and 84). The corner point has a radius of 119, so every point fits the
  8-bit range at any carrier phase.
* A block starts on a word with ``sym_in_start`` high. Words at block positions
  0, P, 2P and so on are pilot words, where P is the pilot spacing in words.
* All four symbols of a pilot word are QPSK pilots at plus or minus 36 on each
  axis. Their signs come from the pilot sequence below, which restarts at every
  block start.
* ``sym_in_valid`` stays high through a block. A block ends at the word before
  the next block start, or at its last valid word.

A well-formed block ends on a pilot word and is at least P + 1 and at least 9
words long. A gap ends a block at its last valid word, and a valid word after a
gap with no start belongs to no block. Its length is then ``J * P + 1`` words for some ``J >= 1``,
with pilots ``0`` to ``J``. Gaps of any length may fall between blocks.

Malformed blocks
~~~~~~~~~~~~~~~~

A block that is shorter than P + 1 or 9 words, or does not end on a pilot word,
is malformed. The slice then does the following.

* It raises the sticky status bit ``short_block``.
* A block that reaches its second pilot (position P) ends at its last pilot
  word. Its words from the block start to that pilot leave with
  ``sym_out_valid`` high and ``sym_out_start`` on the first, with data and
  phases that are not specified. Its words after that pilot leave with
  ``sym_out_valid`` low.
* A block that ends before position P has no pilot but its first. All of its
  words leave with ``sym_out_valid`` low, and it holds no pilot queue entry
  once it has ended.
* A valid word that belongs to no block (after a gap, or after a reset, with no
  start since) is discarded the same way and also raises ``short_block``.
* The well-formed blocks before and after it come out exactly as they would
  without it, however many malformed blocks there are.
* ``late_pilot`` may also be set by it.

Pilot sequence
~~~~~~~~~~~~~~

The sequence is a PRBS7 with polynomial x^7 + x^6 + 1. A 7-bit state s is set to
all ones at every block start. One step makes ``b = s[6] xor s[5]`` and then
``s = {s[5:0], b}``. Each pilot word takes eight steps, b0 to b7, and only pilot
words advance the state. In lane k, I is -36 when ``b(2k)`` is 1 and +36 when
it is 0, and Q follows ``b(2k+1)`` the same way.

Data path
---------

Pilot correlator
~~~~~~~~~~~~~~~~

For a pilot word with received symbols ``(i_k, q_k)`` and pilot signs
``(u_k, v_k)`` (each +1 or -1):

* ``X = sum over k of (i_k * u_k + q_k * v_k)``
* ``Y = sum over k of (q_k * u_k - i_k * v_k)``

X and Y are 12-bit signed. Their angle is taken by a CORDIC in vectoring mode
with a 14-bit angle z (16 units of z to one phase unit).

#. If X < 0, then ``X = -X``, ``Y = -Y`` and ``z = 8192``. Otherwise ``z = 0``.
#. For i from 0 to 9: if Y >= 0, then ``X, Y, z = X + (Y >> i), Y - (X >> i),
   z + A(i)``. Otherwise ``X, Y, z = X - (Y >> i), Y + (X >> i), z - A(i)``.
   The shifts are arithmetic (floor), and z wraps modulo 16384.
#. The pilot phase is ``((z + 8) mod 16384) >> 4``.

``A(i) = floor(atan(2^-i) * 16384 / (2 pi) + 0.5)``, which is 2048, 1209, 639,
324, 163, 81, 41, 20, 10 and 5.

Interpolator
~~~~~~~~~~~~

Pilot j of a block sits at symbol position 4Pj, and ``ph(j)`` is its pilot
phase. The symbol in lane l of the word at block position w sits at
``n = 4w + l``, and is given a coarse phase from ``m = n + f``, where f is the
signed offset in symbols.

* If ``m < 0``, the coarse phase is ``ph(0)``.
* If ``m >= 4PJ``, it is ``ph(J)``.
* Otherwise, with ``j = floor(m / 4P)``, ``t = m - 4Pj`` and
  ``d = wrap(ph(j + 1) - ph(j))``, it is ``(ph(j) + rnd(d * t / 4P)) mod 1024``,
  where the division by 4P rounds to nearest with ties away from zero.

J is the block's last pilot. For a malformed block, J is its last pilot before
the break.

Coarse derotator
~~~~~~~~~~~~~~~~

Each symbol is derotated by its coarse phase c, ``y = rot(r, c)``.

Blind phase search
~~~~~~~~~~~~~~~~~~

B is the number of test phases, the ``TEST_PHASES`` parameter of ``cpr_slice``
(6 to 12). With the test-phase step s, test phase b (0 to B - 1) is
``theta(b) = (b - floor(B / 2)) * s mod 1024``.

* Each coarse-derotated symbol is rotated by each test phase,
  ``z(b) = rot(y, theta(b))``. Rotations by ``theta`` and ``-theta`` can share
  their four products, because ``SIN[-p] = -SIN[p]`` and ``COS[-p] = COS[p]``
  hold for every ``|p| < 246``, and the envelope keeps every test phase within
  that range.
* Each axis value v of ``z(b)`` is decided on the grid. Its amplitude index is
  ``a = [|v| >= 24] + [|v| >= 48] + [|v| >= 72]``, its decision is
  ``e = 12 + 24a`` with the sign of v (plus for v = 0), and its error is
  ``v - e``.
* The symbol metric is the sum of the two squared errors and the prior table's
  entries for the two amplitude indices.
* The word metric ``M(b, w)`` is the sum of the four symbol metrics.

Window
~~~~~~

With window length W (1 to 8 words), ``a = floor(W / 2)`` and
``c = W - 1 - a``, the window of word w holds the words ``w - c`` to ``w + a``
that lie in the same block as w. Its sum for test phase b is
``S(b, w) = sum of M(b, u)`` over those words. The window never reaches across a
block edge, and a shorter window keeps the same centre.

Minimum select and quadrant unwrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The selected test phase is ``b* = `` the lowest b whose ``S(b, w)`` is the
  smallest. Its phase is ``theta* = theta(b*)``.
* The previous residual p is 0 for the first word of a block, and the residual
  ``r(w - 1)`` of the word before otherwise.
* With ``e = wrap(theta* - p)`` and ``k = floor((e + 128) / 256)``, the residual
  is ``r(w) = (theta* - 256k) mod 1024`` and the quadrant is
  ``q(w) = -k mod 4``.

The test phases must stay distinct modulo a quarter turn, ``(B - 1) * s <=
255``. The grid and the prior table are symmetric under a quarter turn, so the
search cannot tell ``theta`` from ``theta + 256`` and the unwrap picks the
representative nearest the previous residual. With a span of 127 or less the
selected phases of two words differ by less than 128, so the unwrap never acts.
With a wider span it keeps the residual continuous when the phase drifts past
the edge of the search.

Output
~~~~~~

* Each symbol leaves as ``quad(rot(y, theta*), q)``, where ``quad`` turns a
  symbol by q quarter turns clockwise: ``(i, q)`` becomes ``(q, -i)`` for each
  step, with the negation saturated (``-(-128)`` is 127).
* Its phase is ``(c + r(w)) mod 1024``, with c its coarse phase.

Sizes and ranges
~~~~~~~~~~~~~~~~

==========================  ===========  =======================================
quantity                    bits         range
==========================  ===========  =======================================
X, Y                        12 signed    -1024 to 1024 (X after step 1)
CORDIC X, Y                 14 signed    below 2400 in magnitude
symbol metric               13           at most 2 * 44^2 + 2 * 255 = 4382
word metric                 15           at most 17528
window sum                  18           at most 140224
==========================  ===========  =======================================

Latency and the symbol buffer
-----------------------------

A word sampled at the input ports on clock edge n leaves on the output ports
from edge ``n + E`` on, where ``E = D + L``.

* D is the buffer delay, ``D = 4k + 4``: one edge into the input registers, one
  into the write registers, and a residency of ``4k + 2`` cycles in the SRAM.
* L is the refine latency, from the SRAM read edge to the output registers. It
  is fixed at 22 cycles and does not depend on B, W or any other setting.

With the default k of 8, E is 58 cycles.

The buffer is four ``fakeram_256x64`` SRAMs behind ``cpr_sram``. Words are
interleaved across banks, bank = address mod 4 and row = address / 4, for a
circular buffer of 1,024 words. The write address advances on every cycle,
valid or not, so the word written at address a is read ``4k + 2`` cycles later
from address ``a - 4k - 2``. The bank being read is then always two banks away
from the bank being written, and no bank sees two accesses in one cycle.

Only symbols are stored. The valid and start flags of each word are rebuilt on
the read side from the pilot queue. Each of its 32 entries holds a pilot's
phase, its word address, and whether it is the first or last pilot of its block.

* A pilot takes an entry when it reaches the input registers. Its phase is
  written into the entry that it was given on the seventh edge after the pilot
  word was sampled. The entry's index travels with the pilot through the
  correlator.
* A block that ends before its second pilot gives its entry back when it ends,
  and a start in that cycle takes the same entry.
* An entry is freed once the word being read no longer uses its pilot. A word
  uses the pilot at or before it and, with a negative offset, the earlier
  pilots of its block that its lanes interpolate from.

A negative offset reaches back ``R = ceil(max(-f, 0) / 4)`` words, and the
queue never holds more than

``N = ceil((D + R + P - 4) / (P + 1)) + ceil((D + R - 4) / (P + 1))``

entries, for any mix of well-formed and malformed blocks. With two settings in
flight, P is the smaller spacing and R the larger of the two.

The entries in use after an edge belong to the pilots sampled from the oldest
pilot that the word being read still uses up to the edge before. The word being
read was sampled D - 3 edges earlier, and the oldest pilot it uses lies at most
P + R - 1 words before it in its own block, so all of these pilots fall within
D + R + P - 4 cycles. The first of them is followed by P - 1 words without a
pilot. Only blocks that reach position P keep entries, so a block's first pilot
is followed by its second P words later, and its last pilot by the next block's
first one word later at the earliest. Back-to-back blocks of P + 1 words are
therefore the densest pattern. In a span of n cycles that starts on a block
start they place ``ceil(n / (P + 1))`` pilots at block starts and
``ceil((n - P) / (P + 1))`` at block ends. A block without a second pilot holds
at most the newest entry, as a block start would. Where the word being read is
itself the oldest pilot, the span is D - 3 cycles and the count is lower.

The envelope below keeps ``D + R <= 15 (P + 1)``, so N is at most 16 + 15 = 31
for every accepted setting and every pair that shares the queue. One entry
always stays free, and a pilot never finds the queue full. Back-to-back blocks
of P + 1 words reach the bound, for example at P = 8 with D = 132 and at P = 64
with D = 960.

Refine pipeline
~~~~~~~~~~~~~~~

Each row below is a refine-path stage, registered at its end. The stage-slack
report gives the worst setup slack of each row, over its cycles.

=====================  ===================================================  ======
stage                  work                                                 cycles
=====================  ===================================================  ======
read                   SRAM read, bank select, coarse products                1
coarse derotation      sum of products, then rounding and saturation          2
test rotation          B rotations of each lane                               3
metric                 decision and errors, squares and prior, symbol sum     3
word sum               four lanes added for each test phase                   1
window                 running sum, then four later words of the centred      5
                       window
minimum select         compare tree over B sums, the last compare in two      2
                       halves
quadrant unwrap        pick of theta*, one-cycle loop, phase sum, selected    1
                       sine and cosine
output rotation        half products, whole products, sums                    3
output                 rounding and saturation with the quadrant turn,        1
                       output registers
=====================  ===================================================  ======

The total is 22 cycles. A rotation takes three stages at 941 ps: the four
products, the two sums, then rounding and saturation. The coarse derotation
forms its products in the read stage, behind the bank select, so that no row is
bare registers. The window's later cycles carry the accumulator loop, and the
held word and phases travel beside the search through them.

The last rows are arranged to carry about as much logic as the others. The
last compare of the tree is registered as two halves cut at bit 9, which the
unwrap joins in front of its pick of ``theta*``. The output rotation forms its
products over two cycles, from the upper and lower parts of the sine and cosine
as the read stage does, and the output row rounds and saturates.

The two one-cycle loops are these.

* Window. Each test phase has two accumulators, one for each block parity. Each
  adds the entering word's metric and subtracts the leaving one's, where each
  word carries its block parity. An accumulator is claimed by a block's first
  word and takes its entering and leaving positions from that block's window
  length. It keeps them until the block has left the window, so a change of W
  between back-to-back blocks (W = 8 and then W = 1) leaves both blocks and the
  later ones exact.
* The parity changes only after a block of at least 9 words. A block that
  starts after a shorter one reuses and clears that block's accumulator, and
  the short block's words are marked so that they are never subtracted. Note
  that no block shorter than 9 words reaches the window, because a block is
  rebuilt only up to its last pilot and a block without a second pilot is not
  rebuilt, so this rule is a guard.
* Quadrant unwrap. The residual of one word is needed for the next, so the
  10-bit subtract and the 2-bit quadrant add sit in one cycle. The pick of
  ``theta*`` comes before them, and the four phase sums ``c + r(w)`` are taken
  behind them in the same cycle.

The test rotations are not carried to the output. The 64-bit coarse-derotated
word and its four coarse phases travel beside the search, and the output stage
rotates the word again by ``theta*`` with the same products and rounding, so
the result is bit-exact.

The quadrant turn is folded into the rounding of the output row. An axis that
the turn negates is rounded from the negated sum, which gives the same value
because ``rnd`` is symmetric, and is then clamped to the range -127 to 127, as
the saturated negation requires. With three turns I is negated twice and is
clamped the same way.

Two values are broadcast to every lane, the coarse phase base and the selected
test phase. Their registers are duplicated per lane, and the flow clones any
refine-path register that still drives more than 24 loads after placement.

Configuration
-------------

Settings are written through a register ring on ``ring_clk``, daisy-chained
through all 64 slices from ``ring_in`` to ``ring_out``. The fields, their bit
positions in the ring's shift register, and their defaults are these.

=====================  ========  =====================================  =========
field                  bits      meaning                                default
=====================  ========  =====================================  =========
pilot spacing          [2:0]     P = 2^(3 + value) words, values 0-5    1 (P=16)
buffer residency k     [10:3]    residency 4k + 2 cycles                8
offset f               [22:11]   signed, in symbols                     0
window length          [25:23]   W = value + 1 words                    7 (W=8)
test-phase step s      [30:26]   in phase units                         8
prior, amplitude 12    [38:31]   unsigned                               0
prior, amplitude 36    [46:39]   unsigned                               2
prior, amplitude 60    [54:47]   unsigned                               6
prior, amplitude 84    [62:55]   unsigned                               14
=====================  ========  =====================================  =========

Setting envelope
~~~~~~~~~~~~~~~~

A setting is accepted only if all of the following hold, with D = 4k + 4 and
the pilot lead ``G = 16``:

* the pilot spacing value is 5 or less,
* ``D >= P + ceil(max(f, 0) / 4) + G``, so that the pilot after a word has been
  measured before the word is read,
* ``D + ceil(max(-f, 0) / 4) <= 15 * (P + 1)``, so that the 32 queue entries
  hold every pilot still needed, even for back-to-back blocks of P + 1 words,
* ``D + ceil(max(-f, 0) / 4) + P <= 1024``, so that the 10-bit word addresses of
  the pilots in the queue are never ambiguous,
* ``(B - 1) * s <= 255``.

G covers the correlator, the CORDIC and the interpolator ahead of the read
stage. A pilot word sampled on edge t gives a phase that the interpolator can
use for a word read on edge t + G or later. The phase is in its queue entry
after edge t + 7 (correlator sums, one cycle for the queue's acceptance, five
CORDIC stages), and the interpolator needs it by the fourth edge ahead of the
word's SRAM read, so the RTL needs 11 cycles. The other five are margin. The same G is
used by the setting check in the RTL and by the reference model. The queue
rule keeps the occupancy bound of the pilot queue, given with the symbol buffer
above, below the 32 entries.

A setting outside the envelope is refused. The applied setting stays, and the
sticky bit ``refused`` is set.

Applying a setting
~~~~~~~~~~~~~~~~~~

An update crosses into the core by a request and acknowledge handshake.

* ``ring_update`` copies the shift register's setting bits into the hold
  registers and opens a request. The hold registers cannot change while a
  request is open or the core's acknowledge of the previous one is still seen.
  A ``ring_update`` at such a time is refused and sets ``refused``.
* The core sees the request through a synchronizer, copies the hold registers
  into a staging register, and checks the setting against the envelope. It
  then computes the sine and cosine of the B test phases.
* A refused setting is acknowledged at once.
* A setting with the same k as the applied one is applied at the next block
  start at the input ports, if the queue can hold the pilots of both settings,
  ``D + ceil(max(-f_old, -f_new, 0) / 4) <= 15 * (min(P_old, P_new) + 1)``.
  Otherwise it waits for a drain like a change of k, because the old blocks'
  pilots and the new ones share the queue. It travels with that block, so every unit switches
  when the block's first word reaches it, and no block is processed with two
  settings. It applies to every block that starts 64 or more core cycles after
  the later of the ``ring_update`` edge and the end of the core's hold-off
  after a core reset (Clocks, resets and modes), and may apply to a block that
  starts earlier. With no earlier setting in flight, the first start that takes
  it in the RTL falls at most B + 9 edges after the ``ring_update`` edge and at
  most B + 6 edges after the end of the hold-off, so the rule leaves at least 43
  cycles at B = 12.
* A setting that changes k waits until the slice is drained, with no block
  arriving and no word that will leave with ``sym_out_valid`` high in the input
  registers, the buffer or the refine pipeline, because the read address jumps.
  Blocks that start while it waits use the old setting. Once the slice is
  drained, the 64-cycle rule above holds for it too. A block that starts within
  those 64 cycles may still take the old setting, and the slice is then no
  longer drained, so the setting waits for the next drain.
* The request is acknowledged once the setting has reached every unit, when the
  first word of the first block that uses it leaves the output registers or the
  slice has drained. Only a block that reaches its second pilot counts as the
  first block that uses the setting, so a run of shorter blocks keeps the
  request open until a longer block's first word leaves or the slice drains.
  Every word under the setting before has then left the refine path. The core
  takes no new request before its last applied setting has reached every unit,
  so that at most two settings are in flight at any time, one for each setting
  bank. An update that follows the acknowledge at once is therefore applied only
  after the blocks under the setting before the last have left, however many
  blocks the buffer holds. A request that falls and rises again meanwhile (a
  ring reset, then a new update) is taken as a new request afterwards, and its
  64 cycles count from the moment the core takes it.
* A request that falls before the core has applied it (by a ring reset) is
  dropped, and the setting is not applied. The fall reaches the core through its
  synchronizer, so a block that starts within 3 core cycles of it may still take
  the setting, which is then applied from that block on as at any other start.
* A pilot that arrives with all 32 queue entries in use is dropped and sets
  ``overflow``, and its block is then malformed. Inside the envelope the
  occupancy bound above leaves an entry free with any traffic, so this cannot
  happen and the bit only guards the queue.

These rules hold for the released layout, the 1.125 GHz grade, the
derivative with two 256 x 128 SRAMs and the rectangular derivative. The
metal-only ECO of the released layout (sign-off level ``cpr_slice_eco2``)
changes one of them.

On the ECO layout, a same-k setting that waits for a block start is also applied
as soon as the slice is drained and no start is taken, as a change of k is. The
setting became the start bank when it began to wait, so the apply switches no
bank, and the next block takes the setting as under the released rule. No word
is left in the slice, so the setting has reached every unit at once and is
acknowledged two edges after the apply. A same-k setting that begins to wait in
a gap long enough to drain the slice is therefore applied in the gap rather than
at the next start, and every block after it takes it as before. The slice is not
drained while words wait in the buffer, so at k = 239 with gaps shorter than E
it never drains, and the setting waits for a start as on the other layouts.

For an update on a drained slice, the ECO layout gives the following edges.
They are counted from the first ``clk`` edge after the ``ring_update`` edge U,
and a request synchronizer that resolves late moves each of them one edge on.

=======================================  ===================
event                                    core edge after U
=======================================  ===================
request seen by the core                 2
setting checked against the envelope     3 to 5
test-phase table written                 6 to B + 5
setting becomes the start bank           B + 7
setting applied on the drained slice     B + 8
old setting's bank released              B + 9
acknowledge raised                       B + 10
=======================================  ===================

On every layout a change of k written to a drained slice is applied on edge
B + 7 and acknowledged on B + 9, so ``pending`` clears within the bound below.

The acknowledge therefore rises at most B + 11 core cycles after U, which is 17
cycles (16.0 ns) at B = 6 and 23 cycles (21.6 ns) at B = 12. The ring's first
synchronizer stage samples it on the first ring edge r1 after it, or on the
next if it resolves late, and the request (``pending``) clears on r1 + 2. The
request is then clear by ring edge ``U + ceil((B + 11) * 0.941 / 10) + 3``,
which is U + 5 for B = 6 to 10 (50 ns, or 53.1 core cycles) and U + 6 for
B = 11 and 12. At B = 6 a capture on U + 6 or later reads ``pending`` as 0. The
ring accepts the next update once it no longer sees the acknowledge, from about
r1 + 5 (U + 7, or U + 8 if a synchronizer resolves late, at B = 6).

With the same ring traffic, the words and phases of every block on the ECO
layout are the ones that the released rule gives, except in three cases:

* An update that the released rule refuses, because a same-k setting still
  waits on a drained slice, is accepted.
* A ring reset no longer drops a setting that has already been applied on a
  drained slice, and the blocks after the reset keep it.
* A core reset after such an apply returns the slice to the defaults with
  nothing pending. Under the released rule the request was still open, and the
  core took it again after its hold-off.

After a core reset on the ECO layout the host must therefore repeat
``ring_capture`` and ``ring_update``, as it already must after an applied
change of k (Clocks, resets and modes).

Status bits
~~~~~~~~~~~

``ring_capture`` loads the status bits and the hold registers into the shift
register. The status bits sit at shift-register positions [68:63].

==========  =============  =====================================================
bit         name           set by
==========  =============  =====================================================
63          late_pilot     a word needing a pilot that was not yet measured
64          overflow       a pilot arriving with all 32 queue entries in use
65          short_block    a malformed block or a word outside any block
66          refused        a setting outside the envelope, or a ``ring_update``
                           while a request is open
67          pending        a request is open (not sticky)
68          defaults       the defaults are applied and no setting has been
                           applied since (not sticky)
==========  =============  =====================================================

Sticky bits are set in the core and cleared only by a core reset, except the
ring's own ``refused`` copy for an update while a request is open, which only a
ring reset clears. On the released layout, the 1.125 GHz grade and the
derivative, a same-k setting waits for a block start, so with no further block
it stays pending, and every ``ring_update`` meanwhile is refused. On the ECO
layout (``cpr_slice_eco2``) it is applied once the slice is drained. After an
update on an idle slice, ``pending`` then clears within the bound given in
Applying a setting, ``defaults`` clears, and the next ``ring_update`` is
accepted.

The core sets ``short_block`` by the second ``clk`` edge after the last word of
a malformed block, or a stray word, is sampled, and ``refused`` for a setting
outside the envelope on the sixth ``clk`` edge after the ``ring_update`` edge,
the first edge after it being the first (the seventh with a late
synchronizer), once the hold-off has ended and no earlier setting is in
flight. The core bits reach the ring through synchronizers, so a bit that the
core sets can be captured up to four ring cycles later. After a ring reset the
synchronizers start empty, so a capture on the third or fourth edge after its
release reads the core's bits as 0.

Clocks, resets and modes
------------------------

=========  ============  ============  =========
clock      port          func          shift
=========  ============  ============  =========
core       ``clk``       941 ps        10 ns
ring       ``ring_clk``  10 ns, async  10 ns
=========  ============  ============  =========

* ``rst_n`` and ``ring_rst_n`` are active low and need no timing relation to
  their clocks. Each is sampled on its own clock, which must run, by a two-flop
  synchronizer, and every flop resets synchronously, because the kit's scan
  flops have no asynchronous reset. A reset must stay low for at least two
  rising edges of its clock, and acts on the third edge after it falls, or the
  fourth with a late synchronizer. The synchronized reset is also ORed into
  every clock-gate enable, so that gated flops see it.
* No port accepts a transfer while the logic behind it is in reset. A word or
  ring command is accepted from the third edge after its reset is released and
  ignored on the second. The DSP sends nothing until the fourth edge, because a
  synchronizer can release one edge later in one slice than in the next.
* A core reset alone clears the data path and the pilot queue, drops every word
  in flight, returns the applied setting to the defaults and sets ``defaults``.
  The core then takes no request until its hold-off has ended, because at
  power-up the ring can hold a random request until its own reset acts. The
  hold-off ends on the 66th rising edge of ``clk`` after ``rst_n`` rises, the
  first edge after the rise being the first. The reset synchronizer releases
  the core on the second of these edges, or on the third if it resolves late,
  and requests are then held off for 63 cycles. A request that is open when
  the hold-off ends, including one opened during it, is taken like a new one.
  The ring keeps its hold registers. A ``ring_capture`` followed by a
  ``ring_update`` on a later edge, with no shift between, applies the held
  setting again, because the capture puts the hold registers back at their load
  positions. A ``ring_update`` alone copies whatever the shift register holds,
  which after a read-out is the bits shifted in.
* A ring reset alone clears the shift register, the request and the ring's
  status copies. It leaves the hold registers and the core's applied setting as
  they are, and the core does not take the dropped request for an update.
* The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is held at 1
  and both clocks run at 100 MHz.

Test
~~~~

The design has full scan, with eight chains on ``clk`` and one on
``ring_clk``, so that no chain crosses a domain. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and chain 8 is the ring's. Flops are swapped
for scan flops after the floorplan and stitched by location after a first
global placement, the spare flops with them. Once the clock tree is built,
each chain is ordered again within itself: it takes the flops of one leaf of
the tree in a row and then moves to the nearest leaf it has not visited. A hop
between leaves can need hold buffers, because nothing but the wire lies on a
scan path, and a hop inside a leaf never did. No chain ends on a
synchronizer's first stage, and the reordering keeps each chain's last flop. Clock gates
are the kit's ICG behind ``cpr_clock_gate``, with their test enable on
``scan_en``. They gate the shadow registers, the pilot queue entries, the
correlator and the refine pipeline when no valid word is in it.

Floorplan
---------

The outline of the released layout, the 1.125 GHz grade, the derivative with
two 256 x 128 SRAMs and the ECO is an L. Its bounding box is W wide and H tall,
and the top-right quarter (x above W/2 and y above H/2) belongs to the
neighbouring slice's FEC staging. It is closed to cells and to wires on every
layer. The rectangular derivative keeps the cluster, the pins and the rules of
this section in a plain rectangle (Derivative in a rectangular outline).

* The four SRAMs form a 2 x 2 cluster in the upper-left arm. The west column is
  mirrored, so that every SRAM's pin edge faces a 14 um vertical channel
  between the columns, and the channel opens downward into the lower arm. The
  SRAM has all its pins on one edge, so the channel must lie between the
  columns, and its mouth sits in the middle of the cluster rather than at the
  inner corner of the L. The east column is placed against the notch's
  keep-out, which puts the mouth as far east as the cluster allows. In the
  built floorplan it spans x = 43.5 to 57.5 um, about 20 um west of the inner
  corner at 77.27 um. Only the 64-bit write and read streams and the SRAM
  control cross it.
* The lower arm holds the data path from west to east: the input stage and the
  correlator by the west pins, then the queue, interpolator and derotator below
  the channel's mouth, then the search, and the output stage by the east pins.
* Symbols enter on the west edge of the lower arm and leave on its east edge.
  ``clk``, ``rst_n``, the ring and scan sit on the south edge.
* Signals route on M2 to M7 (M1 for pin access only). The grid runs up to M9,
  and the block's supply pins are its M8 and M9 straps, which the top feeds.
* The drop analysis takes each SRAM at 3 mW, as the requirements do. That is
  what the SRAM's typical-only view gives on the workload, so nothing is added
  to it. On the workload at TT the block draws 27.1 mW, 12.0 mW of it in the
  SRAMs, and drops 1.21% on VDD and 1.13% on VSS (R14). The rest of the 3% per
  rail is left to the top, whose drop adds to the block's.

Sizes
~~~~~

The upper arm's height is set by the cluster: two SRAMs of 42 um, a 0.96 um gap
that keeps the lower SRAM's top rail clear of the upper one's bottom rail on
M4, and 2 um halos give 88.96 um, and the core margin brings H/2 to 90.18 um on
the row grid. The width was derived from the area:

* The counted cell area is the cell area when placement starts: the
  synthesized cell area, plus the growth of every flop into the scan flop it
  becomes (0.073 um2 each), since the flops are swapped before placement.
  Buffers that timing and hold repair add later are not counted, and neither
  are the spare cells.
* The free area is the L's core less the SRAMs and their halos.
* W is the smallest width at which the counted area fills 53% of the free area
  (the starting utilization).

The outline was set by this rule at RTL freeze (B = 6), and derived again twice
before release 1.0: once after the pilot queue learned to give back the entry
of a block without a second pilot, and once when the rule stopped counting a
hold-buffer allowance that is not in the netlist when placement starts. Since
release 1.0 the outline and the SRAM slots are fixed inputs of the floorplan,
so that the top's floorplan, pins and budgets hold. A later netlist keeps them
and only reports the starting utilization it gives. The utilization was set at
53% at RTL freeze, and a later netlist in the same outline reports its own
figure, which may be at most 53.5% for the function's cells. Area that a later
release recovers is margin for later fixes, and nothing is added to fill it. A few square microns more would otherwise
move the die, the SRAM slots and the clock and reset pins. The floorplan step
still prints what the rule would give. From release 1.7 the outline's shape
and size, the SRAM slots, the free-area formula and the symbol pin span are
inputs of each configuration, with the L's values as defaults, and the L's
floorplan is built from them byte for byte as before.

=========================  ==================  ==================  ==================
quantity                   release 1.0 (R11)   release 1.2 (R20)   release 1.3 (R24)
=========================  ==================  ==================  ==================
synthesized cells          55,927              56,090              56,090
synthesized cell area      7,966.1 um2         7,970.1 um2         7,970.1 um2
scan growth, 10,601 flops  772.8 um2           772.8 um2           772.8 um2
counted area               8,738.9 um2         8,743.0 um2         8,743.0 um2
free area                  16,500.5 um2        16,500.5 um2        16,500.5 um2
starting utilization       53.0% (52.96%)      53.0% (52.99%)      53.0% (52.99%)
placed cells (no spares)   61,095              62,337              60,898
placed area (no spares)    9,406 um2           9,473 um2           9,298 um2
W x H (um)                 154.548 x 180.360   154.548 x 180.360   154.548 x 180.360
bounding-box area          27,874 um2          27,874 um2          27,874 um2
=========================  ==================  ==================  ==================

The outline follows the measured count: about 56,000 synthesized and 61,000
placed cells, with 10,601 flops, against the requirements' estimate of about
50,000. Release 1.3 keeps the netlist of 1.2, so its starting utilization is
the same, and the area that it recovers in the layout (175 um2 of placed cells)
is margin for later fixes.

The RTL is frozen. A later RTL change needs a reason from a report, a review or
a failing test, written in its commit.

Spare cells
~~~~~~~~~~~

The base layers hold spare cells, so that a small fix can be made in the metal
layers alone. The pool is sized for a fix of up to about four two-input gates
and one register in one place: a wrong gate, a missing term of up to three
inputs, an inverted polarity or a missing register stage. A change of the size
of the window rework of release 1.1 still needs new base layers.

* A cluster is one row segment, 5.08 um long, of two INVx2, one BUFx4, two
  NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1, one XOR2x2, one SDFHx1 and the
  TIELOx1 that ties them (1.37 um2). NAND, NOR and an inverter give any
  two-input function, AOI21 and OAI21 add a term to an existing one in one
  stage, XOR covers a polarity or parity fix, and the buffer drives a moved
  load. All are LVT, like the flops.
* Clusters sit on a square grid of 15.12 um (56 rows, 280 sites) that starts
  half a pitch inside the core. A point holds a cluster where the cluster fits
  its row clear of the SRAMs, their halos and channel, and the notch's
  keep-out; it may slide up to 1 um along the row off a tap. In the lower
  arm no function cell is then more than about 15 um (along x and y) from a
  cluster. In the upper arm's strip west of the SRAMs and in their channel,
  where no cluster may sit, the distance reaches about 40 um.
* In the L that gives 65 clusters (60 in the lower arm and 5 in the upper
  arm west of the SRAMs), 780 cells and 89.1 um2, 1.0% of the function's
  placed cell area. The spare cells count neither in the starting utilization
  nor in the function's cells of the layout figures, which give them apart.
* They are placed after global placement and fixed. Every input of a gate and
  the flop's D are tied to the cluster's tie cell, and gate outputs are left
  open. Gates, tie cells and tie nets are dont_touch; the flop is not, since
  the tree builder connects its clock. Every name starts with ``spare_`` and
  gives the grid point, for example ``spare_c03_r02_nand0``.
* The spare flop is clocked by ``clk``, takes ``scan_en``, and is stitched into
  its nearest chain like every other flop. A fix that uses it then rewires
  only its D and QN loads, with no splice of the chain in metal, and the chain
  tests the flop before it is used. The cost is 65 more flops in the chains and
  their clock load.

Clocking
~~~~~~~~

* ``clk`` enters on the south edge near the middle. Its tree is built with a
  skew bound of 40 ps and buffers of one size (BUFx12f), and its wires are
  estimated on M5. The leaf buffers, which drive flops alone, are then set to
  BUFx6f, or to the next size up where a leaf net would pass 40 ps at TT.
  That halves their internal power, and the smaller input pin lightens the
  level above, so the insertion delay stays within a few picoseconds. The
  SRAM clock pins are taken off before the tree is built. Each SRAM is then
  clocked through one buffer at its 25 fF clock pin, fed from the
  input net of the leaf nearest to that pin, so that it sits as deep in the
  tree as that leaf's flops. The driver of each such net is sized up, as far
  as BUFx24, until the net stays under 50 ps at TT. Release 1.0 fed two
  buffers from the net one level higher, and in the tree of release 1.2 all
  four landed on one wide net that broke the clock slew limit at TT.
* ``ring_clk`` has its own small tree. The two clocks are asynchronous, and
  every path between them passes a synchronizer or is qualified by one.
* Clock gates sit at the roots of the gated groups, so each gated group has its
  own branch of the tree. Each gate is sized for the load that the tree hangs
  on it, from ICGx1 to ICGx5, so that its load pins see at most 40 ps of clock
  slew at TT. The clock slew limit is 60 ps at TT on every clock pin.
* The clock-tree buffers, the clock gates and every flop are LVT.

Cell flavours
~~~~~~~~~~~~~

Synthesis and every repair up to routing use LVT and SLVT logic, with the flops
in LVT, and the SLVT share stays at most 25% of the cells. After routing, a
logic cell whose paths have slack to spare moves to the slower flavour of the
same footprint (SLVT to LVT to RVT). The kit's flavours of a cell differ only
in the implant layer, so the routed wires stay. Every path through a moved
cell, its drivers and its loads keeps at least the worst setup slack at SS
that the routed database had before, plus 10 ps. Hold at FF in both modes may
not fall by more than 1 ps or below zero. The flops, the clock network and the
spare cells keep their flavour, so the tree's loads and insertion delay stay as
routed.

Speed grades
------------

The slice comes in two layouts of the same RTL and synthesized netlist, in the same outline, SRAM
slots, pins and LEF abstract, so that the top places either one without a change to its floorplan.
The top balances its tree to the layout that it places, from that layout's views. The released
layout runs at 941 ps, and the 1.125 GHz grade at 888 ps.

==========================  =====================  ======================================
quantity                    released layout        1.125 GHz grade (``1g125``)
==========================  =====================  ======================================
``clk`` in func             941 ps (1.0625 GHz)    888 ps (1.125 GHz, rounded down to 1 ps)
line rate, 32 slices        136 GBd                144 GBd
``ring_clk`` in func        10 ns, async           10 ns, async
both clocks in shift        10 ns                  10 ns
symbol input budget         375 ps                 375 ps
symbol output budget        425 ps                 425 ps
ring ports                  5 ns                   5 ns
scan ports, func            half the period        half the period (444 ps)
crossing and reset bounds   941 ps                 888 ps
configuration               ``cpr_slice``          ``cpr_slice_1g125``
==========================  =====================  ======================================

* The symbol budgets stay absolute, because the equalizer's and the demapper's delays do not shrink
  with the period. The crossing and reset bounds are one functional core period.
* Every other target holds for the grade as for the released layout: setup at SS and hold at FF in
  both modes with 30/8 ps of uncertainty and 5% OCV (10% on the SRAM's typical-only view), SLVT at
  most 25% of the cells, static IR drop at most 3% per rail, signals on M1 to M7, refine-path
  register loads at most 24 after routing, refine throughput of one word per cycle, a refine
  latency of 22 cycles as in the released layout (the limit is 28), and the die-area goal. The refine rows' worst setup slacks lie within 15% of the
  grade's own period (133.2 ps) of one another.
* The netlist that enters placement is the released layout's, at a starting utilization of 52.99%,
  within the rule of at most 53.5%. Post-placement repair is not counted in that figure; the final
  utilization is reported.
* The bench runs at each layout's period, and the grade's runs use vectors written for 888 ps
  (``tests/cases/NAME_1g125``), because ring commands and reset releases land on other core cycles at
  another ratio of the two clocks. The testbench is the same.
* The grade's tree is built with a buffer distance of 60 um, the tree builder's longest way between
  two of its cells.
* In the Vt recovery after routing, the floor is the worst setup slack at SS before the stage, or
  zero where that is negative. Every path through a moved cell, its drivers and its loads keeps at
  least the floor plus 10 ps, and the block's worst slack, failing endpoints and total negative
  slack at SS may not get worse. The released layout's floor is positive, so for it this is the
  rule of the section above.

Derivative with two 256 x 128 SRAMs
-----------------------------------

The derivative (configuration ``cpr_slice_2x128``) holds the symbol buffer in two
``fakeram_256x128`` SRAMs in place of the four ``fakeram_256x64``, for a memory set with 128-bit
words. A top can take it in place of the released layout with no other change: the function, the
outline, the pins and their order, the abstract's blockages and the ``clk`` insertion are those of
release 1.3, and so are every target and limit. Only the symbol buffer and its SRAM wrapper differ,
in files of their own (``rtl_2x128/``). ``cpr_symbol_buffer`` keeps its module name and ports, so
``cpr_slice`` and every other unit are shared, and the wrapper ``cpr_sram_row`` has 128-bit data.

Bank schedule
~~~~~~~~~~~~~

Words and cycles are counted as in Latency and the symbol buffer: the write address a advances on
every edge, valid word or not, and the read address is ``a - 4k - 2``. The buffer still holds 1,024
words.

* A row of a macro holds the even word 2m in its low half and the odd word 2m + 1 in its high half.
  Bit 1 of the word address picks the macro, bits 9:2 the row, bit 0 the half. Each macro holds
  256 rows.
* Write. The even word waits one cycle in the low half of the write register, and the odd word
  loads the high half. The pair is written on the odd word's cycle whenever either of its words is
  valid. A well-formed block of jP + 1 words that starts on an even address ends on an even one,
  so its closing pilot has no valid odd word beside it and would otherwise never be stored. The
  invalid half carries the last valid word that half took, and is never read as valid, as an
  unwritten slot of the released buffer is not.
* Read. A pair is read on the even word's cycle. The even word is on ``rd_word`` two edges after
  the read address pointed at it, as in the released buffer, and the odd word is held one cycle in a
  64-bit register and follows on the next edge.

No macro sees two accesses in one cycle. A write of macro m is set up in a cycle whose write
address is odd with bit 1 equal to m, and a read in a cycle whose read address is even with bit 1
equal to m. The distance 4k + 2 is even, so the read address has the write address's parity in
every cycle, whatever k is. The two therefore never fall in the same cycle: macro 0 is written on
write addresses 1 mod 4 and read on 2 mod 4, macro 1 on 3 and 0. The argument uses only the parity
of one cycle's addresses, so it holds for every k, across a change of k, and across a reset, which
sets the write address to 0 and clears the macros' enables.

Every pair is in its macro before it is read. The even word of a row reaches the input registers on
edge e, the pair is written on edge e + 3, and the read address points at it 4k + 2 cycles later,
so the macro reads the row on edge e + 4k + 4, 4k + 1 edges after the write: 21 at the smallest
accepted k of 5 (a residency of 22 words), 957 at the largest of 239. The same row is written again
only 1,024 edges after its write, after both its words have been read. The even word is stored one
edge later than in the released buffer, the odd word on the same edge, and ``rd_word`` is the
released buffer's on every cycle whose word was written valid, so E = 4k + 26 holds.

* A change of k waits for the slice to drain (Applying a setting). The read address then jumps, and
  no word written before the change is read as valid afterwards, the odd word that the hold register
  may carry across the change among them. Words written after it are read 4k + 2 cycles later under
  the new k, as above.
* A core reset clears the write address, the macros' enables and the registered read address
  bits, and the pilot queue and the interpolator with them, so no word written before it is read as valid.
  If the reset falls in the cycle of an odd word, the pair is not written: the staged even word is
  dropped, as that cycle's odd word is dropped by the released buffer too. The released buffer would
  have stored that even word, but it belongs to a block that the reset ended and is never read as
  valid. A reset in the even word's cycle drops the even word in both buffers.
* A ring reset reaches only the ring's registers and a request not yet applied, and does not touch
  the buffer. A setting dropped by it leaves k as it was.

What differs
~~~~~~~~~~~~

* Two macros of 16.72 x 84 um take the two columns of the released 2 x 2 cluster in the upper arm,
  pin edges facing the central channel, the west one mirrored. In R32 the placer put the write
  register's 128 bits in the channel's upper half (y 141 to 169 um), the odd word's hold register
  and the read select in its lower half (y 96 to 129 um), and the macros' address and enable
  registers at its top. The outline, the rows, the pins, the power grid's pitch and the spare
  cells' grid are the released layout's.
* The write register's high half and the odd word's hold register add flops against the released
  buffer. After synthesis the derivative holds 10,708 registers against 10,601 (R30).
* The kit's views of both macros charge 1.345 pJ on every clock edge, whether or not the macro is
  accessed, and 128.9 uW of leakage, so each macro draws about 3 mW on any workload. The pair draws
  about 6 mW against the released layout's 12 mW only because two fewer macros are clocked; each
  macro still takes one write and one read every four cycles, as each 64-bit bank did. A compiler
  memory charges by access and by width, and would not give that saving. Static IR analysis takes
  3 mW per SRAM, as for the released layout.

Derivative in a rectangular outline
-----------------------------------

The rectangular derivative (configuration ``cpr_slice_rect``, selected with ``OUTLINE=rect``) lays the
released 941 ps design out in a plain rectangle, for a top whose slot for the slice has no notch. It
is a layout of its own and nothing else. The RTL, the testbench and its vectors, the synthesized
netlist of release 1.3, both modes' constraints, the refine-path list and every layout setting are
the released layout's: the tree builder places its own root, the global route keeps its default
setting and the Vt guard is 10 ps. Every target and limit is the released layout's but the die area,
which its locked limits hold to 20,823 um2.

No constraint depends on the outline. The budgets are counted at the ports from the clock edge at the
block's registers, and each interface keeps its edge and its order, so the rectangle reads
``design.json`` and ``constraints/cpr_slice_{func,shift,flow}.sdc`` unchanged.

Outline
~~~~~~~

The rectangle keeps the L's height, which the cluster sets (Sizes), so that it stands in the same row
of the top as the L. Its width follows from the rule of Sizes in a rectangular form:

* The counted area is the released netlist's, 8,743.0 um2.
* The free area is the core (the rectangle less the 1.08 um margin) less the SRAM cluster, whose two
  columns of 20.72 x 88.96 um with their halos take 3,686.5 um2. No quarter is taken off.
* W is the smallest width on the grid of two sites (0.108 um) at which the counted area fills at most
  53% of the free area.

==========================  ================================
quantity                    rectangle
==========================  ================================
counted area                8,743.0 um2
free area needed at 53%     16,496.1 um2
SRAM cluster with halos     3,686.5 um2
H                           180.360 um, the L's
core                        113.292 x 178.2 um, 660 rows
free area                   16,502.1 um2
W                           115.452 um (2,138 sites)
starting utilization        52.98%
die area                    20,823 um2
==========================  ================================

One step narrower, at 115.344 um, the counted area would fill 53.04%. The core is about the L's
(20,188.6 against 20,187.0 um2), and the die is 83 um2 smaller than the L's own area of 20,905.7 um2,
because the rectangle's shorter edge carries less of the margin.

Floorplan
~~~~~~~~~

* The SRAM cluster is the released 2 x 2 cluster moved as one piece: the west column mirrored, the
  east column R0, 14 um between the pin edges, the 0.96 um stacking gap and 2 um halos. It stands at
  the released slots (x 26.730 and 57.456 um, y 92.304 and 135.264 um), flush with the top of the
  core, and its channel opens downward into the data path at x = 43.5 to 57.5 um, as in the L.
* West of the cluster lies a strip of 23.65 um, as in the L, and east of it a strip of 38.20 um where
  the L has its notch. At placement that strip was 3,398.5 um2 of core holding 1,749.7 um2 of cells,
  most of the derotator and the upper part of the output stage (R40).
* Symbols enter on the west edge and leave on the east edge at the released heights and order, on M4
  from y = 3.08 to 87.10 um. ``clk`` and ``rst_n`` sit within 2 um of W/2 on the south edge, and the
  ring and scan ports run from the west corner over the west quarter of that edge (x = 3.08 um to
  W/4), all on M5. The north edge has no pin.
* Signals route on M2 to M7, and the grid runs up to M9 at the released pitch over the whole
  rectangle, with the block's supply pins on M8 and M9.
* The spare cells follow the released rule: the same cluster on the same 15.12 um grid, half a pitch
  inside the core. The core holds 7 x 11 grid points, and 20 of them lie in the cluster's keep-out
  (the SRAMs, their halos and the channel), so the rectangle has 57 clusters, 684 cells and 78.1 um2
  (R42), 0.83% of the function's routed cell area. The L's 65 clusters do not carry over (DR-79).
  Rows beside the cluster are cut into segments, and a cluster takes the segment under its grid
  point. Taking the first segment at that height, as the flow first did, dropped the ten points east
  of the cluster and left 47 clusters.
* The tree builder places the ``clk`` root itself, about 71 um from the pin in R42, where the L's
  stands 79 um from its own. A root at the pin would lengthen the root net by about 90 um, and the
  grade's 173 um root net broke the clock slew limit at TT (R27), so the root is not moved (DR-78).

Position of the cluster
~~~~~~~~~~~~~~~~~~~~~~~

R40 placed and routed the cluster at the released slots (north-west) and centred (x 33.966 and
64.692 um, the same y). The rectangle takes the north-west slots, which the Makefile gives as its
``MACRO_SLOTS``:

* At placement with ideal clocks the north-west cluster meets setup by 5.1 ps, and the centred one
  misses by 39.9 ps.
* The north-west route stage ran clean in one round. The centred one stopped with one gcell edge a
  track over its capacity among the derotator's register copies, and would need a layout setting of
  its own.
* At the released slots the channel and its mouth stand where they stand in the L, so the streams
  that the L has proven keep their lengths: the read streams are shorter than the L's (4,146.1
  against 4,862.9 um placed), and the write streams lie within 1% of them.

The centred cluster was ahead on three figures at placement: a write stream 2% shorter, and 4 and
19 ps more slack on the SRAM read and the selected test phase. We weighed the block's timing and the
route above them, since the group slacks of both positions were well positive there.
