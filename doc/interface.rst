UPC engine interface
====================

The UPC engine takes the rows that the expert array streams out in expert order, scales each row by its
gate weight and adds it into the accumulator of its token. When a tile of tokens is complete, the engine
reads it out in token order, rounds it to BF16 and sends it to the vector unit. This document gives what
you see at the ports and registers, and it is the reference that the testbench is written from.

Clocks and resets
-----------------

The engine has two clock domains. ``clk`` runs the data path at 847 ps. ``pclk`` runs the APB registers at
10 ns and is asynchronous to ``clk``. Each domain has its own reset, active low and asynchronous at the
pin, which is synchronized inside the engine by three flops. Every flop inside has a synchronous reset, so
the clock of a domain must run while its reset is asserted. Hold ``rst_n`` low for at least four ``clk``
cycles and ``presetn`` for at least four ``pclk`` cycles. The crossings between the domains recover from a
reset of either side while the ``clk`` period is at most three ``pclk`` periods and the ``pclk`` period is
under 85 ``clk`` periods, which both modes meet.

.. list-table:: Clock and reset ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 847 ps in functional mode
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - Reset of the ``pclk`` domain, active low

Row input
---------

A beat is transferred on a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high.
``in_ready`` comes straight from a flop, and the engine places no rule on what you offer in cycles without
a transfer.

.. list-table:: Row input ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``in_valid``
     - 1
     - in
     - A beat is offered
   * - ``in_ready``
     - 1
     - out
     - The engine takes the beat at this edge
   * - ``in_data``
     - 256
     - in
     - Sixteen BF16 elements; element i (bits 16i+15 to 16i) is column 16 x ``in_chunk`` + i
   * - ``in_token``
     - 7
     - in
     - Token index, 0 to 127
   * - ``in_chunk``
     - 3
     - in
     - Column chunk, 0 to 7
   * - ``in_gate``
     - 16
     - in
     - BF16 gate weight of the row
   * - ``in_end``
     - 1
     - in
     - Last beat of the tile

A row of the expert array is eight beats of one token, and a well-formed row sends them in chunk order.
Every beat carries its own token and chunk, so the engine accepts any chunk order and any number of beats
for one token and chunk, including beats that follow each other on consecutive cycles. Each beat adds the
product of its elements and its gate into the word (token, chunk) of the tile being filled. The beat with
``in_end`` is the last beat of that tile, and the next beat goes to the other tile.

``in_ready`` is low while any of these holds:

- the ``clk`` domain is in reset,
- the clear sweep after ``rst_n`` is running (256 cycles),
- no configuration has arrived from the ``pclk`` domain since ``rst_n`` ended,
- ``ENABLE`` is 0 in the main domain's copy of the configuration,
- the two-entry input register is full because beats are waiting (see Accumulation).

Output stream
-------------

A word is transferred on a rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both high.
``out_valid`` and the output data come straight from flops. Once ``out_valid`` is high, ``out_data``,
``out_token``, ``out_chunk`` and ``out_end`` hold their values until the edge that takes them.
``out_ready`` may change in any cycle, and the engine never drops or repeats a word.

.. list-table:: Output stream ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``out_valid``
     - 1
     - out
     - A word is offered
   * - ``out_ready``
     - 1
     - in
     - The vector unit takes the word at this edge
   * - ``out_data``
     - 256
     - out
     - Sixteen BF16 results; element i is column 16 x ``out_chunk`` + i
   * - ``out_token``
     - 7
     - out
     - Token index
   * - ``out_chunk``
     - 3
     - out
     - Column chunk
   * - ``out_end``
     - 1
     - out
     - Last word of the tile

A tile is sent once the write of its ``in_end`` beat has landed. Tiles are sent in the order in which their
``in_end`` beats were accepted. For a token count N, a tile is sent as N x 8 words: token 0 to N-1, and
for each token chunk 0 to 7. ``out_end`` is 1 on the word of token N-1, chunk 7. A word that received no
beat is sent as zeros.

Arithmetic
----------

The results are bit-exact against the reference model, in stream order: each word is the sum, in the order
the beats were accepted, of the products of its beats, starting from +0.

