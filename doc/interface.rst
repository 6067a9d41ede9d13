Isbergues-CPR interface
=======================

``cpr_slice`` has a symbol stream in, a symbol stream out, a register ring on its
own clock, and scan. This note gives what is seen at each port and in each
register, and the outcome wherever two requests meet on one resource. The
arithmetic behind the data is in the specification.

Ports
-----

=====================  ===  =====  ============  ==========================================
port                   dir  bits   clock         function
=====================  ===  =====  ============  ==========================================
``clk``                in   1                    core clock, 941 ps
``rst_n``              in   1      async         core reset, active low
``sym_in_valid``       in   1      ``clk``       word valid
``sym_in_start``       in   1      ``clk``       first word of a block
``sym_in_data``        in   64     ``clk``       four symbols, lane k I at [16k+15:16k+8],
                                                 Q at [16k+7:16k]
``sym_out_valid``      out  1      ``clk``       word valid, E cycles after the input
``sym_out_start``      out  1      ``clk``       first word of a block
``sym_out_data``       out  64     ``clk``       four derotated symbols, same layout
``sym_out_phase``      out  40     ``clk``       phase of lane k at [10k+9:10k]
``ring_clk``           in   1                    ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``         in   1      async         ring reset, active low
``ring_in``            in   1      ``ring_clk``  serial data from the previous slice
``ring_shift``         in   1      ``ring_clk``  shift the ring one place
``ring_update``        in   1      ``ring_clk``  copy the ring into the hold registers
``ring_capture``       in   1      ``ring_clk``  load status and hold registers into the ring
``ring_out``           out  1      ``ring_clk``  serial data to the next slice
``scan_en``            in   1                    scan shift enable, 0 in operation
``scan_in``            in   9                    chain inputs, chain 8 on ``ring_clk``
``scan_out``           out  9                    chain outputs
=====================  ===  =====  ============  ==========================================

Every input is sampled on the rising edge of its clock, and every output comes
from a register on that edge. ``sym_out_*`` change only on ``clk``, and
``ring_out`` only on ``ring_clk``.

Symbol stream
-------------

A word sampled on edge n with ``sym_in_valid`` high leaves on the outputs after
edge ``n + E``, with ``E = 4k + 26`` cycles for the applied residency k (58 with
the default). ``sym_out_valid`` and ``sym_out_start`` repeat the input flags of
a well-formed block after the same E. The slice never stalls and has no
back-pressure.

* ``sym_in_start`` is only read with ``sym_in_valid`` high.
* Between blocks ``sym_out_valid`` is low, and ``sym_out_data`` and
  ``sym_out_phase`` are not specified. ``sym_out_start`` is low whenever
  ``sym_out_valid`` is low.
* A malformed block leaves as the specification states: valid from its start to
  its last pilot word, low after it. A block that ends before its second pilot
  (shorter than P + 1 words) leaves with valid low throughout.
* Malformed blocks never disturb the well-formed blocks around them, however
  many there are, because a block without a second pilot gives its pilot queue
  entry back when it ends.
* The DSP must keep the stream within the setting's envelope. A block shorter
  than P + 1 or 9 words is malformed.

Register ring
-------------

The ring has a 69-bit shift register (SR), 63 hold registers and a request
flag, all on ``ring_clk``. Bit 0 of SR drives ``ring_out``.

==============  ===================================================  ========
register        contents                                             reset
==============  ===================================================  ========
SR[62:0]        setting being shifted, fields as in the table below   0
SR[68:63]       status after a capture, zero otherwise after reset    0
HOLD[62:0]      setting last accepted by ``ring_update``              none
REQUEST         a copied setting is waiting for the core              0
==============  ===================================================  ========

HOLD has no reset, because a ring reset must keep it. It is unknown from
power-up until the first ``ring_update``, and the core runs on its own defaults
until then if the resets keep the power-up order in Resets.

The setting fields, in SR and HOLD:

==============  ========  ==============================================  =======
field           bits      meaning                                         default
==============  ========  ==============================================  =======
spacing         [2:0]     P = 2^(3 + value) words, 0 to 5                  1
residency       [10:3]    k, residency 4k + 2 cycles                       8
offset          [22:11]   f, signed, in symbols                            0
window          [25:23]   W = value + 1 words                              7
step            [30:26]   s, test-phase step in phase units                8
prior12         [38:31]   prior of axis amplitude 12                       0
prior36         [46:39]   prior of axis amplitude 36                       2
prior60         [54:47]   prior of axis amplitude 60                       6
prior84         [62:55]   prior of axis amplitude 84                       14
==============  ========  ==============================================  =======

The status bits, in SR after a capture:

======  =============  =======================================================
bit     name           meaning
======  =============  =======================================================
63      late_pilot     sticky, a word needed a pilot not yet measured
64      overflow       sticky, a pilot found all 32 queue entries in use,
                       which the envelope rules out
65      short_block    sticky, a malformed block or a word outside any block
66      refused        sticky, a setting outside the envelope, or an update
                       while a request was open
67      pending        REQUEST is set. Blocks that end before their second
                       pilot do not clear it (the specification, Applying a
                       setting)
68      defaults       the defaults are applied (after a core reset) and no
                       setting has been applied since
======  =============  =======================================================

Ring commands
~~~~~~~~~~~~~

All three commands act on the same ``ring_clk`` edge and each takes the values
that the registers held before that edge.

=================  ===========================================================
command            effect on the edge
=================  ===========================================================
``ring_shift``     ``SR <= {ring_in, SR[68:1]}``
``ring_capture``   ``SR <= {status, HOLD}``, taking precedence over a shift
``ring_update``    ``HOLD <= SR[62:0]`` and ``REQUEST <= 1``, if REQUEST is 0
                   and the core's acknowledge is not seen; otherwise refused
