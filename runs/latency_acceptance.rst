Latency from acceptance
=======================

The latency check used to count from issue, and passed on the RTL's assertion that every write lands a
fixed number of edges after issue. The time a beat waits in the input register was left out. The bench now
measures each beat from the edge that accepts it to the edge at which its bank stores its sum, and the
check judges every beat that waited for no release against the bound in the UPC engine interface
document, section "Latency": 17 cycles at 16 lanes and 15 at 8 lanes.

No port shows when a sum is written, so the measurement is taken by a probe that is bound into the bench
and reads the design's own signals: ``bank_write_strobe`` and each bank's command register address for
the write, and the issue register's ``issue_valid``, ``issue_fire``, ``release_wait``, ``key_hold``,
``bank_hold`` and ``lane_busy`` for the waits. Sign-off's bench may not reach inside the design, so the
probe is bound in only by the bench's make targets and by ``make check-latency``. The probe also fails a
run if a write lands on the wrong bank or address, out of order, not W - 1 edges after its issue, or if an
accepted beat is never written.

Results
-------

The rows at 16 lanes are from ``make check-latency`` in the four-state simulator at commit ``7e02f37``.
The rows at 8 lanes are from ``make sim-lanes8`` at the same commit, with its logs given to the same check.
"Plain" beats are those that waited for no release, which the bound covers. Release waits are measured but
not bounded.

.. list-table::
   :header-rows: 1

   * - Run
     - Beats
     - Longest, plain, 16 lanes
     - Released, longest, 16 lanes
     - Longest, plain, 8 lanes
     - Released, longest, 8 lanes
   * - workload
     - 8,192
     - 9
     - none
     - 13
     - none
   * - one_expert
     - 4,096
     - 9
     - none
     - 13
     - none
   * - hazards
     - 2,752
     - 17
     - 15 beats, 309
     - 13
     - 15 beats, 106
   * - out_stall
     - 3,072
     - 9
     - 54 beats, 251
     - 13
     - 51 beats, 263
   * - reset_main
     - 5,425 accepted, 5,420 written
     - 9
     - none
     - 13
     - none
   * - reset_apb
     - 4,096
     - 9
     - none
     - 13
     - none
   * - apb
     - 164
     - 10
     - none
     - 13
     - none
   * - special
     - 1,477
     - 14
     - none
     - 13
     - none
   * - short_tiles
     - 744
     - 10
     - 47 beats, 145
     - 13
     - 45 beats, 140
   * - model_cases
     - 56
     - 15
     - 10 beats, 429
     - 13
     - 10 beats, 431

Bench run ``hazards`` reaches the bound at 16 lanes with the worst case that the interface document
describes:

::

  latency: extra wait of beats that waited for no release: 0 (1687) 1 (430) 2 (168) 3 (44) 4 (135) 5 (25) 6 (243) 7 (3) 8 (2)
  latency: wait cycles by cause: behind another beat 503 in 503 beats, same word held 507 in 389 beats, same bank held 2068 in 746 beats, second half of the beat ahead 0 in 0 beats, waiting for release 1357 in 15 beats
  latency: longest without a release wait: beat 1070 (token 101 chunk 2), accepted at edge 2124, written at edge 2141, 17 cycles, behind another beat 1, same word held 2, same bank held 5

At 8 lanes the bench offers a beat in every cycle and the engine takes one every second cycle, so the
input register stays full and the steady latency is 13 cycles: 10, one cycle behind another beat and two
for the second half of the beat ahead.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make check-latency``
     - PASS issue to write 8 cycles (limit 10), held by the assertion
     - PASS every plain beat written within 17 cycles of its acceptance, longest 17 (``hazards``); 30,069
       beats in 10 runs, 126 of them released and not bounded

The probe also found that the bench counted one beat wrong around the assertion of ``rst_n`` in run
``reset_main`` (5,424 of 5,425 at 16 lanes). The bench now counts that filler at the clock edges, and the
probe fails a run whose count differs from the bench's.

Failing on purpose
------------------

Beat 1070 of run ``hazards`` was held four more cycles in the issue register through a force on
``key_hold``, with the plusargs of the probe:

::

  make check-latency LATENCY_PLUSARGS='+latency_hold_test=hazards +latency_hold=1070 +latency_hold_cycles=4'

The run itself still ended with BENCH PASS, and the check failed with exit status 1:

::

  check_latency: run test_hazards: beat 1070 (token 101 chunk 2), accepted at edge 2124, written at edge 2144, 20 cycles, behind another beat 1, same word held 5, same bank held 5
  check_latency: FAIL a beat that waited for no release was written more than 17 cycles after its acceptance, in test_hazards (20 cycles)

A copy of the passing logs with the ``LATENCY`` line removed from run ``apb`` failed with exit status 2
(``FAIL run test_apb has 0 LATENCY lines, expected one``), and with that run's log removed it failed with
``FAIL no log or exit status for run test_apb``.

Sign-off's function checks (lock, design, bench, coverage, mutants) passed at commit ``7e02f37``, with
99.06% of lines and 98.31% of branches covered and 28 of 30 and 19 of 20 mutants caught, the same three
survivors as before. Gate-level runs were not made, and no run measures the latency on a netlist.

Judged against the specification
---------------------------------

The bound of 17 cycles is the interface document's, not the specification's: the requirements fix the
latency from acceptance to write-back at no more than 10 cycles. Since commit ``f1cb157`` the check judges
every accepted beat against those 10 cycles, prints the interface bound for the beats that waited for no
release beside it, and fails. In the release run of release 1.0 (run record "Release 1.0") it printed:

::

  check_latency: every beat that waited for no release was written within the interface specification's 17 cycles of its acceptance (longest 17, run test_hazards); 30069 beats in 10 runs, of which 126 waited for a release
  check_latency: FAIL the specification's 10 cycles from acceptance to write is exceeded in 5 of 10 runs, longest 429 cycles in run test_model_cases: test_hazards 309, test_out_stall 251, test_special 14, test_short_tiles 145, test_model_cases 429

The miss is listed in ``signoff/pending``. Meeting 10 cycles for every beat would need the RTL to refuse a
beat (hold ``in_ready`` low) while it would have to wait, instead of accepting it into the input register,
so that the wait falls before acceptance; the RTL is frozen, and no such change was made.
