Block note
==========

The requirements ask for a short note on the threshold voltage mix, the wire length check and the measured
throughput of ``upc``. This note gives those, the latency from acceptance to write-back, power and IR drop,
and the cells of the final layout by kind.

The figures of the threshold voltage mix, the wire length and the cells come from the first release
attempt of release 1.1: ``make signoff`` in a clean clone of commit ``079e75c`` with ``build/`` linked to
an empty folder, which built every stage from synthesis to GDS and ran the project's own checks on the
final layout (run record "Release 1.1, first attempt"). That attempt missed setup at SS, so release 1.1 is
not made yet. The latency figures come from ``make check-latency`` on the RTL of release 1.1, which that
run repeated at 16 lanes with the same result. The throughput, power and IR drop figures are still those
of release 1.0's release run (commit ``414d24f``, run record "Release 1.0"), whose layout is the released
one. "Sign-off" below means that run's sign-off folder. Figures on paths through an SRAM rest on the
macro's typical-only timing and power views and are estimates.

Threshold voltage mix
---------------------

The specification allows at most 28% of the cells in SLVT. The own check ``make check-vt`` counts the
standard cells of the final DEF by their library, with taps, fillers and decaps left out.

.. list-table:: Vt mix of the final layout (own check, first attempt of release 1.1)
   :header-rows: 1

   * - Flavor
     - All cells
     - Share
     - Registers
     - Share of registers
   * - RVT
     - 53,719
     - 52.88%
     - 15,376
     - 88.13%
   * - LVT
     - 23,511
     - 23.14%
     - 2,071
     - 11.87%
   * - SLVT
     - 24,354
     - 23.97%
     - 0
     - 0.00%
   * - Total
     - 101,584
     -
     - 17,447
     -

SLVT is 23.97% of the cells against the limit of 28%, and 17.79% of their area. Synthesis maps with all
three flavors, the flow's timing repair picks SLVT where a path needs it, and the ECO's recovery swaps SLVT
cells with more than 100 ps of setup slack to LVT until the share is under 24%. The cells of the path
from the row inputs to ``in_ready``, which the flow keeps once placed, are left as they are. No register is SLVT: synthesis maps the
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

.. list-table:: Wire length (own check, first attempt of release 1.1)
   :header-rows: 1

   * - Figure
     - Value
   * - Nets measured
     - 104,861 signal nets and 1,726 clock nets (129 without a load)
   * - Nets over 150 um
     - 6, of them 4 clock nets
   * - Longest
     - 205.0 um (``clknet_2_0__f_u_bank5__1552_``), then 174.8, 161.6, 161.5, 156.9 and 151.2 um
   * - Verdict
     - FAIL, listed in ``signoff/pending``

The target is missed by six nets. Two are accumulate read hops from bank 2 to bank 3 (161.5 and 156.9
um), of the kind that release 1.0 missed by four. The flow now leaves the M6 straps out over the SRAMs'
read pin bands, which gives these hops the tracks that the straps took and brought release 1.0's RTL to one
net of 151.2 um (run record "M6 straps over the read pin bands"), and the ECO cuts every routed signal net
over 150 um where a cell can stand. The other four are clock nets of the trees below the write gates of
banks 3 and 5 and the read gate of bank 2, whose level and leaf buffers stand in the south strip, up to
140 um from the registers that they clock. The ECO's cuts do not touch clock nets, and a repair of long
clock nets in the tree stage was tried and taken out, because its buffers unbalanced the tree (-120 ps of
setup after the tree). Release 1.0 had no clock net over the limit. The flow of commit ``6017bad``, which
fixes the first attempt's setup misses, built in the working folder from the tree on, left no routed net
over 150 um (longest 149.5 um); the release run of that commit will measure it again.

Throughput
----------

Sign-off's bench runs the RTL on the long workload, in which each token of 128-token tiles gets rows from
two experts while the drain of the previous tile runs beside the fill, and on a workload with one expert
per token, where fill and drain take the same time. It reports accepted beats per cycle over each run.

