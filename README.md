# sevan-dqe

sevan-dqe is the transmit descriptor prefetch engine of a 400G NIC. It follows
256 transmit queues whose descriptors lie in host memory as chained 64-byte
blocks, reads each block once over a 256-bit AXI4 read port, keeps two blocks
of every queue staged on chip and hands the descriptors to eight consumer
ports against their credits. It is built for ASAP7 on the yield-approved
reduced cell list at 900 MHz, as four hardened slices (`dqe_slice`, 64 queues
and 10 register files each) and a top (`dqe_top`) with the AXI read manager,
the consumer crossbar, the register port and the packet buffer pipeline.

The delivered block is `dqe_top`, revision B, which is being built for
release 1.4. It is a full-layer revision. The error record change, which
lets software clear LAST_ERROR_ADDR and LAST_ERROR_QUEUE by a write and
shows revision 1 in ID bits 35:32, is part of `rtl/` and `tb/`, the register
files' clocks are gated, and spare cells are to be added. Release 1.3
delivered `dqe_top_eco1`, the same change made as an ECO on the routed top of
release 1.2 (section ECO of release 1.3 below).

![dqe_top_eco1 of release 1.3, routed](doc/images/dqe_top_eco1.png)

The design is **signed off** at release 1.3 (`ddfce9f`). A clean `make
signoff` of `4061006` ends SIGNOFF PASS at `dqe_slice`, `dqe_top` and
`dqe_top_eco1`, in the functional and shift modes at SS, TT and FF, with
every one of the project's own checks passing and each failing on its
broken input, and with the final DEFs of the slice and the top equal to
release 1.2's. The release bars (`signoff run --release`) pass at all three
levels at the release commit. `signoff/pending` is empty. Revision B is not
signed off yet.

## Targets and results

Figures come from the release build of release 1.3, `make signoff` from a
clean checkout of `4061006` with an empty build folder (run record Release
sign-off runs, section Release 1.3), and from the project's own checks on
the same layouts. The slice and the top are those of release 1.2. Timing is
at SS with 5% OCV, hold at FF. Where `dqe_top_eco1`, the block delivered at
release 1.3, differs from the top, its own column gives its figure. The
figures of revision B will follow with its release build.

