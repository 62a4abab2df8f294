# sevan-dqe

sevan-dqe is the transmit descriptor prefetch engine of a 400G NIC. It follows
256 transmit queues whose descriptors lie in host memory as chained 64-byte
blocks, reads each block once over a 256-bit AXI4 read port, keeps two blocks
of every queue staged on chip and hands the descriptors to eight consumer
ports against their credits. It is built for ASAP7 on the yield-approved
reduced cell list at 900 MHz, as four hardened slices (`dqe_slice`, 64 queues
and 10 register files each) and a top (`dqe_top`) with the AXI read manager,
the consumer crossbar, the register port and the packet buffer pipeline.

![dqe_top, routed](doc/images/dqe_top.png)

The design is **not signed off**. The whole sign-off runs of release 1.0
end SIGNOFF OPEN at both levels: every check of sign-off passes but power
and IR drop, which stop on the locked register-file power of 0 mW that
sign-off does not take, and the top's levels check, which follows the
slice's open verdict. The release bars fail on the same items (see
Status).
The project's own drop analysis stands in for the drop and meets the
levels' 1.0% and 1.5% and the 2.5% of both levels added, and every own
check passes. The open items stand in `signoff/pending`.

## Targets and results

Figures come from the release build: `make signoff` from a clean checkout of
`ab3406a` with an empty build folder (run record Release sign-off runs), and
from the project's own checks on the same layouts. Timing is at SS with 5%
OCV, hold at FF.

| target | limit | result | state |
|---|---|---|---|
| pointer chase, R beat to next AR | at most 9 core cycles | 8 | met |
| staged dequeue, request to descriptor | at most 8 core cycles | 8 | met, no margin |
| R beats a cycle, workload | at least 1.0 | 1.00 | met |
| descriptors a cycle, slowest slice | at least 1.0 | 1.00 | met |
| fetch wait of a waiting queue | stated bound, 63 fetches of its slice | at most 5 reads of its slice in `fetch_wait` | met |
| setup, slice | WNS at least 0 | +30.0 ps (sign-off), +10.6 ps (flow) | met |
| setup, top | WNS at least 0 | +42.2 ps (sign-off); flow core_clk +24.9 ps, ft_clk +66.9 ps | met |
| hold, slice | at least 0 | +12.1 ps at FF | met |
| hold, top | at least 0 | +11.5 ps at FF | met |
| flat timing across the hierarchy (own check) | no negative slack, SS and FF, both modes | setup +10.6 ps at SS, hold +12.1 ps at FF | met |
| DRC and LVS, both levels | no error | 0 DRC violations on the drawn windows, LVS clean | met |
| clock pin slew at TT (sign-off) | at most 60 ps | slice 53.8 ps, top 38.0 ps | met |
| static IR drop, slice (own analysis) | 1.0% | 0.82% VDD, 0.88% VSS | met |
| static IR drop, top (own analysis) | 1.5% | 1.33% VDD, 1.36% VSS | met |
| static IR drop, both levels added (own check) | 2.5% a rail | 2.15% VDD, 2.24% VSS | met |
| die area | slice 11,149 um2, top 79,515 um2 | 11,148.92 um2, 79,514.77 um2 | met |
| slice starting utilization | 52% | 52.2% (with macros) | met |
| channels between slices | at most 12 um | 11.664 um | met |
| excluded cells in any netlist (own check) | 0 | 0 in every netlist and layout of both levels | met |
| SLVT share of cells (own check) | at most 32% a level | slice 12.4%, top 11.4% of all cells | met |
| scan shift through every chain (own check) | every chain | 8 of 8 slice chains, 43 of 43 top chains | met |
| clock skew among a level's flip-flops (own check) | 30 ps, the tree's bound | slice 27.6 ps at SS, 23.3 ps at FF; top 26.1 ps at SS, 28.4 ps at FF | met |
| two builds of the same inputs | identical | same final DEFs of both levels from two clean checkouts of `ab3406a` at four threads (run record Release sign-off runs) | met |
| slice size | about 26,000 cells | 25,107 at synthesis, 64 queues | met |
| top size | about 16,000 cells (32,000 planned in the limits) | 33,306 at synthesis | missed, see run record First synthesis |
| engine size | about 120,000 placed cells | 211,222 placed cells, 4 slices and the top | over, see `runs/release/cells.rst` |
| mutants caught | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, slice 28 of 30 and 20 of 20 | met |
| coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 99.6% and 99.5% | met |
| CI run time | toward 20 min | 10.8 min on a clean clone of `f0dd73d` | met |

## Status

