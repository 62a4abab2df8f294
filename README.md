# sevan-dqe

sevan-dqe is the transmit descriptor prefetch engine of a 400G NIC. It follows
256 transmit queues whose descriptors lie in host memory as chained 64-byte
blocks, reads each block once over a 256-bit AXI4 read port, keeps two blocks
of every queue staged on chip and hands the descriptors to eight consumer
ports against their credits. It is built for ASAP7 on the yield-approved
reduced cell list at 900 MHz, as four hardened slices (`dqe_slice`, 64 queues
and 10 register files each) and a top (`dqe_top`) with the AXI read manager,
the consumer crossbar, the register port and the packet buffer pipeline.

The delivered block is `dqe_top_eco2`, metal revision B1, release 1.5
(`77bb8ab`). It is revision B of the top (release 1.4, `c685c25`, which stays
its base) with revision 2 of the error record made in metal only: LAST_ERROR_QUEUE
bit 9 (OVERRUN) tells software that the record was overwritten before it was
cleared, and ID bits 35:32 read 2. The change uses ten of the top's spare
cells and reroutes 26 nets on M1 to M6; the base layers, M7 to M9, every
other wire, the slices and the clock trees are those of release 1.4 (section
Metal revision B1 below). Revision B itself gated the register files'
clocks, which took the block from 250.64 mW to 191.68 mW of sign-off power in
the workload (65.68 mW of Liberty power without the 3 mW a register file
that the drop target adds), and put spare cells into both levels.

![dqe_top of release 1.4, routed, the base of dqe_top_eco2](doc/images/dqe_top.png)

![the patch of dqe_top_eco2: used spares and rerouted nets highlighted](doc/images/dqe_top_eco2_patch.png)

The design is **signed off** at release 1.5 (`77bb8ab`). A clean `make
signoff` of `1ead0af` ends SIGNOFF PASS at `dqe_slice`, `dqe_top` and
`dqe_top_eco2`, in the functional and shift modes at SS, TT and FF, with
every one of the project's own checks passing and each failing on its broken
input. The slice and the top are rebuilt with the final DEFs of release 1.4.
The release bars (`signoff run --release`) pass at all three levels at the
release commit. `signoff/pending` is empty.

## Targets and results

Figures come from the release build of release 1.5, `make signoff` from a
clean checkout of `1ead0af` with an empty build folder (run record Release
sign-off runs, section Release 1.5), and from the project's own checks on
the same layouts. The top's figures are those of the delivered level
`dqe_top_eco2`. Timing is at SS with 5% OCV, hold at FF. Release 1.4's
figure stands beside each one that moved (`dqe_top`, which the release build
rebuilt with the same final DEF).

