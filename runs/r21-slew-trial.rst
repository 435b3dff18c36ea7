R21: the 160 ps data-slew limit
===============================

R21 is a trial of the data-slew limit of design review row 6.2: 160 ps at
SS, the second-last point of the kit's tables, set with
``set_max_transition`` in both modes' constraints at both levels and as
``max_slew_ns`` in all four sign-off configurations. It is not a release
run.

We cloned commit cb86681 into an empty folder, linked an empty build folder
to it and started ``make -j2 NUM_CORES=12 signoff`` at 16:52 UTC. Two
commits were pulled into the same folder while it ran, each before the
stage that reads it: 0b9c666 (the top's spare-flop clock nodes) at 17:33,
before the top's synthesis, and 88315c3 (5% slew margin in the ECO's
repair) before the partition's ECO stage. Every stage therefore ran with
the scripts of 88315c3. Earlier the same day two shorter runs of the same
trial stopped on faults that commits 2f5061a and cb86681 fix: with the rows
beside the SRAM stack cut before the power grid, the partition's final
report stopped on PSM-0069 (both SRAMs' supply pins cut off from the grid),
and a bracket in the first version of ``flow/ldb_nibble/pdn_post.tcl``
stopped the grid stage.

What the trial changed
----------------------

- Constraints and sign-off configurations: the 160 ps limit.
- Partition floorplan: no row east of the SRAMs' west halo, in the strips
  above and below the stack as well as in the gap between the maps. The rows
  go after the grid is built (``flow/ldb_nibble/pdn_post.tcl``: 102 rows cut,
  156 tap cells removed), so the rails under them still join the straps
  over the maps to the grid.
- ECO stage, both levels: repair aims 5% under the limit, and a new step
  (``eco_slew_resize`` in ``flow/common/eco_edits.tcl``) gives the driver of
  every data net with a pin within 5 ps of the limit the next drive of its
  family that clears it, while the driver keeps its hold and setup margins.
- Top: the spare flops' clock nodes are ``BUFx12f`` instead of ``BUFx4f``.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - global route
     - no overflow; 2 pins over 160 ps on the estimate
   * - routed, before the ECO
     - setup +8.8 ps, hold -16.1 ps, 49 pins over 160 ps
   * - ECO round 1, routed
     - setup +7.2 ps, hold +1.2 ps, 0 pins over; round 2 not needed
   * - sign-off under ``--release``
     - 28 checks passed, ``record`` failed on the wire length alone
       (142,450 um against 169,059 um recorded)

The partition's sign-off figures: setup +7.193 ps at SS, hold +1.23 ps at
FF, worst data slew 152.9 ps at SS (``u_training/u_host_eye_map/place3224/A``),
power 15.997 mW, cell area 3,016.0 um2, utilization 72.7% of the core in
sign-off's count, VSS drop 0.382%. ``signoff run --record`` on these
databases (placement, routing, power, slack) then renewed the partition's
rows of runs/signoff.csv.

The partition's hold slack is 1.2 ps at FF. The top's flat timing reads
hold inside a block a few picoseconds worse than the block alone (sign-off's
closing notes), so flat hold is the figure to watch in the next run.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - global route
     - setup -36.7 ps on the estimate; 15 pins over their limits, among them
       ``scan_out[0]`` (320.6 ps), ``scan_out[1]`` (258.4 ps), a ``ctl_``
       repeater input (249.2 ps), the scan enable of two spare groups
       (206 to 222 ps) and three partition ``scan_in`` pins (148.3 to
       156.6 ps against the views' 100 ps) and one input of the late clock
       trunk (``clock_late_u_nibble_1/A``, 166.7 ps); no spare-flop clock
       leaf over
   * - routed, before the ECO
     - setup -9.9 ps, hold -5.0 ps, 20 pins over
   * - ECO rounds 1 and 2, routed
     - setup -9.9 ps, hold +4.6 and +5.4 ps, 9 and 8 pins over; round 3
       changed 4 nets and left setup -9.9 ps, hold +6.0 ps, 9 pins over
   * - wire stage
     - a buffer halfway along six wires into ``ctl_`` repeaters; then setup
       -9.9 ps, hold +14.3 ps, 3 pins over (``scan_out[0..2]``) on the
       routed wires
   * - sign-off
     - SIGNOFF FAIL: 26 checks passed; ``slack`` failed (setup -9.9 ps at SS
       from ``hstb_valid[4]`` into ``u_nibble_4``, 6 of 3,040 endpoints),
       ``electrical`` (``scan_out[0]`` 275.4 ps, ``scan_out[1]`` 270.0 ps,
       no other pin over 160 ps), ``levels`` (the partition's report failed
       on its record) and ``record`` (cell area 1,430.6 against 1,194.9 um2,
       wire length 164,954 against 154,420 um)

In the ECO rounds four ``ctl_`` segments stayed at 162 to 207 ps at the far
end, and the ECO found no larger driver that mends them (on R20's
partition views, in an earlier run of the same top, such a segment read
about 30 ps at its driver and 166 to 181 ps at its far end, with 2.9 to
3.4 kOhm and 30 fF of extracted wire). On the routed database each of the
four takes 70 to 76 um of M6 over the partition, 36 to 63 um of M3, and
three of them about 40 um of M7 as well: a detour of some 40 um up and
back down, whose M3 legs in the channel carry much of the resistance. One
net that a repair buffer drives (``net6214``, 95.6 um of M3) stayed at
217 to 221 ps. Their repeaters stand within 6.8 um in height of the pins
they serve (median 1.5 um over all 885), so the detour is the router's and
not the placement's. ``scan_out[0]`` to ``scan_out[2]`` were driven by
``BUFx16f`` that repair had put 188 to 195 um from the west edge, at 143 to
280 ps, which no size of those buffers mends; commit 6729ecd makes the ECO
add a buffer at such a port, and it has not yet run in a flow.

The wire stage (``flow/ldb_core/eco_wire.tcl``) then put a buffer halfway
along each of the six wires into ``ctl_`` repeaters that were still over
its limit, and after it no ``ctl_`` pin was over 160 ps in sign-off.

The setup miss is new. The path runs from the port through the top's
``BUFx6f`` input buffer (32.3 ps from the port's edge to the pin) into the
partition view's setup arc at ``hstb_valid`` against ``dqs_clk``, 481.1 ps,
and misses by 9.9 ps. In R21's partition the ``hstb_valid`` pin stands at
x = 34.7 um, east of the last row (every row now ends at 32.6 um), and its
input runs through a ``BUFx4`` and two hold buffers 20 and 32 um to the
west. Whether the empty strip below the maps lengthened that arc is not yet
traced: R20's arc was not kept.

The top's sign-off figures: cell area 1,430.6 um2 (R20: 1,194.9), power
101.4 mW, hold +5.9 ps, VSS drop 2.32%, wire length 164,954 um.

The detours have a plain cause in the floorplan. The partition puts its
``ctl_``, clock, reset and scan pins in one band 18 um tall at mid-height on
its west edge (``flow/ldb_nibble/pins.tcl``), and every ``ctl_`` segment
runs from the band of one partition to the band of the next. Over
``u_nibble_1`` that is 236 segments (59 bits for each of the four
partitions east of it), over ``u_nibble_2`` 177. An 18 um band holds 281 M6
tracks, of which the top's M6 straps take about 13% and global routing's
reserve of 25% a further quarter, which leaves about 184: the rest must
leave the band and come back, and their legs in the channel fall on M3.
The four segments that stayed over cross ``u_nibble_1`` (three) and
``u_nibble_2`` (one).
A taller band (the partition's pins spread over some 60 um) would give
every segment a straight M6 track, spread the repeaters in the channels
and spare the wire stage's buffers; it changes the partition's floorplan.
A partition with a 54 um band was started at the end of the session
(commit 2a7be5e, branch ``band``) and did not reach the top.

Two ideas were read on the global route of R21's clock-tree database
(``4_cts.odb``) in a session of our own, without the flow's repair, and
neither is decided: global routing with ``-resistance_aware`` left 208
``ctl_`` repeater inputs over 140 ps against 244 without it, and an M6 and
M7 reserve of 5% instead of 25% left 240. A trial that gave the 1,239
``ctl_`` segment nets a 0.16 um rule on M6 and M7 was stopped in global
routing, which was still running extra iterations against overflow; it
would not have touched the M3 legs.

Own checks
----------

``make checks`` ran on R21's final databases after the sign-offs. Two of
its checks failed, both new with this trial:

- The clock-tree check of the partition: the host map's SRAM clock arrives
  279.1 ps after ``clk`` at SS, only 7.8 ps ahead of the registers' mean
  (286.9 ps), against the 50 +- 15 ps that the SRAM's input hold is given
  (``flow/ldb_nibble/cts_post.tcl``); the DRAM map's stands 46.9 ps ahead.
  The partition's sign-off timing passed all the same, so the SRAM's own
  hold arcs were met; the early clock is our design margin, and the cause
  (the SRAM clock buffer's place, now that no row stands east of the
  maps' halo) is not yet traced.
- The top's spare check: four repair buffers (``wire6024``, ``wire6025``,
  ``wire6054``, ``wire6055``) stand in the 2.2 um strip east of the last
  partition, 23.9 to 58.2 um from the nearest complete spare group, against
  20 um.

The other own checks of that target passed: reset, floorplan, SLVT share
(0.53% and 3.08%), cell counts, the partition's spares, the B0 registers,
scan shift at both levels and the top's clock tree. The rest of ``make
signoff`` (views' check, bad inputs, flat timing, B0) was still running at
the end of the session, because the clone's partition ECO stage ran a
second time: its stage hash had been taken before the pulls. It did not
report.
