# sevan-dqe

sevan-dqe is the transmit descriptor prefetch engine of a 400G NIC. It follows
256 transmit queues whose descriptors lie in host memory as chained 64-byte
blocks, reads each block once over a 256-bit AXI4 read port, keeps two blocks
of every queue staged on chip and hands the descriptors to eight consumer
ports against their credits. It is built for ASAP7 on the yield-approved
reduced cell list at 900 MHz, as four hardened slices (`dqe_slice`, 64 queues
and 10 register files each) and a top (`dqe_top`) with the AXI read manager,
the consumer crossbar, the register port and the packet buffer pipeline.

The block of release 1.6 is `dqe_top_eco2`, metal revision C1 on
`dqe_top` revision C, built from `4519626`. Revision C is a full-layer
revision of both levels from RTL that mends two faults of release 1.5:
ports that hold `cons_ready` low no longer stop a slice's other ports
however many they are, and an R beat of a read that has not passed its AR
handshake is dropped and counted as stale (section Revision C below). Its
RTL keeps revision 1 of the error record, and metal revision C1 makes
revision 2 (LAST_ERROR_QUEUE bit 9, OVERRUN, with ID bits 35:32 reading 2)
on ten spare cells of the routed top, as release 1.5 made it on release
1.4's top.

![dqe_top of release 1.6, routed](doc/images/dqe_top.png)

Sign-off passes at every level: the release build, a clean `make signoff`
of `4519626`, gave SIGNOFF PASS at `dqe_slice`, `dqe_top` and
`dqe_top_eco2`. Release 1.6 is **not signed off** as the requirements define
it, because the project's own clock report fails: the skew among the
flip-flops is over its 30 ps bound at the slice (35.0 ps at SS) and at the
top (52.6, 40.6 and 41.0 ps at SS, TT and FF). Every other own check
passes but the clock report's no-gate broken case, which meets the slice's
skew fault beside its own, and `signoff/pending` lists the two. The section
Status lists what is open.

## Targets and results

Figures come from the release build of release 1.6, `make signoff` from a
clean checkout of `4519626` with an empty build folder, its whole sign-off
runs and the project's own checks on its layouts (run record Release
sign-off runs, section Release 1.6). Timing is at SS with 5% OCV, hold at
FF. The block's figures are `dqe_top_eco2`'s. Release 1.5's figure stands
beside each one that moved (its release build, `dqe_top_eco2` for the
block).

