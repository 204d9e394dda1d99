Bands across the macro row
==========================

Build H, the best layout of the third pass (record "Third pass"), still left 74 routed nets over the
specification's 150 um between drivers, up to 209.1 um. This pass gives each bus that crosses the macro
row a band of its own, and cuts the few nets that stay long in the ECO. Build K is the result and the
candidate final layout.

What the long nets of build H were
----------------------------------

Read from build H's final DEF, with the wire length check's report and the cones of the read chains
traced through the netlist:

* 53 of the 74 are read chain hops between channels (24 drain, 29 accumulate; 30 of them from bank 2 to
  bank 3), 10 are sum bus segments in the south strip around bank 3, 9 are center logic that spilled under
  bank 3, and 2 are scan stitches. None is a clock net.
* The reading of the third pass was half right. The stage gates and their repeaters were not spread over
  the channel's height: both stages of every bank sat at the south end of the channel, at y 17 to 26 um
  (at least 87% below the row), and bit i of a bank lay within about 1 um of bit i of the next bank. The
  ends of no long hop differed by more than 6.8 um in height.
* What made them long is the climb over the macros. Every long chain hop rose above the row, to y 32 to
  74 um, and ran 52 to 113 um more than the distance between its pins. Of the 8,122 chain nets that cross
  between channels, 2,254 climbed and 5,868 stayed in the strip; all 54 over 150 um were climbers. Under
  bank 3's SRAMs the south strip carried 1,312 to 1,403 crossing nets, with both chains and the spill of
  the center logic in it.

Changes
-------

Floorplan
  The column of each channel is split into regions that do not overlap. A group of 32 bits keeps its read
  registers and accumulate gates in a band beside its read pins, so the accumulate hops cross over the
  macros on M6 at the height of their pins. Its drain gates stand in the south strip under the channel, in
  eight bands of 32 bits in the same order in every bank, so the drain hops run straight along the strip.
  The bank's other cells keep the channel above the read pins. The stage gates are found from the loads of
  each stage's select register, and the floorplan stops if a group does not get all 64 of its gates. Each
  bank's read clock gate stands among its read registers.

Repair length
  Repair aims at 100 um from placement on, and setup repair keeps its repeaters (build H: 80 um at
  placement).

ECO
  The ECO finds every routed net whose path from its driver to the farthest load passes 150 um, on the
  routed layout, and puts a buffer at the point of that path nearest its middle where a cell can stand
  (off the macros and the bank regions). The loads beyond it move to the buffer, and the round routes the
  changed nets again. A second round does the same on the layout that the first round leaves. A net whose
  route runs only over macros and regions is left whole and listed.

Builds
------

Each build ran the whole flow from build H's synthesized netlist (same RTL and synthesis script) at 8
layout threads.

Build I1 (``upc10``, bands with repair at 80 um)
  Placement found 8,345 long wires and inserted 8,473 repeaters. After the tree, setup was -1,362 ps and
  hold -227 ps: an accumulate hop of about 87 um runs over a macro, where no row stands for the repeater
  that 80 um asks for halfway, so legalization put those repeaters in the strips and the path from bank
  0's select register to ``u_fwd.read_word[482]`` zigzagged through 40 buffers. Stopped after the tree.
  A first version of the floorplan, with the stage regions laid over the bank regions, left 768 cells
  without a legal site in placement.

Build I2 (``upc11``, bands with repair at 100 um)
  Setup +20.0 ps at placement, -63.6 ps after the tree, -270.5, -122.8 and -84.3 ps on global routes
  (two rounds), +5.95 ps and hold +5.45 ps on extracted routes, +5.9 ps and +8.8 ps in the final layout.
  Routed nets over 150 um: 22 after detailed routing and 23 in the final layout (ECO without cuts),
  longest 186.4 um, four of them clock nets: the read clock trees of banks 1 and 2, whose gate stood above
  the read pins, and two leaves of ``clk`` and ``pclk`` that reached a register placed under bank 3.

