Runs
====

Each row is one run of the flow at full size. Slack is the worst setup slack
at SS with ideal clocks until the tree is built, with the tree on placement
estimates or global routes up to detailed routing, and on the layout tool's
extraction after it. Hold is the worst hold slack at FF. Overflow counts the routing
cell edges that global routing left short of free tracks. Area is the placed
cell area with taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Read chains merged by synthesis
     - placement
     - +16.8 ps
     - 0
     - not judged
     - 6,365
     - not routed
     - 57,507 um2
     - First placement at full size
   * - Bank border kept, bank cells in their channels
     - placement
     - -36.0 ps
     - -36 ps
     - not judged
     - 0
     - not routed
     - 57,354 um2
     - First placement at full size
   * - Setup repaired after legalization
     - placement
     - +26.6 ps
     - 0
     - not judged
     - 0
     - not routed
     - 57,343 um2
     - First placement at full size
   * - Chains stitched again after timing-driven placement
     - placement
     - +22.9 ps
     - 0
     - not judged
     - 0
     - not routed
     - 57,359 um2
     - First placement at full size
   * - Repair rounds on global routes with incremental updates
     - global route
     - -103.7 ps
     - not read
     - +8.4 ps
     - 0
     - not routed
     - 57,902 um2
     - First routed run at full size
   * - Full global route in each repair round
     - detailed route, no fill
     - +27.6 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - not filled
     - First routed run at full size
   * - Reset stages at the pin, fillers of every flavor
     - final
     - +14.7 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 59,343 um2
     - First routed run at full size
   * - Threshold voltage recovery by slack, wire repair at 150 um
     - ECO
     - +14.9 ps
     - 0
     - +7.9 ps
     - not read
     - 0
     - not read
     - Threshold voltage recovery on the routed design
   * - Sign-off's timing on the routed layout (reports read before the run ended)
     - sign-off, timing and layout groups
     - +6.8 ps
     - 0
     - +7.0 ps (func); -34.8 ps in shift at SS
     - 0
     - not run
     - 59,343 um2
     - First sign-off runs on the routed layout
   * - First whole sign-off run, on the first pass's routed layout
     - sign-off, whole
     - +6.8 ps
     - 0
     - +7.0 ps (func); -37.3 ps in shift at FF
     - 0
     - deck passed (stock rules only)
     - 59,343 um2
     - First whole sign-off run
   * - Second pass, build A: scan hold timed, input buffers, 100 um repair, ECO with Vt recovery
     - final
     - +0.5 ps (+7.7 ps in sign-off's timing group)
     - 0
     - +8.8 ps (+8.2 ps in sign-off)
     - 0
     - 0
     - 60,347 um2
     - Second pass
   * - Second pass, build D: output buffers, bounded clock leaves, five global route rounds
     - final
     - +7.0 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 59,651 um2
     - Second pass
   * - Second pass, build E: taps kept fixed in the ECO
     - final
     - +6.95 ps
     - 0
     - +9.85 ps
     - 0
     - 0
     - 59,652 um2
     - Second pass
   * - Second whole sign-off run, on build E
     - sign-off, whole
     - +13.1 ps
     - 0 (reports)
     - +10.2 ps (func and shift)
     - 0
     - deck passed (stock rules only)
     - 59,652 um2
     - Second whole sign-off run
   * - Third whole sign-off run, on build E
     - sign-off, whole
     - +13.1 ps
     - 0
     - +10.2 ps (func and shift)
     - 0
     - deck passed (stock rules only); SIGNOFF PASS
     - 59,652 um2
     - Third whole sign-off run
   * - Third pass, build F: macro row 5.4 um north
     - final
     - +6.4 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 59,509 um2
     - Third pass
   * - Third pass, build G: repair at 60 um, four-hop clock trunk
     - global route (stopped below -84.7 ps)
     - -311.1 ps
     - not recorded
     - +8.0 ps
     - 0
     - not routed
     - 58,121 um2 (tree)
     - Third pass
   * - Third pass, build H: 80 um at placement with the repeaters kept, 100 um on global routes
     - final
     - +5.9 ps
     - 0
     - +7.5 ps
     - 0
     - 0
     - 60,033 um2
     - Third pass
   * - Whole sign-off run on build H of the third pass
     - sign-off, whole
     - +8.4 ps
     - 0
     - +5.9 ps (func and shift)
     - 0
     - deck passed (stock rules only); SIGNOFF PASS
     - 60,033 um2
     - Third pass
   * - Bands, build I1: read chain bands, repair at 80 um
     - clock tree (stopped)
     - -1,362.1 ps
     - -672,454 ps
     - -227.1 ps
     - not routed
     - not routed
     - 58,799 um2 (tree)
     - Bands across the macro row
   * - Bands, build I2: read chain bands, repair at 100 um
     - final
     - +5.9 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 59,376 um2
     - Bands across the macro row
   * - Bands, build K: build I2 with the read clock gates among their registers and cuts in the ECO
     - final
     - +5.9 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 59,157 um2
     - Bands across the macro row
   * - Bands, build L: build K with the far port register moved before the tree
     - global route (stopped below -84.7 ps)
     - -263.8 ps
     - not recorded
     - +2.8 ps
     - 0
     - not routed
     - 58,057 um2 (tree)
     - Bands across the macro row
   * - Bands, build M: build L with no wire length in the repair on global routes
     - final
     - -2.4 ps
     - -2.4 ps
     - +8.5 ps
     - 0
     - 0
     - 59,231 um2
     - Bands across the macro row
   * - Bands, build N2: build L with 150 um in the repair on global routes
     - ECO
     - -14.6 ps
     - -23.3 ps
     - +7.9 ps
     - 0
     - not recorded
     - not recorded
     - Bands across the macro row
   * - Bands, build K2: build K's routed database with the far port register moved in the ECO onto the
       clock of the nearest port register, which was behind the input entry's clock gate
     - final (equivalence proof failed, exit 2)
     - +6.2 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 59,159 um2
     - Release 1.0
   * - Release 1.0: build K's flow with the far port register beside, and on the clock of, a port
       register behind the same clock gate or port (commit ``414d24f``, clean clone)
     - final and whole sign-off
     - +5.5 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 59,158 um2
     - Release 1.0
   * - Refusal at the row input, flat synthesis (commit ``2e6b13e``), four placements of the readiness
       logic
     - placement
     - -25.5 to +5.7 ps (the path to ``in_ready``)
     - not read
     - not judged
     - 0
     - not routed
     - 57,302 um2
     - Row input to in_ready
   * - Refusal, the tree and global routes with the row budgets as the router's timer reads them
     - global route (stopped)
     - -154 ps (``in_ready``), -181 ps (accumulate chain)
     - not read
     - -21 ps
     - 0
     - not routed
     - not read
     - Row input to in_ready
   * - M6 straps left out over the read pin bands, release 1.0's RTL
     - ECO, final, sign-off grid, IR and routing
     - +5.95 ps
     - 0
     - +5.88 ps
     - 0
     - 0
     - not read
     - M6 straps over the read pin bands
   * - Refusal with the readiness logic built apart, kept and restated budgets, branch buffers and the
       M6 change (commit ``079e75c``, the release candidate)
     - ECO and final
     - +4.95 ps
     - 0
     - +8.51 ps
     - 0
     - 0
     - 59,556 um2
     - Row input to in_ready
   * - The same with the inputs' budgets as written and only ``in_ready``'s restated (commit
       ``6017bad``, working folder, from the tree on)
     - ECO and final
     - +4.48 ps
     - 0
     - +8.99 ps
     - 0
     - 0
     - not read
     - Row input to in_ready
   * - Release 1.1, second attempt (commit ``9107559``, clean clone): sign-off failed the clock pin slew at
       TT only (91.5 ps at 56 pins)
     - sign-off
     - +5.6 ps (sign-off)
     - 0
     - +6.4 ps (sign-off)
     - 0
     - 0
     - 59,198 um2
     - Release 1.1, second attempt
   * - The same with the leaf clock buffers in their registers' regions (working folder, from the tree on)
     - ECO and final
     - +3.50 ps
     - 0
     - +9.85 ps
     - 0
     - 0
     - 58,876 um2
     - Release 1.1, second attempt
   * - Release run of release 1.1 (clean clone of ``c1e1220``)
     - ECO and final
     - +3.50 ps (+2.9 ps in sign-off)
     - 0
     - +9.85 ps (+9.6 ps in sign-off)
     - 0
     - 0
     - 58,876 um2
     - Release 1.1
   * - Repaired RTL (``5be74d3``) in release 1.1's die and macro row, pins from the pin placer (working folder)
     - tree, stopped before detailed routing
     - +1.39 ps after the tree, -47.1 ps on global routes
     - 0
     - -82.1 ps after the tree, -28.9 ps on global routes
     - 0
     - not routed
     - 58,003 um2
     - Layout of the repaired RTL
   * - The same with release 1.1's pins and the loads off the in_ready port nets (working folder)
     - tree, stopped before detailed routing
     - -17.7 ps after the tree, -88.2 ps on global routes
     - -
     - +3.8 ps after the tree, +7.6 ps on global routes
     - 0
     - not routed
     - not read
     - Layout of the repaired RTL
   * - The same with the chain select registers on their bank taps (working folder, ``6b55bdf``)
     - ECO and final
     - -49.3 ps (-2.0 ps before the ECO)
     - -593 ps
     - +9.45 ps
     - 0
     - 0
     - 58,761 um2
     - Layout of the repaired RTL
   * - The same with repair on global routes keeping the logic (working folder, ``f3dd8c2``)
     - ECO and final
     - +3.0 ps (+2.95 ps before the ECO, -30.9 ps on global routes)
     - 0
     - +7.3 ps
     - 0
     - 0
     - 58,704 um2
     - Layout of the repaired RTL
   * - Tree buffers in their regions, more ECO rounds, far registers on a near clock net, cuts in regions (working folder, ``6e0e9d9``)
     - ECO and final
     - +3.8 ps (-9.1 ps in sign-off's slack check)
     - 0
     - +8.9 ps
     - 0
     - 0
     - not read
     - Layout of the repaired RTL
   * - The output gate's enable logic moved beside the gate, repair aiming at 15 ps (working folder)
     - ECO and final
     - +3.7 ps (-3.1 ps in sign-off's slack check)
     - 0
     - +9.2 ps
     - 0
     - 0
     - not read
     - Layout of the repaired RTL
   * - A copy of that logic for the gate (``4941cb2``), repair aiming at 15 ps (working folder)
     - ECO and final
     - +4.0 ps (-2.6 ps in sign-off's slack check)
     - 0
     - +7.5 ps
     - 0
     - 0
     - not read
     - Layout of the repaired RTL
   * - The same, repair aiming at 10 ps on wires derated by 1.20 (code of ``01fea46``, working folder)
     - ECO and final
     - +3.9 ps (+4.5 ps in sign-off's slack check)
     - 0
     - +7.7 ps
     - 0
     - 0
     - not read
     - Layout of the repaired RTL
   * - Release 1.2 (commit ``7480398``, clean clone; larger tree buffers where clock pins read over 64 ps)
     - ECO and final
     - +3.9 ps (+4.5 ps in sign-off)
     - 0
     - +7.7 ps (+7.7 ps in sign-off)
     - 0
     - 0
     - 58,651 um2
     - Release 1.2
