# UPC engine

`upc` is the un-permute and combine engine of an accelerator tile. It takes the expert array's output
rows in expert order, scales each row by its BF16 gate weight, adds it into its token's FP32 accumulator
in one of sixteen SRAMs, and sends each finished tile of 128 tokens to the vector unit in token order,
rounded to BF16. It is one flat hard macro on ASAP7, built for 847 ps at the SS corner, with an APB
register block on its own 10 ns clock.

![Routed block](doc/images/upc_routed.png)

The picture shows the final routed layout of the second pass (765 by 127 um core, run record "Second
pass", build E), supply nets hidden: the sixteen SRAMs (light rectangles) stand in one row as eight facing
pairs under the signal wires on M5 to M7, each bank's registers fill the channel between its pair, and the
center column holds the multipliers, adders and output buffer, with the row input on the north edge and
the output on the south. It was drawn by `make layout-image` from that build's final DEF.

## Status

The sign-off command signs the block off: the third whole sign-off run, on the final layout of the second
pass (build E), ended **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record N/A), both modes at SS, TT and FF (run record "Third whole sign-off run"). One target of the
specification that the command does not measure is **missed**: 235 routed nets run over 150 um between
drivers (the project's wire length check, listed in `signoff/pending`). The RTL is frozen (below). The flow
runs from a clean checkout to GDS (`make signoff`), and CI runs it through detailed routing and the ECO.

Earlier whole runs: the first, on the first pass's layout, ended SIGNOFF FAIL (clock slew at TT, with the
scan shift hold and the port buffers open); the second, on build E, ended with its session before its
verdict. The block is one flat level, so flat timing is sign-off's own timing in these runs; there is no
hierarchy to time across.