Build I2 with cuts (``upc12``, the ECO alone on build I2's routed database)
  18 cuts, each buffer placed at the middle of its net's path. 6 nets over 150 um were left (the same four
  clock nets and two signal nets that the round's routes made), setup +5.6 ps and hold +8.8 ps.

Build K (``upc13``, all of the above and the read clock gate among its registers)
  See the table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build H
     - Build K
   * - placement: setup at SS, area
     - +24.1 ps, 57,491 um2
     - +20.2 ps, 57,431 um2
   * - after the tree: setup and hold
     - +17.6 ps, +10.0 ps
     - -27.7 ps, +2.4 ps
   * - global routes: setup after each round
     - -155.2, -70.1 ps
     - -222.8, -20.8, -12.6, -18.1 ps
   * - detailed routes, extracted: setup and hold
     - +5.4 ps, +7.5 ps
     - +5.9 ps, +8.7 ps
   * - ECO cuts
     - none
     - 14 in the first round, 4 nets left whole; none in the second
   * - final: setup at SS and hold at FF
     - +5.9 ps, +7.5 ps
     - +5.9 ps, +9.4 ps
   * - cells (taps and fillers aside), SLVT share
     - 109,223, 23.93%
     - 100,319, 23.93%
   * - wire length repeaters (cell kinds)
     - 5,106
     - 1,957, 14 of them cuts
   * - channel ends, widest vertical use on global routes
     - not recorded
     - 42 to 56% north, 59 to 69% south
   * - routed nets over 150 um (``check-wire-length``)
     - 74, longest 209.1 um
     - **4, longest 158.2 um**

The four nets that build K leaves are accumulate hops over the macros (bank 3 to bank 4 twice, bank 2 to
bank 3 and bank 6 to bank 5), of 151.7 to 158.2 um between pins 75 to 80 um apart. Their routes jog up
by 20 to 30 um over the macro to find a free M6 track, and run only over macros and bank regions, where
no cut can stand. Above the macros, M6 is the only layer across the row, and 512 accumulate hops per gap
share about 580 of its tracks in the 37 um band of the read pins with the power straps. Spreading the
accumulate stage over more of the channel's height, or thinning the M6 straps over the macros, is what
would move them.

The setup cost of the cuts was nil: the slack of each cut net was 73 to 166 ps before its cut and 106 to
179 ps through the cut after the round (eco log), and the worst setup stayed at +5.9 ps.

Port registers
--------------

The clock check on build K found the row input registers spread over 74.7 ps at SS, from 583.4 to
658.1 ps: placement had drawn ``u_in.count_beat_in``, whose only load is the APB event register at the
west end, 190 um west of the center column, and its leaf of the center tap reached it 65 ps after the
mean. Sign-off holds port registers within 42.35 ps of their mean.

Moving such a register before the tree was built (build L, ``upc14``) changed everything after it, and the
routing rounds diverged: 490, 983, 205, 94 and 70 long wires found in five rounds of repair on global
routes, setup from -117 to -264 ps, so detailed routing did not start. The repeaters that split the bent
accumulate hops by length landed off the row, and each round found the hops longer. Three more builds
from build L's tree changed only the repair on global routes:

.. list-table::
   :header-rows: 1

   * - Build
     - Repair on global routes
     - Extracted setup after routing
     - Nets cut in the ECO
     - Final setup at SS
   * - M (``upc14`` again)
     - slew, load and fanout only
     - -2.9 ps
     - 59 and 7
     - -2.4 ps (``out_ready`` to the output clock gate's enable)
   * - N1 (``upc15``)
     - wire length at 100 um in the first round only
     - +4.0 ps
     - 93
     - not finished: the cuts left the placement illegal and the round moved cells on 20,918 nets
   * - N2 (``upc16``)
     - wire length at 150 um
     - -16.6 ps
     - 51
     - -14.6 ps

Fewer long nets after routing mean fewer cuts, and each cut that lands in a crowded place costs setup
(one in build M went from +76 ps to -121 ps through its cut before the repair on extracted wires took it
back). Build K's routing, with repair at 100 um in every round, left 18 nets to cut and lost nothing to
them. The flow therefore keeps build K's tree and routing, and the ECO moves a far port register instead:
before its first round, a port register more than 100 um from the center column is moved, and the round
routes its nets and its old and new clock nets again.

The first version (build K2, ``upc17``, the ECO on build K's routed database, commit ``d0321cd``) moved
``u_in.count_beat_in`` to the column's edge at its height and hung it on the clock net of the nearest
port register. That register was ``u_in.g_entry[0].stored[77]``, behind the input entry's clock gate, so
the moved register would have loaded only in cycles that accept a beat. Build K2 reached +6.2 ps setup
and +9.4 ps hold, but the equivalence proof of its final netlist against the synthesized one ended with
exit 2 and no proof, when the release run from a clean clone of that commit ran it (run record "Release
1.0"). No proof had been run on build K2 before.

The ECO now takes only a register behind the same clock gate or port (traced back through the tree's
buffers and inverters), and puts the moved register beside it, so that its leaf net grows by a few um
only. ``u_in.count_beat_in`` then stands beside ``u_in.in_ready`` at x 286.7 um, 60 um west of the
column, on its leaf of ``clk``. The proof passes, the row input registers arrive at SS within 583.4 to
602.5 ps (own clock check, late and derated; 583.2 to 602.5 ps in build K2), and the final setup is +5.5
ps (+6.2 ps in build K2) with hold +9.4 ps. The release run made this layout (commit ``414d24f``).
