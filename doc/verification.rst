IMPOST-KVA verification
=======================

The engine is verified at the top level by one self-checking testbench, written from the
specification and the interface description. Expected results come from the bit-exact reference
model in ``model/``, which writes them as case files into ``tests/cases/``. Stimulus data is not
stored: the model and the testbench generate the same bytes from a seed.

Test data
---------

All arithmetic below is on unsigned 32-bit numbers, modulo 2^32::

    mix(x):
        x = x xor (x >> 16)
        x = x * 0x7FEB352D
        x = x xor (x >> 15)
        x = x * 0x846CA68B
        x = x xor (x >> 16)

    cache word  c(k, a, i) = mix(seed xor mix((k << 24) xor a) xor (i * 0x9E3779B9))
    query word  q(s, w, i) = mix(seed xor mix(((8 + s) << 24) xor w) xor (i * 0x9E3779B9))

``k`` is the channel (0 to 7), ``a`` the beat address (23 bits), ``i`` the byte of the beat (0 to 31)
or of the query word (0 to 7), ``s`` the step of the case (0 upward) and ``w`` the query word (0 to
255). Each 32-bit value ``x`` is turned into one FP8 byte by the case's data class:

=====  ==============  ===================================================================
class  name            byte
=====  ==============  ===================================================================
0      attention       sign ``x[0]``, exponent ``4 + (x[3:1] mod 6)``, mantissa ``x[6:4]``
1      raw             ``x[15:8]``, NaN codes included
2      low scores      as class 0 with exponent ``9 + (x[3:1] mod 6)``, sign 1 for cache
                       bytes and 0 for query bytes
=====  ==============  ===================================================================

Case files
----------

A case file holds 32-bit words in hexadecimal, one a line, for ``$readmemh``. It starts with a
header and continues with one block for each step.

======  =================================================================
word    contents
======  =================================================================
0       ``0x4B564341``
1       number of steps ``S``
2       data class
3       seed
======  =================================================================

Each step block has 1,052 words:

==========  ====================================================================
offset      contents
==========  ====================================================================
0           ``SCALE``
1 to 8      ``LEN0`` to ``LEN7``
9 to 16     ``KBASE0`` to ``KBASE7``
17 to 24    ``VBASE0`` to ``VBASE7``
25          expected ``EMPTY`` after the step
26          expected NaN bits from this step alone, at their ``STATUS`` positions (bits ``[15:8]``)
27          expected number of read beats on each channel, the largest over channels
28 on       16 heads of 32 result words, each as two words, bits ``[31:0]`` first
==========  ====================================================================

The generator of the case files is ``model/make_cases.py``. The case files are generated, and are
committed with it so that the testbench runs without Python.

Testbench runs
--------------

The top-level testbench (``tb/kva_top_tb.sv``) drives ``kva_top`` with a controller model on every
channel, a query sender, a result checker and a register-port driver. It checks every result word
of every step against the case file, the ``EMPTY`` and ``STATUS`` bits by register reads, the
stream protocols at the pins, the quiet outputs during a core reset, one ``reg_ack`` for every
access, and it stops on a watchdog. Its runs are:

==========================================  ==============================================================
run                                         what it covers
==========================================  ==============================================================
``test=workload``                           sustained step of whole tiles (512 tokens a head on every
                                            channel), constant latency, prints ``FIGURE
                                            token_head_cycles`` and ``FIGURE lanes``
``test=lengths +lat=random``                lengths 0, 1, 10, 11, 13, 14, 32, 33, 64, 255, 256, 257 and 269
                                            with NaN codes, random return latency
``test=lengths +lat=bunched``               the same with bunched returns, which close the gaps left at
                                            issue (the last-tile conversion hold)
``test=empty_low``                          every partition empty, then scores far below zero, then
                                            ``SCALE`` 0, which gives every token the weight 1 and a
                                            merged weight sum past 2^19
``test=core_reset``                         ``rst_n`` alone mid-step at its minimum length with late
                                            returns, then a register access and a query at once, and
                                            a reset that cuts a step of three tiles a head; at 24
                                            release phases over one ``reg_clk`` period, a ``SCALE``
                                            write and an ``ID`` read at the first ``reg_clk`` edge
                                            after ``rst_n`` rises, and an access raised in the reset,
                                            each served once after it
