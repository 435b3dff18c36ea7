Laufwerk-DB core integration
============================

The core is delivered as one hard block, ``ldb_core``, of 500.904 x 135.27 µm.
It holds the top's own logic in a column at the west end and the six hardened
partitions ``u_nibble_0`` to ``u_nibble_5`` in one row to the east of it. On
the chip the block sits with the host PHYs along its south edge, the DRAM PHYs
along its north edge, and the BCOM receiver, clock, reset and test access at
its west edge. The east edge has no pins. Signals stay on M1 to M7 inside the
block, M8 and M9 carry only power, and the supply comes in through flip-chip
bumps on the M9 straps.

What the block does at its ports, cycle by cycle, is given in *Laufwerk-DB
core interface*, and this note does not repeat it. The tables of figures are
generated from the hand-off views and the sign-off reports of one run, which
each table names. After a release run, ``make integration-figures`` writes
them again, with the run's name in ``RUN``.

Views
-----

``make handoff`` collects the views of both levels and both steppings under
``build/handoff/a0`` and ``build/handoff/b0``, one folder a level, with the
run table beside them. It reads the sign-off folders, so ``make signoff`` runs
it last. Chip integration needs the top's set. The partition's set is only
needed for timing across the hierarchy. B0's top views come from the A0 top's
database with the B0 partition's views, since B0 changes nothing at the top.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - files of the top
     - how it is made
   * - layout
     - ``ldb_core.gds``
     - final stage, with the partition's layout merged into each instance
   * - abstract
     - ``ldb_core.lef``
     - ``write_abstract_lef`` on the final database
   * - timing
     - ``ldb_core_slow.lib``, ``_typical.lib``, ``_fast.lib`` (SS, TT, FF)
     - ``write_timing_model`` on the final database and its parasitics, one
       corner a session, against the partition's views of the same corner
   * - netlist
     - ``ldb_core.v``
     - the final netlist that sign-off read
   * - parasitics
     - ``ldb_core_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction
   * - constraints
     - functional and shift SDC
     - the constraints of both modes, as sign-off reads them

The timing views take every setup arc at a 100 ps input edge, with the 5%
derates measured back in, and every hold arc at an ideal edge. Each pin of
the view carries that edge as its ``max_transition``, so the chip must keep
every edge into the block within it. The views also carry each clock pin's
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``. Every
clock-to-output arc comes twice: the late arc as ``write_timing_model`` gives
it, and an early twin that carries ``sdf_cond : "early"`` and gives the early
arrival without derates. A timer takes the larger of the two for setup and
the smaller for hold, and the chip applies its own derates to both.
``make check-views`` compares every arc of every view with the same figure
timed on the netlist and parasitics, and allows 5 ps on the unsafe side. The LEF
obstructs M1 to M9 over the block (up to x = 499.824 µm, the east edge of the
core area), so chip wiring goes around it.

The views come from the run below, whose sign-off of both levels and both
steppings stood as follows. Slack is sign-off's worst setup and hold slack
over all its modes and corners. In R22 the A0 levels were built at commit
b614263, which the generated tables name, and the B0 metal change at commit
6e419e7, whose change script is the only stage input that differs.

.. include:: integration_figures.rst
   :start-after: .. figures: signoff
   :end-before: .. figures: pins

Pins
----

Every signal pin is on M4 or M5, and the east edge has no pins. The host
side's ports leave at the south edge, the DRAM side's at the north edge, and
BCOM, clock, reset and scan at the west edge. The pin placer sets the exact
coordinates again in each run, so the tables below are read from the top's
A0 LEF in the hand-off. B0's LEF is compared with it in `A0 and B0`_.

Each PHY and strobe pin stands straight below or above the partition pin that
it feeds, so its port buffer sits in the thin row between the partition and
the edge. The pins of one nibble form a cluster on each edge, and the clusters
repeat at the partitions' pitch in the row. Inside a cluster the pins stand on
every second M5 track, with wider gaps between some buses, and the bits of a
bus rise from west to east. Nibble *n* takes bits ``8n+7`` to ``8n`` of each
bus and bit *n* of each single-bit signal, and its strobes are ``dqs_clk_n``
and ``mdqs_clk_n``.

The west pins are placed in a band of 20 µm around the core's middle (y = 57.6
to 77.6 µm). Within it the pin placer chooses their places, at the clusters'
pitch where pins stand together.

