Closure
=======

This record covers the final layout of ``upc`` as main's own flow makes it, the whole sign-off run on it,
its cells by kind, and its worst paths. The final layout is that of release 1.0: ``make signoff`` in a clean
clone of commit ``414d24f`` with ``build/`` linked to an empty folder built every stage from synthesis to
GDS, ran the whole sign-off run with ``--record`` and the project's own checks (run record "Release 1.0",
where the verdict and every check are given). The same commit's ``make final gds`` in a working checkout
gave the same slack at every stage, and the same cells, Vt mix and long nets.

Final layout
------------

The flow is that of build K of the run record "Bands across the macro row": the macro row 5.4 um north of
the middle, a band for each bus that crosses the row (read registers and accumulate gates beside the read
pins, the drain chain's gates in eight bands in the south strip under each channel), repair at 100 um from
placement on, the clock tree and routing of build K, and an ECO that recovers SLVT, cuts each routed net
over 150 um at the free point of its path nearest the middle, moves a port register that placement drew
more than 100 um from the center column beside a port register of its own clock branch, and repairs once
more on the extracted wires.

.. list-table:: Worst slack by stage (flow logs of the release run)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - Placement
     - +20.2 ps
     - not judged
     - 57,431 um2 of cells with macros; repair found 1,847 wires over 100 um
   * - Clock tree, after repair
     - -27.7 ps
     - +2.4 ps
     - -348.1 ps and -78.2 ps before repair
   * - Global routes, before and after three repair rounds
     - -222.8, -20.8, -12.6, -18.1 ps
     - -35.4, -7.8, -10.7, +7.9 ps
     - no routing cell over capacity, widest channel end at 69% of its vertical tracks
   * - Detailed routes, extracted
     - +5.9 ps
     - +8.7 ps
     - no router violation, no antenna violation
   * - ECO
     - +5.5 ps
     - +9.4 ps
     - 14 nets cut, 1 port register moved, SLVT 23.9%
   * - Final, both corners
     - +5.5 ps
     - +9.4 ps
     - 59,158 um2 (61%); hold at SS +27.9 ps, setup at FF +190.7 ps

What the wire length fixes cost: the 14 cuts lost no setup (the slack through each cut was 73 to 166 ps
before and 84 to 177 ps after), and the port register's move took the worst setup from +5.9 to +5.5 ps.
The bands themselves changed the flow's figures as the run record of the bands gives; they took the long
nets from 74 to 4.

Sign-off
--------

The whole sign-off run of the release run ended **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record N/A), both modes at SS, TT and FF, with the specification's goal of a
die of at most 99,500 um2 among its goals (99,461 um2). Its checks and figures are in the run record
"Release 1.0". The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, release run
   * - Setup, func, at SS, TT and FF
     - +14.2, +134.7, +187.2 ps
   * - Hold, func, at SS, TT and FF
     - +28.3, +15.8, +8.5 ps (the same in shift)
   * - Port register skew of ``clk``
     - 30.8 ps at SS, 31.3 ps at TT, 31.0 ps at FF (at most 42.35 ps), none of 850 port registers over
   * - Clock pin slew at TT
     - 53.4 ps (at most 60 ps), no pin of 17,691 over
   * - Power at TT, long workload
     - 188.6 mW
   * - Static IR drop
     - 1.05% on ``VDD``, 1.10% on ``VSS`` (at most 3%)
   * - Routing, DRC, LVS
     - no open, short or rule violation among 105,428 signal nets; DRC passed with markers only in the 15
       rules that stock blocks break too; LVS passed (metal traced to the cells' pins)

The project's own checks on the same layout passed, except the wire length check (4 nets over 150 um) and
the latency check (the specification's 10 cycles), which ``signoff/pending`` lists. The block is therefore
not signed off, although the command passes it.

Cells by kind
-------------

``make cell-kinds`` on the release run's final DEF and synthesized netlist (the whole report, with its rules,
is kept in the excerpts folder of the run records, ``cell_kinds_release_1_0.txt``):

::

  kind                                          cells   area um2  cells %  area %
  synthesized logic                             47360     4464.5    43.42    7.55
  registers (flops, latches, scan flops)        17691     6499.4    16.22   10.99
  clock tree buffers and clock gates             1734      344.1     1.59    0.58
  clock gate enable buffers                       183       13.4     0.17    0.02
  port buffers                                    700       52.9     0.64    0.09
  wire length repeaters                          1962      181.2     1.80    0.31
  slew and load repeaters                        1614      148.3     1.48    0.25
  timing-driven placement buffers               13290     1124.4    12.19    1.90
  setup repair buffers and rebuilt logic         4643      464.1     4.26    0.78
  hold buffers                                  11149      923.6    10.22    1.56
  taps and end caps                              8725      254.4     8.00    0.43
  SRAM macros                                      16    44688.0     0.01   75.54
  total (fillers left out)                     109067    59158.0   100.00  100.00
    of them standard cells without taps        100326    14215.6
  fillers (apart)                             1231286    35506.5
  taps 2661, end caps 6064

  hold buffers by the endpoints that they reach through buffers and inverters
  endpoint                                      buffers  area um2  share  padded    pins padded % per padded
  register scan in (SI)                            5181     422.2  46.5%    3700   17666     20.9       1.40
  register D                                       4660     395.8  41.8%    2450   17691     13.8       1.90
  output port                                       531      42.3   4.8%     153     335     45.7       3.47
  register D + register scan in (SI)                522      43.3   4.7%       -       -        -          -
  logic gate input                                  101       7.6   0.9%     243  131047      0.2       0.42
  logic gate input + register D + register scan in (SI)       66       5.6   0.6%       -       -        -          -
  logic gate input + register D                      32       2.5   0.3%       -       -        -          -
  SRAM address                                       28       2.0   0.3%      28     128     21.9       1.00
  logic gate input + register scan in (SI)           28       2.2   0.3%       -       -        -          -
  SRAM write and chip enable                          0       0.0   0.0%       0      32      0.0          -
  SRAM write data                                     0       0.0   0.0%       0    4096      0.0          -
  clock gate enable                                   0       0.0   0.0%       0     678      0.0          -
  register scan enable (SE)                           0       0.0   0.0%       0   17666      0.0          -
  a group joined by + holds buffers whose chains reach endpoints of several classes
  padded counts the pins of a class that any hold buffer reaches, those of joined groups included
  SRAM inputs: 28 hold buffers on 4256 pins (0.007 a pin); register D and SI: 9841 on 35357 pins (0.278 a pin)

The plan expected about 80,000 placed cells. The final layout holds 100,326 standard cells without taps
(109,067 with taps, end caps and the 16 SRAMs), from 68,742 synthesized. Of the synthesized cells, 3,553
were removed by the flow and 65,189 remain, of them 17,691 registers; the flow added 35,137 cells:

* Timing-driven placement buffers, 13,290 (12% of the cells, 1.9% of the area): placement buffers the
  high-fanout select, command and forward nets of the sixteen banks and the 256-bit buses that run from
  the center column to every channel. They are what the 847 ps clock asks of a 765 um wide block.
* Hold buffers, 11,149 (10%): 5,181 on scan inputs, 4,660 on register data inputs, 531 on outputs and 28
  on SRAM addresses. The SRAM inputs, which the plan feared, take only 28, because the SRAMs are clocked
  one buffer early and their input registers are kept out of SLVT (design review DR-9).
* Setup repair buffers and rebuilt logic, 4,643; wire length repeaters, 1,962 (14 of them the ECO's
  cuts); slew and load repeaters, 1,614; port buffers, 700; clock tree buffers and gates, 1,734, and 183
  enable buffers of copied clock gates.

One kind was out of proportion to its cause in the best earlier layout and was fixed at that cause: build
H carried 5,106 wire length repeaters, which the bands cut to 1,962 by giving the read chains straight hops
(run record "Bands across the macro row"). The hold buffers on the SRAM inputs are in proportion: 28 on
4,256 pins. One kind is still out of proportion: 5,181 hold buffers pad 3,700 of
the 17,666 scan inputs, 1.4 buffers each. A scan input takes the output of the flop before it in its
chain, which stands next to it, so its hold rests only on the clock skew between the two flops. The
chains are stitched by location after global placement, before the tree exists, so neighbours in a chain
often hang on different leaves. Stitching each chain along the leaves of the built tree would remove most
of them. It was not done for release 1.0: it changes placement and routing, and no run tried it. The
plan's section "RTL freeze" gives the corrected size.

Worst paths
-----------

``make worst-paths`` on the release run's sign-off timing and final DEF (the whole report is kept in the
excerpts folder of the run records, ``worst_paths_release_1_0.txt``). Each endpoint's worst path is
listed once; "hop" is the longest straight distance between two pins of the path, read from the reports'
paths (the reports hold five paths per clock, so the others have no hop).

