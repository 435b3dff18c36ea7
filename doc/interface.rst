Laufwerk-DB core interface
==========================

This document gives what is seen at the ports of ``ldb_core`` and of the
hardened partition ``ldb_nibble``, cycle by cycle, and the registers that
control words and MPR reads reach. It is written so that a testbench can be
built from it alone.

Conventions
-----------

Every port that is not a strobe-domain port is synchronous to ``clk`` (1.2 GHz,
833 ps). Cycle *N* of an input is the value sampled at rising edge *N*. Cycle *N*
of an output is the value launched by rising edge *N*, valid until edge *N+1*.

A per-nibble bus at the top gives nibble *n* bits ``8n+7`` to ``8n``, and a
per-nibble single-bit signal gives nibble *n* bit *n*. Nibble 0 is
``u_nibble_0`` at the west end.

Each DQ moves two bits per core cycle. An 8-bit data beat of a nibble carries
the four DQs of the rising half-cycle in bits 3 to 0 and those of the falling
half in bits 7 to 4, so DQ *d* is bits *d* and *d+4*. A burst is BL8, which is
four core cycles of one nibble, or a 32-bit burst word in which cycle *j* of
the burst carries bits ``8j+7`` to ``8j``.

Top ports (``ldb_core``)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock
   * - ``rst_n``
     - in
     - ``clk``
     - chip reset, active low, synchronous
   * - ``dqs_clk_0`` .. ``dqs_clk_5``
     - in
     -
     - host write-strobe clock of nibble *n*, from the host PHY
   * - ``mdqs_clk_0`` .. ``mdqs_clk_5``
     - in
     -
     - DRAM read-strobe clock of nibble *n*, from the DRAM PHY
   * - ``bcom_cmd[3:0]``
     - in
     - ``clk``
     - buffer command bus
   * - ``bcom_odt``
     - in
     - ``clk``
     - host-side termination request
   * - ``bcom_cke``
     - in
     - ``clk``
     - clock enable; frames are taken only while it is 1
   * - ``hstb_wdata[47:0]``
     - in
     - ``dqs_clk_n``
     - host write data beat of nibble *n*
   * - ``hstb_valid[5:0]``
     - in
     - ``dqs_clk_n``
     - the beat on ``hstb_wdata`` is valid
   * - ``dstb_rdata[47:0]``
     - in
     - ``mdqs_clk_n``
     - DRAM read data beat of nibble *n*
   * - ``dstb_valid[5:0]``
     - in
     - ``mdqs_clk_n``
     - the beat on ``dstb_rdata`` is valid
   * - ``hphy_rdata[47:0]``
     - out
     - ``clk``
     - read data beat to the host PHY
   * - ``hphy_dqs_en[5:0]``
     - out
     - ``clk``
     - host DQS is driven in this cycle
   * - ``hphy_dqs_toggle[5:0]``
     - out
     - ``clk``
     - host DQS toggles in this cycle (else it is held low)
   * - ``hphy_odt[5:0]``
     - out
     - ``clk``
     - host-side termination enable
   * - ``hphy_dq_code[47:0]``
     - out
     - ``clk``
     - host receiver phase code (active host-side set)
   * - ``hphy_deskew[47:0]``
     - out
     - ``clk``
     - host per-bit deskew, 2 bits per DQ (DQ *d* in bits ``2d+1:2d``)
   * - ``hphy_vref[47:0]``
     - out
     - ``clk``
     - host receiver Vref code
   * - ``dphy_wdata[47:0]``
     - out
     - ``clk``
     - write data beat to the DRAM PHY
   * - ``dphy_mdqs_en[5:0]``
     - out
     - ``clk``
     - MDQS is driven in this cycle
   * - ``dphy_mdqs_toggle[5:0]``
     - out
     - ``clk``
     - MDQS toggles in this cycle (else it is held low)
   * - ``dphy_rcv_en[5:0]``
     - out
     - ``clk``
     - MDQS receiver enable for DRAM read data
   * - ``dphy_mdqs_code[47:0]``
     - out
     - ``clk``
     - MDQS phase code (active DRAM-side set)
   * - ``dphy_mdq_code[47:0]``
     - out
     - ``clk``
     - MDQ phase code
   * - ``dphy_deskew[47:0]``
     - out
     - ``clk``
     - MDQ per-bit deskew, 2 bits per DQ
   * - ``dphy_vref[47:0]``
     - out
     - ``clk``
     - DRAM-side VrefDQ code
   * - ``scan_en``
     - in
     - all
     - scan shift enable, 0 in functional operation
   * - ``scan_in[2:0]``
     - in
     - all
     - chain inputs: 0 core clock, 1 host strobes, 2 DRAM strobes
   * - ``scan_out[2:0]``
     - out
     - all
     - chain outputs; 0 in the RTL, where no chain is stitched yet

