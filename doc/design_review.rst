.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

##############################
Mapper Card Design Review
##############################

1 Faults in the Plan
====================

The faults below were found in the plan before design work began, each shown
on a concrete case. The rows follow sections 1 to 10 of the Design Review of
the Mapper Card Plan. Section numbers in the Fix column refer to the Mapper
Card FPGA Datasheet. A full-length run is a make target outside CI. A case
marked as a listed miss fails on the design as it stands and is kept, with
its cause, in ``tests/known_misses.txt`` and in section 9.7 of the
datasheet.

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
     - ``make long-egress-offset`` (passes on 0c98611: no growth with the
       far end 9.2 ppm fast over 39 ms, and 190.8 ns/ms of stay gained with
       it 200 ppm fast, against 190.0 expected)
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
     - ``make -C model test``, cases rate_increase_retime,
       rate_increase_frees_backlog and level_kept_across_rate_write (pass),
       and the message model ``murphi/flow_messages.m`` (passes). The
       top-level case top_rate_change (passes).
   * - 3
     - An 18-bit multiplier operand holds the time per byte only from
       k = 126 up, so one MULT18X18D truncates the increment of every flow
       from 2 to 250 Mb/s, the rates the product is sold for.
     - serious
     - T(k) carries 20 fraction bits and is 29 bits wide at k = 1. The product
       is formed in LUTs before the record is read (sections 4.4 and 4.7).
     - ``make -C model test``, cases finding3_increment,
       finding3_scheduler_never_slower and time_per_byte_widths (pass)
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
     - top_descriptor_errors (passes), and the queue manager bench
       ``tb/qm/run.sh``, which injects errors into descriptors and data
       words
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
     - top_sram_reset (passes), with the SRAM model flagging writes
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
     - ``make -C model test``, case finding6_port_starvation (passes,
       13.5 us late at most), and ``make long-port-starvation`` (on
       0c98611 the k = 500 port is at most 14.16 us late at the pins in all
       four arrangements; port 0 of the repeated arrangement is 32.50 us
       late, a listed miss, section 9.7)
   * - 7
     - A flow at k = 1 idle for 10 ms receives a 64-byte frame. A deadline
       taken from the stored TAT falls 9.66 ms in the past. In a circular
       calendar it wraps and the frame leaves 6.4 ms late, and if clamped,
       1,024 waking flows jump the line for 5.1 ms.
     - serious
     - E = max(F, A), D = E + (L + 20) x T(k), and D becomes F. A refill brings
       a stale F forward, so a flow wakes with E = A after any idle time
       (section 4.7).
     - ``make -C model test``, cases finding7_wake_after_idle, with idle
       times from 1 us to past the 34.36 s wrap, and stale_finish_clamp
       (pass)
   * - 8
     - At k = 500 one maximum frame is 12.3 us of contract. A frame could
       leave between E on an idle line and D + 29.8 us, a spread of 42 us or
       5.3 KB, so a window that opens on a quiet line and closes under full
       load is four frames short.
     - serious
     - A release window W per flow, the measurement defined, and the spread
       derived at every rate (sections 4.7 and 9.5). The worst case still
       exceeds one frame and is listed as not met (section 9.7).
     - ``make -C model test``, cases window_error_measure and
       release_window (pass), and ``make long-window`` at k = 2, 10, 100,
       250 and 500 (passes on 0c98611, the hold bit set at k = 100 to 500)
   * - 9
     - A k = 500 flow of 64-byte frames needs a grant every 672 ns. When the
       next head waited for the grant's burst to return its descriptor, the
       loop took about 330 ns on an idle bus and 0.69 us at 76 % load, and the
       flow fell 52 us behind in a 2 ms burst on the other ports.
     - serious
     - The next two descriptors of every backlogged flow are held in the flow
       record, and a grant installs the next head in the pipeline.
       Descriptors are fetched one at a time, by a grant or by the fill
       before it (section 4.6).
     - top_short_frames_full_port (passes, 19.5 us worst lateness)
   * - 10
     - A full 512-word frame FIFO holds 13.2 us of line, against the 4 us the
       latency budget carried for it.
     - minor
     - The frames granted ahead hold at most 384 encapsulated words, two
       maximum frames, and the budget carries 14.9 us for blocking and
       grant-ahead (sections 4.9 and 9.4).
     - the latency measurement of the long runs (at most 14.16 us at the
       pins for the k = 500 flow in ``make long-port-starvation``). The scheduler
       reference ``model/tools/scheduler_runs.cpp`` measures it, 13.5 us in
       the case of row 6.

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
     - The rate write sets F to ``now`` and re-times the waiting head at the
       new rate (sections 4.7 and 7.1). Row 37 gives the reason that F is
       not kept at the head's E.
     - ``make -C model test``, case rate_increase_retime (passes), and the
       top-level case top_rate_change (passes).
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
     - ``make -C model test``, cases release_window and
       window_error_measure (pass). ``make long-window`` meets the window at
       k = 100 to 500 with the hold bit (0c98611); without it the gap stays
       open.
   * - c
     - With T(k) rounded up, the scheduler ran slightly slower than the
       policer, so a queue fed at its contract grew without limit.
     - serious
     - T(k) is rounded down and F keeps 20 fraction bits. The scheduler is then
       0.003 to 2.9 ppm faster than the policer at every k (section 4.7).
     - ``make -C model test``, case finding3_scheduler_never_slower
       (passes), which checks that the scheduler is never slower at any k
   * - d
     - Withholding one whole refill sweep in 100,000 took up to 2,048 bytes from
       a k = 500 flow at once. A flow sending maximum frames at its contract
       with the minimum burst then had two consecutive frames policed.
     - serious
     - The 10 ppm margin is taken from every refill with 16 fraction bits, and
       the minimum burst is raised by one maximum frame (section 4.5).
     - ``make -C model test``, case policer_margin_smooth (passes)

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
     - no simulation shows the mis-sample. ``scripts/cdc_check.py`` bounds
       the pointer's bit delays and bus skew in every routed run
       (``rx_write_pointer``, section 2.2).