.. include:: integration_figures.rst
   :start-after: .. figures: pins
   :end-before: .. figures: clocks

Clocks
------

``clk`` enters at the west edge and feeds a trunk that runs along the
channels, with a branch to every partition's ``clk`` pin and a return to the
root of the column's own tree. The branches are padded so that every
partition's registers, whose insertion the tree takes from the partition's
view at SS and at FF, meet the mean of the column's registers. The port budgets
of ``clk`` count from that mean (see `Port budgets`_), so a chip flop that
talks to the block must be balanced against the ``clk`` pin plus this
insertion. The Liberty views already include it in their arcs.

Each strobe enters on the edge directly below (``dqs_clk_n``) or above
(``mdqs_clk_n``) its partition and goes straight to that partition's pin. Its
tree inside the partition has one or two levels. The strobe ports' budgets
count from the strobe at the block's pin, so the chip only has to keep each
nibble's data and strobe together at the pins and needs no balancing against
``clk``.

Every clock has a period of 833 ps. The strobes are asynchronous to ``clk``
and to each other, and a strobe may stop between bursts and through any
reset.

The top's Liberty views carry each clock pin's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``. The table gives both for
the rising edge, and their difference as the spread. A row of strobe pins
covers all six of them.

.. include:: integration_figures.rst
   :start-after: .. figures: clocks
   :end-before: .. figures: scan

The insertion is long because of where the clock enters. ``clk`` comes in at
the west end, and the trunk runs east past all six partitions. In R18's
layout, which the table below breaks down, the return to the column left
the trunk at its east end, so the column's registers sat behind 13
``BUFx12f``; since commit 2254efa it leaves at the channel west of
``u_nibble_3``, so they sit behind 4 early and 4 late hops and pads that
stand in for the partitions' own trees (that layout's breakdown is not yet
read). The branches to the partitions are padded so that each partition's
registers, with their own tree behind the pin (325.3 ps at SS in R18,
284.2 ps since R25), meet the column's mean. The chip has to deliver the PHYs' clocks with this insertion, and each
side of a path into or out of the block carries 5% of it as derate (about
36 ps at SS). The table breaks the mean down at both corners. It was read
from R18's final top by ``scripts/clock_insertion.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - part of the insertion to the column's registers (R18)
     - SS (ps)
     - FF (ps)
   * - ``clk`` port to the trunk's root
     - 17.4
     - 8.7
   * - trunk wire (1,346 µm routed)
     - 158.0
     - 154.9
   * - trunk buffers (13 ``BUFx12f``)
     - 348.8
     - 191.6
   * - branch wire and buffers
     - 29.9
     - 16.3
   * - padding
     - 54.7
     - 30.6
   * - leaf tree
     - 102.2
     - 66.7
   * - mean at the registers
     - 711.1
     - 468.7

The partitions' ``clk`` pins see 378.3 to 405.4 ps at SS (228.8 to 243.3 ps at
FF), of which 77 to 319 ps is padding. Without the padding the farthest
partition's registers would be clocked at 632.7 ps at SS. A plain repeated
``BUFx12f`` line over the same 429 µm is estimated at about 549 ps to those
registers on M5 and 512 ps on M6, and a clock port at the middle of the row
at about 430 to 450 ps. These are placement estimates, and a shorter trunk is
left to a later revision.

Port budgets
------------

The budgets below are those of the top's functional constraints and of its
sign-off configuration, which holds each port to them. Minimum input and
output delays are 0 ps. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output loaded with 5 fF. Uncertainty is 25 ps for setup and 10 ps for
hold, and cells and wires are derated by 5% either way.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - ports
     - clock
     - budget (func)
     - counted from
   * - ``bcom_cmd``, ``bcom_odt``, ``bcom_cke``
     - ``clk``
     - input 375 ps
     - mean arrival of ``clk`` at the block's registers
   * - ``rst_n``, ``scan_en``, ``scan_in[0]``
     - ``clk``
     - input 300 ps
     - the same
   * - ``hphy_*``, ``dphy_*``
     - ``clk``
     - output 300 ps
     - the same
   * - ``scan_out[0]``
     - ``clk``
     - output 300 ps, hold only
     - the same
   * - ``hstb_wdata[8n+7:8n]``, ``hstb_valid[n]``
     - ``dqs_clk_n``
     - input 330 ps
     - the strobe at its pin
   * - ``dstb_rdata[8n+7:8n]``, ``dstb_valid[n]``
     - ``mdqs_clk_n``
     - input 330 ps
     - the strobe at its pin
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``dqs_clk_0``, ``dqs_clk_5``
     - 300 ps, output hold only
     - the strobe at its pin
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``mdqs_clk_0``, ``mdqs_clk_5``
     - 300 ps, output hold only
     - the strobe at its pin

