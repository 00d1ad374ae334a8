IMPOST-KVA design review
========================

The plan of the engine was reviewed before design work by reviewers who had no part in it and got
only the requirements and the plan. Each finding below has a failing case that can be worked by
hand. The table gives the fix that the specification now carries and the test or run that covers
it. Findings R1 to R10 come from the first review, and N1 to N5 from a second reading of the plan.

Bench runs are named by their plusargs (for example ``test=lengths``). A row whose test is marked
*planned* has no run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - With 32 lanes the value pass reads a weight word from the tile buffer on every cycle, while
       the last score word of the key pass before it (tokens 248 to 255) becomes complete a few
       cycles into that value pass. The port is single and has no mask, so either eight scores or
       a beat's weights are lost.
     - high
     - The last score word waits in the staging register and is written in the first cycle without
       a weight read. The conversion starts only after that write. Each buffer has a port schedule
       in the specification, and its wrapper asserts one access a cycle.
     - ``test=workload`` (whole tiles back to back, tokens 248 to 255 checked in every result), the
       wrapper assertions in every run
   * - R2
     - With 257 tokens, key pass K(1) is 4 beats long, so value pass V(0) would start before the
       conversion of tile 0. Absent slots of a partial tile could enter the maximum or bring NaN
       codes in, and a value pass of one beat per element would need two partial-output accesses
       in a cycle.
     - high
     - Value requests are held at issue until the conversion has finished unless the next key pass
       has at least 14 tokens. Absent slots are masked. A value pass has at least two beats for
       each element.
     - ``test=lengths`` (lengths 1, 10, 11, 13, 14, 32, 33, 64, 255, 256, 257 and 269, class 1 data
       with NaN codes)
   * - R3
     - A partition with no tokens would send stale accumulators, a head empty everywhere would
       divide by a zero weight sum, and a running maximum that starts at 0 would lose every tile
       whose scores lie far below zero.
     - high
     - Empty records are left out of the merge. A head that is empty everywhere gives zero results
       and its ``EMPTY`` bit. The first tile of a head sets the maximum and writes the
       accumulators.
     - ``test=lengths`` (length 0), ``test=empty_low`` (all eight empty, then class 2 data with
       every score far below zero)
   * - R4
     - 65,536 tokens of weight 1 and value 448 need 26 integer bits of a 32-bit accumulator, so a
       fixed fraction width either overflows or loses small values.
     - medium-high
     - At most 65,536 tokens a head. A guard exponent halves the stored sums once they pass 2^29
       and is added to the exponent sent. The merge carries three more integer bits.
     - Reference model self-test at 65,536 tokens (value 448, and small values) against exact
       arithmetic. The partition reaches the guard in the partition bench's ``guard`` runs (1,100
       tokens) and in the partition guard bench (20 tiles a head, guard exponent 5). The
       accumulator unit bench runs 256 tiles of the largest tile sum (65,536 tokens of weight 1 and
       value 448) to guard exponent 8, and the merge unit bench merges records at both ends of the
       32-bit range.
   * - R5
     - A reset of one domain alone, with reads outstanding: the tag count restarts and late beats
       of the old step match new tags. Two configuration copies could disagree after one reset,
       and a four-phase crossing could repeat an access.
     - high
     - The minimum ``rst_n`` length covers the controller's longest return time and beats arriving
       in reset are dropped. Registers live once in the ``clk`` domain. The register side answers
       every access once, and an access during a core reset waits for its end.
     - ``test=core_reset``, ``test=reg_reset``, ``test=both_resets``
   * - R6
     - The last tile of a step converts with the lanes idle, so a figure over a whole step exceeds
       8 cycles a token-head.
     - medium
     - The figure is measured in the steady state, and the step overhead is given by formula.
     - ``test=workload`` (``FIGURE token_head_cycles``), ``test=step_time``
   * - R7
     - A query sent right after the previous one overwrites query words that the last key passes
       still read, and configuration changed mid-step applies at once.
     - medium
     - ``q_ready`` stays low until every partition has finished the last key pass of the step. The
       registers are sampled when the first query word is accepted.
     - ``test=back2back``
   * - R8
     - With 16 lanes, read beats arrive faster than they are used, and the read port needs a FIFO
       for every beat outstanding over the longest round trip.
     - medium, only at 16 lanes
     - The design is built with 32 lanes, so no FIFO is needed. A 16-lane trial has not been run.
     - none
   * - R9
     - A 10% derate on the typical-only SRAM view is 78 to 94 ps optimistic at SS.
     - medium-high
     - The SRAM views are derated by 50% each way at every corner. Read data is captured in a flop
       with nothing in front.
     - Placed timing of ``kva_part`` at SS with the derate in, and the sign-off ``slack`` check of
       the routed partition with the derate in: setup +12.0 ps and hold +6.1 ps at every corner and
       mode (run *part-eco-2*; -18.7 ps at SS on SRAM write-data endpoints in run *part-route-4*)
   * - R10
     - The top outline was 414 um tall before margins, and the pin order put ``clk`` 15 um west of
       the spine.
     - low
     - Outline 414.072 by 480.6 um (10.8 um channels), ``clk`` and ``rst_n`` at the middle of the
       south edge.
     - ``scripts/check_floorplan.tcl`` on ``kva_top``, run in ``make top-place`` (run
       *top-place-15*: 2,630 signal pins on their edges, ``clk`` 0.000 um and ``rst_n`` 0.144 um
       from the middle of the south edge)
   * - N1
     - The last tile of a step has no key pass after it, so a gap left at issue before its value
       requests can be closed by the controller (a refresh stall, then both groups returned back
       to back). Values would then meet raw scores, with correct tags and no error seen.
     - high
     - The conversion hold counts beats, not cycles. Without a following key pass of at least 14
       tokens, the value requests wait for the conversion itself. The partition asserts that no
       value beat finds its tile unconverted.
     - ``test=lengths +lat=random`` and ``test=lengths +lat=bunched``, and the assertion in every
       run
   * - N2
     - The next query is accepted once the last key pass has finished, with up to 2,048 value
       beats of the step still to come. Copying the configuration then would let the rest of the
       step read values at the new base address and mask with the new length.
     - high
     - Each partition holds two configuration copies. The new one is loaded with the query and the
       remaining value passes use the old one.
     - ``test=back2back`` (three steps with different lengths, bases and scales, query offered at
       once, registers written mid-step)
   * - N3
     - A guard raised after the last tile of a head made the partition send a maximum one higher
       than the scale of its stored sums, so the merge counted it twice (358 in place of 299 for
       512 tokens of value 448 against 256 of value 0).
     - high
     - The guard is a separate exponent ``g`` that grows only when the next tile of the head
       halves the stored sums. The exponent sent is the one at which the sums are stored.
     - Reference model self-test (the 299 case). RTL: the partition bench's ``guard`` runs
       (1,100 and 700 tokens of magnitude 448, which raise the guard and then use it), compared
       with the model's records
   * - N4
     - Raising the running maximum for the overflow guard pushed later FP8 weights of long heads
       into underflow, so equal scores got different relative weights in different tiles.
     - medium
     - The weights stay relative to the true running maximum. Only the stored sums are shifted by
       the guard exponent.
     - Reference model self-test (65,536-token head with one token 3 below the maximum)
   * - N5
     - A raw asynchronous reset changes the synchronizer output at any time in the cycle, and that
       output feeds synchronous-reset flops. ``req_valid``, ``res_valid`` and the reset pipeline
       can go metastable while the controller keeps running.
     - high
     - Each reset passes as data through a plain two-stage synchronizer, so both edges are timed.
     - ``test=core_reset``, ``test=both_resets``, and the constraints of the synchronizer inputs
