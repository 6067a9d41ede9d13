Isbergues-CPR verification
==========================

Reference model and bench vectors
---------------------------------

The reference model, ``model/cpr_model.py``, computes what the slice returns for
a block, bit for bit, from the specification's number formats and data path. It
needs Python 3.11 and its standard library only, and it takes the number of test
phases B (``TEST_PHASES``, 6 to 12) as an argument. The bench never runs the
model. It reads vectors that the generator writes from it beforehand, so the
simulator needs no Python.

Each unit of the data path has its own function, so that a unit's RTL can be
compared on its own:

==========================  ====================================================
unit                        functions
==========================  ====================================================
sine and cosine table       ``sincos``, ``sine``
rotation                    ``rot``, ``quarter_turns``
pilot sequence              ``prbs_bits``, ``pilot_signs``, ``pilot_symbols``
pilot correlator            ``correlate``, ``cordic_phase``, ``pilot_phase``
interpolator                ``interpolate``
blind phase search          ``test_phases``, ``decide``, ``symbol_metric``,
                            ``word_metrics``
window                      ``window_bounds``, ``window_sums``
minimum select and unwrap   ``select``, ``unwrap``, ``search_block``
setting                     ``Setting`` (``pack``, ``unpack``), ``accepted``,
                            ``largest_step``, ``shares_queue``, ``needs_drain``
application, ECO layout     ``application``, in the patched copy of the model
whole block                 ``process_block``, ``run_stream``
==========================  ====================================================

``process_block`` takes a well-formed block's 64-bit input words and a setting
and returns one (data, phase) pair per word. ``run_stream`` applies it to a
cycle stream under one setting and gives the output cycles, with no data for
the words of a malformed block. A block that ends before its second pilot gives
no output cycle at all. The model holds no timing beyond
``E = 4k + 26``, because the bench checks each block at its own start cycle
plus E.

We checked the model on clean blocks. With no noise and no carrier phase every
block at P = 8, 16 and 32 comes out as it was sent, with all phases 0. The
generator repeats that check every time it runs.

Generating the vectors
~~~~~~~~~~~~~~~~~~~~~~

``python3 tests/gen_cases.py --test-phases 6`` writes ``NAME.stim`` and
``NAME.exp`` for every run into ``tests/cases/``. The files depend on B, so
they must be written again whenever ``TEST_PHASES`` changes. Every run has its
own fixed seed, and the output does not change from one call to the next.

The core period is an argument too. ``--core-period`` (default 0.941 ns) sets
where ring commands and reset releases land in core cycles, and ``--suffix``
names the files of another period beside the locked ones. The 1.125 GHz
grade's vectors come from ``python3 tests/gen_cases.py --test-phases 6
--core-period 0.888 --suffix _1g125`` (``NAME_1g125.stim`` and ``.exp``), and
``design_1g125.json`` runs them at 0.888 ns with the same testbench. At the
default the generator writes the locked files byte for byte. The locked
vectors run at 888 ps fail five runs on the RTL, because a setting lands on
other blocks than they expect (R26); the grade's own vectors pass all twelve.

The traffic is built as follows.

* Data symbols are PCS-64QAM points at odd multiples of 12 on each axis. Each
  axis amplitude a is drawn with a weight of ``exp(-0.0003 a^2)``, so on each
  axis the amplitude 84 is about eight times rarer than 12.
* Pilot words carry the QPSK pilots of the pilot sequence at plus or minus 36.
* Every block starts at a new random carrier phase. Within the block the phase
  walks by 0.25 phase units per symbol (Gaussian) on top of a drift of 0.02
  units per symbol.
* Gaussian noise of 3 units per axis is added, and the result is rounded and
  saturated to 8 bits.
* In the ``step`` run each block also carries a phase excursion, a half sine
  of 170 or 200 units that is zero on the block's two pilots, 256 words apart.
  The pilots cannot see it, so the residual after the coarse derotation passes
  the edge of the search in mid-block.

The generator asserts the format's invariants on every file it writes. It
parses each line, checks that every start word has exactly one expected block,
that an exact block has as many words as were driven, and that no two expected
blocks of one alternative overlap at the output. It also stops on a malformed
block that reaches its second pilot under only one of its two settings, and on
a block that would start inside the window of an update that the run means to
place inside one long block. In the ``step`` run it also
asserts that the unwrap acts, with a nonzero quadrant on some words, and that
the output rotation of a turned axis goes beyond 8 bits in both directions, and
prints how often.

Vector format
~~~~~~~~~~~~~

All values are hexadecimal, except counts, cycles and latencies, which are
decimal. A line that starts with ``#`` is a comment, and the first line of each
file says that it is generated. Cycle c is the cycle sampled on the (c + 1)-th
rising edge of ``clk``, counted from the first core line of the ``.stim``.

The ``.stim`` holds the commands of the core-side driver, in order:

===================  ===========================================================
line                 meaning
===================  ===========================================================
``w V S D``          one cycle with ``sym_in_valid`` V, ``sym_in_start`` S and
                     ``sym_in_data`` D (64 bits)
``i N``              N idle cycles
``cr N``             ``rst_n`` low for N cycles with idle inputs. The next line
                     is sampled on the first edge with ``rst_n`` high (e1), and
                     words are accepted from e3
``rr N A``           ``ring_rst_n`` low for N ring cycles. The next ring command
                     starts on ring edge A after the release (3 is the first
                     accepted edge)
``rw H``             shift the 63-bit setting H in (69 bits, bit 0 first, bits
                     [68:63] zero), then one cycle of ``ring_update``
``ru``               one cycle of ``ring_update`` alone
``rk``               one cycle of ``ring_capture`` alone, with no shift
``rc E M [F]``       one cycle of ``ring_capture``, then 69 shifts reading
                     ``ring_out`` before each. The read value must equal E in
                     the bits set in M (69 bits each), or F where it is given,
                     which is the value after the second outcome of a race
``end``              last line
===================  ===========================================================

Ring lines take no core cycles. The core-side driver queues each one when it
reaches it, and the ring-side driver starts it at its next falling edge of
``ring_clk`` once the previous command has finished and one idle ring cycle has
passed.

The ``.exp`` starts with ``k K``, the default residency. Then each block follows
in order of its start cycle C, as ``b C KIND NALT`` and NALT alternatives. Each
alternative is ``a LAT N`` (latency E and word count) followed by N lines of
output data and phase (40 bits), or ``- -`` where the data is not checked.

=====  =========================================================================
kind   what the bench requires
=====  =========================================================================
x      one alternative appears complete, word for word
m      one alternative's valid and start pattern appears, data not checked
d      the block never appears. Its one alternative lists the words as ``- -``
p      the block appears whole, as a prefix or not at all, and any word that
       appears matches alternative 0
e      one alternative appears complete, word for word, and every e block and
       every capture with F in the run shows the same outcome
=====  =========================================================================

A malformed block that ends before its second pilot is d, and a longer one is
m. Where NALT is 2, alternative 0 holds the old setting and alternative 1 the new
one. Once a block has matched alternative 1, every later two-way block must
match it too, so each run has at most one update with two-way blocks. An e block
follows a race, and its alternatives are the setting after the first outcome
and after the second. A capture that reads F shows the second outcome.

Timing rules
~~~~~~~~~~~~