Reset values of every output are 0.

Partition ports (``ldb_nibble``)
--------------------------------

The partition has the same PHY and strobe ports at one nibble's width (8-bit
buses, single-bit enables), ``clk``, ``dqs_clk``, ``mdqs_clk``, ``rst_n``,
``scan_en``, ``scan_in[2:0]`` and ``scan_out[2:0]``. Its ``rst_n`` is the
top's registered chip reset. The ``ctl_`` ports join it to the
top. Each is registered on both sides, and the times below are cycles at the
partition's port.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - meaning
   * - ``ctl_cw_we``
     - in
     - a control-word write for this partition
   * - ``ctl_cw_addr[5:0]``
     - in
     - bit 5 set: a global word (address in bits 4:0); clear: a partition register
   * - ``ctl_cw_data[7:0]``
     - in
     - control-word data
   * - ``ctl_wr_start``, ``ctl_wr_rank[1:0]``, ``ctl_wr_train``
     - in
     - a write whose first host beat is due in cycle *W*, asserted in cycle *W-3*, with its rank and whether it is a training burst of HWL
   * - ``ctl_wr_pattern``
     - in
     - asserted with ``ctl_wr_start`` for a write that carries the training pattern. With ``ctl_wr_train`` also set, the write is the sweep's first pattern write, which starts the pattern from word 0.
   * - ``ctl_seed_keep``
     - in
     - one-cycle pulse in cycle *C+3* for a WR frame whose last cycle is *C* and which is its sweep's first pattern write: the partition keeps the seed of the latest ``ctl_train_start`` for that write
   * - ``ctl_rd_start``, ``ctl_rd_rank[1:0]``, ``ctl_rd_train``
     - in
     - a read whose first DRAM beat is due in cycle *R*, asserted in cycle *R-3*, with its rank and whether it is a training burst
   * - ``ctl_mpr_rd``, ``ctl_mpr_addr[11:0]``
     - in
     - an MPR read whose burst is due in cycle *R+7*, asserted in cycle *R-3*
   * - ``ctl_host_sel``, ``ctl_host_rank[1:0]``
     - in
     - host-side rank select, asserted in cycle *t-3* for a host-side window whose first data cycle is *t*
   * - ``ctl_dram_sel``, ``ctl_dram_rank[1:0]``
     - in
     - DRAM-side rank select, same timing against the DRAM-side window
   * - ``ctl_train_mode[2:0]``
     - in
     - training mode, a level
   * - ``ctl_train_start``
     - in
     - one-cycle pulse for every ``TRAIN`` write, which starts a sweep, or ends it with mode 0
   * - ``ctl_train_phase[5:0]``, ``ctl_train_vref[5:0]``
     - in
     - the sweep's current step, a level, which a training burst takes as its step in the cycle of its ``ctl_wr_start`` or ``ctl_rd_start``
   * - ``ctl_odt``
     - in
     - ``bcom_odt`` as registered by the top

The top's ``rst_n`` register, the ``ctl_`` registers in the top and the
partition's west-edge registers fix the partition's timing to the top's ports:
a partition port cycle *x* above is top port cycle *x* for the times given
in the following sections, which already include those stages.

BCOM frames
-----------

A frame starts in a cycle with ``bcom_cmd[3]`` set, in which ``bcom_cmd[2:0]``
is the opcode. The cycles after it carry the payload, 4 bits a cycle, first
nibble first, whatever their bit 3. Between frames ``bcom_cmd`` is 0.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - payload cycles
     - payload
   * - 1
     - WR
     - 1
     - rank in bits 1:0 (bits 3:2 are ignored)
   * - 2
     - RD
     - 1
     - rank in bits 1:0 (bits 3:2 are ignored)
   * - 3
     - MPR RD
     - 3
     - MPR address bits 11:8, 7:4, 3:0
   * - 4
     - CW write
     - 4
     - address bits 7:4, 3:0, then data bits 7:4, 3:0
   * - 0, 5, 6, 7
     - none
     - 0
     - the start cycle alone; nothing happens

