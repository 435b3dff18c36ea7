# Laufwerk-DB

Laufwerk-DB is the core logic of a DDR4-2400 LRDIMM data buffer that serves six
DRAM nibbles, built on ASAP7 at 1.2 GHz. The top (`ldb_core`) holds the BCOM
decoder, the control-word file, the command timing pipe and the training
sequencer. It places six copies of one hardened partition (`ldb_nibble`), each
with its retiming FIFOs, rank-aligned write and read paths, per-rank codes,
pattern compare and sweep control, two 64x256 eye-map SRAMs and four
eye-analysis lanes. The design is described in doc/ (specification, interface
and design review).

![ldb_nibble floorplan (R18): cells by unit beside the two eye maps, with the gap between the maps](runs/ldb_nibble_floorplan.png)

**Status: release 1.0. Both levels of A0 are signed off (SIGNOFF PASS)
from one unattended `make signoff` on a clean checkout, every one of our
own checks and flat timing pass, and both levels of B0 are signed off.**
The figures below come from R18 (runs/r18-release.rst), the release run:
`make NUM_CORES=12 signoff` on a fresh clone of commit e974fe5 with an
empty build folder, started once and left alone for its 3 h 40 min. Later
commits change documents, `signoff/pending` and the wire stage's clock
step (see Open), not the scripts that made these databases.
- `ldb_nibble` A0: **SIGNOFF PASS**, 28 checks passed (setup +5.0 ps at SS,
  hold +3.6 ps at FF, VDD drop 0.339%, VSS 0.373%, DRC, LVS and routing
  clean). The database and its views are R17's to the byte.
- `ldb_core` A0: **SIGNOFF PASS**, 29 checks passed (setup +4.9 ps at SS,
  hold +4.8 ps at FF, VDD drop 1.95%, VSS 2.35%, slew at most 317.9 ps at
  SS against 320 ps, DRC, LVS and routing clean, and the level check on the
  partition's PASS).
- Our own checks on both final databases pass: floorplan, reset, scan
  shift, SLVT share, cell counts, spares, B0 registers and the clock trees
  (every partition's registers within 19.7 ps of the top's mean at SS, the
  SRAMs 50.5 and 45.0 ps ahead of their registers). Flat timing across the
  hierarchy passes in both modes at SS and FF: setup +10.4 ps at SS, hold
  +4.8 ps at FF, every loaded net annotated (2,045 drivers without a load:
  713 clock-tree dummy loads and 1,332 spare-cell outputs). Flat timing's
  and the B0 checks' bad inputs were rejected in the same run, and
  `make check-cases` on its final databases afterwards rejected the others'
  (floorplan, spares three ways, B0 registers, clocks, SLVT share, cell
  counts).
- B0, built in the same run on R18's A0: the partition's B0 sign-off says
  **SIGNOFF PASS** with 30 checks passed (frozen, rebuilt, equivalence to
  the patched RTL, routing, LVS, DRC; setup +5.1 ps, hold +3.8 ps), and our
  B0 checks pass at both levels (nothing below M1 differs, no instance
  moved, cluster spares only). The B0 top's timing passed (setup +4.7 ps,
  hold +4.8 ps), but its sign-off said SIGNOFF FAIL with 29 checks passed,
  because `signoff/pending` still held R17's row `ldb_core_b0:slack` with
  nothing failing under it. With the row removed (commit aff4c86), the B0
  top's sign-off alone, run again on the same databases, says **SIGNOFF
  PASS** with 30 checks passed.