4 Faults Found by the Protocol Models
=====================================

The two Murphi models of the flow protocol (datasheet section 13.1) were run
on the rules of the first specification draft, and each rule in the
following table failed with a counterexample. Each counterexample is a case
of the flow state engine bench ``tb/flow_engine/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A rate write re-times a head that waits in the scheduler, and every
       head replaces the scheduler's entry of its flow. When the grant of the
       head is taken while the re-timed head is on its way, the re-timed head
       leaves an entry for a frame already granted, and a second grant
       follows.
     - serious
     - Taking a grant voids every head of the flow sent before it, in the
       scheduler and in the engine's output stages (section 4.7).
     - ``tests/cases/murphi_retime_crossing.txt``
   * - 16
     - A descriptor error stops a flow whose head already waits in the
       scheduler. The stop discards the head and removes it, and a grant that
       crosses the removal reaches a flow without a head.
     - serious
     - A stop keeps a head that waits in the scheduler, and ``hd_remove`` is
       never sent (sections 4.6 and 12.5).
     - ``tests/cases/murphi_stop_scheduled_head.txt``
   * - 17
     - A grant fetches the descriptor behind the head and the cache, computed
       from the cached lengths. A second grant while that fetch is in flight
       fetches the same descriptor again.
     - serious
     - Descriptors are fetched one at a time from a fetch pointer, and a fill
       issues the next fetch itself as a fetch-only read request
       (sections 4.6 and 12.4).
     - ``tests/cases/murphi_fetch_in_flight.txt``
   * - 18
     - A descriptor fill only enters the cache. When the grants have taken
       every frame on chip before the fill returns, the flow has no head and
       stalls with frames queued.
     - serious
     - A fill to a flow without a head installs the head and issues its head
       update (section 4.6).
     - ``tests/cases/murphi_fill_without_head.txt``
   * - 19
     - A commit takes any free cache entry. A frame committed while the
       descriptor of an older frame is being fetched goes ahead of it, and
       the flow's frames leave out of order.
     - serious
     - A commit goes on chip only when every older committed frame of the
       flow is on chip (section 4.6).
     - ``tests/cases/murphi_commit_behind_fetch.txt``
   * - 20
     - The rate table is written back with the record, at the end of the
       pipeline. A head update or a refill issued after the rate write but
       before that write-back reads the old rate.
     - serious
     - A rate write updates the configuration, and with it the rate, in its
       issue cycle (section 4.4).
     - ``tests/cases/murphi_rate_before_head_update.txt`` and
       ``tests/cases/murphi_refill_after_rate.txt``

5 Faults Found by the Line Bench and the Scheduler Reference
============================================================

