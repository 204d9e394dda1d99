Release 1.1, first attempt
==========================

The first attempt at release 1.1 built commit ``079e75c`` from a clean clone and judged it. Its sign-off
run found three paths from the row inputs into registers short at SS, so the commit is not released; the
cause is in the flow's restated budgets, whose fix is in the run record "Row input to in_ready".

The run
-------

::

  git clone <repository> release && cd release && git checkout 079e75c
  ln -s /var/cache/upc-release11 build      # an empty folder
  make signoff
  make views

``make signoff`` built every stage from synthesis to GDS at 8 layout threads, from 22:25 to 22:51, while
CI ran in another clean clone of the same commit. Sign-off then ran whole with ``--record`` beside the
project's own checks. CI's flow check and the release build's read the same slack in every line, and the
working build of the same commit gave the same final layout.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - Latency (``make check-latency``)
     - PASS: all 30,379 beats of the ten bench runs written exactly 9 cycles after acceptance at 16 lanes
   * - Vt share (``make check-vt``)
     - PASS: SLVT 23.97% of 101,584 cells, no SLVT among the 17,447 registers or the 4,184 SRAM input
       registers
   * - Wire length (``make check-wire-length``)
     - FAIL: 6 nets over 150 um, longest 205.0 um; 4 are clock nets, 2 accumulate hops (listed in
       ``signoff/pending``)
   * - Clock (``make check-clock``)
     - PASS: every SRAM clocked ahead of its registers, by at least 39.1 ps at SS and 19.6 ps at FF
   * - Scan (``make check-scan``)
     - PASS: 32 chains shift 17,422 flops, lengths 78 to 603
   * - Four-state (``make check-four-state``)
     - PASS
   * - Equivalence (``make equiv``)
     - PASS: ``synth.v`` equal to the RTL, ``final.v`` equal to ``synth.v``
   * - Floorplan (``make check-floorplan`` on the final DEF)
     - PASS: core 763.51 x 127.44 um (5.99:1), 56.0% at synthesis, 61.2% placed with taps, repair and scan

CI (``.ci/run``) passed in 1,363 s from a clean clone with an empty HOME, beside the release run's flow.

Sign-off
--------

Sign-off's setup report at SS in mode func, written while the run went on, shows three endpoints short:

::

  in_token[1]  -> u_in.token_limit[2]                  -0.0170  slack (VIOLATED)
  in_valid     -> clone_2_u_in_u_entry_gate_u_cell/ENA  -0.0092  slack (VIOLATED)
  in_token[1]  -> u_in.port_word_armed                 -0.0022  slack (VIOLATED)

Each starts at a row input, which sign-off launches at the reference register's late arrival (630.5 ps),
and ends at a register near the pins that sign-off captures at its own early arrival (556.6 ps for
``u_in.token_limit[2]``). The flow had restated the late input budgets at the mean arrival without derate
(582 ps), which made these paths about 48 ps easier for the router than for sign-off. The router read them
at +2 to +5 ps, and its repair sized the branch buffer of ``in_token[1]`` down to ``BUFx2`` for a load of
10.6 fF (59 ps). Read with the inputs in the constraints' form, the router gives -23.8, -8.2 and -5.3 ps
on the same layout, so the two timers agree on these paths once the flow stops restating the inputs.

The fix keeps the inputs' budgets as the constraints give them and restates only ``in_ready``'s budgets
against the inputs' launch (run record "Row input to in_ready").

The sign-off run was stopped at 23:33, 42 minutes in, once the setup misses were clear and the fixed flow
had given another layout, so it has no verdict. These checks had ended, all passed or N/A:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, size, design, structure
     - PASS; 68,191 of the 160,000 cells planned
   * - bench, coverage, mutants
     - PASS; the same three mutants survive as in release 1.0
   * - equiv, rtl, gatesim
     - PASS; 119 of 56,916 compare points of the rtl check rest on 20,000 random cycles
   * - lvs, grid, drc
     - PASS; the DRC deck ran on 201 of the die's 1,001 windows
   * - frozen, rebuilt, antenna
     - N/A

Crossings, placement, macros, routing, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, power, IR drop, goals and record did not end. The console lines are kept in the
excerpts folder of the run records (``release_1_1_first_attempt.txt``).
