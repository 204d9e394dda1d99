Layout of the repaired RTL
==========================

Bench run ``stale_config`` failed on release 1.1's RTL: after a short ``rst_n`` the clk domain opened
``in_ready``, and started drains, on a configuration request that had been raised before the clear sweep
ended and carried the data of its launch, although newer writes were already held in the pclk domain.
Commit ``5be74d3`` drops such a request and asks for the configuration again. The outline is held at
release 1.1's from then on (die 765.666 x 129.600 um, macro row at y = 28.224 um, every pin from the pin
table of release 1.1's abstract). This record covers the first layouts of that RTL. None of them is closed,
and release 1.1 (commit ``c1e1220``) remains the signed-off layout.

The bench run
-------------

The run writes CONTROL or TOKEN_COUNT inside the clear sweep after a short ``rst_n``, or right after
``presetn`` with ``rst_n`` following at once, and checks ``in_ready`` for 2,000 cycles after the sweep and
the length of the tile sent. On release 1.1's RTL it failed all four checks at 16 lanes, at 8 lanes and in
the four-state simulator (``make sim``, ``make sim-lanes8``, ``make sim-four-state``):

.. code-block:: text

   BENCH FAIL stale_config cycle 2177: ENABLE 0 written during the sweep: in_ready rises 263 cycles after
     rst_n on a stale configuration, high in 68 of the 2000 cycles, 68 beats accepted
   BENCH FAIL stale_config cycle 3595: sequence 2: tile sent as 800 words, out_end on word 800 (token 99
     chunk 7); expected 40 words, out_end on token 4 chunk 7

At 8 lanes the first line reads 34 beats. On ``5be74d3`` the run passes in all three, beside the ten other
runs, and sign-off's function checks (lock, design, bench, coverage) passed on it.

Outline and pins
----------------

The floorplan derived the core from the synthesized area, and the repaired netlist is 28 um2 smaller. With
the die set as figures, the macro row came out one M4 track low (y = 28.176 um), because its derived height
fell on a rounding tie, so the row is now set as a figure too. The pin placer then moved 653 of the 704
signal pins, so every pin is placed from ``flow/frozen_pins.txt``. The floorplan of the repaired netlist then
gives the same 704 pin positions as release 1.1. The floorplan check now fails on a die other than
765.666 x 129.600 um and on any pin off the table, and the abstract check of ``make views`` on a LEF of
another size or with other pin shapes. Each was seen to fail on a bad input.

Runs
----

.. list-table:: Layouts of the repaired RTL (working folder, 8 threads)
   :header-rows: 1

   * - Run
     - After the tree, setup / hold
     - Global routes, setup / hold
     - Final, setup / hold
   * - Release 1.1's RTL and flow (rebuild of ``c1e1220``)
     - +3.2 / +10.0 ps
     - -29.3 / +8.9 ps
     - +3.5 / +9.9 ps
   * - Repaired RTL, pins from the pin placer
     - +1.4 / -82.1 ps
     - -47.1 / -28.9 ps
     - not routed
   * - Release 1.1's pins, loads off the ``in_ready`` port nets
     - -17.7 / +3.8 ps
     - -88.2 / +7.6 ps
     - not routed
   * - Chain select registers on their bank taps (``6b55bdf``)
     - +2.0 / +10.0 ps
     - -41.5 / +7.2 ps
     - -49.3 / +9.5 ps (-2.0 / +5.4 ps before the ECO)
   * - Repair on global routes keeping the logic (``f3dd8c2``)
     - +2.0 / +10.0 ps
     - -30.9 / +3.1 ps
     - +3.0 / +7.3 ps (+3.0 / +6.5 ps before the ECO)
   * - Tree buffers in regions, ECO rounds, far registers, cuts in regions (``6e0e9d9``)
     - -9.0 / +10.0 ps
     - -52.5 / +3.0 ps
     - +3.8 / +8.9 ps (+3.8 / +5.4 ps before the ECO)

