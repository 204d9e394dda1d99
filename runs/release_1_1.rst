Release 1.1
===========

Release 1.1 of ``upc`` is commit ``c1e1220``, the third attempt. ``make signoff`` from a clean clone of it ended **SIGNOFF PASS** with every own check passing. This record gives the run, its verdict, sign-off's release run on the same layout (which failed its record check only), the own checks, the views and what is still open.

The run
-------

::

  git clone <repository> release && cd release && git checkout c1e1220
  ln -s /var/cache/upc-release11 build      # an empty folder
  make signoff SIGNOFF_JOBS=8
  make views

``make signoff`` built every stage from synthesis to GDS in ``build/upc/`` at 8 layout threads, from 04:41
to 05:00, then ran ``signoff run signoff/upc.toml -D layout=upc -j 8 --record --out
build/signoff/upc.full`` beside the project's own checks. Sign-off's release run (section "Release bars")
ran beside it on the same build from a second clone of the same commit, with ``-j 6``, which is why
SIGNOFF_JOBS lowers the recorded run from 12 to 8. The recorded sign-off run ended at 07:30, its last check 9,029 s after its start; the release run ended a minute before. ``make views`` ran after ``make signoff``
in the same build (section "Views"). While the sign-off runs went on, CI ran in a third clean clone of the
same commit (section "CI").

Commit ``c1e1220`` differs from the second attempt's ``9107559`` in the flow's clock tree stage (the leaf
buffers join their registers' regions), in the record of figures (``runs/signoff.csv``, written by the
second attempt's ``--record``), in ``scripts/note_figures.py`` and ``flow/views.mk`` (the arcs to
``in_ready``), and in the documents. The flow of the same commit, built in the working folder before the
run, wrote the same ``final.def`` byte for byte.

The console output of both sign-off runs is kept in the excerpts folder of the run records
(``release_1_1_signoff.txt``).

Verdict
-------

**SIGNOFF PASS upc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record.**

The record check was N/A: the run wrote its 15 figures to ``runs/signoff.csv``, now committed.

Checks
------

Every check passed. Clocks: clock pin slew at TT 52.4 ps at ``u_bank3.read_data[463]`` (at most 60; the second attempt had 91.5 ps), port register skew of ``clk`` 25.6 ps at SS, 28.2 ps at TT, 29.4 ps at FF (at most 42.35). Power 190.3 mW at TT; IR drop 1.75% on ``VDD`` and 2.08% on ``VSS`` (at most 3%). Die 99,230 um2. 79,538 timed endpoints, 11 exceptions on 296 endpoints. The full console output is in the excerpts folder.

Slack
-----

Worst slack of each mode and corner, in ns, from the recorded run's timing reports:

* func: setup +0.0029 at SS, +0.0425 at TT, +0.0625 at FF; hold +0.0234 at SS, +0.0159 at TT, +0.0096 at FF
* shift: setup +3.8377 at SS, +3.8755 at TT, +3.8955 at FF; hold as in func

