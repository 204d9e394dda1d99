Release 1.0
===========

Release 1.0 of ``upc`` is commit ``414d24f``. This record gives the run that built and judged it from a
clean clone, its verdict, the project's own checks, the views written, the comparison with the README as it
stood before the run, and what is still open.

The run
-------

::

  git clone <repository> release && cd release
  ln -s /var/cache/upc-release build      # an empty folder
  make signoff
  make views

``make signoff`` built every stage from synthesis to GDS in ``build/upc/`` at 8 layout threads, then ran
``signoff run signoff/upc.toml -D layout=upc -j 12 --record --out build/signoff/upc.full`` beside the
project's own checks (Vt share, wire length, clock, scan shift, four-state, latency, the equivalence proof
of ``synth.v`` against the RTL and of ``final.v`` against ``synth.v``, and the floorplan check on the final
DEF). It started at 14:57 and the flow reached GDS at about 15:15; the sign-off run ended at 18:18, its last
check 10,983 s after its start. For part of that time the machine also ran CI, ``make views`` and a
sign-off run of the clocks check alone on the same layout in another checkout (stopped before its end). Its console output is kept in the excerpts folder of the run records
(``release_1_0_signoff.txt``), and sign-off's figures in ``runs/signoff.csv`` (written by ``--record``).

A first attempt, from a clean clone of commit ``6de8a83`` (the flow of commit ``d0321cd``), was stopped
during its sign-off run: its own equivalence proof of ``final.v`` against ``synth.v`` ended with exit 2
and no proof. The ECO had moved ``u_in.count_beat_in``, a row input register 190 um west of the center
column, onto the clock net of ``u_in.g_entry[0].stored[77]``, which is behind the input entry's clock gate.
The moved register would have loaded only in cycles that accept a beat. Commit ``414d24f`` lets the ECO take
only a register behind the same clock gate or port, and places the moved register beside it (run record
"Bands across the macro row", section "Port registers"). Its final layout passed the proof in a working
checkout before the second attempt, which is the release run.

Verdict
-------

**SIGNOFF PASS upc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record.**

The design is still not signed off: two of the project's own checks failed on the same layout (wire length
and latency, section "Own checks"), and both targets are listed in ``signoff/pending``. The record check was
N/A: sign-off wrote its 15 figures to ``runs/signoff.csv`` and compared none, so the figures of the earlier
runs in that file were replaced, not judged.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome and the figures that it reported
   * - lock, size, design, structure
     - PASS (2, 2, 14 and 7 items); 68,396 of the 160,000 cells planned
   * - bench, coverage, mutants
     - PASS; throughput 1.0 beat per cycle on the long workload (one expert per token: 1.0); the same three
       mutants survive as before
   * - equiv, rtl, gatesim
     - PASS (6, 7 and 20 items); the final netlist proved equal to the synthesized one on every output,
       register, clock, reset and macro input; 119 of 57,648 compare points against the RTL rest on 20,000
       random cycles instead of a proof; every bench run passes on both netlists from four start states
   * - crossings
     - PASS (5 items); shift mode only shifts scan chains and was not searched
   * - placement, macros, grid
     - PASS (4, 7 and 7 items); legal placement, every cell within 12.42 um of a tap
   * - drc
     - PASS: no wire, via, pin or cell missing from the GDS; the deck ran 258 rules on 201 of the die's
       1,001 windows, with 136,971 markers in the 15 rules that stock blocks break too, which are not
       judged; the SRAMs are black boxes taken as their LEF pins
   * - lvs
     - PASS: no open among 105,430 nets, no short, no n-well without a tap, every port labelled; the kit
       has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - routing
     - PASS: no open among 105,428 signal nets, no short, no rule violation, no net above M7; nets with a
       non-default rule were held to the LEF's spacing
   * - corners, parasitics
     - PASS (11 and 3 items); one set of RC rules serves the slow and the fast corner
   * - slack
     - PASS, 36 items (section "Slack")
   * - clocks
     - PASS (16 items): port register skew of ``clk`` 30.8 ps at SS, 31.3 ps at TT and 31.0 ps at FF (at
       most 42.35 ps), none of 850 port registers over; clock pin slew at TT 53.4 ps (at most 60), no pin
       of 17,691 over
   * - electrical
     - PASS: no pin over its slew or load limit in either mode at any corner (worst slew 294.6 ps against
       320 ps at SS); no port meets logic without a buffer
   * - exceptions, constrained, sdc
     - PASS (3, 19 and 21 items); 11 exceptions on 296 endpoints, 80,494 timed endpoints
   * - power
     - PASS: 188.6 mW at TT on the long workload, 100% of 355,473 pins annotated; the SRAMs' share is only
       what their Liberty and the configuration state
   * - ir
     - PASS: static drop 1.05% on ``VDD`` (7.34 mV) and 1.10% on ``VSS`` (7.71 mV), at most 3%
   * - goals
     - PASS: throughput at least 1.0 beat per cycle; die 99,461 um2 (at most 99,500)
   * - frozen, antenna, rebuilt, levels, faults, record
     - N/A: nothing frozen; the kit has no antenna rules; no rebuilt view; no hardened block; no fault
       listed; 15 figures written to ``runs/signoff.csv``, not compared

