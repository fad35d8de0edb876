.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

##############################
Mapper Card Design Review
##############################

1 Faults in the Plan
====================

The faults below were found in the plan before design work began, each shown
on a concrete case. The rows follow sections 1 to 10 of the Design Review of the
Mapper Card Plan. Section numbers in the Fix column refer to the Mapper Card
FPGA Datasheet. A test marked not yet written is planned under that name.

The faults, their fixes and the tests that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A k = 500 flow goes to one far-end port. With the far card's clock
       100 ppm fast and the near card's 100 ppm slow, the far shaper passes
       1.0001 Gb/s into a MAC that drains 0.9999 Gb/s. The 16 KiB egress FIFO
       fills in about 0.5 s, and the offset also costs 2,500 bytes per 100 ms.
     - serious
     - The board reference is assumed to be +/-4.6 ppm and every rate runs
       10 ppm below nominal, so a far end up to 9.2 ppm faster never gains
       (sections 1 and 9.2). The window budget carries 125 bytes per 100 ms at
       k = 500 (section 9.5). Locking either end to the line clock was not
       taken, because a line failure would then disturb the core clock.
     - ``make long-egress-offset`` (not yet written)
   * - 2
     - A flow at k = 1 holds a GCRA TAT 6.2 ms ahead of its arrivals (52 ms at
       k = 5 with a 64 KiB burst). The host writes k = 500 and the client
       moves to 1 Gb/s. About 500 maximum frames that meet the new contract are
       dropped, or, with the tolerance kept in time, wait behind deadlines set
       at the old rate and leave up to 52 ms late.
     - serious
     - A byte token bucket that keeps its level across a rate write, E and D
       computed when a frame becomes head from the rate in force, and the
       decrease written before the increase (sections 4.5, 4.7 and 7.1).
     - top_rate_change (not yet written), and the message model
       ``murphi/flow_messages.m``
   * - 3
     - An 18-bit multiplier operand holds the time per byte only from
       k = 126 up, so one MULT18X18D truncates the increment of every flow
       from 2 to 250 Mb/s, the rates the product is sold for.
     - serious
     - T(k) carries 20 fraction bits and is 29 bits wide at k = 1. The product
       is formed in LUTs before the record is read (sections 4.4 and 4.7).
     - ``make -C model test``, case finding3_increment (not yet written)
   * - 4
     - A flow has 40 frames queued when a double-bit error hits a descriptor.
       The wrong length makes the next grant read past the frame and take a
       data word with a valid check code as the following descriptor. Garbage
       goes out under a header with a good CRC and is delivered.
     - serious
     - A descriptor carries a mark and its own check field. An uncorrectable or
       ill-formed descriptor stops the flow, discards and counts its frames
       and raises the interrupt. An uncorrectable data word sets the errored
       flag and the far end inverts the FCS (section 4.6).
     - top_descriptor_errors (not yet written)
   * - 5
     - The host resets the SRAM domain alone during a write. The chip enables
       are tied, and pin registers with asynchronous resets clear with skew
       across three banks, so the SRAM can take WE_N low with a partly cleared
       address and write into another flow's region. An all-zero word with
       zero check bits is a valid codeword, so SECDED sees nothing.
     - serious
     - The SRAM pin registers are reset synchronously. During the reset WE_N is
       held high and idle reads are issued, after the data phases already
       issued have completed (section 2.3).
     - top_sram_reset (not yet written), with the SRAM model flagging writes
       outside an open reservation and WE_N pulses during reset. The unit
       bench ``tb/sram/run.sh``, case sram_resets, resets the SRAM domain in
       mid-traffic and flags WE_N low and writes during the reset.
   * - 6
     - Port 0 has 500 flows at k = 1 with 1,522-byte frames, port 2 has 240
       flows at k = 1 with 1,482-byte frames and port 1 one flow at k = 500,
       all heads eligible together. Plain EDF serves port 2 first, its 1 Gb/s
       cap lets it take the line, and port 0 cannot catch up under its own cap
       afterwards. Its last frame leaves 1.34 ms after its deadline.
     - serious
     - A two-level arbiter with a guaranteed bucket per port at the sum of its
       contracts, served first, and spare capacity by deadline under the cap
       (section 4.8). The lateness bound is derived in section 9.4. It is
       28.8 us for this case, with a term still open for ports that mix very
       different frame times (section 9.7).
     - ``make -C model test``, case finding6_port_starvation (not yet
       written), and ``make long-port-starvation`` (not yet written)
   * - 7
     - A flow at k = 1 idle for 10 ms receives a 64-byte frame. A deadline
       taken from the stored TAT falls 9.66 ms in the past. In a circular
       calendar it wraps and the frame leaves 6.4 ms late, and if clamped,
       1,024 waking flows jump the line for 5.1 ms.
     - serious
     - E = max(F, A), D = E + (L + 20) x T(k), and D becomes F. A refill brings
       a stale F forward, so a flow wakes with E = A after any idle time
       (section 4.7).
     - ``make -C model test``, case finding7_wake_after_idle (not yet
       written), idle times from 1 us to past the 34.36 s wrap
   * - 8
     - At k = 500 one maximum frame is 12.3 us of contract. A frame could
       leave between E on an idle line and D + 29.8 us, a spread of 42 us or
       5.3 KB, so a window that opens on a quiet line and closes under full
       load is four frames short.
     - serious
     - A release window W per flow, the measurement defined, and the spread
       derived at every rate (sections 4.7 and 9.5). The worst case still
       exceeds one frame and is listed as not met (section 9.7).
     - ``make long-window`` (not yet written) at k = 2, 10, 100, 250 and 500
   * - 9
     - A k = 500 flow of 64-byte frames needs a grant every 672 ns. When the
       next head waited for the grant's burst to return its descriptor, the
       loop took about 330 ns on an idle bus and 0.69 us at 76 % load, and the
       flow fell 52 us behind in a 2 ms burst on the other ports.
     - serious
     - The next two descriptors of every backlogged flow are held in the flow
       record, a grant installs the next head in the pipeline, and the grant's
       burst fetches the descriptor three places behind the head
       (section 4.6).
     - top_short_frames_full_port (not yet written)
   * - 10
     - A full 512-word frame FIFO holds 13.2 us of line, against the 4 us the
       latency budget carried for it.
     - minor
     - At most two frames are granted ahead, and the budget carries 14.9 us
       for blocking and grant-ahead (sections 4.9 and 9.4).
     - latency measurement of the long runs (not yet written)