Figures come from commit `757066b` (the flow scripts that made build E) and the runs named in each row (the
table of runs, "Runs", in the runs folder). "Sign-off, third run" is `signoff run signoff/upc.toml -D
layout=upc6 -j 12 --record` on the final layout of the second pass (build E, made by `make
UPC_BUILD=build/upc6 build/upc6/final.gds` at that commit), the configuration's `layout` variable naming the
results folder under `build/`; "build E" rows name the project's own checks on the same layout (run record
"Second pass").

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Main clock at SS, with OCV | 847 ps | worst setup slack +13.1 ps in func at SS (+146.8 ps at TT, +198.4 ps at FF); +6.95 ps on the router's extraction | sign-off, third run: slack | met |
| Hold at FF, both modes | met | +10.2 ps at FF in func and in shift; +25.0 ps at SS and +16.1 ps at TT | sign-off, third run: slack | met |
| Clock pin slew at TT | at most 60 ps (sign-off's bar on ASAP7) | 37.4 ps, no clock pin of 17,691 over (72.6 ps and 520 pins over on the first pass) | sign-off, third run: clocks | met |
| Throughput, long workload | 1 beat per cycle | 1.0000 (one expert per token: 1.0000) | sign-off's bench, figure bench_beats_per_cycle | met on RTL |
| Accept-to-write latency | at most 10 cycles | 9 cycles from acceptance on every beat of the workload runs; beats held for a repeated word or bank up to 17, the interface specification's bound for beats that wait for no release | `make check-latency`, every beat of the 10 bench runs | met on RTL for beats that are not held; held beats take up to 17 |
| Outline and utilization | about 6:1, 56% | core 765.29 x 127.44 um (6.0:1); 56.0% at synthesis, 58.9% placed, 61.2% in the final layout | `make check-floorplan` on the placed and final DEF of build E | met |
| SLVT share | at most 28% | 23.90% of 101,699 cells; none among the 4,184 registers that drive the SRAMs | `make check-vt`, build E | met |
| Wire length between drivers | at most 150 um | 235 routed signal nets over 150 um, longest 229.2 um | `make check-wire-length`, build E | **missed** |
| Clock tree | SRAMs one buffer early | SRAMs clocked at least 47.2 ps before their registers at SS and 24.3 ps at FF; skew at the port registers 35.0 ps (row input) and 30.6 ps (output stream) at SS; sign-off's port register skew of `clk` 34.2 ps at SS (at most 42.35 ps) | `make check-clock`, build E; sign-off, third run: clocks | met |
| Static IR drop | at most 3% per rail | 1.03% on VDD (7.24 mV), 1.02% on VSS, each rail fed over its 108 pin shapes on M9 | sign-off, third run: ir | met |
| DRC and LVS | no class beyond a stock block's; LVS clean | DRC passed (the deck on a fifth of the die's windows, markers only in the rules that stock blocks break too); LVS passed: no open among 106,808 nets, no short, wells tied to taps (metal traced to the cells' pins, the kit having no LVS deck) | sign-off, third run: drc, lvs | met |
| Router DRC, overflow | none | 0 violations, no overflow | `make flow-ci`, build E | met on the router's checker |
| Cells | about 80,000 placed | 68,742 synthesized, 101,699 in the final layout (port buffers, repair, tree and scan; taps and fill aside) | run record "Second pass" | 27% over the plan's estimate, within the specification's ceiling of 160,000 |
| Coverage | 90% of lines and branches | 99.06% of lines (634 of 640), 98.31% of branches (232 of 236), from all bench runs together; no exclusion (sign-off leaves out 5 points in constant functions) | sign-off's coverage in the third whole run; also in CI | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off's mutants in every whole run; also in CI | met, three survivors listed below |
| Equivalence of the last netlist | proved | final.v of build E proved equal to synth.v, and synth.v to the RTL (the equivalence checker, exit 0 in both jobs, scan_en held at 0) | `make equiv`; in CI on the ECO's netlist | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written from build E's final layout: LEF of 706 pins, 767.448 x 129.600 um; each corner's timing model written in a session of its own (setup +7.0 ps at SS, hold +9.8 ps at FF there) and read back with 706 pins | `make views UPC_BUILD=build/upc6` | written |
| Early sign-off of constraints and taps | pass | SIGNOFF PARTIAL with every early check passed | `make signoff-early` on the placed design, in CI | met |

The second pass (run record "Second pass") addresses each miss of the first whole run: hold on the scan
ports is timed in functional mode, so the flow repairs it; every data port has a buffer; the clock tree's
leaves hold at most 16 sinks within 30 um, which brought the clock pin slew at TT from 72.6 to 37.4 ps; the
ECO brings SLVT to 24% and keeps the taps fixed. The third pass (run record "Third pass") worked on the long
nets: its build H leaves 74 instead of 235 and a whole sign-off run on it also ended SIGNOFF PASS (setup
+8.4 ps, hold +5.9 ps), but it is not yet the final layout; its flow waits on branch `flow4`.

Open items are listed with their figures in `signoff/pending`.

### RTL freeze

The RTL is frozen at commit `d9c7eac`, the last that changed `rtl/` or `design.json`; no run of the first
or second pass called for an RTL change. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit. The frozen RTL gives a die of 767.448 x 129.600 um (99,461 um2) and a
core of 765.29 x 127.44 um (97,528 um2, 6.0:1), with utilization of 56.0% at synthesis (cells and macros),
58.9% placed and 61.2% in the final layout (taps, scan, port buffers, repair and the clock tree;
fillers aside). The plan document gives the same figures in its section "RTL freeze".

### Known weaknesses

Found by reasoning, by probes or by the runs, and not yet answered:

- 235 routed nets run over 150 um between drivers (longest 229.2 um): drain chain hops of 80 to 95 um
  between bank channels whose routes climb over the macros. Repair at 100 um leaves such hops whole, and
  splitting them in the ECO cost 41 ps of setup. In the third pass (run record "Third pass"), build H kept
  repair's splits at placement and cut them to 74 (longest 209.1 um), with the macro row moved 5.4 um north;
  sign-off passes it, but it is not yet the final layout, and it still misses the target.
- The wire length check measures a load that no wire of its net touches to the nearest point of the
  net's wires plus the gap, instead of failing it; opens are left to sign-off's LVS and the router's
  checks.
- The RTL's assertions hold from a zero start, which is how sign-off runs the RTL. From a random start
  they can fire in the cycles before the reset synchronizer has asserted the logic reset.
- The APB read tag never decides an outcome at the normal clock ratio, because the recovery wait after
  `presetn` alone already discards a stale response. No failing case exercises the tag.
- A beat that waits for the release of its token, or sits behind one that does, has no latency bound:
  the bench measures such waits (up to 429 cycles in bench run `model_cases`) but nothing judges them.
  The bound of 17 cycles for the other beats comes from a search over the plan's hold rules in the
  latency check, not from the RTL itself. The probe checks each beat's write edge and each hold's cause
  against the RTL.
- The latency probe reaches inside the design, which sign-off's bench may not do, so it is bound into the
  bench only by the make targets `sim`, `sim-lanes8`, `sim-four-state` and `check-latency`. Sign-off's
  bench runs do not measure latency.
- The south channel ends of the banks use up to 88% of their vertical tracks on global routes, the
  tightest place of the floorplan, and the routes of the south strip use 76% of its M4 tracks. A wider
  south strip (build F of the third pass) took that to 66% but removed only 28 of the long nets, so the
  strip's tracks are not their main cause.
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
the same command as `final.v`, and is `final.v` byte for byte (checked on builds E and H). CI also leaves out
the channel usage report of placement (`LAYOUT_REPORTS=0`), which runs after the placed database is written,
and gives sign-off 4 cores beside the 8 of the layout. The layout is the same as in any other build.

In a fresh clone of commit `b0d9b62` with an empty HOME, CI passed in 2,861 s (about 48 minutes) with 8
layout threads, on a machine that was also running a whole sign-off run and a layout build, and reproduced
build E's databases bit for bit. The steps that now leave its critical path took about 380 s of that run, so
about 2,480 s (41 minutes) is expected on a like machine. That has not been timed yet, and it is still over the
30 minutes aimed at: the flow from synthesis through the ECO took 2,240 s of that run, 1,584 s of it in
routing. On a machine without the locked copy of the specification's limits, sign-off's lock check is N/A.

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run (about three hours) and the project's own checks: Vt share, wire length, clock skew and insertion, scan shift, four-state, latency, equivalence, floorplan on the final layout (outside CI) |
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
| `doc/` | the plan, the interface specification, the design review table, the integration notes, the protocol models' notes |
| `rtl/`, `sim/` | the RTL, and simulation models of the SRAM and the clock gate cell |
| `tb/`, `tests/cases/`, `model/` | the testbench, its generated cases, the reference model and case generator, the Murphi models |
| `constraints/` | the SDC of the functional and scan shift modes |
| `flow/` | the layout flow library and its make stages |
| `tools/` | everything that names the team tools |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
