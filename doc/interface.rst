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
reset of either side while the ``clk`` period is under 2.66 ``pclk`` periods and the ``pclk`` period is
under 85 ``clk`` periods, which both modes meet. With a ``clk`` period of 2.66 to 3 ``pclk`` periods, a
``presetn`` that starts while a write of CONTROL or TOKEN_COUNT is being sent can leave the ``clk`` domain
on the written configuration while the registers read their reset values, until the next write of either
register, and a request sent soon after can be taken for acknowledged without effect.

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

A beat is transferred on a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high. The
engine takes a beat only when it can go straight into the pipeline, so every wait falls before the transfer
and no beat waits inside the engine after it. Whether the beat you offer can go in depends on its token and
chunk, so ``in_ready`` depends on the offer in the same cycle:

::

  in_ready = ready AND NOT (in_valid AND match)

Ready is the engine's registered readiness and comes from a flop. Match compares ``in_token`` and
``in_chunk`` with registered state of the engine and is defined in section "Accumulation and tiles".
``in_ready`` depends in the same cycle on ``in_valid``, ``in_token`` and ``in_chunk`` and on nothing else
that you drive, so ``in_data``, ``in_gate`` and ``in_end`` do not reach it. Because the match is gated with
``in_valid``, ``in_ready`` is known while ``in_valid`` is low, even when the header is unknown.

As in any valid/ready interface, the expert array must not make ``in_valid``, ``in_token``, ``in_chunk``,
``in_end``, ``in_gate`` or ``in_data`` depend on ``in_ready`` in the same cycle, which would close a loop
through the engine. Beyond that, the engine places no rule on what you offer in cycles without a transfer.
A refused beat leaves nothing behind in the engine, so you may offer it again, withdraw it or offer another
beat in its place.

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
for one token and chunk, including beats offered on consecutive cycles, which may be refused for a cycle.
Each beat adds the product of its elements and its gate into the word (token, chunk) of the tile being
filled. The beat with ``in_end`` is the last beat of that tile, and the next beat goes to the other tile.

Ready is low while any of these holds:

- the ``clk`` domain is in reset,
- the clear sweep after ``rst_n`` is running (256 cycles),
- no configuration has arrived from the ``pclk`` domain since ``rst_n`` ended,
- ``ENABLE`` is 0 in the main domain's copy of the configuration,
- at 8 lanes, the cycle after a transfer, in which the engine takes the second half of that beat.

A cycle in which you offer a beat while ready is high and the beat is refused for a match is counted in
REFUSED_CYCLES.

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

The engine holds two tiles of 128 tokens by eight chunks. Bank b holds chunk b of both tiles. The fill tile
is tile 0 after ``rst_n`` and changes at the edge that accepts a beat with ``in_end``, so the beat you offer
in the next cycle already belongs to the other tile. A finished tile waits until the write of its ``in_end``
beat has landed and then drains: the engine reads its words in order, sends the first N tokens and writes
zero to all 128 tokens. Drains run one at a time, in the order in which their ``in_end`` beats were
accepted.

Each tile has an acceptance limit, a registered token count. A beat whose token is not below the limit of
the fill tile is refused, because its word may still hold a previous fill's sum.

.. list-table:: Acceptance limit of a tile
   :header-rows: 1

   * - Tile
     - Limit
   * - Holds nothing unsent (after ``rst_n``, or once its drain has finished)
     - 128
   * - From the acceptance of its ``in_end`` beat until its drain starts, whether the drain waits for the
       ``in_end`` write or is queued behind the other tile's drain
     - 0
   * - Draining
     - Tokens that the drain has fully zeroed, counted once all eight zero-writes of a token have landed.
       It rises by one token at a time, in token order, and reaches 128 when the drain finishes.
   * - Ended again while the drain of its previous fill still runs
     - 0 until its own drain starts. The releases of the earlier drain do not raise it.

Match is decided for the beat B that you offer. Let n be the number of edges by which an older beat A
issues ahead of the edge at which B would issue if it were accepted now. Every accepted beat issues at the
next edge, so n is also the number of edges from the acceptance of A to the edge that would accept B, and A
accepted at the previous edge is n = 1. The key of a beat is its tile, token and chunk, and its
bank is its chunk. A beat offered after an ``in_end`` beat has the other tile in its key. W is the write
edge of section "Latency", 8 at 16 lanes and 9 at 8 lanes.