The generator places every ring command in core time from the queue and the
two clocks. Ring rising edges fall at 3.3 ns + 10 ns x n and core edges at
P x (c + 0.5) for the core period P given to the generator (0.941 ns for the
locked vectors, 0.888 ns for the grade's), so a set of vectors holds only for
its own core period. Each
ring edge is known to within a few ring cycles, and every window below takes the
earliest and latest case and adds 3 core cycles at each end. Where a rule leaves
the outcome open, the generator stops with an error rather than guess, and we
move the traffic.

* A setting with the same k, whose pilots can share the queue with those of the
  applied setting, gets two alternatives for every block that starts from its
  ``ring_update`` edge to 64 core cycles after it. After a core reset the span
  starts at the end of the core's hold-off instead, where that comes later.
  The hold-off ends on a known core edge, so no margin is added to it. Blocks
  before the span use the old setting, and blocks after it use the new one. To
  change a setting between two back-to-back blocks without two-way blocks, the
  generator stretches the block that spans this window, so that no block
  starts in it.
* A setting that changes k, or that fails the queue-sharing rule, waits for a
  drain. We take the slice as possibly drained E - 4 cycles after the last
  valid input word and as certainly drained after E + 8. An idle gap between
  these lengths stops the generator while such a setting waits. Every block
  before the gap that applies it uses the old setting and every block after it
  the new one, so none is two-way.
* A block that starts within 64 cycles of the update on a drained slice could
  take either setting, and one that takes the old setting would make the new one
  wait for the next drain. The generator keeps starts out of that span.
* The core takes a request only once its last applied setting has reached every
  unit, and the windows above then count from that time instead of the update
  edge. This holds after a ring reset too, but a refused setting is then
  expected from the update on, because the slice may refuse it at once.
* The request closes within 10 ring cycles after the core's acknowledge. A
  same-k setting is acknowledged once the first block that uses it has left the
  outputs, and a setting applied on a drained slice at once, so an update about
  20 ring cycles later is accepted. An update that may meet a closing request
  stops the generator.
* Around a core reset from cycle R to release cycle R + N, a block that starts
  in that span or on R + N + 1 is d. A block that starts earlier and still has
  an input or output word at R - 2 or later is p. A block that starts on
  R + N + 2 (e3) or later is checked normally, with the defaults.
* A capture masks every bit whose value may change in the four ring cycles
  before it. A core status bit is taken as set anywhere from its cause to E + 40
  cycles later, and a refused setting from the ``ring_update`` edge to 64 cycles
  later. ``pending`` is checked before the first update of a run, and after a
  race where every request has certainly opened or closed. ``late_pilot`` is
  masked once a malformed block has been sent.
* A capture on ring edge 3 or 4 after a ring reset is checked to read every
  status bit as 0, because the synchronizers restart and the reset clears the
  request. One that starts on edge 2 is ignored and reads zeros.
* A ring reset clears the request on the third ring edge from its first, after
  its two synchronizer stages, and a start up to 3 core cycles after that may
  still take a waiting setting. A start in that span stops the generator,
  unless the run places it there on purpose. The ring must then be idle, so
  that the reset's first edge is known exactly.
* The acknowledge of a same-k setting rises two edges after the first word of
  its first block reaches the output registers. After a core reset an open
  request is taken again once the hold-off has ended, and the 64-cycle rule
  counts from the end of the hold-off.
* A run with a race is worked out twice, with the setting left out and with it
  taken. Blocks that come out differently are e, with one alternative from
  each, and a capture that differs gets F.

Runs
~~~~

Every run starts with ``cr 4``, ``rr 2 3`` and 12 idle cycles. A ring write
takes about 750 core cycles, so a setting written at the start is in use from
about cycle 870. Each run is about 500 to 9,400 core cycles long.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - run
     - contents
     - finding
   * - ``workload``
     - About 900 words of back-to-back well-formed blocks (17 to 65 words)
       with the default setting and valid in every cycle. The bench takes its
       three figures from it.
     - none
   * - ``corners``
     - Blocks of corner points (plus or minus 84 on both axes) and blocks of
       all 64 points at carrier phases of 0, 22.5, 45, 135 and -22.5 degrees,
       without noise and with noise of 2 units. The generator also asserts
       that every output data symbol re-slices to the point that was sent.
     - DR-1
   * - ``envelope``
     - Both ends of the envelope at P = 8 and k = 8 with back-to-back 9-word
       blocks, first f = +45 (``D = P + ceil(f / 4) + 16``) and then f = -393
       (``D + ceil(-f / 4) = 15 (P + 1)``). Between them k = 4 at f = 0
       (D = 20) is refused while the f = +45 blocks go on, and a capture shows
       ``refused``. The change to f = -393 sits exactly on the queue-sharing
       limit, so it is applied at a block start. Then f = -397 must be
       refused, and the blocks keep f = -393. Last, k = 5 at f = 0
       (``D = 24 = P + 16``) is applied after a drain and carries back-to-back
       9-word blocks. The last capture shows ``refused`` with ``late_pilot``
       clear.
     - DR-6, DR-27
   * - ``short_block``
     - At P = 8 and W = 8, the blocks 9, 1 and 9 words long, a 5-word block
       between well-formed ones, a block with a 3-cycle gap followed by stray
       words, and a 13-word block that does not end on a pilot. The 1-word and
       5-word blocks end before their second pilot and are d. The capture
       shows ``short_block``.
     - DR-7
   * - ``update``
     - A same-k setting written in mid-traffic with two-way blocks around it,
       then ``ru`` while the request is still open. The capture shows
       ``refused`` and the first setting in the hold registers. Then W goes
       from 4 to 8, from 8 to 1 and back to 8, each update inside a long block,
       so that the last block under the old W and the first under the new one
       are back to back. Then P = 256 and k = 191 (D = 768) is applied after a
       drain, with back-to-back 257-word blocks. A same-k setting S1 is
       applied at the fifth of them, and S2 is shifted in while blocks under
       both settings are in the buffer. Its update comes 6 cycles after the
       latest close of S1's request, and S2 is applied four blocks after S1.
       The three settings differ in offset, step, W and prior, and the
       generator asserts that each of these blocks comes out differently under
       the other two. The last capture shows S2 in the hold registers.
     - DR-5, DR-23, DR-26
   * - ``core_reset``
     - A core reset in the middle of a block (p blocks), a start on the second
       edge after release (d) and a block after it, then an idle core reset
       with a block on e3. ``ru`` then applies the held setting again, and the
       capture before any block starts shows ``defaults`` and the held
       setting. That capture shifts zeros in. After a second idle core reset,
       ``rk`` and ``ru`` apply the held setting again, which the blocks after
       them and the next capture show. That capture leaves zeros too, and
       after a third idle core reset a ``ru`` alone, inside the hold-off,
       copies them into the hold registers. The core refuses k = 0 after the
       hold-off, the blocks after it keep the defaults, and the capture shows
       a zero HOLD with ``refused`` and ``defaults``. Then P = 8 is written
       so that its ``ring_update`` edge is the first ring edge after a fourth
       core reset's release, 0.26 core cycles after ``rst_n`` rises. A
       33-word P = 16 block starts on e3, inside the hold-off, and keeps the
       defaults. P = 8 blocks of 9 to 25 words follow back to back from e130,
       the first start that the specification gives the new setting, each
       checked word for word (at P = 16 a 9-word block would never leave).
       The capture after them shows P = 8 in the hold registers with
       ``defaults`` and ``short_block`` clear. Last, a same-k setting is
       applied at a block start, and a core reset follows 1.4 ns after the
       edge that raises its acknowledge, before any ring edge can sample it.
       The nine blocks after the reset are e, and two captures carry F:
       either the defaults stay with ``pending`` clear, or ``pending`` is set
       in the first capture and the setting is applied again.
     - DR-5, DR-9, DR-16, DR-19, DR-25, DR-28
   * - ``ring_reset``
     - A k-changing setting held open by sustained traffic, then a ring reset.
       Blocks after the next drain keep k = 8. A capture on ring edge 3 after
       the reset returns the hold registers with every status bit 0, and one
       on edge 2 after a second ring reset reads zeros. Then P = 64 and
       k = 239 (E = 982) are applied on an idle slice, and a same-k setting S1
       is applied at the first block start after its 64-cycle span. A ring
       reset 7 cycles into that block drops the request, and a setting S2 is
       written at once. Its update comes about 180 cycles before S1 has
       reached every unit, and the three blocks that start in that time must
       keep S1. Blocks around S2's own span are two-way, and a capture shows
       S2 in the hold registers. Last, a same-k setting S3 waits with no block
       start, and a ring reset drops it more than 20 cycles before the next
       start, so the blocks keep S2. S3 is written again, and a second ring
       reset clears its request 2.8 core cycles before the next start. That
       block and the ten after it are e, and the last capture shows S3 in the
       hold registers with ``pending`` clear.
     - DR-5, DR-9, DR-17, DR-19
   * - ``idle_reset``
     - Default traffic ending with a malformed block and stray words, an idle
       gap, a core reset with no traffic, then blocks checked exactly.
     - DR-8
   * - ``step``
     - P = 256 and k = 67 with the largest legal step,
       ``min(31, floor(255 / (B - 1)))``. At B = 8 every 5-bit step is legal,
       and s = 31 gives a span of 217, so the unwrap can act. The k change is
       applied on an idle slice, and a ``ru`` 19 ring cycles after it is
       accepted, which the capture shows with ``refused`` clear. Four blocks
       of 257 words with excursions of plus and minus 170 and 200 units
       follow. In every sixteenth word with a nonzero quadrant one lane is
       set to the corner of the input range that drives a turned axis of the
       output rotation past 8 bits, so that the clamp to -127 to 127 acts. At
       B = 6 the quadrant is nonzero on 452 of the 1,028 words, and 14 words
       carry such an axis (7 above 127 and 7 below -128). From B = 10 on, a
       step one unit above the limit is written
       next and refused, and a last capture shows ``refused``. Below B = 10
       no 5-bit step lies above the limit, so the refusal is not tested.
     - DR-10
   * - ``spacing``
     - P = 16 and W = 8 with gaps of 1 to 40 cycles, then P = 8 and W = 1, then
       P = 256 with k = 67 (``D = 272``), a k change applied after a drain.
       Then k = 192 at P = 256, which only the address rule refuses
       (``D + P = 1028``). The capture shows ``refused``, and the last
       blocks keep k = 67.
     - DR-6
   * - ``offset``
     - f = -500 at P = 16, with two-way blocks around its update, then
       f = +48 at P = 8. The second setting keeps k but fails the
       queue-sharing rule against the first (161 words against 135), so it
       waits while P = 16 traffic with gaps of up to 40 cycles goes on past
       its update, and it is applied in an idle gap of E + 30 cycles. Last,
       f = -6 at P = 16 is applied in an idle gap. The second word of each
       block then straddles its first pilot, and the pilot two ahead is not
       yet measured when that word is read. The capture shows ``late_pilot``
       clear.
     - DR-6
   * - ``overflow``
     - At the defaults, 33 one-word blocks and a 17-word block back to back,
       the one-word blocks d and the 17-word block x. Then P = 32 and
       k = 100 with f = +96 and a drift of 0.1 units per symbol,
       which leaves most words on test phase 0. A same-k setting is applied
       at a block start, and a ring reset follows while the old blocks are
       still in the buffer. The ``ru`` after it loads the cleared shift
       register and is refused. A change to P = 8 and k = 32 (D = 132) is
       taken while P = 32 traffic goes on and is applied in the idle gap
       after it. Then a 9-word block, forty 1-word blocks and a 9-word block
       follow back to back, then the same with one idle cycle between the
       1-word blocks, then forty 8-word blocks between 9-word blocks. The
       short blocks are d and every well-formed block is checked exactly.
       Back-to-back 9-word blocks then fill the queue to its bound. The
       capture shows ``short_block`` and ``refused`` with ``overflow`` clear.
     - DR-18, DR-24

``rc`` always shifts the register out, so a capture followed by an update on a
later edge, with no shift between, is written as ``rk``. In ``core_reset`` it
follows an idle core reset. The update then applies HOLD again, the blocks after
it take the held setting, and the capture after them shows it with ``defaults``
clear.

The DR-1 check was seen to fail on a bad input. With the generator's grid set
to odd multiples of 16, the ``corners`` run stopped with 198 words that did not
re-slice, among them the corner blocks at 45 and 135 degrees. The unwrap check
stopped the ``step`` run when its excursions were set to 0 ("the unwrap never
acts in 4 blocks"). With the queue-sharing rule left out of the model, the
``offset`` vectors failed in the simulator at the first block after the second
update's 64-cycle span, which the model had given the new setting. An RTL copy
that acknowledged a setting on a drained slice only after the next block had
left the outputs failed the ``step`` run at its first capture, with ``pending``
and ``refused`` set. An RTL copy that clamps a turned axis at -128, as an
unturned one, failed ``step`` with 6 errors, the first an output of ``80``
where ``81`` was expected, while the ``step`` vectors without full-scale
symbols passed on it. An RTL copy whose setting check does not wait for the
busy bank failed ``ring_reset`` at the first block after S2's update, and the
other eleven runs passed on it. With ``rk`` removed from ``core_reset``, the
bench failed at the first block after the update. In a copy of the generator
whose window ends 64 cycles after the ``ring_update`` edge whatever the
hold-off, as the rule read before DR-28, the first P = 8 block after the fourth
core reset of ``core_reset`` starts on e68, 67 cycles after the update edge
and 9 cycles before the first start that the RTL gives the new setting. The
bench then failed with that block never complete and the next capture reading
``short_block`` set. A scratch copy of the bench that printed the core's start
bank showed it switching on e76 after that reset in ``core_reset`` at B = 6,
and on e82 with the RTL and vectors at B = 12, so the first start with the new
setting comes 53 and 47 cycles before e130.

The first part of the ``overflow`` run, up to its change to k = 32, is
unchanged, and it was seen to fail on an RTL mutant that writes the refused
setting into the busy bank, so that the old blocks lose test phase 0. We did
not run that mutant on the present vectors. We ran the short blocks on the RTL
from before short blocks gave their queue entries back. That RTL failed at the
first 1-word block, which it still sends out as one valid word, and
``short_block`` failed the same way. With the expectation of that time
(such a block leaves as one unchecked word) it still failed ``overflow``. The
capture read ``overflow`` set, and the 9-word block after the forty
back-to-back 1-word blocks never appeared, nor did any well-formed block up to
the next variant. The variant with idle cycles failed the same way. The
variant with 8-word blocks, which hold fewer entries at a time, passed. The
present RTL passes all twelve runs.

A mutant of the late-pilot check that asks for the pilot two ahead of a word
whose first lane lies before its block's first pilot (``span_interp0`` inverted
in ``need2``) survived the other runs. The last part of ``offset`` was written
for it, and the mutant failed there, with ``late_pilot`` set in the capture.

The generator's newer checks each stopped it on a bad input. A 9-word block in
the update window between P = 16 and P = 8 gave "has a second pilot under one
setting only". Traffic started inside a same-k update window gave "starts in
the window". With the third P = 256 setting of ``update`` made equal to the
second it stopped with "is the same under two settings", and with k = 6 in
place of k = 5 the ``envelope`` run stopped at its ``D = P + G`` assertion.

The race checks were seen to fail as well. With the two alternatives of the
second e block of ``ring_reset`` swapped, the run failed with that block showing
the first outcome after the racing block had shown the second. With E and F of
the last capture of ``core_reset`` swapped, that capture showed the second
outcome against the blocks' first. An RTL copy that reverts a waiting setting
whenever its request falls, even on a start that has already switched the
bank, failed ``ring_reset``: the racing block came out with S3 and the next one
with S2. An RTL copy whose core reset also clears the acknowledge passed
``core_reset`` with the second outcome, ``pending`` set in the first capture.
Without the race marked, the generator stopped ``ring_reset`` with "ring reset
may meet the application of a setting" and ``core_reset`` with "core reset
while a setting is staged", and with S3 equal to S2 it stopped with "the race
shows in no block". On the RTL from before DR-24 the DR-18 block of
``overflow`` never appeared, and the capture read ``overflow`` set.

Pilot lead
~~~~~~~~~~

The specification reserves G = 16 cycles for the pilot lead and states that the
RTL needs 11. We measured the need in copies of the RTL and the model in which
G was lowered to 8 (the constant of the setting check in ``cpr_config.sv`` and
``PILOT_LEAD`` in the model). Each run applied one setting at P = 8 on an idle
slice, then sent 400 cycles of back-to-back 9-word blocks and 200 cycles of
blocks of 9 to 25 words, and ended with a capture. The lead is
``D - P - ceil(f / 4)``.

====  ===================================  ===================================
lead  settings (k, f)                      result
====  ===================================  ===================================
12    (4, 0), (5, 13), (5, 16)             pass
11    (5, 17), (5, 20), (6, 36)            pass
10    (5, 21)                              ``late_pilot`` set, data exact
10    (5, 24), (6, 40)                     ``late_pilot`` set, 6 and 4 blocks
                                           of 17 or 25 words wrong
9     (5, 25), (5, 28)                     ``late_pilot`` set, 8 blocks wrong
8     (3, 0)                               ``late_pilot`` set, 56 blocks wrong
====  ===================================  ===================================

The RTL therefore needs exactly 11 cycles, and G = 16 leaves 5. These runs are
not among the twelve.

Pilot queue occupancy
~~~~~~~~~~~~~~~~~~~~~

Built with ``QUEUE_PROBE`` defined, the bench also checks the specification's
occupancy bound N of the pilot queue in every run. On every falling edge of
``clk`` outside reset it takes the entries in use as the queue's write pointer
less the read side's keep pointer, modulo 64, as the RTL holds them. A keep
pointer ahead of the write pointer therefore reads as 33 or more. The bound is
worked out from both setting banks and the applied k, with the smaller spacing
and the larger reach back R, and capped at the envelope's 31. That covers any
pair of settings in flight, and a bank that no block uses any more can only
loosen it. A breach stops the run with ``$error``, and every run prints
``BENCH queue occupancy max N of bound B`` before its verdict, with B the bound
in force when the maximum was first reached.

The probe reads signals inside ``dut``, and sign-off's design check rejects a
bench that reaches inside the design. Sign-off therefore builds the bench
without it, and each run then prints ``BENCH queue occupancy not probed in this
build``. ``make queue_probe`` builds the bench with the define in the simulator
and runs all twelve runs (``scripts/queue_probe.py``). It fails on a failed run,
on a run without the occupancy line, and on a maximum above its bound, and it
is part of ``make ci`` and of the own checks of ``make signoff``. For the
1.125 GHz grade (``GRADE=1g125``) it runs the grade's twelve runs at 888 ps from
``design_1g125.json``. With the cap
lowered to 30 in a scratch copy of the bench it failed ``ring_reset`` and
``overflow``, and with the probe left out it failed all twelve runs.

=================  =======  =====
run                highest  bound
=================  =======  =====
``workload``       5        5
``corners``        4        5
``envelope``       9        9
``short_block``    8        9
``update``         7        31
``core_reset``     8        9
``ring_reset``     31       31
``idle_reset``     5        5
``step``           5        5
``spacing``        7        9
``offset``         7        21
``overflow``       31       31
=================  =======  =====

The bound is reached in ``overflow`` (P = 8, D = 132) and ``ring_reset``
(P = 64, D = 960) by back-to-back blocks of P + 1 words. In ``update`` and
``offset`` a bank left from an earlier setting loosens it. Longer streams
outside the twelve runs reached 31 and no more with back-to-back shortest blocks
at P = 8 with D = 132 and f = 0 or -12, at P = 16 with D = 252, at P = 64 with
D = 956 and f = -16, and with P = 16 blocks at f = -12 followed by P = 8 blocks
at the same k. Blocks of 9 to 233 words at P = 8, D = 24 and f = -444 reached
19, and random mixes of well-formed, malformed and short blocks at P = 8 with
D = 132 or 124 reached 25 to 29.

With the cap lowered to 30, ``overflow`` and ``ring_reset`` stopped with 31
entries in use. On the RTL from before DR-24, ``overflow`` stopped at cycle 42
with 6 entries in use against a bound of 5, among the one-word blocks at the
defaults.

Open values and strict equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of release 1.0 read ``position_valid``, ``position_counted``,
``position_parity`` and ``position_metric``, each [8:0], at the 4-bit index
``owner_leave[p]`` (SV-276), and read ``cfg_window`` inside a function
(SV-222). The index lies between 5 and 8 in every reachable state, but the
reads at 9 to 15 were open values, and the equivalence check of that release
took the reference's x as a don't-care throughout the proof. Release 1.1 fixed
the window by an ECO on the routed database: the leaving word is read from
16-entry copies of the arrays whose entries past position 8 are zero,
``cfg_window`` is passed to ``window_length``, and the claiming start's bank is
taken inside the claim loop. That release proved the patched window equal to
the released one from reset (R18). Since release 1.2 the fixed window is the
RTL, and synthesis gives neither warning.

Every equivalence run of the project now keeps the reference's x free, in CI
(``make equiv``, on the placed netlist) as in the sign-off target (``make
final_equiv``, on the routed netlist of the hand-off views, with its register
copies merged into their registers). The run stops
before the proof if the RTL reads past an end, reads a signal inside a
function, or leaves z, an undriven net or a case pragma. The only open values
left are x defaults that the reference writer gives to if and else-if chains
whose registers otherwise hold, in ``cpr_ring``, ``cpr_config``,
``cpr_pilot_queue`` and ``cpr_interpolator``. Each sits behind the register's
enable, so the register keeps its value there. A free x must match either
value, so a reachable one would fail the proof. R19's strict proof of the whole
netlist of release 1.1 passed with them, and so does every strict run since.
The RTL of those units is left as it is.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks run the twelve runs above. They reach
99.4% of the RTL's lines (1,020 of 1,026) and 98.5% of its branches (520 of
528), and catch 29 of the 30 mutants drawn over all modules and 17 of the 20
drawn in control logic, against bars of 26 and 14. Four mutants survive. We
compared the RTL with a patched copy of each on all twelve runs, printing the
valid outputs in every cycle, and found no word that differs.