A cycle with ``bcom_cke`` at 0 is ignored and ends any frame in progress, which
is then dropped. While the chip reset is asserted every frame is ignored (see
*Resets*).

*C* names the cycle of a frame's last cycle at the port. Frames may follow
each other with no idle cycle. WR and RD frames two cycles long at a
spacing of four cycles (tCCD of 4) stream seamless bursts.

Latencies and windows
---------------------

``WL`` and ``RL`` are global control words (write and read latency, 10 to 31
cycles). ``rd(r)`` is rank *r*'s rank delay, 0 to 7 cycles. For a WR of
rank *r* let *W = C + WL*, and for an RD or MPR RD let *R = C + RL*.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - event
     - cycles
     - side
   * - host write beat *k* captured
     - ``dqs_clk`` edge between edges *W+k* and *W+k+1* of ``clk``
     - host (write capture)
   * - ``dphy_wdata`` beat *k*
     - *W + 7 + rd(r) + k*, *k* = 0..3
     - DRAM (write out)
   * - ``dphy_rcv_en``
     - *R* to *R+3*
     - DRAM (read capture)
   * - DRAM read beat *k* captured
     - ``mdqs_clk`` edge between edges *R+k* and *R+k+1*
     - DRAM (read capture)
   * - ``hphy_rdata`` beat *k*
     - *R + 7 + rd(r) + k*
     - host (read out)
   * - MPR RD beat *k*
     - *R + 7 + k*
     - host (read out)

So the data of a burst leaves the core at most eight core cycles plus
``rd(r)`` after the strobe edge that captured it.

A strobe edge counts for the window when it lies between 0.15 and 0.85 of a
cycle after the named ``clk`` edge. Data and valid are sampled on the rising
edge of their strobe clock. The PHY launches each beat with the strobe edge
before the one that captures it, 0 to 330 ps after that launching edge at the
pin. The edge that captures a burst's last beat belongs to the burst, so every
burst's strobe gives that edge, and the strobe may stop right after it. After
any idle time the strobe gives at least two edges with valid at 0 before the
first valid beat, as a DDR4 preamble does. Valid is 0 between bursts. A strobe
clock may stop between bursts and through any reset.

The **data cycles** of a window are the four cycles of its beats as listed
above (for captures, *W..W+3* or *R..R+3*).

Realignment
~~~~~~~~~~~

Each retiming FIFO counts the valid beats of its strobe and the beats read in
its windows. In normal operation the two counts stay in step, whatever the
spacing of the bursts. A burst with missing, extra or late beats, a burst
dropped by a reset, and the chip reset can leave them apart. While a FIFO has
no window, it sets its read count to the beats written, so an idle time
realigns it.

A burst is read correctly after any slip, reset or dropped burst when the first
data cycle of its window is at least 12 cycles after the last data cycle of the
previous burst on that side. The previous burst counts whether it was read,
dropped or slipped, and a strobe that brings valid beats after its window
counts from its last valid beat instead. For example, after a slipped write
whose capture data cycles end in cycle 100, a write with *W* = 112 is read
correctly, while one with *W* = 111 may slip. Bursts that open sooner after a
misaligned one have undefined data and slip bits.

Strobes and enables
~~~~~~~~~~~~~~~~~~~

The host DQS on reads and the MDQS on writes are formed alike from their
bursts' data cycles:

- a data cycle has enable 1 and toggle 1;
- the cycle before a burst's first data cycle, if it is not a data cycle, is
  the preamble, with enable 1 and toggle 0;
- the cycle after a burst's last data cycle, if it is not a data cycle, is the
  postamble, with enable 1 and toggle 0;
- where exactly one cycle lies between two bursts, that cycle has enable 1 and
  toggle 1 (the strobe runs on through the gap);
- every other cycle has enable 0 and toggle 0.

B0 holds the host DQS low in the one cycle between two reads to different
ranks (see *B0 stepping*).

``hphy_rdata`` and ``dphy_wdata`` are 0 outside data cycles.
``hphy_odt[n]`` is ``bcom_odt`` of cycle *x* in cycle *x+4*, except around a
chip reset (see *Resets*).

Rank selects and active codes
-----------------------------

