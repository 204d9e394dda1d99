UPC engine plan
===============

``upc`` is the un-permute and combine engine of an accelerator tile. It sits between the expert matrix
array to the north and the vector unit to the south, takes output rows in expert order, scales each row by
its gate weight, adds it into its token's accumulator and sends finished tiles south in token order. It is
one flat hard macro on ASAP7 with sixteen ``fakeram7_256x256`` SRAMs and about 80,000 placed cells as
first planned (about 100,000 in the final layout, section "RTL freeze"), closed at 847 ps at the SS corner
(0.63 V, 100 C) with 5% OCV, with hold also met at FF. What you see at the ports and registers is in the
UPC engine interface document, and the outcomes of colliding requests are given there too.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Main clock ``clk``
     - 847 ps at SS with OCV, hold at FF
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Uncertainty
     - 25 ps setup, 8 ps hold
   * - Row input budget
     - 340 ps input and output delay
   * - Output stream budget
     - 380 ps input and output delay
   * - APB budget
     - 5 ns input and output delay
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - Outline
     - about 6:1, long edges set by the tile's pitch, 56% starting utilization
   * - Layers
     - signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail, at 5 mW per SRAM
   * - SLVT share
     - at most 28% of cells
   * - Wire length
     - no signal net longer than 150 um between drivers
   * - Throughput
     - one beat per cycle on the long workload, with the drain running beside it
   * - Accept-to-write latency
     - at most 10 cycles from acceptance for every beat

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``upc_in``
     - refusal of the offered beat, one-entry input register
   * - ``upc_issue``
     - issue register, scoreboard of beats in flight, forward select, accumulate bank commands
   * - ``upc_mul``
     - ``LANES`` BF16 multipliers, two stages and a product register, products exact in FP32
   * - ``upc_bank`` (x8)
     - two SRAM wrappers, command register, 512-bit write register, 512-bit read register, its stage of
       the accumulate and drain read chains
   * - ``upc_fwd``
     - forward select and sum history
   * - ``upc_add``
     - ``LANES`` FP32 adders, two stages, round to nearest even, subnormals flushed
   * - ``upc_drain``
     - drain sequencer, drain reads and zero-writes, BF16 rounding, six-entry output buffer
   * - ``upc_tile``
     - fill and drain ownership of each tile, clear sweep after reset
   * - ``upc_apb``
     - APB registers, counters, crossings between ``pclk`` and ``clk``
   * - wrappers
     - ``upc_sram``, ``upc_clock_gate``, ``upc_sync``, ``upc_reset_sync``

The sizing parameter ``LANES`` in ``upc_pkg`` is 16 or 8. It stays at 16 unless the first synthesis is far
above the planned size.

Pipeline
--------

A beat is accepted only when it can issue at once, so every wait falls before acceptance. The engine
compares the offered beat's token and chunk with the beats ahead of it and drops ``in_ready`` on a match.
An accepted beat enters the input register, moves to the issue register at the next edge (edge 0 below)
and is written into its bank W edges later, where W = 7 + 16 / ``LANES`` (8 at 16 lanes, 9 at 8 lanes).
Every beat is therefore written exactly W + 1 cycles after the edge that accepts it, 9 at 16 lanes and
10 at 8 lanes, against the limit of 10 cycles from acceptance. At 16 lanes one edge stays in reserve for a
bus trip that does not fit a cycle after placement.

.. list-table:: Edges at 16 lanes
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - -1
     - center, north
     - beat accepted into the input register; its refusal was decided on the ports in this cycle
   * - 0
     - center, north
     - beat in the issue register, forward select
   * - 1
     - bank
     - read command in the bank's command register; raw data held in the center
   * - 2
     - bank
     - SRAM samples the read address; multiplier stage 1
   * - 3
     - bank
     - SRAM data in the bank's read register; multiplier stage 2
   * - 4
     - center
     - read data arrives over the accumulate chain; product register
   * - 5
     - center
     - adder stage 1 (forward select, align, add)
   * - 6
     - center
     - adder stage 2 (normalize, round) into the sum register
   * - 7
     - bank
     - sum in the bank's write register with its write command
   * - 8
     - bank
     - SRAM writes the sum

