# Laufwerk-DB

Laufwerk-DB is the core logic of a six-nibble DDR4-2400 LRDIMM data buffer on
ASAP7 at 1.2 GHz, closed at SS, 0.63 V, 100 C. The top (`ldb_core`) holds the
BCOM decoder, the control-word file, the command timing pipe and the training
sequencer, and places six copies of one hardened partition (`ldb_nibble`) in a
row. Each copy holds the retiming FIFOs, the write and read paths, the per-rank
codes, the training logic, two 64x256 eye-map SRAMs and four eye-analysis
lanes. The design documents are in doc/, and the run history is in runs/runs.rst.

![ldb_core after routing in R26](runs/r26-ldb_core_final.png)

*Routed `ldb_core` of R26, cell outlines and M4 to M7, drawn by
`scripts/layout_image.py` from the run's final DEF; the routed partition is
in runs/r25-ldb_nibble_final.png. R22's pictures (the design before the
training mends) stay in runs/ldb_core_small.png and runs/ldb_core_floorplan.png.*

## Targets and results

Main's figures come from R26 (runs/r26-wide-ctl-wires.rst): R25's layout
(runs/r25-seed-slots-clock-tree.rst) with the top's wire stage of commit
639f6e4, signed off by one `make -j3 NUM_CORES=12 signoff` from a clean clone
of 15eef61 on a copy of the build folder, whose A0 stages `make` found up to
date by content and whose B0 partition it made again. That run gives SIGNOFF
PASS under `--release` for `ldb_nibble` (29 checks), `ldb_core` (30) and
`ldb_nibble_b0` (31); `ldb_core_b0` passed 30 and failed only `record`, on
a power row of runs/signoff.csv that had been read without the B0
partition's report (see Status). Our clock-tree check at the top fails.

