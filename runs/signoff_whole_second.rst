Second whole sign-off run
=========================

``signoff run signoff/upc.toml -D layout=upc6 -j 12 --record``, every check in both modes (``func`` and
``shift``) at SS, TT and FF, on the final layout of the second pass, build E (run record "Second pass"),
at commit ``757066b``. The configuration's ``layout`` variable names the flow's results folder under
``build/``; the build was made by ``make UPC_BUILD=build/upc6 build/upc6/final.gds`` from that commit's
scripts. The run's console output, as far as it had come, is kept in the excerpts folder of the run records.

Verdict
-------

**No verdict.** The run was still going when this record was written, about 93 minutes after its
start, and it ended with the session that had started it. The third whole run, on the same layout, took
every check to its verdict, SIGNOFF PASS (record "Third whole sign-off run"). The outcomes below are this
run's, as far as it had come.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome when this record was written
   * - frozen
     - N/A: the configuration freezes nothing
   * - lock
     - PASS: 2 of 2 items passed, 0 s
   * - rebuilt
     - N/A: no [[rebuilt]] view is listed
   * - design
     - PASS: 14 of 14 items passed, 114 s
   * - size
     - PASS: 2 of 2 items passed, 114 s
   * - structure
     - PASS: 7 of 7 items passed, 135 s
   * - bench
     - PASS: 14 of 14 items passed, 147 s
   * - coverage
     - PASS: 3 of 3 items passed, 173 s
   * - antenna
     - N/A: the kit has no antenna rules
   * - equiv
     - PASS: 6 of 6 items passed, 353 s
   * - mutants
     - PASS: 2 of 2 items passed, 369 s
   * - gatesim
     - PASS: 20 of 20 items passed, 567 s
   * - placement
     - PASS: 4 of 4 items passed, 869 s
   * - lvs
     - PASS: 7 of 7 items passed, 1312 s
   * - rtl
     - PASS: 7 of 7 items passed, 1887 s
   * - drc
     - PASS: 3 of 3 items passed, 3106 s
   * - grid
     - PASS: 7 of 7 items passed, 3435 s
   * - macros, crossings, parasitics, corners, slack, electrical, clocks, exceptions, constrained, sdc, power, ir, routing, levels, goals, faults, record
     - not ended when this record was written

Slack
-----

Worst slack of each mode and corner that its timing reports held, in ns (a blank: not yet written):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +0.0131
     - +0.0250
   * - func, TT
     - +0.1468
     - +0.0161
   * - func, FF
     - +0.1984
     - +0.0102
   * - shift, SS
     - +5.7081
     - +0.0250
   * - shift, TT
     - +6.0915
     - +0.0161
   * - shift, FF
     - +6.2907
     - +0.0102

Hold in scan shift, which missed by 37.3 ps at FF in the first whole run, is met at every corner that
has been read.
