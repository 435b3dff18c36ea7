# Laufwerk-DB

Laufwerk-DB is the core logic of a six-nibble DDR4-2400 LRDIMM data buffer on
ASAP7 at 1.2 GHz, closed at SS, 0.63 V, 100 C. The top (`ldb_core`) holds the
BCOM decoder, the control-word file, the command timing pipe and the training
sequencer, and places six copies of one hardened partition (`ldb_nibble`) in a
row. Each copy holds the retiming FIFOs, the write and read paths, the per-rank
codes, the training logic, two 64x256 eye-map SRAMs and four eye-analysis
lanes. The design documents are in doc/, and the run history is in runs/runs.rst.

![ldb_core after routing in R22](runs/ldb_core_small.png)

*Routed `ldb_core` of R22, cell outlines and M4 to M7, drawn by
`scripts/layout_image.py --width 400` from the run's final DEF. The
floorplan with its units is in runs/ldb_core_floorplan.png.*

## Targets and results

Release 1.1 is R20 at commit b06bb53 (runs/r20-release.rst), which kept the
kit's 320 ps limit on data edges. Since then main holds data edges to 160 ps
at SS (design review row 6.2). The figures below come from R22, the design
as main builds it under that limit: the A0 levels at commit b614263, and B0's
metal change at commit 6e419e7 on R22's A0 partition (runs/r22-slew-closure.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | 833 ps | partition +17.3 ps, top +34.1, flat +25.6, B0 partition +17.1, B0 top +34.1 | R22 |
| hold at TT and FF | met | partition +4.6 ps (FF) and +14.1 ps (TT), top +6.1 and +13.0 ps, flat +4.6 ps (FF) | R22 |
| data edges at SS | 160 ps (design limit; kit 320 ps) | no pin over at either level or revision: worst 151.2 ps (partition), 154.5 ps (top) | R22 |
| setup / hold uncertainty | 25 ps / 10 ps | in the constraints of both modes | |
| throughput, writes and reads | 48 bits per cycle | 48 and 48 | R22 |
| strobe capture to output | 8 cycles plus rank delay | asserted on every beat of every run | R22 |
| partition outline | 8,900 um2 | 69.066 x 128.79 um, 8,895 um2 | R22 |
| top outline | 67,800 um2 | 500.904 x 135.27 um, 67,757 um2 | R22 |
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

- Release 1.1 signs off: one `make -j2 NUM_CORES=12 signoff` from a clean checkout of b06bb53 (R20, 2 h 40 min) gave SIGNOFF PASS under `signoff run --release` for all four configurations, with every own check, bad input, flat timing, the B0 checks and the views' check passing, and rebuilt the hand-off views of both revisions.
- Under the 160 ps data-slew limit, R22 signs off all four configurations under `signoff run --release`: `ldb_nibble` (29 checks), `ldb_core` (30), the B0 partition (31) and the B0 top (31). R22 was one `make -j2 NUM_CORES=12 signoff` from a clean clone of b614263. A session's end stopped it in the top's wire stage, and in the next session the same clone went on from that stage, target by target. The records in runs/signoff.csv were renewed from it with `signoff run --record`, and the B0 metal change was redone at 6e419e7 after its first sign-off failed on two long nets.
- On R22's databases our own checks (the top's spare reach and the SRAM clocks among them), the views' check on all six A0 views, flat timing, the B0 checks and the bad inputs of our checks passed. The top's hold to the ports behind the partitions agrees with flat timing within 0.7 ps.
- Main has not yet had one uninterrupted `make signoff` from a clean checkout under the limit: at R22's pace it takes about 7.5 h at 12 threads, longer than a session. R23, a clean clone of 19cb798, gave R22's partition figures exactly up to its first ECO round before it was stopped.
- `.ci/run` passed on a clean clone of 936ec91 under `env -i` with only PATH and an empty HOME.
- The RTL is frozen at commit bdb2358, and a later change needs a reason from a report, a review or a failing test.

## Open

- One uninterrupted `make signoff` of main from a clean checkout under the 160 ps limit (see Status). R22's stage times: partition 2 h 25 min (its ECO 82 min: two rounds, each a whole-block detailed route of about 5.6 min an iteration, and a DRT-1231 retry that routes again), top 2 h 05 min to the end of its ECO, wire stage about 50 min (two routes), sign-off 47 min, own checks and flat timing 20 min, B0 and its two sign-offs about 1 h. Not yet tried: building and signing off the B0 partition beside the top's flow, routing only the changed nets in an ECO round, and one route in the wire stage instead of two.
- The `ctl_` segments need the wire stage's halfway buffers, because the partition's 18 um pin band leaves about 184 M6 tracks for up to 236 crossing segments and the rest detour through M3 in the channels (R21). A taller band (branch `band`) has not been carried to the top.
- The SRAM clocks stand 37.4 and 37.7 ps ahead of the registers in R22, inside 50 +- 15 ps but near its lower edge.
- Inside the partition's clock tree, one level-2 net (`clknet_2_3_0_clk_regs`, 23.4 fF of wire across the block's north half) gives its far leaf buffers 147.1 ps edges at SS and 155.4 ps at FF (R22). The registers' clock pins keep their 60 ps, but nothing holds the tree's inner nets tighter than the 160 ps data limit.
- The top's registers are clocked 679.5 ps after the clock pin at SS (457.5 ps at FF, R22), set by a trunk that runs to the far end and back (row 6.3). A shorter trunk is left to a later revision.
- The B0 route reworks untouched partition nets, so a tight `ctl_` input can lose a few picoseconds (row 5.9).
- Into the `ctl_` inputs the views read 19.5 to 34.8 ps less setup slack than flat timing (R22), a cause reasoned, not measured path by path; the flow times `ctl_` with the sign-off driver, while the strobe data are timed as the views give them. The views' late clock-to-output arcs stand up to about 18 ps above the level's own late arrival (R18), on the safe side, for a reason not found.
- The views' check takes its setup and hold figures by the same method as the view writer, so it checks the writing and the early arcs, not that method. `make check-views` does not read the B0 views; run outside `make` on the B0 databases and views of R22, the same script passed all six.
- Each ECO round routes the whole block (see the first item).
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
