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