Slack
-----

Worst slack of each mode and corner, in ns, from the run's report:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +0.0142
     - +0.0283
   * - func, TT
     - +0.1347
     - +0.0158
   * - func, FF
     - +0.1872
     - +0.0085
   * - shift, SS
     - +5.6455
     - +0.0283
   * - shift, TT
     - +6.0546
     - +0.0158
   * - shift, FF
     - +6.2565
     - +0.0085

The worst setup path at SS is inside the multiplier's second stage, and the worst hold path at FF a scan
chain hop in bank 1 (run record "Closure", section "Worst paths"). The block is one flat level, so this is
its flat timing.

Own checks
----------

The project's own checks ran in the same ``make signoff`` on the same final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``check-vt``
     - PASS: SLVT 23.93% of 100,326 cells (limit 28%), no SLVT among the 4,184 registers that drive the
       SRAMs
   * - ``check-wire-length``
     - **FAIL**: 4 routed nets over 150 um, longest 158.2 um (``net11867``), none a clock net; listed in
       ``signoff/pending``
   * - ``check-clock``
     - PASS: every SRAM clocked at least 42.3 ps before its registers at SS and 24.2 ps at FF; port
       registers (late, derated) at SS: row input 583.4 to 602.5 ps, output stream 607.5 to 643.0 ps
   * - ``check-scan``
     - PASS: 32 chains shift 17,666 flops, lengths 78 to 619
   * - ``check-four-state``
     - PASS: no unknown control output after reset, no unknown output after its first transfer
   * - ``check-latency``
     - **FAIL**: the specification's 10 cycles from acceptance to write exceeded in 5 of 10 bench runs,
       longest 429 cycles (``model_cases``); beats that waited for no release within the interface
       document's 17 (``hazards``); listed in ``signoff/pending``
   * - ``equiv``
     - PASS: ``synth.v`` equivalent to the RTL, and ``final.v`` to ``synth.v`` (exit 0 in both jobs,
       ``scan_en`` held at 0, ``scan_out`` left out of the second)
   * - ``check-floorplan`` on the final DEF
     - PASS: core 765.29 x 127.44 um (6.01:1), 56.0% at synthesis, 60.7% placed with taps, repair and
       scan; macro row at y 28.224 um; 706 pins on their sides; 32 chains in their regions

``make signoff`` therefore ended with an error, as it must while an own check fails.

Views
-----

``make views`` in the same build wrote into ``build/views/upc/`` and read each view back:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS
     - ``upc.gds``
     - 264,058,558 bytes
   * - LEF abstract
     - ``upc.lef``
     - 118,152 bytes; 706 pins (704 signal, 2 supply), 767.448 x 129.600 um; 285 pins north and 269
       south on M5, 150 west on M4; M1 to M7 obstructed over the whole block (LEF check PASS)
   * - Liberty
     - ``upc_ss.lib``, ``upc_ff.lib``
     - 1,824,418 and 1,849,462 bytes, each read back with 706 pins; each written in a session of its
       own corner, where setup was +5.5 ps and hold +27.9 ps at SS, setup +208.1 ps and hold +9.4 ps at FF
   * - Netlist
     - ``upc.v``
     - 12,414,287 bytes
   * - SPEF
     - ``upc_ss.spef``, ``upc_ff.spef``
     - 264,993,030 and 264,993,146 bytes
   * - SDC
     - ``upc_func.sdc``, ``upc_shift.sdc``
     - 293,432 and 302,418 bytes

