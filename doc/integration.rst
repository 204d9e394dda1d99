Integration notes
=================

``upc`` is one flat hard macro of 765.666 by 129.600 um on ASAP7, with sixteen SRAMs in a row across its
middle. It is delivered with its GDS, a LEF abstract, Liberty timing models at SS and FF, the routed
netlist, its parasitics and the SDC of each mode. These notes tell you how to place, connect, clock, reset,
power and time it in the tile. The ports and registers themselves are specified in the UPC engine interface
document.

The figures come from the release run of release 1.2 and its views, and each table names which of the two
it comes from:

* "Sign-off, release run" is the whole sign-off run that ``make signoff`` made in a clean clone of commit
  ``7480398`` (run record "Release 1.2", section "The run"). Timing, clock arrival, port register skew,
  clock pin slew, port budgets, hold at the ports, power and IR drop come from it.
* "Views, release run" are the views that ``make views`` wrote from the same build's final layout (run
  record "Release 1.2", section "Views"). Pins, layers, obstructions, supply straps, the timing model
  sessions and the arcs to ``in_ready`` come from them, and the scan chains from the same build.

``make note-figures`` prints the figures that these notes take from a sign-off run and a set of views
(section Hand-off views), and its output for the release run and its views is kept in the excerpts folder
of the run records. When the final layout changes, the figures are taken again from its own runs.

Placement and pins
------------------

The block is a strip whose long edges follow the tile's pitch. The row input pins sit on the north edge over
the center column, facing the expert array, and the output stream pins sit on the south edge under it, facing
the vector unit. Clocks, resets, APB and scan are on the west edge. Each signal pin is a 24 nm wide, 84 nm
deep shape at the edge, on M5 on the north and south edges and on M4 on the west edge. Positions below are
the pin centers along the edge, measured from the block's lower left corner. The buses of one edge are
interleaved over the span that the table gives.

.. list-table:: Pins by edge (views, release run)
   :header-rows: 1

   * - Edge and layer
     - Pins
     - Count
     - Position along the edge
   * - North, M5
     - ``in_data``
     - 256
     - x = 347.148 to 418.572 um
   * -
     - ``in_end``
     - 1
     - x = 351.180 um
   * -
     - ``in_chunk``, ``in_ready``, ``in_token``, ``in_valid``
     - 12
     - x = 379.884 to 381.132 um, ``in_ready`` at 380.172 um between ``in_chunk`` and ``in_token``
   * -
     - ``in_gate``
     - 16
     - x = 389.868 to 399.276 um
   * - South, M5
     - ``out_data``
     - 256
     - x = 347.436 to 418.572 um
   * -
     - ``out_chunk``
     - 3
     - x = 347.148 to 347.340 um
   * -
     - ``out_end``, ``out_ready``, ``out_token``, ``out_valid``
     - 10
     - x = 358.188 to 359.052 um
   * - West, M4
     - ``apb_addr``, ``apb_rdata``, ``apb_wdata``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_ready``, ``apb_slverr``
     - 81
     - y = 0.780 to 26.988 um
   * -
     - ``presetn``, ``clk``, ``pclk``, ``rst_n``
     - 4
     - y = 20.172, 20.652, 21.804 and 27.084 um
   * -
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 65
     - y = 113.292 to 122.508 um

The pins of ``in_valid``, ``in_token``, ``in_chunk`` and ``in_ready`` stand within 1.3 um of each other,
because ``in_ready`` depends on the other three in the same cycle (section Port budgets).

The abstract obstructs every metal layer from M1 to M9 over the whole block, with no cut-outs, so the tile
cannot route across the block on any layer up to M9 and reaches each signal pin from outside the edge on the
pin's own layer. Note that every pin lies under the obstruction of its own layer. A router that will not
connect to a pin under an obstruction needs cut-outs, which this abstract does not have. Keep the wires from
the expert array to the north pins short, because the row input has only its input delay (section Port
budgets) for the whole trip outside the block.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. The block's own trees run from the pins on the west
edge to its registers, and the time that they take is what you balance the tile's tree against. Sign-off
measures it as the mean clock arrival at the block's registers, midway between early and late, and the port
budgets count from it.

