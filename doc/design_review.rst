Isbergues-CPR design review
===========================

The plan was reviewed against the requirements before any design work, in
passes on normal operation, on error and mode cases, and on the area, timing
and power budgets. Each finding below came with a failing case worked through
the plan. The plan was then fixed, and each row names the bench run or flow run
that covers the fix. The specification that followed changed the architecture
in places (the pilot lead, the refine stage split), so it was reviewed again in
the same way from the requirements and the specification alone. Its findings
are DR-13 to DR-22. A later review of the plan against the requirements gave
DR-23 to DR-27. Each was run as a directed case on the design as it stood, and
only DR-24 failed there. DR-28 to DR-34 come from a review of release 1.0 as
an integrator reads it: its constraints, documents, hand-off reports and
release record. DR-28 is a conflict between two rules of the specification,
worked through the RTL, which meets the corrected rule. DR-35 is the first
change by ECO on the released layout. DR-36 to DR-40 come from the review of
release 1.2, the base laid out again from the RTL of 1.1 with spare cells, in
which the flow itself mends the shift-mode hold miss. DR-41 to DR-50 come from
the plan of release 1.3, which recovers power and area on the layout of 1.2
with the RTL fixed: one row for each lever's hazard and one for each case
raised in the review of that plan. DR-51 to DR-60 come from release 1.4, which
adds the 1.125 GHz grade beside the released layout. DR-51 to DR-56 are the
cases raised in the review of its plan, and the rest are hazards met in the
grade's runs. DR-61 to DR-69 come from release 1.5, which adds the derivative with two
256 x 128 SRAMs: DR-61 and DR-62 are the open questions of release 1.4, DR-63 to DR-67 the cases
raised in the review of the derivative's plan, and DR-68 and DR-69 hazards met in its runs. DR-70
to DR-74 come from release 1.6, the metal-only ECO of the released layout. DR-75 to DR-80 come from
release 1.7: the short README, the router's rule check and the derivative in a rectangular outline.
Bench runs are named by their ``+test=`` value and are described in the verification
note.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - On a grid at odd multiples of 16, the corner point (112, 112) has a
       radius of 158. At 45 degrees it arrives as (0, 158), which 8 bits carry
       only as (0, 127), and it slices to (80, 80) after derotation.
     - high
     - Grid at odd multiples of 12 (corner radius 119) and pilots at plus or
       minus 36.
     - ``corners``: corner points at 0, 22.5 and 45 degrees, against the model
       and against the transmitted points
   * - DR-2
     - A two-stage 8 x 9 rotation puts five compressor levels, a 17-bit
       adder and saturation in one stage, about 1,010 ps at SS.
     - high
     - Three stages per rotation: products, sums, then rounding and
       saturation. The output rotation later moved its rounding into the output
       row and split its products over two cycles, to balance the stage slacks
       (DR-14).
     - R2 and R4 (placed timing at SS, worst paths of each rotation stage),
       then the sign-off timing of R11
   * - DR-3
     - Bare delay stages (window look-ahead, padding) keep about 790 ps of
       slack against near zero on the multiply stages, far beyond the 141 ps
       spread allowed.
     - high
     - A reported stage is a row of the refine pipeline table, worst over its
       cycles. L is 22 with no padding cycle, and the read row also takes the
       bank select and the coarse products.
     - the stage-slack report of ``make handoff`` and the own layout figures
       on the routed database, R11: spread 110.0 ps
   * - DR-4
     - Choosing the output among the B test rotations carries 8 x 4 x 16 bits
       through 11 stages, about 5,600 flops that no estimate held.
     - medium-high
     - Carry the coarse-derotated word and its phases, and rotate it again by
       the selected test phase at the output, bit-exact.
     - first synthesis cell count by unit, and every bench run against the
       model
   * - DR-5
     - With a toggle synchronizer, a ring reset after one update flips the
       toggle back and the core applies a setting that nobody sent. A second
       update on the core edge of a deferred load mixes two settings. A
       setting that waited for an idle slice never applied under traffic.
     - high
     - Request and acknowledge handshake with the hold registers frozen while
       a request is open, a core staging register, apply at the next block
       start travelling with the block, a change of k only when drained, and a
       stated outcome for each reset alone.
     - ``update``, ``core_reset``, ``ring_reset``
   * - DR-6
     - At P = 8 and an offset of +2047 symbols, the next pilot of a word is 519
       words later, so 66 pilots are in flight against 32 entries. A negative
       offset also needs old pilots. Back-to-back blocks of P + 1 words need 42
       entries at P = 8 and D = 200.
     - medium-high
     - The setting envelope, ``D >= P + ceil(f / 4) + G`` and
       ``D + ceil(-f / 4) <= 15(P + 1)``, checked when a setting is applied and
       refused otherwise.
     - ``envelope``: both ends with back-to-back shortest blocks, and one
       setting just outside. ``overflow``: back-to-back 9-word blocks at
       P = 8 and D = 132 bring the pilot queue to its bound of 31 entries,
       which the bench's queue probe checks
   * - DR-7
     - With W = 8, a 9-word block A, a 1-word block B and a block C, the
       alternating parity puts C on A's accumulator, and five words of A and C
       differ from the model.
     - medium
     - The parity changes only after a block of at least 9 words. A block
       after a short one reuses and clears that accumulator, and the short
       block's words are never subtracted.
     - ``short_block``: a short block between two well-formed blocks, the
       neighbours checked word for word
   * - DR-8
     - Flops behind a closed clock gate miss the synchronous reset, so with no
       traffic during reset the window accumulators keep old values and bias
       later blocks.
     - medium
     - The synchronized reset is ORed into every clock-gate enable.
     - ``idle_reset``, and the four-state simulation after reset
   * - DR-9
     - A two-flop synchronizer releases on the second or third edge, so a
       ``ring_shift`` on the second edge moves some slices and not others.
     - low-medium
     - The slice accepts a transfer from the third edge after release, and
       the DSP sends from the fourth.
     - ``core_reset`` and ``ring_reset``: a transfer at the first accepted edge
       and one edge earlier
   * - DR-10
     - With B = 8 and a step of 20 the test phases span 140 units, so a jump
       from +60 to -80 unwraps to +176.
     - low
     - First fixed by ``(B - 1) * s <= 127``, which DR-15 found to make the
       unwrap unreachable. The limit is now ``(B - 1) * s <= 255``. The grid and
       prior are symmetric under a quarter turn, so +176 is the representative
       nearest the previous residual, and the specification states it as the
       outcome.
     - ``step``: the largest legal step with the residual driven past the edge
       of the search. Below B = 10 no 5-bit step exceeds the limit, so the
       refusal is tested only from B = 10 up
   * - DR-11
     - An outline sized at 53% from the first synthesis and then swapped to
       scan flops (0.36 against 0.29 um2) with hold buffers starts placement
       near 61 to 64%.
     - medium
     - The utilization counts every flop as a scan flop. A hold-buffer
       allowance was counted too until R10, and was dropped because those
       buffers are not there when placement starts.
     - the floorplan check's starting and placed utilization in CI, and the
       layout figures' starting utilization in R11: 53.0%
   * - DR-12
     - The 2 x 2 SRAM cluster is about 88 um tall with 2 um halos, and a
       square outline sized by area gives an upper arm of about 81 um.
     - low-medium
     - The upper arm's height is set by the cluster, and the width follows
       from the area.
     - the floorplan check's macro, halo and keep-out items, in CI and in
       R11
   * - DR-13
     - Old setting P = 32, f = -1024, new setting P = 8, f = 0, both at
       D = 132 and each inside the envelope. After a same-k switch the old
       block's pilots 3 to 12 and 29 new pilots need 39 queue entries.
     - high
     - A same-k setting applies at a block start only if
       ``D + ceil(max(-f_old, -f_new, 0) / 4) <= 15(min(P_old, P_new) + 1)``,
       and otherwise waits for a drain.
     - ``offset``: f = +48 at P = 8 after P = 16 traffic, held until an idle gap
   * - DR-14
     - Unplaced estimates put the read row (SRAM access, bank select, an
       8 x 9 product) at 835 to 883 ps and the output row near 300 ps, a
       spread of about 570 ps against the 141 ps allowed.
     - high
     - The read row takes only the upper half of each coarse product, so
       that the SRAM path stays short. The remaining balance is left to placed
       and routed timing, where the rows are measured rather than estimated.
     - R4 (placed timing by refine stage), then the stage-slack report of
       ``make handoff`` on the routed database, R11: spread 110.0 ps
   * - DR-15
     - With ``(B - 1) * s <= 127`` every pair of selected phases differs by less
       than 128, so k is always 0 and the unwrap and quadrant turn never change
       an output. Every mutant in them survives.
     - medium
     - Span limit raised to 255 (see DR-10).
     - ``step``: q is nonzero on 452 of 1,028 words at B = 6
   * - DR-16
     - "Repeat ``ring_update`` to apply HOLD again" fails after a read-out,
       because an update copies SR, which then holds the upstream slice's
       setting.
     - medium
     - The interface note gives ``ring_capture`` and then ``ring_update`` on a
       later edge, which puts HOLD back in every slice at once.
     - ``core_reset``: after an idle core reset, a capture cycle alone and an
       update on a later edge apply HOLD again
   * - DR-17
     - A ring reset drops REQUEST just after S1 is applied. S2 is then accepted
       and applied while blocks of S0 and S1 are still in flight, three
       settings against two banks.
     - medium
     - The core takes no new request before its last setting has reached every
       unit, and a request that falls and rises meanwhile is a new one.
     - ``ring_reset``: at P = 64 and k = 239, three blocks that start after
       S2's update and before S1 has reached every unit keep S1, and the
       blocks of S0 still in flight stay exact
   * - DR-18
     - 33 one-word blocks at the defaults fill the pilot queue, and the next
       well-formed block loses its first pilot.
     - medium
     - First, the specification stated that neighbours stay exact only while
       the queue does not overflow. DR-24 then fixed the cause: a block without
       a second pilot gives its entry back, so no traffic overflows the queue
       inside the envelope.
     - ``overflow``: at the defaults, 33 one-word blocks and a 17-word block
       back to back, the one-word blocks never valid and the 17-word block
       checked word for word. The RTL from before DR-24 lost that block and
       set ``overflow``. Later in the run, forty 1-word blocks at P = 8 and
       k = 32 (see DR-24)
   * - DR-19
     - A core reset 1 ns after the acknowledge can clear it before the ring
       samples it, and a ring reset can meet a block start inside the
       synchronizer's delay. Both outcomes were stated as certain.
     - low-medium
     - Both outcomes stated as they are: the setting is applied again if
       ``pending`` is still set, and a block starting within 3 core cycles of
       the fall may use either setting. A setting taken by that block stays
       applied for the blocks after it.
     - ``core_reset``: a core reset 1.4 ns after the edge that raises the
       acknowledge of a same-k setting, before any ring edge. The blocks after
       it and two captures must all show either the defaults kept or the
       setting applied again, with ``pending`` set in the first capture.
       ``ring_reset``: a block that starts 2.8 core cycles after a ring reset
       clears the request of a waiting same-k setting. It and every block
       after it must show the old setting, or all the new one. With the next
       start 20 cycles later the blocks keep the old setting. The RTL keeps
       the defaults in ``core_reset`` and takes the setting in ``ring_reset``
   * - DR-20
     - A capture on the third or fourth ring edge after a ring reset reads the
       core's status bits as 0, which no document stated.
     - low
     - Outcome stated.
     - ``ring_reset``: a capture at the first accepted edge
   * - DR-21
     - A k change on a drained slice had no bound on which block first uses it.
     - low
     - The 64-cycle rule holds for it once the slice is drained.
     - ``step`` and ``spacing``: k changes after an idle gap
   * - DR-22
     - At P = 256, k = 255 and f = -2048 the queue spans about 1,792 words, so
       two pilots can share a 10-bit word address.
     - low
     - Envelope rule ``D + ceil(max(-f, 0) / 4) + P <= 1024``.
     - ``spacing``: k = 192 at P = 256, refused by that rule alone
   * - DR-23
     - Block A with W = 8 and block B with W = 1 back to back. If the window
       switches its taps when B's first word arrives, A's accumulator adds
       four of A's last words twice and never subtracts three, and the error
       stays for every later block of that parity.
     - medium
     - None needed. Each accumulator is claimed by its block's first word and
       keeps that block's entering and leaving positions until the block has
       left the window. The specification now says so.
     - ``update``: W from 8 to 1 and from 1 to 8 between back-to-back blocks,
       with about 300 cycles of blocks of both parities after each change
   * - DR-24
     - At P = 8 and D = 132, a 9-word block, forty 1-word blocks and a
       well-formed block back to back. Every start takes a queue entry, the
       32 entries are full by about cycle 48 and none is freed before cycle
       132, so the last block loses its pilots.
     - medium
     - A block that ends before its second pilot gives its entry back at its
       end, and a start in that cycle takes it. Such a block leaves with valid
       low. Blocks that keep entries are no denser than back-to-back blocks of
       P + 1 words, so the envelope bounds the queue for any traffic. The
       phase is written to the entry index carried through the correlator.
     - ``overflow``: at P = 8 and k = 32, a 9-word block, forty 1-word blocks
       and a 9-word block back to back, the same with idle cycles, and 8-word
       blocks. The RTL before the fix lost the last block and set
       ``overflow``
   * - DR-25
     - After a capture and a full read-out with zeros shifted in, a core reset
       and a second ``ring_update`` copy the zeros into HOLD. k = 0 is refused,
       and the setting is lost.
     - low-medium
     - As DR-16. The specification's reset section now gives the recovery as
       ``ring_capture`` and then ``ring_update`` on a later edge, with no
       shift between.
     - ``core_reset``: after a read-out and a core reset, ``rk`` and ``ru``
       apply HOLD again, and after a later read-out a ``ru`` alone loads zeros
       and is refused
   * - DR-26
     - P = 256 and back-to-back 257-word blocks under S0. S1 applies at block
       N and S2 is updated a few ring cycles after S1's acknowledge, 257
       cycles later. Blocks from before N are still in the buffer, so with two
       setting copies S2 would overwrite S1 before block N is read.
     - medium
     - None needed. S1 is acknowledged only once block N's first word has
       left the outputs, and the core takes no new request before that, so at
       most two settings are in flight, one in each bank.
     - ``update``: P = 256 and k = 191 (D = 768, the largest at that P), S2
       updated 6 cycles after S1's request can close, every block of S0, S1
       and S2 exact
   * - DR-27
     - P = 8, f = 0 and D = 20 = P + 12. The pilot of word 8 is measured about
       cycle 18, and two cycles are left for the queue read, the
       interpolation and the sine lookup before word 0 is read.
     - medium
     - None needed. The envelope takes G = 16 in the specification, the RTL
       and the model, and the RTL needs 11 of those cycles. D = 20 is refused
       at P = 8, and D = 24 is accepted and exact.
     - ``envelope``: k = 4 refused and k = 5 exact with ``late_pilot`` clear
       at P = 8 and f = 0. Copies of the RTL and model with a smaller G pass at
       a lead of 11 and set ``late_pilot`` at 10
   * - DR-28
     - The 64-cycle rule counted from the ``ring_update`` edge, while the core
       takes no request for 63 cycles after a core reset. With ``rst_n``
       released before edge 1, B = 6 and a request that reaches the core on
       edge 6, the hold-off runs to edge 65, the core takes the request on
       edge 66 and switches the start bank on edge 76. Blocks that start on
       edges 68 to 76 keep the defaults although the rule gave them the new
       setting, and with a new pilot spacing they are framed wrongly. The
       vector generator counted the same way, and no run applied a setting
       whose update fell inside a hold-off.
     - medium
     - The specification counts the 64 cycles from the later of the
       ``ring_update`` edge and the end of the core's hold-off, which it
       defines by the ``clk`` edges after ``rst_n`` rises. The interface and
       integration notes refer to that rule, and the generator follows it.
       The RTL is unchanged. It gives the new setting to every start from
       edge 77 in the case above, 53 cycles ahead of the rule, or 52 if the
       reset synchronizer releases late.
     - ``core_reset``: an update of P = 8 on the first ring edge after a
       core reset's release, a P = 16 block inside the hold-off, then P = 8
       blocks from the first start that the rule allows, checked word for
       word. With the window counted from the update edge alone, the first
       of them started 9 cycles before the RTL switches, and the bench failed
   * - DR-29
     - ``scan_en`` was held at 0 in func and at 1 in shift by case analysis,
       so its input delays timed nothing, and the tree to 10,967 SE pins and
       43 clock-gate test enables was never checked by sign-off, while the
       integration notes said it was timed in both modes.
     - high
     - The shift constraints leave ``scan_en`` free, with a budget on each
       shift clock and a one-period bound on its arrival against the other
       clock. Timed so, hold misses at the two flops of the ``ring_rst_n``
       synchronizer (-6.7 ps at TT, -4.7 ps at FF), which the layout never
       repaired. The miss is open in ``signoff/pending``, and its fix is left
       to an ECO on the routed database.
     - R13 and R14 (sign-off's constrained, exceptions and slack checks in
       shift mode), ``make scan_enable`` (worst setup, hold and slew of the
       tree at SS and FF)
   * - DR-30
     - The clone stage counted loads on ``u_interpolator.rd_*``,
       ``u_buffer.read_*`` and ``u_buffer.bank_*``, but the load check and
       both hand-off reports took only the six refine units, so the coarse
       phase, sine and cosine broadcast registers were in neither report.
     - medium
     - One list in ``flow/loads.tcl`` serves the clone stage, the load check
       and both reports, and the read side maps to the read row. 8,541
       registers are counted instead of 8,368. The largest new count is 20,
       and the check failed on it with the limit set to 19 in a scratch run.
       The routed DEF is unchanged.
     - R13 and R14 (layout figures, 0 misses)
   * - DR-31
     - The README named release 1.0 by a tag, which a copy of the repository
       need not hold, and a script that ``make handoff`` runs changed after
       the release run.
     - low
     - ``doc/releases.rst`` lists each release by commit with the run that
       signed it off. Release 1.0.1 is one commit, and its release run
       covers ``make handoff``.
     - the release run of 1.0.1
   * - DR-32
     - The locked limits added 3 mW to each SRAM on top of its Liberty view,
       which already gives 3.0 mW on the workload, so 39.1 mW and drops of
       1.64% and 1.30% counted the SRAMs twice.
     - medium
     - The locked limits add nothing. The power is 27.1 mW, 12.0 mW of it the
       SRAMs', and the drops are 1.21% and 1.13%, corrected in every
       document.
     - R13 and R14 (power and IR checks)
   * - DR-33
     - The specification placed the SRAM channel's mouth at the inner corner
       of the L, while it lies at x = 43.5 to 57.5 um, about 20 um west of
       the corner at 77.27 um.
     - low
     - The specification describes the floorplan as built and gives the
       reason: the pins are on one edge of each SRAM, so the channel lies
       between the columns, and the east column sits against the notch.
     - the floorplan variables of R14
   * - DR-34
     - Synthesis warns (SV-276) that ``cpr_window.sv`` reads four arrays of 9
       entries at a 4-bit index, and the equivalence check takes the RTL's x
       as a don't-care everywhere because of it. The verification note did
       not say why the reads are safe, nor what the setting costs. The same
       file also reads ``cfg_window`` inside a function (SV-222).
     - low
     - The verification note shows that the index lies between 5 and 8 in
       every reachable state and lists the don't-care setting as an open
       weakness. The RTL is frozen, so its fix is left to an ECO release.
     - the synthesis report of R14
   * - DR-35
     - The window reads four position arrays of 9 entries at a 4-bit index
       and ``cfg_window`` inside a function (DR-34), so the RTL leaves values
       open, and the equivalence check has to take the RTL's x as a
       don't-care, under which a real difference behind an x would pass.
     - low
     - An ECO on the routed database of release 1.0.1 (release 1.1): the
       patched window reads zero past position 8, takes ``cfg_window`` as an
       argument and takes the claiming start's bank in the claim loop. Only
       the 216 accumulator registers' next-state logic changes. The same ECO
       buffers ``scan_en`` in front of the ring reset synchronizer, the hold
       miss of DR-29.
     - R16 (both sign-off configurations), the ECO's strict equivalence
       check, the twelve bench runs on the patched RTL, and the proof of
       the patched window against the released one from reset (``make
       eco_proof``, R18)
   * - DR-36
     - The layout timed ``scan_en`` on ``clk`` alone, so the SE pins of the
       ``ring_rst_n`` synchronizer saw it only through the ``clk`` to
       ``ring_clk`` bound, which has no hold check. Hold repair never saw
       them, and shift mode missed hold there by 6.7 ps at TT (DR-29). A
       rebuild of the base from main brought the miss back, since only the
       ECO's hand-placed buffer mended it.
     - medium
     - The layout's constraints give ``scan_en`` the same budget on
       ``ring_clk`` as on ``clk``, as shift mode does, so that hold repair
       covers every SE pin on either clock. No buffer is placed by hand.
     - R20: sign-off's shift mode passes hold at every corner, the pending
       row stood over nothing and was removed, and ``make scan_enable``
       gives at least +38.7 ps at SS and +21.7 ps at FF at the flops' SE pins
   * - DR-37
     - The floorplan sized the outline from the netlist's cell area, so any
       later netlist could move the die, the SRAM slots and the ``clk`` and
       ``rst_n`` pins under the top's floorplan and budgets. W is snapped to
       two sites (0.108 um), so a few square microns can move it. The
       netlist of the RTL of 1.1 (56,090 cells, 4.1 um2 more counted area
       than release 1.0's) happens to give the same outline.
     - medium
     - The outline and SRAM slots of 1.1 are fixed inputs of the floorplan.
       The netlist only gives the starting utilization, which must lie within
       53 +- 0.5% or the floorplan step stops. The step prints what the old
       rule would give.
     - R20: starting utilization 52.99%, and the new LEF abstract is byte
       for byte that of release 1.1
   * - DR-38
     - The base layers held no spare cells, so any later fix, however small,
       needed new base layers. Spare flops left out of the chains, or inputs
       left floating, would break full scan or leave nets undriven.
     - medium
     - 65 fixed clusters of small gates, a scan flop and a tie cell on a
       15.12 um grid over both arms, 89.1 um2 (1.0% of the function's cell
       area), tied low, named ``spare_``, with the flop on ``clk`` and stitched
       into its nearest chain. The floorplan check holds them to the grid, the
       tie, fixed placement and the chains.
     - R20: floorplan check, and sign-off with no new exception; ``make
       check_cases`` (in CI) fails the check on a moved cell, an untied input,
       an unfixed cell and a dropped cluster
   * - DR-39
     - Placement repair put a CKINVDCx20 in the load tree of a derotator
       register. The load count passes through it and the clone stage's
       tracing did not, so 67 loads stayed on one copy and the register
       ended at 82 loads, and the stage stopped.
     - low
     - The clone stage traces through the same cells as the load count, and
       a clock inverter flips the parity.
     - R20: the clone stage and the router's load check, at most 24 loads
   * - DR-40
     - With the spare flops, the tree of ``clk`` has fewer levels over the
       SRAM cluster, and the four two-buffer SRAM feeds all landed on one
       40 x 65 um net with three clock gates and four branch buffers:
       67.5 ps of clock slew at TT against 60, and 61.8 ps with its driver
       at BUFx24.
     - medium
     - Each SRAM takes one buffer at its clock pin from the input net of the
       nearest leaf, as deep in the tree as that leaf's flops, and the
       driver of that net is sized until it stays under 50 ps at TT.
     - R20: the clock-tree stage's slew check and sign-off's clocks and
       slack checks
   * - DR-41
     - The inverters behind the flops' QN go only if registers store their
       complement. Synthesis keeps every register at its RTL polarity under
       the register policy that keeps them by name, and a netlist with
       flipped registers must still be proved equal to the RTL register by
       register.
     - medium
     - Tried on the synthesized netlist: 1,102 registers flipped and 2,204
       inverters removed by a netlist pass. The strict equivalence found no
       relation between the registers, and every job form that lets a
       register hold its complement was refused for this block, so the
       polarity stays as synthesized.
     - R22: the trial's equivalence lines (tools notes)
   * - DR-42
     - Removing the inverter from a copy pipe's hop cuts 4 to 7.5 ps of its
       hold delay at FF against +8.4 ps of hold, so hold buffers (BUFx2 at
       the least, 1.67 times an INVx1) may come back, and a saving summed
       from the inverters alone would overstate the lever.
     - medium
     - The lever is judged net of what it adds. On R21's database 6 of the
       1,261 traced hops would have fallen within the repair's 10 ps margin.
       The lever stayed out for DR-41 before a run.
     - R22: the polarity estimate and its hold trace
   * - DR-43
     - A Vt swap slows a path. A floor set below the block's worst slack
       would let a swapped path become the worst one, and would contradict
       keeping the worst path unswapped.
     - medium
     - One floor: the worst setup slack at SS before the swap stage. Every
       path through a swapped cell, its drivers and its loads keeps the floor
       plus 10 ps, and the stage fails otherwise. With the step that undoes a
       swap taken out, the stage swapped 40,541 cells and stopped with "a
       path through a swapped cell has 32.12 ps, below the floor".
     - R23: the swap stage's report of the touched paths' worst slack
   * - DR-44
     - A swapped cell's slower output edge slows a neighbour's side input.
       The first trial of the stage broke the floor (32.12 to 31.13 ps) on a
       path through no swapped cell, through a full adder's side input.
     - medium
     - The stage checks each swapped cell's drivers and loads as well as the
       cell, and undoes a group of swaps that lowers the block's worst slack
       or adds slew or capacitance violations.
     - R23: the swap stage's worst setup before and after, and sign-off's
       slack and electrical checks
   * - DR-45
     - Cells that move to RVT have no view in the stages and checks that ran
       on LVT and SLVT alone, so the views, the equivalence, the scan and
       reset simulations and the layout reports would meet unknown cells.
     - high
     - Every stage after the swap, and every check on the final database,
       reads the RVT views too. The stages up to routing keep to LVT and
       SLVT, so no repair picks an RVT cell.
     - R23: views, ``make final_equiv`` and the own checks on the final
       database
   * - DR-46
     - Smaller leaf buffers raise the clock slew at the flops and move the
       insertion delay that the top is balanced to.
     - medium
     - A leaf takes BUFx6f only where its net stays under 40 ps at TT, and
       steps up a size otherwise. The ``clk`` insertion at SS and FF must
       stay within 10 ps of release 1.2's (212/180 and 132/110 ps).
     - R23: the tree stage's slew check, sign-off's clocks check, and the
       views' clock-tree paths
   * - DR-47
     - Chains stitched by location before the tree crossed between leaves
       about 4,000 times, and every scan input that hold repair buffered sat
       on such a crossing: 1,893 hold buffers served scan inputs alone.
     - medium
     - After the tree, each chain takes one leaf's flops in a row and goes on
       to the nearest leaf not yet visited, keeping its last flop, which is
       never a synchronizer's first stage.
     - R23: hold buffers and the scan shift of every chain on the final
       netlist, and sign-off's crossings check
   * - DR-48
     - A power goal summed from the removed cells' rows would count switching
       power that only moves to the new driver, and the release run would
       fail it.
     - low
     - The goal on ``power_mw`` in the project's sign-off configuration is
       set from a measured run, the last full run before the release run.
     - R25: the release run's power against the goal
   * - DR-49
     - Registers that seldom load keep their enable multiplexers, so
       synthesis can gate nothing, and a gate that synthesis made would
       bypass the clock-gate wrapper and its test enable.
     - low
     - Such registers are only listed, with their bit count, load rate on
       the workload and the saving a wrapper would give, as input to a later
       RTL change.
     - R22: ``make enable_registers`` and its activity figures
   * - DR-50
     - A cheaper tree moves the insertion delay that the top is balanced to,
       and the symbol ports' hold at the top depends on it.
     - medium
     - The ``clk`` insertion stays within 10 ps of release 1.2's at SS and FF,
       and the integration notes give it from the release run's views.
     - R25: the integration notes' table from the release run's views
   * - DR-51
     - The shared design file gives ``clk`` 0.941 ns to every bench run and
       to the power workload, which must run at the constraints' period
       within 1%, so the grade's power and drop checks would fail with its
       timing closed.
     - high
     - The grade has its own design file, ``design_1g125.json``, with
       ``clk`` at 0.888 ns and its own bench runs, named by its sign-off
       configuration.
     - R27: the grade's sign-off power (27.98 mW, workload of 2,674.7 ns at
       888 ps) and drop figures
   * - DR-52
     - The bench's vectors place ring commands and reset releases by the
       941 ps ratio of the two clocks. At 888 ps five of the twelve runs
       failed on the RTL (envelope, update, core_reset, ring_reset,
       spacing), because a setting landed on other blocks than the vectors
       expect.
     - high
     - The generator takes the core period as an argument and writes the
       grade's vectors beside the locked ones (``NAME_1g125``); at 0.941 it
       writes the 24 locked files byte for byte. The testbench does not
       change.
     - R26: the byte comparison of the generator's output with the
       committed vectors (commit 9087a7f, and again in a fresh clone of the
       release commit, 48 of 48 files equal), the locked vectors failing
       five runs at 888 ps, and the grade's bench on the RTL (16 of 16);
       R27: gatesim on both netlists
   * - DR-53
     - With a negative floor, the Vt stage may slow passing paths into
       failure and still pass its own rules.
     - medium
     - The floor is the worst setup slack before the stage or zero,
       whichever is larger. Every path through a swapped cell, its drivers
       and its loads must keep the floor plus 10 ps, and the stage fails
       when the block's worst slack, its failing endpoints or its total
       negative slack at SS get worse.
     - R27: the stage's report on the grade (floor 18.47 ps, 0 failing
       endpoints before and after), and its report step failing with three
       FAIL lines on spoiled session figures
   * - DR-54
     - Timing release 1.3's database after its Vt stage would show the
       recovery's wall of slack (every touched path slowed to as little as
       41.8 ps at 941 ps, about -11 ps at 888 ps), not what the grade needs.
     - medium
     - The measurement times the routed database before the Vt stage,
       with the same wires' parasitics and the grade's constraints.
     - R26: the measurement record, written before the grade's first run
   * - DR-55
     - The grade draws more current, so the top may keep less of the 3%
       drop limit than with the released layout.
     - medium
     - The integration notes give the grade's current, its drop on each
       rail and the share left to the top, and tell a top that places the
       grade to check its grid against the grade's current.
     - R27: the grade's sign-off drop (1.20% and 1.00%, at 40.0 mA a rail)
   * - DR-56
     - The grade's limits file is new in the lock, so the lock check fails
       on commits before release 1.4.
     - low
     - The lock is copied and checked first; the release list says that
       earlier releases fail the check under the new lock and that the
       941 ps layout is rebuilt from 1.4's commit.
     - R29: the lock check passing on 1.4 before and after the release
       run, and failing on 5b99bae (release 1.3) on the one missing file
   * - DR-57
     - At 888 ps the placement changed enough for the tree builder to hang
       eight loads on a 173 um root net, and six clock pins broke the 60 ps
       limit at TT; a BUFx24 root still gave 58.9 ps.
     - medium
     - The grade's tree is built with a buffer distance of 60 um
       (``CTS_BUFFER_DISTANCE``), the tree builder's longest way between
       two of its cells. The released layout keeps its tree.
     - R27: the tree stage's slew check (39.4 ps at the worst clock pin at
       TT), and sign-off's clocks check (32.2 ps at a register)
   * - DR-58
     - Two layouts from one flow could drift: a script change for the grade
       could move the released layout, and both share the synthesized
       netlist in the released layout's folder.
     - high
     - Every setting of the grade is a make variable that the released
       layout leaves empty; ``make signoff`` synthesizes once and then
       signs off each layout in a make of its own. The released layout's
       routed DEF is compared with R25's after each change to a shared
       script.
     - The release run of 1.4: the released layout's routed DEF against
       R25's MD5
   * - DR-59
     - A grade whose abstract differs from the released one would need a
       new floorplan at the top.
     - medium
     - Both layouts take the outline, SRAM slots and pins as fixed inputs,
       and the grade's hand-off fails unless its LEF is the released
       layout's byte for byte.
     - The release run of 1.4: ``make handoff``
   * - DR-60
     - The stage-slack spread limit and the scan ports' budget were written
       for 941 ps.
     - low
     - The spread limit is 15% of the layout's own period
       (``--period-ps``), and the grade's constraints give the scan ports
       half of 888 ps.
     - R27: the grade's layout figures (11.3 ps against 133 ps)
   * - DR-61
     - Three timing readings of one routed database disagree. On the
       grade's final database the arctangent's worst stage read +35.2 ps
       in the endpoint report with ``scan_en`` free (R27), +10.1 ps in the
       project's functional report, and sign-off gives +24.7 ps for the
       block. The Vt stage decides on the flow's own reading, so an error
       there either spends its 10 ps guard or exceeds it.
     - medium
     - Two causes were found (R33). The functional report holds
       ``scan_en`` at 0, and the layout tool then models gates whose
       inputs carry one signal, which sign-off does not do. The
       derivative's reports turn that model off and read sign-off's
       parasitics. The Vt stage's own extraction reads about 12% more wire
       capacitance than sign-off's, so it is pessimistic on logic and, on
       the released layouts, slightly optimistic on the SRAM read (up to
       1.79 and 3.51 ps). On the derivative the flow read below sign-off on
       each of the 20 worst endpoints, and its guard is 1 ps. The released
       layouts keep their stages.
     - R33: the correlation record (released layout, grade and
       derivative). R32: the derivative's sign-off with its 1 ps guard
   * - DR-62
     - The grade's drop (1.20% and 1.00%) is below the released layout's
       (1.23% and 1.17%) with 7% more current, untraced, so the share that
       the integration notes leave to the top rests on a figure nobody has
       explained.
     - low
     - Both layouts' worst points lie on one rail segment in the channel
       between the SRAM columns, fed near its middle and loaded by the
       SRAMs' clock-tap buffers at its ends. In the grade one tap buffer
       stands one row higher, which moves its VSS load to the next rail.
       Why the grade's VDD drop is 0.24 mV lower was not traced. The
       integration notes give the cause.
     - R33: the drop section (drop maps and worst instances of both
       layouts from ``scripts/ir_map.py``)
   * - DR-63
     - A block that starts on an even address ends on an even one, so its
       closing pilot waits in the staging register for an odd word that
       never comes. Writing a row only with a valid odd word would lose it,
       and the read would return an old row or x.
     - high
     - The pair is written on the odd word's cycle whenever either word is
       valid (specification, section "Bank schedule").
     - ``make buffer_pair`` (fault ``odd_word_only`` fails it), and the
       locked bench on the derivative's RTL and netlists (R32)
   * - DR-64
     - Shared flow and constraint files named the released macro and its
       four slots: the floorplan, the power grid, both SDCs' derate, the
       library lists, the floorplan check and the scan, reset and
       queue-probe scripts. Edited in place they would move the released
       layouts.
     - medium
     - The macro, its model, its count and slots are make variables with
       the released values as defaults. The derivative has its own SDC pair
       with the derate on ``fakeram_256x128``.
     - R32 and R34: both released DEFs and the LEF rebuilt byte for byte
       in the clone of the record run, after the last shared change, and
       in the release run. The derivative's constraint check in R31, R32
       and R34
   * - DR-65
     - The released SRAM wrapper has an 8-bit address and 64-bit data and
       cannot carry a 128-bit row.
     - low
     - Only ``cpr_symbol_buffer`` keeps its ports. The derivative's wrapper
       ``cpr_sram_row`` has 128-bit data, in a folder of its own.
     - The derivative's design file, and strict equivalence of its routed
       netlist (R32)
   * - DR-66
     - The SRAM power saving of the derivative was put down to fewer
       accesses. Each macro takes one write and one read every four cycles,
       as each 64-bit bank did, and the kit's views charge every clock
       edge, accessed or not.
     - low
     - The integration notes give the reason (two fewer clocked macros) and
       say that a compiler memory charges by access and width.
     - R32: the derivative's power breakdown beside release 1.3's
   * - DR-67
     - Two figures of the plan were wrong: no halo lay between stacked
       macros, only a 0.96 um gap, so the free area grows by about 40 um2,
       and the plan's 53.1% starting utilization rested on that. The
       smallest accepted D is 24 words (k = 5), not 20.
     - low
     - The specification states k from 5 to 239, and the derivative reports its
       starting utilization against the 53.5% bound.
     - R30: free area 16,540.3 um2 against 16,500.5, starting
       utilization 52.89%. R32: the derivative's layout figures (52.9%)
   * - DR-68
     - In the derivative's first global route, timing-driven weights sent
       the output pipeline's nets over one edge beyond its adjusted
       capacity, where a route of the same database by length alone came
       out clean.
     - medium
     - The derivative routes globally with no critical-net weighting
       (``GLOBAL_ROUTE_ARGS``). The released layouts keep their setting.
     - R30: global route with no overflow. R31 and R32: detailed route
       with no violation
   * - DR-69
     - The derivative's tree builder put the ``clk`` root buffer 60 um from
       the pin, where the released layout's stands 79 um away, so the pin
       read 9.4 fF at SS against 12.0 fF, and a top balanced to the
       released views would see another input load.
     - medium
     - The derivative's root buffer takes the released layout's place
       (``CTS_CLOCK_ROOT``), and ``make clock_views`` holds its ``clk`` pin
       capacitance and insertion delay within bounds of the released views.
     - R31: ``make clock_views`` failing (reports not kept). R32: ``make
       clock_views`` passing