* ``cpr_pilot_queue.sv:81``, a bit of ``keep_ptr`` stuck at 0, marks up to two
  free entries just behind the keep pointer as used. A valid word only reads
  entries from the keep pointer up to about 15 ahead of it, so the stale entries
  are never consulted for one, and only the outputs while ``sym_out_valid`` is
  low differ.
* ``cpr_pilot_queue.sv:117``, ``write_entry`` of entry 1 stuck at 1, rewrites
  that entry's bank when its phase arrives or it is marked last. The bank is
  read only from a block's first entry, and a block that keeps its first entry
  has at least 9 words, so the input registers still hold that block when its
  first phase arrives.
* ``cpr_interpolator.sv:101``, ``take_word`` inverted in the logic of
  ``seq_ptr``, keeps the sequencer from dropping an entry whose address has
  gone by outside a block. Only pilots that a full queue dropped left such
  entries, and inside the envelope the occupancy bound keeps an entry free
  with any traffic, which the probe build checks in every run. The branch is
  one of the two that coverage lists as never taken in ``cpr_interpolator.sv``.
* ``cpr_derotator.sv:27``, the derotator's clock-gate enable stuck at 1, keeps
  stale words moving after a block ends. Only ``sym_out_data`` and
  ``sym_out_phase`` change, and only while ``sym_out_valid`` is low.