BCOM has the larger budget because its receiver sits beside the west edge.
The strobe-domain budget is the PHY's launch window, counted from the strobe
edge before the capturing one, as *Latencies and windows* of the interface
states.

In functional mode ``scan_en`` is held at 0 by case analysis, and the chip
must hold it there. The scan outputs and the chain hops have no setup check in
this mode, because a scan flop passes its scan input only while ``scan_en`` is
1, and shift mode times them (see `Scan`_).

Reset
-----

``rst_n`` is the chip reset, active low and synchronous to ``clk``. The block
has no synchronizer of its own, so the chip must deliver ``rst_n`` already
synchronized to ``clk``, and ``clk`` must run while it is low, since every
reset in the block is synchronous. The top registers ``rst_n`` at the west
edge and sends it along the row. Each partition registers it again at its
west edge and distributes it through one more register, so the partitions
enter and leave reset two cycles after the top.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - reset
     - what it does
   * - ``rst_n`` low at edge *N*
     - The top is reset from cycle *N+1* and the partitions from *N+3*, when
       every output is at 0. Control words, codes, status, results and
       training return to their reset values, and every burst in flight is
       dropped. BCOM frames are ignored while the registered reset is low,
       and a frame whose first cycle is sampled with ``rst_n`` at 1 is taken,
       so the first access needs no hold-off. The eye maps keep their
       contents. The FIFOs' read sides realign in and after the reset, and
       their write sides, the only strobe-domain state, have no reset.
   * - host strobe domain of one nibble (partition register 7 bit 0)
     - Written by a control word, with no pin. While set, that nibble drops
       every write whose host window opens, and its host FIFO's slip bit
       reads 0. Reads, MPR reads and the DRAM side run on.
   * - DRAM strobe domain of one nibble (partition register 7 bit 1)
     - The same for read bursts and the DRAM FIFO. ``dphy_rcv_en`` still
       follows the reads, and writes and MPR reads run on.

No reset needs a strobe edge before, during or after it. The strobe-domain
resets serve retraining of one nibble's side while the rest keeps running.

Scan
----

Scan is full scan in three chains, one for each kind of clock. Chains never
mix clock domains inside a partition, and each partition's part of a chain
ends in a lockup latch on that chain's clock. The top's own flops are all on
``clk`` and sit on chain 0 behind ``u_nibble_5``, with a lockup latch of their
own in front of ``scan_out[0]``. The spare flops are on the chains from A0 on.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - chain
     - clock
     - ports
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1
     - host strobes, ``dqs_clk_0`` to ``dqs_clk_5``
     - ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - DRAM strobes, ``mdqs_clk_0`` to ``mdqs_clk_5``
     - ``scan_in[2]``, ``scan_out[2]``

The order and length of each chain below are traced in the hand-off netlists,
from each ``scan_out`` back through the scan inputs of the flops, the lockup
latches and the buffers to its ``scan_in``.

.. include:: integration_figures.rst
   :start-after: .. figures: scan
   :end-before: .. figures: power

Shift runs at 100 MHz. In shift mode ``scan_en`` is 1, every clock runs from
its own pin and in phase with the others, and every port has 3 ns against its
clock. The tester drives the six host strobes alike, and the six DRAM strobes
alike, and the lockup latches cover the skew between them. Every clock gate
passes its clock while ``scan_en`` is 1, so every flop shifts. The hop of
chain 0 from ``u_nibble_5`` back to the column runs the length of the row and
is timed in shift mode alone.

Power
-----

The core may drop at most 3% of the supply on each rail, counted from the
bumps down, with 2.5 mW taken for every SRAM. The drops of the two levels add,
so the limit is shared out between them, 0.5% to the partition and 2.5% to
the top. The table gives each level's drop with its share, and the sum of both
levels against the whole 3%.

