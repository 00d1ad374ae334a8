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
                                            a reset that cuts a step of three tiles a head
``test=reg_reset``                          ``reg_rst_n`` alone mid-access and mid-step
``test=both_resets``                        both resets together at minimum length from a random state,
                                            and in each cycle of a register crossing
``test=back2back``                          three steps with different configurations, the next query
                                            offered at once and registers written mid-step, then four
                                            overlapping steps (one channel alone, empty steps queued
                                            behind a held result)
``test=backpressure``                       long and random ``res_ready`` stalls with random latency
``test=wrong_tag``                          corrupted tags on every channel, the ``STATUS`` bits
                                            cleared one at a time, and while the next query loads a
                                            ``STATUS`` write answered within the read time and a
                                            ``SCALE`` write held until the last query word
``test=step_time``                          the step-time formula within 16 cycles
``test=registers``                          reset values, every register, unmapped addresses, clamping
                                            and write-one-to-clear
==========================================  ==============================================================

All runs together take 32.7 s of simulation time in Verilator, the sum over the runs of the bench
check in ``signoff run signoff/kva_top.toml --only lock,design,bench``. The step with ``SCALE`` 0
adds 10,109 cycles to ``test=empty_low`` and the second step adds 9,656 cycles to
``test=wrong_tag``, which take 4.1 s and 1.3 s in that check. It passes at both levels.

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
``tests/unit/run_align_tree.sh``    the lanes and the adder tree against a golden function
``tests/unit/run_merge.sh``         the merge against a golden function, with rounding ties and
                                    empty heads
``tests/unit/run_reg_port.sh``      the register port with both resets in every phase of the
                                    handshake
``tests/unit/run_station.sh``       the partition-facing stations with the one-cycle ready lag
==================================  ================================================================

Each bench was seen to fail on a deliberately broken copy of the unit it tests.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic at
each level. With the bench of this revision it catches 27 of 30 and 19 of 20 at ``kva_part``, and
27 of 30 and 17 of 20 at ``kva_top`` (sign-off runs on runs *part-eco-2* and *top-route-3*). The
survivors below were each traced by reading the RTL against the specification. None was proved.

===============================================  ==============================================================
survivor                                         why no short run catches it
===============================================  ==============================================================
``acc`` guard shift bit 5 (``align_shift``)      needs a guard exponent of 32, about 2^31 tiles a head, over
                                                 the 256 allowed
``acc`` guard exponent bit 2 (``guard``)         needs a guard exponent of 4, about 23,000 tokens a head of
                                                 class 2 data, some 3 million cycles. ``test=long`` reaches 5
                                                 on pc0 alone, and the mutant sits in ``u_pc3``
``acc`` element test in ``compute_pair0``        shows only when a guard flag comes from elements 0 to 31
                                                 alone, at least 11 tiles a head (about 360,000 cycles)
``pass_walker`` value tile bit 5                 needs 33 tiles in one head (8,193 tokens, about a million
                                                 cycles). The mutant sits in ``u_pc0``, which runs 256 tiles a
                                                 head in ``test=long``
``softmax`` choice of staging register B         no output differs as far as was traced: both registers
                                                 write the same word to the same address in that cycle
``softmax`` reset of ``running_valid``           no output differs for a legal reset: the first tile of a
                                                 head sets every register it guards before use
``po_tx`` empty record while draining            no output differs as far as was traced: a copy in use
                                                 cannot be reloaded
``softmax`` exponent bit 4 after the rank carry  no output differs as far as was traced: the exponent lies in
                                                 -16 to 1, where bit 4 is already set below 0, and the code
                                                 keeps only the low four bits of the exponent plus 7, so 16
                                                 and 17 give the codes of 0 and 1
``bc_rx`` gate of query slot 2                   no output differs for any input at ``kva_top``, because
                                                 ``bc_tx`` numbers the query words from a counter
``req_station`` load of the output register      changes the station's data only while it is not valid
===============================================  ==============================================================

The first four would need runs far beyond the bench's 40 s. ``test=long`` takes the top to the
guard outside the run list, and a partition-level unit test of the accumulator at the guard is
planned and not written.