Each partition stores seven codes for each of four ranks: three host-side
codes (``dq_code``, ``deskew``, ``vref``) and four DRAM-side codes
(``mdqs_code``, ``mdq_code``, ``deskew``, ``vref``). The code ports show the
active host-side and DRAM-side sets, which are loaded from the stored codes
by the two rank selects.

The host-side window of a WR is its capture data cycles, and that of an RD its
``hphy_rdata`` data cycles. The DRAM-side window of a WR is its ``dphy_wdata``
data cycles, and that of an RD its capture data cycles. A window whose first
cycle *t* does not follow directly on the previous window of the same side
loads that side's active set from the stored codes of the window's rank, so
that the new codes show from cycle *t-1*. A window that follows directly (a
seamless stream, which is always to one rank) loads nothing. MPR reads load
nothing.

Two windows of one side to different ranks need at least one idle cycle
between them. With unequal rank delays that applies to both sides separately.
The order of overlapping windows of one side is not defined.

During every data cycle of a window the code ports of its side show the
window's rank's codes, except for the codes that a sweep drives.

Training sweeps
---------------

Writing a non-zero mode to the training control word starts a sweep in every
partition, and a non-zero mode written during a sweep starts it afresh. Mode 0
ends it. For training bursts and pattern writes whose frames came before a
mode 0 write, whether they are still compared and whether the writes carry the
pattern is free.

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - trained side
     - swept phase code
     - Vref swept
     - map
   * - 1
     - MREP
     - DRAM (RD bursts)
     - ``dphy_mdqs_code``
     - no
     - DRAM
   * - 2
     - MRD
     - DRAM (RD bursts)
     - ``dphy_mdq_code``
     - ``dphy_vref``
     - DRAM
   * - 3
     - MWD
     - DRAM (RD bursts)
     - ``dphy_mdq_code``
     - no
     - DRAM
   * - 4
     - DWL
     - DRAM (RD bursts)
     - ``dphy_mdqs_code``
     - no
     - DRAM
   * - 5
     - HWL
     - host (WR bursts)
     - ``hphy_dq_code``
     - ``hphy_vref``
     - host
   * - 6, 7
     - as mode 0
     -
     -
     -
     -

A sweep has 64 phase steps, and 64 Vref steps where Vref is swept (4,096
steps), else one. A burst belongs to a sweep by its frame, not by its window.
The training bursts of a sweep are the bursts on the trained side whose frames
end after the sweep's ``TRAIN`` frame, up to its last step. Training burst *n*
(counting from 0) is tested at phase step ``n mod 64`` and, where Vref is
swept, Vref step ``n / 64``. Trained-side bursts after the last step are
ordinary bursts. After a ``TRAIN`` write of modes 1 to 5, the earlier sweep's
training bursts are not compared and are not steps of the new sweep, and they
run as ordinary bursts.

While a sweep runs the swept codes show the step's number (0 to 63) in place
of the active codes, from at most four cycles after the previous training
burst's last data cycle until the last data cycle of this one. After the last
step they show the active codes again from at most four cycles after that
step's last data cycle. Training bursts must therefore be at least ten cycles
apart. While a sweep runs, ``WL`` and ``RL`` may change only so that the
trained side's windows keep the order of their frames. While the window of a
pattern write is still to come, also after a ``TRAIN`` write that leaves MWD or
DWL, ``WL`` may change only so that the WR windows keep the order of their
frames, because the partitions hand out the pattern words in window order.

Every training burst is compared with the pattern. DQ *d* passes when all eight
of its bits in the burst equal the pattern's. A training burst dropped by a
strobe-domain reset still counts as its step, and the map records every DQ of
that partition as failing at that step. The pass flag of DQ *d* at phase *p*
is bit ``64d + p`` of the map row of the Vref step (row 0 where Vref is not
swept), and a row is written once its last phase step is tested.

The pattern is a sequence of 32-bit burst words. Word 0 is the seed (global
control words 4 to 7, low byte first). Word *i+1* is word *i* shifted left by
one with bit 0 set to the XOR of bits 31, 21, 1 and 0 of word *i*. The compare
takes word *n* for training burst *n*, whether the burst was dropped or not.

In MWD and DWL every WR burst whose frame ends after the ``TRAIN`` frame is a
pattern write. It carries the pattern to the DRAM in place of the host's data,
whatever the host sends, one word per WR burst from word 0, while the mode
stays written, also after the last step. A WR framed before a ``TRAIN`` write
of modes 1 to 5 carries the host's data, or the earlier sweep's next word if it
is a pattern write of that sweep. A pattern write dropped by a strobe-domain
reset still takes its word, so the writes after it keep their words.

