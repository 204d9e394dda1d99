Third whole sign-off run
========================

``signoff run signoff/upc.toml -D layout=upc6 -j 12 --record``, every check in both modes (``func`` and
``shift``) at SS, TT and FF, on the final layout of the second pass, build E (run record "Second pass"),
from a checkout of commit ``2145b0b``, whose flow scripts are those of commit ``757066b`` that made build E.
The second whole run, on the same layout, ended with its session before its verdict (record "Second whole
sign-off run"); this run took it to the end. It ran from 04:15 to 07:26 (11,447 s to its last check), on a
machine that also ran CI and three layout builds for part of that time. Its console output is kept whole
in the excerpts folder of the run records, and its figures in ``runs/signoff.csv`` (written by
``--record``).

Verdict
-------

**SIGNOFF PASS upc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record.**

The pending list held one row at the time, the project's own wire length check, whose key sign-off does
not judge. Sign-off does not measure that target; the project's check still fails on this layout (235
routed nets over 150 um, longest 229.2 um), so the specification's wire length target is missed although
the command signs the block off.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome and the figures that it reported
   * - lock, design, size, structure
     - PASS (2, 14, 2 and 7 items); 68,726 synthesized cells (68,396 logic), 17,691 registers
   * - bench, coverage, mutants
     - PASS; throughput 1.0 beat per cycle on the long workload (one expert per token: 1.0); lines 99.06%,
       branches 98.31%; mutants 93.3% killed, control mutants 95.0%
   * - equiv, rtl, gatesim
     - PASS (6, 7 and 20 items); compared with ``scan_en`` at 0; 119 of 57,648 compare points of the
       layout netlist rest on 20,000 random cycles instead of a proof
   * - crossings
     - PASS, 58 crossings; shift mode only shifts scan chains and was not searched
   * - placement, macros, grid
     - PASS (4, 7 and 7 items); utilization 61.2%, 101,699 placed cells
   * - drc
     - PASS: no wire, via, pin or cell missing from the GDS; the deck on 201 of the die's 1,001 windows,
       149,904 markers in the 13 rules that stock blocks break too, which are not judged; the SRAMs are
       black boxes taken as their LEF pins
   * - lvs
     - PASS: no open among 106,808 nets, no short, no n-well without a tap, every port labelled; the kit
       has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
       extracted
   * - routing
     - PASS: no open among 106,806 signal nets, no short, no rule violation, no net above M7
   * - corners, parasitics
     - PASS (11 and 3 items); one set of RC rules serves the slow and the fast corner
   * - slack
     - PASS, 36 items (table below)
   * - clocks
     - PASS: clock pin slew at TT 37.4 ps (at most 60), no pin of 17,691 over; port register skew of
       ``clk`` in func 34.2 ps at SS, 29.8 ps at TT and 27.2 ps at FF (at most 42.35 ps), none of 850 port
       registers over
   * - electrical
     - PASS: no pin over its slew or load limit in either mode at any corner (worst slew 310.8 ps against
       320 ps at SS); no port meets logic without a buffer
   * - exceptions, constrained, sdc
     - PASS (3, 19 and 21 items); 11 exceptions on 296 endpoints, 80,524 timed endpoints
   * - power
     - PASS: 189.9 mW at TT on the long workload, 100% of 358,248 pins annotated; the SRAMs' share is only
       what their Liberty and the configuration state
   * - ir
     - PASS: static drop 1.03% on VDD (7.24 mV) and 1.02% on VSS (at most 3%), each rail fed over its 108
       pin shapes on M9
   * - goals
     - PASS: throughput at least 1.0 beat per cycle
   * - frozen, antenna, rebuilt, levels, faults, record
     - N/A: nothing frozen; the kit has no antenna rules; no rebuilt view; no hardened block; no fault
       listed; 15 figures written to ``runs/signoff.csv``, not compared

Slack
-----

Worst slack of each mode and corner, in ns, from the run's figures:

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

The block is one flat level, so this run's timing is the flat timing of the block; there is no
hierarchy to time across.
