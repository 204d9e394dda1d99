Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the
failing case, its severity, the change made to the plan, and the test or run that covers it. A second
review of the plan added the rows R2-1 to R2-4, and a review of the refusal at the row input for release
1.1 reopened DR-10 and added DR-11 to DR-14. The last column names the bench run (``+test=NAME``), the
protocol model (``make model``) or the layout run that covers the row, and says where a cover is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - With one expert per token, or ``out_ready`` low for about 1,000 cycles, a beat of the next fill
       waits at edge 0 while the drain avoids its bank, so the drain never finishes and the block hangs.
     - serious
     - A beat that waits for its token to be released reserves no bank.
     - Bench runs ``out_stall``, ``one_expert`` and ``model_cases`` (case M-3); deadlock check of the
       pipeline model.
   * - DR-2
     - A registered ``out_ready`` repeats or drops words, or halves the output rate.
     - serious
     - ``out_ready`` drives the output register's load and the buffer's pop directly. The credit returns
       when a word moves to the output register, so the six entries and the output register hold up to
       seven words that have been read and not yet taken, and the drain still sends one word per cycle.
     - Bench runs ``workload`` (one word per cycle) and ``out_stall`` (every word once, in order).
   * - DR-3
     - With one expert per token, each 1,024-beat tile takes about 1,036 cycles (98.8%).
     - serious
     - The draining tile is released one token at a time by a registered count of fully zeroed tokens.
     - Bench run ``one_expert`` prints its rate; order and data in the pipeline model.
   * - DR-4
     - Element 0x0040 times gate 0x4300 is exactly 0x03800000, but flushing subnormal inputs gave zero.
     - minor
     - Subnormal inputs are taken at their value, and only products below 2^-126 are flushed.
     - Bench run ``special``; cases of the reference model.
   * - DR-5
     - A port accepts a transfer in the cycle in which the logic behind it resets.
     - serious
     - The flops that drive ``in_ready``, ``out_valid`` and ``apb_ready`` reset one cycle ahead of the
       logic.
     - Bench runs ``reset_main`` and ``reset_apb``, with a transfer offered on every cycle around the
       assertion.
   * - DR-6
     - A reset of one domain alone leaves the configuration copy out of step with the registers.
     - serious
     - The configuration lives in ``pclk`` and is sent again whenever either domain leaves reset;
       ``in_ready`` stays low until it arrives after ``rst_n``; counters are cleared by ``rst_n`` only.
     - Bench runs ``reset_main`` and ``reset_apb`` with a non-default configuration, and an access in the
       first cycle after each reset. Open: with a ``clk`` period of 2.66 to 3 ``pclk`` periods, a
       ``presetn`` during a configuration transfer can still leave the copy out of step (plan, section
       "Clocking"), which no bench run covers.
   * - DR-7
     - At eight lanes the write edge moves to 9, so a read and a write meet on one bank.
     - serious
     - The write edge is W = 7 + 16/``LANES``, and every distance of the hazard table derives from it.
     - Pipeline model at both lane counts; the whole bench at ``LANES`` = 8 (``make sim-lanes8``),
       including cases M-6 and M-7 of the models in bench run ``model_cases``.
   * - DR-8
     - With the macro row on the north edge, each channel end needed 130% of its vertical tracks.
     - serious
     - The macro row stands across the middle of the height, with 20 um channels and the buses split
       between the north strip, the south strip and M6 over the macros.
     - Congestion at the channel ends at the first placed run (run record "First placement at full
       size", section Channel ends): 34 to 53% of the vertical tracks at the north ends and 65 to 85% at
       the south ends, no routing cell over capacity. The final layout of release 1.0 (run record
       "Release 1.0"): at most 69% at any channel end on global routes, no routing cell over capacity, no
       router violation, and sign-off's routing check found no open, short or rule violation among 105,428 signal nets.
   * - DR-9
     - With the SRAM clock one buffer early, an SLVT command or write register keeps -1 to 5 ps of hold
       at FF.
     - minor
     - The bank's command and write registers are kept out of SLVT.
     - The Vt check (``make check-vt``) finds no SLVT among the 4,184 registers that drive the SRAMs in
       the final layout of release 1.0, and the clock check (``make check-clock``) finds every SRAM
       clocked at least 42.3 ps before its registers at SS and 24.2 ps at FF. Hold at FF in the release
       run's sign-off: +8.5 ps in both modes, on a scan chain hop in bank 1, not on an SRAM input (run record "Release 1.0").
   * - DR-10
     - A run of beats to one bank holds the seventh beat six times, so "exactly eight cycles" from
       acceptance is false. Reopened after release 1.0: counting from issue let held beats take up to 17
       cycles from acceptance, and a beat waiting for its token's release up to 429.
     - serious
     - Every wait falls before acceptance. ``in_ready`` drops while the offered beat matches the beat one
       edge ahead (same word), W-2 edges ahead (same bank) or is not below its tile's acceptance limit,
       and every accepted beat is written W + 1 cycles after acceptance.
     - The latency probe asserts exactly W + 1 cycles for every beat in every bench run, at 16 and 8
       lanes. ``make check-latency`` judges all 30,379 beats against 10 cycles and passes (9 cycles at 16
       lanes, 10 at 8), and fails on a copy of the RTL with a one-cycle hold after acceptance.
   * - DR-11
     - With tile 1 draining and ``out_ready`` low, the beat offered right after tile 0's ``in_end`` beat
       is judged against tile 0, because the fill tile flips at issue, and it adds into tile 1's unsent sum.
     - serious
     - The fill tile is a register that flips at the acceptance of an ``in_end`` beat.
     - Bench run ``model_cases`` (DR-11 case, the beat refused 87 cycles, bit-exact); the pipeline model,
       whose copy with the tile flipping at issue reads a stale sum.
   * - DR-12
     - A one-beat tile ends right after tile 0, and a beat for tile 0's last token is accepted before tile
       0's drain starts, so it forwards tile 0's sum and is sent with it.
     - serious
     - Each tile's acceptance limit is 0 from the acceptance of its ``in_end`` beat until its drain starts,
       whether that drain is queued or not.
     - Bench runs ``short_tiles`` (back-to-back ``in_end`` beats, the beat refused 196 cycles) and
       ``out_stall`` (a short tile while a drain is queued, output stalled); the tile message model and
       the pipeline model.
   * - DR-13
     - The budget from the row inputs to ``in_ready`` was given as 142 ps, but the derate and the input
       driver leave about 110 ps, and the internal accept would load the port's net.
     - minor
     - The pin has a gate and a copy of the refusal state of its own, the pins stand side by side in the
       middle of the column, and the internal accept takes a second copy.
     - The path's slack at SS with OCV: +4.3 ps at placement in the router's timing and +4.7 ps in
       sign-off on the release run of release 1.1 (commit ``c1e1220``) and +4.5 ps on that of release 1.2
       (commit ``7480398``), five levels between the port buffers (run records "Row input to in_ready",
       "Release 1.1" and "Release 1.2"). The Liberty models of release 1.2 carry its 11 arcs, worst
       129.9 ps at SS and 77.5 ps at FF (integration notes, section "Port budgets").
   * - DR-14
     - The second entry of the input register can no longer fill, because every accepted beat issues at
       the next edge.
     - minor
     - ``upc_in`` has one entry, and the hold counter becomes the refused cycles counter.
     - Coverage in sign-off; bench run ``hazards`` compares REFUSED_CYCLES read over APB with its own
       count (1,366 cycles), as every run does.
   * - R2-1
     - With a token count of 8 and one expert per token, the fourth fill goes to a tile that still holds
       the second fill and has not begun to drain, and tokens below the release count pass, so two fills
       are summed.
     - serious
     - Each tile has its own drain-pending state and release count. From the issue of its ``in_end`` beat
       until its own drain releases a token, beats for that token wait and reserve no bank. Since release
       1.1 such beats are refused at the port and the count falls at the end's acceptance (DR-12).
     - Bench runs ``short_tiles`` and ``model_cases`` (cases M-1 and M-2); tile message model.
   * - R2-2
     - Port flops reset from the first synchronizer stage can go metastable or disagree.
     - serious
     - Three synchronizer stages; the port flops reset from the second, the logic from the third.
     - Crossing check at sign-off; bench runs ``reset_main`` and ``reset_apb``.
   * - R2-3
     - After ``presetn`` alone during a counter read, the next read returns the previous read's value.
     - serious
     - After ``presetn`` the ``pclk`` side waits for the response request to fall before its first request,
       and every request carries a sequence tag that its response must match.
     - Bench run ``reset_apb`` (a counter read pending across ``presetn``, then another counter read).
   * - R2-4
     - The plan disagreed on whether traffic runs on after ``presetn`` alone, and gave no reset value for
       ENABLE.
     - minor
     - ENABLE resets to 1. After ``presetn`` alone the main domain keeps its copy and ``in_ready`` until
       the resent configuration arrives; only ``rst_n`` holds ``in_ready`` low for the transfer.
     - Bench run ``reset_apb`` (traffic continues across the reset).
   * - R2-5
     - A configuration request raised before the clear sweep after ``rst_n`` ended carries the data of its
       launch. Writes made while it waits only queue behind it, so the main domain opened ``in_ready`` and
       started drains on the older copy until the next transfer arrived.
     - serious
     - A configuration request first seen before the sweep ended is acknowledged without effect, and the
       main domain asks for the configuration again.
     - Bench run ``stale_config`` (writes inside the sweep, and right after ``presetn`` with ``rst_n`` at
       once); it failed on release 1.1's RTL.

Not changed: deriving the outline from the macro row (about 850 by 121 um, 7:1) was not taken, because the
requirements fix the shape at about 6:1 and the utilization at 56%, and the middle row with 20 um channels
fits 786 um.
