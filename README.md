# UPC engine

`upc` is the un-permute and combine engine of an accelerator tile. It takes the expert array's output
rows in expert order, scales each row by its BF16 gate weight, adds it into its token's FP32 accumulator
in one of sixteen SRAMs, and sends each finished tile of 128 tokens to the vector unit in token order,
rounded to BF16. It is one flat hard macro on ASAP7, 765.666 by 129.600 um since release 1.1, built for 847 ps
at the SS corner, with an APB register block on its own 10 ns clock.

![Final layout of release 1.2](doc/images/upc_routed.png)

The picture is the final layout of release 1.2 (run record "Release 1.2"), supply nets hidden, drawn by
`make readme-image` from that run's final DEF: the sixteen SRAMs (light rectangles) stand
in one row, 5.4 um north of the middle, as eight facing pairs under the signal wires on M5 to M7; each
bank's registers fill the channel between its pair, with the read registers and accumulate gates in bands
beside the read pins and the drain chain's gates in the south strip under the channel; the center column
holds the multipliers, adders and output buffer, with the row input and the refusal logic on the north edge
and the output on the south.

## Status

**Release 1.2 is commit `7480398`, and it is the signed-off layout.** `make signoff` from a clean clone of
it, with `build/` linked to an empty folder, ended **SIGNOFF PASS** (28 checks, with `--record`) and every
own check passed on the same layout: latency 9 cycles for every beat (10 at 8 lanes), wire length
(longest 149.1 um), SLVT 18.57%, clock, scan, four-state, both equivalence proofs, floorplan (run record
"Release 1.2"). Its views keep release 1.1's die and every pin where release 1.1 put it. Release 1.1
(`c1e1220`) is the signed-off layout of the RTL before the repair below.

Release 1.2 carries the RTL repair for bench run `stale_config`: after a short `rst_n` the engine could open
`in_ready`, and start a drain, on a configuration older than one already written. Commit `5be74d3` repairs
it and freezes the RTL again; the run fails on release 1.1's RTL and passes on the repaired one at 16 and
8 lanes and in the four-state simulator. The layout is a new run from synthesis, so no ECO patch or metal
change of an earlier layout is part of it. `signoff/pending` is empty. No `--release` run has been made
against the record of release 1.2.

Every figure in the table comes from the release run of release 1.2, `make signoff` in a clean clone of
commit `7480398` with `build/` linked to an empty folder (run record "Release 1.2"), unless the row names
another run.