The views are not committed (about 800 MB); ``make views`` writes them again from the final layout.

Compared with the README
------------------------

Before this run the README's figures came from build E, the final layout of the second pass, and the third
whole sign-off run on it. The README now takes every figure from this run. Differences over 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before (build E)
     - Release run
     - Cause
   * - Setup at SS, func
     - +13.1 ps
     - +14.2 ps
     - Another layout (bands, repair at 100 um, the ECO's cuts); the worst path moved from the read chains
       to the multiplier's second stage
   * - Hold at FF
     - +10.2 ps
     - +8.5 ps
     - Another layout; the worst hold is a scan chain hop, whose hold rests on the skew between leaves
   * - Setup at TT and FF
     - +146.8, +198.4 ps
     - +134.7, +187.2 ps
     - Another layout; at TT and FF the worst path is ``out_ready`` to the output clock gate's enable
   * - Clock pin slew at TT
     - 37.4 ps
     - 53.4 ps
     - Another clock tree (build K's); the worst pin is now ``u_bank3.read_data[337]``, which was not
       looked into further; still under the 60 ps bar
   * - Port register skew of ``clk`` at SS
     - 34.2 ps
     - 30.8 ps
     - Another layout and tree; the far row input register now stands beside ``u_in.in_ready`` (section
       "The run"), and the register farthest from the mean is ``u_in.g_entry[1].stored[111]``, early
   * - Wire length between drivers
     - 235 nets over 150 um, longest 229.2 um
     - 4 nets, longest 158.2 um
     - Bands for the buses that cross the row, and the ECO's cuts (run record "Bands across the macro row")
   * - Cells in the final layout
     - 101,699
     - 100,326 (without taps)
     - Within 2% (1.4%)
   * - Utilization in the final layout
     - 61.2%
     - 60.7%
     - Within 2%
   * - SLVT share
     - 23.90%
     - 23.93%
     - Within 2%
   * - Static IR drop
     - 1.03% on ``VDD``, 1.02% on ``VSS``
     - 1.05% on ``VDD``, 1.10% on ``VSS``
     - ``VSS`` 8% higher: the worst points are now leaf buffers of the center tap's tree in the center
       column (x 349.3 um); not looked into further
   * - Power at TT
     - 189.9 mW
     - 188.6 mW
     - Within 2%
   * - SRAMs clocked before their registers
     - at least 47.2 ps at SS, 24.3 ps at FF
     - at least 42.3 ps at SS, 24.2 ps at FF
     - The tree of build K; 10% less lead at SS, still one buffer early
   * - CI wall time
     - 2,861 s (commit ``b0d9b62``, a busy machine)
     - 988 s
     - A machine that ran only this release run's sign-off beside it; routing took 432 s against 1,584 s

Every other figure of the README is the same in both: coverage (99.06% of lines, 98.31% of branches),
mutants (28 of 30, 19 of 20), outline and die, throughput, and the views' size and pins.

Open
----

* The wire length target: 4 nets over 150 um (``signoff/pending``).
* The latency target: held beats up to 17 cycles and release waits up to 429 against 10
  (``signoff/pending``).
* The hold buffers on scan inputs (run record "Closure", section "Cells by kind").
* The ECO's move of a far port register is checked only by the equivalence proof and the clock check.
* OpenROAD's ``drt::check_drc`` on the final DEF, run by hand on the strip from x 212 to 348 um, reported
  321 markers (307 already in the routed DEF before the ECO), where the router's own check reports none
  and sign-off's routing check passed; not looked into further.
* The other known weaknesses that the README lists.
