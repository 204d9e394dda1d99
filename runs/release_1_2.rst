Release 1.2
===========

Release 1.2 of ``upc`` is commit ``7480398``: the RTL repaired for bench run ``stale_config`` (frozen at
``5be74d3``) in the outline of release 1.1, laid out anew from synthesis. ``make signoff`` from a clean clone
of it ended **SIGNOFF PASS** (28 checks), and every own check passed on the same layout. This record gives the run, its
verdict, the own checks, the views, CI and a comparison with release 1.1. The layouts that led to it are in
the run record "Layout of the repaired RTL".

The run
-------

::

  git clone <repository> release && cd release && git checkout 7480398
  ln -s /var/cache/upc-release12 build      # an empty folder
  make signoff SIGNOFF_JOBS=8
  make views

``make signoff`` built every stage from synthesis to GDS in ``build/upc/`` at 8 layout threads, from 06:14
to 06:36, then ran ``signoff run signoff/upc.toml -D layout=upc -j 8 --record --out build/signoff/upc.full``
beside the project's own checks; the sign-off run ended at 08:01, its last check (routing) 5,149 s after its start. ``make views`` ran in the same build
while sign-off went on (section "Views"). CI ran in a second clean clone of the same commit beside it
(section "CI").

The final layout is the same file as the working folder's build of the same code: its ``final.def`` is
byte for byte the one that the ECO of ``7480398`` wrote from the routed database of ``01fea46``'s code at 6
threads, and its ``route.def`` is byte for byte that build's.

The console output of the sign-off run is kept in the excerpts folder of the run records
(``release_1_2_signoff.txt``).

Verdict
-------

**SIGNOFF PASS upc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record.**

The record check was N/A: the run wrote its 15 figures to ``runs/signoff.csv``, now committed in place of
release 1.1's. No ``--release`` run was made against it.

Checks
------

Every check passed. Clocks: clock pin slew at TT 59.3 ps at ``u_bank3.read_data[415]`` (at most 60), port
register skew of ``clk`` 39.2 ps at SS, 34.3 ps at TT, 30.4 ps at FF (at most 42.35), at
``u_drain.count_tile_out``. Power 188.3 mW at TT; IR drop 1.78% on ``VDD`` and 1.96% on ``VSS`` (at most 3%).
Die 99,230 um2, cell area 13,708 um2. 79,494 timed endpoints, 11 exceptions on 296 endpoints. DRC ran on 201
of the die's 1,001 windows, as sign-off draws them. The full console output is in the excerpts folder.

Slack
-----

Worst slack of each mode and corner, in ns, from the recorded run's timing reports:

* func: setup +0.0045 at SS, +0.0420 at TT, +0.0619 at FF; hold +0.0268 at SS, +0.0163 at TT, +0.0077 at FF
* shift: setup +3.8375 at SS, +3.8750 at TT, +3.8949 at FF; hold as in func

The worst setup end at SS is ``in_ready`` from ``in_token[2]`` (+4.5 ps); the worst register end is bank 0's
drain chain to ``u_drain.drain_word[454]`` (+15.7 ps), then ``u_drain.drain_word[434]`` (+16.5 ps) and
``[429]`` (+17.8 ps). The enable of the output clock gate, which failed the first release attempt of the
repaired RTL, is not among the worst ends. The worst hold at FF is a scan shift hop in bank 6 (+7.7 ps).
``make worst-paths`` output is in the excerpts folder (``worst_paths_release_1_2.txt``).

Own checks
----------