Setup is at SS and hold at FF, in the router's reading.

**Hold at the input stage.** In the first run hold repair could not reach ``u_in.port_word_token[3:0]``
(-82 ps after the tree). Setup repair at placement had hung these registers straight on a port net of the
``in_ready`` path, which the flow keeps from placement on, and their leaf of the center tree stands about
50 ps after the mean arrival that the input budget counts from. The flow now moves every load that is not
on the path behind a buffer of its own before the path is kept.

**The chains.** The next run missed setup on the accumulate and drain chains, the block's worst paths in
release 1.1 too. The tree builder had balanced each bank's select registers against the bank's gated
registers, three buffers below the bank tap on leaves of their own, so bank 1's select register was clocked
at 780 ps on global routes, 175 ps after the registers in the center that capture the chain. The flow now
frees the 16 select registers before the tree and hangs them on their taps after it, which gained about
46 ps on global routes.

**The ECO.** Detailed routing and its repair brought setup to -2.0 ps. The ECO then cut 25 routed nets
over 150 um in its first round, with 22 to 137 ps of slack, and 3 nets in its second round that had been
made by the first round's cuts and had -100 to -134 ps already. Most cuts stand where the chains enter
the center column (x = 348 um). The paths through six of the cuts (``wire_cut22`` to ``wire_cut27``) ended
between -53 and -87 ps:

.. code-block:: text

   eco: wire_cut25 on net53232 (159.5 um) at 348.3 57.9, 1 loads moved, slack -116.5 ps
   eco: slack through wire_cut24 after the cuts -84.8 ps
   eco: timing after the ECO
   worst slack max -49.32 at SS
   worst slack min 9.45 at FF

On the worst path after the ECO, bank 2's select net runs through 23 buffers and inverters in series from
its register to the chain gate, 525 ps at SS, which leaves the chain little room for the cuts.

**Logic kept on global routes.** In that build the second round of repair on global routes had rebuilt 710
cones of logic, and the new gates were the loads of 22 of the 25 nets that the ECO cut. With
``-skip_pin_swap`` the repair keeps the logic as it stands. The first round then reached -30.9 ps (-85.5 ps
before), detailed routing and its repair +3.0 ps, and the ECO cut 41 nets in its first round with 22 ps of
slack or more and kept +3.0 ps. It still leaves 15 nets over 150 um: 12 signal nets that the second round's
routes made long, and 3 clock nets. A level-2 buffer of bank 2's write gate tree stood in the south strip,
100 um from its leaf buffers, because only buffers whose sinks already stood in a region joined it, and
setup repair after the tree had moved ``u_apb.u_main.events[0]`` 175 um east of the leaf buffer that clocks
it.

**Wire length.** The flow at ``6e0e9d9`` repeats the joining of regions until no tree buffer joins (482
joined instead of 438), hangs ``u_apb.u_main.events[0]`` on the clock net of ``u_fwd.select_read[1]``, 26.7 um
away, instead of its leaf buffer 167.3 um away, cuts long nets in up to four rounds, and lets a cut stand
in a region as its member where the route runs only over macros and regions (two nets in bank 3). Its final
layout has no net over 150 um (longest 150.0 um).

Sign-off's timing
-----------------