.. list-table:: Clocks (sign-off, release run; arrival in functional mode)
   :header-rows: 1

   * - Clock
     - Period
     - Driver assumed at the pin
     - Mean arrival at SS
     - at TT
     - at FF
   * - ``clk``
     - 847 ps, 10 ns in scan shift
     - ``BUFx4_ASAP7_75t_R``
     - 552.3 ps
     - 430.1 ps
     - 360.9 ps
   * - ``pclk``
     - 10 ns
     - ``BUFx4_ASAP7_75t_R``
     - 110.1 ps
     - 79.7 ps
     - 63.0 ps

Drive each clock pin from a buffer no weaker than the one in the table. The registers behind the ports are
clocked within 39.2 ps of the mean arrival of ``clk`` at SS and 30.4 ps at FF (the bar is 42.35 ps), and
the worst clock pin slew at TT is 59.3 ps (limit 60). The Liberty models carry the insertion delay of their own build's tree as clock tree path
arcs on ``clk`` and ``pclk``, so a tool that balances against the models uses the figures of the views it
reads.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers. An input delay is the time that the
tile takes, from that arrival, to bring a signal to the pin. An output delay is the time that the tile needs
from the pin to its capturing register, setup included, before the next such arrival. In the written SDC
each delay is given against the register whose clock arrives nearest the mean (``-reference_pin``).

.. list-table:: Port budgets in functional mode (sign-off, release run, as it read the SDC)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Load
   * - ``in_*``
     - ``clk``
     - 340 ps, 0
     - 340 ps, 0 (``in_ready``)
     - 4 fF
   * - ``out_*``
     - ``clk``
     - 380 ps, 0 (``out_ready``)
     - 380 ps, 0
     - 8 fF
   * - ``apb_*``
     - ``pclk``
     - 5 ns, 0
     - 5 ns, 0
     - 4 fF
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - ``clk``
     - 0, 0, hold only
     - 0, 0, hold only
     - 4 fF
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``pclk``
     - 0, 0, hold only
     - 0, 0, hold only
     - 4 fF
   * - ``rst_n``, ``presetn``
     - own domain
     - at most 847 ps from the pin, no hold
     -
     -

Every input is taken to be driven by ``BUFx2_ASAP7_75t_R``. ``apb_addr[1:0]`` have no budget, because the
registers are word aligned and those bits are not read. ``scan_en`` has no budget either, since each mode
holds it at its own constant value. Every input is registered before it is used, except ``out_ready``, which
drives the output register's load and the output buffer's pop directly, so it has 442 ps inside the block
after its input delay and the setup uncertainty of 25 ps.

