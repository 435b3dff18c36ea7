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

Main is not signed off, and its last finished layout is still R27's
(runs/r27-turned-trunk.rst, commit 5da243f; its final report stopped on
PSM-0069) for the top, with R26 (commit 15eef61) the last that reached
sign-off at every level. R28 (runs/r28-critical-ctl-wires.rst, commits
3b23841 to 63efbdc) lays main out again from committed files into an empty
build folder and had reached the top's ECO stage when this README was
written: the partition signs off under `--release` (SIGNOFF PASS, 29
checks, equal to R25's and R27's figures) and so does the B0 partition
(SIGNOFF PASS, 31 checks), but R28's top has no final database yet, so the
top's figures in the table are still R27's. They are read on R27's final
database and its extraction (6_final.odb, 6_final.spef) by our clock report
and, for setup, hold and edges, by OpenSTA on the wire-stage database of the
run before 5da243f and the wire stage's own report of the last one; they are
not sign-off figures. On R28's routed top, before its ECO stage, the stage's
report reads setup -6.9 ps (R27: -95.6 ps at the same point), hold -1.5 ps
and 19 slew violations.

| target | specification | main, measured | run |
|---|---|---|---|
| setup at SS | 833 ps | partition +7.1 ps; top -63.6 ps at one endpoint (`u_nibble_5/ctl_mpr_rd`, wire stage's report; -61.4 ps in the run before 5da243f): missed | R27 |
| hold at SS and FF | met | partition +24.6 ps (SS) and +6.1 ps (FF); top +7.7 ps, worse of SS and FF (wire stage's report) | R27 |
| data edges at SS | 160 ps (design limit; kit 320 ps) | partition 152.1 ps at most; top three pins over: `wire6563/A` 203.0 ps, `ctl_repeater_3_u_nibble_3_ctl_rd_train/A` 167.2 ps, `ctl_repeater_2_u_nibble_2_ctl_dram_rank_0_/A` 163.8 ps: missed | R27 |
| partition clocks at the top | 25 ps from the top's mean | +9.0 to +28.9 ps at SS, -10.3 to -0.7 ps at FF on the final database; 11 of 12 figures met, `u_nibble_0` +28.9 ps at SS missed (R26: 5 of 12 missed, up to +41.5 ps) | R27 |
| channels of the partition row | 10 um at most | 9.592 um after the column and 9.990 um between partitions, by our floorplan check on the placed and the final top | R25 |
| partition utilization | 56% with spares | 55.2% by our floorplan check (2,961.2 um2 of cells; 2,930.0 um2 in sign-off's count) | R25, R27 |
| SRAM clock ahead of its flops | 50 +- 15 ps | 47.5 ps (DRAM map) and 45.0 ps (host map) at SS | R25 |
| power (workload, TT) | | partition 14.84 mW | R27 |
| static IR drop | 3% a rail (0.5% partition, 2.5% top) | partition 0.21% | R25 |

R26 (runs/r26-wide-ctl-wires.rst, commit 15eef61) is the last layout that
reached sign-off: SIGNOFF PASS under `--release` for `ldb_nibble`,
`ldb_core` and `ldb_nibble_b0`, `ldb_core_b0` failed `record`, and our
clock report at the top failed (5 of 12 figures). Its top had the trunk
of commits before 2254efa (out to the east end and back), setup +17.7 ps
and worst data edge 158.3 ps.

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

- Main is not signed off at every level and both revisions; only its partition and B0 partition sign off (R28). R27's top, the last with a final database, misses setup by 63.6 ps at one `ctl_` input of `u_nibble_5` and the 160 ps data-edge limit at three pins, and our clock report at the top misses at one of twelve figures (`u_nibble_0` +28.9 ps at SS); R28's top, which carries the mends for these, has not reached its final database (see Open). The items stand in signoff/pending with R27's figures.
- R28 (runs/r28-critical-ctl-wires.rst) routes the ten `ctl_` copies with the least setup slack on the tree stage's database (57 nets, from `ctl_mpr_rd` into `u_nibble_5` at +36.3 ps) with M6 and M7 at 0.16 um from global routing on (flow/ldb_core/route_pre.tcl, commit 63efbdc); with all 1,220 bus nets, and with the 649 of the two far partitions, global routing disabled the rule on nets and ran further overflow rounds, and both trials were stopped. Global routing's repair then left setup at -49.5 ps on its estimate (R27: -139.9 ps); the routed top read -6.9 ps before its ECO stage (R27: -95.6 ps), and +11.9 ps with hold +2.8 ps after the ECO stage's first round, which balanced the partition clocks to +2.8 to +17.7 ps (SS) and -7.1 to -19.3 ps (FF) on routed wires by its prediction. The wire stage now ends with threshold swaps alone on its final wires for a branch still outside 20 ps (commit 3b23841); it has not run yet.
- R27 (runs/r27-turned-trunk.rst) lays out the top with the clock of commits 2254efa to 5da243f (design review row 6.8): the trunk turns back at the channel west of `u_nibble_3`, the tree stage pads the column with stacked buffers and each branch with stacked buffers and wire hops, solved together, and the ECO stage puts the column's pads in R and mends each branch with buffers after its feed and threshold swaps of its pads, which keep their routed wires. At the tree stage the partitions stood +3.6 to +11.4 ps (SS) and -3.0 to -10.1 ps (FF) from the top's mean on placement estimates, after the ECO stage +3.1 to +15.4 and -4.8 to -15.4 ps on routed wires, and on the final database +9.0 to +28.9 and -10.3 to -0.7 ps; each time the wire stage balanced `u_nibble_0` to about +10 ps at SS, its route moved it back by about 18 ps. The setup miss is one path from `u_cmd_pipe/ctl_mpr_rd[5]` through two wire buffers that repair put on at global routing, where the estimate read the column about 100 ps late, and five repeaters into the partition's 97.9 ps setup arc; R26 met setup with +17.7 ps.
- `make signoff` signs each level off once and names every level whose report does not read PASS (commit c2a6c81). R26's run left `ldb_core_b0` off its list because the run signed the B0 levels off twice, once as prerequisites and again through `signoff-b0`, and each sign-off first deleted its own failure mark; what the second sign-off of R26's `ldb_core_b0` read is not on record, so that is the lead and not a proven cause. A release run of a partition whose record row was set 35% off (`power_mw`) ended `SIGNOFF FAIL` with exit status 1, so a record failure alone does not pass the old list either. The list's bad input (`make check-cases-signoff`: a B0 top whose design file is missing, signed off, then the run's B0 step with good copies, then the list) has not run yet, since it needs all four levels built; nor has the old flow been run against it.
- The partition of R28 equals R25's and R27's: `signoff run --release` gives SIGNOFF PASS for `ldb_nibble` (29 checks) with every figure equal to its row of runs/signoff.csv, and for the B0 partition made by `make` (`ldb_nibble_b0`, 31 checks, 10:18 to 11:10 UTC), whose frozen table equals the committed one.
- The procedure `eco_balance_partition_clocks` of flow/common/eco_edits.tcl is no longer used: the top reads flow/ldb_core/eco_clocks.tcl in its place, and the partition has no such step. It stays, unchanged, because the partition's ECO hashes that file; it last ran in R26's top at commit 15eef61.
- The testbench's directed runs of the training mends fail on the RTL before each mend and pass on main's RTL at A0 and B0, together with the older runs and `random` at seed 7; `mpr_sweep` fails with the clearing of the map word (line 73 of rtl/ldb_mpr_readback.sv) removed and passes on main. Sign-off's lock, design, bench (27 of 27), coverage and mutant checks pass on main's sources at both levels.
- `.ci/run` passed (CI PASS) on a clean clone of d434d37 under `env -i` with only PATH and an empty HOME, in 16 min.
- Release 1.1 (R20, commit b06bb53) and R22 (commits b614263 and 6e419e7, the design before the training mends) signed off at all four configurations; see runs/runs.rst.
- The RTL is frozen at commit 263e231, and a later change needs a reason from a report, a review or a failing test.

## Open

- R28's top through its wire stage, final report, GDS and views (its build was in the ECO stage's second round when this README was written), the B0 top, the sign-off of both tops under `--release` and their records in runs/signoff.csv, `make check-cases-signoff` and the same case against the flow before c2a6c81, and one uninterrupted `make signoff` from a clean checkout that passes at all four configurations.
- Setup at the top: `u_nibble_5/ctl_mpr_rd` -63.6 ps at SS in R27 (above); R28's top met setup on routed wires after its ECO stage's first round (+11.9 ps), with no final figure yet. The two wire buffers came from repair on global routing's estimate, which read the late trunk 50 to 60 ps slow on two hops; neither a repair that waits for routed wires nor a launching register on an earlier leaf (the wire stage's step of commit d5381ac, -62.5 to -53.0 ps before its route, -61.4 ps after, in the run before 5da243f) is enough.
- Data edges at the top: three pins over 160 ps in R27 (203.0, 167.2 and 163.8 ps) after the wire stage's wide wires and larger drivers; each load lies across a partition from its driver (design review row 6.9).
- The partition clocks at the top: `u_nibble_0` +28.9 ps at SS on R27's final database; the wire stage's route moved that branch by about 18 ps after the stage's balancing, in both runs of the stage, for a cause not yet read. Global routing and the tree stage read the late trunk's detours (125 to 149 um of wire for 83 um hops) neither, so the ECO stage had to move every branch by 9 to 68 ps.
- The floorplan check's chain rule for the top (commit cad432f) was seen to fail on one bad input made by hand (scan_in[1] cut), which is not among `check-cases`.
- Among the mutant survivors of sign-off's draw, a bit of the failing flags of a dropped training burst (`ldb_compare`) is exercised only by `train_drop`, a directed run outside sign-off's twelve, and the reset of the dropped-burst delay in `ldb_read_path` changes no output from a start of zeros; `train_drop` was not run against the first.
- The directed run `pattern_order` fails on main's RTL at A0 and B0 and is left out of CI. Its input writes `WL` during an MREP sweep so that a sweep's first pattern write has its window ahead of a pattern write of the sweep before, and the two writes swap their seeds, because the partitions hand out seed slots and pattern words in window order. Since commit df4a1e1 the interface rules that input out; the design was not changed to take slots and words by frame.
- The `ctl_` segments need the wire stage's halfway buffers, because the partition's 18 um pin band leaves about 184 M6 tracks for up to 236 crossing segments and the rest detour through M3 in the channels (R21). A taller band is not carried to the top.
- Inside the partition's clock tree, one level-2 net (`clknet_2_3_0_clk_regs`) gave its far leaf buffers 147.1 ps edges at SS and 155.4 ps at FF (R22, with the tree of `BUFx24`; not measured on the tree of `BUFx8`). Nothing holds the tree's inner nets tighter than the 160 ps data limit.
- The top's registers are clocked about 766 ps after the clock pin at SS (R27's final database), most of it trunk and pads that stand in for the partitions' own trees (row 6.3).
- The B0 route reworks untouched partition nets, so a tight `ctl_` input can lose a few picoseconds (row 5.9).
- Into the `ctl_` inputs the views read 19.5 to 34.8 ps less setup slack than flat timing (R22), a cause reasoned, not measured path by path. The views' late clock-to-output arcs stand up to about 18 ps above the level's own late arrival (R18), on the safe side, for a reason not found.
- The views' check takes its setup and hold figures by the same method as the view writer, so it checks the writing and the early arcs, not that method. `make check-views` does not read the B0 views.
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
views (`make handoff`). Each level is signed off once in a run, and the
list of failed targets at the end names every level whose report does not
read PASS, besides our own checks that failed; `make check-cases-signoff`
is its bad input. Sign-off writes runs/signoff.csv only outside the
release bars, so `make signoff-record` renews it afterwards on the same
databases. The Makefile lists every stage target. Each stage is redone when
the content of its inputs changes, and `build/` may be a link to a scratch
disk.

Test command: `make ci`

`make ci` (scripts/ci.sh) runs sign-off's lock, design, bench, coverage and
mutant checks at both levels, ten bench runs of its own, the partition through
placement with our floorplan check (which must fail on a broken copy), and
`signoff run --early` on both levels.