=================  ===========================================================

A setting is written by shifting 69 bits, bit 0 first, so that the first bit
in ends at SR[0], and then asserting ``ring_update`` for one cycle. A capture is
read by asserting ``ring_capture`` for one cycle and then shifting 69 times,
reading ``ring_out`` before each shift. Through the daisy chain of 64 slices
the host shifts 64 x 69 bits.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* ``ring_update`` and ``ring_capture`` on one edge: HOLD takes the old SR, and SR
  takes the old HOLD with the status.
* ``ring_update`` and ``ring_shift`` on one edge: HOLD takes SR before the shift.
* ``ring_update`` while REQUEST is set or the core's acknowledge is still seen:
  HOLD and REQUEST do not change, and ``refused`` is set in the ring.
* ``ring_capture`` on the edge where a status bit is being set: the capture
  holds the bit's value before that edge. A sticky bit is then seen at the next
  capture. The core sets ``short_block`` by the second ``clk`` edge after the
  last word of a malformed block, or a stray word, is sampled, and ``refused``
  for a setting outside the envelope on the sixth ``clk`` edge after the
  ``ring_update`` edge, the first edge after it being the first (the seventh
  with a late synchronizer), once the hold-off has ended and no earlier setting
  is in flight. The core's bits cross two ring-clock synchronizer stages, so a
  bit set in the core shows in a capture at most four ring cycles later.
* A setting and a block start: a same-k setting takes effect at a block start,
  never inside a block. Blocks that start shortly after the ``ring_update``
  edge, or after the end of the core's hold-off where a core reset came
  first, may use either setting. Every block after that span uses the new
  one. The specification (Applying a setting) gives the span.
* A setting that changes k and sustained traffic: the setting waits, with
  ``pending`` set, until the slice is drained. Blocks keep the old setting
  meanwhile.
* SRAM write and read: the bank written and the bank read in a cycle are always
  two apart, so no bank sees a write and a read together. This holds for every k.

ECO layout
~~~~~~~~~~

The metal-only ECO of the released layout (``cpr_slice_eco2``) has the same
ports, registers and ring commands. It changes one rule: a same-k setting that
waits for a block start is also applied as soon as the slice is drained, as a
setting that changes k is. On that layout:

* After an update on an idle slice, ``pending`` clears by the fifth ring edge
  after the ``ring_update`` edge at B = 6 (the specification, Applying a
  setting, gives the bound), and the next ``ring_update`` is accepted rather
  than refused.
* A ring reset does not drop a setting that has already been applied on a
  drained slice.
* A core reset after such an apply leaves nothing pending, so the host applies
  HOLD again with ``ring_capture`` and then ``ring_update`` on a later edge.

The released layout, the 1.125 GHz grade and the derivative keep the rule
above, under which such a setting stays pending until a block starts.

Resets
------

=========================  =================================================
event                      outcome
=========================  =================================================
``rst_n`` low              data path and pilot queue cleared, every word in
                           flight dropped, setting returned to the defaults,
                           core status bits cleared, ``defaults`` set
``ring_rst_n`` low         SR, REQUEST, the ring's ``refused`` and the status
                           copies cleared. HOLD and the core's applied setting
                           are kept
=========================  =================================================

Each reset is sampled on its own clock, which must run, through a two-flop
synchronizer. It must stay low for at least two rising edges, and acts on the
third edge after it falls, or the fourth with a late synchronizer: from that
edge the core holds ``sym_out_valid`` low and the ring has cleared SR and
REQUEST. Words taken on the first two edges belong to blocks in flight and are
dropped. A port takes its first transfer on the third edge of its clock after
the reset is released, and ignores one on the second. The DSP sends its first
word or ring command on the fourth edge, which leaves one edge for a
synchronizer that releases late.

At power-up both clocks run and both resets are asserted, and ``ring_rst_n`` is
sampled low by a ``ring_clk`` edge at least 3 ring cycles before the core's
hold-off ends. Otherwise the core can take the ring's power-up contents as a
setting.

* A core reset alone in mid-traffic drops the blocks in flight. Any block that
  has words in the slice when the reset is asserted leaves as a prefix or not at
  all. Words that arrive after the release and before the next block start
  belong to no block and are dropped. An open request is handled after the
  release like a new one, so a setting whose acknowledge the ring had not yet
  seen is applied again. The core takes no request, old or new, until its
  hold-off after the release has ended (the specification, Clocks, resets and
  modes), because at power-up the ring can hold a random request until its own
  reset acts. That shows as ``pending`` still set after the reset.
  Otherwise the host applies HOLD again by ``ring_capture`` followed by
  ``ring_update`` on a later edge, since an update copies SR and the capture
  puts HOLD back into SR in every slice of the chain at once.
* A ring reset alone drops an open request. The core does not apply a request
  that it has not yet applied when the request falls, and it keeps its applied
  setting. A block that starts within 3 core cycles of the fall may still take
  the setting, which then stays applied for the blocks after it. A capture on
  the third or fourth ring edge after the release reads the core's status bits
  as 0, because their synchronizers restart.

Scan
----

In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 100 MHz. Chains
0 to 7 hold the flops on ``clk``, and chain 8 those on ``ring_clk``. Chains are
built by the layout flow, so ``scan_out`` is tied low in the RTL. Every scan
flop inverts, because the kit's scan flop has only an inverted output, and the
layout may add inverters between flops. A pattern generator must therefore take
each chain's inversion from the final netlist, as the scan-shift check does. No
chain's last flop, the one that drives ``scan_out``, is a synchronizer's first
stage. Other first stages lie inside the chains or at their start (chain 8
starts with the ring reset synchronizer's first stage).