``make signoff`` in a clean clone of ``04dfc2e`` (the flow of ``f3dd8c2``, ``build/`` linked to an empty
folder, 8 threads) gave the working folder's figures again (+3.0 ps setup at SS and +7.3 ps hold at FF in
the flow's own report, 97,950 cells, SLVT 19.65%, the same 15 long nets). Every own check but the wire length passed on it: latency (30,444 beats, all 9
cycles), SLVT 19.65%, clock (SRAMs at least 36.4 ps ahead at SS and 17.5 ps at FF), scan (32 chains, 17,424
flops), four-state, both equivalence proofs and the floorplan check. Sign-off ended **SIGNOFF FAIL** (26
passed; N/A frozen, antenna, rebuilt, levels, faults, record) on two checks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 2409 s
           fail setup/func/SS: -0.002351 ns (at least 0), out_ready to u_drain.u_output_gate.u_cell/ENA; 2 of 39420 endpoints miss, by 0.004565 ns in all
   FAIL  clocks       14 of 16 items passed, 4133 s
           fail slew/func/TT: 161.22 ps (at most 60), u_apb.u_main.events[0]$_SDFF_PP0_/CLK; 17 of 17449 pins over
   SIGNOFF FAIL upc (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock pin slew miss is the register that repair had moved 167 um from its leaf buffer, and the tree
under bank 2's write gate, which the flow of ``6e0e9d9`` mends: sign-off's clocks check passes on that
build (16 of 16 items). The run's ``--record`` figures were written into the clone's ``runs/signoff.csv``
and are not committed, since release 1.1's record stays the one that release runs compare with. The
excerpt ``repaired_layout_signoff.txt`` holds the console lines. Sign-off's timing reports read:

.. list-table:: Worst slack in sign-off's timing reports
   :header-rows: 1

   * - Layout
     - func setup SS / TT / FF
     - func hold SS / TT / FF
     - Worst path
   * - Clean clone of ``04dfc2e``
     - -2.4 / +41.4 / +61.4 ps
     - +25.9 / +16.3 / +5.2 ps
     - ``out_ready`` to ``u_drain.u_output_gate.u_cell/ENA``, then bank 5's ``select_drain`` to
       ``u_drain.drain_word[90]`` at -2.2 ps
   * - Working folder at ``6e0e9d9`` (``--only slack,electrical,clocks``)
     - -9.1 / +41.9 / +61.8 ps
     - +24.2 / +16.3 / +7.8 ps
     - ``out_ready`` to ``u_drain.u_output_gate.u_cell/ENA``, then an accumulate chain at -0.3 ps

In release 1.1's release run the ``out_ready`` path had +18.7 ps. The output gate is clocked about 220 ps
ahead of the mean arrival that the input budget counts from, as the gate of a deep branch, and in the
build of ``6e0e9d9`` its enable comes through a repeater that repair put 77.2 um away in the south strip
beside bank 3 and back. The router reads the same paths about 6 to 13 ps better than sign-off.

Own checks on the working builds
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-vt``, build of ``6b55bdf``
     - PASS, SLVT 21.34% of 97,920 cells, no SLVT among the SRAM input registers
   * - ``make check-wire-length``, build of ``6b55bdf``
     - FAIL, 3 nets over 150 um, the longest a clock leaf net of the center tree at 199.6 um
   * - ``make check-vt``, build of ``f3dd8c2``
     - PASS, SLVT 19.65% of 97,950 cells
   * - ``make check-wire-length``, build of ``f3dd8c2``
     - FAIL, 15 nets over 150 um (3 clock nets), the longest ``u_bank2._1552_`` at 179.9 um
   * - Floorplan check, final layout of ``f3dd8c2``
     - PASS, die 765.666 x 129.600 um and every pin on the table
   * - ``make check-wire-length``, build of ``6e0e9d9``
     - PASS, no net over 150 um, longest 150.0 um
   * - ``make check-vt``, build of ``6e0e9d9``
     - PASS, SLVT 20.70% of 97,975 cells
   * - Floorplan check, final layout of ``6e0e9d9``
     - PASS

Sign-off was not run on these builds in the working folder, and the other own checks were not run on them.

Open
----

The layout is not closed. The pending list names the setup miss in sign-off's timing and the wire length
miss of the release attempt. The next step that these runs point to is the ``out_ready`` path to the output
gate: keeping its cells beside the gate, as the flow does for the path to ``in_ready``, and a setup margin in
the flow that covers the 6 to 13 ps by which the router reads these paths better than sign-off.