.. list-table:: Throughput (sign-off's bench, release run of release 1.0)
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
(``in_valid`` and ``in_ready`` high) to the cycle in which its sum is written. The engine refuses a beat
that would have to wait, so every accepted beat issues at the next edge and is written exactly W + 1
cycles after its acceptance: 9 at 16 lanes and 10 at 8 lanes (UPC engine interface document, section
"Latency"). A probe bound into the bench by the make targets asserts that for every beat of every bench
run, and the own check ``make check-latency`` judges every accepted beat against the specification's 10
cycles, with no class of beat left out.

All 30,379 beats of the ten runs were written exactly 9 cycles after acceptance at 16 lanes and exactly 10
at 8 lanes, so the check passes at both lane counts. A cycle can be refused for more than one cause, so
the causes can add up to more than the total. The check was also seen to fail on a copy of the RTL with
a forced one-cycle hold after acceptance (10 cycles, not 9); the runs' lines are kept in
``runs/excerpts/latency_check_1_1.txt``.

.. list-table:: Refused cycles and latency by bench run (``make check-latency``)
   :header-rows: 1

   * - Bench run
     - Beats
     - Refused cycles at 16 lanes (word, bank, token)
     - Refused cycles at 8 lanes (word, bank, token)
   * - workload
     - 8,192
     - 0 (0, 0, 0)
     - 0 (0, 0, 0)
   * - one_expert
     - 4,096
     - 0 (0, 0, 0)
     - 0 (0, 0, 0)
   * - hazards
     - 2,752
     - 1,366 (251, 876, 339)
     - 4 (0, 4, 0)
   * - out_stall
     - 3,212
     - 1,769 (0, 0, 1769)
     - 1,632 (0, 0, 1632)
   * - reset_main
     - 5,420 (3 dropped by ``rst_n``)
     - 3 (3, 0, 0)
     - 0 (0, 0, 0)
   * - reset_apb
     - 4,096
     - 0 (0, 0, 0)
     - 0 (0, 0, 0)
   * - apb
     - 164
     - 3 (1, 2, 0)
     - 2 (0, 2, 0)
   * - special
     - 1,477
     - 986 (888, 192, 0)
     - 0 (0, 0, 0)
   * - short_tiles
     - 874
     - 1,332 (0, 0, 1332)
     - 1,009 (0, 0, 1009)
   * - model_cases
     - 96
     - 1,088 (3, 29, 1070)
     - 1,022 (0, 15, 1020)

The waits that release 1.0 held inside the engine (up to 17 cycles for a repeated word or bank, and up to
429 for a token's release) now fall before acceptance as refused cycles. The throughput of the two
workload runs is unchanged, because well-formed rows are never refused.

Power and IR drop
-----------------

Sign-off estimates power at TT (0.7 V) from the activity of the long workload in functional mode, and
the static IR drop of each rail with the supplies ideal at the block's M9 pins.

.. list-table:: Power at TT on the long workload (sign-off, release run of release 1.0)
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

.. list-table:: Static IR drop at TT (sign-off, release run of release 1.0)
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

.. list-table:: Cells of the final layout (first attempt of release 1.1)
   :header-rows: 1

   * - Kind
     - Cells
     - Area, um2
   * - Synthesized logic
     - 46,031
     - 4,409.6
   * - Registers (flops, scan flops)
     - 17,447
     - 6,511.6
   * - Clock tree buffers and clock gates
     - 1,725
     - 336.8
   * - Clock gate enable buffers
     - 192
     - 35.8
   * - Port buffers
     - 699
     - 55.0
   * - Branch buffers of the refusal's inputs
     - 11
     - 1.0
   * - Wire length repeaters
     - 2,104
     - 211.3
   * - Slew and load repeaters
     - 1,484
     - 142.6
   * - Timing-driven placement buffers
     - 11,112
     - 1,034.8
   * - Setup repair buffers and rebuilt logic
     - 8,593
     - 847.7
   * - Hold buffers
     - 12,186
     - 1,027.8
   * - Standard cells without taps
     - 101,584
     - 14,614.0
   * - Taps and end caps
     - 8,725
     - 254.4
   * - SRAM macros
     - 16
     - 44,688.0

The branch buffers are the cells that the kinds script leaves unclassified (11 cells). Fillers and decaps
(1,209,141 cells, 34,881.0 um2) are counted apart. The plan expected about 80,000
placed cells; the plan's section "RTL freeze" gives the reasons for the difference.