| target | limit | release 1.5 | release 1.4, where it moved | state |
|---|---|---|---|---|
| pointer chase, R beat to next AR | at most 9 core cycles | 8 | | met |
| staged dequeue, request to descriptor | at most 8 core cycles | 8 | | met, no margin |
| R beats a cycle, workload | at least 1.0 | 1.00 | | met |
| descriptors a cycle, slowest slice | at least 1.0 | 1.00 | | met |
| fetch wait of a waiting queue | stated bound, 63 fetches of its slice | at most 5 reads of its slice in `fetch_wait` | | met |
| revision 2 of the error record (OVERRUN, ID revision 2) | Interface specification, section OVERRUN | six new tests pass on the patched copy; sign-off's equiv and rtl prove `dqe_top_eco2` against the patched synthesis and RTL | revision 1 | met |
| metal-only change (sign-off's frozen check against release 1.4's top) | no cell added, removed, resized or moved; base layers, placement, ports, pins, pin order, outline and clock tree kept | 0, 0, 0, 0; every kept item and M7 to M9, V6 to V8 unchanged | | met |
| nets rerouted by the change | at most the patch's 26 (goal) | 26 | | met |
| spare cells used, distance from the registers they feed | nearest free spares, one or two clusters | 10 (9 in cluster 6, 1 in cluster 7), 1.1 to 25.3 um | | met |
| clock arrivals against release 1.4 (own check) | within 0.5 ps at every clock pin | 13,694 pins, at most +0.24, +0.16, +0.12 ps at SS, TT, FF | | met |
| power in the workload at TT, Liberty (sign-off's `power_mw` less 3 mW a register file) | block at most 125 mW | block 65.68 mW, slice 10.81 mW, top's own 22.45 mW | | met |
| sign-off's `power_mw` (3 mW added to each register file) | reported | block 191.68 mW, slice 40.81 mW | | reported |
| register files' power in the workload, block (own check `check-rf-power`) | at most 30 mW (24.7 mW expected) | 24.72 mW: 5.57 mW a slice, 2.43 mW in the top | | met |
| setup, slice | WNS at least 0 | +48.4 ps (sign-off), +29.5 ps (flow) | | met, estimate (typical-only register file view) |
| setup, top | WNS at least 0 | +76.3 ps (sign-off); flow core_clk +64.5 ps at `result_rdata[33]` through the patch | +74.6 ps; +70.3 ps | met, estimate (typical-only register file view) |
| hold, slice | at least 0 | +12.6 ps at FF | | met |
| hold, top | at least 0 | +12.9 ps at FF | | met |
| flat timing across the hierarchy (own check) | no negative slack, SS and FF, both modes | setup +29.5 ps at SS, hold +12.7 ps at FF | | met, setup an estimate (typical-only register file view) |
| DRC and LVS, every level | no error | 0 DRC violations on the drawn windows, LVS clean; the router's check of the whole ECO layout 0 | | met |
| clock pin slew at TT (sign-off) | at most 60 ps | slice 49.9 ps, top 33.1 ps | | met |
| clock slew at register file pins, their buffers and gates (own check) | at most 60 ps at SS, TT and FF | slice 44.6, 29.9, 25.3 ps; top 54.6, 43.3, 39.3 ps | top 39.2 ps at FF | met |
| clock skew among a level's flip-flops (own check) | 30 ps, the tree's bound | slice 24.8 ps at SS, 17.6 ps at FF; top 17.3 ps at SS, 20.7 ps at FF | | met |
| static IR drop, slice (sign-off) | 1.0% | 0.36% VDD, 0.33% VSS (2.51, 2.28 mV) | | met |
| static IR drop, top (sign-off) | 1.5% | 1.12% VDD, 0.86% VSS (7.87, 5.99 mV) | | met |
| static IR drop, both levels added (own check of sign-off's figures) | 2.5% a rail | 1.48% VDD, 1.18% VSS | | met |
| spare cells | about 1% of each level's placed cells, every cell within about 25 um of a cluster | slice 316 in 16 clusters (1.0%), farthest cell 21.0 um; top 503 in 40 clusters, 493 free after the change, farthest cell 29.1 um | top 503 free | met in the slice; the top's packet buffer band of channel 0 is 29.1 um from a cluster |
| die area | slice 11,149 um2, top 79,515 um2 | 11,148.92 um2, 79,514.77 um2 | | met |
| slice starting utilization | 52% | 52.2% (with macros) | | met |
| channels between slices | at most 12 um | 11.664 um | | met |
| excluded cells in any netlist (own check) | 0 | 0 in every netlist and layout of the three levels | | met |
| SLVT share of cells (own check) | at most 32% a level | slice 9.2%, top 2.7% of all cells | | met |
| scan shift through every chain (own check) | every chain | 8 of 8 slice chains (425 flip-flops each, spares included), 43 of 43 top chains with the used spare flip-flop on chain 35, 27,294 flip-flops | | met |
| two builds of the same inputs | identical | the slice's and the top's final DEFs equal release 1.4's, the ECO level's equals its trial build's | | met |
| slice size | about 26,000 cells | 25,286 at synthesis, 64 queues | | met |
| top size | about 16,000 cells (32,000 planned in the limits) | 34,461 at synthesis (34,369 for the patched copy) | | missed, see run record First synthesis |
| top placed cells after area recovery | at most 60,000 (run record Area recovery of the top) | 51,265 placed cells, 8,169.9 um2 | | met |
| engine size | about 120,000 placed cells | 178,505 placed cells, 4 slices of 31,810 and the top | | over, see `runs/release/cells.rst` |
| mutants caught | 85% of 30, 70% of 20 | `dqe_top_eco2` and top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20 | | met |
| coverage | 90% of lines and branches | `dqe_top_eco2` and top 99.8% and 99.7%, slice 99.6% and 99.5% | | met |
| bench time, twelve runs together (sign-off) | 40 s, a note | 47.7 s at the ECO level's run (patched bench), 44.0 s at the slice's, 40.6 s at the top's | 42.9 s, 42.6 s | over, a note only |
| CI run time | toward 20 min | 20.0 min on a clean clone of `3d50997` (`.ci/run`, empty HOME), beside the top's release sign-off | 11.5 min | met |

## Metal revision B1

Revision 2 of the error record lets software know that the record was
overwritten before it was cleared: LAST_ERROR_QUEUE bit 9 (OVERRUN) is set
when a block completes with an error while bit 8 is set and no clearing
write falls in that cycle, and ID bits 35:32 read 2 (Interface
specification, section OVERRUN, which also gives software's order of reads
and the clearing write). It is made in metal only on the routed top of
release 1.4, as level `dqe_top_eco2`; the slice does not change.

- `rtl/` and `tb/` stay those of release 1.4. `eco/rtl.patch` and
  `eco/tests.patch` change a copy under `build/eco/`, whose synthesis with
  the top's settings is the netlist that sign-off proves the ECO level
  against. The patched bench adds six tests of bit 9 and checks it in the
  collision trials (`doc/verification.rst`, section Revision 2 of the error
  record).
- The start is the top rebuilt from the locked RTL of release 1.4; make
  refuses a start whose final DEF differs from release 1.4's
  (`flow/dqe_top_eco2/start.md5`).
- The patch (`flow/dqe_top_eco2/patch.tcl`) is the smallest difference on
  nets that the release 1.4 netlist already has: nine gates (three NAND2,
  two NOR2, two AOI21, two inverters) and one spare SDFHx1 as the OVERRUN
  register, already on the clock tree and on scan chain 35, whose D logic
  takes the registered core reset that `error_seen` uses. Each is the
  nearest free spare of its kind, nine from cluster 6 and one NAND2 from
  cluster 7, 1.1 to 25.3 um from the registers they feed. No cell is added,
  removed, moved or resized.
- Only the 26 nets whose pins changed are routed (`flow/eco_route.tcl`), on
  M2 to M6, in a session from the patched DEF in which every other signal
  net is held as special wiring, clock wires on the clock layers one track
  wider, and the stage fails if a held net's wire differs afterwards or the
  router finds a violation in the whole restored layout. The wiring of M1
  to M6 and V1 to V5 differs from release 1.4; M7 to M9, V6 to V8 and the
  base layers are release 1.4's.
- `make eco-clock-arrivals` compares every clock pin's arrival at the ECO
  level with release 1.4's at SS, TT and FF.

The run record Metal revision B1 gives the patch gate by gate, the trials
and what failed on the way, and the integration notes list the spares used
and left.

## Revision B

Revision B is a full-layer revision of both levels, made for power. In the
release 1.3 workload the 42 register files drew about 209 of the block's
251 mW, because the kit's register file puts 1.345 pJ on each edge of its
two clock pins and both ran in every cycle.

- Each register file wrapper drives `rclk` from a clock gate enabled by the
  read enable and `wclk` from one enabled by the write enable, 84 gates in
  the engine. The gates' test enable is held low, since the register files
  are off the scan chains (Design specification, section Register file
  clock gating). The clock tree stage places each gate beside its pin, with
  the pin's own clock buffer behind it, and the tree builder balances the
  pin through both, so the pin arrives with the flip-flops and the gate's
  delay falls on its enable. A checker bound into the wrappers (`make
  rf-activity`) fails a run on any port clock edge other than exactly one in
  a cycle whose enable is set, and counts each macro's accesses, from which
  the specification expected 66.5 mW for the block before the first layout.
- The locked limits add 3 mW to each register file for the drop target,
  which the gated macros no longer reach, so sign-off's `power_mw` carries
  126 mW more than the block's Liberty power. The goals hold the block to
  125 mW of Liberty power (`signoff/dqe_top.toml`) and the slice to 15 mW
  (`signoff/dqe_slice.toml`).
- Both levels carry spare cells in fixed clusters for metal-only changes:
  inverters, NAND2, NOR2, AOI21, OAI21, XOR2, buffers and scan flip-flops,
  inputs tied, outputs open, the flip-flops clocked from the tree and on the
  chains. The flow writes their list as a hand-off view
  (`LEVEL_spare_cells.csv`). Sign-off took every kind.
- The top's `pbuf_out` port buffers get placement padding, which spread each
  east corner's 288 buffers and took the top's worst drop off that corner.
- The error record change is in `rtl/` and `tb/`, and the testbench is the
  locked one of release 1.3 with the error record tests.

The run record Revision B gives the trials and what failed on the way.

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

Revision B carries that change in `rtl/` and `tb/`, so `dqe_top_eco1` left
the head with its patches, configuration and make rules. Release 1.3
(`ddfce9f`) builds it. Its cone-copying stage (`flow/eco_function.tcl`,
`scripts/eco_cones.py` and the register comparison script under `tools/`)
adds cells, which a metal-only change cannot, so metal revision B1 has a
stage of its own; no target runs the old scripts.

## Status

Release 1.5 is commit `77bb8ab`, which adds the ECO level's figures that
the whole runs of its release build recorded (`runs/signoff.csv`); its
release build is a clean `make signoff` of `1ead0af`, and the commits
between change documents, records, the picture and excerpt scripts and the
tools README, none of which `make signoff` runs. The release build rebuilt
the slice and the top from the RTL with the final DEFs of release 1.4, made
the ECO level on the rebuilt top, and signed all three off: SIGNOFF PASS
with 27 checks passed at the slice, 28 at the top and 29 at `dqe_top_eco2`,
and all 30 of the project's own checks passing, each failing on its broken
input, in 146 minutes. The release bars at `77bb8ab` on the release build,
in the project's own checkout so that the lock check runs too: SIGNOFF PASS with 29 checks passed at the slice, 30 at the top and 31 at `dqe_top_eco2`, the lock, levels, frozen, goals and record checks among them
(run record Release sign-off runs, section Release 1.5).

Release 1.4 is commit `c685c25`, which adds the figures that the whole runs
of its release build recorded (`runs/signoff.csv`) to `713bad8`; the later
commits change documents only. The release build rebuilt both levels from
the RTL and signed both off: SIGNOFF PASS with 27 checks passed at the
slice and 28 at the top, and every one of the project's own checks passing,
each failing on its broken input, in 88 minutes. The release bars pass at
`c685c25` on the release build, in the project's own checkout so that the
lock check runs too: SIGNOFF PASS with 29 checks passed at the slice and
30 at the top, the record check among them (run record Release sign-off
runs, section Release 1.4).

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
limits of releases 1.1 to 1.3 had no `[power]` table, so each register file
counted at its Liberty power (about 5 mW in the workload, above the 3 mW of
the drop budget). Those of release 1.4 add 3 mW to each register file,
whose gated power is now below that.

The RTL was frozen at `f33790d` and changed three times up to release 1.2,
each for a stated reason: a waiting fetch keeps its turn (`f6cae09`), the
core reset passes a register stage near each slice (`4a06d0e`), and the AXI
read manager takes its reset from the pin (`ddda9f9`) (`runs/README.rst`,
section RTL freeze). From release 1.2 to release 1.3 the RTL was locked, and
the error record change came as patches in `eco/`. Revision B changes the
RTL itself, with the error record change and the clock gates in front of the
register files. Release 1.5 locks the RTL of release 1.4 again, and revision
2 of the error record comes as patches in `eco/`.

`make signoff` rebuilds the slice and the top from a clean checkout to GDS
and views, makes the ECO level on the rebuilt top, runs the whole sign-off
of the three, writes the hand-off folders and reads their SDC back, runs
the project's own checks on every level, each with the broken input it
must fail on, and writes the reports. On the release build of 1.5 it took
146 minutes at twelve sign-off threads. CI (`.ci/run`) runs sign-off's
function checks on both levels and on the ECO level's patched copy (lock,
design, bench, coverage, mutants),
synthesis, the slice through detailed placement with the floorplan check,
equivalence of the placed slice with the RTL and the early sign-off run of
each level, side by side.

Closed in release 1.5: revision 2 of the error record is delivered at
`dqe_top_eco2` in metal only, with findings M1 to M3 of the plan review
each answered by its run or test (`doc/design_review.rst`, section Metal
revision B1). The register file gating checker's write-clock and read-hold
assertions are now each seen to fail on a broken input, and the clock
report's fault for a register file pin with no gate behind it has its own
broken case (`doc/verification.rst`, section Register file clock gating).

Open:

- The bench's twelve runs took 47.7 s in the ECO level's release run (the
  patched bench, with six more tests), 44.0 s in the slice's and 40.6 s in
  the top's, over sign-off's 40 s for all runs together, which sign-off
  reports as a note (it makes gatesim and mutants slow).
- Sign-off's mutants at `dqe_top_eco2` fell in no line of the changed logic,
  so the bit 9 tests were shown to catch nine faults planted by hand, in the
  four-state simulator and on the four error record runs only. A read of
  index 4 one cycle later than specified would look the same at the ports.
- The patch's nets were chosen by reading the top's netlist; the stage
  checks each net's driver and sign-off's equiv and rtl prove the result,
  but no tool derived the patch.
- New wires of the patch may pass clock wires below the lowest clock
  layer; the arrivals moved by at most 0.24 ps.
- The top is 34,461 cells at synthesis against its estimate of 16,000,
  mostly in the receive buffers of the consumer crossbar. It has 51,265
  placed cells, so the engine has 178,505 placed cells against about
  120,000. The 84 clock gates and the spare cells (316 in each slice, 503
  in the top) are among them.
- One standard cell of the top, in the packet buffer band of channel 0,
  lies 29.1 um from its nearest spare cluster against the 25 um aimed at:
  the cluster stage finds no free rows in that band.
- The tree builder's own sizing of the register file gates (ICGx2 and
  faster Vt flavours in places) is taken as it comes.