A sweep uses the ``SEED`` words as they stand when its ``TRAIN`` frame ends. A
``SEED`` word written later applies from the next start. The write pattern
restarts at the first pattern write of a sweep, from that sweep's seed, also
when the write's window opens only after a later ``TRAIN`` write has started
another sweep.

When the last row is written, the eye analysis reads every row written by the
sweep. For each DQ and row it finds the longest run of consecutive passing
phase steps (the lowest one where runs tie): left edge, right edge, width and
center ``(left + right) / 2`` rounded down. A row with no pass has width 0 and
edges 0. The result kept for the DQ is that of the row with the largest width
(the lowest row where widths tie). Analysis takes one cycle a row with four
lanes. Status bit 4 (done) then rises and status bit 3 (busy) falls.

After a ``TRAIN`` write whose frame ends in *C*, busy rises and done falls in
*C+5* for modes 1 to 5. Mode 0 lowers busy in *C+5* and leaves done as it is.
The trained side's results keep their values until the analysis, change while
it runs, and are final when done rises.

Control words
-------------

A write of ``WL``, ``RL`` or ``TRAIN`` takes effect for every frame that starts
after its own frame ends. The seed, the codes and register 7 act at the
partitions, as described with them. A ``RANK_DELAYr`` word must be written only
while no burst of rank *r* is in flight (from its frame to its last output
beat), because the partitions apply the delay when the window opens. The
timing of a burst in flight when its rank's delay changes is not defined.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - address
     - name
     - meaning (reset value)
   * - 0x00
     - ``WL``
     - write latency, 10 to 31 (12)
   * - 0x01
     - ``RL``
     - read latency, 10 to 31 (14)
   * - 0x02
     - ``TRAIN``
     - bits 2:0 training mode (0)
   * - 0x04 .. 0x07
     - ``SEED0`` .. ``SEED3``
     - pattern seed, low byte first (0x01, 0, 0, 0)
   * - 0x08 .. 0x0B
     - ``RANK_DELAY0`` .. ``3``
     - bits 2:0 rank delay of rank 0 to 3 (0)
   * - 0x20 + 0x20 *n* + *i*
     - partition *n* register *i*
     - see below, *n* = 0..5
   * - 0xE0 + *i*
     - all partitions
     - register *i* of every partition

Partition register *i* = ``8r + c`` holds code *c* of rank *r*: 0
``mdqs_code``, 1 ``mdq_code``, 2 DRAM ``deskew``, 3 DRAM ``vref``, 4
``dq_code``, 5 host ``deskew``, 6 host ``vref`` (all reset to 0). Register 7
(rank 0 only) is the strobe-domain reset word: bit 0 holds the host strobe
domain in reset, bit 1 the DRAM strobe domain (both reset to 0). Other
addresses are ignored, and so are data bits that the table does not name
(``WL`` and ``RL`` bits 7:5, ``TRAIN`` bits 7:3, ``RANK_DELAYr`` bits 7:3 and
register 7 bits 7:2).

A code word whose frame ends in *C* is loaded by every window that starts in
*C+7* or later, of those windows that load their side's set (see *Rank selects
and active codes*). A window that starts earlier loads the code from before.

MPR reads
---------

An MPR RD returns one 32-bit word from each partition as a burst on its
``hphy_rdata`` bits, with the host DQS formed as for a read.

.. list-table::
   :header-rows: 1

   * - address bits 11:10
     - space
     - word
   * - 0
     - registers
     - register ``addr[3:0]``
   * - 1
     - host eye map
     - row ``addr[8:3]``, bits ``32s+31`` to ``32s`` of the row for ``s = addr[2:0]``
   * - 2
     - DRAM eye map
     - as for the host map
   * - 3
     - none
     - 0

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - register
     - contents
   * - 0
     - status: bit 0 host FIFO slip, bit 1 DRAM FIFO slip, bit 2 spare (0,
       the sticky slip flag in B0, see *B0 stepping*), bit 3 training busy,
       bit 4 training done, others 0
   * - 1 .. 4
     - host eye result of DQ 0 to 3
   * - 5 .. 8
     - DRAM eye result of DQ 0 to 3
   * - 9 .. 15
     - 0