The faults in the following table were shown by the line testbench
``tb/vline/run.sh`` on the line receiver and by the scheduler reference
``model/tools/scheduler_runs.cpp`` on the scheduler rules.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The receiver declared in-frame at the first FAW found at the deskewed
       position on all five lanes, so a single alignment word was enough to
       go in frame.
     - serious
     - A candidate is confirmed only when the same pattern returns at the
       same bit offset one line frame later, and in-frame is declared only
       after every lane is confirmed (section 6.1).
     - ``tb/vline/run.sh``, case rx.in_frame_after_two
   * - 22
     - The first FAW pattern found on a lane became its only candidate. A
       payload word holding the FAW pattern ahead of the real FAW took that
       place, and alignment waited for the 1,100-cycle timeout to restart
       the search.
     - serious
     - The receiver matches the FAW and lane number, queues up to four
       candidates per lane and drops a candidate that is not confirmed, so
       the next one is tried at once (section 6.1).
     - ``tb/vline/run.sh``, cases rx.false_faw_realign and
       rx.clock_loss_random_payload
   * - 23
     - A port carries 64-byte frames of a k = 500 flow beside maximum frames
       of other ports. With at most two frames granted ahead, the line idles
       while a maximum frame is read behind two short ones, and the short
       frames leave up to 3,260 us late.
     - serious
     - Grants ahead are limited to 384 encapsulated words instead of two
       frames (section 4.9). The reference gives 96 us late with the fix,
       still above 50 us (section 9.7).
     - ``model/tools/scheduler_runs.cpp``, and top_short_frames_full_port
       (passes, 19.5 us worst lateness in 0.89 ms)
   * - 24
     - In the case of row 6 a port booked to its full 1 Gb/s has a cap
       bucket one frame deep. While the bucket sits full behind another
       port's frame, its fill is lost, and the port cannot catch up. With
       this bucket and the two-frame grant limit the lateness reaches 43.2 to
       46.9 us.
     - serious
     - The cap bucket is two frames deep (section 4.8). With it and the
       384-word grant limit of row 23 the reference gives 13.5 us.
     - ``model/tools/scheduler_runs.cpp``, and ``make -C model test``,
       case finding6_port_starvation (passes)

6 Faults Found in Place and Route and the Top-Level Cases
=========================================================

The faults in the following table were found in the full place and route
runs recorded under ``runs/`` and in the top-level cases.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The register bus address and write data are shared by every unit.
       Synthesis merged the units' identical address decodes, and the
       address ran from the host interface across the die into the
       scheduler's lateness compare, 8.9 to 9.4 ns on all four seeds of a
       run against the 8 ns of core_clk.
     - serious
     - Every unit takes the bus through a register slice of its own, loaded
       by its own strobes, and the host interface registers the returning
       acknowledges and read data (section 12.11). The acknowledge window
       is still counted at the unit.
     - runs/2026-12-21-pnr3 and -pnr4, ``tb/vhost/run.sh`` case
       case_timeout (passes), and the 14 top-level cases (pass)
   * - 26
     - A scheduler revision compared the flow of a head entering its input
       FIFO with the grant one cycle early, to shorten a path. An entry
       pushed in the cycle a new grant appeared was compared with the
       previous grant, so a stale head of the granted flow stayed, and 11
       and 39 admitted frames were never sent.
     - serious
     - The compare is made against the current grant (section 4.7). The
       scheduler's own bench did not see the fault.
     - top_reset_rx and top_stalls (pass). With the fault planted in a
       copy of the RTL, ``tb/vsched/run.sh`` fails release_race and
       random_seed_1 as well.
   * - 27
     - A head is placed in the release calendar two cycles before its link
       is written. A head arriving while the release scan was leaving its
       granule went into that granule after the scan, and one starting while
       the previous head was still being linked into the same empty list
       overwrote it. Either head was never granted until a re-time moved it.
     - serious
     - The scan's move counts as a change of the scan position, and an early
       start into the list being written is blocked (section 4.8).
     - ``tb/vsched/run.sh``, cases release_race and random_seed_1 and 2
       (pass)
   * - 28
     - The grant-ahead room flag was registered a cycle after the winning
       port. When the winner changed in that cycle, a 145-word frame was
       granted with 302 words outstanding, and the 10-bit word count later
       wrapped, so grants ran far past 384 words.
     - serious
     - The winner is registered beside the grant decision (section 4.9).
     - ``tb/vsched/run.sh``, cases grant_ahead and random_seed_5 (pass)
   * - 29
     - The release scan takes 11 to 12 cycles per head and keeps priority
       over grants. Thirty-two heads released at one boundary are granted
       368 to 948 cycles after it, beyond the 256 cycles that the latency
       budget counts for release.
     - serious
     - The release pipeline of section 4.8 moves one head per cycle beside
       the grants, and N heads at one boundary are in their deadline
       calendars within N + 12 cycles.
     - ``tb/vsched/run.sh``, cases release_burst and random_idle_seed_1,
       2 and 5, unchanged, pass on 1376584
   * - 30
     - The flow state engine sent a length of 1 with each admission event to
       the statistics, so CONFORM_BYTES and POLICED_BYTES counted 21 bytes
       per frame (105 for five frames of 100 bytes, where 600 is due).
     - minor
     - The admission event carries L (section 12.12).
     - top_cov_stats_bytes, found by the line coverage work, passes on
       1376584
   * - 31
     - In the first egress port with held queues, frames of a flow whose
       hold bit had been cleared, queued as due at once in the flow's still
       bound queue, started ahead of another flow's due held frame with an
       earlier due time, which then waited 6,686 cycles; the free pointer
       walked the descriptors at five cycles per frame, so space behind a
       held frame came back long after it left; and the delay from due to
       start varied from 13 to 35 cycles.
     - serious
     - Due times are fixed at commit in local time and every held head is
       judged in every cycle, the earliest due first; the free pointer moves
       to the oldest unsent frame within 13 cycles; the start is chosen a
       cycle ahead from registers, 10 cycles after the due time (section
       6.3).
     - ``tb/vegress`` cases unheld_stream, reclaim_order and random seeds 1
       to 3, top_hold_change, written from the datasheet by engineers who
       did not write the port, pass on 1376584

