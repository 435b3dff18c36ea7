R6: slips that the FIFO did not report
======================================

The ``slip`` run was extended with bursts whose strobe never comes, partial
bursts, a slipped burst inside a seamless stream, and a stream that ends with
beat 0 missing. On the RTL of commit ad6d035 it failed with 14 errors::

    case A: a WR or RD whose strobe never comes, slip bit 00 where 01 or 02 is expected,
            every partition (first at cycle 703, partition 0)
    case C: partition 1, last burst of a stream without beat 0, 00 where 01 (cycle 2091)
            and 00 where 02 (cycle 2175) are expected

The FIFO judged each beat only by how far the synchronized Gray write count
led it. A window whose strobe never came still saw the previous burst's final
count, and a burst without its first beat restarted the writer one beat late,
and both looked like clean bursts.

Each entry now carries a generation bit that the strobe side flips on every
write, read with the data word. The core side reports a slip when an entry's
bit has not changed since its last read, and forgets the bits after a reset
or a slipped burst, so that a strobe idle through a reset and the entries
that a slipped burst left behind are not reported. With that, all twelve runs
pass (21.2 s together). A FIFO grows from 440 to 564 cells (yosys, RVT, no
sizing), about 1,500 cells over the twelve FIFOs.

A slipped burst in the middle of a seamless stream misaligns the FIFO until
the next gap, because both sides restart only at a gap. The interface now
states that the later bursts of such a stream are undefined, and the bench
checks the first burst after the gap.

Known gaps, not covered by any test: after a slipped burst the next burst is
judged by the lead check alone, so a second burst in a row without its strobe
reads as clean; and a strobe idle through a reset that then arrives five or
more cycles late can go unreported.