An eye result holds left edge in bits 5:0, right edge in 11:6, width in 18:12,
center in 24:19 and the row in 30:25.

A slip bit reads 1 when the last burst read from that FIFO had a beat that was
not yet written when it was read, or that could already have been overwritten.
The data of such a burst is not defined. A burst whose strobe never comes or
comes two or more cycles late is such a burst, and so is a burst that lacks any
of its four valid beats, when at least one idle cycle follows its window on
that side. Inside a seamless stream a missing beat is reported no later than on
the stream's last burst. The bit is live: the next burst read without a slip
clears it, and it is 0 while its strobe domain is held in reset.

A map row is returned as stored when the memory is read, which is before or
after a sweep's write of that row in the same few cycles; the order is free.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_n`` low
     - Sampled low at edge *N*, and *M* is the first cycle sampled with
       ``rst_n`` at 1 again. Every output is at its reset value from cycle
       *N+3* until traffic after the reset. ``hphy_odt`` is 0 from *N+3* to
       *M+3*, and from *M+4* on it shows in cycle *x* the ``bcom_odt`` of
       cycle *x-4* again. Control words, codes, maps' status, results and
       training return to their reset values. Every burst in flight is
       dropped. Frames whose first cycle is sampled while ``rst_n`` is 0 are
       ignored, and a frame whose first cycle is *M* is taken. A frame must
       lie wholly before, inside or after a reset. A frame that a reset cuts
       short is dropped, and the controller sends the rest of its cycles as
       0. Map contents are kept. The strobe domains have no reset. Both FIFOs
       realign as described in *Realignment*, counting the bursts dropped by
       the reset as previous bursts.
   * - host strobe domain (register 7 bit 0)
     - A register 7 write whose frame ends in *C* acts on every window that
       opens in *C+6* or later, and not on one that opens earlier. This holds
       for both bits, setting and clearing. While the bit is set, write bursts
       whose host window opens are dropped entirely (no ``dphy_wdata`` beats
       and no MDQS), and the host FIFO's slip bit is 0. A dropped burst still
       loads its windows' codes, as if it had been read, and a dropped
       training burst still counts as its step (see *Training sweeps*). A
       write burst whose window opened before the bit was set is still read,
       and its data and slip are undefined. Reads, MPR reads and the DRAM
       side run on. A WR whose host window opens once the bit is clear is
       taken, and it is read correctly under the rule in *Realignment*, with
       the dropped bursts counted as previous bursts.
   * - DRAM strobe domain (register 7 bit 1)
     - The same for read bursts, their capture window and the DRAM FIFO:
       dropped bursts give no ``hphy_rdata`` beats and no host DQS.
       ``dphy_rcv_en`` still follows the reads. Writes and MPR reads run on.

No reset needs a strobe edge, before, while or after it is asserted.

B0 stepping
-----------

B0 is the next stepping of the chip. Its ports, frames, control words and
latencies are those of A0, and everything above holds for it, with two
exceptions in every partition: the host DQS between two reads to different
ranks that are one cycle apart, and status bit 2.

Seamless rank switch
~~~~~~~~~~~~~~~~~~~~

Where exactly one cycle lies between the ``hphy_rdata`` data cycles of two RD
bursts to different ranks, B0 drives the host DQS low through that cycle, with
``hphy_dqs_en`` at 1 and ``hphy_dqs_toggle`` at 0. This is the merged read
postamble and preamble of DDR4. In the same case A0 lets the strobe run on. The
rule looks only at bursts that leave the core, so a read dropped by its strobe
domain's reset takes no part, and an MPR burst on either side of the gap keeps
the A0 strobe.

In the table below, *E* is the last data cycle of the first burst and *F* the
first data cycle of the second. Data cycles have enable and toggle at 1 in
both steppings.

.. list-table::
   :header-rows: 1
   :widths: 30 12 38 20

   * - bursts
     - cycles between
     - ``hphy_dqs_en`` / ``hphy_dqs_toggle`` in *E+1* to *F-1*
     - A0
   * - two RD bursts of a seamless stream, always one rank
     - 0
     - none
     - the same
   * - two RD bursts to the same rank
     - 1
     - *E+1*: 1 / 1
     - the same
   * - two RD bursts to different ranks
     - 1
     - *E+1*: 1 / 0
     - *E+1*: 1 / 1
   * - two RD bursts, any ranks
     - 2
     - *E+1*: 1 / 0, *E+2*: 1 / 0
     - the same
   * - two RD bursts, any ranks
     - 3 or more
     - *E+1*: 1 / 0, *E+2* to *F-2*: 0 / 0, *F-1*: 1 / 0
     - the same
   * - an MPR burst and an RD or MPR burst
     - any
     - as for two RD bursts to the same rank
     - the same

