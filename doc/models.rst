Protocol models
===============

Two rules of the engine decide whether a word is ever lost or merged. The row input accepts a beat only
when it can go straight into the pipeline, and refuses it for a match with the beats ahead of it or with
the acceptance limit of its tile. The accumulate pipeline then reads the word at edge 2 and writes it back
at the write edge W, with forwarding in between, and the two tiles pass between fill and drain under a
drain-pending state and an acceptance limit per tile. Both rules are model-checked in Murphi before the
RTL of ``upc_in``, ``upc_issue``, ``upc_tile`` and ``upc_drain`` is trusted. ``model/upc_tiles.m`` holds
the messages between the row input, the tile control and the drain. ``model/upc_pipe.m`` holds the
pipeline cycle by cycle with its tables, the bank commands and the drain, at both lane counts. The rules
they check are those of the UPC engine interface document, sections "Row input" and "Accumulation and
tiles", and of the plan, sections Pipeline and Banks, drain and tiles.

Running the models
------------------

``make model`` runs the three checks one after another. Each is generated with rumur (Debian package
``rumur``), compiled with ``gcc -O2 -mcx16`` in ``build/model/`` and run on four threads. The 8-lane check
uses a copy of ``upc_pipe.m`` in which only the ``LANES`` line differs. A check fails when the verifier
reports an error, when a cover is never reached, when its summary is missing, or when it has not finished
within 900 s. Progress is printed as the check runs, and the whole output stays in
``build/model/NAME.log``, counterexample traces included.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Check
     - State
     - States
     - Rules fired
     - Time
     - Result
   * - ``upc_tiles``
     - 172 bits
     - 7,856,052
     - 31,541,408
     - 95 s
     - no error, every cover reached, liveness proved
   * - ``upc_pipe_lanes16`` (W = 8)
     - 253 bits
     - 6,327,076
     - 80,892,690
     - 187 s
     - no error, every cover reached
   * - ``upc_pipe_lanes8`` (W = 9)
     - 287 bits
     - 3,339,131
     - 26,279,800
     - 66 s
     - no error, every cover reached

The times are wall-clock times on a shared machine, so expect them to vary. Each check was cut down until
it finished within five minutes, and the cuts are listed below with each model.

Tile messages
-------------

The tile model has the input register, a pipeline of beats in flight, the accumulator words of both tiles,
the tile control, the drain, a message channel from the drain to the tile control, the output buffer and
a consumer. Every step of a unit is a separate rule, so the units run with arbitrary delays between them.
A beat is accepted only if its token is below the acceptance limit of the fill tile. It takes its tile and
that tile's generation at acceptance, and an ``in_end`` beat ends its tile and switches the fill tile there.
The input register holds one beat, which issues at the latest when the next beat is accepted, so a beat can
be accepted while an ``in_end`` beat ahead of it has not yet issued. Each tile is in one of the following
states.

.. list-table:: Tile states
   :header-rows: 1

   * - State
     - Meaning
     - Acceptance limit
   * - ``FREE``
     - no drain pending or running
     - all tokens
   * - ``ENDED``
     - ``in_end`` accepted, its write not yet landed
     - 0
   * - ``FULL``
     - ``in_end`` written, the drain waits for its turn
     - 0
   * - ``DRAINING``
     - its own drain runs
     - tokens zeroed so far
   * - ``ENDED_OLDER``, ``FULL_OLDER``
     - as ``ENDED`` and ``FULL``, while the drain of the fill before on the same tile still runs
     - 0

Every message is checked against the state of its tile, and a message that the state does not expect is an
error.

.. list-table:: Messages to the tile control
   :header-rows: 1

   * - Message
     - Sent
     - Expected in
     - Next state
   * - in_end accepted
     - on the edge where the ``in_end`` beat is accepted
     - ``FREE``, ``DRAINING``
     - ``ENDED``, ``ENDED_OLDER``
   * - tile full
     - when the ``in_end`` beat's write lands
     - ``ENDED``, ``ENDED_OLDER``
     - ``FULL``, ``FULL_OLDER``
   * - tokens released (k)
     - after the zero-writes of token k-1 land
     - ``DRAINING`` (limit becomes k), ``ENDED_OLDER`` and ``FULL_OLDER`` (limit stays 0)
     - unchanged
   * - drain done
     - after the last zero-write lands
     - ``DRAINING``, ``ENDED_OLDER``, ``FULL_OLDER``
     - ``FREE``, ``ENDED``, ``FULL``