The specification leaves the data outputs unspecified while ``sym_out_valid`` is
low, so no run can tell the first and last from the RTL. The third sits in a
guard that the envelope makes unreachable, like the ``overflow`` flag itself.
The design is not changed to remove them.

Own checks
----------

Sign-off covers the bench, equivalence, timing, the electrical checks and the
layout. Scripts of our own cover what it does not measure. Each runs from
the repository root through a target in ``scripts/checks.mk``, prints its
figures and exits with 1 on a miss. A missing input, a line it cannot read, a
tool that crashes or a time-out is a failure too.

=========================  ========================================  ==========================================
target                     scripts                                   limit
=========================  ========================================  ==========================================
``make scan_shift``        ``scan_shift.py``, ``scan_shift_tb.sv``   every chain shifts at its traced length
``make reset_x``           ``reset_x.py``, ``reset_x_tb.sv``         no control output unknown after reset
``make layout_figures``    ``report_layout.tcl``,                    SLVT at most 25% of cells, refine fanout
                           ``layout_figures.py``                     at most 24, stage slacks within 141 ps
``make queue_probe``       ``queue_probe.py``                        queue occupancy within its bound in every
                                                                     run
``make scan_enable``       ``report_scan_enable.tcl``                none, reported at SS and FF
``make clock_views``       ``clock_views.py``                        the derivative's ``clk`` within 10 ps and
                                                                     10% of the released views, the
                                                                     rectangle's printed alone
