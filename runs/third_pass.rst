Third pass: the long routed nets
================================

Build E, the final layout of the second pass (run record "Second pass"), leaves 235 routed signal nets over
the specification's 150 um between drivers, up to 229.2 um. This pass read those routes and tried three
changes in the flow, one on top of the other. None is on the main line yet: build E stays the final
layout, and build H, which leaves 74 long nets, is the candidate for the next pass.

The builds were made from synthesis's netlist of build E (the same RTL and synthesis script) at 8 layout
threads, on branch ``flow3`` of this repository: build F at commit ``5bb143d``, build G at ``7479c41`` and
build H at ``c0f0836``, each by ``make UPC_BUILD=build/upcN final gds`` (folders ``upc7``, ``upc8`` and
``upc9``). The wire length figures of this record come from the check as corrected at commit ``1cc5826``
(below); on build E it gives the same figures as before.

What the long nets are
----------------------

Read from build E's final DEF (driver and load positions, and the routed wires of the worst nets):

* Nearly all are single-load nets in the south strip, between a buffer that repair placed in one bank's
  channel and a gate of the drain chain in the next bank's channel: hops of 80 to 95 um in a straight
  line (bank 2 to bank 3 and bank 4 to bank 5 above all, next to the center column), or between bank 3 and
  the center column.
* Their routes leave the strip: net12774 (229.2 um for 89.6 um between its pins) climbs on M5 and M7 to
  y = 63 um over the macros, runs east on M6 there and comes back down. The detour over the macros, not
  the distance between the pins, makes them long. Repair at 100 um leaves such hops whole.
* East-west wire in the strips, from the routed DEF, as a share of all M4 and M6 tracks across the width
  (power straps included): 76% of M4 and 71% of M6 in the south strip, 37% and 37% in the north strip.
  The south strip carries the drain chain and the output stream.

Build F: the macro row 5.4 um further north
-------------------------------------------

The row moved from y = 22.800 um to y = 28.224 um, so that the south strip has about 26 um of rows and the
north strip about 15.

.. list-table::
   :header-rows: 1

   * - Stage
     - Build E
     - Build F
   * - placement, setup at SS (ideal clocks)
     - +24.7 ps
     - +31.8 ps
   * - clock tree and repair, setup and hold
     - +25.2 ps, +10.0 ps
     - +21.1 ps, +10.0 ps
   * - global routes, setup after each repair round
     - -116.2, -52.9 ps
     - -101.1, -61.9 ps
   * - detailed routing, extracted, setup and hold
     - +7.1 ps, +6.9 ps
     - +9.6 ps, +7.2 ps
   * - final, setup at SS and hold at FF
     - +6.95 ps, +9.85 ps
     - +6.4 ps, +9.4 ps
   * - cells in the final layout
     - 101,699
     - 99,446
   * - south strip, share of M4 and M6 tracks used
     - 76%, 71%
     - 66%, 63%
   * - north strip, share of M4 and M6 tracks used
     - 37%, 37%
     - 47%, 50%
   * - routed nets over 150 um after detailed routing
     - 240, longest 229.2 um
     - 216, longest 230.1 um
   * - routed nets over 150 um in the final layout
     - 235, longest 229.2 um
     - 207, longest 230.1 um, one of them the clock trunk net from ``clock_trunk1`` (174.5 um)

The wider south strip took its M4 use from 76% to 66%, and removed 28 of the 235 long nets; the others
kept their detours over the macros. The tracks of the strip are therefore not the main cause. The
clock trunk's hop of 128 um along the narrower north strip routed to 174.5 um.

Build G: repair at 60 um, and the trunk in four hops
----------------------------------------------------

Build F with repair at 60 um of wire wherever the flow repairs (placement, the tree, the global routing
rounds, the ECO), so that a route would have to run 2.5 times its estimate to pass 150 um, and the clock
trunk in four hops of about 96 um.

* Placement: repair found 11,950 long wires and inserted 13,398 buffers on 11,631 nets (build F: 2,052 on
  1,742); setup repair then took out 10,927 buffers again. The layout tool warns that repeaters closer
  than 174 um add delay on this kit's wire.
* Global routes: setup after the five repair rounds -179.4, -160.9, -162.0, -207.5 and -311.1 ps, so the
  flow stopped short of detailed routing, as it does below -84.7 ps. The worst path, from the adder's
  ``sum`` register of lane 1 to ``u_bank7.write_data[34]``, held 40 buffers in a row, most of them added by
  the rounds: each round's repair read the bent global routes as long, however close their pins were, and
  split them again.

Build H: repair's splits at placement kept, 100 um on global routes
--------------------------------------------------------------------

Build F with the four-hop trunk of build G, repair at 80 um on placement estimates (placement and the
tree), where the setup repair that follows may not take repeaters out, and repair at 100 um on global
routes (the routing rounds and the ECO), as in build E.

