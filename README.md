# Laufwerk-DB

Laufwerk-DB is the core logic of a DDR4-2400 LRDIMM data buffer that serves six
DRAM nibbles, built on ASAP7 at 1.2 GHz. The top (`ldb_core`) holds the BCOM
decoder, the control-word file, the command timing pipe and the training
sequencer. It places six copies of one hardened partition (`ldb_nibble`), each
with its retiming FIFOs, rank-aligned write and read paths, per-rank codes,
pattern compare and sweep control, two 64x256 eye-map SRAMs and four
eye-analysis lanes. The design is described in doc/ (specification, interface
and design review).

![ldb_nibble floorplan (R16): cells by unit beside the two eye maps, with the gap between the maps](runs/ldb_nibble_floorplan.png)

**Status: not signed off.** Neither level signs off yet. R16 found on R15's
databases why the remaining items missed and put the fixes into the ECO
stage and the top's tree scripts (runs/r16-closure.rst). The partition's
whole sign-off run (R16, on the database built by commit 3bf1c14's scripts)
says SIGNOFF OPEN with 26 checks passed: hold, clock slew, routing, LVS,
DRC, electrical, structure, equivalence, the RTL check, gate simulation,
power, coverage and mutants pass. It stays open on setup, -9.0 ps at SS at
two endpoints of one eye-analysis lane, and on VDD drop, 0.544% against
0.5% at two stacked clock buffers, whose fix is a new grid beside the maps.
The top was built again from synthesis against the partition's R16 views
(`make final-core`, commit 3bf1c14's scripts): it routed with no violation,
and its ECO stage read setup +9.1 ps and hold +4.1 ps after its first round
(stage extraction), with 54 slew violations left at partition output pins;
its second round was still routing when these figures were written, so the
top has no R16 sign-off run, and its sign-off figures below are R14's.
R16 ran stage by stage with the make targets (`eco-nibble`,
`abstract-nibble`, `final-core`), not as one unattended `make signoff` from
a clean checkout.

**RTL freeze.** The RTL was frozen at commit bdb2358. R14 changed it twice,
each for a reason named in the commit: the partition's `sts_train_busy` and
`sts_train_done` ports, which nothing at the top loaded, were removed (the
state stays in status bits 3 and 4), and the training sequencer now sends a
start pulse on a mode-0 write, as the interface says (before, a nibble's busy
bit stayed set). A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 833 ps | partition -9.0 ps at SS (2 endpoints of eye-analysis lane 2, R16); top +9.1 ps after the ECO stage's first round, stage extraction (R16; sign-off not run); R14 sign-off -31.6 ps | R16, R14 |
| hold at TT and FF | met | partition met, +3.1 ps at FF (R16); top +4.1 ps after the ECO stage's first round, stage extraction (R16); R14 sign-off -17.4 ps at FF at spare-flop scan inputs | R16, R14 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | at least 48 bits per cycle | 48 and 48 (workload run) | R14 |
| strobe capture to output | at most 8 cycles plus rank delay | asserted on every beat of every run | R14 |
| partition outline | at most 8,900 um2 | 69.066 x 128.79 um, 8,895 um2 | R14 |
| top outline | at most 67,800 um2 | 500.904 x 135.27 um, 67,757 um2 | R14 |
| partition utilization | 56% including spares | 56.6% at the final stage (3,035.8 um2 of cells beside the SRAMs), within our own 57% bound | R16 |
| SLVT share | at most 25% of cells | partition 3.29% (R16); top 2.65% (R14) | R16, R14 |
| cells | 20,000 per partition, 12,000 top, 132,000 in all (estimates; the specification records the corrected sizes) | partition 20,412 placed cells in sign-off's count (R15); R14: 22,601 logic cells (17,031 in sign-off's count, buffers and ties aside); top 6,937 of its own; 144,043 in all, 1.09 times the estimate, mostly the partitions' hold buffers | R14 |
| spare cells | at most 3% of the whole core's cell area, a group within 20 um of every logic cell | partition 1.16% of its own area, farthest cell 13.0 um (R16); whole core 1.55% (the top's own share 9.65% of its area), no logic cell beyond 20 um at either level, farthest 16.1 um at the top | R16, R14 |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.544% on VDD at two stacked clock buffers of the register tree (open), 0.373% on VSS (R16); top 1.96% VDD, 2.36% VSS, measured on a copy of R14's final database whose repeaters' supply pins were connected (R14) | R16, R14 |
| power (workload, TT) | | partition 16.1 mW (11.7 mW of it the SRAMs' Liberty estimate, R16); top 101.9 mW in all with R14's partitions (R14) | R16, R14 |
| SRAM clock ahead of its flops | 50 +- 15 ps | 50.4 ps (DRAM map) and 45.0 ps (host map) at SS on the final database | R16 |
| partition clocks at the top | registers within 25 ps of the top's mean | R16, ECO stage on the routed top (stage extraction, not our clock report): -0.4 to +6.8 ps at SS, -32.0 to -0.8 ps at FF (`u_nibble_0` over at FF); R14 clock report: -0.4 to +21.6 ps at SS, -6.4 to -35.6 ps at FF | R16, R14 |
| DRC after routing | 0 | partition 0: sign-off's routing, LVS and deck pass (R16); top: detailed routing ended with 0 violations (R16); sign-off 0 (R14) | R16, R14 |
| mutants | 26 of 30 and 14 of 20 | partition passes in sign-off (R16); top 28 and 17 (R13) | R16, R13 |
| coverage | 90% of lines and branches | partition passes in sign-off with its own bench (R16); top 99.2% and 99.1% (R14) | R16, R14 |

## Closed and open

Closed: the interface and specification, with the B0 sections; the RTL of
both levels; the reference model and the testbench (sign-off's twelve runs
plus three directed runs and a Gray-count check), which pass at both levels;
the constraints of both modes; synthesis, scan swap and stitching, the
floorplans, placement, clock trees, global and detailed routing and GDS of
both levels; the partition's hold, slew, clock slew, routing, LVS,
structure, equivalence and DRC in sign-off, and its SRAM clocks,
utilization, spares, SLVT share and floorplan in our checks (R16); the
crossing, equivalence, gate-simulation, mutant and coverage checks in the
whole sign-off runs; the own checks, each of which rejects its bad input
(`make check-cases`, and `make check-cases-flat` for flat timing); the B0
RTL patch, bench patch, ECO script, sign-off configurations and own checks
(GDS below M1, spares after B0), run on R16's partition.

R14's fixes, class by class, with the run that covers each (doc/design
review, rows 3.1 to 3.12, and runs/r14-closure.rst):
- Routing beside the SRAMs: a 16-row gap between the maps with no rows in
  it, and half density beside both read fields during global placement. The
  partition routed with no violation, and sign-off's routing, LVS and DRC
  pass (R13: 28 violations, 5 shorts, 4 deck markers).