``test=reg_reset``                          ``reg_rst_n`` alone mid-access and mid-step
``test=both_resets``                        both resets together at minimum length from a random state,
                                            and in each cycle of a register crossing, with ``SCALE``
                                            at its reset value after the release
``test=back2back``                          three steps with different configurations, the next query
                                            offered at once and registers written mid-step, then four
                                            overlapping steps (one channel alone, empty steps queued
                                            behind a held result)
``test=backpressure``                       long and random ``res_ready`` stalls with random latency
``test=wrong_tag``                          corrupted tags on every channel, the ``STATUS`` bits
                                            cleared one at a time, and a ``SCALE`` write after word 0
                                            of a query sent at one word in 30 cycles, answered within
                                            the access time and applied to the next step
``test=step_time``                          the step-time formula within 16 cycles
``test=registers``                          reset values, every register, unmapped addresses, clamping
                                            and write-one-to-clear, and a ``LEN0`` write while the
                                            query pauses after word 99, answered within the access
                                            time and applied to the next step
==========================================  ==============================================================

All runs together take 20.1 s of simulation time in Verilator, the sum over the runs of the bench
check in ``signoff run signoff/kva_top.toml --only lock,design,bench,coverage`` at this revision,
on a machine loaded by two flow runs. The check passes at both levels.

The run ``test=long`` is in no run list, because it simulates 8,917,491 cycles (814 s in Verilator
with ``tb/run.sh`` at this revision). You start it with ``bash tb/run.sh "+test=long +seed=21"``.
Both of its cases set ``SCALE`` to 0, so every weight is 1. In ``uniform`` every channel has 4,096
tokens a head, and the merged weight sum of every head is 2^27. In ``longest`` pc0 has 65,536 tokens
a head of class 2 data, whose values all have the same sign, and the model raises the guard five
times in head 0, at tiles 11, 21, 42, 85 and 171. pc1 raises it once in 3,328 tokens, so the merge
shifts records by different exponents. The run passes on the RTL of this revision. The cases
``flat``, ``uniform`` and ``longest`` are listed in ``model/make_cases.py`` itself, and the two long
ones add about a minute to ``make_cases.py --check``.

Other benches
-------------

==================================  ================================================================
bench                               what it covers
==================================  ================================================================
``model/test_model.py``             the model against exact arithmetic within the error bound, and
                                    the guard cases at 65,536 tokens
``tests/part/run.sh``               one partition against the model's records, word for word:
                                    lengths 0 to 1,100, random latency and ready, resets, a bad tag,
                                    the guard
``tests/part/run_guard.sh``         one partition with ``SCALE`` 0 and values of 448 in one block
                                    of 32 elements a head, so that elements 0 to 31 alone raise the
                                    guard in some heads: three tiles a head (guard exponent 1), then
                                    twenty (guard exponent 5), every record word against the
                                    accumulation rules
``tests/unit/run_align_tree.sh``    the lanes and the adder tree against a golden function
``tests/unit/run_acc.sh``           the accumulator and its partial-output buffer against a golden
                                    function of the accumulation rules: the 2^29 threshold of both
                                    signs, guard flags from one element and from each block of 32
                                    elements alone, guard exponents 1 to 10, 256 tiles of the
                                    largest tile sum (65,536 tokens of weight 1 and value 448),
                                    rescales up to 63, the weight-sum guard, value passes back to
                                    back and a reset within a head
``tests/unit/run_pass_walker.sh``   the pass walker beat by beat against the pass order, 1 to 256
                                    tiles a head, partial last tiles, gaps between beats, a start
                                    with the last beat of a step and a reset within a step
``tests/unit/run_merge.sh``         the merge against a golden function, with rounding ties and
                                    empty heads
``tests/unit/run_reg_port.sh``      the register port with both resets in every phase of the
                                    handshake
``tests/unit/run_station.sh``       the partition-facing stations with the one-cycle ready lag
==================================  ================================================================

``make unit`` runs all of them except the model's self-test. The accumulator, pass-walker and
guard benches simulate in under 5 s each, after a Verilator build of about a minute.