Release 1.0 is commit `ff9d1ce`. Its layouts are those of the release
build above, whose inputs it holds but for one flow change (`f67499c`),
which rebuilt the top from its detailed route to the same final DEF. The
commits after it add records and documents only. The release bars
(`signoff run signoff/LEVEL.toml --release`) were run at `ff9d1ce` on the
release build and end SIGNOFF FAIL at both levels, on power and ir at the
slice and on power, ir and levels at the top: the bars let no pending row
stand, and every other check passes (run record Release sign-off runs,
section Release bars).

The RTL was frozen at `f33790d` and has changed three times since, each for
a stated reason: a waiting fetch keeps its turn (`f6cae09`), the core reset
passes a register stage near each slice (`4a06d0e`), and the AXI read
manager takes its reset from the pin (`ddda9f9`). The release build is on
this RTL (`runs/README.rst`, section RTL freeze).

`make signoff` rebuilds both levels from a clean checkout to GDS and views,
runs the whole sign-off of the slice and then of the top, writes the
hand-off folders, runs the project's own checks, each with the broken input
it must fail on, and writes the reports. On the release build it took
53 minutes at ten sign-off threads: the build 15, the slice's run 9, the
top's 26 and the rest 3. CI (`.ci/run`) runs sign-off's function checks on
both levels (lock, design, bench, coverage, mutants), synthesis, the slice
through detailed placement with the floorplan check, equivalence of the
placed slice with the RTL and the early sign-off run of each level, side by
side.

Open:

- Sign-off's power and drop checks stop at both levels on the locked
  `macro_mw` of 0 mW ("must be a macro of the layout, with a power above
  zero"), again with sign-off 1.6d. Their instance power tables are still
  written, and the project's own analysis (`make drop-slice`, `make
  drop-top`) takes them, feeds each level as sign-off does and draws each
  slice's power where the top's vias land on its pins (run record Own static
  drop analysis). It reads 0.82% and 0.88% in the slice, 1.33% and 1.36% in
  the top, 2.15% and 2.24% both added, which is the figure that stands.
  The four rows in `signoff/pending` start with `tool:`.
- The top's levels check is open while the slice's run is open.
- The top is 33,306 cells at synthesis against its estimate of 16,000,
  mostly in the receive buffers of the consumer crossbar, and the engine
  has 211,222 placed cells against about 120,000.
- Surviving mutants: top 8 (tag table written on the falling edge) and
  slice 3 and 11 (fetch fields loaded without `fch_valid`), none visible at
  the ports in a simulation without delays (run record Surviving mutants).
- The staged dequeue latency meets its 8 cycles with no margin.
- The bump plan's first and last columns hold both rails 21.6 um apart,
  closer than the 30.5 um elsewhere; it is the project's statement of the
  chip's supply, not a package design.
- The hand-off SDC sources sign-off's `at_mean_arrival` procedure, and the
  top's Liberty leaves out the `-through` and `-to` exceptions.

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
| `make signoff` | both levels from the RTL to GDS and views, the whole sign-off run of the slice and of the top, the hand-off folders, then the project's own checks and the reports |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) in `build/handoff/LEVEL/`, as the integration notes list them |
| `make signoff-scripts` | the project's own checks alone on the last build: scan shift, flat timing, clock report, cell list, Vt share, floorplan, feed points, static drop of each level and of both levels added, four-state reset check, the hand-off views' pins against the RTL, each with its broken case |
| `make reports` | plain-text and CSV reports of each level in `build/reports/LEVEL/` from the last build, its sign-off runs, the flat runs and the own drop analysis: timing of every mode and corner with the ten worst paths, IR drop of the own analysis (`make drop-slice`, `make drop-top`) with the power of sign-off's instance tables and maps of each rail, cell usage by type and Vt, and where the cells grew after synthesis |
| `make release-excerpts` | rewrites the excerpts in `runs/release/` from the reports, naming the build's commit (`BUILD_COMMIT=`, HEAD by default) |
| `make drop-slice`, `make drop-top` | the own static drop analysis of each level on the last build, with the instance power of its sign-off run, one summary line a net in `build/drop/LEVEL/summary.txt` |
| `make feed-sources` | rewrites the top's drop-analysis feed points in its sign-off configuration from the grid stage |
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
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Murphi models of the queue protocol and the context pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the floorplan, power grid, scan, placement, clock tree, routing, repair and view stages |
| `scripts/` | the cell-list script (a hand-off deliverable) and the project's own checks |
| `signoff/`, `designs/`, `design.json` | the sign-off configuration of each level with the locked limits |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
| `tools/` | everything that names the team's tools |