| target | specification | main, measured | run |
|---|---|---|---|
| setup at SS | 833 ps | partition +7.1 ps, top +17.7 ps, flat +11.4 ps, B0 partition +7.3 ps | R26 |
| hold at SS and FF | met | partition +24.6 ps (SS) and +6.1 ps (FF), top +23.0 ps and +6.2 ps, flat +23.0 ps and +6.1 ps, B0 partition +24.5 ps and +6.1 ps | R26 |
| data edges at SS | 160 ps (design limit; kit 320 ps) | no pin over at any level; worst 152.1 ps (partition), 158.3 ps (top, `ctl_repeater_2_u_nibble_2_ctl_rd_train/A`) | R26 |
| channels of the partition row | 10 um at most | 9.592 um after the column and 9.990 um between partitions, measured by our floorplan check on the placed and the final top | R25 |
| partition utilization | 56% with spares | 55.2% by our floorplan check (2,961.2 um2 of cells; 2,930.0 um2 in sign-off's count) | R25 |
| SRAM clock ahead of its flops | 50 +- 15 ps | 47.5 ps (DRAM map) and 45.0 ps (host map) at SS | R25 |
| partition clocks at the top | 25 ps from the top's mean | +22.8 to +41.5 ps at SS, -17.4 to -41.3 ps at FF: missed (design review row 6.8) | R26 |
| power (workload, TT) | | partition 14.84 mW, top 94.6 mW | R25 |
| static IR drop | 3% a rail (0.5% partition, 2.5% top) | partition 0.21%, top 2.10% | R25 |

The last signed-off design is R22's, before the training mends, the seed
slots and the 10 um channels. Release 1.1 is R20 at commit b06bb53
(runs/r20-release.rst), which kept the kit's 320 ps limit on data edges. R22
(runs/r22-slew-closure.rst) then signed off both levels and both revisions
under the 160 ps limit of design review row 6.2: the A0 levels at commit
b614263, and B0's metal change at commit 6e419e7 on R22's A0 partition. The
figures below are R22's. Hold at SS was not among R22's recorded figures, so
the table gives it as not measured.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | 833 ps | partition +17.3 ps, top +34.1, flat +25.6, B0 partition +17.1, B0 top +34.1 | R22 |
| hold at SS and FF | met | at FF: partition +4.6 ps, top +6.1 ps, flat +4.6 ps; at SS not measured in R22 (TT: partition +14.1 ps, top +13.0 ps) | R22 |
| data edges at SS | 160 ps (design limit; kit 320 ps) | no pin over at either level or revision: worst 151.2 ps (partition), 154.5 ps (top) | R22 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | 48 bits per cycle | 48 and 48 | R22 |
| strobe capture to output | 8 cycles plus rank delay | asserted on every beat of every run | R22 |
| partition outline | 8,900 um2 | 69.066 x 128.79 um, 8,895 um2 | R22 |
| top outline | 67,800 um2 | 500.904 x 135.27 um, 67,757 um2 | R22 |
| channels of the partition row | 10 um at most | 9.592 um after the column and 9.99 um between partitions, as the floorplan script of cea0d7b computes them; not yet measured on a placed top. R22 had 10.024 and 10.422 um | R22 |
| partition utilization | 56% with spares | 56.6% by our floorplan check (3,003.7 um2 of cells in sign-off's count) | R22 |
| SLVT share | 25% of cells | partition 0.91%, top 2.03% | R22 |
| cells (estimates) | 20,000 a partition, 12,000 top, 132,000 in all | partition 20,570 placed, top 7,546 of its own, 130,966 in all | R22 |
| spare cells | 3% of cell area, a group within 20 um | partition 1.16% of its cell area, farthest 13.2 um; whole core 1.60% of 19,301.2 um2, farthest 15.3 um | R22 |
| static IR drop | 3% a rail (0.5% partition, 2.5% top) | partition 0.367% VDD and 0.426% VSS, top 1.92% and 2.32%, worst rail of the chip 2.74% (VSS) | R22 |
| power (workload, TT) | | partition 15.97 mW, top 101.1 mW | R22 |
| SRAM clock ahead of its flops | 50 +- 15 ps | 37.7 ps (DRAM map) and 37.4 ps (host map) at SS | R22 |
| partition clocks at the top | 25 ps from the top's mean | +2.6 to +15.1 ps at SS, -20.0 to -1.6 ps at FF (`u_nibble_0`) | R22 |
| DRC after routing | 0 | 0 at both levels and revisions | R22 |
| mutants killed | 26 of 30, 14 of 20 | partition 96.7% and 95.0%, top 93.3% and 85.0% | R22 |
| coverage, lines and branches | 90% | partition 98.97% and 98.78%, top 99.23% and 99.06% (release bars, no extra bench) | R22 |

## Status

- Main is not signed off at every level: the B0 top and our clock-tree check at the top are open (see Open). Since R22 it carries the training mends of commit 19244af (one new partition input, `ctl_wr_pattern`), the seed slots of commits ab26526 and 263e231 (a sweep's first pattern write restarts the pattern from its own sweep's seed; one new partition input, `ctl_seed_keep`) and the top floorplan of commit cea0d7b, whose channels are at most 10 um. They change the layout, so every level and both revisions must be laid out and signed off again, with the B0 metal change redone on the new A0 partition.
- R26 (runs/r26-wide-ctl-wires.rst) is R25's layout with the top's wire stage of commit 639f6e4 (wide M6 and M7 on `ctl_` segments whose halfway point lies over a partition, and a larger driver where that is not enough; no pin over 160 ps). One `make -j3 NUM_CORES=12 signoff` from a clean clone of 15eef61 on a copy of R25's build folder (A0 stages up to date by content, B0 partition made again by `make`) gave SIGNOFF PASS under `--release` for `ldb_nibble` (29 checks), `ldb_core` (30) and `ldb_nibble_b0` (31), and for `ldb_core_b0` 30 passed with `record` failed (see Open). In the same run flat timing passed at SS and FF in both modes (setup +11.4 ps, hold +23.0 ps at SS), the views' check passed on all six views, our floorplan, reset, SLVT, cell-count, spare, scan-shift and B0 checks passed, and our clock-tree check failed at the top (five of twelve partition figures outside 25 ps). The B0 partition's frozen table made by `make` equals the committed one. The run ended with `signoff failed: checks`; its list of failed targets left out `ldb_core_b0`, whose sign-off line reads FAIL, and why is not yet explained.
- R25 (runs/r25-seed-slots-clock-tree.rst), one `make -j3 NUM_CORES=12 signoff` from a clean clone of bc8eb04 started at 23:40 UTC, is that layout. Its partition, with a clock tree of `BUFx8` (commit ebe1276) in place of the builder's `BUFx24`, routed in 14 min to one violation and closed its ECO in 20 min. Under `signoff run --release` the partition passed 28 checks and failed only `record`, whose figures R22 set (cell area 2,930 against 3,003.7 um2, power, synthesized cells, timed endpoints, wire length). With its record renewed from the run (commit abab8d5), `signoff run --release` on the same databases gives SIGNOFF PASS for `ldb_nibble` (29 checks). The top passed 27 and failed `electrical` (one pin at 168.9 ps, where the wire stage could not put its buffer halfway, since the halfway point lies over `u_nibble_1`), `levels` (the partition's report fails on its record) and `record`. Flat timing passes at SS and FF in both modes (setup +11.4 ps, hold +23.0 ps at SS and +6.1 ps at FF, no net unannotated), the views' check passes on all six views, every bad input of `check-cases`, `check-cases-views` and `check-cases-flat` is rejected, among them the channel check's on the final top (the B0 cases did not run), and our floorplan check with commit cad432f passes on both final levels (channels 9.592 and 9.990 um). Our clock-tree check fails at the top: the partitions' registers stand +22.8 to +41.7 ps from the top's mean at SS and -17.4 to -41.1 ps at FF, against 25 ps, a spread between the corners about 30 ps wider than in R22, whose cause is not yet found.
- The run's own B0 metal change left 32 pins over 160 ps. Commit 9ebe741 mends the script, and run outside `make` on R25's A0 partition (three threads, one ECO session, then the final report, GDS, views and frozen table of commit e64ca3a) the B0 partition passed 30 checks under `--release`, all but `record`, with no pin over 160 ps, and with its record renewed from that database (commit abab8d5) it gives SIGNOFF PASS for `ldb_nibble_b0` (31 checks). That B0 partition was made outside `make`, so a `make` run must still make it. Our B0 checks pass on it (layers below M1 unchanged, and 0 of 37,483 instances added, changed or moved; the spare rule), and their bad inputs (`check-cases-b0`) are rejected. The B0 top has not yet been signed off on it (the run's B0 top read the earlier B0 partition).
- R24 (runs/r24-training-mends.rst), the layout before the seed slots and the new tree, was stopped in the partition's ECO, whose routing no longer converged: 1,000 of its 1,164 route violations lay in one 8 um square that held 31 `BUFx24` of the code gates' clock trees.
- The testbench's five directed runs of the training mends (`train_drop`, `train_restart`, `pattern_restart`, `pattern_start`, `sweep_end`) fail on the RTL of b6f5901, and `pattern_seed` fails on the RTL of 20f3197. All of them pass on main's RTL at A0 and B0, together with the fifteen older runs and `random` at seed 7. Sign-off's lock, design, bench, coverage and mutant checks pass on main's sources at both levels (commit 8e2a7ee).
- Release 1.1 signs off: one `make -j2 NUM_CORES=12 signoff` from a clean checkout of b06bb53 (R20, 2 h 40 min) gave SIGNOFF PASS under `signoff run --release` for all four configurations, with every own check, bad input, flat timing, the B0 checks and the views' check passing, and rebuilt the hand-off views of both revisions.
- R22 signed off the design before the mends under the 160 ps data-slew limit at all four configurations under `signoff run --release`: `ldb_nibble` (29 checks), `ldb_core` (30), the B0 partition (31) and the B0 top (31), from a clean clone of b614263 that a session's end stopped in the top's wire stage and the next session took on target by target. Its top records still stand in runs/signoff.csv, which R25's top does not meet within sign-off's 2%; the partitions' rows are R25's since commit abab8d5.
- The bench run `mpr_sweep` reads the unused MPR address space (bits 11:10 = 3), which must return 0, each read right after a read of the DRAM map's row 0. With the clearing of the map word (`map_word <= '0;`, line 73 of rtl/ldb_mpr_readback.sv) removed, it fails and stops at the bench's limit of 20 errors (the partitions return `ff` where `00` is due), where the bench before it passed; on main's RTL it passes at A0 and B0. The partition bench already read that space after a map read. With it, sign-off's lock, design, bench (27 of 27), coverage and mutant checks pass on the top's sources; the mutant draw's survivors are those listed under Open.
- `.ci/run` passed (CI PASS) on a clean clone of d434d37 under `env -i` with only PATH and an empty HOME, in 16 min.
- The RTL is frozen at commit 263e231, and a later change needs a reason from a report, a review or a failing test.

## Open

- The layout and sign-off of main at every level and both revisions, with the B0 metal change redone on the new A0 partition and the records of runs/signoff.csv renewed, then one uninterrupted `make signoff` from a clean checkout that passes (see Status).
- The `ctl_` copies' repeaters stand at their bit's pin height, so up to five copies of each of the 61 `ctl_` pins want the same M6 rows over a partition and some segments detour through the channels (design review row 6.9). R26's wire stage meets the 160 ps limit with wide M6 and M7 on five such nets and a `BUFx24_ASAP7_75t_SL` on one (worst 158.3 ps); spreading the copies over more rows is not tried.
- The partition clocks at the top miss 25 ps from the top's mean (R26: +22.8 to +41.5 ps at SS, -17.4 to -41.3 ps at FF). The cause is found (design review row 6.8): the column's registers sit behind trunk wire, which slows down 1.33 to 1.45 times from FF to SS, and the partitions' registers behind their own trees of `BUFx8`, 1.69 times. A trunk that turns at `u_nibble_3` with stacked pads on the column cut the gap between the corners to 8 to 26 ps at the tree stage in a trial, which was not laid out to the end (runs/r26-wide-ctl-wires.rst).
- `ldb_core_b0` failed only `record` in R26: its power row in runs/signoff.csv had been renewed from a run without the B0 partition's full report and left the partitions out (5.57 mW). The row is renewed from R26's B0 partition report; a release run of `ldb_core_b0` on it has not run yet.
- The B0 top on the mended B0 partition, and the B0 partition from `make` at twelve threads rather than from the run outside `make` at three.
- The floorplan check's channel measure and its bad input ran on R25's final top and passed and failed as they should; the check's chain rule for the top (commit cad432f) was seen to fail on one bad input made by hand (scan_in[1] cut), which is not among `check-cases`.
- Among the mutant survivors of sign-off's draw, a bit of the failing flags of a dropped training burst (`ldb_compare`) is exercised only by `train_drop`, a directed run outside sign-off's twelve, and the reset of the dropped-burst delay in `ldb_read_path` changes no output from a start of zeros; `train_drop` was not run against the first.
- The directed run `pattern_order` fails on main's RTL at A0 and B0 and is left out of CI. Its input writes `WL` during an MREP sweep so that a sweep's first pattern write has its window ahead of a pattern write of the sweep before, and the two writes swap their seeds (B's word 0 in cycles 88 to 91 carries A's seed), because the partitions hand out seed slots and pattern words in window order. Since commit df4a1e1 the interface rules that input out (WR windows keep the order of their frames while a pattern write's window is still to come); the design was not changed to take slots and words by frame.
- The `ctl_` segments need the wire stage's halfway buffers, because the partition's 18 um pin band leaves about 184 M6 tracks for up to 236 crossing segments and the rest detour through M3 in the channels (R21). A taller band is not carried to the top.
- Inside the partition's clock tree, one level-2 net (`clknet_2_3_0_clk_regs`, 23.4 fF of wire across the block's north half) gives its far leaf buffers 147.1 ps edges at SS and 155.4 ps at FF (R22, with the tree of `BUFx24`; not measured on R25's tree of `BUFx8`). The registers' clock pins keep their 60 ps, but nothing holds the tree's inner nets tighter than the 160 ps data limit.
- The top's registers are clocked 679.5 ps after the clock pin at SS (457.5 ps at FF, R22), set by a trunk that runs to the far end and back (row 6.3). A shorter trunk is left to a later revision.
- The B0 route reworks untouched partition nets, so a tight `ctl_` input can lose a few picoseconds (row 5.9).
- Into the `ctl_` inputs the views read 19.5 to 34.8 ps less setup slack than flat timing (R22), a cause reasoned, not measured path by path; the flow times `ctl_` with the sign-off driver, while the strobe data are timed as the views give them. The views' late clock-to-output arcs stand up to about 18 ps above the level's own late arrival (R18), on the safe side, for a reason not found.
- The views' check takes its setup and hold figures by the same method as the view writer, so it checks the writing and the early arcs, not that method. `make check-views` does not read the B0 views; run outside `make` on the B0 databases and views of R22, the same script passed all six.
- Each ECO round routes the whole block; routing only the changed nets is not tried.
- Mutants that change no port for any legal stimulus survive: at the top a stored-code mux bit read only into unread outputs, a run-merge term, the command pipe's second start slot (latency 9, below the interface's 10) and the force terms of the lane and read-register clock gates, and in the partition those two force terms and the read-register gate's write term.
- A one-beat FIFO shift in a seamless stream is reported by the stream's last burst, and a strobe one cycle late may be read or reported, as the interface states.

## Building and testing

The tools this project needs are the `signoff` command, OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`),
Verilator, Icarus Verilog 13 and KLayout's Python module. A level is signed
off only when `signoff` says SIGNOFF PASS for it.

`make signoff` builds both levels to GDS and judges each with
`signoff run --release`, then runs our own checks (the views' check
`make check-views` among them), each check's bad input (`make check-cases`,
`check-cases-views`), flat timing, B0 (`make signoff-b0`) and the hand-off
views (`make handoff`). Sign-off writes runs/signoff.csv only outside the
release bars, so `make signoff-record` renews it afterwards on the same
databases. The Makefile lists every stage target. Each stage is redone when
the content of its inputs changes, and `build/` may be a link to a scratch
disk.

Test command: `make ci`

`make ci` (scripts/ci.sh) runs sign-off's lock, design, bench, coverage and
mutant checks at both levels, ten bench runs of its own, the partition through
placement with our floorplan check (which must fail on a broken copy), and
`signoff run --early` on both levels.