The project's own checks ran in the same ``make signoff`` on the same final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``check-vt``
     - PASS: SLVT 18.57% of 98,405 cells (limit 28%), no SLVT among the 17,449 registers or the 4,184
       registers that drive the SRAMs
   * - ``check-wire-length``
     - PASS: 103,400 nets within 150 um, longest 149.1 um (``net35087``)
   * - ``check-clock``
     - PASS: every SRAM clocked at least 34.6 ps before its registers at SS and 18.1 ps at FF; port
       registers (late, derated) at SS: row input 565.7 to 592.7 ps, output stream 570.1 to 611.6 ps
   * - ``check-scan``
     - PASS: 32 chains shift 17,424 flops, lengths 78 to 603
   * - ``check-four-state``
     - PASS: no unknown control output after reset, no unknown output after its first transfer
   * - ``check-latency``
     - PASS: all 30,444 beats of the eleven bench runs written exactly 9 cycles after their acceptance at
       16 lanes, within the specification's 10; 6,542 refused cycles (word 1,145, bank 1,099, token 4,506)
   * - ``equiv``
     - PASS: ``synth.v`` equivalent to the RTL, and ``final.v`` to ``synth.v`` (exit 0 in both jobs,
       ``scan_en`` held at 0, ``scan_out`` left out of the second)
   * - ``check-floorplan`` on the final DEF
     - PASS: die 765.666 x 129.600 um and every one of the 704 signal pins on release 1.1's pin table;
       macro row at y 28.224 um; 32 chains in their regions

The latency at 8 lanes comes from ``make check-latency LATENCY_LANES=8`` in the same clone (all 30,412
beats exactly 10 cycles), which ``make signoff`` does not run.

Views
-----

``make views`` wrote GDS (256,392,054 bytes), LEF (706 pins, 765.666 x 129.600 um), Liberty at SS and FF
(each read back with 706 pins, each corner in a session of its own), netlist, SPEF at SS and FF and the SDC
of both modes. The LEF check passed with the die and the pins of release 1.1's abstract. The views'
sessions print ``in_ready``'s slack in the router's reading (setup -58.3 ps at SS, hold -25.4 ps at FF), not
sign-off's (run record "Release 1.1, second attempt", section "Views").

Cells by kind
-------------

``make cell-kinds`` on the final DEF (in full in ``cell_kinds_release_1_2.txt``): 98,405 standard cells
without taps (13,708.3 um2), of them 47,687 synthesized logic, 17,449 registers, 1,664 clock tree buffers
and gates, 12,131 timing-driven placement buffers, 6,773 setup repair cells and 8,525 hold buffers
(release 1.1: 96,906 cells, 13,933.3 um2, 9,248 hold buffers).

CI
--

``.ci/run`` in a clean clone of ``7480398`` with an empty HOME passed in 1,176 s beside the sign-off run;
its flow check read the same slack as the release build's final report (+3.9 ps setup and +25.9 ps hold at
SS, +194.2 ps and +7.7 ps at FF). The ECO step took 830 s of it (129 s at ``c1e1220``), since the repair on
extracted wires now aims at 10 ps on derated wires.

Compared with release 1.1
-------------------------

Both from sign-off's recorded run and the own checks of each release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``c1e1220``)
     - Release 1.2 (``7480398``)
   * - Setup at SS, worst end
     - +2.9 ps (accumulate chain to ``u_fwd.read_word[202]``)
     - +4.5 ps (``in_ready``)
   * - Setup at SS, worst register end
     - +2.9 ps
     - +15.7 ps (bank 0's drain chain)
   * - Path from the row inputs to ``in_ready`` at SS
     - +4.7 ps
     - +4.5 ps
   * - Hold at FF
     - +9.6 ps
     - +7.7 ps
   * - Longest net
     - 149.1 um
     - 149.1 um
   * - SLVT share
     - 23.99% of 96,906 cells
     - 18.57% of 98,405 cells
   * - Static IR drop, ``VDD`` / ``VSS``
     - 1.75% / 2.08%
     - 1.78% / 1.96%
   * - Clock pin slew at TT
     - 52.4 ps
     - 59.3 ps
   * - Port register skew of ``clk`` at SS
     - 25.6 ps
     - 39.2 ps
   * - Power at TT
     - 190.3 mW
     - 188.3 mW
   * - Die and pins
     - 765.666 x 129.600 um, 704 signal pins
     - the same, every pin where release 1.1 put it

Open
----

* Hold at FF is 1.9 ps lower than release 1.1's, and the clock pin slew at TT (59.3 ps) and the port
  register skew of ``clk`` at SS (39.2 ps, bar 42.35) stand close to their limits.
* The wire derate of the repair was calibrated on one build (run record "Layout of the repaired RTL").
* A ``--release`` run against the committed record of this run.
* OpenROAD's check of the written DEFs on this layout (not run).
* The other weaknesses that the README lists.