The tile control starts the drain of a ``FULL`` tile when no drain runs and that tile is next in
``in_end`` order, and samples the token count N (1 or 2, chosen freely) at that moment. The checks are
these:

* A beat never lands in a word that holds an earlier fill that has not been drained, a drain reads and
  zeroes only words of its own fill, and a zero-write never destroys a beat of the next fill. Each fill
  carries a generation bit for this check.
* Drains start in ``in_end`` order.
* The consumer receives tokens 0 to N-1 of every ended fill in order, each word equal to the number of
  beats sent to it, with ``out_end`` on token N-1 only.
* From every state, a state can be reached in which every ended fill has been sent out (liveness).

Covers show that the model reaches an ``in_end`` on a tile that still drains, both tiles queued behind a
running drain, a fill tile whose drain has not released every token, a fill tile that waits to drain behind
the other tile's drain, an ``in_end`` beat still in the input register while the next beat's tile drains
(DR-11), and two ``in_end`` beats in a row with the next beat's tile waiting to drain (DR-12).

The model has two tiles and two tokens with one word each, at most two beats per word and fill, at most
three beats in flight between issue and write, two messages in the channel and two entries in the output
buffer. Three beats in flight is the smallest depth at which an ``in_end`` beat, a one-beat fill of the
other tile and a beat of the next fill coexist. Chunks and banks, cycle timing, values other than beat
counts, resets, the clear sweep and the configuration crossing are left out. Chunks and timing are in the
pipeline model.

Accumulate pipeline
-------------------

The pipeline model steps once per clock edge, and one rule is one edge. Its parameters are the inputs
before the edge: the offered beat, ``out_ready`` while a word is offered, and the token count that a drain
starting at that edge samples. The model holds the input register, the issue register, the scoreboard from
stage 1 to stage W+1, the command register of each bank, the accumulator, the tile control with its pending
and full flags and acceptance limits, the drain and the output buffer. All distances follow from
W = 7 + 16/``LANES``.

