Router check against OpenROAD's detailed route check
====================================================

The routed and final databases of release 1.0 were checked again with the detailed router's rule
check: once in the flow's own session, with the router's layers (M2 to M7, clocks M4 to M7), and once
in OpenROAD from the written DEFs. The flow's session finds no marker on either database, and neither
do the router's own reports (``route_drc.rpt``, ``route_drc_final.rpt``, ``eco_drc.rpt`` and
``eco_drc_final.rpt`` are empty). OpenROAD finds 1,236 markers on ``route.def`` and 1,237 on
``final.def``, 1,221 of them the same on both (same rule, layer and box), so nearly all were left by
detailed routing and not by the ECO. The strip from x 212 to 348 um gives the 321 markers that were
reported before.

Cause
-----

Most of OpenROAD's markers are not on the metal. Its check reads the overlapping wires, vias and
patches of one net one by one, where the mask has one merged shape. A via, a 75 nm wire and a second
via on one M4 track form one rectangle, yet OpenROAD reports end-of-line spacing and three keep-out
markers in the gap between the two via pads. With a 255 nm wire between the same vias it reports
nothing, and two overlapping patches give a minimum width marker where one patch of the same outline
gives none. The flow's check reports none of these, and it does report the same two vias without the
wire. Each marker was judged again on merged metal (``scripts/drc_markers.py --judge``), and 1,204
of the 1,237 on ``final.def`` vanish there: every same-net marker, and every corner spacing marker
whose corner lies inside its own net's metal.

Of the rest, 27 are real by the text of the technology LEF. Each is a line end on M5, M6 or M7 with
the corner of another net on the adjacent track, at the minimum spacing beside it (24 or 32 nm) and
within 48 nm along the track. In the cases looked at, a router patch sticks 1 or 2 nm past a via pad
there. The LEF's
end-of-line keep-out reaches 24.25 nm (M4, M5) and 32.25 nm (M6, M7) to the side, so the corner lies
0.25 nm inside it. The router reads the keep-out on the 1 nm grid as 24 and 32 nm with the corner at
the edge outside, so neither its routing nor its check sees these. This was shown on three of the
pairs alone: the flow's check passes them with the kit's rule, and it reports the keep-out once the
side extension is given as 25 and 33 nm, which on a 1 nm grid is the same rule as 24.25 and 32.25.
The other 6 involve a flip-flop's own shapes (5) or two polygons of one net (1), which the judgement
does not read, and are left open.

.. list-table:: OpenROAD's markers by rule and layer
   :header-rows: 1

   * - Rule
     - Layers
     - ``route.def``
     - ``final.def``
     - Cleared on merged metal
     - Left
   * - End-of-line keep-out
     - M2 to M7
     - 737
     - 736
     - 707
     - 29 (M2 2, M5 4, M6 20, M7 3)
   * - Corner spacing
     - M2 to M7
     - 172
     - 173
     - 169
     - 4 (M2)
   * - End-of-line spacing
     - M2 to M6
     - 132
     - 131
     - 131
     - 0
   * - Metal spacing
     - M1 to M6
     - 174
     - 174
     - 174
     - 0
   * - Minimum width
     - M3 to M7
     - 21
     - 23
     - 23
     - 0
   * - Total
     -
     - 1,236
     - 1,237
     - 1,204
     - 33

On ``final.def`` the markers lie in the south strip (433), the center column (291), the bank channels
(279), the north strip (221) and over the macros (13). 1,164 touch only signal nets and 73 a clock net.
None touches a supply net. The 33 that are left are in the south strip (15), the north strip (6), the
bank channels (4), the center column (4) and over the macros (4), on 30 signal nets and 3 clock nets.

Trial of the rule as written
----------------------------

A copy of ``final.odb`` was read with a rule LEF that gives the keep-out side extension as 25 nm on
M4 and M5 and 33 nm on M6 and M7 (``read_rule_lef``), and the router ran once more. Its check then
finds 25,869 such line ends (M4 12,626, M5 7,131, M6 5,246, M7 866). After one detailed route
(235 s on 4 threads) 1,920 are left, 603 of them in the strip, which the router puts down to more
nets than tracks. OpenROAD's check of that strip finds 278 markers, and all of them vanish on merged
metal, so the 7 real keep-outs of the strip are gone. OpenROAD itself flags only 27 of the 25,869
line ends, so its count is no measure of this rule either. Holding the rule as written does not close
on this floorplan in one pass, so no rule change is proposed for the flow. Whether the kit means the
extra 0.25 nm is still open. Sign-off's routing check passed on this layout.