From release 1.1 on, ``in_valid``, ``in_token`` and ``in_chunk`` also reach ``in_ready`` in the same cycle,
through the refusal of the offered beat (UPC engine interface document, section "Row input"). The path
lies between the two row budgets, so the block has 847 - 340 - 340 - 25 = 142 ps for it, and the tile must
not make ``in_valid`` or the header depend on ``in_ready`` in the same cycle. The Liberty models carry the
arcs from these eleven inputs to ``in_ready``. In the views of the release run, read at 10 and 20 ps of
input slew and a load of 5.76 fF (the table points nearest the budgets' driver and the 4 fF load) by
``make note-figures``, they are:

.. list-table:: Arcs to ``in_ready`` in the Liberty models (views, release run)
   :header-rows: 1

   * - From
     - SS
     - FF
   * - ``in_token`` (worst arc, ``in_token[2]``)
     - 106.3 to 129.9 ps
     - 63.3 to 77.5 ps
   * - ``in_chunk``
     - 113.5 to 127.2 ps
     - 67.2 to 76.0 ps
   * - ``in_valid``
     - 65.6 to 73.8 ps
     - 39.5 to 44.7 ps

Each range runs over the rising and falling output, both slews and every input of the group. Sign-off
timed the same path in the layout, between the two row budgets, at +4.5 ps at SS (run record "Release
1.2", section "Slack").

Hold across the boundary
------------------------

When you time the tile flat with the block's netlist and SPEF, the boundary paths keep their hold only if the
tile's side is no earlier than the block assumed. The block's budgets give a minimum delay of 0 at every
port, so data may reach an input pin from the mean clock arrival on, and an outside register may need a
block output to hold until that arrival.

.. list-table:: Hold slack of the boundary paths at FF (sign-off, release run)
   :header-rows: 1

   * - Paths
     - Worst hold slack
     - Where
   * - From any input pin
     - 7.7 ps
     - At least the block's worst hold, a scan chain hop. The worst path reported from a pin starts at
       ``apb_wdata[0]``, at 11.6 ps
   * - To ``out_*``
     - 47.7 ps
     - ``out_data[88]``
   * - To ``in_ready``
     - 21.8 ps
     - ``in_ready``
   * - To ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - 53.0 ps
     - ``apb_rdata[14]``
   * - To ``scan_out``
     - 65.2 ps
     - ``scan_out[0]``

Sign-off reports only the worst path at each endpoint, so a path from an input pin to an endpoint whose
worst path starts inside the block is known only to keep the block's worst hold. The slacks include the
block's hold uncertainty of 8 ps. Leave this margin on the tile's side at FF, where it is smallest:

* At an input, the data from a launching register of the tile may arrive at most 7.7 ps before the block's
  mean clock arrival. The tile's minimum delay from that register's clock to the pin must therefore cover
  how far its clock leads the block's mean arrival, less 7.7 ps.
* At an output, a capturing register of the tile may be clocked after the block's mean arrival by at most
  the slack in the table less its own hold time.

Resets
------

Each domain has its own active low reset, asynchronous at the pin and synchronized inside by three
registers. Because every register inside resets synchronously, the clock of a domain must run while its
reset is low. The reset pins are timed only by the bound in the port budgets, from the pin to the first
stage of their synchronizer.

.. list-table:: Resets
   :header-rows: 1

   * - Pin
     - Domain
     - Held low for at least
     - After release
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - The registers return to their reset values and the configuration is sent to the ``clk`` domain. A
       register access that starts right after the release completes with wait states for about three
       ``pclk`` cycles, and a counter read waits longer (interface specification, section "APB").
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - The engine writes zero to every word (256 cycles) and asks the ``pclk`` domain for the configuration.
       ``in_ready`` rises once the configuration has arrived.

Release ``presetn`` no later than ``rst_n``, as the bench does at start-up (``presetn`` two ``pclk``
cycles ahead of ``rst_n``). The interface allows either order, because the ``clk`` domain waits for its
configuration in any case, and the bench resets each domain alone while the other runs. A start-up that
releases ``rst_n`` first is not run by the bench.

APB map
-------

The APB port follows APB3 on ``pclk``. ``apb_addr`` is a byte address whose bits 1 and 0 are ignored. Accesses
to CONTROL, TOKEN_COUNT and STATUS complete in the first access cycle, and counter reads take wait states
while the ``clk`` domain answers.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x000
     - CONTROL
     - RW
     - 0x1
   * - 0x004
     - TOKEN_COUNT
     - RW
     - 0x80
   * - 0x008
     - STATUS
     - RO
     - status of the ``clk`` domain
   * - 0x010
     - BEATS_IN
     - RO
     - 0
   * - 0x014
     - BEATS_OUT
     - RO
     - 0
   * - 0x018
     - TILES_IN
     - RO
     - 0
   * - 0x01C
     - TILES_OUT
     - RO
     - 0
   * - 0x020
     - REFUSED_CYCLES
     - RO
     - 0
   * - 0x024
     - FORWARDS
     - RO
     - 0

Any other offset, and a write to a read-only register, completes with ``apb_slverr`` and reads zero. The
fields and their timing are given in the interface document, section APB.

Scan
----

The block has 32 scan chains, each in one clock domain and one region. Shift with ``scan_en`` high and both
clocks at 10 ns, and hold ``scan_en`` low in functional mode. The scan flops are ``SDFH`` flops, which have
only an inverted output, so a chain inverts the data once per flop. ``scan_en`` also opens every clock gate
and turns off the SRAMs, so a shift never writes an SRAM.

.. list-table:: Scan chains (views, release run)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Region
     - Flops per chain
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - two in each bank
     - 519 or 520
   * - 16 to 30
     - ``scan_in[30:16]``, ``scan_out[30:16]``
     - ``clk``
     - center
     - 602 or 603
   * - 31
     - ``scan_in[31]``, ``scan_out[31]``
     - ``pclk``
     - ``pclk`` registers
     - 78

A load therefore takes 603 shift cycles. In scan shift mode (``upc_shift.sdc``) the tester drives and
samples every port with 3 ns of the 10 ns cycle on each side, scan ports included. Note that each
``scan_out`` bit toggles with the last flop of its chain in functional mode too, and carries nothing you
should use there.

Power
-----

The supply pins are on M9, so the tile's grid connects from above. Each rail has 36 straps on M9 that run
from the south edge to the north edge, 1.6 um wide at a pitch of 21.6 um, the first ``VSS`` strap at
x = 4.28 um and the first ``VDD`` strap at x = 7.48 um (views, release run). Each rail also has six pin shapes
on M8 at the west edge and six at the east edge. M8 and M9 carry only the grid.

The block takes 188.3 mW at TT (0.7 V) on the long workload (``test=workload``, 8.85 us in functional mode),
about 269 mA on each rail (sign-off, release run). Of this, 133.1 mW is the SRAMs, 30.9 mW combinational
logic, 16.4 mW registers and 7.9 mW the clock trees. The SRAM figure rests only on what the macro's Liberty
and the sign-off configuration (5 mW per macro) state, so power and IR drop are estimates. Glitch power is
left out, because the activity comes from a simulation without cell delays.

.. list-table:: Static IR drop at TT, with ideal supplies at the M9 pins (sign-off, release run)
   :header-rows: 1

   * - Rail
     - Worst drop inside the block
     - Left for the tile's grid within 3%
   * - ``VDD``
     - 1.78% (12.4 mV)
     - 1.22% (8.6 mV)
   * - ``VSS``
     - 1.96% (13.7 mV)
     - 1.04% (7.3 mV)

The specification allows the block 3% per rail. Sign-off feeds each rail over its 108 M9 pin shapes at the
full supply, so the drop of the tile's grid up to those pins adds to the figures above. If the block's
cells are to stay within 3% in the tile, the tile's grid may drop no more than the last column at the
block's M9 straps.

Hand-off views
--------------

``make views UPC_BUILD=build/NAME`` writes the views from the final layout in that build folder
(``final.odb`` and ``final.gds``, which ``make final gds`` writes) into ``build/views/NAME``, or into the
folder that ``VIEWS_DIR`` names. It never writes into the build folder and never runs the flow, so it can
write the views of a build that is not yours. It writes the views again only when the final layout, the view
scripts or the constraints have changed in content. It prints each view with its size and fails when a view
is missing or empty. Each corner's timing model is written in a layout session of its own.

The LEF abstract is then read back by the LEF check (``scripts/check_lef.py``), which reports the size, the
pins by edge and layer, the supply straps and the obstructed layers, and writes them to ``upc_lef.json``
beside the views. It fails when a row input pin is not on the north edge, an output stream pin not on the
south edge, a clock, reset, APB or scan pin not on the west edge, or when M1 to M7 are not obstructed over
the whole block (cut-outs within 0.5 um of a pin are allowed). ``make note-figures NOTE_RUN=FOLDER`` then
prints the figures of these notes from a whole sign-off run and that summary, and fails on a missing section.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Corner and mode
     - What it leaves out
   * - GDS
     - ``upc.gds``
     - The final GDS, streamed from the final DEF with the kit's cells merged
     - Layout only
     - The SRAMs' layout. Each ``fakeram7_256x256`` is the shapes of its LEF, because the kit has no
       layout for it
   * - LEF abstract
     - ``upc.lef``
     - The layout tool's abstract writer, with each layer in use obstructed whole, checked against the
       block's ports and size and by the LEF check
     - Layout only
     - Pin cut-outs, antenna figures and the block's inner shapes
   * - Liberty
     - ``upc_ss.lib``, ``upc_ff.lib``
     - Timing model of cell ``upc`` (libraries ``upc_ss`` and ``upc_ff``), each in a session with only its
       own corner's libraries, on that session's extraction, from the functional SDC without its
       ``set_driving_cell`` lines, and read back against the ports
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode
     - Scan shift, the input drivers, exceptions given with ``-to`` or ``-through``, and TT. Paths through
       an SRAM are estimates
   * - Netlist
     - ``upc.v``
     - The routed netlist of the final database, with the scan chains stitched
     - All modes
     - Tap, filler and decap cells, and the supply connections
   * - SPEF
     - ``upc_ss.spef``, ``upc_ff.spef``
     - Extraction of the routed wires with the kit's rules, in each corner's session
     - Named by corner, for use with that corner's libraries
     - An RC corner of their own. The kit has one set of rules, so every net has the same total
       capacitance in both files, and only 57 of the 105,315 nets are split into nodes differently
   * - SDC
     - ``upc_func.sdc``, ``upc_shift.sdc``
     - The block's constraints of each mode as the timer read them, with the port budgets resolved against
       registers of the block's tree
     - Functional and scan shift
     - Nothing of the block's own. They name the block's inner registers, so they serve only with its
       netlist

In the views of the release run the timing model sessions printed worst slacks of -58.3 ps setup and
-32.3 ps hold at SS, and +20.8 ps setup and -25.4 ps hold at FF, on their own extraction. These sessions read
the model SDC as it stands, without the flow's restated ``in_ready`` budgets, so their worst figures are
not sign-off's. In release 1.1's views the setup figure at SS and the hold figure at FF were ``in_ready``'s
in the router's reading, which takes the early arrival of the reference register at the output end; the
endpoints of this run's figures were not read. The LEF check found 706 pins (704 signal pins and the two rails) of 765.666 by
129.600 um, 285 on the north edge, 269 on the south edge and 150 on the west edge, and M1 to M9 obstructed,
of which it checks M1 to M7 over the whole block.

Note the following limits of the views:

* The Liberty models hold ``scan_en`` low. In functional mode the block's constraints time only hold on
  the scan ports: setup from ``scan_in`` and to ``scan_out`` is false there, because no flop samples its
  scan input while ``scan_en`` is 0. Do not take the models' setup figures for the scan ports as
  constraints, and time the scan shift mode of the tile with the block's netlist, ``upc_shift.sdc`` and
  the SPEF.
* The models leave out exceptions that are given with ``-to``, such as the setup false paths to
  ``scan_out``, so they still have setup arcs from ``clk`` and ``pclk`` to the scan outputs. The tile's
  functional constraints must leave their setup untimed, as the block's own do.
* The SRAM's timing views are typical only and serve every corner, so every figure on a path through an
  SRAM, in the models and in flat timing alike, is an estimate.
* The models are written without the input drivers so that the tile's own drivers are timed as they are.
  The tile's constraints must therefore drive the block's inputs themselves.