Each bench was seen to fail on a deliberately broken copy of the unit it tests. For the last three
benches added, each copy was made outside the repository with one change, and each bench was run
on it with ``RTL_DIR`` pointing at the copy:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - bench
     - result
   * - ``compute_pair0`` also set by element 33 (``element`` bit 5 read as 0)
     - ``run_acc.sh``
     - 140 checks fail
   * - the same
     - ``run_guard.sh``
     - fails at the first record
   * - ``guard`` bit 2 read as 0 where the guard counts up
     - ``run_acc.sh``
     - 35,850 checks fail
   * - the same
     - ``run_guard.sh``
     - fails at guard exponent 5
   * - ``guard`` bit 2 read as 0 in the record's exponent
     - ``run_acc.sh``
     - 6 checks fail
   * - the same
     - ``run_guard.sh``
     - fails at guard exponent 5, sent as 1
   * - ``guard`` bit 2 cleared in every cycle without a tile start (the top's mutant in
       ``u_pc3``)
     - ``run_acc.sh``
     - 35,851 checks fail
   * - the same
     - ``run_guard.sh``
     - fails at guard exponent 5
   * - weight-sum term of the guard flag removed
     - ``run_acc.sh``
     - 4 checks fail
   * - ``align_shift`` bit 5 forced to 0
     - ``run_acc.sh``
     - passes (see Mutants)
   * - ``value_tile`` bit 5 forced to 0 where it is loaded
     - ``run_pass_walker.sh``
     - 1,012,413 checks fail
   * - ``value_tile`` bit 5 read as 0 in ``value_first_tile``
     - ``run_pass_walker.sh``
     - 21,504 checks fail
   * - ``value_tile`` bit 5 read as 0 in ``value_next_last``
     - ``run_pass_walker.sh``
     - 1,000,125 checks fail
   * - ``key_tile`` bit 5 read as 0 in ``key_next_last``
     - ``run_pass_walker.sh``
     - 1,034,305 checks fail
   * - ``value_tile`` bit 7 read as 0 in ``value_next_last``
     - ``run_pass_walker.sh``
     - 4,096 checks fail

Coverage
--------

``signoff run --only coverage`` runs the level's benches with line and branch coverage, and CI
runs it at both levels. At the commit that carries this document it measured:

=========  ==============  ====================  ==================================================
level      lines           branches              branches not reached
=========  ==============  ====================  ==================================================
kva_part   875 of 875      413 of 415 (99.52%)   ``acc`` guard shift clamps at 32 (lines 74 and 80)
kva_top    1,287 of 1,287  613 of 617 (99.35%)   the same two, the merge's weight sum at 2^27 or
                                                 more (line 202) and its sixth normalization step
                                                 with a non-zero product (line 384)
=========  ==============  ====================  ==================================================

The guard clamps need a guard exponent over 32, which no input within the specification reaches
(see the ``acc`` survivors below). A head of more than 512 tokens whose last token scores at least 32
above the running maximum after the guard has risen may reach the clamp at line 80. No run of the
bench holds such a head, and it was not tried. A merged weight sum of 2^27 needs 4,096 tokens a head on
every channel with ``SCALE`` 0, as in ``test=long``, which lies outside the run list. The product
at line 384 is zero wherever the sixth step is reached, because the reciprocal is at least 65,537.
No point is excluded.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic at
each level. It runs the level's bench and, at ``kva_part``, the partition guard bench
(``tests/part/kva_part_guard_tb.sv``), which ``signoff/kva_part.toml`` gives as an extra bench. An
extra bench must instantiate the level's own top, so the unit benches of single units cannot take
part in the mutant check. They run in ``make unit`` and in CI.

=========  ==============  ==============  =====================================================
level      all modules     control logic   run
=========  ==============  ==============  =====================================================
kva_part   28 of 30        19 of 20        ``signoff run signoff/kva_part.toml --only
                                           lock,design,bench,mutants`` at this revision, with
                                           the guard bench
kva_top    27 of 30        17 of 20        ``signoff run signoff/kva_top.toml --only
                                           lock,design,bench,mutants`` at this revision, as in
                                           the sign-off run on run *top-route-3*
=========  ==============  ==============  =====================================================