7 Faults in the Revision for Release, Departure Smoothing and Arbitration
=========================================================================

The revision moves heads into the deadline calendars at one per cycle, stamps
each header with the time from its departure to its deadline, holds the frames
of selected flows at the far egress port until a fixed playout delay after
their deadlines, and keeps a waiting port's guaranteed credit up to three
maximum frames. Rows R1 to R5 follow the review of the revision in the Design
Review of the Mapper Card Plan, and were fixed in the plan before the
datasheet was written. Rows R6 to R16 were found afterwards in the datasheet
sections that carry the revision (sections 2.3, 4.8, 4.9, 5.3, 6.2, 6.3, 9.2,
12.6 and 12.9), in the budgets that it left as they were (sections 9.4 to
9.6) and in section 10 of the Mapper Card Host Interface document.

Every case of rows R6 to R16 was worked by hand from the rules as those
sections state them, and its figures are that arithmetic. The release bound of
1,100 cycles with grants continuing, the stamp range and resolution for flows
at k >= 50, H against the latency target at a frame's last word, and the
credit limit of three maximum frames against finding 6, rows 23 and 24 and the
credit cases were worked through as well, and no failing case was found for
them. The credit limit rests on the reference model's measurements of those
cases, which were read and not run again. The tests named for rows R1, R2, R4
and R5 were not yet in the repository when this section was written, so no
result is given for them.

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
   * - R1
     - With one first-in first-out queue per egress port, a held frame at the
       head stops everything behind it. Far port 0 carries two held flows at
       k = 50 and k = 450. A k = 50 frame released at E on a quiet line
       reaches the head some 118 us before its deadline and has to wait about
       158 us for D + H. About 17.8 KB of the k = 450 flow queue behind it and
       leave up to 120 us past their playout times, and every restart of the
       k = 50 flow from idle shifts the k = 450 flow by about 115 us (13 KB).
     - serious
     - A queue for each held flow, up to ten, beside the shared first-in
       first-out queue in a 32 KiB buffer. The port sends the due held frame
       with the earliest playout time and starts a shared frame only when no
       held frame falls due before it ends (section 6.3).
     - top_hold_r1 (a held k = 50 flow starting from idle beside a held
       k = 450 flow, passes on 1376584), ``tb/vegress``, and ``make
       long-hold-mix`` at full length (counters and offsets pass on
       69d89a4, the k = 450 window is a listed miss)
   * - R2
     - A stamp holding D in 32-cycle units modulo 1,024 wraps every 32,768
       cycles, while a receiver that takes the sender's time from the frame
       count wraps every 256,000. At each wrap of the frame count the
       receiver's time moves 6,144 cycles (49 us) against the stamps, so held
       flows jump by multiples of 16.4 us every 2 ms, and a frame more than
       139 us late reads as early and is held again.
     - serious
     - The stamp is the signed time from the header's own departure to D. The
       receiver adds it to the received position of the header word, and no
       absolute time is carried (sections 4.9 and 6.2).
     - ``tb/vline`` stamp cases and dm.received_time_span, top_hold_wrap (a
       held k = 500 flow across 256 line frames and 2^18 cycles) and
       top_hold_stamp_range (pass on 1376584)
   * - R3
     - With T(k) rounded up, T(500) = 1,048,587 and the scheduler serves
       0.49 ppm less than the policer admits, so a full-port queue grows by
       61 bytes per second for as long as it runs.
     - serious
     - None needed in the datasheet, which already rounds T(k) down and keeps
       20 fraction bits in F (section 4.7). The plan's text was corrected.
     - ``make -C model test``, case finding3_scheduler_never_slower over every
       k from 1 to 500 (passes on dab0d52)
   * - R4
     - The latency budget with the release term reaches about 45 to 47 us at a
       frame's last word, so a frame within budget can be complete at the far
       end about 52 us after D. With H = 40 us such a k = 500 frame leaves 10
       to 12 us behind its steady slot, and a 100 ms window holds 8,105
       frames, 2,090 bytes short.
     - serious
     - H is derived from the latency target at the frame's last word and the
       receive path to the egress commit, 6,500 cycles (52 us), and the
       buffer is sized with that H (sections 6.2 and 9.2).
     - ``make long-hold-loaded``, a held k = 500 flow with the sender loaded
       to its lateness bound by the other ports, which shows no held frame
       past its playout time (passes on 69d89a4)
   * - R5
     - At k = 494 with 1,522-byte frames, 8,008.994 frames fall in a 100 ms
       window after the 10 ppm margin and the rounding of T(k). A window that
       opens in the wrong 73 ns of a frame period holds 8,008 frames, 1,664
       bytes short, with no spread of departures at all. At k = 489 the
       shortfall is 1,566 bytes. None of the five test rates shows this.
     - serious
     - The target stays. The model scans every k and L for the pairs that
       miss in some phase, the datasheet keeps the arithmetic, and k = 494
       joins the full-length runs as a listed miss.
     - the model's window scan (``make test-model``), and
       ``make long-window`` at k = 494, expected to miss with its arithmetic
   * - R6
     - Rule 2 of section 6.3 starves the shared queue. Port 0 carries a held
       flow at k = 250 and an unheld flow at k = 10, both of 1,522-byte
       frames. The held frames fall due every 3,084 byte times and take 1,542
       on the wire, so the MAC never sees more than 1,542 byte times before
       the next held frame is due, and a 1,522-byte shared frame needs
       Ls + 32 = 1,554. It never starts. Space is reclaimed in arrival order,
       so the buffer fills behind it in about 0.5 ms, and frames of both flows
       are discarded from then on. A maximum shared frame starves beside any
       held flow from k = 250 up, beside a held k = 100 flow of frames up to
       368 bytes, beside a held k = 50 flow of frames up to 152 bytes, and
       behind five held k = 50 flows of maximum frames with evenly spaced
       deadlines. On a fully booked port the guard also loses service. Beside
       a held k = 100 flow, each gap of 6,168 byte times takes three maximum
       shared frames, and an unheld k = 400 flow needs four.
     - serious
     - Bound the deferral. A shared head that has been passed over for one
       maximum frame time (1,542 byte times) starts at the next moment when
       no held head is due. A held frame can then wait for one shared frame
       (12.3 us), which sections 6.3 and 9.2 must carry, together with the
       spread it adds to held flows that share a port with unheld flows.
     - the model's shared_frame_deferral_limit and held_flow_beside_shared_traffic
       tests, ``tb/vegress`` cases shared_window, passed_over and
       fully_booked_delay_0 to _40, and top_hold_full_port (a held k = 100
       flow beside an unheld k = 400 flow on a fully booked port, pass on
       1376584). The rule that the fix proposed (a look-ahead of Ls + 32 with
       the deferral limit) still idled that port, so section 6.3 lets a
       shared frame delay a held frame by 32 byte times and serves a deferred
       shared head first.
   * - R7
     - Section 9.2 sizes the buffer with one frame time of blocking, but a
       held frame waits for every held frame due before it. Port 0 has ten
       held flows at k = 50. Flow X (1,522-byte frames) wakes at t = 0 on an
       idle port, and nine flows of 1,250-byte frames wake with it on the four
       ingress ports and are admitted 0.2 to 21.5 us later. Their deadlines
       (101.8 to 123.1 us) all precede X's (123.4 us), but X leaves the
       sender first. At the far port the nine frames are due from 153.8 us and
       leave back to back until 245.2 us, so X, due at 175.4 us, is sent from
       245.2 to 257.6 us. No space behind X is reclaimed for 257 us, in which
       the port receives 1 Gb/s, about 4,010 words. A 1,250-byte frame needs
       162 free words to start, so a conforming frame is discarded before X
       has left, and the bursts that section 9.2 adds make the shortfall
       about 770 words larger. With ten held flows due together the blocking
       reaches ten frames (123 us), and the method of section 9.2 then needs
       about 45 KB.
     - serious
     - The stay rule of section 6.3. The oldest frame stays at most
       S = P(k_min) + H + (n + 1) x 12.34 us, which covers one frame of each
       other held flow, one frame on the wire or one deferred shared frame and
       its own wire time, and S must not exceed 200.4 us for the 32 KiB with
       arrival-order reclaim. With H at 52 us that allows six held flows at
       k >= 100 on a port or one at k >= 50. The case of row R1, two held
       flows at k = 50 and k = 450, exceeds it by 1.5 KB in the worst
       coincidence of bursts and is listed in section 9.7. Reclaiming space
       frame by frame would lift the limit and is not done.
     - the stay rule is arithmetic of section 6.3; the model's run of held
       k = 50 beside held k = 450 (scheduler_runs --held, 2ebded8) reached a
       high water of 3,072 of 4,096 words and dropped nothing. No run builds
       the worst coincidence of bursts.
   * - R8
     - A held frame with a barrier can stop its port for good. Flows f and g
       at k = 100 go to port 0 without the hold bit, and the host sets f's
       hold bit. The next frame B of f arrives with a barrier while g's frame
       S, which arrived just before it, waits behind the frame on the wire.
       The line is lost, so every held frame counts as due. Rule 1 of section
       6.3 picks B, which may not start while S is queued, and rule 2 is
       never reached, so S does not start either. B stays due when the line
       returns, the port sends nothing more, and once its buffer is full every
       frame for port 0 is discarded until a core reset. The same happens
       with the line up whenever a barrier frame is due at its commit (a stamp
       out of range, a frame later than H, or a small ``HOLD_DELAY``).
     - serious
     - A head whose barrier is still in force counts as not due in rule 1 and
       is left out of the look-ahead of rule 2, so the shared queue drains
       first. The demapper clears the flow's bit only when the barrier frame
       is written into the buffer, not when the frame is refused or cut, so a
       later held frame cannot pass an unheld frame still queued.
     - the model's barrier_head_neither_due_nor_looked_ahead and
       barrier_bit_follows_written_frames tests, ``tb/vegress``
       barrier cases, ``tb/vline`` dm.barrier_written_frames and
       top_hold_change (pass on 1376584)
   * - R9
     - After a short line loss the held frames still queued are timed in the
       wrong time base. Port 0 has ten held flows at k = 50 of 1,522-byte
       frames, so about 14 held frames are stored, which take 173 us to send.
       The line loses alignment with the clock running, and line_ok is low for
       8 to 16.3 us (section 8), in which the MAC sends at most two frames.
       When line_ok rises, a queued frame is due again only by sender_now
       against its Tp, and sender_now now follows the new alignment. The count
       n has not advanced for the line frames missed while out of frame, so
       the new time lags by 1,000 cycles per missed line frame, and the queued
       frames leave 8 to 16 us after their playout times, about 25 us or more
       after a clock loss. If n starts again at in-frame, which section 6.2
       allows, they can wait up to 2^17 cycles (1.05 ms), the buffer fills
       behind them in about 0.26 ms, and conforming frames are discarded.
     - serious
     - Decide each held frame's due time once, at its commit, as a local core
       cycle (the commit cycle plus Tp less sender_now), so that no later jump
       of sender_now can move it. The clock offset moves such a time by less
       than 0.01 cycles in 1 ms. Frames committed before line_ok fell stay
       due until they are sent.
     - ``tb/vegress`` cases line_down and line_realign and top_hold_line_loss
       (held frames committed before a loss leave at their own times, pass
       on 1376584)
   * - R10
     - Section 9.4 still adds its terms up to 28.81 us without the release
       pipeline, which section 4.8 now allows 1,100 cycles (8.8 us) after the
       granule boundary. The sum is 37.61 us, the room left for the credit
       term falls from 21.2 to 12.4 us, and the row of one k = 499 and one
       k = 1 flow comes to 49.9 us. The spread S of section 9.5 still uses
       28.8 us. The full-length starvation run checks every frame against
       28.81 us (``tb/top/long/run.py``), so a design that meets the new bound
       can be reported as a miss.
     - minor
     - Carry the 8.80 us term in section 9.4, the 37.61 us sum in section 9.5
       and in the limit of the starvation run.
     - ``make long-port-starvation``, once its limit follows section 9.4
   * - R11
     - Section 9.6 still lists the egress storage as 2,048 x 72, 8 blocks per
       port. At 4,096 x 72 a port takes 16 blocks, the demapper and egress row
       66 blocks against its budget of 32, and the total 146 of the 208
       blocks, 10 above the requirements' estimate of 136.
     - minor
     - Update the table and record the excess over the estimate.
     - the block count after placement of the next full run
   * - R12
     - The host rule of at most ten held flows per port does not prevent
       ``HOLD_QUEUE_FULL``. Port 0 has ten held flows at k = 50, and the host
       replaces one of them by a new flow with the rate-change procedure. The
       old flow's last frames keep its queue bound until their playout times,
       up to P + H (175 us) after they arrive, so the new flow's first frames
       find no free queue, go to the shared queue unheld and leave up to
       175 us early, more than one frame of the window at k = 50. The order of
       the flow across the fallback is then not kept either.
     - minor
     - The host rule counts a flow as held until H plus one frame time (about
       176 us at k = 50) after its hold bit is cleared, and section 6.3 and
       the host interface document say so.
     - none; a host procedure of section 6.3, not tested
   * - R13
     - ``HOLD_DELAY`` accepts up to 65,535 cycles (524 us), but the buffer rule
       of section 6.3 holds only up to about 7,900 cycles, the 6,500 plus the
       1.4 KB margin at 1 Gb/s. With H = 20,000 cycles (160 us), a held k = 50
       frame beside 450 steps of unheld traffic stays up to 296 us, and about
       43 KB arrive against 32 KiB.
     - minor
     - State the largest H that the buffer rule allows, derived again with
       row R7, or limit the register to it.
     - none; the bound on ``HOLD_DELAY`` is the stay rule of section 6.3, not
       tested beyond the reset value
   * - R14
     - A change of the hold bit moves a flow by up to H plus one frame time,
       and section 9.5 counts every 100 ms window within one period of
       constant contract, which a hold-bit change does not end. Setting the
       bit of a k = 50 flow moves its departures about 170 us later (2.1 KB),
       and of a k = 500 flow alone on its port about 55 us (6.9 KB), so every
       window across the change misses by more than one frame.
     - minor
     - Leave windows that span a hold-bit change out of the target, as those
       that span a rate change, or list the miss in section 9.7.
     - ``make long-window``, case with the hold bit set under traffic at
       k = 50, which must expect the miss in the windows across the change
   * - R15
     - Section 6.2 gives Tr = 1,000 n + 8 + floor(64 w / 20) modulo 2^18 with
       n counted from any origin. A count n narrower than 15 bits breaks it,
       because 1,000 x 2^b is a multiple of 2^18 only from b = 15 up. An 8-bit
       n, as wide as the frame count that the overhead carries, makes Tr jump
       by 6,144 cycles (49 us) every 256 line frames, the fault of row R2.
     - minor
     - Define Tr as an 18-bit count that advances by 1,000 at each
       ``dw_frame_start`` and by the word offsets within the frame, so that no
       width of n enters.
     - ``tb/vline`` dm.received_time_span, which fails any frame count of
       fewer than 15 bits, and top_hold_wrap (pass on 1376584)
   * - R16
     - The latency target is taken at the line output of the sending card
       (section 9.4). A held frame leaves the far egress port at D + H plus the
       line transit, at least 52 us after D by design, so under a reading of
       the target at the far egress port every held frame misses it. The
       datasheet does not say which reading applies to held flows.
     - minor
     - State in section 9.4 that the target applies at the sending line output,
       and give the drop-direction delay of a held flow, D + H plus the transit
       and the frame on the wire.
     - none, a statement of the datasheet

