M6 straps over the read pin bands
=================================

Release 1.0 left 4 routed nets over the specification's 150 um between drivers (longest 158.2 um), all
accumulate read hops between neighbouring bank channels that climbed over the macros for a free M6
track (run record "Release 1.0"). Over the macros M6 is the only horizontal layer that these hops can
use, and the M6 supply straps, 0.288 um pairs at a 5.4 um pitch over macros and cells alike, took about
one track in seven in the band of the SRAM read pins. This fourth attempt leaves the M6 straps out over
the macros in that band. It was run on the RTL of release 1.0, from the floorplan on, beside a baseline
build of the same RTL, which reproduced release 1.0's layout exactly.

What the data showed
--------------------

In release 1.0, 7 strap pairs crossed the band over each macro and blocked about 84 of its 574 M6
tracks. At each of the six abutting macro pairs, 375 to 402 M6 wires crossed in the band, 75 to 90% of
the free tracks, and another 100 to 215 crossed above it, most of them between y 66 and 71 um.

Change
------

Before the grid is built, each SRAM gets an M6 obstruction from its bottom edge to the top of its
``rd_out`` pins (y 28.272 to 65.016 um, read from the placed macros), so the grid generator cuts the M6
straps there. The obstructions are removed once the grid is built, so that the router can use the
tracks. The straps stay in the channels, and the M5 straps over the macro reach M6 above the band and in
the south strip, so every supply shape stays connected. No M5 to M7 via stack was needed: the M5 and M7
straps run in the same direction at offsets that never overlap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (release 1.0)
     - Straps left out
   * - Nets over 150 um after detailed routing
     - 18, longest 168.4 um (12 accumulate hops)
     - 70, longest 192.2 um (3 accumulate hops)
   * - Nets over 150 um after the ECO (``make check-wire-length``)
     - 4, longest 158.2 um
     - 1, longest 151.2 um (a bank 2 to bank 3 hop that the ECO's cut cannot reach)
   * - ECO cuts
     - 14
     - 69 + 5
   * - M6 wires across each macro pair in the band / just above it
     - 374 to 402 / 11 to 24
     - 469 to 486 / 1 to 10
   * - Global route, M6 in the band over the macros
     - 72.7% used, 4,178 routing cells full
     - 70.1% used, none full, worst 89%
   * - Global route, M6 in the 10 um above the band
     - 42.1%, 1,295 full
     - 25.2%, 915 full
   * - Channel ends, worst vertical use
     - 69%
     - 67%
   * - After the ECO, setup at SS / hold at FF
     - +5.46 / +9.36 ps
     - +5.95 / +5.88 ps
   * - Sign-off grid and IR drop, VDD / VSS
     - pass, 1.05% / 1.10% (release 1.0's sign-off)
     - pass, 1.28% / 1.28%
   * - Worst drop at an SRAM supply pin
     - 4.5 mV
     - 6.8 mV
   * - Sign-off routing
     - pass, 0 violations
     - pass, 0 violations

The global route usage comes from a global route of each run's tree database, reading M6 over the
macros. The band was nearly full after the change too, about 90% of its tracks at the edges of a macro
pair, so there is little room left in it. The SRAMs take their supply through the M5 straps across the
37 um band, which raised their drop.

The change also moved placement, since the placer's routing estimate sees the freed tracks. Before the
ECO the run had 70 long nets against the baseline's 18: south strip nets across the center column (23),
north strip write data nets (18), nets across the macro row (16), accumulate chain ends running to the
center column (10) and 3 accumulate hops. The ECO cut them with no setup lost, so the result leans on the
ECO far more than release 1.0 did. Why placement moved was not traced.

Run times on 8 threads: baseline synthesis to ECO 827 s; the change, floorplan to ECO, 1,234 s (ECO
495 s); final views and GDS 362 s; sign-off's grid and IR checks 2,472 s; its routing check 1,471 s.

The change is part of the flow of release 1.1, and that release's run record gives its long nets on the
new RTL.