.. list-table:: Arithmetic rules
   :header-rows: 1

   * - Step
     - Rule
   * - Product
     - BF16 element times BF16 gate, exact in FP32. A subnormal BF16 input is taken at its value. A product
       of magnitude 2^128 or more becomes an infinity of its sign, and one below 2^-126 becomes a zero of
       its sign.
   * - Sum
     - FP32 addition, rounded to nearest even. A subnormal result becomes a zero of its sign. x + (-x) is
       +0, and (-0) + (-0) is -0. An overflow becomes an infinity of its sign.
   * - NaN
     - Any NaN operand, zero times infinity and infinity minus infinity give the quiet NaN 0x7FC00000.
   * - Output
     - FP32 rounded to nearest even into BF16. A finite value may round up to an infinity. Infinities are
       kept, and every NaN becomes 0x7FC0.

For example, element 0x0040 (2^-127) times gate 0x4300 (128) gives 0x03800000 (2^-120).

Accumulation and tiles
----------------------

The engine holds two tiles of 128 tokens by eight chunks. The fill tile is tile 0 after ``rst_n`` and
changes when a beat with ``in_end`` issues. A finished tile waits until the write of its last beat has
landed and then drains: the engine reads its words in order, sends the first N tokens and writes zero to
all 128 tokens. A token of a draining tile is released once its eight zero-writes have landed, and tokens
are released in order.

Requests that meet on one word or one bank have these outcomes.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Two beats for the same token and chunk close together
     - The later beat adds to the sum of the earlier one, exactly as if they came far apart. The engine
       either forwards the earlier sum or holds the later beat for one cycle. Only timing differs.
   * - Two beats for the same chunk whose read and write would meet on the bank (the later beat issues six
       cycles after the earlier at 16 lanes, seven at 8 lanes)
     - The later beat is held one cycle. Only timing differs.
   * - A beat for a token of a tile that is waiting to drain or still draining
     - The beat waits in the input register until that tile's own drain has released the token, and the
       beat then adds into zero. A fill is never added to a previous fill's sums.
   * - A tile finishes while the other tile still waits to drain or drains
     - Its drain is queued. Drains run one at a time, in the order their tiles finished.
   * - Drain and accumulate on one bank
     - The accumulate goes first and the drain takes another cycle. Only timing differs.
   * - ``out_ready`` low for a long time
     - The output buffer fills, the drain stops, beats that wait for release back up to the input, and
       ``in_ready`` falls. Nothing is lost, and the engine resumes when ``out_ready`` rises.

The drain reads its words in a fixed order and uses only banks that the accumulate leaves free, so a stream
that keeps hitting one bank delays the drain there. Such a delay ends at the latest when the stream reaches
a token that waits for release.

With well-formed rows and ``out_ready`` high, the engine takes one beat in every cycle, and the drain runs
at one word per cycle beside it.

The sizing parameter ``LANES`` in ``upc_pkg`` is 16 or 8. At 8 lanes a beat takes two cycles, so the peak
rate is one beat every two cycles. Results are the same at both sizes.

Latency
-------

A beat's latency counts from the edge that accepts it to the edge at which its bank stores its sum. A beat
that finds the input and issue registers free moves into the issue register at the next edge and is
written W edges later, where W = 7 + 16 / ``LANES``, so its latency is W + 1: 9 cycles at 16 lanes and 10
at 8 lanes. Well-formed rows never hold, so at 16 lanes every beat of them whose token is already released
takes exactly 9 cycles.

Any wait before the beat leaves the issue register adds to this. The requirements fix the latency from
acceptance to write-back at no more than 10 cycles. Beats that find the registers free meet that, but a
held beat can take up to 17 cycles and a beat that waits for its token's release has no bound, so the
latency check fails on the bench runs that hold beats, and the miss is listed in ``signoff/pending``.

.. list-table:: Waits before issue
   :header-rows: 1

   * - Wait
     - Cycles
   * - Behind another beat: the beat was accepted while one beat waited in the issue register and another
       in the input register
     - 1
   * - Hold for a beat of the same token and chunk that issued one cycle earlier
     - 1 for each such beat
   * - Hold for a beat of the same chunk that issued W - 2 cycles earlier
     - 1 for each such beat
   * - At 8 lanes, the second half of the beat ahead
     - 1
   * - The token waits for release by the drain of its tile
     - until the drain has zeroed the token

