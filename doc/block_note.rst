Block note
==========

The requirements ask for a short note on the threshold voltage mix, the wire length check and the measured
throughput of ``upc``. This note gives those, the latency from acceptance to write-back, power and IR drop,
and the cells of the final layout by kind.

The figures come from the release run of release 1.1: ``make signoff`` in a clean clone of commit ``c1e1220`` with ``build/``
linked to an empty folder, which built every stage from synthesis to GDS, ran sign-off whole with
``--record`` and ran the project's own checks on the same final layout (run record "Release 1.1"). "Sign-off"
below means that run's sign-off folder. Figures on paths through an SRAM rest on the macro's typical-only
timing and power views and are estimates.

Threshold voltage mix
---------------------

The specification allows at most 28% of the cells in SLVT. The own check ``make check-vt`` counts the
standard cells of the final DEF by their library, with taps, fillers and decaps left out.

.. list-table:: Vt mix of the final layout (own check, release run of release 1.1)
   :header-rows: 1

   * - Flavor
     - All cells
     - Share
     - Registers
     - Share of registers
   * - RVT
     - 50,465
     - 52.08%
     - 15,161
     - 86.90%
   * - LVT
     - 23,197
     - 23.94%
     - 2,286
     - 13.10%
   * - SLVT
     - 23,244
     - 23.99%
     - 0
     - 0.00%
   * - Total
     - 96,906
     -
     - 17,447
     -

SLVT is 23.99% of the cells against the limit of 28%, and 15.91% of their area. Synthesis maps with all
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

.. list-table:: Wire length (own check, release run of release 1.1)
   :header-rows: 1

   * - Figure
     - Value
   * - Nets measured
     - 100,177 signal nets and 1,726 clock nets (129 without a load)
   * - Nets over 150 um
     - 0
   * - Longest
     - 149.1 um (``net18738``), then 148.5, 145.7, 145.4 and 143.4 um; the longest clock net is the trunk's
       first branch, 140.4 um
   * - Verdict
     - PASS

The target is met, at the fourth attempt at its cause. Release 1.0 left four accumulate read hops over 150
um (longest 158.2 um), and the first release attempt of release 1.1 six nets (longest 205.0 um, four of
them clock nets whose tree buffers stood in the south strip up to 140 um from their registers). The flow
now leaves the M6 straps out over the SRAMs' read pin bands, which gives the accumulate hops the tracks
that the straps took (run record "M6 straps over the read pin bands"); it keeps each leaf clock buffer in
its registers' region, beside them (run record "Release 1.1, second attempt", section "The miss and its
fix"); and the ECO cut one routed signal net of 171.3 um where a cell could stand. The margin is small: the
ten longest nets lie between 141.2 and 149.1 um.

Throughput
----------

Sign-off's bench runs the RTL on the long workload, in which each token of 128-token tiles gets rows from
two experts while the drain of the previous tile runs beside the fill, and on a workload with one expert
per token, where fill and drain take the same time. It reports accepted beats per cycle over each run.

.. list-table:: Throughput (sign-off's bench, release run of release 1.1)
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

All 30,379 beats of the ten runs were written exactly 9 cycles after acceptance at 16 lanes (in the release run of release 1.1) and exactly 10 at 8 lanes (``make check-latency LATENCY_LANES=8`` on the same RTL, frozen at commit
``73dc268``), so the check passes at both lane counts. A cycle can be refused for more than one cause, so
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

.. list-table:: Power at TT on the long workload (sign-off, release run of release 1.1)
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (estimate)
     - 133.1
   * - Combinational logic
     - 32.1
   * - Registers
     - 16.7
   * - Clock trees
     - 8.3
   * - Total (8.80 us of the long workload, 1,674 nJ)
     - 190.3
   * - of which leakage
     - 2.4

.. list-table:: Static IR drop at TT (sign-off, release run of release 1.1)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
   * - ``VDD``
     - 1.75% (12.3 mV), at the row input's port buffers on the north edge
     - 3%
   * - ``VSS``
     - 2.08% (14.5 mV), at the same place
     - 3%

Release 1.0's release run gave 188.6 mW and 1.05% and 1.10%. The drop is now highest at the port buffers
of the row input in the middle of the north edge, which was not looked into further.
The SRAMs' share rests only on what the macro's Liberty and the sign-off configuration state, so the total
and the drop are estimates. Glitch power is left out, because the activity comes from a run without cell
delays.

Cells by kind
-------------

``make cell-kinds`` sorts the cells of the final DEF by kind, from their names and masters and the
synthesized netlist (run record "Closure", where the rules and the hold buffers by endpoint are given).

.. list-table:: Cells of the final layout (release run of release 1.1)
   :header-rows: 1

   * - Kind
     - Cells
     - Area, um2
   * - Synthesized logic
     - 45,958
     - 4,327.1
   * - Registers (flops, scan flops)
     - 17,447
     - 6,450.7
   * - Clock tree buffers and clock gates
     - 1,725
     - 336.8
   * - Clock gate enable buffers
     - 198
     - 36.2
   * - Port buffers
     - 699
     - 54.3
   * - Branch buffers of the refusal's inputs
     - 11
     - 1.1
   * - Wire length repeaters
     - 2,203
     - 208.7
   * - Slew and load repeaters
     - 1,559
     - 146.7
   * - Timing-driven placement buffers
     - 12,107
     - 1,016.0
   * - Setup repair buffers and rebuilt logic
     - 5,751
     - 578.0
   * - Hold buffers
     - 9,248
     - 777.7
   * - Standard cells without taps
     - 96,906
     - 13,933.3
   * - Taps and end caps
     - 8,725
     - 254.4
   * - SRAM macros
     - 16
     - 44,688.0

The branch buffers are the cells that the kinds script leaves unclassified (11 cells). Fillers and decaps
(1,232,704 cells, 35,561.7 um2) are counted apart. Of the hold buffers, 5,032 pad scan inputs and 3,558
register data inputs; 13 stand on SRAM inputs. The plan expected about 80,000 placed cells; the plan's
section "RTL freeze" gives the reasons for the difference. The table in full, with the synthesized cells
by what the flow did to them and the hold buffers by endpoint, is kept in the excerpts folder of the run
records (``cell_kinds_release_1_1.txt``).