The refusal compares the offered beat B with each older beat A, where n is the number of edges by which A
issues ahead of the edge at which B would issue if it were accepted now. The key is tile, token and chunk,
and the bank is the chunk.

.. list-table:: Refusal and forwarding
   :header-rows: 1

   * - Case
     - Action
   * - n = 1, same key
     - refuse B this cycle, because A's sum is not ready for B's adder
   * - n = 2 to W-3, same key
     - accept B and forward A's sum from stage 4+n, the youngest match winning
   * - n = W-2, same bank
     - refuse B this cycle, because B's read would meet A's write on the single port
   * - n >= W-1
     - none, because A has written before B reads
   * - B's token not below the acceptance limit of the tile that B would enter
     - refuse B this cycle, because the word still holds a sum of the tile's previous fill

Every beat that B is compared with was accepted before B is offered, so the refusal reads only registers
and B's ``in_valid``, ``in_token`` and ``in_chunk``. ``in_ready`` is the registered readiness (out of
reset, clear sweep done, configuration arrived, ``ENABLE`` set, and at 8 lanes not the cycle after an
acceptance) and not (``in_valid`` and a match). Gating the match with ``in_valid`` keeps ``in_ready`` known
while an idle header is unknown. The expert array must not make ``in_valid`` or the header depend on
``in_ready``.

This makes a combinational path from the row input pins to ``in_ready``: a ten-bit equality, a bank
select of three bits and an eight-bit compare with a registered limit. It is timed within the row budgets
at both ends with no exception. 847 - 340 - 340 ps less 25 ps of uncertainty leaves 142 ps, and the 5%
derate and the input driver bring that to about 110 ps for the logic, the pin wires and the output
driver. The pins of ``in_valid``, ``in_token``, ``in_chunk`` and ``in_ready`` stand within 6 um of each
other in the middle of the north edge of the center column, with the refusal logic under them. The pin is
driven from a copy of the refusal state of its own, and the engine's accept (input register load,
scoreboard, counters and the readiness flops) takes a second copy, so that its load stays off the port
path. The forward select for n = 2 to W-3 is decided from the input register, off that path, and travels
with the beat, so the adder's operand mux has a registered select. The center keeps each sum from stage 6
to stage W+1. Well-formed rows place beats of one bank eight cycles apart, so they are never refused for a
match and never forward.

Banks, drain and tiles
----------------------

Bank b holds chunk b. Its two macros hold lanes 0 to 7 and 8 to 15 of a word, and the address is the tile
bit above the token. Each edge the center sends every bank one command (idle, accumulate read, drain read,
write sum, write zero) with its address. The accumulate's read and write take two banks per cycle, and
the drain takes its reads and zero-writes from the other six. The drain avoids the bank of the beat in the
issue register, so it never waits on the comparators. A refused beat is not in the engine and reserves no
bank, so the drain can never be kept from the word that would release it (DR-1).

The tile that an offered beat would enter is the fill tile, a register that flips at the acceptance of an
``in_end`` beat, because the beat offered in the next cycle already belongs to the other tile (DR-11). Each
tile has a registered acceptance limit. It is 128 while the tile holds nothing unsent, 0 from the
acceptance of its ``in_end`` beat until its drain starts, whether that drain is queued behind the other
tile's or not (DR-12), and the drain's count of fully zeroed tokens after that. A beat for token x is
refused while x is not below the limit of the tile that it would enter. A tile becomes pending for its
drain when its ``in_end`` beat issues and drains once that beat's write has landed. The drain reads tokens
0 to 127 by chunk, sends the first N tokens rounded to BF16, zeroes every word and raises the count as each
token's eight zero-writes land. Drains run one at a time in the order their tiles finished (R2-1).