.. list-table:: Ten worst setup endpoints at SS, mode func (sign-off, release run)
   :header-rows: 1

   * - Slack
     - Class
     - Path
     - Where it runs
   * - +14.2 ps
     - multiplier stage
     - ``u_mul.g_lane[12]`` ``stage1_significand[2]`` to ``stage2_significand[15]``
     - center column, 19 pins, longest hop 1.9 um
   * - +16.9 ps
     - multiplier stage
     - ``u_mul.g_lane[13]`` ``stage1_gate_significand[2]`` to ``stage2_significand[13]``
     - north strip by bank 4, 17 pins, longest hop 1.4 um
   * - +17.6 ps
     - multiplier stage
     - ``u_mul.g_lane[4]`` ``stage1_significand[2]`` to ``stage2_significand[15]``
     - center column, 18 pins, longest hop 2.7 um
   * - +18.1 ps
     - accumulate read chain (a bank's select to the forward register)
     - ``u_bank7.select_accumulate`` to ``u_fwd.read_word[248]``
     - from bank channel 7 through the chain to the north strip by bank 3, 21 pins, longest hop 88.0 um
       (center column to the north strip)
   * - +18.3 ps
     - multiplier stage
     - ``u_mul.g_lane[2]`` ``stage1_significand[2]`` to ``stage2_significand[15]``
     - center column, 18 pins, longest hop 2.4 um
   * - +19.9 ps
     - adder stage
     - ``u_add.g_lane[9]`` ``stage1_swap`` to ``sum[17]``
     - center column, south
   * - +20.1 ps
     - multiplier stage
     - ``u_mul.g_lane[3]`` ``stage1_gate_significand[2]`` to ``stage2_significand[15]``
     - center column
   * - +21.7 ps
     - multiplier stage
     - ``u_mul.g_lane[5]`` ``stage1_gate_significand[0]`` to ``stage2_significand[15]``
     - center column
   * - +23.0 ps
     - multiplier stage
     - ``u_mul.g_lane[7]`` ``stage1_gate_significand[2]`` to ``stage2_significand[15]``
     - center column, north
   * - +24.1 ps
     - sum to bank write register
     - ``u_add.g_lane[0].u_lane.sum[21]`` to ``u_bank0.write_data[21]``
     - from the center column's south end to bank channel 0, 312 um west

.. list-table:: Ten worst hold endpoints at FF, mode func (sign-off, release run)
   :header-rows: 1

   * - Slack
     - Class
     - Path
     - Where it runs
   * - +8.5 ps
     - scan chain (flop to the next flop's scan input)
     - ``u_bank1.read_data[385]`` to ``u_bank1.read_data[130]`` SI
     - bank channel 1, 2.0 um
   * - +8.9 ps
     - scan chain
     - ``u_bank0.read_data[200]`` to ``read_data[202]`` SI
     - bank channel 0, 0.8 um
   * - +9.0 ps
     - scan chain
     - ``u_bank0.read_data[467]`` to ``read_data[457]`` SI
     - bank channel 0, 1.5 um
   * - +9.1 ps
     - scan chain
     - ``u_bank7.read_data[444]`` to ``read_data[443]`` SI
     - bank channel 7, 0.7 um
   * - +10.1 ps
     - scan chain
     - ``u_bank0.read_data[197]`` to ``read_data[217]`` SI
     - bank channel 0, 2.5 um
   * - +10.1 ps
     - scan chain
     - ``u_add.g_lane[4].u_lane.sum[3]`` to ``sum[4]`` SI
     - south strip by bank 3
   * - +10.3 ps
     - scan chain
     - ``u_bank0.read_data[192]`` to ``read_data[209]`` SI
     - bank channel 0
   * - +10.4 ps
     - scan chain
     - ``u_bank2.read_data[275]`` to ``read_data[281]`` SI
     - bank channel 2
   * - +10.4 ps
     - scan chain
     - ``u_bank1.select_drain`` to ``u_bank1.select_accumulate`` SI
     - bank channel 1
   * - +10.4 ps
     - scan chain
     - ``u_add.g_lane[10].u_lane.stage1_large[7]`` to ``u_mul.g_lane[10].u_lane.product_high[0]`` SI
     - south strip by bank 5

Mode shift: worst setup +5,645.5 ps at SS (``scan_in[14]`` to ``u_bank7.read_data[264]`` SI, across the
block at the 10 ns shift clock), worst hold +8.5 ps at FF, the same scan chain path as in func.

None of the classes that the plan watched most closely binds. The SRAM read to bank register paths, the
forwarding compare, the drain chain and the ports are not among the ten; the accumulate chain's worst is
fourth (+18.1 ps), with its 88 um hop from the center column to the forward register in the north strip,
and the sum bus to bank 0's write register, 312 um, is tenth (+24.1 ps).

What limits setup is the multiplier's second stage: seven of the ten are paths from a lane's first stage
significand registers to bit 13 or 15 of its second stage, 17 to 19 cells within 2 to 7 um of each other in
the center column. They are logic depth, not wire. What would move them: more SLVT on those cones (the
share is 23.93% of the 28% allowed, and the ECO's recovery stops at 24%), or moving part of the second
stage's reduction into the first stage, which is an RTL change and would break the freeze.

What limits hold is the scan chain: all ten are a flop's output into its neighbour's scan input, 0.7 to
2.5 um apart, whose hold rests only on the clock skew between the two flops' leaves. The 5,181 hold
buffers on scan inputs (section "Cells by kind") are what holds them at +8.5 ps; stitching the chains along
the tree's leaves would move them.

Margins given away: none by the ECO's cuts. The port register's move cost 0.4 ps of setup in the flow's
own timing (+5.9 to +5.5 ps), and sign-off reads +14.2 ps on the final layout.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit ``414d24f`` with an empty HOME passed in 988 s (16.5 minutes), on 15
cores that ran nothing else but the release run's sign-off, one single-threaded step at a time. It ran
sign-off's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing
and the ECO with the routed design's check, the early sign-off of the placed design, the floorplan and scan
check, and the proofs of ``synth.v`` against the RTL and of the ECO's netlist against ``synth.v``. Its
routed and ECO databases were bit for bit those of the release run, and the ECO's netlist was its
``final.v`` byte for byte.

::

  step                start     wall  result
  synth                   0       47  passed
  floorplan              47        5  passed
  equiv-synth            47       30  passed
  place                  52       79  passed
  check-floorplan       131       10  passed
  cts                   131       84  passed
  function                0      394  passed
  route                 215      432  passed
  signoff-early         394      371  passed
  eco                   647      186  passed
  netlist               833        1  passed
  flow-ci               833       15  passed
  equiv-layout          834      154  passed
  ci: all steps passed in 988 s

The specification aims CI at 30 minutes. The earlier figure of 2,861 s (commit ``b0d9b62``) came from a
machine that also ran a whole sign-off run and a layout build, where routing alone took 1,584 s against 432
s here. CI had been trimmed before this timing: the proof runs as two jobs beside the layout, the ECO's
netlist takes the place of the final views, and placement skips its channel usage report. Nothing more was
taken out, since the run is well under the aim.