.. include:: integration_figures.rst
   :start-after: .. figures: power
   :end-before: .. figures: stepping

The top's power includes its six partitions, each counted with the
partition's own figure. Power and IR drop are estimates, because sign-off
takes every SRAM at the 2.5 mW above and not from a model of its own.

The supply straps of both levels are listed below. The top's M6 straps land on
the partitions' M5 straps, which are the partition's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 18 46

   * - level
     - layer
     - direction
     - width (µm)
     - pitch
   * - partition
     - M1, M2
     - horizontal
     - 0.018
     - rails on every row, 0.54 µm
   * - partition
     - M5
     - vertical
     - 0.12
     - a VDD and VSS pair every 5.04 µm, 0.072 µm apart
   * - top
     - M5
     - vertical
     - 0.12
     - pairs every 5.4 µm, over the top's own rows
   * - top
     - M6
     - horizontal
     - 0.288
     - pairs every 5.4 µm across the whole row
   * - top
     - M7
     - vertical
     - 0.544
     - pairs every 10.8 µm
   * - top
     - M8
     - horizontal
     - 1.8
     - three straps of each rail, 4 µm apart, every 25 µm
   * - top
     - M9
     - vertical
     - 1.8
     - four straps of each rail, 4 µm apart, under each bump column

The bumps of each rail stand on a 50 µm grid, and the VDD and VSS grids are
offset by 25 µm in both directions. Each pad is 16 µm across and lands on the
four M9 straps of its rail. In the block's coordinates the VDD bumps are
centred at x = 42.08 + 50\ *k* µm and y = 30.135 and 80.135 µm, and the VSS
bumps at x = 17.08 + 50\ *k* µm and y = 55.135 and 105.135 µm, for *k* = 0 to
9, which gives 20 bumps per rail. Sign-off takes each bump as five points
spread over its pad on each strap beneath it. The top's share of the drop was
found with bumps at exactly these places, so a chip bump map that differs
needs the top's IR analysis to be run again.

Threshold voltage and spare cells
---------------------------------

SLVT cells may be at most 25% of the cells. Spare cells may take at most 3% of
the cell area, counted over the whole core, and every logic cell must have a
complete spare group within 20 µm. Our checks report each level's share beside
the whole core's, and each run's record keeps them.

The spare cells are named by their group and role, for example
``spare_grid_03_nand2``. Groups on the grid over the standard-cell areas are
``spare_grid_*``, those in the top's channels and port-buffer rows
``spare_region_*``, and the partition's two clusters kept for B0
``spare_dqs_*`` and ``spare_status_*``.

A0 and B0
---------

B0 is the next stepping at metal-mask cost. It makes two changes, both inside
every partition, and every instance keeps its place and master, so only spare
cells and routing change and the layers below M1 are the same as A0's.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - change
     - behaviour in B0
     - built from
   * - seamless rank switch
     - two RD bursts to different ranks with exactly one cycle between them
       get a merged postamble and preamble in that cycle (``hphy_dqs_en`` at
       1, ``hphy_dqs_toggle`` at 0), where A0 lets the strobe run on
     - spares of the ``dqs`` cluster beside the host DQS registers
   * - sticky slip flag
     - status bit 2 is set by either FIFO's slip bit and cleared by the MPR
       read that returns the status word
     - spares of the ``status`` cluster beside the status word

The ports, frames, control words and latencies stay as in A0. So do the top's
netlist, placement, clock tree, wiring and pins, which the top's B0 sign-off
configuration holds frozen against A0. Both changes run from registers to
registers inside the partition, so the top's LEF, port budgets, constraints
and Liberty views are meant to stay those of A0. The chip takes the new GDS,
and the partition's netlist and views change for timing across the hierarchy.
The grid groups stay complete after B0, because it draws from its two
clusters alone.

The tables below compare the two steppings' views. The top's arcs can only
move where they pass through a partition arc that B0 moved, so a port of the
top that moves should have its partition port in the table as well.

.. include:: integration_figures.rst
   :start-after: .. figures: stepping
   :end-before: .. figures: end

The reference model and the testbench take the stepping as a setting. A run
started with ``+stepping=b0`` checks B0, and make adds it to every run of the
B0 design files. A chip-level bench that reuses the model selects the stepping
the same way.

The record of the run that the tables name describes how both steppings were
built and signed off. The run table in the hand-off lists the runs before it.