| Target | Specification | Measured | Run and source | State |
|---|---|---|---|---|
| Accept-to-write latency | at most 10 cycles | every one of 30,444 beats of the eleven bench runs written exactly 9 cycles after acceptance; all 30,412 at 8 lanes exactly 10 (`make check-latency LATENCY_LANES=8` in the same clone) | `make check-latency` | met |
| Throughput, long workload | 1 beat per cycle | 1.0 on the long workload and with one expert per token | sign-off: bench | met |
| Main clock at SS, with OCV | 847 ps | worst setup +4.5 ps at SS (the path from `in_token[2]` to `in_ready`), +15.7 ps at the worst register end (bank 0's drain chain); +42.0 ps at TT, +61.9 ps at FF | sign-off: slack | met |
| Hold, both modes, every corner | met | worst hold +7.7 ps at FF in func and in shift (a scan chain hop), +26.8 ps at SS, +16.3 ps at TT | sign-off: slack | met |
| Path from the row inputs to `in_ready` | within both row budgets, no exception | +4.5 ps at SS in sign-off | sign-off: slack | met |
| SLVT share | at most 28% | 18.57% of 98,405 cells; no register in SLVT | `make check-vt` | met |
| Wire length between drivers | at most 150 um | no net over 150 um; longest 149.1 um (`net35087`) | `make check-wire-length` | met |
| Clock pin slew at TT | at most 60 ps | 59.3 ps, at `u_bank3.read_data[415]`; no pin over the limit | sign-off: clocks | met |
| Clock tree | SRAMs one buffer early | every SRAM clocked at least 34.6 ps before its registers at SS and 18.1 ps at FF | `make check-clock` | met |
| Outline and utilization | about 6:1, 56% | die 765.666 x 129.600 um (99,230 um2), held from release 1.1 on with every pin; core 763.51 x 127.44 um (5.99:1); 56.0% at synthesis | `make check-floorplan` | met |
| Die area (goal) | at most 99,500 um2 | 99,230 um2 | sign-off: goals | met |
| Cells | about 80,000 placed | 68,059 synthesized; 98,405 standard cells without taps in the final layout (107,146 with taps, end caps and SRAMs) | `make cell-kinds` | 23% over the plan's first estimate, planned size corrected in the plan |
| Equivalence of the last netlist | proved | `final.v` equal to `synth.v`, and `synth.v` to the RTL (exit 0 in both jobs) | `make equiv` | met |
| Scan | chains shift | 32 chains shift 17,424 flops, lengths 78 to 603 | `make check-scan` | met |
| Four-state start | no unknown outputs, `in_ready` known with an unknown idle header | no unknown control output after reset, no unknown output after its first transfer | `make check-four-state` | met |
| Static IR drop | at most 3% per rail | 1.78% on `VDD`, 1.96% on `VSS` | sign-off: ir | met |
| Power at TT, long workload | reported | 188.3 mW (SRAMs 133.1 mW, an estimate) | sign-off: power | reported |
| Coverage | 90% of lines and branches | sign-off's coverage check passed; 99.07% of lines (641 of 647), 98.30% of branches (231 of 235) on the RTL of `2e6b13e` | sign-off: coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 caught (2 set aside), 19 of 20 control (1 equivalent); the three survivors of release 1.0 | sign-off: mutants | met |
| CI | about 30 minutes | 1,176 s from a clean clone of `7480398` with an empty HOME, beside the release run's sign-off (421 s at `c5ab83d`) | `.ci/run` | met |

The block note (`doc/block_note.rst`) gives the Vt mix, wire length, throughput, latency, power, IR drop
and cells of release 1.2's layout, and the integration notes the ports, budgets, clocks and views, from the
same run.

### What changed from release 1.0

- **Refusal at the row input.** `in_ready` is the registered readiness and not (`in_valid` and a match of
  `in_token` and `in_chunk` with the beat one edge ahead, the beat W-2 edges ahead, or the acceptance
  limit of the tile that the beat would enter). Every accepted beat issues at the next edge, the input
  register has one entry, the fill tile flips at the acceptance of an `in_end` beat, and a finished tile
  takes no beat until its drain starts (design review DR-10 to DR-14). APB 0x020 counts refused cycles.
- **The path from the row inputs to `in_ready`.** Its logic is built apart in synthesis
  (`upc_in_ready`), its pins stand within 6 um of each other, and the flow keeps its cells and nets once
  placed and gives `in_ready`'s budgets against the inputs' launch after the tree (run record "Row input
  to in_ready").
- **M6 straps left out over the SRAM read pin bands**, a fourth attempt at the long accumulate hops (run
  record "M6 straps over the read pin bands").
- **The router's check against OpenROAD's detailed route check**: `make drc-check` and
  `make drc-check-def` (run record "Router check against OpenROAD's detailed route check").
- **Leaf clock buffers in their registers' regions.** A tree buffer whose registers all stand in one band
  of the floorplan joins that region, so that legalization keeps it beside them; the second release attempt
  failed sign-off's clock pin slew at TT because four such buffers stood up to 127 um away (run record
  "Release 1.1, second attempt").
- CI runs the latency check beside the function checks.

### What changed in release 1.2

- **Configuration after `rst_n`.** A configuration request raised before the clear sweep ended is
  acknowledged without effect and the configuration is asked for again, so `in_ready` opens, and drains
  start, on the configuration that the pclk domain holds after the sweep (bench run `stale_config`).
- **The outline is held at release 1.1's** die, core, macro row and pins, and the floorplan and abstract
  checks fail when they differ.
- **Flow:** loads off the `in_ready` path leave its port nets after setup repair, so hold repair can pad the
  input stage's registers, and the chain select registers hang on their bank taps. The output clock gate's
  enable gets a copy of its own of the logic from `out_ready`, beside the gate. The repair on routed wires
  times with every wire derated by 1.20 over the constraints, calibrated against sign-off's reading of one
  build, and aims at 10 ps of setup at SS. The ECO gives a larger size to tree buffers whose registers'
  clock pins read over 64 ps at SS (run record "Layout of the repaired RTL").

### RTL freeze

The RTL is frozen again at commit `5be74d3`, the last that changed `rtl/` or `design.json`, because bench run
`stale_config` failed on release 1.1's RTL. Release 1.0 froze it at `d9c7eac` and release 1.1 at `73dc268`.
The outline is held at release 1.1's: the floorplan sets the die, core and macro row as figures and places
every pin from the pin table of release 1.1's abstract (plan, section "RTL freeze").

### Known weaknesses

Found by reasoning, by probes or by the runs, and not yet answered:

- Setup margins are thin on the path from the row inputs to `in_ready`, whose cells are kept from
  placement on, so later repair cannot win more there.
- The router reads long wires, the clock trunk's above all, faster than sign-off, by up to 32 ps at a
  setup end on one build. The flow's wire derate of 1.20 was calibrated on that build alone; on it the
  router still read three ends up to 9.2 ps better than sign-off. A clock-only derate matched sign-off
  better on that build (at most 6.6 ps better) and was not taken into a layout. The cause inside the two
  extractions was not found (run record "Layout of the repaired RTL", section "Sign-off's reading of
  routed wires").
- The repair on routed wires stops short of a large aim: aiming at 15 or 30 ps on the constraints' wires,
  it reached +13.5 and +12.3 ps at the register ends.
- The wire length limit is met with little room: the longest net is 149.1 um, and the first release
  attempt of the repaired RTL left 15 nets over it. Only tree buffers whose sinks all stand in one region
  are kept beside them; the others can still be legalized far from their registers.
- Clock margins are thin in release 1.2: clock pin slew at TT 59.3 ps (limit 60) on the leaves of bank 3's
  read band, whose slew comes mostly from their wires (resizing the six worst leaves took the worst pin
  from 61.8 to 59.0 ps in the router's reading), and port register skew of `clk` at SS 39.2 ps (bar 42.35) at
  `u_drain.count_tile_out`. Hold at FF is +7.7 ps, 1.9 ps below release 1.1's.
- OpenROAD's detailed route check of the written DEFs left 22 end-of-line keep-outs on the first
  attempt's `final.def` that lie 0.25 nm inside the LEF's rule, which the router reads on its 1 nm grid,
  and 13 markers that the judgement on merged metal does not read. The router's own check finds none, on
  the release layout too.
- 5,295 of the 8,525 hold buffers pad scan inputs in the release layout of release 1.2 (run record "Release
  1.2", section "Cells by kind"), because the chains are stitched by location before the clock tree exists.
  Stitching along the tree's leaves was not tried.
- The router's timer derates the reference register's arrival differently from sign-off's at output
  ports; the flow restates `in_ready`'s budgets for it, and the other output ports keep the router's
  stricter reading. The views' sessions do not restate them, so their printed worst slacks (-58.3 ps setup at SS,
  -25.4 ps hold at FF in release 1.2's views) are the router's reading, not a miss in sign-off's.
- Sign-off's bench checks the token refusal only from the words taken at the output; the exact check is
  in the latency probe, which sign-off does not run. The probe reaches `u_bankN.op` beside the names that
  the RTL offers it.
- The word refusal cannot fire at 8 lanes, because readiness is low in the cycle after an acceptance, so
  mutants of it are caught only at 16 lanes, which is what sign-off runs.
- The ECO's move of a far port register is checked only by the equivalence proof and the clock check.
- The wire length check measures a load that no wire of its net touches to the nearest point of the
  net's wires plus the gap, instead of failing it; opens are left to sign-off's LVS and the router's
  checks.
- The RTL's assertions hold from a zero start, which is how sign-off runs the RTL. From a random start
  they can fire in the cycles before the reset synchronizer has asserted the logic reset.
- After `presetn`, the APB side waits seven idle `pclk` cycles before it sends the defaults. By the
  handshake's timing (plan, section "Clocking") this covers an acknowledge raised before the reset only
  while the `clk` period is under 2.66 `pclk` periods, so the interface specification allows no more. At
  2.66 to 3 `pclk` periods, an acknowledge of a CONTROL or TOKEN_COUNT write cut off by `presetn` can be
  taken for the defaults', and the `clk` domain keeps the written configuration while the registers read
  their reset values. A simulation outside the bench showed this at `clk` = 30 ns with edges that coincide
  with `pclk`'s, and not at 29.999 ns. By reasoning, a request sent soon after could be taken for
  acknowledged as well, and a counter read could then wait without end; no simulation showed that. Waiting
  nine idle cycles would cover three `pclk` periods. The RTL is frozen and was not changed.
- The APB read tag never decides an outcome at the normal clock ratio, because the recovery wait after
  `presetn` alone already discards a stale response. No failing case exercises the tag.
- Figures on paths through an SRAM rest on a typical-only model and are estimates.
- Three mutants survive. Reading the RTL (not a proof) shows why no test reaches them: the valid bits of
  the multiplier's and the adder's first stage held at 1 change only which cycles their clock gates open,
  and `token_count != 0` held at 1 is true for every token count that the registers accept (1 to 128).

## Using it

You need the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design
off), the team's synthesis, layout, simulation and equivalence tools (versions and the step each runs
are in the notes "Team tools" in `tools/`), OpenROAD, Verilator, KLayout, Python 3 and GNU make, with the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `rumur` (Debian package) runs the protocol
models.

The test command, which CI runs, is:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants), the latency check at 16 lanes,
the flow at full size from
synthesis through detailed routing and the ECO with the routed design's check, the early sign-off of the placed
design, the floorplan and scan check, and the equivalence proof of the ECO's netlist. Each step runs in a make
of its own as soon as the steps that write what it reads are done, so the function checks run beside the
layout from the start, the proof of `synth.v` against the RTL beside the floorplan and placement, and the
floorplan check and the early sign-off (once the function checks are done) beside the clock tree and routing.
The layout stages keep their order and 8 threads. Every step prints when it started and its wall time
(`ci: route passed in N s`), and a table of all steps ends the output.

CI writes no final views. The netlist that it proves against `synth.v` is written from the ECO's database by
the same command as `final.v`, and is `final.v` byte for byte (checked on builds E and H and on the release
run). CI also leaves out the channel usage report of placement (`LAYOUT_REPORTS=0`), which runs after the
placed database is written, and gives sign-off 4 cores beside the 8 of the layout. The layout is the same as
in any other build.

In a fresh clone of commit `7480398` with an empty HOME, `.ci/run` passed in 1,176 s (19.6 minutes) on 15
cores, beside the sign-off run of release 1.2 on the same commit. Its flow check read the same slack as that
run's final reports (+3.9 ps setup and +25.9 ps hold at SS, +194.2 ps and +7.7 ps at FF). Each step's wall
time, in seconds from the start of CI:

| Step | Start | Wall time |
|---|---|---|
| latency check at 16 lanes (`latency`) | 0 | 7 |
| synthesis (`synth`) | 0 | 21 |
| floorplan | 21 | 2 |
| proof of `synth.v` against the RTL (`equiv-synth`) | 21 | 18 |
| placement | 23 | 47 |
| floorplan and scan check (`check-floorplan`) | 70 | 5 |
| clock tree | 70 | 54 |
| sign-off's function checks (`function`) | 0 | 275 |
| routing | 124 | 182 |
| early sign-off (`signoff-early`) | 275 | 165 |
| ECO | 306 | 830 |
| ECO netlist | 1136 | 1 |
| routed design's check (`flow-ci`) | 1136 | 10 |
| proof of the ECO's netlist (`equiv-layout`) | 1137 | 39 |

The ECO, whose repair on extracted wires aims at 10 ps of setup on derated wires, makes most of the
critical path. On a machine without the locked copy of the
specification's limits, sign-off's lock check is N/A.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in Verilator, with each beat's latency from acceptance to write |
| `make sim-four-state`, `make sim-lanes8` | the bench in the four-state simulator, and on a copy of the RTL at 8 lanes |
| `make model` | the Murphi models of tiles and pipeline (outside CI) |
| `make synth floorplan place cts route eco final gds` | the flow stages, each saved in `build/upc/` and redone only when an input's content changes; the final views come from the ECO (`FINAL_FROM=route` takes the routed database) |
| `make eco` | the scripted ECO on the routed database: threshold voltage recovery, up to four rounds that cut long routed nets, larger tree buffers where clock pins read over 64 ps at SS, the repair on extracted wires on derated wires |
| `make build/upc/eco.v` | the netlist of the ECO's database, the same file as `final.v`, without the final views (as CI proves it) |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run (about two hours; its routing check alone took 5,149 s in the release run of release 1.2) and the project's own checks: Vt share, wire length, clock skew and insertion, scan shift, four-state, latency, equivalence, floorplan on the final layout (outside CI) |
| `make flow-ci` | the check of the ECO's routed database for unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets, router violations and slack |
| `make signoff-early` | sign-off's early checks on the placed design |
| `make checks` | the project's own checks (Vt, wire length, clock, scan, four-state, latency); `make check-latency LATENCY_LANES=8` runs the latency check at 8 lanes |
| `make drc-check`, `make drc-check-def` | the router's rule check of the routed and final databases in the flow's own session, and OpenROAD's check of the written DEFs with each marker judged again on merged metal (about 9 minutes and 20 GB a DEF); `UPC_BUILD` and `DRC_OUT` take another build |
| `make equiv` | proves the last netlist of the flow equal to the RTL |
| `make cell-kinds` | the cells of a final layout by kind (synthesis, registers, clock tree, port buffers, repair by purpose, hold buffers, taps, SRAMs; fillers apart) with area and share, and the hold buffers by the endpoints that they pad; `KINDS_DEF` and `KINDS_NETLIST` name another build's layout and synthesized netlist |
| `make worst-paths` | the ten worst setup endpoints at SS and hold endpoints at FF of mode func and the worst of mode shift in a sign-off run (`PATHS_TIMING`, its timing folder), each with its class and where it runs in the layout (`PATHS_DEF`) |
| `make equiv-synth`, `make equiv-layout` | the two jobs of `make equiv` one at a time, as CI runs them; the second takes its netlist from `EQUIV_NETLIST` |

`build/` is meant to be a link to a folder outside the checkout, for example `/var/cache/upc-build`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, the integration notes, the block note, the protocol models' notes |
| `rtl/`, `sim/` | the RTL, and simulation models of the SRAM and the clock gate cell |
| `tb/`, `tests/cases/`, `model/` | the testbench, its generated cases, the reference model and case generator, the Murphi models |
| `constraints/` | the SDC of the functional and scan shift modes |
| `flow/` | the layout flow library and its make stages |
| `tools/` | everything that names the team tools |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
