IMPOST-KVA interface
====================

This page gives everything that is seen at the ports and registers of ``kva_top``, fully enough to
verify the engine from. The arithmetic is in the specification (document *IMPOST-KVA
specification*, section Numeric formats).

Ports
-----

Every functional port is on the south edge. Budgets are the external delay, counted from the mean
clock arrival at the registers. ``k`` runs from 0 to 7.

=====================  ===  =====  ============  ==========================================
port                   dir  width  clock         meaning
=====================  ===  =====  ============  ==========================================
``clk``                in   1                    core clock, 1.0 GHz
``rst_n``              in   1      asynchronous  core reset, low
``reg_clk``            in   1                    register clock, 250 MHz
``reg_rst_n``          in   1      asynchronous  register port reset, low
``pc<k>_rd_data``      in   256    ``clk``       read beat
``pc<k>_rd_valid``     in   1      ``clk``       read beat valid
``pc<k>_rd_tag``       in   5      ``clk``       tag of the read beat
``pc<k>_req_data``     out  28     ``clk``       read request, ``{tag[4:0], address[22:0]}``
``pc<k>_req_valid``    out  1      ``clk``       request valid
``pc<k>_req_ready``    in   1      ``clk``       request ready
``q_data``             in   64     ``clk``       query word
``q_valid``            in   1      ``clk``       query word valid
``q_ready``            out  1      ``clk``       query word ready
``res_data``           out  64     ``clk``       result word
``res_valid``          out  1      ``clk``       result word valid
``res_ready``          in   1      ``clk``       result word ready
``reg_req``            in   1      ``reg_clk``   access request, held until acknowledged
``reg_write``          in   1      ``reg_clk``   1 for a write
``reg_addr``           in   8      ``reg_clk``   byte address
``reg_wdata``          in   32     ``reg_clk``   write data
``reg_ack``            out  1      ``reg_clk``   access done, one cycle
``reg_rdata``          out  32     ``reg_clk``   read data, valid with ``reg_ack``
``scan_en``            in   1                    scan shift enable
``scan_in``            in   41     shift clocks  scan chain inputs
``scan_out``           out  41     shift clocks  scan chain outputs
=====================  ===  =====  ============  ==========================================

Scan chains 0 to 31 are those of the partitions (chain ``c`` of ``u_pc<k>`` is chain ``4k + c``),
chains 32 to 39 are the top's ``clk`` chains and chain 40 is the ``reg_clk`` chain.

Streams
-------

``q``, ``res`` and each ``pc<k>_req`` are valid/ready streams. A word is transferred in a cycle in
which both valid and ready are high at the rising edge of ``clk``. Once valid is raised it must stay
high, with its data unchanged, until the word is transferred. Ready may rise and fall freely.

Read beats have no ready. The controller must return exactly one beat for every request, in request
order, with the request's tag, at most 256 cycles after the cycle in which the request was
transferred. A beat may come at any time within that bound, and beats may be bunched or spaced.

Query
~~~~~

A query is 256 words. Word ``a`` holds elements ``8(a mod 16)`` to ``8(a mod 16) + 7`` of head
``a / 16``, element ``i`` of the word in bits ``[8i+7:8i]``. ``q_ready`` is high while the engine is
taking a query. Between queries it stays low until every partition has finished the key passes of
the previous step and holds at most one step. The register contents in the cycle in which word 0 is
transferred apply to the step.

Results
~~~~~~~

Each step gives 16 heads of 32 words, head 0 first. Word ``r`` of a head holds results ``4r`` to
``4r + 3``, result ``i`` of the word as BF16 in bits ``[16i+15:16i]``. Results come out in order of
steps and never overtake.

Read requests
~~~~~~~~~~~~~

Tags run from 0 upward, modulo 32, one for each request of the channel, and restart at 0 after a
core reset. A beat whose tag is not the expected one is still used, and sets the channel's bit in
``STATUS``.

Registers
---------

Registers are 32 bits, at byte addresses. Address bits ``[1:0]`` are ignored. Unlisted addresses
read as zero and ignore writes. Every register returns to its reset value on a core reset.

==============  =============  ======  ==============  =============================================
address         name           access  reset           contents
==============  =============  ======  ==============  =============================================
``0x00``        ``ID``         R       ``0x4B564120``  identifier, with the lane count in bits
                                                       ``[7:0]``
``0x04``        ``STATUS``     R/W1C   0               ``[7:0]`` tag error seen on channel ``k``,
                                                       set seven ``clk`` cycles after the beat with
                                                       the wrong tag arrives at the pins,
                                                       ``[15:8]`` NaN seen on channel ``k``, set
                                                       before the first result word of its head,
                                                       ``[16]`` a step is in flight, from query
                                                       word 0 until the step's last result word has
                                                       been sent (read-only)
``0x08``        ``EMPTY``      R       0               bit ``h`` set when head ``h`` of the step
                                                       whose last result word was sent last had no
                                                       tokens in any partition
``0x0C``        ``SCALE``      R/W     ``0x8294``      ``[15:0]`` score scale, 18 fraction bits
``0x10 + 16k``  ``LEN<k>``     R/W     0               ``[16:0]`` tokens a head on channel ``k``
                                                       (values over 65,536 read back and act as
                                                       65,536)
``0x14 + 16k``  ``KBASE<k>``   R/W     0               ``[22:0]`` first key beat address
``0x18 + 16k``  ``VBASE<k>``   R/W     0               ``[22:0]`` first value beat address
==============  =============  ======  ==============  =============================================

Bits outside a register's field read as zero and ignore writes.

Register port
~~~~~~~~~~~~~

You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold all four until
``reg_ack`` is high for one ``reg_clk`` cycle. A read returns ``reg_rdata`` in that cycle. You then
lower ``reg_req`` for at least one cycle before the next access. Each access is served exactly once.
Outside a core reset, an access takes at most 12 ``reg_clk`` cycles, because it crosses into the
``clk`` domain and back. A write never waits for a query. It applies to a step if the ``clk`` side
makes it in or before the cycle in which query word 0 is transferred, and to the next step
otherwise.

An access is never made while the core is in reset. One that is waiting or raised then is served
after the reset, and the ``clk`` side makes it at the third rising edge of ``clk`` after ``rst_n``
rises. A core reset also clears the ``clk`` side's acknowledge, so an access made just before the
reset, whose acknowledge the reset cleared, is made once more after it. It still gives one
``reg_ack``, and a write leaves the written value.

A reset of the register port itself drops an access in progress with no acknowledge. A write in
progress may or may not have been made. A request that is high when the register port's reset
ends, raised before or during it, is served once.