The guard bench catches the element test of ``compute_pair0``, which the partition's own bench
lets through. At a release only a level's own bench counts, and at ``kva_part`` it catches 27 of
30. The partition's mutant check took 974 s on two cores (``-j 2``). In that run the bench's twelve
runs took 57 s in all and the guard bench 6 to 8 s. The top's check took 1,589 s on two cores.

The survivors of these runs are listed below. Each was traced by reading the RTL against the
specification. None was proved, and every one that a short test can reach now has one.

===============================================  =========  =====================================================
survivor                                         level      caught by, or why no run catches it
===============================================  =========  =====================================================
``acc`` guard shift bit 5 (``align_shift``)      top        stuck at 0 in ``u_pc7``. No input within the specification. The bit is set
                                                            only at a guard exponent of 32. The weight sum of
                                                            256 tiles stays below 2^28, so the guard rises only
                                                            when an accumulator reaches 2^29. At guard exponent
                                                            ``g`` every accumulator holds the head's tile sums
                                                            scaled by 2^-g or less, and those sums are below
                                                            256 times 469,762,048 in magnitude, so the guard
                                                            cannot pass 8. ``run_acc.sh`` reaches 10 with tile
                                                            sums of the full 32-bit range, and passes on a copy
                                                            with the bit forced to 0.
``acc`` guard exponent bit 2 (``guard``)         top        stuck at 0 where the register holds, in ``u_pc3``.
                                                            Caught by ``run_acc.sh`` (guard exponents 4 to 10)
                                                            and ``run_guard.sh`` (guard exponent 5), run on a
                                                            copy with this change. The top-level bench reaches
                                                            no guard in its run time, so the mutant stays in the
                                                            top's count.
``acc`` element test in ``compute_pair0``        partition  the guard bench in the partition's mutant check, and
                                                            ``run_acc.sh``. With element 33 taken for pair 0, a
                                                            guard flag from elements 0 to 31 alone is lost.
``pass_walker`` value tile bit 5                 top        stuck at 0 in ``u_pc0.u_rd_seq.u_walker``. Caught by
                                                            ``run_pass_walker.sh`` (33 and 34 tiles a head). At
                                                            the top it needs 8,193 tokens a head, about a
                                                            million cycles.
``softmax`` choice of staging register B         partition  no output differs for a legal input. The mutant puts
                                                            a new score word into B when A is written in the
                                                            same cycle, so A would have been free too. B is free
                                                            then, because a third word cannot be pending, and the
                                                            conversion waits until both registers are written.
                                                            The only change is the order of two score writes to
                                                            different addresses.
``softmax`` reset of ``running_valid``           top        lost in ``u_pc0``. No output differs for a legal
                                                            reset: the flag takes the reset ``peak_valid`` one
                                                            cycle into the reset, and the first tile of a head
                                                            sets every register it guards before use
``po_tx`` empty record while draining            top        in ``u_pc6``. No output differs as far as was traced:
                                                            a copy in use cannot be reloaded, so the copy being
                                                            drained is never empty
``softmax`` exponent bit 4 after the rank carry  partition  no output differs as far as was traced: the exponent
                                                            lies in -16 to 1, where bit 4 is already set below
                                                            0, and the code keeps only the low four bits of the
                                                            exponent plus 7, so 16 and 17 give the codes of 0
                                                            and 1
``bc_rx`` gate of query slot 2                   partition  no output differs for any input at ``kva_top``,
                                                            because ``bc_tx`` numbers the query words from a
                                                            counter. At the partition's ports a test would have
                                                            to send words ``4a`` to ``4a + 2`` out of order, which
                                                            the top never does.
``req_station`` load of the output register      top        in the merge's input station of ``pc0``. It changes
                                                            the station's data only while it is not valid, and
                                                            the merge reads the data only while it is valid
===============================================  =========  =====================================================

The top's survivors at the guard and in the pass walker are caught only outside the top's mutant
check. A top-level run that reaches them needs a step of 8,193 tokens a head on ``pc0`` and a
guard exponent of 4 on ``pc3``. That step takes about a million cycles, close to two minutes at the
9,000 cycles a second of the top's runs in Verilator, far beyond the bench's 40 s. ``test=long``
takes the top to the guard outside the run list.