.. list-table:: Requests that meet on one word or bank
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Same key, n = 1 (16 lanes only, because at 8 lanes ready is low in that cycle)
     - B is refused, because A's sum is not ready for B's adder. Offered again in the next cycle, B meets
       A at n = 2.
   * - Same key, n = 2 to W-3 (2 to 5 at 16 lanes, 2 to 6 at 8 lanes)
     - B is accepted and adds to A's sum, which the engine forwards. When several beats match, the
       youngest one's sum is taken, so B adds to the sum of every earlier beat of its word.
   * - Same bank, n = W-2 (6 at 16 lanes, 7 at 8 lanes), any tile and token, the same key included
     - B is refused, because its read would meet A's write on the single port of the bank. Offered again
       in the next cycle, B meets A at n = W-1.
   * - Same bank with another key, n = 1 to W-3
     - None. The reads and writes of A and B fall on different edges.
   * - Same key or bank, n of W-1 or more
     - None. A has written before B reads.
   * - B's token is not below the acceptance limit of the fill tile
     - B is refused until the limit has risen above its token, that is until the drain of that tile has
       zeroed the token. A fill is never added to a previous fill's sums.
   * - B offered right after an ``in_end`` beat A, in the next cycle at 16 lanes and the next but one at
       8 lanes (design review DR-11)
     - B belongs to the other tile. It is compared with that tile's limit, and it never matches A's key.
       With ``out_ready`` low and the other tile still draining, B is refused while its token is not yet
       zeroed.
   * - Two ``in_end`` beats accepted back to back, then B for a token of the first tile (DR-12)
     - B is refused. The first tile has finished and its limit stays 0 until its drain starts, so the
       tile takes no beat on a token that it has not yet sent.
   * - A tile finishes while the other tile still waits to drain or drains
     - Its drain is queued, and its limit stays 0 until that drain starts.
   * - Drain and accumulate on one bank
     - The accumulate goes first and the drain takes another cycle. Only timing differs.
   * - ``out_ready`` low for a long time
     - The output buffer fills and the drain stops. Beats for tokens below the limit of the fill tile are
       still accepted, and beats for tokens that wait for the drain are refused. Nothing is lost, and the engine resumes
       when ``out_ready`` rises.

A refused beat is not in the engine and reserves no bank, so the drain is never kept from the word that
would release it. The drain reads its words in a fixed order and uses only banks that the accumulate leaves
free, so a stream that keeps hitting one bank delays the drain there, until the stream turns to another bank
or reaches a token that the drain has not yet zeroed.

With well-formed rows and ``out_ready`` high, the engine takes one beat in every cycle, and the drain runs
at one word per cycle beside it. Beats of one bank in well-formed rows are eight beats apart, so they are
never refused for a word or a bank.

The sizing parameter ``LANES`` in ``upc_pkg`` is 16 or 8. At 8 lanes a beat takes two cycles, so the peak
rate is one beat every two cycles, and the drain beside such a fill sends one word every two cycles (one word
per cycle with no rows coming in). Results are the same at both sizes.

Latency
-------

A beat's latency counts from the edge that accepts it to the edge at which its bank stores its sum. Every
accepted beat enters the issue register at the next edge and is written W edges later, where
W = 7 + 16 / ``LANES``. Its latency is therefore exactly W + 1: 9 cycles at 16 lanes and 10 at 8 lanes. This
holds for every accepted beat, for any order of tokens and chunks, repeated and back-to-back beats, gaps
between beats, any ``out_ready`` pattern, any state of the drain and changes of ``ENABLE``, because every
wait falls before acceptance. The requirements fix the latency from acceptance to write-back at no more
than 10 cycles, which leaves one cycle at 16 lanes and none at 8 lanes. A beat that is dropped by ``rst_n``
is never written.

The cycles in which you offer a beat before it is accepted are not part of its latency. A refusal for a
word or a bank lasts one cycle for each beat that it meets, and a refusal for the acceptance limit lasts
until the drain has zeroed the token, which takes as long as the vector unit takes to accept the words
ahead of it.

APB
---

The APB port follows APB3 (``PREADY`` and ``PSLVERR``) on ``pclk``. ``apb_ready`` and ``apb_rdata`` come
from flops. Every access completes in the first access cycle, except a counter read while READY is 1 and an
access in the cycles after ``presetn`` ends. ``apb_addr`` is a byte address, and bits 1 and 0 are ignored.

Counter reads go to the ``clk`` domain on the channel that carries the configuration, and the configuration
goes first. A read therefore waits for a configuration transfer under way and for one written before the
read, and then for its own round trip. A read that starts after ``presetn`` ends and before the defaults
have arrived in the ``clk`` domain also waits for the reset to end, for the crossing to stay idle for seven
``pclk`` cycles and for the defaults. For a read held through ``presetn``, count from the first ``pclk``
edge after ``presetn`` ends. With P the ``pclk`` period and C the ``clk`` period, a read takes at most as
many wait states as there are whole ``pclk`` cycles in the longer of 15P + 18C and 13P + 21C, or in 25P +
17C for a read after ``presetn``. The bounds hold while the crossings recover from a reset, as section
"Clocks and resets" gives, and the plan derives them in its section "Clocking".

.. list-table:: Wait states of a counter read, at most
   :header-rows: 1

   * - Read
     - Functional clocks
     - ``clk`` = 3 ``pclk``
     - ``pclk`` = 84 ``clk``
   * - Any other counter read
     - 16
     - 76
     - 15
   * - Starting after ``presetn`` ends, before the defaults have arrived
     - 26
     - 76
     - 25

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
     - REFUSED_CYCLES
     - RO
     - 0
     - Cycles in which a beat is offered and refused for a match, while ready is high (cycles in which
       ready is low are not counted)
   * - 0x024
     - FORWARDS
     - RO
     - 0
     - Beats that issued with a forwarded sum

