Block note
==========

The requirements ask for a short note on the threshold voltage mix, the wire length check and the measured
throughput of ``upc``. This note gives those, the latency from acceptance to write-back, power and IR drop,
and the cells of the final layout by kind.

Every figure comes from the release run of release 1.0: ``make signoff`` in a clean clone of commit
``414d24f`` with ``build/`` linked to an empty folder, which built every stage from synthesis to GDS, ran
the whole sign-off run with ``--record`` and the project's own checks on the same layout (run record
"Release 1.0"). "Sign-off" below means that run's sign-off folder, "own check" one of the project's checks
in it. Figures on paths through an SRAM rest on the macro's typical-only timing and power views and are
estimates.

Threshold voltage mix
---------------------

The specification allows at most 28% of the cells in SLVT. The own check ``make check-vt`` counts the
standard cells of the final DEF by their library, with taps, fillers and decaps left out.

.. list-table:: Vt mix of the final layout (own check, release run)
   :header-rows: 1

   * - Flavor
     - All cells
     - Share
     - Registers
     - Share of registers
   * - RVT
     - 54,011
     - 53.84%
     - 15,290
     - 86.43%
   * - LVT
     - 22,304
     - 22.23%
     - 2,401
     - 13.57%
   * - SLVT
     - 24,011
     - 23.93%
     - 0
     - 0.00%
   * - Total
     - 100,326
     -
     - 17,691
     -

SLVT is 23.93% of the cells against the limit of 28%, and 15.27% of their area. Synthesis maps with all
three flavors, the flow's timing repair picks SLVT where a path needs it, and the ECO's recovery swaps SLVT
cells with more than 100 ps of setup slack to LVT until the share is under 24%. No register is SLVT: synthesis maps the
registers in RVT, timing repair moves some to LVT, and the 4,184 registers that drive the SRAMs' inputs are kept out of SLVT so that
their hold at FF does not rest on the SRAM clock's early arrival (design review DR-9).

Wire length
-----------

The specification limits a wire between drivers to 150 um. The own check ``make check-wire-length`` reads
the final DEF and, for each routed net, follows its wires from the driver's pin to each load's pin. The
length of a net is that of the longest path from the driver to a load along its routed segments and vias,
so a net with a long trunk and short branches is judged by its farthest load. Clock nets are measured with
the rest. A load that no wire of its net touches is measured to the nearest point of the net's wires plus
the gap, and listed.

.. list-table:: Wire length (own check, release run)
   :header-rows: 1

   * - Figure
     - Value
   * - Nets measured
     - 103,585 signal nets and 1,735 clock nets (115 without a load)
   * - Nets over 150 um
     - 4, all signal nets of fanout 1, none a clock net
   * - Longest
     - 158.2 um (``net11867``), then 154.4, 152.9 and 151.7 um
   * - Verdict
     - FAIL, listed in ``signoff/pending``

The target is missed by four nets. Each is a hop of the accumulate read chain between neighbouring bank
channels (bank 3 to bank 4 twice, bank 2 to bank 3, bank 6 to bank 5), whose pins are 75 to 80 um apart.
Its route rises 20 to 30 um over the SRAMs to find a free M6 track, so the wire reaches 152 to 158 um.
Over the macros M6 is the only routing layer that crosses the row, and in each gap between channels 512
accumulate hops share about 580 of its tracks, in the band of the read pins, with the power straps. The
flow's last step, the ECO, cuts every routed net over 150 um at the free point of its routed path nearest
the middle. It cut 14 nets there at no setup cost, but these four run only over macros and bank regions,
where no cell can stand. Spreading the accumulate stage over more of the channel's height, or thinning the
M6 straps over the macros, is what would move them (run record "Bands across the macro row").

Throughput
----------

Sign-off's bench runs the RTL on the long workload, in which each token of 128-token tiles gets rows from
two experts while the drain of the previous tile runs beside the fill, and on a workload with one expert
per token, where fill and drain take the same time. It reports accepted beats per cycle over each run.