| target | limit | release 1.3, slice and top | `dqe_top_eco1`, where it moved | state |
|---|---|---|---|---|
| pointer chase, R beat to next AR | at most 9 core cycles | 8 | | met |
| staged dequeue, request to descriptor | at most 8 core cycles | 8 | | met, no margin |
| R beats a cycle, workload | at least 1.0 | 1.00 | | met |
| descriptors a cycle, slowest slice | at least 1.0 | 1.00 | | met |
| fetch wait of a waiting queue | stated bound, 63 fetches of its slice | at most 5 reads of its slice in `fetch_wait` | | met |
| setup, slice | WNS at least 0 | +30.0 ps (sign-off), +10.6 ps (flow) | | met |
| setup, top | WNS at least 0 | +58.0 ps (sign-off); flow core_clk +44.3 ps, ft_clk +133.5 ps | +50.8 ps (sign-off), at the slices' `sreg_error` nets that the ECO loads; stage +38.9 ps | met |
| hold, slice | at least 0 | +12.1 ps at FF | | met |
| hold, top | at least 0 | +12.1 ps at FF | +11.4 ps at FF | met |
| flat timing across the hierarchy (own check) | no negative slack, SS and FF, both modes | setup +10.6 ps at SS, hold +12.5 ps at FF | the same | met |
| DRC and LVS, every level | no error | 0 DRC violations on the drawn windows, LVS clean | the same | met |
| clock pin slew at TT (sign-off) | at most 60 ps | slice 53.8 ps, top 36.6 ps | 36.6 ps | met |
| static IR drop, slice (sign-off) | 1.0% | 0.65% VDD, 0.71% VSS (4.52, 4.98 mV) | | met |
| static IR drop, top (sign-off) | 1.5% | 1.35% VDD, 1.33% VSS (9.42, 9.34 mV) | the same | met |
| static IR drop, both levels added (own check of sign-off's figures) | 2.5% a rail | 1.99% VDD, 2.05% VSS | the same | met |
| power in the workload at TT (sign-off) | none, reported | slice 55.26 mW, block 250.64 mW (top's own cells 19.64 mW, tag tables 9.96 mW) | block 250.64 mW | reported |
| die area | slice 11,149 um2, top 79,515 um2 | 11,148.92 um2, 79,514.77 um2 | | met |
| slice starting utilization | 52% | 52.2% (with macros) | | met |
| channels between slices | at most 12 um | 11.664 um | | met |
| excluded cells in any netlist (own check) | 0 | 0 in every netlist and layout of both levels | 0 in the patched synthesis, final netlist and DEF | met |
| SLVT share of cells (own check) | at most 32% a level | slice 12.4%, top 3.9% of all cells | 3.9% | met |
| scan shift through every chain (own check) | every chain | 8 of 8 slice chains, 43 of 43 top chains | 43 of 43 | met |
| clock skew among a level's flip-flops (own check) | 30 ps, the tree's bound | slice 27.6 ps at SS, 23.3 ps at FF; top 23.9 ps at SS, 22.9 ps at FF | 24.0 ps at SS, 22.9 ps at FF | met |
| two builds of the same inputs | identical | same final DEFs of both levels from the release builds of `f3c83e1` and `4061006` and clean checkouts of `527484a` and `56a30cb`, and the slice's of every build since `ab3406a`, at four threads | the same final DEF from a trial build and the release build | met |
| slice size | about 26,000 cells | 25,107 at synthesis, 64 queues | | met |
| top size | about 16,000 cells (32,000 planned in the limits) | 33,306 at synthesis | 34,409 for the patched top, synthesized whole (the ECO takes 51 cells of it) | missed, see run record First synthesis |
| top placed cells after area recovery | at most 60,000 (run record Area recovery of the top) | 48,547 placed cells, 8,100.9 um2 | 48,602, 8,105.0 um2 | met |
| engine size | about 120,000 placed cells | 173,595 placed cells, 4 slices and the top | 173,650 | over, see `runs/release/cells.rst` |
| mutants caught | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, slice 28 of 30 and 20 of 20 | 29 of 30 and 20 of 20 on the patched copy | met |
| coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 99.6% and 99.5% | 99.8% and 99.7% on the patched copy | met |
| ECO: cells added, removed, resized, moved, nets rerouted (sign-off's frozen check) | goals 68, 51, none, 0, 170 | | 66, 11, 0, 0, 159 | met |
| CI run time | toward 20 min | 12.6 min on a clean clone of `4061006`, with the function checks of the patched copy, beside the release build | | met |

## ECO of release 1.3

The error record change came after layout of release 1.2, so release 1.3
made it as an ECO on the routed top, whose RTL, scripts and constraints
stayed as they were (run record ECO of the error record). `eco/rtl.patch`
and `eco/tests.patch` changed a copy of the RTL and testbench under
`build/eco/`, never `rtl/` or `tb/`. The patched copy was synthesized with
the top's own settings, and the equivalence checker, comparing it register
by register with the frozen netlist, named the three registers whose next
state differs (`error_seen`, `result_error`, `result_rdata[32]`). The ECO
stage (`flow/eco_function.tcl`) copied their cones, 51 gates, into the
routed database, removed the 11 cells that the old cones left dead,
repaired only the new nets with every start cell held, placed the new cells
on filler sites near their pins, and routed again only the nets whose pins
changed. No flip-flop was added. Sign-off's frozen check
(`signoff/dqe_top_eco1.toml`) found no change to ports, pins, pin order,
outline, placement or clock tree beyond the removed cells it listed, and
sign-off proved the result against the patched synthesis and the patched
RTL.

Revision B carries the change in `rtl/` and `tb/`, so the ECO level has left
the head with its patches, configuration and make rules. Release 1.3
(`ddfce9f`) builds it. The ECO stage scripts stay for the next ECO:
`flow/eco_function.tcl`, `scripts/eco_cones.py`, which traces the cones
into edits for the routed database, and the register comparison script
under `tools/`. No target runs them in this release.

## Status

Release 1.3 is commit `ddfce9f`, which adds the ECO level's figures that
the whole runs of its release build recorded (`runs/signoff.csv`) to
`4061006`. Its release build rebuilt the slice and the top with the same
final DEFs as release 1.2 and signed off all three levels. The release bars
pass at `ddfce9f` on the release build, in the project's own checkout so
that the lock check runs too: SIGNOFF PASS with 29 checks passed at the
slice, 30 at the top and 31 at `dqe_top_eco1`, the record check among them
(run record Release sign-off runs, section Release 1.3). The ECO's testbench and documents were
the patched bench (`doc/verification.rst`, section Error record change), the
Interface specification by revision, and the design review's cases E1 to E4.

Release 1.2 is commit `6f8f67e`, which adds the figures that the whole runs
of its release build recorded (`runs/signoff.csv`) to `f3c83e1`. It
recovers the top's area: the router's repair no longer buffers against
crosstalk, which no limit asks for, and the top's scan chains keep the
flip-flops of one clock gate together, so that their shift paths need no
hold buffers in the common case (run records Repeaters and hold buffers of
the top and Area recovery of the top). The top falls from 86,174 to 48,547
placed cells and its own power from 25.24 to 19.64 mW, with more setup
slack. The slice is unchanged. The release bars pass at `6f8f67e` on the
release build: SIGNOFF PASS with 28 checks passed at the slice and 29 at the top, the
record check among them (run record Release sign-off runs,
section Release 1.2).

Release 1.1 (`dc48a98`) was the first signed-off release, release bars included, on the layouts
of release 1.0. Release 1.0 (`ff9d1ce`) ended SIGNOFF OPEN at both levels
on power and ir alone: the locked limits of that time set the register
files' `macro_mw` to 0 mW, which sign-off takes only above zero, so both
checks stopped. The fault was in the limits, not in the command. The
corrected limits have no `[power]` table, so each register file counts at
its Liberty power (about 5 mW in the workload, above the 3 mW of the drop
budget), and are otherwise unchanged.

The RTL was frozen at `f33790d` and changed three times up to release 1.2,
each for a stated reason: a waiting fetch keeps its turn (`f6cae09`), the
core reset passes a register stage near each slice (`4a06d0e`), and the AXI
read manager takes its reset from the pin (`ddda9f9`) (`runs/README.rst`,
section RTL freeze). From release 1.2 to release 1.3 the RTL was locked, and
the error record change came as patches in `eco/`. Revision B changes the
RTL itself, with the error record change and the clock gates in front of the
register files.

`make signoff` rebuilds the slice and the top from a clean checkout to GDS
and views, runs the whole sign-off of both, writes the hand-off folders and
reads their SDC back, runs the project's own checks on both levels, each
with the broken input it must fail on, and writes the reports. On the
release build of 1.3, which also built and signed off the ECO level, it took
113 minutes at twelve sign-off threads. CI (`.ci/run`) runs sign-off's
function checks on both levels (lock, design, bench, coverage, mutants),
synthesis, the slice through detailed placement with the floorplan check,
equivalence of the placed slice with the RTL and the early sign-off run of
each level, side by side.

Open:

- The bench's twelve runs took 37.8 s on the patched copy in the release
  build of 1.3, close to sign-off's 40 s for all runs together, and the
  total moves with the machine's load. Revision B's bench in `tb/` holds the
  same tests.
- The top is 33,306 cells at synthesis against its estimate of 16,000,
  mostly in the receive buffers of the consumer crossbar. It has 48,547
  placed cells, so the engine has 173,595 placed cells against about
  120,000.
- The top's drop rose to 1.35% and 1.33% at the output buffers of
  `pbuf_out` at the east corners (limit 1.5%). Without the router's noise
  repair these buffers drive the port nets themselves, which slew
  repeaters drove in release 1.1, so their class now carries the nets'
  1.03 mW of switching. The paths from register to port draw 3.14 mW
  against 4.55 mW. The drop rose because each corner's 288 buffers sit in
  about a fifth of the area, with up to 0.47 mW in a 4 um square against
  0.19 mW. Placement padding on these buffers is left for a later release
  (run record Area recovery of the top, section Power of the pbuf_out
  output buffers).
- Surviving mutants: top 8 (tag table written on the falling edge) and
  slice 3 and 11 (fetch fields loaded without `fch_valid`), none visible at
  the ports in a simulation without delays (run record Surviving mutants).
- The staged dequeue latency meets its 8 cycles with no margin.
- The bump plan's first and last columns hold both rails 21.6 um apart,
  closer than the 30.5 um elsewhere; it is the project's statement of the
  chip's supply, not a package design.
- Sign-off's drop check draws each slice's power at a single node in the
  top, and the top's Liberty view leaves out the `-through` and `-to`
  exceptions.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | design specification: units, pipelines and cycle budgets, memories, clocks, resets, floorplan, power grid, Vt plan |
| `doc/interface.rst` | interface specification: ports, register map, descriptor format, every rule seen at the ports |
| `doc/integration.rst` | integration notes for the chip |
| `doc/design_review.rst` | review cases of the plan, their fixes and the tests that cover them |
| `doc/verification.rst` | the testbench, its runs and results |
| `doc/models.rst` | the two protocol models and what they check |
| `doc/floorplan.rst` | floorplan, power grid and pin plan of both levels |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and the steps each one runs |

## Building

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD and KLayout for pictures and GDS, and
the machine's sign-off command `signoff`, which is the project's sign-off.
`make model` also needs rumur.

| command | what it does |
|---|---|
| `make test` | the CI suite (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks on both levels, the cell list and its check, synthesis of both levels, the slice through detailed placement with the floorplan check, the placed slice against the cell list and by equivalence against the RTL, and the early sign-off run of each level |
| `make signoff` | both levels from the RTL to GDS and views, the whole sign-off run of the slice and the top, the hand-off folders, then the project's own checks and the reports |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, one SPEF, netlist, a stand-alone SDC of each mode with its reference pins named) and the flow's spare cell list in `build/handoff/LEVEL/`, each SDC read back at each corner with the hand-off views alone, as the integration notes describe |
| `make signoff-scripts` | the project's own checks alone on the last build: scan shift, flat timing, clock report (skew, and slew at the register files' clock pins and the clock gates before them), cell list, Vt share, floorplan, feed points, sign-off's drop of both levels added with each level's power checked for 3 mW added to every register file, four-state reset check, the hand-off views' pins against the RTL and the hand-off SDC's read, each with its broken case |
| `make reports` | plain-text and CSV reports of each level in `build/reports/LEVEL/` from the last build, its sign-off runs and the flat runs: timing of every mode and corner with the ten worst paths, IR drop of sign-off's ir check with its power and maps of each rail, cell usage by type and Vt, and where the cells grew after synthesis |
| `make release-excerpts` | rewrites the excerpts in `runs/release/` from the reports, naming the build's commit (`BUILD_COMMIT=`, HEAD by default) |
| `make feed-sources` | rewrites the top's feed points of sign-off's drop check in its sign-off configuration from the grid stage |
| `make model` | the two protocol models (outside CI, about four minutes) |
| `make bench` | the testbench's twelve runs in Verilator |
| `make synth`, `make ci-place`, `make signoff-build` | synthesis, placement and the layout build alone |

Outputs go to `build/`, which is never committed. Every stage is keyed to
the content of its inputs, so a stage is rebuilt when a script, a constraint
or the RTL changes and not when only its date does.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module a file; `rtl/models/` the simulation models of the register-file macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and its reference model, held to the specification's lock |
| `model/` | the Murphi models of the queue protocol and the context pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the floorplan, power grid, scan, placement, clock tree, routing, repair and view stages |
| `scripts/` | the cell-list script (a hand-off deliverable) and the project's own checks |
| `signoff/`, `designs/`, `design.json` | the sign-off configuration of each level with the locked limits |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
| `tools/` | everything that names the team's tools |