=========================  ========================================  ==========================================

``make own_checks`` runs all of them on ``build/flow``. ``CHECK_NETLIST``,
``CHECK_DB``, ``CHECK_START_DB`` and ``CHECK_SPEF`` point them at another stage,
such as the routed database with its extracted parasitics. Their output goes to
``build/checks``.

Scan shift
~~~~~~~~~~

The cell models are written at run time from the kit's Liberty functions by
Yosys (``read_liberty``, then ``write_verilog``). Yosys gives no model for the
kit's clock gates, so every size that the clock-tree stage may choose (ICGx1 to
ICGx5) and the SRAM take the models in ``tb/models``. Cells that have no pins in
the netlist (taps, fill) get empty modules, and a cell with pins and no model
stops the check.

The script first traces each chain in the netlist, from ``scan_in[n]`` through
buffers and inverters to ``scan_out[n]``, and counts its flops and inversions.
Every SDFHx1 inverts, because it has only QN. We require that:

* each chain ends on its own scan output,
* every scan flop lies on exactly one chain,
* chains 0 to 7 hold only flops clocked from ``clk``, and chain 8 only flops
  clocked from ``ring_clk``.

The harness then holds ``scan_en`` at 1 and shifts random bits into all nine
inputs at 10 ns, first with ``clk`` alone running and then with ``ring_clk``
alone. The run is four-state, so an unknown bit matches nothing. A chain's
measured length is the smallest delay after which every output bit equals the
input bit, true or inverted. It must equal the traced flop count, with the
traced inversion, and the chain must hold still while the other clock runs. A
chain that strays into the other domain stops shifting and fails.

Reset X
~~~~~~~

The harness drives every input to a known value and starts the slice from an
unknown state, with ``rst_n`` low for 8 core cycles and ``ring_rst_n`` low for 4
ring cycles. It sends two blocks of 17 words and checks ``sym_out_valid`` and
``sym_out_start`` before every core edge from the release on, for 1,000 core
cycles. On the ring side it checks ``ring_out`` for 12 ring cycles after the
release. A capture then reads the status bits [68:63], which carry the request
(``pending``), ``defaults`` and the core's sticky bits, and every one must be
known. The hold registers in bits [62:0] are read but not judged, because they
have no reset.

The same harness runs on the RTL of ``design.json`` and on the netlist, the
latter with the cell models of the scan shift.

Layout figures
~~~~~~~~~~~~~~

The router runs ``report_layout.tcl`` twice, on the floorplan database for its
area alone and on the placed or routed database with the functional
constraints. ``layout_figures.py`` reads both reports and prints each figure as
``FIGURE name value``, then a ``MISS`` line for each miss.

=================================  ================================================  ============
figure                             measured as                                       limit
=================================  ================================================  ============
``slvt_share_pct``                 SLVT cells among cells with a Liberty view        25
``clock_skew_CLOCK_ps``            spread of clock arrival over the clock's flops    none
``refine_fanout_max``              most pins that a refine-path register reaches     24
                                   through buffers and inverters
``refine_net_fanout_max``          most pins on a refine-path register's own net     none
``stage_slack_ROW_ps``             worst setup slack at the D pins of the row        none
``stage_slack_spread_ps``          best row less worst row                           141
``utilization_start_pct``          cell area over the free L area, floorplan         none
``utilization_final_pct``          the same in the given database, spare cells out   none
``utilization_final_with_``        the same with the spare cells                     none
``spares_pct``
``spare_cells``                    cells whose names start with ``spare_``           none
``spare_area_um2``                 their area                                        none
=================================  ================================================  ============

The refine-path registers are the scan flops under ``u_derotator``,
``u_test_rotator``, ``u_metric``, ``u_window``, ``u_min_select`` and
``u_output``, and the read side's ``u_interpolator.rd_*``, ``u_buffer.read_*``
and ``u_buffer.bank_*``, which hold the coarse phase, sine and cosine that all
four lanes read, the bank select and the SRAM controls. ``report_layout.tcl``
takes the list and the load count from ``flow/loads.tcl``, the file that the
clone stage and the router's load check read, so the figures cover every
register that the flow may clone.
The derivative's buffer has registers of its own on the read side: the macro
controls ``u_buffer.macro_*``, the hold controls ``u_buffer.hold_load`` and
``u_buffer.hold_macro``, which reach all 64 bits of the held odd word, and that
word, ``u_buffer.odd_hold``. Its list adds these to the released one, and the
flow passes it to every stage and report as ``REFINE_LIST``
(``flow/refine_registers_2x128.txt``). ``u_buffer.write_addr`` is in neither
list, although each of its bits drives 40 to 42 loads in the derivative's
routed layout, because it addresses the writes and the pilot queue and is no
refine-path register.
Synthesis puts an inverter behind most flops, because the scan flop has only
QN, and that inverter drives the real loads. The fanout therefore counts input
pins and output ports through buffers and inverters, hold and clock cells
included, so that neither the inverter nor a repair buffer tree hides a
broadcast register. The pins on the register's own net are printed beside it.

Each register belongs to the row of the specification's refine pipeline table
whose cycles include the cycle in which it loads, counting the SRAM read edge as
cycle 0. The script holds this as a table of name patterns, agreed with the RTL:

* the rotator's products, sums and rounded results load in the first, second
  and third cycle of their row,
* in ``u_output`` the half products, whole products and sums load in cycles 19,
  20 and 21, and the output registers in cycle 22,
* the minimum select's compare halves and final candidates load in cycle 17,
  and the unwrap's loop register, phase sums, ``lane_sin`` and ``lane_cos`` in
  cycle 18, the quadrant unwrap's,
* flag, held-word, coarse-phase, phase and quadrant pipes map by their index,
* every register of ``u_window`` is in the window row, because its older line
  positions only keep words for the subtraction,
* the read side's registers load at the read edge (``rd_*`` and
  ``read_select``) or the cycle before it (``read_bank`` and the bank
  controls), and are in the read row, whose bank select and coarse products
  they drive,
* in the derivative's buffer the macro controls and ``read_word`` load in the
  cycle before the read edge, ``read_select`` and the hold controls at it, and
  ``odd_hold`` in cycle 1, so all of them are in the read row.

A register that no pattern matches is a miss, so a renamed or added stage
register is seen at once.

Until a clock tree is built, one clock net reaches thousands of pins and
propagated latencies mean nothing. The script then keeps the clocks ideal and
reports no skew. It takes the tree as built once the largest clock net has at
most 200 pins. Without ``CHECK_SPEF`` the parasitics are estimated from the
placement.

The starting utilization counts the cells of the floorplan database, scan flops
included, over the area that the notch, the SRAMs and their halos leave free.
The outline is sized for 53% of that area, with no allowance for hold buffers,
and the script reports a miss when the figure lies more than 0.5 points from
53%. R11 read 53.0% at the start and 57.0% in the routed database.

Spare cells
~~~~~~~~~~~

The floorplan check (``make check``, on the placed DEF) holds the spare cells
to the specification's rules. Every cell named ``spare_`` must follow the
pattern ``spare_cCC_rRR_KIND``, every cluster must hold the same mix with one
scan flop and one tie cell, every spare cell must be fixed, and each cluster
must be one unbroken row segment in the row of its grid point, within 1 um of
it, clear of the SRAMs, their halos and channel and of the notch. Every grid
point with room for a cluster must hold one. Every gate input and the flop's D
must be on the cluster's tie net, which reaches nothing else, no gate output
may drive a load, and every spare flop must lie in exactly one chain on
``clk``. The check counts the spares apart from the function's cells.

A small fix is mapped onto the spares by script on the routed database. The
new gates are taken from the clusters nearest to the cone being changed, and
each used cell's pins are moved from the tie net to the fix's nets. The flop's
D and QN loads are rewired the same way, and it stays in its chain. The
function's cells keep their places, only the touched nets are routed again,
and the cells and wires are then checked as in any run. The ECO layout of
release 1.6 is the first such fix (The metal-only ECO, below). Its sign-off
configuration keeps, under ``[frozen]``, ``ports``, ``clock_tree``,
``placement``, ``base_layers``, ``pins``, ``pin_order`` and ``outline``, and
the layers V7, M8, V8 and M9. Its goals allow no cell added, removed, moved or
resized and at most 10 nets rerouted. M1 is not listed, because the frozen
check counts the V1 cuts of the signal wires on M1, and every used spare
output and every input taken off its tie changes one. The GDS comparison holds
M1 instead. ``logic`` is not kept, because the fix changes the logic on
purpose, and the routed netlist goes to the strict equivalence check against
the patched RTL.