- Surviving mutant of the slice: one of 30 (fetch fields loaded without
  `fch_valid`, as in release 1.3), not visible at the ports in a simulation
  without delays (run record Surviving mutants).
- The staged dequeue latency meets its 8 cycles with no margin.
- The bump plan's first and last columns hold both rails 21.6 um apart,
  closer than the 30.5 um elsewhere; it is the project's statement of the
  chip's supply, not a package design.
- Sign-off's drop check draws each slice's power at a single node in the
  top, and the top's Liberty view leaves out the `-through` and `-to`
  exceptions. DRC is judged on the drawn windows (171 of 855 at the top).
- The cone-copying ECO scripts of release 1.3 are kept but run by no
  target.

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
| `make test` | the CI suite (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks on both levels and on the ECO level's patched copy, the cell list and its check, synthesis of both levels, the slice through detailed placement with the floorplan check, the placed slice against the cell list and by equivalence against the RTL, and the early sign-off run of each level |
| `make signoff` | both levels from the RTL to GDS and views, the ECO level from the routed top, the whole sign-off run of the slice, the top and the ECO level, the hand-off folders, then the project's own checks and the reports |
| `make handoff` | the hand-off views of the three levels (GDS, LEF, Liberty at SS, TT and FF, one SPEF, netlist, a stand-alone SDC of each mode with its reference pins named) and the flow's spare cell list in `build/handoff/LEVEL/`, each SDC read back at each corner with the hand-off views alone, as the integration notes describe |
| `make signoff-scripts` | the project's own checks alone on the last build: scan shift, flat timing, clock report (skew, and slew at the register files' clock pins and the buffers and clock gates before them), cell list, Vt share, floorplan, feed points, sign-off's drop of both levels added with each level's power checked for 3 mW added to every register file, four-state reset check, the register files' gating on the workload and their power in the block, the spare cell lists with the used spares marked, the ECO level's clock arrivals against the top's, the hand-off views' pins against the RTL and the hand-off SDC's read, each with its broken case |
| `make reports` | plain-text and CSV reports of each level in `build/reports/LEVEL/` from the last build, its sign-off runs and the flat runs: timing of every mode and corner with the ten worst paths, IR drop of sign-off's ir check with its power and maps of each rail, cell usage by type and Vt, and where the cells grew after synthesis |
| `make release-excerpts` | rewrites the excerpts in `runs/release/` from the reports, naming the build's commit (`BUILD_COMMIT=`, HEAD by default) |
| `make feed-sources` | rewrites the top's feed points of sign-off's drop check in its sign-off configuration from the grid stage |
| `make model` | the two protocol models (outside CI, about four minutes) |
| `make bench` | the testbench's twelve runs in Verilator |
| `make rf-activity` | the workload with the register file gating checker, and the expected power from its access counts |
| `make eco-source`, `make eco-route` | the patched copy of the RTL and testbench in `build/eco/`, and the ECO stage on the routed top |
| `make doc/images/dqe_top_eco2_patch.png` | the picture of the patch, with its spares and nets highlighted |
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
| `eco/` | the patches of revision 2 of the error record, applied to a copy of `rtl/` and `tb/` for the ECO level |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
| `tools/` | everything that names the team's tools |
