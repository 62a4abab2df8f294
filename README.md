# sevan-dqe

sevan-dqe is the transmit descriptor prefetch engine of a 400G NIC. It follows
256 transmit queues whose descriptors lie in host memory as chained 64-byte
blocks, reads each block once over a 256-bit AXI4 read port, keeps two blocks
of every queue staged on chip and hands the descriptors to eight consumer
ports against their credits. It is built for ASAP7 on the yield-approved
reduced cell list at 900 MHz, as four hardened slices (`dqe_slice`, 64 queues
and 10 register files each) and a top (`dqe_top`) with the AXI read manager,
the consumer crossbar, the register port and the packet buffer pipeline.

The block of release 1.7 is `dqe_top_eco2`, metal revision D1 on
`dqe_top` revision D, built from `6fe3905`. Revision D is a full-layer
revision of both levels from RTL. It mends the port rule of release 1.6,
which crowded ports whose consumers were ready (each slice now keeps the
last 5 entries of its receive buffer for ports that hold none of its
descriptors), and its flow trims the clock leaves on the routed layout to
the project's clock report, which release 1.6 missed (section Revision D
below). Its RTL keeps revision 1 of the error record, and metal revision D1
makes revision 2 (LAST_ERROR_QUEUE bit 9, OVERRUN, with ID bits 35:32
reading 2) on ten spare cells of the routed top, as releases 1.5 and 1.6
did on theirs.

![dqe_top of release 1.7, routed](doc/images/dqe_top.png)

Sign-off passes at every level: the release build, a clean `make signoff`
of `6fe3905`, gave SIGNOFF PASS at `dqe_slice`, `dqe_top` and
`dqe_top_eco2`, every own check passed with its broken case, and
`signoff/pending` is empty, so release 1.7 is signed off. The section
Status lists what is open.

The RTL at the head of `main` is release 1.8's, which mends the port rule of
release 1.7 (section Release 1.8 below). Its slice does not yet route in the
slice outline, so it has no layout and no sign-off, `make signoff` stops at
the slice's global route, and the block delivered remains release 1.7's,
built from `6fe3905`.

## Targets and results

Figures come from the release build of release 1.7, `make signoff` from a
clean checkout of `6fe3905` with an empty build folder, its whole sign-off
runs and the project's own checks on its layouts (run record Release
sign-off runs, section Release 1.7). Timing is at SS with 5% OCV, hold at
FF. The block's figures are `dqe_top_eco2`'s. Release 1.6's figure stands
beside each one that moved (its release build, `dqe_top_eco2` for the
block).

