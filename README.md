# UPC engine

`upc` is the un-permute and combine engine of an accelerator tile. It takes the expert array's output
rows in expert order, scales each row by its BF16 gate weight, adds it into its token's FP32 accumulator
in one of sixteen SRAMs, and sends each finished tile of 128 tokens to the vector unit in token order,
rounded to BF16. It is one flat hard macro on ASAP7, 767.448 by 129.600 um, built for 847 ps at the SS
corner, with an APB register block on its own 10 ns clock.

![Final layout of release 1.0](doc/images/upc_routed.png)

The picture is the final layout of release 1.0 (the release run below), supply nets hidden, drawn by
`make readme-image` from that run's final DEF: the sixteen SRAMs (light rectangles) stand in one row,
5.4 um north of the middle, as eight facing pairs under the signal wires on M5 to M7; each bank's
registers fill the channel between its pair, with the read registers and accumulate gates in bands beside
the read pins and the drain chain's gates in the south strip under the channel; the center column holds
the multipliers, adders and output buffer, with the row input on the north edge and the output on the
south.

## Status

**Not signed off.** Release 1.0 is commit `414d24f`. The sign-off command passes it: the release run's
whole sign-off run ended **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record N/A), both modes at SS, TT and FF. Two targets of the specification that the command does not judge
are **missed**, and the project's own checks fail on them in the same run: 4 routed nets run over 150 um
between drivers (longest 158.2 um), and beats that are held or wait for their token's release take more
than the 10 cycles from acceptance to write-back (up to 17 held, up to 429 waiting for a release). Both
are listed in `signoff/pending` with their causes. Every other own check passed on the same layout.

