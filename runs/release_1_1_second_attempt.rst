Release 1.1, second attempt
===========================

The second attempt at release 1.1 built commit ``9107559`` from a clean clone and judged it. Sign-off
failed one check, the clock pin slew at TT, so the commit is not released. This record gives the run, its
verdict, sign-off's release run on the same layout, the project's own checks, the views, the cause of the
miss and its fix in the flow.

The run
-------

::

  git clone <repository> release && cd release && git checkout 9107559
  ln -s /var/cache/upc-release11 build      # an empty folder
  make signoff SIGNOFF_JOBS=8
  make views

``make signoff`` built every stage from synthesis to GDS in ``build/upc/`` at 8 layout threads, from 01:27
to 01:46 (synthesis 39 s, placement 81 s, clock tree 89 s, routing 408 s, ECO 168 s, GDS 308 s), then ran
``signoff run signoff/upc.toml -D layout=upc -j 8 --record --out build/signoff/upc.full`` beside the
project's own checks. SIGNOFF_JOBS lowers sign-off's parallel checks from 12 to 8, because sign-off's
release run (section "Release bars") ran beside it on the same build with 6. ``make views`` ran once the
sign-off run was past its busy start, from the same build (section "Views").
The recorded sign-off run ended at 04:16, its last check 8,998 s after its start, and the release run at
04:17.