Release 1.5 and the plan of release 1.6
---------------------------------------

DR-70 comes from the review of release 1.5 and closes the derivative's refine-path gap that R34
listed. DR-71 to DR-74 come from the review of the plan of release 1.6, a metal-only ECO of the
released layout on its spare cells (``cpr_slice_eco2``) that changes one rule of the configuration
unit. DR-71 and DR-72 concern the new rule and its bench runs, and DR-73 and DR-74 the layout of a
metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-70
     - The derivative's clone stage, load check and stage-slack report read the released list of
       refine-path registers, which names the released buffer's ``u_buffer.bank_*``. The
       derivative's own read-side registers were in none of them, although ``hold_macro`` selects
       64 two-way multiplexers and ``hold_load`` enables 64 bits with no clock gate.
     - medium
     - The refine-path list is an input of each configuration. The derivative's adds exactly
       ``u_buffer.hold_*``, ``u_buffer.odd_hold`` and ``u_buffer.macro_*`` to the released list
       (``u_buffer.read_*`` already matches its read registers), and leaves out ``write_addr``.
     - The derivative's load check and stage-slack report on its record run R36, after the
       measurement R35
   * - DR-71
     - On the ECO layout a core reset after a same-k setting was applied on a drained slice
       returns the slice to the defaults with nothing pending. The released layout took the
       still-open request again after the hold-off, so the blocks after the reset differ.
     - medium
     - The specification lists this among the three outcomes that change, and tells the host to
       repeat ``ring_capture`` and ``ring_update`` after a core reset.
     - ``core_reset_eco2``: the segment "core reset after a drained apply", which fails on the
       released RTL with 53 blocks carrying the re-taken setting
   * - DR-72
     - The plan named the wrong locked cases as changed. The ``ring_reset`` cases at k = 239 never
       drain and pass unchanged. The DR-19 race of ``core_reset`` loses its purpose, since under
       the new rule no core reset meets a raised acknowledge before a ring edge, and the run still
       passes.
     - medium
     - ``core_reset_eco2`` keeps the setting waiting when the racing block starts, and ``make
       setting_probe ECO=eco2`` shows the race reached and ``ring_reset`` never applying a
       setting from the start bank on a drained slice.
     - ``core_reset_eco2`` and ``make setting_probe ECO=eco2``, which fails with the race not
       run on the locked ``core_reset``
   * - DR-73
     - Incremental routing does not keep the untouched nets' wiring. In release 1.1's ECO about
       5,240 nets changed their pins, and sign-off's frozen check counted 8,235 nets rerouted
       (R16), because it also counts the neighbours that the router moved.
     - high
     - The touched nets are routed in a session that holds every other net as special wiring
       with its own shapes and vias, their new wiring is spliced into the edited DEF, and the
       result is compared with the base DEF net by net. On test ECOs here a plain incremental
       route also left every other net unchanged, so this layout did not reproduce the 8,235
       moved nets. The held-net route is kept because it holds by construction.
     - Sign-off's frozen figures (``nets_rerouted`` at most the 10 touched nets) and the wiring
       comparison on the ECO's sign-off runs R37 and R38 (record). The ECO stage read
       ``nets_rerouted`` 10, and 10 nets differing in pins and in wiring, all 10 allowed
   * - DR-74
     - The planned mask check would fail by construction, since every spare input taken off its
       tie and every used output changes a V1 cut, so V1 always changes.
     - medium
     - Keep every layer up to and including M1, and V7, M8, V8, M9 and the power grid. V1 to V6
       and M2 to M7 may change, and the check names the layers that changed. Sign-off's frozen
       list leaves M1 out, because it counts the V1 cuts on M1, and the GDS comparison holds it.
     - ``make gds_compare ECO=eco2`` (in the ECO stage all twelve masks V1 to V6 and M2 to M7
       re-cut, every kept layer the same) and ``make gds_compare_cases`` (fails on a cell moved
       one site and on a moved VDD strap, and names M3 for an added M3 wire)