Every figure below comes from one run, the **release run**: `make signoff` in a clean clone of commit
`414d24f`, with `build/` linked to an empty folder, which built every stage from synthesis to GDS (the
final layout, `build/upc/`), ran `signoff run signoff/upc.toml -D layout=upc -j 12 --record` on it to its
end (folder `build/signoff/upc.full`) and the project's own checks beside it; then `make views` in that
build (run record "Release 1.0", which compares its figures with this file's before it). "Sign-off" in
the table names that sign-off run, and `make ...` an own check in the same build. Only the CI row comes
from another run, which it names.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Main clock at SS, with OCV | 847 ps | worst setup slack +14.2 ps in func at SS (+134.7 ps at TT, +187.2 ps at FF) | sign-off: slack | met |
| Hold at FF, both modes | met | +8.5 ps at FF in func and in shift; +28.3 ps at SS and +15.8 ps at TT | sign-off: slack | met |
| Clock pin slew at TT | at most 60 ps (sign-off's bar on ASAP7) | 53.4 ps, no clock pin of 17,691 over | sign-off: clocks | met |
| Port register skew | at most 42.35 ps (sign-off's bar) | `clk` 30.8 ps at SS, 31.3 ps at TT, 31.0 ps at FF, none of 850 port registers over | sign-off: clocks | met |
| Throughput, long workload | 1 beat per cycle | 1.0000 (one expert per token: 1.0000) | sign-off's bench, figure `bench_beats_per_cycle` | met on RTL |
| Accept-to-write latency | at most 10 cycles | 9 cycles on every beat of the workload runs; held beats up to 17 (`hazards`), beats that wait for their token's release up to 429 (`model_cases`); 5 of 10 bench runs over 10 | `make check-latency` | **missed** |
| Die area (goal) | at most 99,500 um2 | 99,461 um2 (767.448 x 129.600 um) | sign-off: goals | met |
| Outline and utilization | about 6:1, 56% | core 765.29 x 127.44 um (6.01:1); 56.0% at synthesis, 58.9% placed, 60.7% in the final layout | `make check-floorplan` on the final DEF; flow logs | met |
| SLVT share | at most 28% | 23.93% of 100,326 cells; no register and none of the 4,184 SRAM input registers in SLVT | `make check-vt` | met |
| Wire length between drivers | at most 150 um | 4 routed signal nets over 150 um, longest 158.2 um | `make check-wire-length` | **missed** |
| Clock tree | SRAMs one buffer early | every SRAM clocked at least 42.3 ps before its registers at SS and 24.2 ps at FF | `make check-clock` | met |
| Static IR drop | at most 3% per rail | 1.05% on VDD (7.34 mV), 1.10% on VSS (7.71 mV), each rail fed over its 108 pin shapes on M9 | sign-off: ir | met |
| Power at TT | reported | 188.6 mW on the long workload (SRAMs 133.1 mW, an estimate) | sign-off: power | reported |
| DRC and LVS | no class beyond a stock block's; LVS clean | DRC passed (markers only in the 15 rules that stock blocks break too, the deck on 201 of 1,001 windows); LVS passed: no open among 105,430 nets, no short, wells tied to taps (metal traced to the cells' pins, the kit having no LVS deck) | sign-off: drc, lvs | met |
| Routing | no violation, no overflow | no open, short or rule violation among 105,428 signal nets; no global routing cell over capacity | sign-off: routing; flow logs | met |
| Cells | about 80,000 placed | 68,742 synthesized, 100,326 standard cells in the final layout without taps (109,067 with taps, end caps and SRAMs) | `make cell-kinds` | 25% over the plan's first estimate, within the specification's ceiling of 160,000; planned size corrected in the plan |
| Coverage | 90% of lines and branches | 99.06% of lines (634 of 640), 98.31% of branches (232 of 236); no exclusion (sign-off leaves out 5 points in constant functions) | sign-off: coverage; also in CI | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off: mutants; also in CI | met, three survivors listed below |
| Equivalence of the last netlist | proved | `final.v` proved equal to `synth.v`, and `synth.v` to the RTL (exit 0 in both jobs, `scan_en` held at 0); sign-off's equiv and rtl checks passed too | `make equiv`; sign-off: equiv, rtl | met |
| Scan | chains shift | 32 chains shift 17,666 flops, lengths 78 to 619 | `make check-scan` | met |
| Four-state start | no unknown outputs | no unknown control output after reset, no unknown output after its first transfer | `make check-four-state` | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all written and read back; LEF of 706 pins, 767.448 x 129.600 um, M1 to M7 obstructed over the whole block; each corner's timing model in a session of its own (setup +5.5 ps at SS, hold +9.4 ps at FF there) | `make views` in the release run | written |
| CI | about 30 minutes | 988 s from a fresh clone with an empty HOME (steps below) | `.ci/run` at commit `414d24f` | met |

Open items are listed with their figures in `signoff/pending`. The closure record (run record "Closure")
gives the final layout's stages, cells by kind and worst paths, and the block note (`doc/block_note.rst`)
the Vt mix, wire length, throughput, latency, power and IR drop.

### RTL freeze

The RTL is frozen at commit `d9c7eac`, the last that changed `rtl/` or `design.json`; no run since called
for an RTL change. Later RTL changes need a reason from a report, a review or a failing test, named in
the commit. The frozen RTL gives a die of 767.448 x 129.600 um (99,461 um2, within the specification's
goal of 99,500) and a core of 765.29 x 127.44 um (6.0:1), with utilization of 56.0% at synthesis (cells
and macros), 58.9% placed and 60.7% in the final layout. The plan document gives the same figures in its
section "RTL freeze".

### Known weaknesses

Found by reasoning, by probes or by the runs, and not yet answered:

- 4 routed nets run over 150 um between drivers (longest 158.2 um): accumulate read hops between
  neighbouring channels whose routes jog over the macros for a free M6 track, where the ECO's cut finds
  no site. Three attempts were made (run records "Third pass" and "Bands across the macro row").
- Beats that are held for a repeated word or bank take up to 17 cycles from acceptance, and beats that
  wait for their token's release have no bound (up to 429 cycles in bench run `model_cases`); the
  specification asks for 10. The frozen RTL accepts such beats and holds them in the input register.
- 5,181 hold buffers pad 3,700 of the 17,666 scan inputs (1.4 each), because the chains are stitched by
  location before the clock tree exists and neighbours hang on different leaves (run record "Closure").
  Stitching along the tree's leaves was not tried.
- The ECO's first move of a far port register (commit `d0321cd`) hung it on a gated clock; the
  equivalence proof of the final netlist found it in the first release attempt. The ECO now keeps a moved
  register on its own clock gate or port, and the proof passes, but the move itself is checked only by
  that proof and the clock check.
- OpenROAD's own design rule check of detailed routes (`drt::check_drc`), run by hand on the final DEF
  of the release run in the strip from x 212 to 348 um, reported 321 markers (end-of-line keep-out, metal
  and corner spacing, minimum width on M1 to M6), 307 of them already in the routed DEF before the ECO.
  The router's own check reports none on the same databases, and sign-off's routing check passed. The
  markers were not looked into further, and the rest of the die was not probed.
- The wire length check measures a load that no wire of its net touches to the nearest point of the
  net's wires plus the gap, instead of failing it; opens are left to sign-off's LVS and the router's
  checks.
- The RTL's assertions hold from a zero start, which is how sign-off runs the RTL. From a random start
  they can fire in the cycles before the reset synchronizer has asserted the logic reset.
- The APB read tag never decides an outcome at the normal clock ratio, because the recovery wait after
  `presetn` alone already discards a stale response. No failing case exercises the tag.
- The bound of 17 cycles for beats that wait for no release comes from a search over the plan's hold rules
  in the latency check, not from the RTL itself. The probe checks each beat's write edge and each hold's
  cause against the RTL.
- The latency probe reaches inside the design, which sign-off's bench may not do, so it is bound into the
  bench only by the make targets `sim`, `sim-lanes8`, `sim-four-state` and `check-latency`. Sign-off's
  bench runs do not measure latency.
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

It runs sign-off's function checks (lock, design, bench, coverage, mutants), the flow at full size from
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

In a fresh clone of commit `414d24f` with an empty HOME, `.ci/run` passed in 988 s (16.5 minutes) on 15
cores, and its routed and ECO databases were bit for bit those of the release run. The machine ran nothing
else but the release run's sign-off, one single-threaded step at a time. Each step's wall time, in seconds
from the start of CI:

| Step | Start | Wall time |
|---|---|---|
| synthesis (`synth`) | 0 | 47 |
| sign-off's function checks (`function`) | 0 | 394 |
| floorplan | 47 | 5 |
| proof of `synth.v` against the RTL (`equiv-synth`) | 47 | 30 |
| placement | 52 | 79 |
| floorplan and scan check (`check-floorplan`) | 131 | 10 |
| clock tree | 131 | 84 |
| routing | 215 | 432 |
| early sign-off (`signoff-early`) | 394 | 371 |
| ECO | 647 | 186 |
| ECO netlist | 833 | 1 |
| routed design's check (`flow-ci`) | 833 | 15 |
| proof of the ECO's netlist (`equiv-layout`) | 834 | 154 |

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run (about three hours, 10,983 s in the release run) and the project's own checks: Vt share, wire length, clock skew and insertion, scan shift, four-state, latency, equivalence, floorplan on the final layout (outside CI) |
| `make flow-ci` | the check of the ECO's routed database for unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets, router violations and slack |
| `make signoff-early` | sign-off's early checks on the placed design |
| `make checks` | the project's own checks (Vt, wire length, clock, scan, four-state, latency) |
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