A beat that waits for no release is written at most 17 cycles after its acceptance at 16 lanes, and 15 at
8 lanes, provided that no beat ahead of it waited for a release while it was waiting too. This covers any
order of tokens and chunks, repeated and back-to-back beats, gaps between beats, any ``out_ready`` pattern
and changes of ``ENABLE``. A release wait is not bounded, because the drain reaches a token only as fast as
the vector unit takes words, and a beat that is dropped by ``rst_n`` is never written.

The bound is W + 1 plus the worst extra wait. A beat is held at most W - 2 cycles in a row, because each
hold for the bank needs a beat of that bank that issued W - 2 cycles earlier, and no beat leaves the issue
register while one is held. A long hold also empties the scoreboard behind it, so the beats that follow are
held less. The worst case at 16 lanes starts with five beats of one chunk that issue back to back, with
alternating tokens so that none holds the next. Three beats of the last one's token and chunk follow. The
first of the three is held once for its word and then five times for its bank, and the third is accepted at
the edge that ends that first hold. The third beat then waits 8 cycles: five bank holds, one word hold each
for itself and the beat ahead of it, and one cycle behind another beat. Its latency is 9 + 8 = 17. At 8
lanes beats issue at most every second cycle, so fewer of them fit in the scoreboard's window, and the worst
wait is 5 cycles, for 10 + 5 = 15.

The latency check derives both figures by searching every sequence of beats and idle cycles at the row
input, with a beat ahead allowed to wait for a release in any cycle. Two tokens in each of two chunks give
every relation that the hold rules compare. The search uses ``WRITE_EDGE``, ``SAME_BANK_HOLD`` and
``BEAT_CYCLES`` from ``upc_pkg``, and the check judges the latency that the testbench measures for every
beat of every bench run.

APB
---

The APB port follows APB3 (``PREADY`` and ``PSLVERR``) on ``pclk``. ``apb_ready`` and ``apb_rdata`` come
from flops. Accesses to CONTROL, TOKEN_COUNT and STATUS complete in the first access cycle. Counter reads
go to the ``clk`` domain and take wait states. ``apb_addr`` is a byte address, and bits 1 and 0 are
ignored.

.. list-table:: APB ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``apb_sel``
     - 1
     - in
     - PSEL
   * - ``apb_enable``
     - 1
     - in
     - PENABLE
   * - ``apb_write``
     - 1
     - in
     - PWRITE
   * - ``apb_addr``
     - 12
     - in
     - PADDR
   * - ``apb_wdata``
     - 32
     - in
     - PWDATA
   * - ``apb_rdata``
     - 32
     - out
     - PRDATA
   * - ``apb_ready``
     - 1
     - out
     - PREADY
   * - ``apb_slverr``
     - 1
     - out
     - PSLVERR

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CONTROL
     - RW
     - 0x1
     - Bit 0 ENABLE: rows are accepted while it is 1
   * - 0x004
     - TOKEN_COUNT
     - RW
     - 0x80
     - Bits 7:0, tokens sent per tile, 1 to 128
   * - 0x008
     - STATUS
     - RO
     - see below
     - Bit 0 READY, bit 1 CLEARING, bit 2 FILL_TILE, bit 3 DRAIN_BUSY, bit 4 CONFIG_PENDING
   * - 0x010
     - BEATS_IN
     - RO
     - 0
     - Beats accepted at the row input
   * - 0x014
     - BEATS_OUT
     - RO
     - 0
     - Words taken at the output
   * - 0x018
     - TILES_IN
     - RO
     - 0
     - Beats with ``in_end`` that have issued
   * - 0x01C
     - TILES_OUT
     - RO
     - 0
     - Words with ``out_end`` that were taken
   * - 0x020
     - HOLD_CYCLES
     - RO
     - 0
     - Cycles in which a beat waits in the input register to issue (at 8 lanes, the second cycle that
       every beat takes is not counted)
   * - 0x024
     - FORWARDS
     - RO
     - 0
     - Beats that issued with a forwarded sum

