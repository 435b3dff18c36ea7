# Laufwerk-DB

Laufwerk-DB is the core logic of a DDR4-2400 LRDIMM data buffer that serves six
DRAM nibbles, built on ASAP7 at 1.2 GHz. The top (`ldb_core`) holds the BCOM
decoder, the control-word file, the command timing pipe and the training
sequencer. It places six copies of one hardened partition (`ldb_nibble`), each
with its retiming FIFOs, rank-aligned write and read paths, per-rank codes,
pattern compare and sweep control, two 64x256 eye-map SRAMs and four
eye-analysis lanes. The design is described in doc/ (specification, interface
and design review).

![ldb_nibble placed: the two eye maps against the east edge](runs/ldb_nibble_place.png)

**Status: not signed off.** Both levels are synthesized and placed at 833 ps.
The partition has been taken through its clock tree and global routing (R8),
and the top through first clock-tree and routing attempts on stand-in
partition views (R7). Neither level is routed clean, and no whole sign-off run
exists yet. Placement figures come from commit 9e8f879, and the partition's
back-end figures from the RTL of commit 171b3a8, as each row's run says.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 833 ps | placed WNS -13.8 ps (partition), +163.3 ps (top) | R2, R4 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | at least 48 bits per cycle | 48 and 48 (workload run) | R5 |
| strobe capture to output | at most 8 cycles plus rank delay | asserted on every beat of every run | R5 |
| partition utilization | 56% including spares | 55.0% placed with spares, 60.7% after the clock tree (over) | R8 |
| partition aspect | about 1:2 | 63.18 x 126.63 um core, 1:2.0 | R2 |
| SLVT share | at most 25% of cells | 0.0% (partition), 0.0% (top) | R2, R4 |
| cells | 20,000 per partition, 12,000 top, 132,000 in all (estimates) | 17,954, 4,844, 112,568 at placement | R2, R4 |
| spare cells | at most 3% of cell area, a group within 20 um | 1.29% of cell area, farthest cell 12.3 um (partition) | R8 |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | not run | |
| hold at SS and FF | met | +15.1 ps at global route (partition, flow's own timing) | R8 |
| SRAM clock ahead of its flops | about 50 ps | 60.8 ps at SS, 43.5 ps at FF | R8 |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 18, top 25 and 17 | R6 |
| coverage | 90% of lines and branches | 99.5% and 99.4% (top) | R6 |

## Closed and open

Closed: the interface and specification; the full-size RTL of both levels;
the reference model and the twelve-run testbench, which passes at both levels
with 99.5% line and 99.4% branch coverage at the top;
constraints of both modes; synthesis, scan swap and stitching, the partition
floorplan and the top floorplan; placement of both levels within 5% of the
period; the floorplan, scan-shift, four-state reset, SLVT and cell-count
checks.

Open, each with its figure in `signoff/pending` where signoff judges it:
- The top's mutant bar (25 of 30 against 26).
- Detailed routing, GDS and the hand-off views of both levels, spares at the
  top, and whole sign-off runs.
- The partition's utilization after the clock tree (60.7% against 56%).
- Shift-mode hold at scan inputs: chains ordered by location hop between
  gated and free clock branches about 80 ps apart (R8).
- Sign-off's crossing check does not take the FIFO read register as a
  qualified crossing, because it loads at a fixed time and the synchronized
  count is checked afterwards. The read enable has to follow from the count.
- The top's clock tree against the partitions' final views (R7).
- Power, IR drop with the bump sources and flat timing across the hierarchy.
- The FIFO slip detector misses a second slipped burst right after a first,
  and a strobe idle through a reset that then comes five or more cycles late
  (R6). No test covers either yet.
- The partition's first lane stage waits on the map select's fan-out (R2).

## Building

The tools this project needs are the `signoff` command, OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog 13 and KLayout's Python module.

| make target | what it does |
|---|---|
| `synth-nibble`, `floorplan-nibble`, `place-nibble` | the partition's stages |
| `abstract-nibble` | the partition's LEF and Liberty views for the top |
| `synth-core`, `floorplan-core`, `place-core` | the top's stages |
| `reports` | cells, utilization, Vt mix and slow-corner timing of both placed levels |
| `early` | `signoff run --early` on both placed levels |
| `checks` | our own floorplan, reset, scan-shift, SLVT and cell-count checks |
| `ci` | the checks of every landing |

Each stage is redone when the content of its inputs changes. `build/` may be a
link to a scratch disk.

Test command: `make ci`

`make ci` runs signoff's lock, design, bench, coverage and mutant checks at both levels,
the partition through placement with our floorplan check (and that check on a
broken copy, where it must fail), and `signoff run --early` on the placed
partition and on a netlist of the top's own logic with the partitions as
black boxes (`scripts/core_netlist.sh`), so that CI does not wait for the
partition's back end.