The worst setup path at SS is an accumulate chain from bank 7 to ``u_fwd.read_word[202]`` (+2.9 ps); the path from ``in_token[1]`` to ``in_ready`` is next at +4.7 ps (+4.3 ps at placement in the router's timing). The worst hold at FF is a scan shift hop in the multiplier (+9.6 ps). ``make worst-paths`` output is in the excerpts folder.

Release bars
------------

With every own check passing and ``signoff/pending`` empty, sign-off ran with ``--release`` on the same build from a second clone of the same commit, beside the recorded run (``-j 6``). A release run cannot record, so it compared its figures with the record committed at ``c1e1220``, the second attempt's. It ended **SIGNOFF FAIL upc (not signed off): 28 passed; failed: record**: cell area 13,933 um2 against the recorded 14,256 (2.3%, the bar is 2%), because the leaf buffer change left fewer repair cells. Every other check passed. The record of this run is now committed; a release run against it was not made in this session, so the release bars are not yet shown.

Own checks
----------

The project's own checks ran in the same ``make signoff`` on the same final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``check-vt``
     - PASS: SLVT 23.99% of 96,906 cells (limit 28%), no SLVT among the 17,447 registers or the 4,184
       registers that drive the SRAMs
   * - ``check-wire-length``
     - PASS: 101,903 nets within 150 um, longest 149.1 um (``net18738``)
   * - ``check-clock``
     - PASS: every SRAM clocked at least 37.2 ps before its registers at SS and 21.1 ps at FF; port
       registers (late, derated) at SS: row input 586.6 to 630.3 ps, output stream 587.3 to 628.3 ps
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
     - PASS: core 763.51 x 127.44 um (5.99:1), 56.0% at synthesis, 60.5% placed with taps, repair and
       scan; macro row at y 28.224 um; 706 pins on their sides; 32 chains in their regions

The latency at 8 lanes (exactly 10 cycles for every beat) comes from ``make check-latency LATENCY_LANES=8``
on the same RTL, frozen at commit ``73dc268``, which ``make signoff`` does not run.

Router check
------------

``make drc-check`` on the release build (``UPC_BUILD`` set to its ``build/upc``) passed: the flow's own
session found 0 markers on ``route.odb`` and on ``final.odb``, as the router's and the ECO's reports say.
OpenROAD's check of the written DEFs (``make drc-check-def``, about 20 GB a DEF) was not run on this
layout, because the two sign-off runs left too little memory beside it; the 22 keep-outs that it found on
the first attempt's ``final.def`` stay open (run record "Router check against OpenROAD's detailed route
check").

Views
-----

``make views`` wrote GDS (249,103,748 bytes), LEF (706 pins, 765.666 x 129.600 um, LEF check PASS), Liberty at SS and FF (each read back with 706 pins, each corner in a session of its own), netlist, SPEF at SS and FF and the SDC of both modes. The views' sessions print ``in_ready``'s slack in the router's reading (setup -64.6 ps at SS, hold -22.1 ps at FF), not sign-off's; see the second attempt's record, section "Views". The arcs to ``in_ready`` are worst 126.2 ps at SS and 75.4 ps at FF (integration notes, section "Port budgets").

Cells by kind
-------------

``make cell-kinds`` on the final DEF (the table in full is in the excerpts folder,
``cell_kinds_release_1_1.txt``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area, um2
     - Release 1.0 cells
     - Release 1.0 area, um2
   * - Synthesized logic
     - 45,958
     - 4,327.1
     - 47,360
     - 4,464.5
   * - Registers (flops, scan flops)
     - 17,447
     - 6,450.7
     - 17,691
     - 6,499.4
   * - Clock tree buffers and clock gates
     - 1,725
     - 336.8
     - 1,734
     - 344.1
   * - Clock gate enable buffers
     - 198
     - 36.2
     - 183
     - 13.4
   * - Port buffers
     - 699
     - 54.3
     - 700
     - 52.9
   * - Branch buffers of the refusal's inputs
     - 11
     - 1.1
     - -
     - -
   * - Wire length repeaters
     - 2,203
     - 208.7
     - 1,962
     - 181.2
   * - Slew and load repeaters
     - 1,559
     - 146.7
     - 1,614
     - 148.3
   * - Timing-driven placement buffers
     - 12,107
     - 1,016.0
     - 13,290
     - 1,124.4
   * - Setup repair buffers and rebuilt logic
     - 5,751
     - 578.0
     - 4,643
     - 464.1
   * - Hold buffers
     - 9,248
     - 777.7
     - 11,149
     - 923.6
   * - Standard cells without taps
     - 96,906
     - 13,933.3
     - 100,326
     - 14,215.6
   * - Taps and end caps
     - 8,725
     - 254.4
     - 8,725
     - 254.4
   * - SRAM macros
     - 16
     - 44,688.0
     - 16
     - 44,688.0

Fillers and decaps (1,232,704 cells, 35,561.7 um2) are counted apart. Of the 9,248 hold buffers, 5,032 pad
scan inputs (release 1.0: 5,181), 3,558 register data inputs and 13 SRAM inputs (release 1.0: 28). Release
1.1 has 244 fewer registers than release 1.0, because the input register has one entry, and 3,420 fewer
standard cells; setup repair left 1,108 more cells than in release 1.0,
and hold repair 1,901 fewer.

CI
--

``.ci/run`` in a clean clone of ``c1e1220`` with an empty HOME passed in 812 s beside the sign-off runs; its flow check read the same slack as the release build.

Compared with release 1.0
-------------------------

Against release 1.0: setup at SS +2.9 ps (was +14.2), hold at FF +9.6 ps (was +8.5), clock pin slew at TT 52.4 ps (53.4), 96,906 standard cells (100,326), no net over 150 um (4 nets, 158.2 um), power 190.3 mW (188.6), IR 1.75%/2.08% (1.05%/1.10%), latency 9 cycles for every beat (failed before).

Compared with the README
------------------------

Before this run the README took its figures from the second attempt. Differences over 2%: setup at SS +2.9 ps (was +5.6, the worst path moved to an accumulate chain), hold at FF +9.6 ps (+6.4), clock pin slew at TT 52.4 ps (91.5), hold buffers 9,248 (10,293), cell area 13,933 um2 (14,256).

Open
----

* A ``--release`` run against the committed record of this run.
* OpenROAD's check of the written DEFs on this layout (not run).
* The setup margin: +2.9 ps at SS on an accumulate chain and +4.7 ps on the path to ``in_ready``.
* The other weaknesses that the README lists.
