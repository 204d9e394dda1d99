Block note
==========

The requirements ask for a short note on the threshold voltage mix, the wire length check and the measured
throughput of ``upc``. This note gives those, the latency from acceptance to write-back, power and IR drop,
and the cells of the final layout by kind.

The figures come from the release run of release 1.2: ``make signoff`` in a clean clone of commit ``7480398`` with ``build/``
linked to an empty folder, which built every stage from synthesis to GDS, ran sign-off whole with
``--record`` and ran the project's own checks on the same final layout (run record "Release 1.2"). "Sign-off"
below means that run's sign-off folder. Figures on paths through an SRAM rest on the macro's typical-only
timing and power views and are estimates.

Threshold voltage mix
---------------------

The specification allows at most 28% of the cells in SLVT. The own check ``make check-vt`` counts the
standard cells of the final DEF by their library, with taps, fillers and decaps left out.

.. list-table:: Vt mix of the final layout (own check, release run of release 1.2)
   :header-rows: 1

   * - Flavor
     - All cells
     - Share
     - Registers
     - Share of registers
   * - RVT
     - 55,737
     - 56.64%
     - 14,877
     - 85.26%
   * - LVT
     - 24,394
     - 24.79%
     - 2,572
     - 14.74%
   * - SLVT
     - 18,274
     - 18.57%
     - 0
     - 0.00%
   * - Total
     - 98,405
     -
     - 17,449
     -

SLVT is 18.57% of the cells against the limit of 28%, and 10.92% of their area. Synthesis maps with all
three flavors and the flow's timing repair picks SLVT where a path needs it. The ECO's recovery would swap
SLVT cells with slack to spare to LVT until the share is under 24%; in this layout the share was below
that already, so it swapped none. The cells of the path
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

.. list-table:: Wire length (own check, release run of release 1.2)
   :header-rows: 1

   * - Figure
     - Value
   * - Nets measured
     - 101,734 signal nets and 1,666 clock nets (130 without a load)
   * - Nets over 150 um
     - 0
   * - Longest
     - 149.1 um (``net35087``), then 148.9, 148.5, 147.5 and 147.3 um
   * - Verdict
     - PASS

The target is met. Release 1.0 left four accumulate read hops over 150 um (longest 158.2 um), the first
release attempt of release 1.1 six nets (longest 205.0 um), and the first release attempt of the repaired
RTL 15 nets (longest 179.9 um). The flow leaves the M6 straps out over the SRAMs' read pin bands, which
gives the accumulate hops the tracks that the straps took (run record "M6 straps over the read pin
bands"); it keeps each tree buffer whose sinks stand in one region in that region, beside them; and the ECO
cuts the routed nets over the limit in up to four rounds (run record "Layout of the repaired RTL"). The
margin is small: the ten longest nets lie between 143.3 and 149.1 um.

Throughput
----------

Sign-off's bench runs the RTL on the long workload, in which each token of 128-token tiles gets rows from
two experts while the drain of the previous tile runs beside the fill, and on a workload with one expert
per token, where fill and drain take the same time. It reports accepted beats per cycle over each run.

.. list-table:: Throughput (sign-off's bench, release run of release 1.2)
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

All 30,444 beats of the eleven runs were written exactly 9 cycles after acceptance at 16 lanes (in the release run of release 1.2), and all 30,412 exactly 10 at 8 lanes (``make check-latency LATENCY_LANES=8`` in the same clone, on the same RTL, frozen at commit
``5be74d3``), so the check passes at both lane counts. A cycle can be refused for more than one cause, so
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
     - 1,770 (0, 0, 1770)
     - 1,630 (0, 0, 1630)
   * - reset_main
     - 5,420 (3 dropped by ``rst_n``)
     - 2 (2, 0, 0)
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
     - 1,083 (3, 29, 1065)
     - 1,018 (0, 15, 1016)
   * - stale_config
     - 65 at 16 lanes, 33 at 8
     - 0 (0, 0, 0)
     - 0 (0, 0, 0)

The waits that release 1.0 held inside the engine (up to 17 cycles for a repeated word or bank, and up to
429 for a token's release) now fall before acceptance as refused cycles. The throughput of the two
workload runs is unchanged, because well-formed rows are never refused.

Power and IR drop
-----------------

Sign-off estimates power at TT (0.7 V) from the activity of the long workload in functional mode, and
the static IR drop of each rail with the supplies ideal at the block's M9 pins.

.. list-table:: Power at TT on the long workload (sign-off, release run of release 1.2)
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (estimate)
     - 133.1
   * - Combinational logic
     - 30.9
   * - Registers
     - 16.4
   * - Clock trees
     - 7.9
   * - Total (8.85 us of the long workload, 1,666 nJ)
     - 188.3
   * - of which leakage
     - 2.3

.. list-table:: Static IR drop at TT (sign-off, release run of release 1.2)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
   * - ``VDD``
     - 1.78% (12.4 mV), at a hold buffer beside the row input's port buffers on the north edge
     - 3%
   * - ``VSS``
     - 1.96% (13.7 mV), at a port buffer of the row input on the north edge
     - 3%

Release 1.1's release run gave 190.3 mW and 1.75% and 2.08%, release 1.0's 188.6 mW and 1.05% and 1.10%.
The drop is highest at the port buffers of the row input in the middle of the north edge, which was not
looked into further.
The SRAMs' share rests only on what the macro's Liberty and the sign-off configuration state, so the total
and the drop are estimates. Glitch power is left out, because the activity comes from a run without cell
delays.

Cells by kind
-------------

``make cell-kinds`` sorts the cells of the final DEF by kind, from their names and masters and the
synthesized netlist (run record "Closure", where the rules and the hold buffers by endpoint are given).

.. list-table:: Cells of the final layout (release run of release 1.2)
   :header-rows: 1

   * - Kind
     - Cells
     - Area, um2
   * - Synthesized logic
     - 47,687
     - 4,428.7
   * - Registers (flops, scan flops)
     - 17,449
     - 6,400.1
   * - Clock tree buffers and clock gates
     - 1,664
     - 326.6
   * - Clock gate enable buffers
     - 181
     - 35.0
   * - Port buffers
     - 699
     - 54.8
   * - Not classified (branch and side buffers of the refusal's inputs, and the output gate's enable copy)
     - 13
     - 1.3
   * - Wire length repeaters
     - 1,958
     - 159.9
   * - Slew and load repeaters
     - 1,325
     - 113.2
   * - Timing-driven placement buffers
     - 12,131
     - 917.0
   * - Setup repair buffers and rebuilt logic
     - 6,773
     - 566.5
   * - Hold buffers
     - 8,525
     - 705.2
   * - Standard cells without taps
     - 98,405
     - 13,708.3
   * - Taps and end caps
     - 8,725
     - 254.4
   * - SRAM macros
     - 16
     - 44,688.0

The kinds script leaves 13 cells unclassified: the branch and side buffers that the flow puts on the port
nets of the path to ``in_ready``, and the copy of the output gate's enable logic that repair left.
Fillers and decaps (1,241,372 cells, 35,786.7 um2) are counted apart.
Of the hold buffers, 5,295 pad scan inputs and 2,786 register data inputs; 6 stand on SRAM inputs. The plan
expected about 80,000 placed cells; the plan's section "RTL freeze" gives the reasons for the difference.
The table in full, with the synthesized cells by what the flow did to them and the hold buffers by
endpoint, is kept in the excerpts folder of the run records (``cell_kinds_release_1_2.txt``).