- Partition IR: M5 straps at a pitch of 5.04 um put a pair on the east ends
  of the rows beside the maps: 0.31% VDD and 0.40% VSS (R13: 0.52% and
  0.63%).
- SRAM clocks: the tree hook measured the registers' mean with
  `mean_clock_arrival`, which read 26 ps early; it now uses the mean over the
  registers' clock pins, with clock wires estimated as M3. The maps came out
  25.3 and 44.0 ps ahead (R13: 78.0 and 84.7), so the DRAM map is now 10 ps
  short of its window.
- Broadcast ctl_ wires: one repeater per copy in each channel it crosses
  (885), beside the next partition's pins. Trial on R13's placement: -125.2
  ps at global route with the stock tree, -24.6 ps with the designed tree
  (R13: -268.5 ps).
- Top clock tree: a trunk along the channels that feeds every partition,
  back to the column's root, with branches padded for the views' insertion
  at SS and FF and the spare flops on 12 um clusters.
- Top scan chain behind `u_nibble_5`, with a setup false path from its
  `scan_out[0]` in the functional constraints.
- Spares: the cap over the whole core's cell area with each level's share
  reported, every logic cell covered, groups in the channels and port rows.
- Flat timing: the R13 flat figure was right and the top's sign-off figure
  optimistic, since the partition's views took their setup arcs at an ideal
  edge. The views now take setup at a 100 ps edge with the derates measured
  back in, and carry 100 ps as the pins' limit.

