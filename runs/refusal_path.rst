Row input to in_ready
=====================

Release 1.1 refuses a beat at the row input instead of holding it after acceptance (design review DR-10
to DR-14), so ``in_ready`` now depends in the same cycle on ``in_valid``, ``in_token`` and ``in_chunk``.
The path from those pins to ``in_ready`` is timed within the two row budgets with no exception: 847 ps
less 340 ps of input delay, 340 ps of output delay and 25 ps of uncertainty leaves 142 ps for the input
driver, both port buffers, the logic and the pin wires, less the 5% derate. This record gives the path's
slack at SS at each stage of the runs that shaped the flow, and what was changed on the way. All figures
are the router's timing at SS unless a line says otherwise.

Placement
---------

The pins of ``in_valid``, ``in_token``, ``in_chunk`` and ``in_ready`` stand within 6 um of each other
in the middle of the north edge of the center column, and the timing-driven placement puts the refusal
logic under them. Built flat, synthesis mapped the cone from the pins to ``in_ready`` in six or seven
levels and the path missed at placement. Built apart (``upc_in_ready`` keeps its border in synthesis) it
maps to five levels and met.

.. list-table:: The path at placement, ideal clocks
   :header-rows: 1

   * - Netlist
     - Levels between the port buffers
     - Slack at SS
   * - Comparator written as a limit compare, flat
     - AO22, OAI21, AOI21, OAI21, OAI21, OAI21, AND2 (7)
     - -25.5 ps
   * - Limit compare and one-hot bank select, flat
     - AO21, AO21, AOI21, OAI21, OAI21, AND2 (6)
     - -14.3 ps
   * - Bank by equality, flat (two syntheses)
     - XNOR2, AND4, AOI221, AO31 (4) and XOR2, NAND2, NOR3, AO31, OAI21, AND2 (6)
     - +5.7 ps and -8.3 ps
   * - Bank by equality, built apart (commit 73dc268)
     - XNOR2, NOR2, AND4, AOI21, AO31 (5)
     - +6.1 ps
   * - The same, with a branch buffer behind each port buffer (the flow of release 1.1)
     - XNOR2, NOR2, AND4, AOI21, AO31 (5)
     - +4.3 ps

In the run before the branch buffers the path is, with delays at SS::

   in_token[1] (in)                       5.0   345.0
   input17744/Y (BUFx6f_ASAP7_75t_SL)     19.3   364.4
   u_in.u_ready._065_/Y (XNOR2x1_SL)      20.6   385.6
   u_in.u_ready._074_/Y (NOR2x1_SL)       11.9   397.6
   u_in.u_ready._095_/Y (AND4x1_SL)       29.8   427.4
   u_in.u_ready._096_/Y (AOI21x1_SL)      10.1   437.6
   u_in.u_ready._097_/Y (AO31x2_SL)       18.6   456.2
   output17820/Y (BUFx6f_ASAP7_75t_SL)    19.2   475.5
   required 482.0, slack +6.1 ps

The wires between the cells are short: the largest load on the path, the input buffer's net, is 4.4 fF
with its other loads. A repair at placement with area priced low (``-area_per_period 30``) could not
improve the flat versions.

The router's timer at the reference register
-------------------------------------------

After the tree, the same path read -77 ps in the router's timer while OpenROAD's timer, the one that
sign-off runs, read +3.2 ps on the same layout. The row budgets count from the clock's arrival at the
register nearest the mean (``at_mean_arrival``). Sign-off's timer starts an input path from that
register's late arrival and ends an output path at the same late arrival: on release 1.0's final layout
it gave the launch of ``in_valid`` and the capture of ``out_valid`` the same 621.3 ps at SS, and on the
release 1.1 candidate it starts ``in_token[1]`` at 630.5 ps and captures the register behind it at its own
early arrival. The router's timer also starts inputs at the late arrival (626.6 ps on the tree of this
run) but ends outputs at the early one (547.2 ps), which no layout can win back on a path that crosses
both ports. Its hold repair then padded the path for the same reason, with four to five buffers between
the last gate and the port buffer (up to 100 ps).

Each stage after the tree now gives ``in_ready`` its budgets against the arrival from which the router's
timer launches the row inputs (``flow/row_budgets.tcl``): the late one at SS for setup and the early one
at FF for hold, read off the path from ``in_valid``. The values are the constraints' own, the inputs keep
the constraints' form, and sign-off reads the constraints as written.