- The hand-off views of both revisions were built by the same run;
  doc/integration.rst takes its tables from them.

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
| core clock at SS, 0.63 V, 100 C | 833 ps | partition +5.0 ps; top +4.9 ps; flat +10.4 ps; B0 partition +5.1 ps, B0 top +4.7 ps | R18 |
| hold at TT and FF | met | partition +3.6 ps at FF, +14.2 ps at TT; top +4.8 ps at FF, +11.2 ps at TT; flat +4.8 ps at FF | R18 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | at least 48 bits per cycle | 48 and 48 (workload run, sign-off of both levels) | R18 |
| strobe capture to output | at most 8 cycles plus rank delay | asserted on every beat of every run | R18 |
| partition outline | at most 8,900 um2 | 69.066 x 128.79 um, 8,895 um2 | R18 |
| top outline | at most 67,800 um2 | 500.904 x 135.27 um, 67,757 um2 | R18 |
| partition utilization | 56% including spares | 56.6% by our floorplan check on the final database (2,999.1 um2 of cells in sign-off's count) | R18 |
| SLVT share | at most 25% of cells | partition 3.40%, top 2.84% | R18 |
| cells | 20,000 per partition, 12,000 top, 132,000 in all (estimates; the specification records the corrected sizes) | partition 20,425 placed cells (17,031 logic cells in sign-off's count, buffers and ties aside); top 6,941 placed cells of its own; 106,114 logic cells in all levels in sign-off's count | R18 |
| spare cells | at most 3% of the whole core's cell area, a group within 20 um of every logic cell | partition 1.16% of its own area, farthest cell 13.0 um; whole core 1.61% of 19,180.9 um2, farthest 15.4 um at the top; unchanged after B0 | R18 |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.339% VDD, 0.373% VSS; top 1.95% VDD, 2.35% VSS; the chip's worst rail 2.73% (VSS) against 3% | R18 |
| power (workload, TT) | | partition 16.14 mW (11.72 mW of it the SRAMs' Liberty estimate); top 102.1 mW in all | R18 |
| SRAM clock ahead of its flops | 50 +- 15 ps | 50.5 ps (DRAM map) and 45.0 ps (host map) at SS on the final database (our clock report) | R18 |
| partition clocks at the top | registers within 25 ps of the top's mean | our clock report on the final top: -7.4 to +19.7 ps at SS (`u_nibble_0` the farthest) and -9.6 to +4.8 ps at FF; sign-off's clock checks pass | R18 |
| DRC after routing | 0 | 0 at both levels and both revisions: sign-off's routing, LVS and deck pass | R18 |
| mutants | 26 of 30 and 14 of 20 | partition 96.7% and 95.0%; top 93.3% and 85.0% | R18 |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%; top 99.2% and 99.1% | R18 |

## Closed and open

Closed: the interface and specification, with the B0 sections; the RTL of
both levels; the reference model and the testbench (sign-off's twelve runs
plus three directed runs and a Gray-count check), which pass at both levels;
the constraints of both modes; synthesis, scan swap and stitching, the
floorplans, placement, clock trees, global and detailed routing, the ECO
and wire stages and GDS of both levels; one unattended `make signoff` from
a clean checkout (R18) with the whole sign-off of both A0 levels (SIGNOFF
PASS), our own checks on both final databases and flat timing, each of which
rejects its bad input in the same run (`make check-cases`, and
`make check-cases-flat` for flat timing); the B0 RTL patch, bench patch, ECO
script, sign-off configurations and own checks (GDS below M1, spares after
B0), with the B0 partition signed off in the same run; the hand-off views of
both revisions and doc/integration.rst, whose tables a script writes from
them (`make integration-figures`).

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

R17's fixes (runs/r17-closure.rst, design review rows 5.1 to 5.7), in the
ECO stage (`flow/common/eco.tcl`, `flow/common/eco_edits.tcl`), a new stage
of the top (`flow/ldb_core/eco_wire.tcl`) and the Makefile:
- Supply stubs: where two heavily loaded clock buffers share a rail, M3
  stubs and VIA23 join it to the same net's rails up to four rows away, on
  tracks clear of the cells' M2. The partition's VDD drop went from 0.544%
  to 0.339% in sign-off.
- Output ports are held to 90 ps, under the views' 100 ps, and each ECO
  round resizes the driver of a port that misses it, since repair judges a
  slew only at the driver's own pin: 78 ports, up to 219 ps, came to 85 ps
  or less, and the top no longer finds a slew violation at a partition pin
  (R16: 54).
- ECO rounds repeat up to three, until one changes nothing or the routed
  wires meet every limit; the partition met after two (setup -13.2 ps
  routed, +7.3 ps after the stage).
- A delay cell on the clock pin of a setup endpoint that repair leaves
  short; in the chain, but not exercised in R17 (see the open items).
- The top's wire stage puts a buffer on a long wire whose load pin the ECO
  stage leaves over its limit: one pin, 326.6 ps at SS, in R17.
- The top's stages up to routing follow the partition's LEF by content and
  its ECO stage the partition's timing views, so a partition ECO that keeps
  the pins reruns the top from its ECO stage only.

R18, the release run (runs/r18-release.rst, design review rows 5.8 to
5.10), read the causes of R17's two misses on R17's databases:
- R17's top clock miss came from its wire stage's route, which reworked the
  trunk wire between `u_nibble_0`'s and `u_nibble_1`'s taps (6.3 ps faster)
  and moved every branch behind it 8 ps earlier. In R18 the wire stage had
  no pin to mend and routed nothing. Commit 295c8d3 makes the stage measure
  the partitions after its route and pad the branches again where one stands
  more than 20 ps off: on a copy of R17's top, `u_nibble_0` went from +27.6
  to +14.1 ps with setup unchanged. On R18's top it measures 19.7 ps and
  changes nothing, and it has not been through a whole `make signoff`.
- R17's B0 top miss (-0.31 ps) came from the B0 route's repair passes, which
  reworked a partition net that B0 does not change (`input10` to
  `cw_data[0]`, 5.44 to 6.12 fF). B0's routes are the same in R18; the A0
  top of R18 has more margin on that input, and B0's worst path is elsewhere
  (+4.7 ps).

Open:
- The B0 route still reworks untouched partition nets beside the changed
  ones (design review row 5.9); the router has no way to hold them, so a
  tight `ctl_` input can lose a few picoseconds at B0.
- The partitions' views have one clock-to-output arc a pin and edge, the
  late path. The top applies its early derate to it, so its hold to the
  ports behind a partition output reads 31.7 to 32.5 ps better at SS (18.7
  to 20.1 ps at FF) than flat timing in R18 (design review row 5.10). Flat
  timing, which passes, is the judge of those paths until the views carry
  early arcs. On setup the views are the pessimistic side: into the
  partitions' `ctl_` inputs they read 16.9 to 28.2 ps less slack than flat
  timing at SS, since they take setup at a 100 ps edge and the repeaters
  drive 10 to 30 ps; that cause is reasoned from the views' construction
  and was not measured path by path.
- The wire stage's new clock step does not repair timing after it pads a
  branch. A pad moved on a partition with a tight `ctl_` input costs its
  setup, as the 10 ps trial showed (-7.4 ps).
- The delay cell on a late capture clock pin acts on the endpoints that
  repair leaves short on its own estimate, and repair cleared every
  endpoint on that estimate in each R17 round, so the step did nothing
  (round 2 of the first R17 ECO: -5.3 ps on routed wires, +7.1 ps on
  repair's estimate). Setup closed through the routed rounds instead.
- The ECO stage routes each round with a detailed-route pass over the whole
  block (about 16 minutes a round, repair included, on the partition at 12
  threads).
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
| `integration-figures` | the tables of doc/integration.rst from the hand-off and the four sign-off runs (`RUN=` names the run) |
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