A beat is accepted or refused from the registers as they stand before the edge and from the offered token
and chunk. An accepted beat enters the input register, issues into the issue register at the next edge
(edge 0 of the plan's table) and moves on one stage per edge from there, so its write lands W + 1 edges
after its acceptance. The beat A that is compared issues n edges ahead of the edge at which the offered
beat B would issue: the beat in the input register is n = 1, the beat in the issue register n = 2 and the
beat at stage k is n = k+2.

.. list-table:: Match table as modelled
   :header-rows: 1

   * - Beat A, n edges ahead
     - Action
     - 16 lanes, W = 8
     - 8 lanes, W = 9
   * - same key, n = 1
     - refuse B
     - n = 1, the input register
     - cannot occur, ready is low in the cycle after an acceptance
   * - same key, n = 2 to W-3
     - accept B, forward the youngest match's sum from stage 4+n
     - n = 2 to 5
     - n = 2 to 6
   * - same bank, n = W-2
     - refuse B
     - n = 6, stage 4
     - n = 7, stage 5
   * - n >= W-1
     - none
     - n >= 7
     - n >= 8
   * - B's token not below the limit of the fill tile
     - refuse B
     - any n
     - any n

The fill tile switches at the acceptance of an ``in_end`` beat, and the tile's limit falls to 0 at the same
edge. It stays 0 until the tile's drain starts and then follows the tokens that the drain has zeroed. While
a tile is pending for a second drain, the releases of its earlier drain are ignored.

Each edge, the read command of the beat in the issue register, the write command of the beat at stage
W-2 (loaded into the command register at W-1 and performed at W), one drain read and one drain zero-write
are placed in the command registers. The drain avoids the bank of the beat in the issue register and the
bank of the beat at stage W-2. A refused beat is not in the engine, so the drain never avoids its bank. The
checks are these:

* Ownership. No bank gets two commands in one edge, and every read and write command belongs to the beat
  at the right stage. Every accepted beat moves on at every edge, so this shows that the refusals leave no
  conflict that would make a beat wait.
* Data and order. The data of one word is followed, as the count of its beats modulo 2. A beat that reads
  the bank must read the value after every earlier beat of that word in stream order, and a forwarded sum
  must be that of the previous beat of the word. The forwarded sum must be in the sum register or the
  history (stage 6 to W+1) when it is selected. The drain must read the count of the fill that ended.
* Tiles. No beat is accepted into a tile that waits to drain, a tile becomes full only when its pending
  ``in_end`` write lands, a drain starts only on a full tile with a limit of 0, and the limit rises one
  token at a time.
* Deadlock (DR-1). An edge on which nothing is accepted or issues, no command is performed or placed and no
  drain starts or moves, while a beat is offered or a drain is pending or running, with an empty output
  buffer and an empty pipeline, is reported as a deadlock. The engine's state does not change on such an
  edge, so the same offer meets the same state forever. ``out_ready`` may stay low for any number of
  cycles, at a tile change too.

Covers show that each lane count reaches a refusal for the same bank, for a token of a tile that waits to
drain and for a token that the running drain has not released, an ``in_end`` accepted on a tile that still
drains, a drain command on the bank of a beat refused in the same cycle, and a forward from distance 2 and
from distance W-3. Two covers reach the second-round cases of the design review. DR-11 is a beat refused
in the cycle after an ``in_end`` beat (at 8 lanes, the first cycle in which ready is high again), because
the other tile, now the fill tile, drains with its output buffer full and ``out_ready`` low. DR-12 is a beat
refused right after two ``in_end`` beats accepted back to back, because its tile waits to drain. At 16
lanes the refusal for the same word at n = 1 is reached too.

At 8 lanes each half of a beat follows the 16-lane timing, half 1 one cycle after half 0. Both macros of
the bank are read at edge 2, and both halves are written at edge 9. The sum history holds the adder's
output of each cycle, one half per stage, so the half-1 sum that a beat forwards from distance 6 is at
stage 10 (W+1) when it is selected, as is the half-0 sum a cycle earlier.

The model has two tiles, two tokens and two chunks, so the drain shares two banks with the accumulate
instead of six. A fill has at most three accepted beats, with ``in_end`` on any of them. The word whose data
is followed is one of the four words of tile 0, chosen at the start. A word of tile 1 needs no run of its
own, because every state reached with it is the mirror image of one reached with tile 0 once the first
fill of tile 0 has drained. Both halves of a word carry one value, so at 8 lanes the halves are checked for
timing and not for data. The output buffer has one entry, and a word can be taken on the edge after its
read. The drain issues its zero-writes in word order. The readiness conditions other than the 8-lane beat
spacing, the refused-cycle counter, resets, the clear sweep, the configuration crossing and the arithmetic
are left out. Runs of more than three beats to one bank (the same-bank run in the design review, DR-10) are
not covered here.

The RTL differs from the model in one way that the model does not cover. The RTL places each zero-write as
soon as its own bank is free, several in one cycle and out of word order, where the model places one per
cycle in word order.

Decisions
---------

The following rules are needed, because the model fails without each of them (the broken copies below):

* The fill tile switches, and the ended tile's limit falls to 0, on the edge where the ``in_end`` beat is
  accepted. If they change when the beat issues, a beat offered before that is compared with the limit of
  the tile that it does not enter (DR-11 and DR-12).
* A tile's limit stays 0 from the acceptance of its ``in_end`` beat until its own drain starts, whether or
  not the drain is queued behind the other tile's, and while a tile is pending for a second drain the
  releases of its earlier drain are ignored.
* A refused beat reserves no bank, and the drain avoids the bank of the write.
* The distances, the history and the avoided write bank are derived from W at both lane counts.

The following choices had to be made to write the model, and the model passes with them:

* At 8 lanes the sum history counts cycles of adder output, not beats. A history of whole beats would have
  to reach stage W+2 for half 1, which follows from the timing above and was not run.
* The limit rises on the edge where the SRAM performs the last zero-write of the token, so a beat that it
  lets through reads zero.
* A word's zero-write is placed at least one cycle after its read command.
* A drain starts only after the previous drain's last zero-write has been performed, and drains alternate
  tiles in ``in_end`` order.
* The distance n is counted from the registers as they stand before the edge.

Counterexamples and bench cases
-------------------------------

The adopted rules pass. Every counterexample below comes from a copy of a model with one rule broken, and
each becomes a bench case. Distances in cycles are those between acceptances, and ``in_valid`` is low
between beats that are more than one cycle apart. A beat that is refused is offered again in every cycle
until it is taken. The fill starts on tile 0 after reset, and the tile of a beat follows from the
``in_end`` beats before it. Each case ends with every tile drained and checked against the reference model,
word for word and in order. The bench run ``model_cases`` sends cases M-1 to M-8 in order, each after the
words before it have been taken, with the token count at 1. Its output is held from the first word until
``in_ready`` has been low for 64 cycles, which is the stall of M-3. M-6 and M-7 are sent with 4, 5 and 6
idle cycles between the two beats, which covers the distances at both lane counts, and ``make sim-lanes8``
runs the same stimulus at 8 lanes. M-9 was found with the acceptance rule.

.. list-table:: Bench cases from the models
   :header-rows: 1
   :widths: 8 10 42 40

   * - Case
     - ``LANES``
     - Stimulus
     - Broken rule and what it gave
   * - M-1
     - 16, 8
     - Three beats on consecutive cycles, token 0, chunk 0, each with ``in_end`` (tile 0, tile 1,
       tile 0). Repeat with the third beat without ``in_end``. The third beat is refused until tile 0's
       drain has zeroed token 0 (DR-12).
     - The fill tile switches when the ``in_end`` beat issues. The third beat was compared with tile 1's
       limit and accepted into tile 0 while tile 0 waited to drain. The same beat was accepted when the
       limit fell only as the ``in_end`` write landed.
   * - M-2
     - 16
     - Token count 1. Tile 0: token 0 chunk 0, then token 0 chunk 0 with ``in_end``. Tile 1: token 1
       chunk 0, then token 0 chunk 0 with ``in_end``. Then three one-beat tiles, token 0 chunk 0 with
       ``in_end`` (tile 0, tile 1, tile 0), sent as soon as ``in_ready`` allows.
     - The earlier drain's releases raise the limit of a tile that has ended again. A beat was accepted
       into tile 0 before its second fill had drained.
   * - M-3
     - 16, 8
     - Token count 1. Token 0 chunk 0 with ``in_end`` on tile 0, on the next cycle the same on tile 1,
       then token 0 chunk 0 for tile 0 eight cycles later and an ``in_end`` beat after it. Repeat with
       ``out_ready`` low from the first ``in_end`` for 100 cycles, the stall at a tile change in the design
       review (DR-1).
     - A refused beat reserves its bank. The drain never read token 0 of tile 0, and nothing moved.
   * - M-4
     - 16
     - Two beats, token 0 chunk 0, on consecutive cycles, then an ``in_end`` beat.
     - No refusal at n = 1. The second beat read a stale word.
   * - M-5
     - 16, 8
     - Three beats, token 0 chunk 0, two cycles apart, the third with ``in_end``.
     - The oldest match forwards instead of the youngest. The third beat lost the second.
   * - M-6
     - 16, 8
     - Two beats to chunk 0, W-2 cycles apart (6 at 16 lanes, 7 at 8 lanes), idle cycles between, then an
       ``in_end`` beat.
     - No refusal for the same bank, or at 8 lanes the refusal at the 16-lane distance 6. The read and the
       write met on bank 0 in one cycle.
   * - M-7
     - 8
     - Two beats, token 0 chunk 0, six cycles apart, then an ``in_end`` beat.
     - A sum history that ends at stage W. The forwarded half-1 sum had already left it.
   * - M-8
     - 16, 8
     - Token count 1. Token 0 chunk 0 with ``in_end``, then beats to chunk 0 of the next tile, tokens 1 to
       12, one per cycle, and an ``in_end`` beat.
     - The drain does not avoid the bank of the write. A drain command and a write met on bank 0.
   * - M-9
     - 16, 8
     - Token count 1, ``out_ready`` low from the start. Token 0 chunk 0 with ``in_end`` (tile 0), then
       16 idle cycles, so that tile 0's drain has started, then token 0 chunk 0 with ``in_end``
       (tile 1) and on the next cycle token 0 chunk 0 (tile 0). ``out_ready`` rises 100 cycles later. The
       last beat is refused until tile 0's drain has zeroed token 0 (DR-11).
     - The fill tile switches when the ``in_end`` beat issues. The last beat was compared with tile 1's
       limit, accepted, and read tile 0's unsent sum of token 0.

Checks seen to fail
-------------------

Each broken rule was run once on a copy of the current models and reported. The models in the repository
are the unbroken ones. The copies were run at 16 lanes unless the row says 8.

.. list-table:: Broken copies of the models
   :header-rows: 1
   :widths: 34 14 30 22

   * - Broken rule
     - Model
     - Report
     - Case, trace length
   * - Fill tile and limit change when the ``in_end`` beat leaves the issue register
     - pipeline
     - beat accepted into a tile that waits to drain
     - M-1 (DR-12), 4 edges
   * - As above
     - pipeline, 8 lanes
     - beat accepted into a tile that waits to drain
     - M-1 (DR-12), 5 edges
   * - As above, with no beat offered to a tile whose ``in_end`` beat has been accepted and whose drain has
       not started
     - pipeline
     - beat read a stale accumulator
     - M-9 (DR-11), 15 edges
   * - Beat takes its tile, and ``in_end`` ends it, at issue
     - tiles
     - in_end accepted on a tile whose drain is pending
     - M-1 (DR-12), 4 steps
   * - A refused beat reserves its bank
     - pipeline
     - deadlock, a beat is refused or a drain waits and nothing moves
     - M-3 (DR-1), 12 edges
   * - Releases of the earlier drain raise the limit
     - pipeline
     - beat accepted into a tile that waits to drain
     - M-2, 26 edges
   * - Limit falls when the ``in_end`` write lands
     - pipeline
     - beat accepted into a tile that waits to drain
     - M-1, 3 edges
   * - No refusal at n = 1
     - pipeline
     - beat read a stale accumulator
     - M-4, 5 edges
   * - Oldest match forwards
     - pipeline
     - forwarded sum is not the previous beat's
     - M-5, 11 edges
   * - No refusal for the same bank
     - pipeline
     - bank gets two commands in one cycle
     - M-6, 9 edges
   * - Drain does not avoid the bank of the write
     - pipeline
     - bank gets two commands in one cycle
     - M-8, 12 edges
   * - Distances of 16 lanes used at 8 lanes
     - pipeline, 8 lanes
     - bank gets two commands in one cycle
     - M-6, 10 edges
   * - Sum history ends at stage W
     - pipeline, 8 lanes
     - forwarded sum is past the history
     - M-7, 13 edges

The counterexamples of the fill tile that switches late are these. At 16 lanes, token 0 chunk 0 with
``in_end`` is accepted for tile 0, then after one idle cycle the same beat for tile 1, and in the next cycle
token 0 chunk 0 without ``in_end``, which belongs to tile 0 again. The engine still shows tile 1 as the fill
tile, whose limit is 128, and accepts the beat into tile 0 while tile 0 waits to drain. At 8 lanes the beats
are two cycles apart. With that case excluded, the model finds DR-11: token 0 chunk 0 with ``in_end`` for
tile 0, nine idle cycles, the same beat for tile 1 on the edge where tile 0's drain starts with a token
count of 1, and token 0 chunk 0 in the next cycle. The beat is compared with tile 1's limit, accepted, and
reads tile 0's unsent sum three edges later, before the drain has zeroed the word. The deadlock of a refused
beat that reserves its bank ends tiles 0 and 1 back to back, starts tile 0's drain with a token count of 1,
and offers token 0 chunk 0 for tile 0. The beat is refused, the drain avoids bank 0, so it never reads the
word that would release the beat, and no later edge changes anything.

Each copy differs from the model above in the rule named and was run on one thread, so each trace is a
shortest one.