R15's fixes (runs/r15-closure.rst, design review rows 3.1 to 3.8):
- The timing ECO stage is in the chain at both levels: small margins,
  routes of the changed nets only, a second round when the first misses. On
  the partition it took setup from -13.2 ps to met and slew from 21 pins to
  none in sign-off (on R14's partition, in a side folder: -24.0 to +18.6 ps).
- Partition tree and repair: leaf clusters of 20 within 20 um, a 20% slew
  margin, 40 ps more flow-only setup uncertainty on the MPR read-word paths
  until routed, scan hold margin 8 ps, and the hold buffers HB1xp67 to
  HB4xp67 freed for the partition. Utilization came to 56.7% (R14: 59.2%),
  and the SRAM clocks to 49.9 and 44.9 ps ahead.

R16's fixes (runs/r16-closure.rst, design review rows 4.1 to 4.7), all in
the ECO stage (`flow/common/eco_edits.tcl`) or the top's tree scripts:
- The top's tree scripts named 154 clock nets after their driving cells,
  and SPEF's inner nodes `NET:N` then read as pins of those cells: every
  such net was read with no wire. The nets now carry `_net`, and the ECO
  stage renames any net that shares a cell's name before it extracts. On
  R15's routed top this took the stage's timing from -60.0 ps setup and
  -66.7 ps hold to -19.8 and +12.3 ps.
- The ECO stage pads each partition's clock branch on the routed wires,
  since the tree stage's placement estimates left the routed partitions
  24.6 to 67.5 ps ahead of the top's mean at SS (R15 and R16).
- Hold cells at the partition's input ports take the fastest HB cell that
  keeps the hold margin (79 cells, mostly HB4xp67 to HB1 or HB2), and an
  endpoint that hold repair leaves short gets a delay cell at its pin.
- A clock leaf whose registers reach past 30 um is split (partition clock
  slew 87.1 to 42.4 ps), and a cell alone on a marked net with a macro pin
  moves level with the pin (the short at `macro_data[229]` is gone); the
  marked nets are now found by their escaped names.

Open, each with its figure in `signoff/pending` where sign-off judges it:
- Partition setup -9.0 ps at SS at 2 endpoints of eye-analysis lane 2
  (`start8_q[0][3]` and `[0][4]`, from `sweep_host`), as the ECO stage's own
  extraction read after its second and last round (R16). A further round on
  the stage's output is the next step.
- Partition VDD drop 0.544% against 0.5% at two BUFx24 of the register tree
  that stand one above the other on one rail. Moving one apart in the ECO
  stage cost setup through the rerouted clock nets (-56.2 ps after the first
  round), so the fix is the grid beside the maps, in a new floorplan (R16).
- The top (R16, from commit 3bf1c14's scripts): routed with no violation;
  the ECO stage padded the partition branches on routed wires (-0.4 to
  +6.8 ps at SS, but `u_nibble_0` -32.0 ps at FF, over our 25 ps; the step's
  later version, commit 68aee5e, reaches -23.6 ps on the same database) and
  read setup +9.1 ps and hold +4.1 ps after its first round. 54 slew
  violations stay at partition output pins (up to 142.7 ps at SS against the
  views' 100 ps), whose drivers inside the partition are sized for the 5 fF
  of its constraints. The stage's second round, the final stage, the top's
  sign-off, our top checks, flat timing and the B0 top were not finished
  in this session; the top's sign-off rows in `signoff/pending` are R14's.
- Flat timing was not run on R16's databases; on R14's, setup -24.0 ps at
  SS and hold -17.4 ps at FF across the hierarchy, every loaded net
  annotated. R16's finding on the top's net names (row 4.1) touches every
  run that reads the top's SPEF, flat timing among them.
- B0: the partition's B0 was built again on R16's A0 by `make b0-nibble` and
  its sign-off run says SIGNOFF OPEN with 28 checks passed (frozen, rebuilt,
  equivalence to the patched RTL, routing, LVS, DRC); its open items are
  A0's setup and VDD drop. Our B0 checks pass on it: nothing below M1
  differs, no instance moved, cluster spares only (R16). The B0 top was not
  built on R16's top; on R14's it passed equivalence, `[frozen]`, LVS and
  DRC with the A0 top's misses (R14).
- The release run: R16 was made stage by stage with the make targets, not as
  one unattended `make signoff` from a clean checkout; that run is still to
  be made. `make handoff` covers both revisions and ends `make signoff`, but
  has not been run.
- The ECO stage routes each round with a pass over the whole block (74
  minutes for the partition's two rounds at 8 threads). A route in a scratch
  session that holds every other net took 11 minutes for 85 nets in a
  trial, with 6 markers left against held neighbours; it is not in the chain.
- Mutants that no test can kill, since none changes a port for any legal
  stimulus: at the top a stored-code mux input bit that reaches only unread
  output bits, a run-merge term whose parent sees the same run through its
  own crossing term, the command pipe's second start slot (reached only at a
  latency of 9, below the interface's 10), and the two force terms of the
  lane and read-register clock gates; in the partition the read-register
  gate's write and force terms and the lane gate's force term.
- The FIFO reports a one-beat shift inside a seamless stream no later than on
  the stream's last burst, and a strobe one cycle late may be read correctly
  or reported; both are in the interface.

## Building

The tools this project needs are the `signoff` command, OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`),
Verilator, Icarus Verilog 13 and KLayout's Python module.

| make target | what it does |
|---|---|
| `synth-nibble` ... `final-nibble` | the partition's stages, to GDS and a layout picture |
| `abstract-nibble` | the partition's LEF and Liberty views for the top, one corner a session |
| `synth-core` ... `final-core` | the top's stages, balanced against the partition's views |
| `abstract-core` | the top's LEF and Liberty views |
| `bumps` | the bump table of the top's sign-off configuration, from its grid |
| `signoff` | both levels to GDS through the ECO stage, a whole `signoff run` of each, our own checks on the final databases, flat timing and its bad inputs, then B0 (`signoff-b0`) and the hand-off views |
| `b0-sources` | copies of the RTL, bench and model under `build/b0` with the patches in `eco/` applied |
| `b0-nibble`, `b0` | the B0 partition by the ECO script on the A0 final database (GDS and views), and the B0 top |
| `b0-frozen` | the except list of the partition's B0 `[frozen]` table, from both databases |
| `signoff-b0` | both B0 sign-off runs and the B0 checks (GDS below M1, instances, spares after B0) |
| `eco-nibble`, `eco-core` | the timing ECO on a level's routed database: repair on extracted wires, route of the changed nets |
| `handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and constraints of both levels, A0 and B0 |
| `checks` | our own floorplan, reset, scan-shift, SLVT, cell-count, spare, B0-register and clock checks (`CHECK_STAGE=6_final` for the final databases) |
| `check-cases` | each of those checks on a bad input of its own, which it must reject |
| `check-cases-flat`, `check-cases-b0` | the same for flat timing (on the sign-off runs) and for the B0 checks (on the A0 final partition) |
| `flat-timing` | sta across the hierarchy with each level's final netlist and SPEF, SS and FF, both modes |
| `early` | `signoff run --early` on both placed levels |
| `ci` | the checks of every landing |

Each stage is redone when the content of its inputs changes. `build/` may be a
link to a scratch disk.

Test command: `make ci`

`make ci` runs signoff's lock, design, bench, coverage and mutant checks at
both levels, three directed bench runs beyond sign-off's twelve (with a check
of every retiming FIFO's Gray count bound in, and from random power-up
values), the partition through placement with our floorplan check (and that
check on a broken copy, where it must fail), and `signoff run --early` on the
placed partition and on a netlist of the top's own logic with the partitions
as black boxes (`scripts/core_netlist.sh`), so that CI does not wait for the
partition's back end.