Release 1.6 and the plan of release 1.7
---------------------------------------

DR-75 to DR-80 come from the review of release 1.6 and of the plan of release 1.7, which adds the
released design in a rectangular outline (``cpr_slice_rect``), a rule check of every routed layout
and a short README. DR-75 and DR-76 concern the documents and checks of the released layouts, and
DR-77 to DR-80 the rectangle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-75
     - The README was no longer short: 35,000 characters, with a paragraph for each release and four
       tables.
     - medium
     - One table of targets with a column for each layout, each naming its record run and that
       run's commit. The history moves to the release list, and the open items become a short list
       that points to the notes, which hold each item.
     - The README of release 1.7 (046c455, and the rectangle's column from R42)
   * - DR-76
     - The router's own rule check disagreed with the route stage's report, and the difference was
       not traced. A scratch run of the check on the released final DEF and on a test ECO reported
       violations that the route report (0) does not list, and its report was not kept.
     - medium
     - A scripted rule check of each routed database (``make rule_check``) keeps a summary by rule,
       layer and place, and every class it or OpenROAD's check reports is traced. A violation of the
       kit's rules would be fixed in the flow.
     - R43: 0 violations on every routed database of the five layouts, and OpenROAD's 426 markers on
       the released DEF traced to shapes that its check windows leave out. ``make
       rule_check_cases``: a drawn short fails the check
   * - DR-77
     - The shared floorplan scripts could only make the L. The rule returned the L with no input for
       another shape, the slot check kept the SRAMs in the west half, the free area always lost a
       quarter of the box (77.4% utilization at W = 115.452 um), the symbol pins spanned up to the
       notch's keep-out, and the hand-off compared every LEF with the released one.
     - high
     - The outline's shape and size, the slots, the free-area formula and the pin spans are inputs of
       each configuration, with the L's values as defaults. The rectangle's width comes from a
       rectangular form of the rule (the specification, Derivative in a rectangular outline), and the
       LEF comparison covers the L layouts only.
     - The L layouts' placements rebuilt byte for byte after the change (0e2eb4e), and their routed
       DEFs and LEF in the release run R44. The rectangle's floorplan figures
       (W = 115.452 um, 52.98%) in CI's floorplan check
   * - DR-78
     - A ``clk`` root moved to the pin would fail the clock slew limit. It adds about 90 um to the
       root net, and the grade's 173 um root net gave 60 to 68 ps at TT against 60 ps (R27).
     - medium
     - The rectangle keeps the tree builder's root, and the integration notes give the rectangle's
       own insertion delay and pin capacitance of both clocks.
     - R42: sign-off's clocks check (33.5 ps at the worst clock pin at TT) and electrical check, and
       ``make clock_views`` on its views (``clk`` 11.3 fF and 216.5/176.8 ps at SS)
   * - DR-79
     - The rectangle's spare count was misstated as 65, the L's. The released rule gives 57 clusters
       there, about 0.8% of the function's cell area. The flow first gave 47, because a grid point
       beside the SRAMs took the first row segment at its height, west of the cluster.
     - low
     - State 57 and keep the pitch. A cluster takes the row segment under its grid point
       (``flow/spares.tcl``).
     - The floorplan check's spare count in CI's rectangle line (57 clusters for the 57 grid points
       with room, of 7 x 11 with 20 in the keep-out), and R42's layout figures (684 spare cells,
       78.1 um2)
   * - DR-80
     - An area of core was given as logic: the region above the east end of the data path is about
       3,400 um2 of core and about 1,900 um2 of cells.
     - low
     - Give both the core and the cell area of a region.
     - R40's density by region: the east strip holds 1,749.7 um2 of cells in 3,398.5 um2 of core