The same review of the revision noted three minor points. The 4.6 ppm
oscillator offset costs a further 57 bytes per window at k = 500 and belongs
in the window arithmetic. The EBR estimate rises above the requirements'
figure, which row R11 puts at 146 blocks. A hold-bit change under traffic can
move a flow by up to H plus one frame time, which section 6.3 states and row
R14 prices in the window.

8 Faults Found in the Released RTL
==================================

The faults in the following table were shown on concrete inputs to the RTL
and the constraints of the ninth layout (runs/2026-12-22-pnr9). Each case
named in the last column fails on that RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - FLOW_TIME, the flow record copies (STATE0 to CACHE1_LENGTH) and the
       statistics snapshot (CONFORM_FRAMES to DISCARDED_FRAMES) kept their
       values across rst_core and a reset_n pulse (FLOW_TIME 00009bb9,
       CONFORM_FRAMES 2), where Host Interface sections 5 and 6 give 0. The
       scheduler's GRANTS and LATE_FRAMES, kept in LUT RAM that the start-up
       sweep clears one entry per cycle, returned the old count to a read in
       the first cycles after the reset.
     - minor
     - Every one of these registers is reset, LINE_RATE too, and the
       scheduler's counters read as zero while the sweep runs.
     - top_reset_registers, top_reset_every_register, ``tb/vsched``
       case reset_counters
   * - 33
     - RX_ER on a preamble byte in the first cycles after a frame's last
       byte was not seen, because the receiver's closing states ignored it,
       so the next frame was counted good and admitted.
     - minor
     - The carrier error is set by RX_ER in every cycle outside a frame and
       cleared in the frame and in every cycle without RX_DV (section 4.1).
     - top_rx_preamble_close, top_rx_preamble_gaps
   * - 34
     - The preamble error of one frame was charged to the next frame when one
       to three idle cycles separated them, because the error was cleared
       only in the idle state. A good frame was counted in RX_ERRORS and
       dropped.
     - serious
     - As row 33.
     - top_rx_preamble_charge, top_rx_preamble_gaps
   * - 35
     - The LPF named no PULLMODE for host_irq_n and spi_miso, so the
       bitstream kept the device's default pull-down. Against a board
       pull-up of some kilohms a released interrupt sat below V_IH and the
       host saw an interrupt that never cleared.
     - serious
     - PULLMODE=NONE on both, every pin that the card can release names its
       pull, and datasheet section 11.4 gives the pulls in a table that
       ``scripts/check_pins.py --doc`` compares with the LPF.
     - ``make check-constraints``, which fails on the former LPF, and
       ``scripts/check_io_config.py`` after every place and route, which
       fails on host_irq_n and spi_miso in the routed configuration of the
       former LPF (runs/2026-12-23-pnr10, seed 1 of 7e6c25e)
   * - 36
     - A receive clock at 25 MHz (a PHY linked at 100 Mb/s) counted as
       running, because the monitor declared a clock lost only after 125
       core cycles without a toggle change. Its frames vanished uncounted.
     - serious
     - A rate check over windows of 512 core cycles declares a clock below
       62.5 MHz lost, for the receive clocks and the line clock alike
       (section 2.3).
     - top_rx_clock_100m, ``tb/vhost`` clock cases at 25, 2.5, 50 and
       75 MHz
   * - 37
     - A rate write set F to the lesser of the waiting head's E and ``now``.
       For a head whose E had passed, F = E, so the deadline at the new rate
       lay before the write whenever the head had waited longer than its new
       frame time: 214 us before the write after a decrease from k = 1 to
       500, and up to 177 us under random rate writes. Those frames counted
       late and, for a held flow, took playout times already past.
     - serious
     - A rate write sets F to its issue cycle, so every deadline computed
       after it lies at least (L + 20) x T(k) of the new rate after the
       write (sections 4.7 and 7.1).
     - top_rate_write_held, top_rate_write_zero, top_rate_write_random,
       each with the bench's check that no deadline after a rate write
       precedes it; model tests test_rate_write; engine bench case
       fse_rate_write_restart
