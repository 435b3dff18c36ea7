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
Clock trees, routing, GDS and whole sign-off runs are the next work. The
figures below come from commit 9e8f879 unless a row names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 833 ps | placed WNS -13.8 ps (partition), +163.3 ps (top) | R2, R4 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | at least 48 bits per cycle | 48 and 48 (workload run) | R5 |
| strobe capture to output | at most 8 cycles plus rank delay | asserted on every beat of every run | R5 |
| partition utilization | 56% including spares | 53.3% at placement, spares not yet inserted | R2 |
| partition aspect | about 1:2 | 63.18 x 126.63 um core, 1:2.0 | R2 |
| SLVT share | at most 25% of cells | 0.0% (partition), 0.0% (top) | R2, R4 |
| cells | 20,000 per partition, 12,000 top, 132,000 in all (estimates) | 17,954, 4,844, 112,568 at placement | R2, R4 |
| spare cells | at most 3% of cell area, a group within 20 um | not inserted yet | |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | not run | |
| hold at SS and FF | met | not run (needs the clock tree) | |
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
- Spare cells, the clock trees (SRAM clocks early), routing, GDS and the
  hand-off views of both levels, and whole sign-off runs.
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