Vt recovery and power
~~~~~~~~~~~~~~~~~~~~~

The Vt recovery stage after routing checks its own rules and stops on a miss.
The floor is the worst setup slack at SS before the stage, and every swapped
cell, its drivers and its loads must keep the floor plus 10 ps at their output
pins. The block's worst slack may not fall below the floor, the slew and
capacitance violations may not grow, and hold at FF, in separate sessions for
the functional and shift constraints, may not fall by more than 1 ps or below
zero. Sign-off then times the swapped database in full.

``make power_breakdown`` reruns the sign-off's power in one timing session per
corner, each with that corner's views of all three flavours, and stops if the
TT session's logic total differs from the sign-off's instance table by more
than 1%, or if its classes do not add up to the logic total within 1%. ``make
enable_registers`` finds the registers with a load enable in the RTL, counts
their loads in a probed simulation of the workload, and stops if that run fails
or if an enable it found is not seen in the simulation.

Register polarity was tried on the synthesized netlist and left out. The
strict equivalence check found no relation between the registers of a netlist
with 1,102 registers flipped, and refused every job form that lets a register
hold its complement, so synthesis keeps every register at its RTL polarity.
The sign-off RTL check was not tried on that netlist.

How each was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~

* Scan shift. In a copy of the placed netlist, the SI pin of
  ``u_window.accumulator[100]`` was moved to that flop's own D net
  (``_060548_`` in the netlist of that run)::

      sed '/\\u_window.accumulator\[100\]\$_SDFF_PP0_ /,/;/s/\.SI([^)]*)/.SI(_060548_)/' \
        build/flow/3_place.v > build/checks/scan_broken.v

  Chain 1 then traced only 35 flops, 1,243 scan flops lay on no chain, and in
  the simulation the pattern never came out of ``scan_out[1]``. The other eight
  chains passed, and the script exited with 1.
* Reset X. With ``valid_pipe <= '0`` taken out of a copy of
  ``cpr_output.sv``, the RTL run found ``sym_out_valid`` unknown in 24 core
  cycles after the release and exited with 1. The netlist run passed.
* Layout figures. The placed database misses on its own. Its stage slacks
  spread over 279 ps (test rotation 21 ps, output 300 ps), and 139 refine-path
  registers reach more than 24 pins, most of them the derotated word and the
  held word that feed the multipliers. A report cut off after 5,000 lines
  stopped the script as ending early, and a register renamed in the report was
  flagged as mapping to no stage.
* Floorplan check of the spare cells. ``make check_cases`` spoils four copies
  of the placed DEF with the sed scripts in ``tests/cases/floorplan`` and
  requires the check to fail on each with the line that the script names. In
  R20 each failed as it should: a NAND2 moved to y = 0 left its cluster's row,
  a NAND2 input taken off the tie net was found untied, a spare XOR written as
  PLACED was found unfixed, and a cluster removed from its grid point left a
  grid point with room and no cluster (and broke a chain). A case that spoils
  nothing is reported as a miss.
* Vt recovery. In a scratch copy with the step that undoes a swap taken out,
  the stage swapped 40,541 cells and stopped with "a path through a swapped
  cell has 32.12 ps, below the floor of 32.12 ps plus the guard of 10 ps"
  (exit 2), and wrote no stamp.
* Starting utilization. With the limit set to 52.9% in a scratch copy of the
  floorplan script, the netlist of 1.2 (52.99%) stopped the floorplan with
  "lies above 0.529 in the fixed outline" (exit 1).
* Power breakdown. With the sign-off's instance table cut off at 5 MB, the
  script stopped on the cut line (exit 1).