The drain reads only when the six-entry output buffer has a free entry. The credit returns when a word moves
from the buffer to the output register, so the six entries and the output register hold up to seven words
that have been read and not yet taken. At 16 lanes the drain runs at one word per cycle while ``out_ready``
stays high. At 8 lanes a drain beside a fill at the peak rate sends one word every two cycles (1,024 words in
2,047 cycles), and one word per cycle with no rows coming in. A 128-token tile
with two experts per token is 2,048 beats and drains in 1,024 cycles, half of the fill time. With one
expert per token fill and drain take the same time, and the zeroed count lets the next fill of a tile start
on tokens already zeroed (DR-3).

Floorplan
---------

The core area was first derived from the synthesized area:

  core area = (standard cell area + 44,690 um2 of macros) / 0.56

At the planned 13,000 um2 of cells this is 103,000 um2, or 786 by 131 um at 6:1. The sixteen macros
(33.25 by 84 um) stand upright in one row across the middle of the height, four banks west of the center
column and four east. A bank is a facing pair: the low half mirrored (``MY``) with its pins facing east,
the high half unturned (``R0``) with its pins facing west, and a 20 um channel between them for the
bank's command, read and write registers. Neighbouring banks stand back to back, so a bank is
2 x 33.25 + 20 = 86.5 um wide, eight banks are 692 um, and the center column takes the remaining 94 um.
Above and below the 84 um macro row are strips of (131 - 84) / 2 = 23.5 um.

The first synthesis of the complete RTL gave 9,927 um2 of cells (68,742 cells), from which the floorplan
script derived the core of release 1.0. The outline is now held at release 1.1's (section "RTL freeze"): a core
of 763.506 by 127.44 um (6.0:1) and a center column of 71.5 um. The row stands 5.4 um north of the middle
(y = 28.224 um), which leaves 27.1 um below it for the south strip and 16.3 um above it for the north strip.
With the row in the middle, the south strip used 76% of its M4 tracks and the north strip
37% (run record "Third pass"). Center logic that does not fit the narrower column is placed in the strips
beside banks 3 and 4.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - Center column, 94 um
     - issue register under the north pins, multipliers, adders, forwarding and history, drain rounding
       and output buffer over the south pins
   * - Bank channels, 20 um
     - read registers, read clock gate and accumulate stage beside the read pins, in eight bands of 32
       bits; command and write registers above them
   * - North strip, 16.3 um
     - sum buses and bank commands
   * - South strip, 27.1 um
     - drain stages, in eight bands of 32 bits under each channel
   * - West end
     - APB block, reset synchronizers, by their pins