Unused bits read as zero. The counters are 32 bits wide, wrap, count in the ``clk`` domain and are cleared
by ``rst_n`` only. A read of any other offset, or a write to a read-only register, completes with
``apb_slverr`` and reads zero. A write of a token count outside 1 to 128 completes with ``apb_slverr`` and
changes nothing. The whole 32-bit value is checked, so 0x140 is refused too.

READY, CLEARING, FILL_TILE and DRAIN_BUSY come from the ``clk`` domain, each through its own synchronizer,
so they lag by a few cycles. CONFIG_PENDING is kept in the ``pclk`` domain.
Counter events pass one register before they count, so a counter lags its event by one ``clk`` cycle.
READY is 1 when the ``clk`` domain is out of reset, its clear sweep is done and it holds a configuration.
CLEARING is 1 during the clear sweep. FILL_TILE is the tile being filled. DRAIN_BUSY is 1 while a tile
drains or waits to drain. It falls at the drain's last zero-write, when up to seven words of the tile can
still wait at the output. CONFIG_PENDING is 1 while a configuration is on its way to the ``clk`` domain: after a write of CONTROL or
TOKEN_COUNT, after ``presetn``, and when the ``clk`` domain asks for it after ``rst_n``.

The configuration lives in the ``pclk`` domain, and the ``clk`` domain holds a copy. After a write of
CONTROL or TOKEN_COUNT, the whole configuration is sent to the ``clk`` domain. A change of ENABLE reaches
``in_ready`` within about four ``pclk`` cycles plus four ``clk`` cycles. A write made while an earlier
configuration is still on its way is sent when that transfer ends, so it can take about twice as long. A new token count applies to the
next drain that starts after it has arrived, and a drain that has started keeps its count.

A counter read waits for the ``clk`` domain to answer. If READY, as synchronized into ``pclk``, is 0 when
the read starts or falls while the read waits, the read completes with ``apb_slverr`` and reads zero. This
covers a ``clk`` domain in reset, in its clear sweep, or still waiting for its configuration. When
``rst_n`` falls while a read waits, ``apb_ready`` rises within 4 ``pclk`` cycles plus 4 ``clk`` cycles of
the fall, with the counter's value if its answer had already arrived. Reads of CONTROL, TOKEN_COUNT and
STATUS and all writes never wait on the ``clk`` domain.

Resets of one domain
--------------------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - ``in_ready`` and ``out_valid`` fall one cycle before the logic behind them resets, so no beat or word
       is transferred while that logic is in reset. A beat or word can still be transferred at the first
       three ``clk`` edges after ``rst_n`` falls (four, when the fall comes too close to the first edge to be
       sampled there). After that ``in_ready`` and ``out_valid`` are low, and a beat taken before is dropped
       with the rest. Every beat in flight, every word in the output buffer and the contents of both tiles are
       dropped, and the counters are cleared. The APB registers keep their values. After ``rst_n`` ends, the
       engine writes zero to every word (256 cycles), the ``pclk`` domain sends the configuration again, and
       ``in_ready`` rises once it has arrived. A configuration that was on its way when ``rst_n`` fell, or
       that was sent during the sweep, is dropped and sent again after the sweep, so ``in_ready`` rises on
       the configuration that the ``pclk`` domain holds then. The fill tile is tile 0.
   * - ``presetn`` alone
     - ``apb_ready`` falls one cycle before the registers reset, so no access completes while they are in
       reset. An access can still complete at the first three ``pclk`` edges after ``presetn`` falls (four,
       when the fall comes too close to the first edge to be sampled there). After that ``apb_ready`` is low.
       CONTROL and TOKEN_COUNT return to their reset values, and the configuration is sent to the
       ``clk`` domain again. It arrives within 15 ``pclk`` cycles plus 12 ``clk`` cycles after ``presetn``
       ends (104 to 114 ns at the functional clocks). Traffic keeps running meanwhile on the old copy, then on the defaults. An
       access that was waiting for the ``clk`` domain is abandoned, and the first counter read after the
       reset returns that counter's own value.

An access in the first cycle after a reset ends is served normally: a beat offered in the first cycle in
which ``in_ready`` is high again is taken, and an APB access that starts in the first ``pclk`` cycle after
``presetn`` ends completes, with wait states while the synchronized reset ends (about three ``pclk``
cycles, and longer for a counter read, as section "APB" gives). An access that the master holds through
``presetn`` is decoded again and served after the reset.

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
clocks by ``BUFx4_ASAP7_75t_R``. Every input is registered before it is used, with two exceptions.
``out_ready`` drives the output register's load and the output buffer's pop directly. ``in_valid``,
``in_token`` and ``in_chunk`` reach ``in_ready`` through the match in the same cycle.

The arc from ``in_valid``, ``in_token`` and ``in_chunk`` to ``in_ready`` is timed within the row budgets,
with no timing exception: an input that changes 340 ps after the edge must settle ``in_ready`` 340 ps
before the next edge. After 25 ps of uncertainty this leaves 847 - 340 - 340 - 25 = 142 ps for the path
through the engine, which is derated by 5% like every other path, so about 135 ps of cell and wire delay.