.. list-table:: Throughput (sign-off's bench, release run)
   :header-rows: 1

   * - Workload
     - Beats per cycle
     - Requirement
   * - Long workload (``bench_beats_per_cycle``)
     - 1.0000
     - 1 beat per cycle
   * - One expert per token (``bench_one_expert_beats_per_cycle``)
     - 1.0000
     - 1 beat per cycle

The figures are from the RTL. The gate-level runs of sign-off check function, not rate; the netlist is
proved equal to the RTL, so its rate is the RTL's.

Latency from acceptance
-----------------------

The requirements fix the latency at no more than 10 cycles from the cycle in which a beat is accepted
(``in_valid`` and ``in_ready`` high) to the cycle in which its sum is written. A probe bound into the bench
by the make targets measures every beat of every bench run that way, and the own check ``make
check-latency`` judges them (run record "Latency from acceptance"). The UPC engine interface document,
section "Latency", states the bound and the cases it covers.

.. list-table:: Latency from acceptance to write (own check, release run, 16 lanes)
   :header-rows: 1

   * - Bench run
     - Beats
     - Longest without a release wait
     - Beats that waited for a release, longest
   * - workload
     - 8,192
     - 9
     - none
   * - one_expert
     - 4,096
     - 9
     - none
   * - hazards
     - 2,752
     - 17
     - 15, 309
   * - out_stall
     - 3,072
     - 9
     - 54, 251
   * - reset_main
     - 5,420 written (5 dropped by ``rst_n``)
     - 9
     - none
   * - reset_apb
     - 4,096
     - 9
     - none
   * - apb
     - 164
     - 10
     - none
   * - special
     - 1,477
     - 14
     - none
   * - short_tiles
     - 744
     - 10
     - 47, 145
   * - model_cases
     - 56
     - 15
     - 10, 429

A beat that finds the input and issue registers free is written 9 cycles after its acceptance, so the two
workload runs meet the 10 cycles on every beat. Two causes add to that:

* A hazard hold. A beat of the same token and chunk as a beat one cycle ahead, or of the same bank as a
  beat W - 2 cycles ahead, waits in the issue register, and the beats behind it wait with it. The
  interface document bounds a beat that waits for no release at 17 cycles at 16 lanes (15 at 8 lanes),
  and bench run ``hazards`` reaches 17.
* A release wait. A beat for a token of a tile that is still draining waits until the drain has zeroed
  that token, which takes as long as the vector unit takes to accept the words ahead of it. It has no
  bound: up to 429 cycles in bench run ``model_cases``.

The maximum over all 30,069 beats of the ten runs is 429 cycles. The check therefore fails: 5 of the 10
runs exceed the specification's 10 cycles (``hazards``, ``out_stall``, ``special``, ``short_tiles`` and
``model_cases``), and the miss is listed in ``signoff/pending``. It was also shown to fail on a beat of
run ``hazards`` held four cycles past the 17-cycle bound by a force in the probe.

Power and IR drop
-----------------

Sign-off estimates power at TT (0.7 V) from the activity of the long workload in functional mode, and
the static IR drop of each rail with the supplies ideal at the block's M9 pins.

.. list-table:: Power at TT on the long workload (sign-off, release run)
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (estimate)
     - 133.1
   * - Combinational logic
     - 30.5
   * - Registers
     - 16.4
   * - Clock trees
     - 8.5
   * - Total (8.80 us of the long workload, 1,659 nJ)
     - 188.6
   * - of which leakage
     - 2.4

.. list-table:: Static IR drop at TT (sign-off, release run)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
   * - ``VDD``
     - 1.05% (7.34 mV), average 1.68 mV
     - 3%
   * - ``VSS``
     - 1.10% (7.71 mV), average 1.69 mV
     - 3%

The SRAMs' share rests only on what the macro's Liberty and the sign-off configuration state, so the total
and the drop are estimates. Glitch power is left out, because the activity comes from a run without cell
delays.

Cells by kind
-------------

``make cell-kinds`` sorts the cells of the final DEF by kind, from their names and masters and the
synthesized netlist (run record "Closure", where the rules and the hold buffers by endpoint are given).

.. list-table:: Cells of the final layout (release run)
   :header-rows: 1

   * - Kind
     - Cells
     - Area, um2
   * - Synthesized logic
     - 47,360
     - 4,464.5
   * - Registers (flops, scan flops)
     - 17,691
     - 6,499.4
   * - Clock tree buffers and clock gates
     - 1,734
     - 344.1
   * - Clock gate enable buffers
     - 183
     - 13.4
   * - Port buffers
     - 700
     - 52.9
   * - Wire length repeaters
     - 1,962
     - 181.2
   * - Slew and load repeaters
     - 1,614
     - 148.3
   * - Timing-driven placement buffers
     - 13,290
     - 1,124.4
   * - Setup repair buffers and rebuilt logic
     - 4,643
     - 464.1
   * - Hold buffers
     - 11,149
     - 923.6
   * - Standard cells without taps
     - 100,326
     - 14,215.6
   * - Taps and end caps
     - 8,725
     - 254.4
   * - SRAM macros
     - 16
     - 44,688.0

Fillers and decaps (1,231,286 cells, 35,506.5 um2) are counted apart. The plan expected about 80,000
placed cells; the plan's section "RTL freeze" gives the reasons for the difference.