The first version of the file restated the late input budgets too, at the mean arrival without derate.
That made every path from a row input to a register 30 to 50 ps easier for the router than for sign-off,
and the first release attempt's sign-off run found three such paths short at SS (-17.0 ps into
``u_in.token_limit[2]``, -9.2 ps into the input register's clock gate, -2.2 ps into
``u_in.port_word_armed``) where the router had read them met; its repair had also sized the branch
buffer of ``in_token[1]`` down to ``BUFx2`` for a load of 10.6 fF (run record "Release 1.1, first
attempt"). The router's timer reads the same final layout at -23.8, -8.2 and -5.3 ps once the inputs keep
their form. A trial that restated the inputs' early budgets at the fast corner's arrival made the slow
corner's hold checks at the input registers 190 ps too strict and put eight hold buffers before every
``in_data`` register, so those were never changed.

Kept cells
----------

With the budgets restated, the tree stage's repair still rebuilt the cone into slower cells once (OA22,
OA332 in RVT, -79 ps), in a run where it took the clock to be out of reach and changed the threshold
voltage of 41,000 cells.
Placement therefore marks the path's 85 combinational cells, the port buffers included, and the nets
from the refusal's pins to their port buffers and from the last gate to ``in_ready`` as not to be
touched. Hold repair for the registers behind those pins then pads their own branches after the port
buffer. The ECO's threshold voltage recovery skips the kept cells.

Branch buffers
--------------

Each refusal pin's port buffer also drives the input register, the pin copy of the refusal state and the
engine's accept. In the run with the kept cells, repair put a buffer between the port buffer and the
logic to in_ready (17.7 ps), and the path ended at -10.6 ps after the ECO. Placement now inserts, right
after the port buffers, a buffer for each refusal pin that takes every load outside the path, and keeps
the port buffer's net as it is. In the run of commit ``079e75c`` the path read +4.3 ps at placement,
+3.2 ps on extracted routes and +4.95 ps on the final layout in the router's timing (the last figure with
the corrected budgets).

Sign-off's timing on the fixed flow
-----------------------------------

The flow of commit ``6017bad`` was built in the working folder from the tree on, and sign-off's timing
checks ran alone on its final layout (``signoff run signoff/upc.toml -D layout=upc --only
slack,clocks,electrical,constrained,sdc,exceptions,corners,parasitics``). Slack, corners, parasitics and
electrical passed. The worst setup at SS is the path from the row inputs to ``in_ready``, at +5.6 ps::

   input external delay                    0.3400   0.9587
   input17744/Y (BUFx6f_ASAP7_75t_SL)      0.0201   0.9842
   u_in.u_ready._065_/Y (XNOR2x1_SL)       0.0203   1.0045
   u_in.u_ready._074_/Y (NOR2x1_SL)        0.0121   1.0166
   u_in.u_ready._095_/Y (AND4x1_SL)        0.0299   1.0464
   u_in.u_ready._096_/Y (AOI21x1_SL)       0.0101   1.0565
   u_in.u_ready._097_/Y (AO31x2_SL)        0.0186   1.0751
   output17820/Y (BUFx6f_ASAP7_75t_SL)     0.0195   1.0946
   output external delay                  -0.3400   1.1007
   slack (MET)                                       0.0056

Both ends of it count from the same arrival of the reference register (0.5800 ns at SS), so the path
has the 142 ps between the budgets. Its five levels of logic take 91 ps and the two port buffers 40 ps.
The nets on it carry 0.7 to 5.3 fF, the largest being the input port buffer's net to the logic and its
branch buffer.

.. list-table:: Worst slack in sign-off's timing checks on the flow of ``6017bad``
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +5.6 ps (``in_token[1]`` to ``in_ready``)
     - +18.8 ps
   * - func, TT
     - +43.1 ps
     - +15.5 ps
   * - func, FF
     - +62.7 ps
     - +6.4 ps
   * - shift, SS / TT / FF
     - +3,838.6 / +3,876.1 / +3,895.7 ps
     - +18.8 / +15.5 / +6.4 ps

Not done
--------

* The path has no margin beyond a few ps at SS, in the router's timing and in sign-off's (+5.6 ps), and
  its cells are kept from placement on, so later repair cannot win more there.
* These figures come from the working folder, not yet from a release run of a clean clone.
* A single input delay cannot be right for the hold checks of both corners, so the router still pads
  the input registers' branches for hold at FF as in release 1.0.