The data timing does not change. Beat *k* of an RD of rank *r* still leaves in
cycle *R + 7 + rd(r) + k*, ``hphy_rdata`` is 0 in the gap cycle, and the
host-side codes change to the second read's rank in the gap cycle *F-1*, as in
A0. ``dphy_rcv_en`` and the DRAM side are not affected.

For example, with ``RL`` at 14 and both rank delays at 0, take an RD of rank 0
whose frame ends in cycle 100 (*R* = 114) and an RD of rank 1 whose frame ends
in cycle 105 (*R* = 119). The host-side codes show rank 1 from cycle 125.

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 19 19

   * - cycle
     - ``hphy_rdata``
     - ``hphy_dqs_en``
     - ``hphy_dqs_toggle`` in A0
     - ``hphy_dqs_toggle`` in B0
   * - 119
     - 0
     - 0
     - 0
     - 0
   * - 120
     - 0
     - 1
     - 0
     - 0
   * - 121 to 124
     - rank 0 beats 0 to 3
     - 1
     - 1
     - 1
   * - 125
     - 0
     - 1
     - 1
     - 0
   * - 126 to 129
     - rank 1 beats 0 to 3
     - 1
     - 1
     - 1
   * - 130
     - 0
     - 1
     - 0
     - 0
   * - 131
     - 0
     - 0
     - 0
     - 0

Sticky slip flag
~~~~~~~~~~~~~~~~

In B0, status bit 2 of each partition is a sticky slip flag. Either live slip
bit (status bit 0 or 1) sets it, it holds its value until the next status
read, and that read clears it. Two timings of the status word, which are the
same in A0, decide which read sees a slip:

- A burst read from a FIFO updates that FIFO's live bit in cycle *X + 7*,
  where *X* is the burst's *W* for the host FIFO and its *R* for the DRAM
  FIFO. The bit then keeps its value until the next burst read from that FIFO.
- A status read is an MPR RD with address bits 11:10 and 3:0 at 0 (bits 9:4
  are not decoded in the register space). It takes status bits 0 to 4 as they
  stand in its cycle *S = R + 4* and returns them in beat 0, in cycle *R + 7*.

Bit 2 returned by a status read is 1 exactly when bit 0 or bit 1 was 1 in at
least one cycle from *S'* to *S - 1*, where *S'* is the *S* of the previous
status read, or the end of the last chip reset if no status read has followed
it. An MPR RD returns a word from every partition, so each status read clears
all six flags. MPR reads of other addresses leave the flags alone.

A live bit that rises in cycle *S* itself shows in bit 0 or 1 of that read,
while bit 2 returns the flag's value from before. The same live bit sets the
flag again at the edge that clears it, so the next status read returns bit 2
at 1, and no slip between two status reads is lost. For example, with ``WL`` at 15 and ``RL`` at 14, a
status read whose frame directly follows the frame of a WR samples in that
write's cycle *W + 7*. If the write slipped, the read returns bit 0 at 1 and
bit 2 unchanged, and the next status read returns bit 2 at 1.

The live bit is a level, and it sets the flag again in every cycle in which it
is 1. Bit 2 therefore reads 0 only after both live bits have been 0 through the
whole span since the previous status read. For example, an RD with *R* = 200
that slips shows in bit 1 from cycle 207. Status reads with *R* = 300 and 310
both return bits 1 and 2 at 1. A correct RD with *R* = 400 clears bit 1 from
cycle 407, a status read with *R* = 410 then returns bit 1 at 0 and bit 2 at
1, and one with *R* = 420 returns bit 2 at 0.

Where the interface leaves a live bit undefined (see *Realignment* and the
strobe-domain resets under *Resets*), bit 2 is undefined for every status read
whose span contains a cycle with that undefined value.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - sticky flag
   * - ``rst_n`` low
     - Cleared, with the rest of the status word.
   * - host or DRAM strobe domain (register 7 bit 0 or 1)
     - Kept. While its domain is held in reset a live bit is 0 and sets
       nothing, and a slip from before the reset stays in the flag until a
       status read.