| target | limit | release 1.7 | release 1.6, where it moved | state |
|---|---|---|---|---|
| pointer chase, R beat to next AR | at most 9 core cycles | 8 | | met |
| staged dequeue, request to descriptor | at most 8 core cycles | 8 | | met, no margin |
| R beats a cycle, workload | at least 1.0 | 1.00 | | met |
| descriptors a cycle, slowest slice | at least 1.0 | 1.00 | | met |
| a queue with credit and staged descriptors, every consumer ready | granted within 64 grants of its slice, one descriptor a cycle for any binding | `three_ready_ports`: ports 0, 2, 4 took 1,031, 985 and 984 of 3,000, longest wait 64 grants | 1,501, 66 and 1,433, 967 grants | met, no margin |
| a queue of a ready port beside a slow port | granted within 64 grants of its slice | `slow_port_neighbours`: longest waits 115, 191, 187 and 115 grants; `slow_port_turns`: 116 and 91 | | missed; release 1.8 RTL 63 and 64 in the bench |
| a slow port's queues | served in turn beside any number of slow or stalled ports | `slow_ports_turns`: one queue twice running 6 and 32 times in 48 with two slow ports; `slow_port_turns`: never, beside one | | missed with two slow ports; release 1.8 RTL never in the bench |
| ports served beside ports that hold `cons_ready` low | the rate table of the Interface specification, section Credits and dequeue, and one a cycle while at most one stalled port holds more than one | `stalled_port_holdings`: 1,837, 1,837, 1,575, 1,313, 1,401 and 526 of 2,100 beside stalled ports holding 7+1, 4+4, 7+1+1, 7+1+1+1, 3+six 1s, 7+six 1s; 2,100 beside 7, 2+2 and seven 1s; 300 each beside 7+7 | | missed; release 1.8 RTL 2,100 in every row that states it, 300 each beside 7+7, in the bench |
| fetch wait of a waiting queue | stated bound, 63 fetches of its slice | at most 5 reads of its slice in `fetch_wait` | | met |
| stray R beat of a read not yet accepted on AR | dropped and counted (Interface specification, section Fetch and response) | 16 of 16 trials in the AR register, its second register and the fetch buffer | | met |
| error record, revision 2 (OVERRUN, ID revision 2) | Interface specification, section OVERRUN | metal revision D1 on ten spare cells; its six tests pass in sign-off's bench at `dqe_top_eco2` | C1 on release 1.6's top | met |
| metal revision against its start (sign-off's frozen check) | no cell added, removed, resized or moved; at most the patch's nets rerouted | no cell added, removed, resized or moved, 28 nets rerouted (at most 28), M7 to M9 and V6 to V8 unchanged | 29 nets | met |
| power in the workload at TT, Liberty (sign-off's `power_mw` less 3 mW a register file) | block at most 125 mW | block 68.00 mW, slice 10.81 mW | block 68.74 mW, slice 11.09 mW | met |
| sign-off's `power_mw` (3 mW added to each register file) | reported | block 194.00 mW, slice 40.81 mW | block 194.74 mW, slice 41.09 mW | reported |
| setup, slice | WNS at least 0 | +32.4 ps (sign-off), +16.5 ps (flow) | +56.9, +49.6 ps | met, estimate (typical-only register file view) |
| setup, block | WNS at least 0 | +41.2 ps (sign-off; `dqe_top` +41.2 ps), +16.5 ps (flat timing, the slice's paths inside) | +33.4 ps, +27.1 ps | met, estimate (typical-only register file view) |
| hold, slice | at least 0 | +14.0 ps at FF | +12.8 ps | met |
| hold, block | at least 0 | +12.1 ps at FF (`dqe_top` +12.1 ps), +12.7 ps flat | +12.5 ps, +12.6 ps | met |
| clock skew among core_clk flip-flops (own clock report) | at most 30 ps at SS, TT and FF | slice 26.5, 24.4, 23.1 ps; `dqe_top` and `dqe_top_eco2` 28.8, 23.7, 29.3 ps at SS, TT, FF | slice 35.0 ps, top 52.6, 40.6, 41.0 ps | met, 0.7 ps of margin at the top's FF |
| DRC and LVS, slice | no error | 0 DRC violations on the drawn windows, LVS clean | | met |
| DRC and LVS, block | no error | 0 DRC violations on the drawn windows, LVS clean, at `dqe_top_eco2` and at `dqe_top` | | met |
| clock pin slew at TT, slice (sign-off) | at most 60 ps | 50.0 ps | 49.2 ps | met |
| static IR drop, slice (sign-off) | 1.0% | 0.33% (2.30 mV) | | met |
| static IR drop, block (sign-off) | 1.5% | 1.01% VDD (7.09 mV), 0.92% VSS; with the slice added (`scripts/check_ir.py`) 1.34% VDD and 1.24% VSS against 2.5% | 1.07% VDD, 0.82% VSS | met |
| own checks | each passes and fails on its broken input | all 30 pass: clock report, flat timing (+16.5 ps SS, +12.7 ps FF), scan shift (43 of 43 chains, 31,943 flip-flops), drop sums, register file power (24.72 mW), gating, spares, clock arrivals, hand-off pins and SDC, each with its broken case | 28 of 30, the clock report and its no-gate case failing | met |
| die area | slice 11,149 um2, top 79,515 um2 | 11,148.92 um2, 79,514.77 um2 | | met |
| slice starting utilization | 52% | 52.2% (with macros) | | met |
| channels between slices | at most 12 um | 11.664 um | | met |
| two builds of the same inputs | identical | the trial build and the release build wrote the same final DEFs for the three levels | | met |
| slice size | about 26,000 cells | 25,587 at synthesis (sign-off's count), 64 queues | 25,339 | met |
| top size | about 16,000 cells (32,000 planned in the limits) | 42,768 at synthesis (sign-off's count) | | missed, see run records First synthesis and Revision C |
| placed cells | reported | slice 32,410, top 62,201 (sign-off); engine about 191,800 | slice 32,072, top 62,894 | over the requirement's 120,000 for the engine |
| mutants caught | 85% of 30, 70% of 20 | slice 28 of 30 and 20 of 20 (29 of 30 in CI at `49e122a`), top 30 of 30 and 20 of 20, `dqe_top_eco2` 30 of 30 and 20 of 20 | | met |
| coverage | 90% of lines and branches | slice 99.6% and 99.5%, top 99.8% and 99.7% | | met |
| bench time, twelve runs together | 40 s, a note | 69 s at each level in sign-off's runs | 43 and 53 s | over, a note only |
| CI run time | toward 20 min | 26.2 min on a clean clone of `49e122a` (`.ci/run`, empty HOME) beside the release build's sign-off runs | 15.9 min on the whole machine | over while sharing the machine |

## Release 1.8

- A slice's fill is what its eight ports hold, with a port that holds none
  counted as one. A port that holds none can always be granted a
  descriptor; one that holds one or more is granted another while it holds
  fewer than 7 and the fill stays within the 20 entries of the receive
  buffer. The fill is kept exactly, from registered counts with the last
  grant and the current returns added back. The rule replaces release 1.7's
  reserve of 5 entries, which counted the served ports' own round trip.
- Queues that the round robin passes over for want of room keep a claim,
  and a port's waiting queue, its next queue in turn, goes ahead of the
  round robin when it holds one, without moving the pointer. A port that
  returns nothing for 32 cycles while holding descriptors is slow: it always
  has a waiting queue and drops its claims (Interface specification, section
  Credits and dequeue; Design specification, sections Credit arbiter and
  Throughput and buffer sizes).
- Design review cases P1 to P3 give the faults. `stalled_port_holdings`,
  `slow_ports_turns`, `slow_port_neighbours` and `slow_port_turns` (now held
  to 64 grants) fail on the RTL of release 1.7 and pass on release 1.8
  (`doc/verification.rst`, section Release 1.8 port rule). The slice's unit
  bench passes, and sign-off's function checks of the slice passed on the
  new RTL.
- The new arbiter takes the slice from 25,587 cells (2,777.8 um2) to 31,041
  (3,269.9 um2) at synthesis, 57.0% of the core with the macros. Placement
  meets timing, but global routing leaves 39% of the die over capacity, up
  to 227%, where release 1.7's closed at 19% and 135% (run record Release
  1.8 port rule). The slice's floorplan accepts up to 58% so that CI's
  placement runs. No layout, sign-off or metal revision of release 1.8 has
  been made.

## Revision D

- A port that holds none of a slice's descriptors can always be granted
  one. A port that holds one or more is granted another while it holds
  fewer than 7 and the slice's ports hold at most 15 together with the
  grant (`PORT_RESERVE` = 5 of the 20 entries). With every consumer ready
  the ports hold at most 7, so only the share applies and a slice delivers
  one descriptor a cycle for any binding of queues to ports. Seven stalled
  ports still hold at most 19 entries. The rule replaces revision C's
  crowding of a port while two others held two or more, which also limited
  ports whose consumers were ready (Interface specification, section Credits
  and dequeue; Design specification, section Throughput and buffer sizes).
- The flow's rounds of repair on the routed layout trim the clock leaves
  towards the clock report's window, the slice's in every round and the
  top's from round 2 towards a 25 ps window, late top leaves taking LVT and
  then SLVT first (Floorplan document, section Clock trees).
- Design review cases D1 and D2 give the faults. The tests
  `three_ready_ports`, `slow_port_turns` and `stalled_port_rates` failed on
  the RTL of release 1.6 and pass on release 1.7 (`doc/verification.rst`,
  section Revision D).
- Metal revision D1 makes revision 2 of the error record on ten spare cells
  of the new top, with 28 nets rerouted on M2 to M6 and every other wire
  held, by the scripts of metal revision B1 and a patch table made for this
  netlist (run record Revision D). `make doc/images/dqe_top_eco2_patch.png`
  draws it:

![metal revision D1, the spares used and the nets rerouted](doc/images/dqe_top_eco2_patch.png)

## Earlier revisions and their scripts

| release | commit | block | change |
|---|---|---|---|
| 1.6 | `4519626` | `dqe_top_eco2`, metal revision C1 on revision C | receive buffer of 20 entries with the crowding rule, an ID outstanding from its AR handshake; revision 2 of the error record in metal |
| 1.5 | `77bb8ab` | `dqe_top_eco2`, metal revision B1 | revision 2 of the error record in metal on ten spare cells of the routed top of release 1.4 |
| 1.4 | `c685c25` | `dqe_top`, revision B | register file clock gating for power, spare cells, the error record change in the RTL |
| 1.3 | `ddfce9f` | `dqe_top_eco1` | the error record change as a functional ECO on the routed top of release 1.2 |
| 1.2 | `6f8f67e` | `dqe_top` | area recovery of the top |
| 1.1 | `dc48a98` | `dqe_top` | the first signed-off release |

Metal revision D1 is made by the scripts of metal revision B1 with a new
patch table. C1's table and start sum stay in the tree as
`flow/dqe_top_eco2/patch_c1.tcl` and `start_c1.md5`, run by no target; as
`patch.tcl` and `start.md5` they run at `4519626` on release 1.6's top.
B1's own table and start sum (of release 1.4's top) run at `9e2c9fb`, the
head of release 1.5. Release 1.3's cone-copying ECO (`flow/eco_function.tcl`,
`scripts/eco_cones.py` and the register comparison script under `tools/`)
stays in the tree outside the build and CI, and runs at `ddfce9f`.

## Status

The release build of release 1.7 is a clean `make signoff SIGNOFF_CORES=7
SIGNOFF_ARGS=--record PNR_CPUS=0-3 SYNTH_THREADS=4` of `6fe3905` (run
record Release sign-off runs, section Release 1.7). Its final DEFs equal
those of the trial build of the same flow (`f5a6cdc9...` for the slice,
`9a9077a9...` for the top, `5b32fd20...` for `dqe_top_eco2`), and
`runs/signoff.csv` holds the rows that its three whole runs wrote. The
commits after `6fe3905` change documents, records, pictures and those rows,
none of which the layouts read, and one stimulus of the bench
(`49e122a`, the order of `full_receive_buffer` turned from slice to slice),
which the release build's bench did not yet have; CI's function checks
passed on it.

```text
SIGNOFF PASS dqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS dqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS dqe_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
```

`make signoff` rebuilds the slice and the top from a clean checkout to GDS
and views, makes metal revision D1 on the routed top for `dqe_top_eco2`,
runs the whole sign-off of the slice and then of the top and
`dqe_top_eco2` side by side, writes the hand-off folders and reads their
SDC back, runs the project's own checks on every level, each with the
broken input it must fail on, and writes the reports. CI (`.ci/run`) runs
sign-off's function checks on both levels and on the patched copy of
`dqe_top_eco2` (lock, design, bench, coverage, mutants), synthesis, the
slice through detailed placement with the floorplan check, equivalence of
the placed slice with the RTL and the early sign-off run of each level,
side by side. On a clean clone of `f9609c2` (release 1.8's RTL and bench)
with an empty HOME it passed in 1,243 s (20.7 minutes) on the whole
machine; its mutant checks caught 29 of 30 and 19 of 20 at the slice and
29 of 30 and 20 of 20 at the top and at `dqe_top_eco2`, with pointer chase
8, staged dequeue 8, 1.00 R beats and 1.00 descriptors a cycle in the
bench. The later commits change documents only.

Open:

- Release 1.8's RTL has no layout: its slice fails global routing in the
  slice outline (39% of the die over capacity), so there is no sign-off,
  hand-off or metal revision of it, `make signoff` stops at the slice's
  global route, and the integration notes describe release 1.7. The
  arbiter must shrink, chiefly its per-port turn search and its claim
  picker, or the slice needs a larger outline, which moves the top and
  needs a new metal revision. The slice's floorplan plan was widened from
  55% to 58% for it.
- The fairness bound of 64 grants beside slow ports and the turns of slow
  ports in release 1.8 rest on the bench and on reasoning, with no proof.
  With two slow ports holding up to 7 each, six busy ports took 2,640
  descriptors in 3,024 cycles with their queues bound in turn (2,683 on
  release 1.7); the rule states no rate there.
- Sign-off's mutant check of the slice on release 1.8's RTL left control
  mutant 107 alive, the read slot after a disabling CONTROL write. That
  slot is used only by a fetch decided in the same cycle, which a disabling
  write never allows, so the mutant is equivalent to the design (read in the
  RTL, not proven).
- The top's mutant check on release 1.8 left three survivors in the new
  arbiter. `slow_ports_turns`' slice 1 case kills two of them (slice 1's
  port 0 judged empty, queue 58 taken out of turn), and CI at `f9609c2`
  left only the third, the urgency of a slow port's waiting queue set
  without room inverted for slice 0's queue 34, which only delays the slow
  port's refill and has no test yet.
- The bench took 143 s on release 1.8 on a loaded machine, against 69 s.
- The slice's mutant check in the release build left two survivors: the
  fetch fields loaded without `fch_valid`, which are not visible at the
  ports in a simulation without delays (run record Surviving mutants), and
  port 2's room check under the port reserve with the pending grant
  miscounted, since every stall test stalled port 2 first with its full
  share. `49e122a` turns the stall order of `full_receive_buffer` from slice
  to slice, which fails on a copy of the RTL with that mutation, and CI's
  mutant check at `49e122a` caught 29 of 30 at the slice; the release
  build's bench predates it.
- In release 1.7 (the block delivered) a queue of a ready port beside a
  slow port waits up to about 190 grants, a slow port beside a second one
  repeats queues, and served ports beside stalled ports holding 8 get 0.875
  descriptors a cycle; the rows above give the figures.
- The top's clock skew meets 30 ps with 0.7 ps to spare at FF (29.3 ps),
  and the slice's setup margin fell with the leaves' trims (+32.4 ps in
  sign-off, +16.5 ps in the flow and flat, against +56.9 and +49.6 ps).
- The bench's twelve runs take 69 s in sign-off's runs, over its 40 s note;
  the three new tests added about 25 s.
- Software's first read of index 4 in the error record's order (an empty
  record) has no test case of its own; `overrun_software_order` covers
  steps 2 to 4.
- The Interface specification lets an access sampled at the third reg_clk
  edge of a core reset end either way; in the simulations it always waited.
- Hold at FF also rests on the register files' typical-only view, derated;
  only the slow-corner setup figures are marked as estimates.
- The top is 42,768 cells at synthesis against its estimate of 16,000,
  mostly in the 80 receive buffer entries, and the engine's placed cells
  (about 191,800) are far over about 120,000.
- Each top-level sign-off run takes 80 to 90 minutes, most of it in
  sign-off's SDC audit of the slow corner's two modes; `make signoff` runs
  the two top levels side by side.
- The staged dequeue latency meets its 8 cycles with no margin, and
  `three_ready_ports` meets its 64 grants with none.
- One standard cell of the top lies more than 25 um from its nearest spare
  cluster (29.2 um).
- Synthesis of each level depends on every RTL file, so a change to a file
  of the top alone also synthesizes the slice again; the layout waits on
  the netlist's content and is not redone when the netlist is the same.
- Sign-off's drop check draws each slice's power at a single node in the
  top, and the top's Liberty view leaves out the `-through` and `-to`
  exceptions. DRC is judged on the drawn windows only.
- The release bars (`signoff run --release`) were not run for release 1.7.
- `signoff/pending` is empty.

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
| `make signoff` | both levels from the RTL to GDS and views, metal revision D1 on the routed top for `dqe_top_eco2`, the whole sign-off run of the slice, the top and `dqe_top_eco2`, the hand-off folders, then the project's own checks and the reports |
| `make handoff` | the hand-off views of the three levels (GDS, LEF, Liberty at SS, TT and FF, one SPEF, netlist, a stand-alone SDC of each mode with its reference pins named) and the flow's spare cell list in `build/handoff/LEVEL/`, each SDC read back at each corner with the hand-off views alone, as the integration notes describe |
| `make signoff-scripts` | the project's own checks alone on the last build: scan shift, flat timing, clock report (skew, and slew at the register files' clock pins and the buffers and clock gates before them), cell list, Vt share, floorplan, feed points, sign-off's drop of both levels added with each level's power checked for 3 mW added to every register file, four-state reset check, the register files' gating on the workload and their power in the block, the spare cell lists and the spares that metal revision D1 uses, its clock arrivals against the top's, the hand-off views' pins against the RTL and the hand-off SDC's read, each with its broken case |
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