| target | limit | release 1.6 | release 1.5, where it moved | state |
|---|---|---|---|---|
| pointer chase, R beat to next AR | at most 9 core cycles | 8 | | met |
| staged dequeue, request to descriptor | at most 8 core cycles | 8 | | met, no margin |
| R beats a cycle, workload | at least 1.0 | 1.00 | | met |
| descriptors a cycle, slowest slice | at least 1.0 | 1.00 | | met |
| fetch wait of a waiting queue | stated bound, 63 fetches of its slice | at most 5 reads of its slice in `fetch_wait` | | met |
| ports served beside ports that hold `cons_ready` low | Interface specification, section Credits and dequeue | beside one stalled port one descriptor a cycle (200 in 200 cycles); beside two, each other port one in 7 cycles (414 or 415 in 2,900); beside seven, the eighth 50 in 350 cycles | beside two or more stalled ports, none | met |
| stray R beat of a read not yet accepted on AR | dropped and counted (Interface specification, section Fetch and response) | 16 of 16 trials in the AR register, its second register and the fetch buffer | 8 of 16 failed | met |
| error record, revision 2 (OVERRUN, ID revision 2) | Interface specification, section OVERRUN | metal revision C1 on ten spare cells; its six tests pass in sign-off's bench at `dqe_top_eco2` | the same on release 1.4's top | met |
| metal revision against its start (sign-off's frozen check) | no cell added, removed, resized or moved; at most the patch's nets rerouted | no cell added, removed, resized or moved, 29 nets rerouted (at most 29), M7 to M9 and V6 to V8 unchanged | 0, 0, 0, 0, 26 nets | met |
| power in the workload at TT, Liberty (sign-off's `power_mw` less 3 mW a register file) | block at most 125 mW | block 68.74 mW, slice 11.09 mW | block 65.68 mW, slice 10.81 mW | met |
| sign-off's `power_mw` (3 mW added to each register file) | reported | block 194.74 mW, slice 41.09 mW | block 191.68 mW, slice 40.81 mW | reported |
| setup, slice | WNS at least 0 | +56.9 ps (sign-off), +49.6 ps (flow) | +48.4, +29.5 ps | met, estimate (typical-only register file view) |
| setup, block | WNS at least 0 | +33.4 ps (sign-off; `dqe_top` +33.4 ps), +27.1 ps (flat timing) | +76.3 ps, +64.5 ps | met, estimate (typical-only register file view) |
| hold, slice | at least 0 | +12.8 ps at FF | +12.6 ps | met |
| hold, block | at least 0 | +12.5 ps at FF (`dqe_top` +12.5 ps), +12.6 ps flat | +12.9 ps | met |
| DRC and LVS, slice | no error | 0 DRC violations on the drawn windows, LVS clean | | met |
| DRC and LVS, block | no error | 0 DRC violations on the drawn windows (171 of 855), LVS clean, at `dqe_top_eco2` and at `dqe_top` | | met |
| clock pin slew at TT, slice (sign-off) | at most 60 ps | 49.2 ps | 49.9 ps | met |
| static IR drop, slice (sign-off) | 1.0% | 0.33% (2.28 mV) | 0.36% | met |
| static IR drop, block (sign-off) | 1.5% | 1.07% VDD (7.46 mV), 0.82% VSS; with the slice added (`scripts/check_ir.py`) 1.37% VDD and 1.15% VSS against 2.5% | 1.12% | met |
| own checks | each passes and fails on its broken input | flat timing (setup +27.1 ps at SS, hold +12.6 ps at FF, 211,398 cells with four slices), scan shift (8 of 8 slice chains, 43 of 43 chains at each top level, 31,959 flip-flops), drop sums, register file power (24.72 mW in the block), cell list, Vt share, floorplan, feed points, four-state check and their broken cases pass; the register file gating check holds on all 42 register files in the workload; the clock report fails on the skew among flip-flops (slice 35.0 ps at SS; top 52.6, 40.6, 41.0 ps at SS, TT, FF), and its no-gate broken case finds two faults instead of one | all 30 passed; skew slice 24.8 ps, top 20.7 ps | clock skew missed |
| die area | slice 11,149 um2, top 79,515 um2 | 11,148.92 um2, 79,514.77 um2 | | met |
| slice starting utilization | 52% | 52.2% (with macros) | | met |
| channels between slices | at most 12 um | 11.664 um | | met |
| two builds of the same inputs | identical | the trial build and the release build wrote the same final DEFs for the three levels | | met |
| slice size | about 26,000 cells | 25,339 at synthesis (sign-off's count), 64 queues | 25,286 | met |
| top size | about 16,000 cells (32,000 planned in the limits) | 42,768 at synthesis (sign-off's count) | 34,461 | missed, see run records First synthesis and Revision C |
| placed cells | reported | slice 32,072, top 62,894 (sign-off); engine about 191,000 | slice 31,810, top 51,265 | over the requirement's 120,000 for the engine |
| mutants caught | 85% of 30, 70% of 20 | slice 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20, `dqe_top_eco2` 30 of 30 and 20 of 20 | slice 29 of 30, top 30 of 30 | met |
| coverage | 90% of lines and branches | slice 99.6% and 99.5%, top 99.8% and 99.7% | | met |
| bench time, twelve runs together | 40 s, a note | 43 s at the slice and 53 s at the top in sign-off's runs; 51.5 s with `make bench` | 44.0 s | over, a note only |
| CI run time | toward 20 min | 15.9 min on a clean clone of `00a77b0` (`.ci/run`, empty HOME, the whole machine); 20.0 min at `4519626` on eight cores beside the release build's sign-off | 20.0 min | met |

## Revision C

- Each slice's receive buffer in the top has 20 entries (12 before). A port
  may hold 7 of a slice's descriptors, or 1 while two or more other ports
  each hold 2 or more, so seven stalled ports hold at most 19 entries and
  the eighth port always finds one. Beside one stalled port a slice still
  delivers one descriptor a cycle to the others, and beside several each
  other port gets one descriptor in 7 cycles (Interface specification,
  section Credits and dequeue; Design specification, section Throughput and
  buffer sizes).
- A read is outstanding from its AR handshake until its beat 1. The AXI
  read manager sets an ID's bit one edge after the handshake, from the
  registered handshake and ID, which is before the read's first beat can be
  in its R input register (Interface specification, section Fetch and
  response).
- The flow's ECO stage also routes again the nets that a slew or load miss
  names, since two short nets of the slice had kept long detours through
  every round (run record Revision C).
- Design review cases C1 and C2 give the faults, and the tests
  `two_stalled_ports`, `stalled_in_turn` and `stray_beat` failed on the RTL
  of release 1.5 and pass on release 1.6 (`doc/verification.rst`, section
  Revision C).
- Revision C's RTL keeps revision 1 of the error record, and metal revision
  C1 makes revision 2 (OVERRUN) on ten spare cells of its routed top, with
  29 nets rerouted on M2 to M6 and every other wire held, as metal revision
  B1 did on release 1.4's top (Design specification, section Metal revision
  C1; run record Revision C). `dqe_top_eco2` is that level, and
  `make doc/images/dqe_top_eco2_patch.png` draws the patch:

![metal revision C1, the spares used and the nets rerouted](doc/images/dqe_top_eco2_patch.png)

## Earlier revisions and their scripts

| release | commit | block | change |
|---|---|---|---|
| 1.5 | `77bb8ab` | `dqe_top_eco2`, metal revision B1 | revision 2 of the error record in metal on ten spare cells of the routed top of release 1.4 |
| 1.4 | `c685c25` | `dqe_top`, revision B | register file clock gating for power, spare cells, the error record change in the RTL |
| 1.3 | `ddfce9f` | `dqe_top_eco1` | the error record change as a functional ECO on the routed top of release 1.2 |
| 1.2 | `6f8f67e` | `dqe_top` | area recovery of the top |
| 1.1 | `dc48a98` | `dqe_top` | the first signed-off release |

Metal revision C1 is made by the scripts of metal revision B1 with a new
patch table. B1's own table and start sum (`flow/dqe_top_eco2/patch.tcl`
and `start.md5` of release 1.4's top) run at `9e2c9fb`, the head of
release 1.5. Release 1.3's cone-copying ECO (`flow/eco_function.tcl`,
`scripts/eco_cones.py` and the register comparison script under `tools/`)
stays in the tree outside the build and CI, and runs at `ddfce9f`.

## Status

The release build of release 1.6 is a clean `make signoff SIGNOFF_CORES=7
SIGNOFF_ARGS=--record PNR_CPUS=0-3 SYNTH_THREADS=4` of `4519626` (run
record Release sign-off runs, section Release 1.6). Its final DEFs equal
those of the trial build (`8415fbbc...` for the slice, `a3b738da...` for
the top, `bf81547e...` for `dqe_top_eco2`), and `runs/signoff.csv` holds
the rows that its three whole runs wrote. The commits after `4519626`
change documents, records, pictures and those rows, none of which the
layouts read.

```text
SIGNOFF PASS dqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS dqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS dqe_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
```

The own checks of the release build pass except the clock report and its
no-gate broken case (section Open). A trial of the flow's clock trims,
kept outside `main` on the branch `clock-trims`, met the bound at both
levels on the layouts of the first build of release 1.6 (slice 26.4, 25.8
and 26.9 ps, top 26.8, 20.7 and 25.1 ps at SS, TT and FF); it has not been
run on revision C's present top, and it changes the top's layout, so metal
revision C1's patch table must be checked against the new start.

`make signoff` rebuilds the slice and the top from a clean checkout to GDS
and views, makes metal revision C1 on the routed top for `dqe_top_eco2`,
runs the whole sign-off of the three levels, writes the hand-off folders and
reads their SDC back, runs the project's own checks on every level, each
with the broken input it must fail on, and writes the reports. CI
(`.ci/run`) runs sign-off's function checks on both levels and on the
patched copy of `dqe_top_eco2` (lock, design, bench, coverage, mutants),
synthesis, the slice through detailed placement with the floorplan check,
equivalence of the placed slice with the RTL and the early sign-off run of
each level, side by side. On a clean clone of `00a77b0` with an empty HOME
it passed in 15.9 minutes (20.0 minutes at `4519626` on eight cores beside
the release build's sign-off).

Open:

- The clock skew among flip-flops is over the 30 ps bound of the own clock
  report (the slice 35.0 ps at SS; `dqe_top` and `dqe_top_eco2` 52.6, 40.6
  and 41.0 ps at SS, TT and FF), so the release is not signed off by the
  project's own checks. The branch `clock-trims` changes the flow's ECO
  stage to measure each corner's arrival as the report does (midpoint of
  early and late), to trim the slice's leaves in every round, and to trim
  the top's leaves towards a window placed at each corner, late leaves
  taking a faster threshold flavour first, since the top's two band trees
  line up at one corner only (their wire delays differ by about 25 ps). On
  the layouts of the first build of release 1.6 it gave the slice 26.4,
  25.8 and 26.9 ps and the top 26.8, 20.7 and 25.1 ps, with setup +44.2 and
  +34.6 ps and hold +13.0 and +13.5 ps in the flow. It has not been run on
  the present top, through sign-off or with metal revision C1.
- The bench's twelve runs take over sign-off's 40 s for all runs together,
  which it reports as a note (43 s at the slice, 53 s at the top); the
  revision C tests added about 10 s.
- The race in which a third port reaches 2 descriptors is not provoked,
  and only one, two, seven and eight stalled ports are tested.
- Software's first read of index 4 in the error record's order (an empty
  record) has no test case of its own; `overrun_software_order` covers
  steps 2 to 4.
- The Interface specification lets an access sampled at the third reg_clk
  edge of a core reset end either way; in the simulations it always waited.
- Hold at FF also rests on the register files' typical-only view, derated;
  only the slow-corner setup figures are marked as estimates.
- The top is 42,768 cells at synthesis against its estimate of 16,000,
  mostly in the 80 receive buffer entries, and the engine's placed cells
  (about 191,000) are far over about 120,000.
- Each top-level sign-off run takes about 83 minutes, most of it in
  sign-off's SDC audit of the slow corner's two modes.
- The slice's two surviving mutants: one inverts bit 0 of a port count only
  where it is compared with 5, which changes no outcome, and the fetch
  fields loaded without `fch_valid` are not visible at the ports in a
  simulation without delays (run record Surviving mutants).
- The staged dequeue latency meets its 8 cycles with no margin.
- One standard cell of the top lies more than 25 um from its nearest spare
  cluster (29.2 um in the first build of release 1.6; the spare list check
  gives this build's figure).
- Synthesis of each level depends on every RTL file, so a change to a file
  of the top alone also synthesizes the slice again; the layout waits on
  the netlist's content and is not redone when the netlist is the same.
- Sign-off's drop check draws each slice's power at a single node in the
  top, and the top's Liberty view leaves out the `-through` and `-to`
  exceptions. DRC is judged on the drawn windows (171 of 855 at the top).
- The release bars (`signoff run --release`) were not run for release 1.6.
- `signoff/pending` holds the rows `clock-report` and `clock-report-bad`.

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
| `make test` | the CI suite (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks on both levels and on the patched copy of `dqe_top_eco2`, the cell list and its check, synthesis of both levels, the slice through detailed placement with the floorplan check, the placed slice against the cell list and by equivalence against the RTL, and the early sign-off run of each level |
| `make signoff` | both levels from the RTL to GDS and views, metal revision C1 on the routed top for `dqe_top_eco2`, the whole sign-off run of the slice, the top and `dqe_top_eco2`, the hand-off folders, then the project's own checks and the reports |
| `make handoff` | the hand-off views of the three levels (GDS, LEF, Liberty at SS, TT and FF, one SPEF, netlist, a stand-alone SDC of each mode with its reference pins named) and the flow's spare cell list in `build/handoff/LEVEL/`, each SDC read back at each corner with the hand-off views alone, as the integration notes describe |
| `make signoff-scripts` | the project's own checks alone on the last build: scan shift, flat timing, clock report (skew, and slew at the register files' clock pins and the buffers and clock gates before them), cell list, Vt share, floorplan, feed points, sign-off's drop of both levels added with each level's power checked for 3 mW added to every register file, four-state reset check, the register files' gating on the workload and their power in the block, the spare cell lists and the spares that metal revision C1 uses, its clock arrivals against the top's, the hand-off views' pins against the RTL and the hand-off SDC's read, each with its broken case |
| `make reports` | plain-text and CSV reports of each level in `build/reports/LEVEL/` from the last build, its sign-off runs and the flat runs: timing of every mode and corner with the ten worst paths, IR drop of sign-off's ir check with its power and maps of each rail, cell usage by type and Vt, and where the cells grew after synthesis |
| `make release-excerpts` | rewrites the excerpts in `runs/release/` from the reports, naming the build's commit (`BUILD_COMMIT=`, HEAD by default) |
| `make feed-sources` | rewrites the top's feed points of sign-off's drop check in its sign-off configuration from the grid stage |
| `make model` | the two protocol models (outside CI, about four minutes) |
| `make bench` | the testbench's twelve runs in Verilator |
| `make rf-activity` | the workload with the register file gating checker, and the expected power from its access counts |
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
| `eco/` | the patches of revision 2 of the error record, which make applies to a copy of `rtl/` and `tb/` under `build/eco` for `dqe_top_eco2` |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
| `tools/` | everything that names the team's tools |
