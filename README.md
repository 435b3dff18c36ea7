# Laufwerk-DB

Laufwerk-DB is the core logic of a six-nibble DDR4-2400 LRDIMM data buffer on
ASAP7 at 1.2 GHz, closed at SS, 0.63 V, 100 C. The top (`ldb_core`) holds the
BCOM decoder, the control-word file, the command timing pipe and the training
sequencer, and places six copies of one hardened partition (`ldb_nibble`) in a
row. Each copy holds the retiming FIFOs, the write and read paths, the per-rank
codes, the training logic, two 64x256 eye-map SRAMs and four eye-analysis
lanes. The design documents are in doc/, and the run history is in runs/runs.rst.

![ldb_core after routing in R19](runs/ldb_core_small.png)

*Routed `ldb_core` of R19, cell outlines and M4 to M7, drawn by
`scripts/layout_image.py --width 400` from the run's final DEF. The
floorplan with its units is in runs/ldb_core_floorplan.png.*

## Targets and results

This is release 1.1. Every measured figure comes from R20, its release run,
at commit b06bb53 (runs/r20-release.rst). R20 gave R19's layouts and
sign-off figures to the femtosecond; only the top's hand-off views changed.
The main branch has moved on since: it carries the 160 ps data-slew limit,
which the partition meets (R22) and the top has not yet been signed off
under (below).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | 833 ps | partition +5.0 ps, top +6.0, flat +10.4, B0 partition +5.1, B0 top +5.8 | R20 |
| hold at TT and FF | met | partition +3.6 ps (FF) and +14.2 ps (TT), top +2.7 and +11.4 ps, flat +2.7 ps (FF) | R20 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | 48 bits per cycle | 48 and 48 | R20 |
| strobe capture to output | 8 cycles plus rank delay | asserted on every beat of every run | R20 |
| partition outline | 8,900 um2 | 69.066 x 128.79 um, 8,895 um2 | R20 |
| top outline | 67,800 um2 | 500.904 x 135.27 um, 67,757 um2 | R20 |
| partition utilization | 56% with spares | 56.6% by our floorplan check (2,999.1 um2 of cells in sign-off's count) | R20 |
| SLVT share | 25% of cells | partition 3.40%, top 2.79% | R20 |
| cells (estimates) | 20,000 a partition, 12,000 top, 132,000 in all | partition 20,425 placed, top 7,061 of its own, 129,611 in all | R20 |
| spare cells | 3% of cell area, a group within 20 um | partition 1.16% of its cell area, farthest 13.0 um; whole core 1.61% of 19,189.3 um2, farthest 15.4 um | R20 |
| static IR drop | 3% a rail (0.5% partition, 2.5% top) | partition 0.339% VDD and 0.373% VSS, top 1.95% and 2.35%, worst rail of the chip 2.73% (VSS) | R20 |
| power (workload, TT) | | partition 16.14 mW, top 102.1 mW | R20 |
| SRAM clock ahead of its flops | 50 +- 15 ps | 50.5 ps (DRAM map) and 45.0 ps (host map) at SS | R20 |
| partition clocks at the top | 25 ps from the top's mean | -7.8 to +19.2 ps at SS (`u_nibble_0`), -10.0 to +4.5 ps at FF | R20 |
| DRC after routing | 0 | 0 at both levels and revisions | R20 |
| mutants killed | 26 of 30, 14 of 20 | partition 96.7% and 95.0%, top 93.3% and 85.0% | R20 |
| coverage, lines and branches | 90% | partition 98.97% and 98.78%, top 99.23% and 99.06% (release bars, no extra bench) | R20 |

## Status

- Release 1.1 signs off: one `make -j2 NUM_CORES=12 signoff` from a clean checkout of b06bb53 (R20, 2 h 40 min, exit 0) gave SIGNOFF PASS under `signoff run --release` for `ldb_nibble` (29 checks), `ldb_core` (30), the B0 partition (31) and the B0 top (31).
- In that run our own checks, every bad input, flat timing, the B0 checks and the views' check on all six views passed, and the hand-off views of both revisions were rebuilt.
- The top's hand-off views are now written without the port driving cell, which R19's counted into every arc (early clock-to-output arcs up to 24.4 ps late at SS; design review row 6.7).
- The timing views carry early clock-to-output arcs, and the top's hold to the ports behind the partitions agrees with flat timing within 2.9 ps.
- Flat timing leaves 2,045 drivers without a load unannotated (clock-tree dummy loads and spare outputs).
- Release 1.0 (commit 73b32d6) was rebuilt once from a clean checkout in 2 h 44 min and gave R18's figures exactly (setup +4.978 and +4.936 ps, hold +3.577 and +4.806 ps), and `signoff run --release` then said SIGNOFF PASS for all four configurations (29, 30, 31 and 31 checks), the B0 top included.
- After the release, main holds data edges to 160 ps at SS (design review row 6.2). R22, one `make -j2 NUM_CORES=12 signoff` from a clean clone of b614263 (runs/r22-slew-closure.rst), closed the partition under it: every sign-off check under `--release` passed but the record's wire length, which was renewed from it (setup +17.3 ps, hold +4.6 ps at FF, no pin over 160 ps, both SRAM clocks 37.4 to 37.7 ps ahead of the registers). The top's result is given under Open.
- The RTL is frozen at commit bdb2358, and a later change needs a reason from a report, a review or a failing test.

## Open

- The top under the 160 ps data-slew limit (row 6.2). R21's causes are traced and fixed in R22 (runs/r22-slew-closure.rst): the setup miss at `hstb_valid[4]` came from a hold cell at the partition's pin, 30.7 ps slower at the views' 100 ps edge than at the flow's driver, which the flow now times as the views do; `scan_out` gets a port buffer; the east strip has no rows. R22's top was stopped in the wire stage, before its final stage and sign-off: its three ECO rounds on the extracted wires ended at setup +22.2 ps and hold +5.7 ps with two `ctl_` repeater inputs at 160.0 ps, which the wire stage's halfway buffers took to 22 ps (flow figures, not sign-off). The top's sign-off, its own checks, flat timing and B0 under the limit have not run, and the top stays open until a run signs it off.
- The `ctl_` segments need the wire stage's halfway buffers, because the partition's 18 um pin band leaves about 184 M6 tracks for up to 236 crossing segments and the rest detour through M3 in the channels (R21). A taller band (branch `band`) has not been carried to the top.
- Two of our own checks failed on R21's databases. The SRAM clock check passes on R22's partition (37.7 and 37.4 ps ahead against 50 +- 15 ps, near its lower edge). The spare check at the top, which failed on four repair buffers in the east strip, has not run on R22's top, whose strip now has no rows.
- The top's registers are clocked 711 ps after the clock pin at SS, set by a trunk that runs to the far end and back (row 6.3). A shorter trunk is left to a later revision.
- The B0 route reworks untouched partition nets, so a tight `ctl_` input can lose a few picoseconds (row 5.9).
- Into the `ctl_` inputs the views read 16.9 to 28.2 ps less setup slack than flat timing (R18), a cause reasoned, not measured path by path. On R21's partition, at the tree with estimated wires, the constraints read the path from `ctl_train_vref[3]` 20 ps better than the views' conditions did (for `hstb_valid` the gap was 40 ps, row 6.2); the flow still times `ctl_` with the sign-off driver. Their late clock-to-output arcs also stand up to about 18 ps above the level's own late arrival, on the safe side, for a reason not found.
- The views' check takes its setup and hold figures by the same method as the view writer, so it checks the writing and the early arcs, not that method. It does not read the B0 views.
- The wire stage's clock step refuses a branch move that its paths cannot afford, and repairs nothing itself. It did not act in R19 (19.2 ps).
- Each ECO round routes the whole block (about 16 minutes a round on the partition at 12 threads, R17).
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
mutant checks at both levels, five bench runs of its own, the partition through
placement with our floorplan check (which must fail on a broken copy), and
`signoff run --early` on both levels.
