# UPC engine

`upc` is the un-permute and combine engine of an accelerator tile. It takes the expert array's output
rows in expert order, scales each row by its BF16 gate weight, adds it into its token's FP32 accumulator
in one of sixteen SRAMs, and sends each finished tile of 128 tokens to the vector unit in token order,
rounded to BF16. It is one flat hard macro on ASAP7, 765.666 by 129.600 um in the layouts of release 1.1, built for 847 ps
at the SS corner, with an APB register block on its own 10 ns clock.

![Final layout of release 1.1](doc/images/upc_routed.png)

The picture is the final layout of release 1.1 (run record "Release 1.1"; earlier: "Release 1.1, second
attempt"), supply nets hidden, drawn by `make readme-image` from that run's final DEF: the sixteen SRAMs (light rectangles) stand
in one row, 5.4 um north of the middle, as eight facing pairs under the signal wires on M5 to M7; each
bank's registers fill the channel between its pair, with the read registers and accumulate gates in bands
beside the read pins and the drain chain's gates in the south strip under the channel; the center column
holds the multipliers, adders and output buffer, with the row input and the refusal logic on the north edge
and the output on the south.

## Status

**Release 1.1 is commit `c1e1220`, and it is still the signed-off layout.** `make signoff` from a clean
clone of it ended **SIGNOFF PASS** (28 checks) and every own check passed: latency 9 cycles for every beat,
wire length (longest 149.1 um), SLVT 23.99%, clock, scan, four-state, both equivalence proofs, floorplan (run
record "Release 1.1"). Sign-off's `--release` run on that layout failed its record check only, against the
second attempt's record, which was then committed; no release run has been made against the present record.

**Open since release 1.1.** Bench run `stale_config` found that after a short `rst_n` the engine could open
`in_ready`, and start a drain, on a configuration older than one already written. Commit `5be74d3` repairs
the RTL, and the outline is now held at release 1.1's die and pins. The run passes on the repaired RTL at 16
and 8 lanes and in the four-state simulator, with sign-off's lock, design, bench and coverage checks and the
latency check (30,444 beats, all exactly 9 cycles). No layout of the repaired RTL has closed yet (run record
"Layout of the repaired RTL"). A release attempt, `make signoff` in a clean clone of `04dfc2e`, ended SIGNOFF FAIL
on setup at SS (-2.4 ps on the path from `out_ready` to the output clock gate) and on clock pin slew at TT
(161.2 ps at one register that repair had moved from its leaf buffer), and every own check but the wire
length (15 nets over 150 um) passed. The flow at `6e0e9d9` leaves no net over 150 um and passes sign-off's
clocks check, but sign-off's slack check reads -9.1 ps on the same `out_ready` path. `signoff/pending` lists both misses.

Every figure in the table comes from the release run of release 1.1, `make signoff` in a clean clone of
commit `c1e1220` with `build/` linked to an empty folder (run record "Release 1.1"), unless the row names
another run.

| Target | Specification | Measured | Run and source | State |
|---|---|---|---|---|
| Accept-to-write latency | at most 10 cycles | every one of 30,379 beats of the ten bench runs of release 1.1 written exactly 9 cycles after acceptance (exactly 10 at 8 lanes, by `make check-latency LATENCY_LANES=8` on the same RTL); on the repaired RTL all 30,444 beats of the eleven runs exactly 9, and all 30,412 at 8 lanes exactly 10 (working folder) | `make check-latency` | met |
| Throughput, long workload | 1 beat per cycle | 1.0 on the long workload and with one expert per token | sign-off: bench | met |
| Main clock at SS, with OCV | 847 ps | worst setup +2.9 ps at SS (+42.5 at TT, +62.5 at FF), on the accumulate chain from bank 7 to `u_fwd.read_word[202]` | sign-off: slack | met |
| Hold, both modes, every corner | met | worst hold +9.6 ps at FF in func and in shift (a scan chain hop), +23.4 ps at SS, +15.9 ps at TT | sign-off: slack | met |
| Path from the row inputs to `in_ready` | within both row budgets, no exception | +4.7 ps at SS in sign-off; +4.3 ps at placement | sign-off: slack; placement report of the flow | met |
| SLVT share | at most 28% | 23.99% of 96,906 cells; no register in SLVT | `make check-vt` | met |
| Wire length between drivers | at most 150 um | no net over 150 um; longest 149.1 um (`net18738`) | `make check-wire-length` | met |
| Clock pin slew at TT | at most 60 ps | 52.4 ps, at `u_bank3.read_data[463]`; no pin over the limit | sign-off: clocks | met |
| Clock tree | SRAMs one buffer early | every SRAM clocked at least 37.2 ps before its registers at SS and 21.1 ps at FF | `make check-clock` | met |
| Outline and utilization | about 6:1, 56% | die 765.666 x 129.600 um (99,230 um2), held from release 1.1 on; core 763.51 x 127.44 um (5.99:1); 56.0% at synthesis, 60.5% placed | `make check-floorplan` | met |
| Die area (goal) | at most 99,500 um2 | 99,230 um2 | sign-off: goals | met |
| Cells | about 80,000 placed | 68,510 synthesized; 96,906 standard cells without taps in the final layout (105,647 with taps, end caps and SRAMs) | `make cell-kinds` | 21% over the plan's first estimate, planned size corrected in the plan |
| Equivalence of the last netlist | proved | `final.v` equal to `synth.v`, and `synth.v` to the RTL (exit 0 in both jobs) | `make equiv` | met |
| Scan | chains shift | 32 chains shift 17,422 flops, lengths 78 to 603 | `make check-scan` | met |
| Four-state start | no unknown outputs, `in_ready` known with an unknown idle header | no unknown control output after reset, no unknown output after its first transfer | `make check-four-state` | met |
| Static IR drop | at most 3% per rail | 1.75% on `VDD`, 2.08% on `VSS` | sign-off: ir | met |
| Power at TT, long workload | reported | 190.3 mW (SRAMs 133.1 mW, an estimate) | sign-off: power | reported |
| Coverage | 90% of lines and branches | sign-off's coverage check passed; 99.07% of lines (641 of 647), 98.30% of branches (231 of 235) on the RTL of `2e6b13e` | sign-off: coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 caught (2 set aside), 19 of 20 control (1 equivalent); the three survivors of release 1.0 | sign-off: mutants | met |
| CI | about 30 minutes | 421 s from a clean clone of `c5ab83d` with an empty HOME (1,592 s at `2d3a461` beside other runs, 812 s at `c1e1220`) | `.ci/run` | met |

`signoff/pending` lists the setup and wire length misses of the repaired RTL's layouts. The block
note (`doc/block_note.rst`) gives the Vt mix, wire length, throughput, latency, power, IR drop and cells of
release 1.1's layout, and the integration notes the ports, budgets, clocks and views.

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

### What changed since release 1.1

- **Configuration after `rst_n`.** A configuration request raised before the clear sweep ended is
  acknowledged without effect and the configuration is asked for again, so `in_ready` opens, and drains
  start, on the configuration that the pclk domain holds after the sweep (bench run `stale_config`).
- **The outline is held at release 1.1's** die, core, macro row and pins, and the floorplan and abstract
  checks fail when they differ.
- **Flow:** loads off the `in_ready` path leave its port nets after setup repair, so hold repair can pad the
  input stage's registers, and the chain select registers hang on their bank taps (run record "Layout of
  the repaired RTL").

### RTL freeze

The RTL is frozen again at commit `5be74d3`, the last that changed `rtl/` or `design.json`, because bench run
`stale_config` failed on release 1.1's RTL. Release 1.0 froze it at `d9c7eac` and release 1.1 at `73dc268`.
The outline is held at release 1.1's: the floorplan sets the die, core and macro row as figures and places
every pin from the pin table of release 1.1's abstract (plan, section "RTL freeze").

### Known weaknesses

Found by reasoning, by probes or by the runs, and not yet answered:

- Setup margins are thin: +2.9 ps at SS on the accumulate chain and +4.7 ps on the path from the row inputs
  to `in_ready`, whose cells are kept from placement on, so later repair cannot win more there. The first
  layout of the repaired RTL missed setup on the same chains (run record "Layout of the repaired RTL").
- The wire length limit is met with little room: the longest net is 149.1 um. The
  first release attempt left four clock nets over the limit, whose tree buffers stood in the south strip up
  to 140 um from their registers; nothing in the flow keeps a tree's buffers near their registers, and a
  repair of long clock nets in the tree stage unbalanced the tree and was taken out.
- OpenROAD's detailed route check of the written DEFs left 22 end-of-line keep-outs on the first
  attempt's `final.def` that lie 0.25 nm inside the LEF's rule, which the router reads on its 1 nm grid,
  and 13 markers that the judgement on merged metal does not read. The router's own check finds none, on
  the release layout too.
- 5,032 of the 9,248 hold buffers pad scan inputs in the release layout, because the chains are stitched by location
  before the clock tree exists. Stitching along the tree's leaves was not tried.
- The router's timer derates the reference register's arrival differently from sign-off's at output
  ports; the flow restates `in_ready`'s budgets for it, and the other output ports keep the router's
  stricter reading. The views' sessions do not restate them, so their printed worst slack is `in_ready`'s
  in the router's reading (-64.6 ps setup at SS, -22.1 ps hold at FF), not a miss in sign-off's.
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

In a fresh clone of commit `c1e1220` with an empty HOME, `.ci/run` passed in 812 s (13.5 minutes) on 15
cores, beside the two sign-off runs of the third attempt at release 1.1 on the same commit. Its flow check
read the same slack as that run's final reports (+3.5 ps setup and +23.2 ps hold at SS, +190.0 ps and +9.9
ps at FF). Each step's wall time, in seconds from
the start of CI:

| Step | Start | Wall time |
|---|---|---|
| latency check at 16 lanes (`latency`) | 0 | 12 |
| synthesis (`synth`) | 0 | 47 |
| floorplan | 47 | 7 |
| proof of `synth.v` against the RTL (`equiv-synth`) | 47 | 34 |
| placement | 54 | 92 |
| floorplan and scan check (`check-floorplan`) | 146 | 11 |
| clock tree | 146 | 87 |
| sign-off's function checks (`function`) | 0 | 368 |
| routing | 233 | 328 |
| early sign-off (`signoff-early`) | 368 | 241 |
| ECO | 561 | 129 |
| ECO netlist | 690 | 1 |
| routed design's check (`flow-ci`) | 690 | 14 |
| proof of the ECO's netlist (`equiv-layout`) | 691 | 120 |

Routing, the ECO and the last proof make the critical path. On a machine without the locked copy of the
specification's limits, sign-off's lock check is N/A.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in Verilator, with each beat's latency from acceptance to write |
| `make sim-four-state`, `make sim-lanes8` | the bench in the four-state simulator, and on a copy of the RTL at 8 lanes |
| `make model` | the Murphi models of tiles and pipeline (outside CI) |
| `make synth floorplan place cts route eco final gds` | the flow stages, each saved in `build/upc/` and redone only when an input's content changes; the final views come from the ECO (`FINAL_FROM=route` takes the routed database) |
| `make eco` | the scripted ECO on the routed database: threshold voltage recovery, one round of repair, the repair on extracted wires |
| `make build/upc/eco.v` | the netlist of the ECO's database, the same file as `final.v`, without the final views (as CI proves it) |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run (about three hours; its routing check alone took 9,029 s in the release run of release 1.1) and the project's own checks: Vt share, wire length, clock skew and insertion, scan shift, four-state, latency, equivalence, floorplan on the final layout (outside CI) |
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