.. list-table::
   :header-rows: 1

   * - Stage
     - Build E
     - Build H
   * - placement: long wires found, buffers inserted
     - not recorded
     - 9,050 long wires, 9,078 buffers on 8,447 nets, none taken out; setup +24.1 ps, 57,491 um2
   * - clock tree and repair, setup and hold
     - +25.2 ps, +10.0 ps
     - +17.6 ps, +10.0 ps, 58,377 um2
   * - global routes, setup after each repair round
     - -116.2, -52.9 ps
     - -155.2, -70.1 ps
   * - detailed routing, extracted, setup and hold
     - +7.1 ps, +6.9 ps
     - +5.4 ps, +7.5 ps
   * - ECO: nets over 150 um by the ECO's own count
     - 344
     - 101
   * - final, setup at SS and hold at FF
     - +6.95 ps, +9.85 ps
     - +5.9 ps, +7.5 ps
   * - cells in the final layout, SLVT share
     - 101,699, 23.90%
     - 109,223, 23.93%
   * - routed nets over 150 um in the final layout (``check-wire-length``)
     - 235, longest 229.2 um
     - **74, longest 209.1 um**, no clock net among them

The project's own checks on build H's final layout, run with ``BUILD`` and ``UPC_BUILD`` set to folders of
their own: ``check-vt`` PASS (23.93%, no SLVT among the 4,184 SRAM input registers); ``check-wire-length``
FAIL (above); ``check-clock`` PASS (every SRAM clocked ahead of its registers by at least 40.1 ps at SS and
24.2 ps at FF; port register skew at SS 51.2 ps on the row input and 28.0 ps on the output stream, against
35.0 and 30.6 ps on build E, with 30 ps more insertion delay from the fourth trunk hop); ``check-scan``
PASS (32 chains, 17,666 flops); ``check-floorplan`` FAIL on the macro row alone (at y 28.224 um, where the
check holds the plan's row across the middle, 22.800 um); ``flow-ci`` PASS (setup +5.9 ps, hold +7.5 ps, no
router violation); ``equiv`` PASS (final.v equal to synth.v, and synth.v to the RTL).

A stray ``make check-floorplan`` from the main line's scripts on build H's folder at 06:58 started to
rebuild it from the floorplan before it was stopped: it rewrote the floorplan files, the placement's
stamp and the scan chain record. Those were deleted, so that any later make rebuilds the folder from the
floorplan; the routed, ECO and final files, which the checks above and sign-off read, are build H's own.
The scan check had already run on the original record.

The wire length check
---------------------

On build H's routed layout the check first stopped with "net net83: load ... is not reached by its
wires": the router had run the scan enable through the 1 um M2 shape of one flop's SE pin, entering at
one end and leaving at the other, and the check did not count a pin's own metal as a conductor. From
commit ``1cc5826`` it joins the points that lie on one terminal's shapes. With one wire of net83 taken
out, the check still stops with "not reached". A load that no wire touches at all is still measured to
the nearest point of the net's wires plus the gap, not failed; opens are left to sign-off's LVS and the
router's checks.

Sign-off of build H
-------------------

``signoff run signoff/upc.toml -D layout=upc9 -j 12 --record``, from a checkout of branch ``flow3`` at
commit ``c0f0836``, 06:55 to 10:02 beside other runs: **SIGNOFF PASS upc: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record**. Setup +8.4 ps at SS and hold +5.9 ps at FF in both
modes (build E: +13.1 and +10.2 ps); clock pin slew at TT 37.8 ps; port register skew of ``clk`` 31.5 ps at
SS (at most 42.35 ps); IR drop 1.04%; 109,223 placed cells, 61.6% utilization; DRC, LVS and routing clean.
Its console output is kept whole in the excerpts folder of the run records; its figures went to that
checkout's copy of ``runs/signoff.csv`` and are not in the main line's.

Branch ``flow4`` (commit ``428e06f``) holds build H's flow brought up to the main line, with the plan's
floorplan section and the floorplan check moved to the row 5.4 um north of the middle (the check fails
build E's final layout and passes build H's). CI on a fresh clone of that commit with an empty HOME passed
in 5,190 s, on a machine busy with build H's sign-off run, and reproduced build H's figures (setup +5.9 ps,
hold +7.5 ps, no router violation).

Outcome
-------

Build H cuts the long nets from 235 to 74 (longest 209.1 um) for 1 ps of setup and 2.3 ps of hold at the
flow's extraction, 7,500 more cells, and 16 ps more skew at the row input registers; it still misses the
target. Sign-off passes it. It has not replaced build E yet: the README's figures, the RTL freeze
figures (58.9% placed and 61.6% final on build H) and the hand-off views would move with it, and it gives up
4.7 ps of setup and 4.3 ps of hold at sign-off for the 161 nets that it brings under the limit. Build G's lesson stands: repair on
global routes must not aim below 100 um here. What the runs point to next: the 74 nets that are left, most of them still hops
of about 95 um from a repeater at the west edge of bank 2's channel (x near 205 um) to bank 3's drain
chain gates (x near 300 um), and a few in the south part of the center column.
