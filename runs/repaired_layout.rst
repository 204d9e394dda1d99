Layout of the repaired RTL
==========================

Bench run ``stale_config`` failed on release 1.1's RTL: after a short ``rst_n`` the clk domain opened
``in_ready``, and started drains, on a configuration request that had been raised before the clear sweep
ended and carried the data of its launch, although newer writes were already held in the pclk domain.
Commit ``5be74d3`` drops such a request and asks for the configuration again. The outline is held at
release 1.1's from then on (die 765.666 x 129.600 um, macro row at y = 28.224 um, every pin from the pin
table of release 1.1's abstract). This record covers the layouts of that RTL up to the flow of release 1.2
(commit ``7480398``), whose release run passed sign-off (run record "Release 1.2").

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
   * - Output gate's enable logic moved beside the gate, repair aiming at 15 ps
     - +1.6 / +10.0 ps
     - -42.8 / -2.5 ps
     - +3.7 / +9.2 ps
   * - A copy of that logic for the gate instead (``4941cb2``), repair aiming at 15 ps
     - not recorded
     - not recorded
     - +4.0 / +7.5 ps, every register end +13.5 ps or more
   * - The same, repair aiming at 30 ps
     - not recorded
     - not recorded
     - +4.0 / +6.8 ps, every register end +12.3 ps or more
   * - The same, repair aiming at 10 ps on wires derated by 1.20 (code of ``01fea46``)
     - not recorded
     - not recorded
     - +3.9 / +7.7 ps, every register end +12.4 ps or more

Setup is at SS and hold at FF, in the router's reading. The worst setup end of the last four rows is
``in_ready``, whose path is kept from placement on. "Not recorded" marks stages whose log was not read
for this table.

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

The output gate's enable
------------------------

The enable of ``u_drain.u_output_gate`` is ``pop``, which also steers the drain's occupancy, credits and
buffer head. Placement put the logic from ``out_ready`` to ``pop`` beside those registers, about 80 um west
of the pin, and the tree builder then moved the gate east to the root of its subtree beside the pin, so
the enable ran there and back. The gate is clocked about 220 ps ahead of its registers and ``out_ready``
arrives 380 ps after the mean clock arrival, which leaves the enable about 150 ps at SS.

Moving the five cells between the pin's buffer and the enable beside the gate, after the tree, gave the
enable +59.7 ps in the router's reading, but ``pop``'s western loads then ran behind a BUFx2 repeater with
93 ps of slew: the router read ``u_drain.occupancy[2]`` at +4.3 ps, and sign-off's slack check
(``--only slack,electrical,clocks``) read -3.1, -1.9 and -0.3 ps on three ends, the worst bank 2's drain
chain to ``u_drain.drain_word[507]``. Since ``4941cb2`` the gate gets a copy of its own of those cells,
placed beside it, and the cells stay where placement put them. On that build sign-off read +55.5 ps on the
enable and +32.7 ps on ``u_drain.occupancy[2]``, and the proofs that ``final.v`` equals ``synth.v``, and
``synth.v`` the RTL, passed.

Sign-off's reading of routed wires
----------------------------------

The router's own timer, on its own extraction, reads long wires faster than sign-off. Reading the build
of ``6e0e9d9`` with sign-off's parasitics in one session, and with the flow's in another, moved the
clock arrival at the reference register of the port budgets by 18 ps and the enable's last wire from 10.5 to 15.6 ps, so the
extraction, not the timer, makes the difference. Over the 856 setup ends that both read within 60 ps, sign-off
read the median 9 ps better than the router, and the read chains launched from the eastern banks up to
25 ps worse.

On the build with the gate's copy, with the repair aiming at 15 ps, the router read every register end at
+13.5 ps or more, and sign-off read -2.6 ps on bank 0's drain chain to ``u_drain.drain_word[434]``, 28 ps
worse: 21.6 ps later at the launching register at the end of the western clock spine, 13.9 ps slower on the
chain's BUFx2 hops and 7.2 ps later at the capturing register in the center. The clocks check of the same
run failed on clock pin slew at TT, 61.9 ps at ``u_bank3.read_data[169]`` (14 pins over 60 ps). A run aiming
at 30 ps reached no more than +12.3 ps. Sign-off's figures against the router's on that build, at the 418
setup ends below 40 ps in sign-off's reading, with the router's wire delays derated over the constraints'
derates:

.. list-table::
   :header-rows: 1

   * - Router's wire derate
     - Router better than sign-off, at most
     - Router worse at 99% of the ends, by at least
     - Median
   * - none (the constraints' 0.95 and 1.05)
     - 32.2 ps
     - not so (14.8 ps better at the 1st percentile)
     - 9.0 ps worse
   * - 1.20, late only
     - 9.5 ps
     - 6.6 ps
     - 12.9 ps worse
   * - 1.20, early and late
     - 9.2 ps
     - 6.0 ps
     - 11.7 ps worse
   * - 1.50 on clock wires only, early and late
     - 6.6 ps
     - 0.2 ps
     - 12.2 ps worse

The flow since ``01fea46`` derates every routed wire by 1.20, early and late, for the repair on extracted
wires and the threshold voltage recovery, and aims at 10 ps of setup at SS there; the final report and the
flow's checks read the constraints as they stand. On the build of ``01fea46``'s code, sign-off's slack check
passed: setup +4.5 ps at SS (the ``in_ready`` path), every register end +14.3 ps or more (bank 0's drain
chain to ``u_drain.drain_word[454]``), hold +7.8 ps at FF, +16.3 ps at TT; SLVT 18.56% of 98,404 cells,
longest net 149.1 um. The router read that build's leaf buffers in bank 3's read band at up to 61.8 ps of
clock pin slew at TT, so since ``7480398`` the ECO gives a larger size to each tree buffer whose registers'
clock pins read over 64 ps at SS (about 55 ps at TT); on that build the rule resizes six BUFx6f leaves of
bank 3 to BUFx12f. Sign-off's clocks check was not run to its end on these builds, and the clock-only
derate was not taken into a layout.

The calibration of the derate used one build and sign-off's reading of it; a later layout is judged only by
its own sign-off run. The release run of ``7480398`` built the same layout as the working folder's build of
that code and passed sign-off (run record "Release 1.2"); its clocks check read 59.3 ps of clock pin slew at
TT, under the limit of 60.