2 Faults in the Revised Plan
============================

The revised plan was examined again in the same way, and the four cases in
the following table were found.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - A flow at k = 1 has a maximum frame waiting with F 6.2 ms ahead. The
       host raises it to k = 500 and the client moves to 1 Gb/s. The head
       first waits out its finish time at the old rate while frames that
       conform to the new rate fill the ring and are dropped.
     - serious
     - The rate write sets F to the lesser of the waiting head's E and
       ``now`` and re-times the head at the new rate (sections 4.7 and 7.1).
     - ``make -C model test``, case rate_increase_retime (not yet written)
   * - b
     - A slow flow released at E can leave anywhere between E and D. At k = 2
       a maximum frame spans 3.08 ms, so the spread alone is worth one frame,
       and with whole-frame counting a 100 ms window can be two frames off.
     - serious
     - The per-flow release window W. Section 9.5 derives what remains. Below
       P, every flow adds up to one frame of early demand and slow flows with
       coincident deadlines clump (100 flows at k = 2 are up to 497 us late
       with W = 0), so W = P is kept below k = 250. The literal window bound
       then does not hold together with the latency bound, and the gap is
       listed as open (section 9.7).
     - ``make long-window`` (not yet written)
   * - c
     - With T(k) rounded up, the scheduler ran slightly slower than the
       policer, so a queue fed at its contract grew without limit.
     - serious
     - T(k) is rounded down and F keeps 20 fraction bits. The scheduler is then
       0.003 to 2.9 ppm faster than the policer at every k (section 4.7).
     - ``make -C model test``, case finding3_increment (not yet written), which
       checks that the scheduler is never slower at any k
   * - d
     - Withholding one whole refill sweep in 100,000 took up to 2,048 bytes from
       a k = 500 flow at once. A flow sending maximum frames at its contract
       with the minimum burst then had two consecutive frames policed.
     - serious
     - The 10 ppm margin is taken from every refill with 16 fraction bits, and
       the minimum burst is raised by one maximum frame (section 4.5).
     - ``make -C model test``, case policer_margin_smooth (not yet written)

3 Faults Found in the Specification During Unit Design
======================================================

The faults in the following table were shown on concrete cases while the units
were designed, and the specification was changed to fix them.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The draft took read data as valid two SRAM periods plus the clock to
       output after the command edge, and captured it at 30.25 ns. In a
       pipelined no-bus-latency part the data is valid at the second edge after
       the command, so the valid window at the FPGA pins is 20.35 to 23.65 ns
       and the draft's capture took the next cycle's word.
     - serious
     - The window is derived again from the part's behaviour, sram_rd_clk lags
       by 337.5 degrees and captures at 22.03 ns, and the read reaches
       sram_clk four edges after the command (sections 4.10 and 10.5).
     - ``tb/sram/run.sh``, cases sram_fast_early, sram_fast_late,
       sram_slow_early and sram_slow_late, which check every read word
   * - 12
     - The draft issued idle cycles as reads and turned the bus with one idle
       cycle. With the chip enables and output enable tied, the SRAM drives
       every cycle that is not a write, so an idle read never frees the bus,
       and a write next to a read has both sides driving DQ for 1.3 to 2.9 ns.
     - serious
     - Every change of direction takes one dummy write to word 20'hFFFFF with
       the DQ drivers off, and no region may contain that word (sections
       4.10 and 9.3).
     - ``tb/sram/run.sh``, every case, with the SRAM model flagging DQ driven
       by both sides at the SRAM and at the FPGA
   * - 13
     - The draft launched write data from the DQ I/O cells on sram_clk and
       captured read data in the same cells on sram_rd_clk. An ECP5 I/O cell
       has one clock for its input, output and tristate registers, and
       nextpnr refuses the cell.
     - serious
     - Every DQ cell runs on sram_rd_clk, and write data and drive enable
       cross from sram_clk at a fixed phase as a timed path (sections 2.2 and
       4.10).
     - ``flow/ooc_sram.sh``, run pins, which places and routes the controller
       on its SRAM balls, and ``tb/sram/run.sh``, case sram_pio_cells
   * - 14
     - The receive FIFO published its committed write pointer in one step per
       frame. A Gray value that changes in several bits at once can be sampled
       as a mixture of old and new, and the reader could then take entries of
       a frame not yet written.
     - serious
     - The published pointer steps one entry per rx_clk cycle up to the
       committed pointer (sections 2.2 and 4.2).
     - no simulation shows the mis-sample. The routed bound of section 2.2
       is required for this crossing as for the others.