Check for each layout
---------------------

``make drc-check`` runs the flow's check (``flow/drc_check.tcl``) on ``route.odb`` and
``final.odb`` and fails on any marker that the router's reports of the same stage lack. It takes
the layout as it stands, so you can check a released layout into another folder::

   make drc-check UPC_BUILD=/var/cache/upc-release/upc DRC_OUT=build/drc

``make drc-check-def`` adds OpenROAD's check of ``route.def`` and ``final.def``
(``flow/drc_check_def.tcl``) and fails on any of its markers that merged metal does not clear. On
release 1.0 it failed on the routed database after 578 s, with 32 markers that merged metal does not
clear, and so stopped before ``final.def``, whose 33 come from the same commands run by hand. Both parts fail on a missing report and on a report line they
cannot read. The marker script was seen to fail on the 25,869 markers of the trial.

Runs
----

.. list-table:: Runs on 4 threads
   :header-rows: 1

   * - Run
     - Wall time
     - Peak memory
     - Markers
   * - Flow's check of ``route.odb`` / ``final.odb``
     - 8 / 9 s
     - 1.3 GB
     - 0 / 0
   * - OpenROAD's check of ``final.def``, strip x 212 to 348 um
     - 145 s (check 111 s)
     - 14.5 GB
     - 321
   * - OpenROAD's check of ``route.def`` / ``final.def``
     - 506 / 538 s (check 484 / 512 s)
     - 19.9 GB
     - 1,236 / 1,237
   * - Judgement on merged metal, per database
     - 16 to 18 s
     -
     -
   * - ``make drc-check`` on the release
     - 43 s
     -
     - 0, PASS
   * - ``make drc-check-def`` on the release, ``route.def`` only
     - 578 s (check 530 s)
     -
     - 1,236, FAIL on 32

The flow's check also reads ``final.def`` with no marker, so the written DEF is not the cause. The
check's options ``-fixed_pairs`` and ``-fixed_pairs_spacing``, on or off, change nothing.

Not run
-------

* OpenROAD's check of the whole trial layout (only the strip) and the trial's timing.
* Any check of the kit's own rule deck, and nothing of sign-off was examined.
* The 6 open markers were not judged.

The layout of release 1.1
-------------------------

The same checks ran on the routed and final databases of the release candidate (commit ``079e75c``,
built in the working folder; CI's build of the same commit reached the same slack in every line of its
flow check). ``make drc-check`` passed: the flow's own session found no marker on ``route.odb`` or
``final.odb``, and the router's and the ECO's reports are empty. ``make drc-check-def`` failed, as on
release 1.0, on markers that merged metal does not clear.

.. list-table:: OpenROAD's check of the written DEFs, release 1.1 candidate, 4 threads
   :header-rows: 1

   * - Database
     - Check time
     - Markers
     - Cleared on merged metal
     - Keep-outs real by the LEF's text
     - Not judged
   * - ``route.def``
     - 529 s
     - 1,333
     - 1,294
     - 25 (M4 1, M6 21, M7 3)
     - 14
   * - ``final.def``
     - 465 s
     - 1,320
     - 1,285
     - 22 (M4 1, M6 18, M7 3)
     - 13

On ``final.def`` the markers lie in the south strip (390), the bank channels (366), the center column
(320), the north strip (229) and over the macros (15); 1,255 touch signal nets and 65 a clock net. The 22
keep-outs are the same kind as release 1.0's 27: a line end with another net's corner on the next track
at minimum spacing, 0.25 nm inside the LEF's side extension, which the router reads on its 1 nm grid.
8 of them touch a clock net, 14 only signal nets. The cause and its trial are as above, and no rule
change was made, so these markers stay open. The 13 markers that the judgement does not read (12
corner spacings, 1 keep-out) were not examined one by one; on release 1.0 the six such markers involved a
flip-flop's own shapes or two polygons of one net.