Unused bits read as zero. The counters are 32 bits wide, wrap, count in the ``clk`` domain and are cleared
by ``rst_n`` only. A read of any other offset, or a write to a read-only register, completes with
``apb_slverr`` and reads zero. A write of a token count outside 1 to 128 completes with ``apb_slverr`` and
changes nothing. The whole 32-bit value is checked, so 0x140 is refused too.

STATUS bits come from the ``clk`` domain, each through its own synchronizer, so they lag by a few cycles.
Counter events pass one register before they count, so a counter lags its event by one ``clk`` cycle.
READY is 1 when the ``clk`` domain is out of reset, its clear sweep is done and it holds a configuration.
CLEARING is 1 during the clear sweep. FILL_TILE is the tile being filled. DRAIN_BUSY is 1 while a tile
drains or waits to drain. CONFIG_PENDING is 1 while a configuration is on its way to the ``clk`` domain: after a write of CONTROL or
TOKEN_COUNT, after ``presetn``, and when the ``clk`` domain asks for it after ``rst_n``.

The configuration lives in the ``pclk`` domain, and the ``clk`` domain holds a copy. After a write of
CONTROL or TOKEN_COUNT, the whole configuration is sent to the ``clk`` domain. A change of ENABLE reaches
``in_ready`` within about four ``pclk`` cycles plus four ``clk`` cycles. A new token count applies to the
next drain that starts after it has arrived, and a drain that has started keeps its count.

A counter read waits for the ``clk`` domain to answer. If READY, as synchronized into ``pclk``, is 0 when
the read starts or falls while the read waits, the read completes with ``apb_slverr`` and reads zero. This
covers a ``clk`` domain in reset, in its clear sweep, or still waiting for its configuration. Reads of
CONTROL, TOKEN_COUNT and STATUS and all writes never wait on the ``clk`` domain.

Resets of one domain
--------------------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - ``in_ready`` and ``out_valid`` fall one cycle before the logic behind them resets, so no beat or word
       is transferred while that logic is in reset. Every beat in flight, every word in the output buffer and
       the contents of both tiles are dropped, and the counters are cleared. The APB registers keep their
       values. After ``rst_n`` ends, the engine writes zero to every word (256 cycles), the ``pclk`` domain
       sends the configuration again, and ``in_ready`` rises once it has arrived. The fill tile is tile 0.
   * - ``presetn`` alone
     - ``apb_ready`` falls one cycle before the registers reset, so no access completes while they are in
       reset. CONTROL and TOKEN_COUNT return to their reset values, and the configuration is sent to the
       ``clk`` domain again. Traffic keeps running meanwhile on the old copy, then on the defaults. An
       access that was waiting for the ``clk`` domain is abandoned, and the first counter read after the
       reset returns that counter's own value.

An access in the first cycle after a reset ends is served normally: a beat offered in the first cycle in
which ``in_ready`` is high again is taken, and an APB access that starts in the first ``pclk`` cycle after
``presetn`` ends completes, with wait states while the synchronized reset ends (about three ``pclk``
cycles). An access that the master holds through ``presetn`` is decoded again and served after the reset.

Scan
----

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable; hold it at 0 in functional mode
   * - ``scan_in``
     - 32
     - in
     - Chain inputs
   * - ``scan_out``
     - 32
     - out
     - Chain outputs

The chains are stitched in the layout, so ``scan_out`` is 0 in the RTL. In the delivered block each
``scan_out`` bit is the last flop of its chain, so in functional mode it toggles with that flop and carries
nothing you should use. ``scan_en`` also opens every clock
gate and turns off the SRAMs, so a shift never writes an SRAM.

Timing at the ports
-------------------

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``in_*``
     - ``clk``
     - 340 ps
     - 340 ps
     - 4 fF
   * - ``out_*``
     - ``clk``
     - 380 ps
     - 380 ps
     - 8 fF
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
     - 4 fF

Budgets count from the mean clock arrival at the registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
clocks by ``BUFx4_ASAP7_75t_R``. Every input is registered before it is used, except ``out_ready``, which
drives the output register's load and the output buffer's pop directly.
