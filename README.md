# Laufwerk-DB

Laufwerk-DB is the core logic of a DDR4-2400 LRDIMM data buffer that serves six
DRAM nibbles, built on ASAP7 at 1.2 GHz. The top (`ldb_core`) holds the BCOM
decoder, the control-word file, the command timing pipe and the training
sequencer. It places six copies of one hardened partition (`ldb_nibble`), each
with its retiming FIFOs, rank-aligned write and read paths, per-rank codes,
pattern compare and sweep control, two 64x256 eye-map SRAMs and four
eye-analysis lanes. The design is described in doc/ (specification, interface
and design review).

![ldb_nibble floorplan (R17): cells by unit beside the two eye maps, with the gap between the maps](runs/ldb_nibble_floorplan.png)

**Status: both levels sign off (A0), and so does the B0 partition; one of
our own checks misses, and the B0 top misses setup by 0.31 ps at one
endpoint.** The
figures below come from R17 (runs/r17-closure.rst): both levels were built
from synthesis on a fresh checkout with the make targets at 12 threads;
the A0 databases come from the scripts of commit 04e808e (the partition's
ECO stage as of commit d4e95f1, the top's wire stage added in 04e808e) and
the B0 partition from those of commit f143898. The top's tree stage read
the views of the partition's first R17 ECO, whose clock insertion differs
from the final views' by at most 0.2 ps; a clean make reads the final
ones. Each level had a whole `signoff run`.
- `ldb_nibble`: **SIGNOFF PASS**, 28 checks passed (setup +5.0 ps at SS,
  hold +3.6 ps at FF, VDD drop 0.339%, VSS 0.373%, DRC, LVS and routing
  clean).
- `ldb_core`: **SIGNOFF PASS**, 29 checks passed (setup +5.3 ps at SS, hold
  +6.0 ps at FF, VDD drop 1.95%, VSS 2.35%, slew at most 313.5 ps at SS
  against 320 ps, DRC, LVS and routing clean, and the level check on the
  partition's PASS).
- Our own checks on both final databases pass (floorplan, reset, scan
  shift, SLVT share, cell counts, spares, B0 registers, the partition's
  clock tree) except the top's clock report: `u_nibble_0`'s registers
  stand +27.6 ps from the top's mean at SS against our 25 ps (+21.5 ps
  before the top's wire stage). Flat timing across the hierarchy passes
  in both modes at SS and FF: setup +10.4 ps at SS, hold
  +6.0 ps at FF, every loaded net annotated (2,043 drivers without a load:
  711 clock-tree dummy loads and 1,332 spare-cell outputs).
- Not done: one unattended `make signoff` from a clean checkout (R17 ran
  the same stages target by target, and ran the partition's ECO stage
  twice, the second time with the output-port fix).
- B0 (R17, on R17's A0): the partition's B0 sign-off says **SIGNOFF PASS**
  with 30 checks passed (frozen, rebuilt, equivalence to the patched RTL,
  routing, LVS, DRC; setup +5.1 ps, hold +3.8 ps); our B0 checks pass at
  both levels (nothing below M1 differs, no instance moved, cluster spares
  only). The B0 top's sign-off run fails `slack`: setup -0.31 ps at SS
  at one endpoint, `u_cw_file` to `u_nibble_5/ctl_cw_data[0]`, which the
  A0 top meets by 5.3 ps, so the B0 partition's views take 5.6 ps more on
  that input (cause not read; `signoff/pending`). The run says SIGNOFF FAIL
  with 29 checks passed (frozen, equivalence, LVS, DRC, IR and levels
  among them) and `slack` failed.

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
| core clock at SS, 0.63 V, 100 C | 833 ps | partition +5.0 ps; top +5.3 ps; flat +10.4 ps | R17 |
| hold at TT and FF | met | partition +3.6 ps at FF; top +6.0 ps at FF, +10.2 ps at TT; flat +6.0 ps at FF | R17 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | at least 48 bits per cycle | 48 and 48 (workload run, sign-off of both levels) | R17 |
| strobe capture to output | at most 8 cycles plus rank delay | asserted on every beat of every run | R17 |
| partition outline | at most 8,900 um2 | 69.066 x 128.79 um, 8,895 um2 | R17 |
| top outline | at most 67,800 um2 | 500.904 x 135.27 um, 67,757 um2 | R17 |
| partition utilization | 56% including spares | 2,999.1 um2 of cells in sign-off's count (R16's 56.6% at the final stage by our measure, on the same floorplan) | R17, R16 |
| SLVT share | at most 25% of cells | partition 3.40%, top 3.10% | R17 |
| cells | 20,000 per partition, 12,000 top, 132,000 in all (estimates; the specification records the corrected sizes) | partition 20,425 placed cells (17,031 logic cells in sign-off's count, buffers and ties aside); top 6,904 placed cells of its own; 106,114 logic cells in all levels in sign-off's count | R17 |
| spare cells | at most 3% of the whole core's cell area, a group within 20 um of every logic cell | partition 1.16% of its own area, farthest cell 13.0 um; whole core 1.61%, farthest 15.4 um at the top | R17 |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.339% VDD, 0.373% VSS; top 1.95% VDD, 2.35% VSS; the chip's worst rail 2.73% (VSS) against 3% | R17 |
| power (workload, TT) | | partition 16.14 mW (11.72 mW of it the SRAMs' Liberty estimate); top 102.0 mW in all | R17 |
| SRAM clock ahead of its flops | 50 +- 15 ps | 50.5 ps (DRAM map) and 45.0 ps (host map) at SS on the final database (our clock report) | R17 |
| partition clocks at the top | registers within 25 ps of the top's mean | our clock report on the final top: -10.4 to +6.9 ps at SS and -10.8 to +12.3 ps at FF, but `u_nibble_0` +27.6 ps at SS (open); sign-off's clock checks pass | R17 |
| DRC after routing | 0 | 0 at both levels: sign-off's routing, LVS and deck pass | R17 |
| mutants | 26 of 30 and 14 of 20 | partition 96.7% and 95.0%; top 93.3% and 85.0% | R17 |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%; top 99.2% and 99.1% | R17 |

## Closed and open

Closed: the interface and specification, with the B0 sections; the RTL of
both levels; the reference model and the testbench (sign-off's twelve runs
plus three directed runs and a Gray-count check), which pass at both levels;
the constraints of both modes; synthesis, scan swap and stitching, the
floorplans, placement, clock trees, global and detailed routing, the ECO
stages and GDS of both levels; the partition's whole sign-off (SIGNOFF
PASS, R17); the top's whole sign-off (SIGNOFF PASS, R17); our own checks on both final databases and flat
timing (R17), each of which rejects its bad input (`make check-cases`, and
`make check-cases-flat` for flat timing); the B0 RTL patch, bench patch,
ECO script, sign-off configurations and own checks (GDS below M1, spares
after B0).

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

Open:
- The release run: one unattended `make signoff` from a clean checkout. R17
  ran the same stages target by target on a fresh checkout, with the
  partition's ECO stage run twice (the second time with the output-port
  fix) and the top's wire stage added after its ECO stage had run.
- Our clock report on the final top: `u_nibble_0`'s registers +27.6 ps
  from the top's mean at SS against 25 ps (+21.5 ps before the wire stage;
  `signoff/pending`, design review row 5.8). The wire stage's route ran
  six passes beside the column's clock tree; which nets it rerouted was not
  read.
- `make handoff` was not run on R17's databases, and doc/integration.rst
  still quotes R13's and R14's views.
- The delay cell on a late capture clock pin acts on the endpoints that
  repair leaves short on its own estimate, and repair cleared every
  endpoint on that estimate in each R17 round, so the step did nothing
  (round 2 of the first R17 ECO: -5.3 ps on routed wires, +7.1 ps on
  repair's estimate). Setup closed through the routed rounds instead.
- Flat timing against the top's run on the boundary paths (R17): for setup,
  flat timing reads up to 33.4 ps more slack than the top against the
  partition's views (most on the `ctl_` paths into the partitions); for
  hold from the partitions to the top's ports, 30.5 to 32.9 ps less at SS
  and about 19 ps less at FF. Both levels and flat timing pass, but the
  views are not within a few picoseconds of flat timing on those paths,
  and the cause was not read.
- The ECO stage routes each round with a detailed-route pass over the whole
  block (about 16 minutes a round, repair included, on the partition at 12
  threads).
- The top's worst slew at FF is 316.2 ps against 320 ps (at
  `u_cmd_pipe/_5255_/A`), 3.8 ps from its limit.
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