Reads return over a chain of AND-OR stages, one in each bank, so only 512 wires per side reach the center.
Each chain has a band of its own, and each group of 32 bits keeps the height of its read pins in every
bank, so a hop between neighbouring banks is a nearly straight run of about 87 um. The accumulate stage
stands in the channel beside the read pins, and its hops cross over the macros on M6. The drain stage
stands in the south strip under the channel, and its hops run along the strip. Sums go out on one 512-bit
bus per side in the north strip, which taps every bank's write register. Each channel therefore exchanges
about 560 wires with the north strip across its 20 um north end, and its south end carries the 512 read
data wires down to the drain stage. With both stages free in the channel, the placement put both at the
south end, and the strip under banks 2 to 4 carried over 2,000 chain hops. The hops that found no track
there climbed over the macros, which left 74 to 235 routed nets over the 150 um limit (run records "Third
pass" and "Bands across the macro row").

The vertical layers give a 20 um channel end 555 tracks on M3 (36 nm pitch), 416 on M5 (48 nm) and 312 on
M7 (64 nm), 1,283 in all. About 70% of them are usable beside the power straps and vias, about 900, so the
north end runs at about 62% of the usable tracks by this estimate, and the south end, with the 512 read
data wires, at about 57%. The first placed run, with the drain chain through the channel ends, measured 34
to 53% at the north ends and 65 to 85% at the south ends (run record "First placement at full size",
section Channel ends). No hop between channels is longer than 87 um in a straight line, which leaves room
within the 150 um limit between drivers for the detours of the routes.

The longest trip is the accumulate read: the bank's read register, four AND-OR stages and the bus into the
center. At SS, a repeated 350 um bus takes about 260 ps, and the whole trip about 450 ps. After 25 ps of
uncertainty and the 5% derate on a path of this length, about 797 ps of the 847 ps period remain, so the
trip leaves about 350 ps for the product register's setup and the clock skew.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, over the center column
     - ``in_*``
   * - South, under the center column
     - ``out_*``
   * - West
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_*``

Clocking
--------

``clk`` enters at the west edge and runs on a buffered trunk to the center of the strip, where the tree
branches toward the eight bank taps and the center. The SRAM clock pins of each bank hang one buffer level
above the bank's flops, so the macros are clocked about 60 ps early at SS. This covers the macros' 50 ps
hold without delay cells and adds to the read path's time. At FF one buffer level is 20 to 27 ps against
50 ps of macro hold and 8 ps of uncertainty, so an SLVT command or write register would keep only -1 to
5 ps. Those registers are therefore kept out of SLVT (DR-9). ``pclk`` has its own small tree at the west
end. Every wide register loads through a clock gate whose test enable is ``scan_en``.

Resets are synchronous in every flop, because ASAP7 has no scan flop with an asynchronous reset. Each reset
pin is synchronized in its own domain by three flops. The flops that drive ``in_ready``, ``out_valid`` and
``apb_ready`` reset from the second stage, and the logic behind them from the third, so a port stops taking
transfers one cycle before its logic resets and never reads the first stage (DR-5, R2-2).

The clock domains meet only in ``upc_apb``. Every bit that crosses goes through a two-flop synchronizer,
and multi-bit values cross only as data held still while their request is high.

The ``pclk`` side sends the configuration and counter reads as requests on one four-phase channel,
configuration first, and the ``clk`` side returns a read's value on a second one. With P the ``pclk``
period and C the ``clk`` period, a level that crosses is seen at most 2P or 2C after it changes. The
``clk`` side takes a request at most 2C after it is raised, acts on it one cycle later, and raises the
acknowledge, and for a read the answer, at the next edge. The ``pclk`` side sees the acknowledge within 2P
and drops the request one cycle later, the ``clk`` side drops the acknowledge within 3C, and the ``pclk``
side sees that within 2P and raises the next request one cycle later. The ``clk`` side therefore takes the
next request at most T = 6P + 7C after the one before. A read's answer closes its own handshake in the same
time, so a request behind a read is also taken within T, and the read's ``apb_ready`` rises at most 4P +
2C after the ``clk`` side took the read.

Two cases give the longest counter reads. In the first, a configuration is sent, a second write completes at
or after the edge that raised it, and the read's setup ends one cycle after that. The read waits 2C + 2T +
2C + 4P - P = 15P + 18C. In the second, a read completes as early as 4P + 2C after it was taken, two writes
follow, and the next read's setup ends as early as 9P + 2C after the first read was taken. The first
configuration can wait T behind that read's answer, so the read waits 3T + 2C + 4P - (9P + 2C) = 13P + 21C.
After ``presetn``, the logic reset ends at most 3P after the pin rises, and an answer raised before the
reset can reach the ``pclk`` side up to 3C later. Its handshake closes within 4P + 3C, the channel waits
seven idle cycles and raises the defaults one cycle later, the ``clk`` side takes them within 2C, and the
read follows within T + 2C + 4P. A read set up as ``presetn`` ends therefore waits at most 3P + 3C + 12P +
5C + 10P + 9C = 25P + 17C. When ``rst_n`` falls, READY falls within 4C, the ``pclk`` side sees that within
2P and drops a waiting read at the next edge, or completes it one cycle later if its answer arrived in that
cycle, so ``apb_ready`` rises within 4P + 4C of the fall.

The seven idle cycles cover an acknowledge to a request raised before ``presetn`` only while 3C is under
8P. A request can be raised at the last edge before the reset applies. The ``clk`` side can sample it up to
P later and acknowledge it 3C after that, and the ``pclk`` side sees the acknowledge 2P later, so at most
3P + 3C after the request was raised. The reset ends at least 3P after that edge, because ``presetn`` is
seen low at three edges or more, and the defaults are raised 8P after the reset ends, at least 11P after
the request. An acknowledge seen later is taken for the defaults', so the ``clk`` period must stay under
2.66 ``pclk`` periods.

Scan and power
--------------

Flops are swapped for ``SDFH`` scan flops after the floorplan and stitched by location after the first
global placement into 32 chains of about 500 flops. Each chain stays in one clock domain and one region:
two chains in each bank, fifteen in the center and one in ``pclk``. The SRAM chip enables are off while
``scan_en`` is high.

The grid uses M1 and M2 rails, straps on M5 to M7 over the cells and over the macros' M4 supply pins, and
M8 and M9 for power alone. Signals route on M1 to M7. Static drop must stay within 3% per rail at 5 mW per
macro. Synthesis maps to LVT and RVT, and SLVT is used only by timing repair, within 28% of cells.

RTL freeze
----------

The RTL is frozen at commit ``5be74d3``, the last commit that changed ``rtl/`` or ``design.json``. Release
1.0 froze it at ``d9c7eac`` and release 1.1 at ``73dc268``. Each later change named its reason: the latency
check of release 1.0 failed, so ``2e6b13e`` refuses a beat at the row input instead of holding it and
``73dc268`` moves the readiness pin's logic into a module that synthesis builds apart (run record "Row input
to in_ready"). Bench run ``stale_config`` failed on release 1.1's RTL, so ``5be74d3`` drops a configuration
request that was raised before the clear sweep ended and asks for the configuration again. A later RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

The outline is held at release 1.1's, because integration holds that abstract. The floorplan script sets
it as figures and places every pin from the pin table of release 1.1's abstract (``flow/frozen_pins.txt``),
and the floorplan check and the abstract check fail when the die or a pin differs.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 765.666 x 129.600 um, 99,230 um2 (0.0992 mm2), within the specification's goal of 99,500 um2
   * - Core
     - 763.506 x 127.44 um (5.99:1), 97,301 um2, 1.08 um from the die edge on every side
   * - Macros
     - sixteen ``fakeram7_256x256``, 44,688 um2, one row at y = 28.224 um, 5.4 um north of the middle
   * - Pins
     - 704 signal pins on M4 (west edge) and M5 (north and south edges), where release 1.1 put them
   * - Utilization
     - 56.0% of the core at synthesis on the frozen RTL (cells and macros)

Planned size
~~~~~~~~~~~~

The plan expected about 80,000 placed cells. The block holds about 100,000 standard cells once placed,
clocked and repaired, and that is the planned size from here on. Synthesis gives 68,742 cells, of which
17,691 are registers, and the flow adds about 35,000 (run record "Closure", section "Cells by kind"):
13,290 buffers of timing-driven placement on the high-fanout select, command and forward nets and the
256-bit buses that reach all sixteen banks from the center column; 11,149 hold buffers, half of them on scan
inputs between neighbouring flops of a chain that hang on different leaves of the tree; 4,643 setup
repair cells; 3,576 repeaters for wire length, slew and load; 1,917 clock tree cells and 700 port buffers.
The estimate of 80,000 left out most of the placement buffers that a 765 um wide block needs at 847 ps,
and the hold buffers of the scan chains. ``LANES`` stays
at 16: eight lanes would halve the throughput that the specification's goal requires. The specification's
ceiling of 160,000 cells leaves room.