Commit ``9107559`` differs from ``57391a5`` only in the pending list and the README. A clean clone of
``57391a5`` had run the same ``make signoff`` just before: its flow printed the same lines (every slack,
cut and count; only the proofs' time stamps differ), and its own checks all passed, wire length with no
net over 150 um. Its sign-off run was stopped at its start so that the release could take the commit
whose pending list no longer lists the wire length; its figures are not used here.

The console output of both sign-off runs is kept in the excerpts folder of the run records
(``release_1_1_second_attempt.txt``), and sign-off's figures of the recorded run in ``runs/signoff.csv``
(written by ``--record``).

Verdict
-------

**SIGNOFF FAIL upc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
levels, faults, record.**

The one failed check is the clock pin slew at TT in both modes: 56 of the 17,447 register clock pins over
the 60 ps limit, worst 91.5 ps at ``u_bank6.read_data[509]``. Every other check passed, and every own check
passed (section "Own checks").

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome and the figures that it reported
   * - lock, size, design, structure
     - PASS; 68,191 of the 160,000 cells planned
   * - bench, coverage, mutants
     - PASS; throughput 1.0 beat per cycle on the long workload and with one expert per token; the same three
       mutants survive as in release 1.0
   * - equiv, rtl, gatesim
     - PASS (6, 7 and 20 items); 119 of 56,916 compare points of the rtl check rest on 20,000 random cycles
   * - crossings
     - PASS (5 items); shift mode only shifts scan chains and was not searched
   * - placement, macros, grid
     - PASS (4, 7 and 7 items)
   * - drc
     - PASS: the deck ran on 201 of the die's 1,001 windows, with 130,034 markers in the 14 rules that stock
       blocks break too, which are not judged; the SRAMs are black boxes taken as their LEF pins
   * - lvs, routing
     - PASS (7 and 6 items)
   * - corners, parasitics, slack, electrical
     - PASS (11, 3, 36 and 13 items); section "Slack"
   * - clocks
     - **FAIL** (14 of 16 items): clock pin slew at TT 91.5 ps in func and in shift (at most 60), 56 pins
       over; port register skew of ``clk`` 25.5 ps at SS, 28.2 ps at TT and 29.5 ps at FF (at most 42.35
       ps)
   * - exceptions, constrained, sdc
     - PASS (3, 19 and 21 items); 11 exceptions on 296 endpoints, 79,538 timed endpoints
   * - power
     - PASS: 192.0 mW at TT on the long workload (SRAMs 133.1, combinational 33.2, registers 17.2, clock
       8.4, leakage 2.4), 100% of 348,030 pins annotated
   * - ir
     - PASS: static drop 1.81% on ``VDD`` (12.6 mV) and 2.10% on ``VSS`` (14.7 mV), at most 3%, worst at
       the row input's port buffers on the north edge (x 349.7 um)
   * - goals
     - PASS: throughput at least 1.0 beat per cycle; die 99,230 um2 (at most 99,500)
   * - frozen, antenna, rebuilt, levels, faults, record
     - N/A; 15 figures written to ``runs/signoff.csv``, not compared

Slack
-----

Worst slack of each mode and corner, in ns, from the recorded run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +0.0056
     - +0.0188
   * - func, TT
     - +0.0431
     - +0.0155
   * - func, FF
     - +0.0627
     - +0.0064
   * - shift, FF
     - +3.8957
     - +0.0064

The worst setup path at SS is the path from the row inputs to ``in_ready``: ``in_token[1]`` through its port
buffer and five levels of the refusal logic to the pin's buffer, at +5.6 ps. At placement, with ideal
clocks, the flow read it at +4.3 ps (``build/upc/place_in_ready.txt``: XNOR2, NOR2, AND4, AOI21, AO31 between
two ``BUFx6f`` port buffers, all SLVT, 91 ps of logic and 40 ps of port buffers), as in the working runs of
the run record "Row input to in_ready". The next setup endpoints are an accumulate chain from bank 0 to the forward register (+10.6 ps) and the
drain chain from bank 7 (+16.9 ps) (``make worst-paths``).

Release bars
------------

With every own check passing on the same layout, ``signoff/pending`` empty, sign-off was also run with
``--release`` on this build from a second clone of the same commit, beside the recorded run, with
``-j 6``. It cannot record: it refused ``--record`` ("CI and releases compare figures with the record;
write it in a run of your own"), so it compared its figures with the record committed at ``9107559``,
which was release 1.0's. It ended **SIGNOFF FAIL upc (not signed off): 28 passed; failed: clocks**, with
the same clock slew miss, the same figures as the recorded run, and the record check passed (17 items:
every main figure within 2% of release 1.0's).

Own checks
----------

The project's own checks ran in the same ``make signoff`` on the same final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``check-vt``
     - PASS: SLVT 23.98% of 97,091 cells (limit 28%), no SLVT among the 17,447 registers or the 4,184
       registers that drive the SRAMs
   * - ``check-wire-length``
     - PASS: 102,094 nets within 150 um, longest 149.5 um (``wire_cut4_output``); no clock net among the
       ten longest
   * - ``check-clock``
     - PASS: every SRAM clocked at least 37.6 ps before its registers at SS and 18.1 ps at FF; port
       registers (late, derated) at SS: row input 586.7 to 624.7 ps, output stream 588.2 to 616.5 ps
   * - ``check-scan``
     - PASS: 32 chains shift 17,422 flops, lengths 78 to 603
   * - ``check-four-state``
     - PASS: no unknown control output after reset, no unknown output after its first transfer;
       ``in_ready`` high and known through 24 idle cycles with an unknown header
   * - ``check-latency``
     - PASS: all 30,379 beats of the ten bench runs written exactly 9 cycles after their acceptance at 16
       lanes, within the specification's 10; 6,547 refused cycles (word 1,146, bank 1,099, token 4,510)
   * - ``equiv``
     - PASS: ``synth.v`` equivalent to the RTL, and ``final.v`` to ``synth.v`` (exit 0 in both jobs,
       ``scan_en`` held at 0, ``scan_out`` left out of the second)
   * - ``check-floorplan`` on the final DEF
     - PASS: core 763.51 x 127.44 um (5.99:1), 56.0% at synthesis, 60.8% placed with taps, repair and
       scan; macro row at y 28.224 um; 706 pins on their sides; 32 chains in their regions

The latency at 8 lanes (exactly 10 cycles for every beat) comes from ``make check-latency LATENCY_LANES=8``
on the same RTL, which ``make signoff`` does not run.

Router check
------------

``make drc-check`` on the release build (``UPC_BUILD`` set to its ``build/upc``) passed: the flow's own
session found 0 markers on ``route.odb`` and on ``final.odb``, as the router's and the ECO's reports say.
OpenROAD's check of the written DEFs (``make drc-check-def``, about 20 GB a DEF) was not run on this layout,
because the two sign-off runs left too little memory beside it.

Views
-----

``make views`` wrote into ``build/views/upc/`` from the release build's final layout and read each view
back:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS
     - ``upc.gds``
     - 253,509,142 bytes
   * - LEF abstract
     - ``upc.lef``
     - 118,156 bytes; 706 pins, 765.666 x 129.600 um; M1 to M7 obstructed over the whole block (LEF check
       PASS)
   * - Liberty
     - ``upc_ss.lib``, ``upc_ff.lib``
     - 1,857,106 and 1,855,321 bytes, each read back with 706 pins and written in a session of its own
       corner; each carries the 11 arcs from ``in_valid``, ``in_token`` and ``in_chunk`` to ``in_ready``
       (worst 126.2 ps at SS and 75.5 ps at FF; integration notes, section "Port budgets")
   * - Netlist
     - ``upc.v``
     - 12,125,266 bytes
   * - SPEF
     - ``upc_ss.spef``, ``upc_ff.spef``
     - 255,875,573 and 255,875,722 bytes
   * - SDC
     - ``upc_func.sdc``, ``upc_shift.sdc``
     - 280,229 and 288,529 bytes

Each corner's session prints the router's worst slack with the views' constraints. It read setup -61.5 ps
and hold -33.6 ps at SS, and setup +18.3 ps and hold -27.5 ps at FF, all on ``in_ready``. That session
launches the row inputs at the reference register's late arrival (603.9 ps at SS) and captures
``in_ready``'s output budget at its early arrival (528.7 ps), 75 ps apart, which is the reading that the
flow restates after the tree and that sign-off does not share (run record "Row input to in_ready",
section "The router's timer at the reference register"). Without ``in_ready``, the same sessions read
setup +11.4 ps at SS and hold +9.0 ps at FF, read from a session of the same commands by hand. The views
session does not restate ``in_ready``'s budgets, so its printed figure stays as it is; the Liberty arcs
carry delays, not budgets.

The views are not committed (about 780 MB). They are not hand-off views, since the layout failed
sign-off.

The miss and its fix
--------------------

The 56 pins are the clock pins of four leaf nets of the tree builder under the read clock gates of banks 2
and 6 and the write clock gate of bank 2: ``clkbuf_leaf_23_u_bank2__1553_``,
``clkbuf_leaf_31_u_bank6__1553_`` and ``clkbuf_leaf_27_u_bank6__1553_`` (16 registers each) and
``clkbuf_leaf_2_u_bank2__1552_`` (8 registers). Their buffers stood at x 295.8 and 712.5 um in the south
strip, 102 to 127 um from the middle of their registers in the bank channels, on leaf nets of 115 to 138
um. The nets stayed under the wire length limit, but at TT the slew at their far ends reached 85.8 to
91.5 ps. These are the same trees whose buffers stood far from their registers in the first attempt, where
four of their nets ran over 150 um.

The registers of these leaves stand in the floorplan's bands, regions that hold a bank's read registers,
accumulate gates and write registers, and the legalizer keeps cells that are not members out of a region.
The builder's buffers join no region, so legalization after the tree put a leaf whose band was full in
the south strip, and each later legalization (after repair at the tree, at global route and in the ECO)
moved it further. Moving the four buffers of the tree stage's database to the middle of their registers
and legalizing put them back in the south strip, 27 to 41 um away for the three that the trial printed;
with each buffer a member of its registers' region, legalization left those three within 0.5 um of that
middle. A trial that moved every tree
buffer more than 20 um from its sinks (279 of 1,346) unbalanced the tree: -352 ps of setup before repair
at the tree stage and -206 ps after it, against -226 and +3.8 ps; it was stopped.

The flow now makes each tree buffer whose sinks all stand in one region a member of that region and puts it
at the middle of its sinks, before the tree is legalized (``flow/clock.tcl``, section "Leaf buffers in
their registers' band"). The next attempt's record gives its effect.

Open
----

* The clock pin slew at TT; fixed in the flow for the next attempt.
* OpenROAD's check of the written DEFs was not run on this layout.
* The views' sessions print ``in_ready``'s slack in the router's reading (section "Views").
* The IR drop rose from release 1.0's 1.05% and 1.10% to 1.81% and 2.10%, still within 3%; the worst
  points are the row input's port buffers on the north edge, which was not looked into further.