* Registers with a load enable. A missing instance table, a table line with too
  few fields, a failed simulator run and a probe built one group short ("1
  enables not seen in the simulation") each stopped the script (exit 1).

The derivative with two 256 x 128 SRAMs
---------------------------------------

The derivative's configuration (``cpr_slice_2x128``) runs the same twelve bench runs on the same
locked vectors, with its own design file, which lists ``rtl_2x128/cpr_symbol_buffer.sv`` and
``rtl_2x128/cpr_sram_row.sv`` in place of the released buffer and SRAM wrapper, and its own SRAM
model (``tb_2x128/models/fakeram_256x128.sv``, written for the project: a write replaces the row,
and the read output holds between reads). The testbench and vectors do not change. In R32 the bench
passed on the RTL (16 of 16 items) and on both netlists from three random starts and from all ones
(24 of 24), coverage reached 99.42% of lines and 98.50% of branches, and the mutants check caught 29
of 30 and 17 of 20. The four survivors are the ones explained above, in units that the derivative
shares; none lies in its buffer. The routed netlist is proved equal to the RTL by
``make final_equiv``.

Two buffers side by side
~~~~~~~~~~~~~~~~~~~~~~~~

``make buffer_pair`` (``scripts/buffer_pair.py``, ``scripts/buffer_pair_tb.sv``) runs the
released and the derivative's ``cpr_symbol_buffer`` on the same random stream, each with its own
SRAM wrapper and model. The derivative's copy is renamed at run time, so both modules stand in one
build. The stream has gaps of every length from 1 to 40 and longer ones, blocks that start on even
and on odd addresses, even-start blocks of odd length followed by a gap (the case of DR-63), core
resets at random cycles (some right after a valid even word), and changes of k with the drain
that the specification asks for, through k = 5 and k = 239. On every cycle whose word was written
valid, the bench compares ``rd_word`` of the two buffers and with the word written, and it checks
the derivative's macro pins against the bank schedule: no macro sees two accesses in one cycle,
and each access is the one that the schedule puts on that cycle. The run fails if any count it
needs (k = 5 and k = 239, closing even words read, resets after a valid even word) stays at zero.

Three faults in ``tests/cases/buffer_faults`` are planted by sed in copies of the derivative's buffer,
and each must fail the bench. In CI's run of commit 3420ea0:

::

  BENCH counts: 19145 words compared, 102 closing even words read, 27 resets (15 after a valid
    even word), 15 k changes, 94 even-start blocks of odd length before a gap, 107 odd-start
    blocks, 43410 cycles
  run                      expected  result       seconds
  clean                    PASS      PASS             0.3
  held_odd_other_macro     FAIL      FAIL             0.2
  odd_word_only            FAIL      FAIL             0.2
  reset_keeps_enables      FAIL      FAIL             0.3
  odd_word_only: BENCH FAIL derivative 102 of 19145 words wrong; the two differ on 102 words;
    derivative macro pins off the schedule 141 times
  buffer pair: 4 runs, 3 faults, 0 misses

``odd_word_only`` writes a pair only with a valid odd word, and loses exactly the 102 closing even
words. A fault that passes, a clean run that fails, a run without a verdict or past its time is a
miss, and the target fails.

Clock views
~~~~~~~~~~~

``make clock_views`` (``scripts/clock_views.py``) reads the pin capacitance and the clock-tree paths
of ``clk`` and ``ring_clk`` from the timing models at SS, TT and FF, at a 20 ps transition. For the
derivative it compares them with the released layout's views and fails when ``clk``'s insertion
differs by more than 10 ps or its pin capacitance by more than 10% at any corner. It failed on R31's
views (9.4 fF against 12.0 fF at SS, from R31's console, whose logs were not kept), and it is
written to stop on a missing view file and on a pin without a capacitance or clock-tree path. Run by
hand on the builds of R32's clone, it gave 6 misses and exit 1 on the grade's views against the
released ones, and a folder without views stopped it with "cannot read". It runs in ``make
own_checks``.

Correlation and drop maps
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/timing_correlation.py`` and ``scripts/ir_map.py`` make the tables of R33, and neither is a
sign-off check. Run by hand on the outputs of R33, the first stops on a sign-off timing file without
a functional setup slack (an empty file gave "holds no setup slack of a functional endpoint", exit
1) and on an endpoint that sign-off does not time ("gives no setup slack at u_nothing/D", exit 1),
and it is written to stop on a reading that fails or writes no result and on an endpoint not timed
in both readings. The second stops on a missing report ("cannot read .../ir/VDD.log", exit 1) and on
a value it cannot read (a voltage spoiled to ``abc``: "line 5: 'abc' is not a number", exit 1).

The metal-only ECO
------------------

The ECO layout (``cpr_slice_eco2``) adds one term to the configuration unit's apply,
``(state == ARMED) & drained & ~drop``, so that a same-k setting that waits for a block start is
also applied on a drained slice (the specification, Applying a setting). Its design file,
``design_eco2.json``, runs the patched unit with the released files of every other unit, and the
patched testbench and model.

Patches
~~~~~~~

==========================  ======================  ================================================
patch                       file                    change
==========================  ======================  ================================================
``eco/cpr_config.patch``    ``rtl/cpr_config.sv``   the term ORed into ``apply``
``eco/cpr_model.patch``     ``model/cpr_model.py``  ``application(old, new, drained, start)``: a
                                                    setting that needs a drain is applied on the
                                                    drained slice, and a same-k setting at the
                                                    start or on the drained slice, whichever comes
                                                    first
``eco/gen_cases.patch``     ``tests/gen_cases.py``  writes exactly the ECO's twelve runs, with
                                                    ``update_eco2`` and ``core_reset_eco2`` in place
                                                    of ``update`` and ``core_reset``
``eco/cpr_slice_tb.patch``  ``tb/cpr_slice_tb.sv``  the setting probe, built only with the define
                                                    ``SETTING_PROBE``
==========================  ======================  ================================================

``make eco_sources`` copies each file that a patch names in its header into ``build/flow_eco2/src``
and applies the patch to the copy, with ``model/__init__.py`` copied beside the model. With
``ECO=eco2``, synthesis, the bench and the setting probe run it first. The design file names the
patched copies of ``cpr_config.sv``, the testbench and the model. The files in ``rtl/``, ``tb/``,
``model/`` and ``tests/`` stay as released, so the other three configurations build as before.

The probe prints every switch of the start bank, every application with its cause, every rise of
the acknowledge and every change of the request. It counts the races reached and the requests
dropped in the cycle in which the slice drains. It reads inside ``dut``, which sign-off's design
check rejects, so like the queue probe it is left out of sign-off's build.

Bench runs
~~~~~~~~~~

Sign-off's bench takes twelve runs, so the ECO keeps twelve, and the new segments go into two of
them. Ten runs are the locked files, which the patched generator writes again byte for byte:
``workload``, ``corners``, ``envelope``, ``short_block``, ``ring_reset``, ``idle_reset``, ``step``,
``spacing``, ``offset`` and ``overflow``. ``update_eco2`` takes the place of ``update``. Its
stimulus is the locked run's up to the last line, followed by six segments. ``core_reset_eco2``
takes the place of ``core_reset``, with one segment added and the DR-19 race rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - run
     - segment
     - contents
   * - ``update_eco2``
     - sustained traffic
     - At k = 191 (E = 790) the setting begins to wait in a 587-cycle gap while words wait in the
       buffer, so the slice does not drain. A capture after the bound shows it pending, and the next
       start takes it.
   * - ``update_eco2``
     - gap that drains
     - The setting begins to wait while words are in flight, and the slice drains in a 946-cycle
       gap. The setting is applied there and acknowledged about 2 cycles later. The capture in the
       gap reads ``pending`` 0, and the blocks after it take the setting as before.
   * - ``update_eco2``
     - back to k = 8
     - Applied after a drain.
   * - ``update_eco2``
     - ring reset after a drained apply
     - A ring reset 6 ring edges after the update. The blocks after it keep the setting.
   * - ``update_eco2``
     - idle update
     - The update edge U is placed exactly, and a capture exactly on ring edge U + 6 reads
       ``pending`` 0. The next update is accepted, which a capture shows with the new hold registers
       and ``refused`` 0, and the blocks under it are checked word for word.
   * - ``update_eco2``
     - drop as the slice drains
     - After a core reset, a ring reset drops the request of a waiting same-k setting in the cycle
       in which the slice drains, marked as a race.
   * - ``core_reset_eco2``
     - core reset after a drained apply
     - A core reset, an update on the idle slice and a capture (``pending`` 0, ``defaults`` 0), then
       a second core reset and 300 cycles of blocks under the defaults, each checked to differ under
       the setting, and a capture (``defaults`` 1, ``pending`` 0).
   * - ``core_reset_eco2``
     - the DR-19 race, rebuilt
     - One long P = 16 block runs from before the update window to the racing block, so the slice
       never drains and the setting still waits when that block starts. A capture during that block
       expects ``pending`` 1 and ``defaults`` 1.

The drop segment was added because a copy of the term without ``~drop`` passed all twelve runs
before it. It now fails there ("ring capture ... shows outcome 1 of the race, block 192 showed 0").
In the idle update, whose ``ring_update`` edge U is ring edge 1738, the setting began to wait on
core edge 13, was applied on edge 14 and acknowledged on edge 16 (15.3 core cycles after U), and the
request closed on ring edge 1742 (U + 4), inside the bound of U + 5. The run's next update comes
about 145 ring cycles later.

Changed expectations
~~~~~~~~~~~~~~~~~~~~

* ``core_reset_eco2``, stimulus line 1393. The capture after the ``ru`` that follows an idle core
  reset no longer checks ``defaults``. The held same-k setting is applied on the drained slice
  B + 8 cycles after the update, so the capture may read either value. The hold registers are still
  checked, and the blocks do not change.
* ``core_reset_eco2``, the DR-19 race. Traffic now runs up to the racing start, and a capture of
  ``pending`` is added. The first capture after the reset comes 50 cycles after it instead of 106,
  inside the hold-off, because in the second outcome the re-taken request is applied on the
  drained slice at once, and a capture at 106 could no longer see it pending. The first outcome
  reads ``pending`` 0 and the second ``pending`` 1, with ``defaults`` masked for the second. The run
  has 12 e blocks instead of 9.
* The generator's rules, which change no locked file. The request of an applied setting is now taken
  to close 2 ring edges after the first ring edge that follows the acknowledge, or 3 for a late
  synchronizer, where the locked generator allowed 10 ring cycles after the acknowledge. A core
  reset before a request has closed is an error unless it is the marked race. A race whose
  acknowledge comes before its core reset stops the generator with "the race is not run", which was
  checked to fire on the locked race under the new rule.
* ``spacing``. Its P = 8 setting is applied on the drained slice rather than at the next start, and
  no expected word or capture changes.

On the released RTL (``design.json`` with the ECO's twelve runs) ten runs pass and two fail:

* ``update_eco2`` with 38 errors. The capture in the drained gap reads ``pending`` 1. The 9 blocks
  after the ring reset keep the setting before, because the reset dropped the waiting one. The
  capture on U + 6 reads ``pending`` 1. The next update is refused, with the hold registers still
  holding the first setting and ``refused`` and ``pending`` set, and the 8 blocks after it take the
  first setting, as does the last capture. The sustained-traffic and drop segments pass, as they
  should.
* ``core_reset_eco2`` with 109 errors. The capture before the second core reset reads ``pending``
  1 and ``defaults`` 1, the 53 blocks after that reset carry the re-taken setting instead of the
  defaults, and the next capture reads ``defaults`` 0.

Checks of the vectors and the probe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco_vectors ECO=eco2`` runs the patched generator from the copies (27 s) and compares the 24
files of the twelve runs with the committed ones byte for byte. It then spoils a copy of
``update_eco2.stim`` with ``tests/cases/eco_vectors/pending_bound.sed``, which expects ``pending``
set at the capture on the bound, and requires the comparison to find the difference. It gave 24
files the same, and with ``DESIGN_FILE=design.json`` it reported the locked ``update`` and
``core_reset`` files as "DIFFER" and exited with 1.

``make setting_probe ECO=eco2`` runs the twelve runs in the simulator with the probe (7 s). It
requires ``core_reset_eco2`` to reach its race, ``update_eco2`` to drop a request in the cycle in
which the slice drains, and ``ring_reset`` to apply no setting from the start bank on a drained
slice. The runs are make variables (``SETTING_PROBE_RACE``, ``SETTING_PROBE_DROP``,
``SETTING_PROBE_UNDRAINED``). It printed "12 of 12 runs probed, 0 misses", and the race run
printed "BENCH race reached: core reset 1.412 ns after the acknowledge of cycle 10464, before any
ring edge". Pointed at the locked ``core_reset`` as the race run, it failed with "MISS core_reset:
no core reset meets a raised acknowledge before a ring edge, so the race is not run", while that
run still printed BENCH PASS (DR-72). With ``update_eco2`` as a run that may not apply from the
start bank on a drained slice, it failed with "MISS update_eco2: 4 settings applied from the start
bank on a drained slice". Both exited with 1.

Mutants of the term
~~~~~~~~~~~~~~~~~~~

Sign-off drew no mutant in the new term, so four were made by hand in copies of the patched unit,
and each failed the bench:

=================================  ==============================================================
term changed to                    caught by
=================================  ==============================================================
no ``drained``                     ``core_reset_eco2`` (pending capture) and ``ring_reset``
no ``~drop``                       ``update_eco2`` (drop as the slice drains)
READY in place of ARMED            ``update_eco2`` and ``core_reset_eco2``
``drop`` in place of ``~drop``     ``update_eco2`` and ``core_reset_eco2``
=================================  ==============================================================

Sign-off's bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench ECO=eco2`` (sign-off's lock, design, bench, coverage and mutants checks on
``cpr_slice_eco2``) passed every item. The figures below come from that run.

==============================  ==============================================
check                           result
==============================  ==============================================
lock                            2 of 2
design                          14 of 14
bench                           16 of 16
coverage, lines                 99.416% (1,022 of 1,028)
coverage, branches              98.485% (520 of 528)
mutants, all modules            29 of 30 caught
mutants, control logic          17 of 20 caught
==============================  ==============================================

The four survivors are the four of the released configuration, explained under Coverage and
mutants above.

Proof against the released unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco_proof`` proves the patched configuration unit against the released one with the miter
in ``formal/``. Both units take the same free inputs from equal registers, with ``rst`` high in the
first cycle, and the miter asserts that their 11 outputs and 46 registers are equal in every cycle
up to and including the first one in which the released unit is armed, drained, not dropped and
sees no start. ``ARMED`` is written as code 6 in the miter, and an assertion ties that code to the
unit's own revert term. The proof is a k-induction of depth 80 (``formal/eco_config.sby``), which
the 63-cycle hold-off after a reset makes necessary: the earliest armed cycle is 75. The clock gates
are modelled open, which is exact at the cycle level because every gated register of the unit
writes only under its own gate's enable or the reset.

The two cases in ``tests/cases/eco_proof`` are the term without ``~drop`` and without ``drained``.
The target applies each to a copy of the patched unit and requires the proof to fail with an
output assertion in a trace from the reset; any other end, a time-out included, fails the target.
In the ECO stage's runs the proof passed in 155 s (induction at step 79), and both cases failed at
step 76 on ``status_equal`` and ``registers_equal`` in about 115 s each. A case that only adds
``~start_accepted`` to the term, harmless before the first effect, passed the proof, and the target
reported it as a miss and failed.

Equivalence of the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final_equiv ECO=eco2`` proves the ECO's routed netlist strictly equal to the patched RTL in
about 30 s, with the patched RTL's synthesis as the proof's guide. With the released synthesis as
the guide, beside it or alone, scratch runs of the same job had no answer after 10 and after 15
minutes, so the ECO uses the patched one alone. The passing figure comes from the ECO stage's run.

Not checked
~~~~~~~~~~~

* The generator models ``drained`` as a window, from E - 4 to E + 8 cycles after the last valid
  word. Only the drop segment places itself on the RTL's exact drain cycle. If the RTL's drain
  timing moved, the bench would still pass, and only the setting probe would fail.
* The ECO was simulated only at B = 6, the RTL's parameter.
* That the ring accepts the next update from about ring edge U + 7 or U + 8 after an update on an
  idle slice is derived, not tested at that edge.
* The proof starts both units from equal registers, including the envelope registers, which are
  reloaded before they are read. Units whose registers power up differently are not covered. The
  open clock gate is argued from the unit's code and was not run with the kit's latch model.
* The proof covers ``TEST_PHASES`` = 6 only, and its target fails if the slice's value changes.

The rectangular derivative
--------------------------

The rectangle (``cpr_slice_rect``) runs the released design file, ``design.json``, so its RTL,
testbench, SRAM model, twelve runs and synthesized netlist are the released layout's. Only the layout
differs. Sign-off still runs its bench on the rectangle's configuration, and its gate-level
simulation covers the rectangle's own routed netlist. In R42 every item passed:

==============================  ==================================================
check                           result (R42)
==============================  ==================================================
bench on the RTL                16 of 16
gate-level simulation           24 of 24, the twelve runs on the synthesized and on
                                the routed netlist, from three random starts and
                                from all ones
coverage, lines                 99.416% (1,022 of 1,028)
coverage, branches              98.485% (520 of 528)
mutants, all modules            29 of 30 caught
mutants, control logic          17 of 20 caught
RTL against the final netlist   7 of 7, with 1,535 of 33,687 compare points on
                                random cycles
==============================  ==================================================

R41 passed the same checks. The four survivors are those explained under Coverage and mutants.

After sign-off, ``make signoff_layout OUTLINE=rect`` runs the own checks on the routed database and
its views, the power breakdown and the strict equivalence of the routed netlist with the RTL. In R42
the scan shift traced and shifted nine chains of 11,018 flops at their traced lengths, reset X found
no unknown control output on the RTL or the netlist, the layout figures read 8,535 refine-path
registers with no miss, the queue probe stayed within its bound in all twelve runs, and ``make
final_equiv`` proved the routed netlist equal to the RTL with 360 register copies merged. ``make
clock_views`` prints the rectangle's views and compares them with nothing, since a top balanced to
the released views cannot take the rectangle in any case.

The router's rule check is one of the rectangle's own checks, and a miss fails its sign-off target.
The Makefile of R42 did not have it yet, and R43 ran it on R42's database afterwards: 0 violations on
68,060 routed nets. On the four L layouts the target runs it too, but only reports a miss, since
they were signed off before the check existed. ``make rule_check_cases`` fails the check on a copy of the
released DEF with a short drawn into it, and stops the summary on raw reports that are empty, cut
short, miscounted or unparsed (R43).

CI's rectangle line runs sign-off's lock and design checks (``make design_checks``), places the
released netlist in the rectangle, runs the floorplan check on the placed DEF with the released
spare-cell cases and the nine of ``tests/cases/floorplan_rect``, proves the placed netlist equal to
the RTL and runs an early sign-off of the placed DEF. The floorplan check holds the rectangle's
figures: the die at 115.452 x 180.360 um with no notch, 115.452 um as the smallest width of the rule
(52.98%), 660 rows across the core, the cluster's orientation, channel and halos, the pins by side,
and 57 spare clusters for the 57 grid points with room. The rectangle's cases spoil a copy of the
placed DEF: a wider channel, a wider die, an obstruction and a placement blockage where an L's
notch would be, a symbol pin moved to the north edge, a pin renamed out of its bus order, a short
row, a spare cluster removed and an SRAM rotated. In a run of ``make check_cases OUTLINE=rect`` on a
scratch copy of the rectangle's placement, each of the thirteen cases failed with its line. The
rectangle's bench, coverage and mutants in CI are those of the released line, which runs the same
design file and vectors.

Not checked
~~~~~~~~~~~

* CI runs no bench, coverage or mutants on the rectangle's configuration. Sign-off runs them on it.
* No check compares the rectangle's clock views with anything, and the hand-off checks of its
  abstract and GDS ran first in the release run R44.
