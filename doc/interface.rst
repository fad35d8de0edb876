.. ===========================================================================
.. interface.rst : mapper card host register map
.. ===========================================================================

################################
Mapper Card Host Interface
################################

1 Register Access
=================

The host reads and writes 32-bit registers over SPI with the framing given in
section 7 of the Mapper Card FPGA Datasheet. Every register has a 16-bit word
address. Bits [15:8] select a block and bits [7:0] select the register within
it. The host interface turns each SPI access into one strobe on the register
bus of its block and waits at most 64 core cycles for the acknowledge,
counted from the clock edge that samples the strobe. An acknowledge sampled at
the 64th edge after it is still accepted.

At the maximum SCK of 10 MHz, 8.5 SCK periods (850 ns, 106 core cycles) lie
between the rising edge that samples the last address bit and the falling edge
that drives the first read data bit. This covers three cycles of input
synchronizer, the 64-cycle bus limit and one output register, so a read never
stalls the SPI frame. Two accesses never overlap because the shortest SPI
frame (a write, 56 bits) is far longer than the bus limit.

The access types are listed in the following table.

====== ==================================================================
Type   Behaviour
====== ==================================================================
RO     read only, writes are ignored
RW     read and write, a read returns the last value written
W1C    read, and a write of 1 clears the bit, a write of 0 has no effect
WO     write only, a read returns zero
====== ==================================================================

The following rules hold in every block.

* An unused address within a block reads as zero and ignores writes.
* A block that does not acknowledge within 64 cycles, an unused block
  (8'h0A to 8'hFF), and a block whose logic is in reset give a bus error. A
  read then returns zero, a write has no effect, and the access is recorded in
  ``BUS_ERROR``. Blocks 8'h01 to 8'h08 are on the core reset, and an access to
  them while it is asserted gives the bus error at once, without a strobe.
* Counters are unsigned, count by one per event and wrap. A counter in the core
  domain returns to zero on a core reset.
* A 48-bit counter is read as ``_LO`` and then ``_HI``. Reading ``_LO``
  copies the upper 16 bits into a holding register, and ``_HI`` returns that
  copy, so the pair is consistent.
* Indirect tables with an index register advance the index by one after every
  access to their data register, so a table can be written or read in order
  without rewriting the index.
* Reserved bits read as zero and must be written as zero.

Every table in the core domain is cleared to zero when a core reset ends.
Each unit sweeps its own tables, and ``RESET_STATUS[8]`` is set until the
longest sweep ends, at most 4,098 cycles (32.8 us) after the release. The flow
state engine and the statistics unit clear theirs in the first 1,024 cycles
(8.2 us). A flow or statistics command written in that time is refused (cause
1 in ``FLOW_STATUS``, ``STATS_STATUS[2]``), and one written later is carried
out although ``RESET_STATUS[8]`` may still read 1. An access to ``VLAN_DATA``
or ``DSCP_DATA`` before ``RESET_STATUS[8]`` clears, or to ``FLOW_PORT_DATA`` in
the first 1,024 cycles, is not acknowledged, so it ends in the bus error of
the 64-cycle time-out. A read then returns zero, a write has no effect, and
the index register does not advance. Direct registers work from the first
cycle after the reset ends. The global block and the MDIO block are reset only
by ``reset_n``, PLL A lock and the start of the line transmit clocks (Mapper
Card FPGA Datasheet, section 2.3).

2 Global Block (8'h00)
======================

The global block holds identification, resets, clock status, interrupts,
alarms and core time, as the following table shows.

======== ============== ======= ====== ========= =====================================================
Address  Register       Bits    Access Reset     Description
======== ============== ======= ====== ========= =====================================================
16'h0000 ID             [31:0]  RO     4D41_5043 device identifier ("MAPC")
16'h0001 VERSION        [31:16] RO     0001      major version
\                       [15:0]  RO     0000      minor version
16'h0002 SOFT_RESET     [0]     RW     0         hold rst_core
\                       [1]     RW     0         hold rst_sram
\                       [5:2]   RW     0         hold rst_rx[p], port p at bit 2 + p
\                       [6]     RW     0         hold rst_line_rx
16'h0003 RESET_STATUS   [6:0]   RO     live      reset asserted, bits as in SOFT_RESET, from any source
\                       [8]     RO     live      core tables being cleared after a core reset
16'h0004 CLOCK_STATUS   [0]     RO     live      PLL A locked
\                       [1]     RO     live      PLL B locked
\                       [5:2]   RO     live      rx_clk[p] running, port p at bit 2 + p
\                       [6]     RO     live      line_rx_clk running
16'h0005 INT_STATUS     [20:0]  W1C    0         latched interrupt sources, section 2.1
16'h0006 INT_ENABLE     [20:0]  RW     0         interrupt enables, bits as in INT_STATUS
16'h0007 INT_PENDING    [20:0]  RO     0         INT_STATUS and INT_ENABLE
16'h0008 ALARM_STATUS   [0]     RO     live      line alarm (line_ok low)
\                       [1]     RO     live      line receiver out of frame
\                       [2]     RO     live      line clock lost
\                       [3]     RO     live      RDI received from the far end
\                       [4]     RO     live      PLL A not locked
\                       [5]     RO     live      PLL B not locked
\                       [9:6]   RO     live      rx_clk[p] lost, port p at bit 6 + p
16'h0009 TIME           [31:0]  RO     live      core time ``now`` in the cycle of the read strobe,
                                                   reset by rst_host only
16'h000A BUS_ERROR      [15:0]  RO     0         word address of the last failed access
\                       [16]    RO     0         the failed access was a write
\                       [31]    W1C    0         a failed access has been recorded
16'h000B SCRATCH        [31:0]  RW     0         no function
======== ============== ======= ====== ========= =====================================================

A ``SOFT_RESET`` bit holds its domain in reset for as long as it is 1. The
domain leaves reset exactly two edges of its own clock after the bit clears,
provided no other reset source is active. ``host_irq_n`` is driven low while
``INT_PENDING`` is not zero, one core cycle after the register changes.

2.1 Interrupt sources
---------------------

Each interrupt source sets its ``INT_STATUS`` bit on the event listed in the
following table. A level source sets its bit in every cycle in which the level
is present, so clearing it while the level remains has no lasting effect.

====== ===================== ==============================================
Bit    Source                Event
====== ===================== ==============================================
0      LINE_ALARM_SET        line alarm asserted, and once after rst_host
                             if the line is down
1      LINE_ALARM_CLEAR      line alarm released
2      FLOW_STOPPED          a descriptor error stopped a flow
3      SRAM_UNCORRECTABLE    uncorrectable data word read
4      SRAM_CORRECTED        single-bit error corrected
5      PLL_UNLOCK            PLL A or PLL B lost lock after it had locked
6      RX_CLOCK_LOST         an rx_clk[p] shown running in CLOCK_STATUS was
                             declared lost (stopped or slow)
7      FLOW_DONE             flow record command completed or refused
8      STATS_DONE            statistics command completed or refused
9      MDIO_DONE             MDIO command completed or refused
10     EGRESS_DISCARD        a frame was counted in DISABLED_DISCARDS,
                             FULL_DISCARDS or SQUELCH_DISCARDS, not for a
                             header CRC or length error
11     LATE_FRAME            the scheduler counted a late frame
12     BUS_ERROR             a register access failed
13     REMOTE_DEFECT         RDI received from the far end (asserted)
17:14  PHY_INT               level, phy_int_n[p] low, port p at bit 14 + p
18     RX_FRAME_LOST         a receive FIFO cut a frame or refused one at its
                             SFD, on any port (FIFO_OVERFLOWS or FIFO_LOST)
19     RX_BOUNDARY           the ingress unit lost a frame boundary on any
                             port and searched for the next status word
20     FLOW_UNEXPECTED       the flow state engine counted an unexpected grant
                             or descriptor fill
====== ===================== ==============================================

A receive clock that has not run since rst_host, and a PLL that has not yet
locked, raise no interrupt and show only in ``ALARM_STATUS`` and
``CLOCK_STATUS``.

3 MAC Ports and Ingress Counters (8'h01)
========================================

Each port p has 16 registers starting at 16'h0100 + 16p, as the following
table shows. The counters are kept in the core domain from the status words of
the receive FIFO (Mapper Card FPGA Datasheet, section 4.2), so a receive
domain reset does not clear them.

================== ===================== ======= ====== ===== ============================================
Address            Register              Bits    Access Reset Description
================== ===================== ======= ====== ===== ============================================
16'h0100 + 16p     GOOD_FRAMES           [31:0]  RO     0     frames with no error flag
16'h0101 + 16p     GOOD_BYTES_LO         [31:0]  RO     0     bytes L of good frames, bits [31:0]
16'h0102 + 16p     GOOD_BYTES_HI         [15:0]  RO     0     bits [47:32]
16'h0103 + 16p     FCS_ERRORS            [31:0]  RO     0     frames counted as FCS errors
16'h0104 + 16p     RUNTS                 [31:0]  RO     0     frames counted as runts
16'h0105 + 16p     OVERSIZE              [31:0]  RO     0     frames counted as oversize
16'h0106 + 16p     RX_ERRORS             [31:0]  RO     0     frames counted as receive errors
16'h0107 + 16p     FIFO_OVERFLOWS        [31:0]  RO     0     frames cut by a full receive FIFO
16'h0108 + 16p     UNCLASSIFIED          [31:0]  RO     0     good frames with a disabled table or map entry
16'h0109 + 16p     FLOW_REFUSED          [31:0]  RO     0     good frames refused because the flow is disabled or stopped
16'h010A + 16p     FIFO_LOST             [31:0]  RO     0     frames refused at their SFD, no receive FIFO entry free
                                                                for the status word
16'h010B + 16p     BOUNDARY_ERRORS       [31:0]  RO     0     frame boundaries lost and found again, one count per
                                                                search for a status word
================== ===================== ======= ====== ===== ============================================

A frame with several error flags is counted once, in the first of
``FIFO_OVERFLOWS``, ``RX_ERRORS``, ``RUNTS``, ``OVERSIZE`` and ``FCS_ERRORS``
whose flag it carries. Good frames include the unclassified and refused ones.
Frames refused by the policer or for lack of buffer space are counted per flow
in block 8'h04. A frame that finds no receive FIFO entry for its status word
is counted only in ``FIFO_LOST``. Every frame received while the port and the
core are out of reset is therefore counted exactly once, in ``GOOD_FRAMES``,
``FIFO_OVERFLOWS``, ``FIFO_LOST`` or one of the error counters, except a frame
dropped for the short gap before its SFD (Mapper Card FPGA Datasheet, section
4.1), which is not counted.
``BOUNDARY_ERRORS`` stays at zero unless the entries of a receive FIFO are
corrupted, and a frame lost while the ingress unit searches for a status word
is not counted as a frame (Mapper Card FPGA Datasheet, section 4.3). A frame
cut off by a reset of its receive domain or of the core leaves no status word
and is not counted. A frame whose status word the ingress unit had already
read when the reset came is counted as good, although its data are lost
(Mapper Card FPGA Datasheet, section 9.8).

Each port has its own holding register for ``GOOD_BYTES_HI``. A counter
increment lands one cycle after its event, and a counter read is acknowledged
about four cycles after its strobe.

4 Classifier (8'h02)
====================

The classifier holds one untagged entry per port, a 4,096-entry VLAN table per
port and 16 DSCP maps of 64 entries. The VLAN and DSCP tables are reached
through an index and a data register, as the following table shows.

======== ============== ======= ====== ===== =========================================================
Address  Register       Bits    Access Reset Description
======== ============== ======= ====== ===== =========================================================
16'h0200 UNTAGGED_0     [15:0]  RW     0     untagged entry of port 0, entry format below
16'h0201 UNTAGGED_1     [15:0]  RW     0     untagged entry of port 1
16'h0202 UNTAGGED_2     [15:0]  RW     0     untagged entry of port 2
16'h0203 UNTAGGED_3     [15:0]  RW     0     untagged entry of port 3
16'h0210 VLAN_INDEX     [11:0]  RW     0     VID
\                       [13:12] RW     0     port
16'h0211 VLAN_DATA      [15:0]  RW     0     VLAN table entry at VLAN_INDEX, entry format below
16'h0212 DSCP_INDEX     [5:0]   RW     0     DSCP
\                       [9:6]   RW     0     map number
16'h0213 DSCP_DATA      [15]    RW     0     enable
\                       [9:0]   RW     0     flow number
======== ============== ======= ====== ===== =========================================================

The untagged and VLAN entries share the format in the following table.

======= =========== ==========================================================
Bits    Field       Meaning
======= =========== ==========================================================
[15]    enable      the entry classifies frames
[14]    use_map     0: the entry names a flow, 1: the entry names a DSCP map
[9:0]   flow        flow number when use_map is 0
[3:0]   map         DSCP map number when use_map is 1
======= =========== ==========================================================

The index registers advance after each acknowledged data access, the VID
carrying into the port and the DSCP into the map number, and wrap to zero at
the top. A data access waits for a cycle in which no frame is looked up, at
most 2 cycles. While the tables are cleared after a core reset, every lookup
finds a disabled entry, and its frame is counted as unclassified. A tagged
frame is looked up by its VID, including VID 0 and 4,095. A frame that is not
IP selects DSCP 0 of its map.

5 Flow Records (8'h03)
======================

The flow records are reached through a flow number, a command register and a
set of data registers, as the following table shows. The data registers map
every field of the flow record (Mapper Card FPGA Datasheet, section 4.4)
except head_words, fetch_ptr and fetching, which the host cannot read.

======== ================= ======= ====== ===== =========================================================
Address  Register          Bits    Access Reset Description
======== ================= ======= ====== ===== =========================================================
16'h0300 FLOW_NUMBER       [9:0]   RW     0     flow addressed by the next command
16'h0301 FLOW_COMMAND      [2:0]   WO     0     1 read, 2 write configuration, 3 rate write, 4 clear stopped
16'h0302 FLOW_STATUS       [0]     RO     0     busy, a command is in progress
\                          [1]     RO     0     done, the last command completed, clear after a refusal
\                          [2]     RO     0     refused, the last command had no effect
\                          [6:4]   RO     0     refusal cause, table below
16'h0303 FLOW_TIME         [31:0]  RO     0     issue cycle of the operation that applied the last command
16'h0304 CONFIG0           [8:0]   RW     0     k, rate step 0 to 500
\                          [17:16] RW     0     port, destination port at the far end
\                          [31]    RW     0     enable
16'h0305 CONFIG1           [19:0]  RW     0     burst, B in bytes
16'h0306 CONFIG2           [11:0]  RW     0     window, W in units of 256 cycles
16'h0307 CONFIG3           [13:0]  RW     0     base, region base in units of 64 words
\                          [29:16] RW     0     size, region size in units of 64 words
16'h0308 STATE0            [0]     RO     0     stopped
\                          [5:4]   RO     0     head, 0 none, 1 waiting for head update, 2 in the scheduler
\                          [26:16] RO     0     head_length
\                          [29:28] RO     0     cache_count
16'h0309 LEVEL_LO          [31:0]  RO     0     level [31:0], bucket level in 2^-16 bytes
16'h030A LEVEL_HI          [3:0]   RO     0     level [35:32]
16'h030B FINISH_LO         [31:0]  RO     0     finish [31:0], F in 2^-20 cycles
16'h030C FINISH_HI         [19:0]  RO     0     finish [51:32]
16'h030D ELIGIBLE          [31:0]  RO     0     eligible, E of the waiting head
16'h030E QUEUE             [15:0]  RO     0     frames, committed frames with head and cache
\                          [23:16] RO     0     pending, admitted frames not yet committed
16'h030F USED              [19:0]  RO     0     used, reserved words in the region
16'h0310 WRITE_PTR         [19:0]  RO     0     write_ptr, word offset of the next descriptor
16'h0311 READ_PTR          [19:0]  RO     0     read_ptr, word offset of the head's descriptor
16'h0312 CACHE0_TIME       [31:0]  RO     0     cache entry 0 (next after the head), admission time
16'h0313 CACHE0_LENGTH     [10:0]  RO     0     cache entry 0, length
16'h0314 CACHE1_TIME       [31:0]  RO     0     cache entry 1, admission time
16'h0315 CACHE1_LENGTH     [10:0]  RO     0     cache entry 1, length
16'h0320 PORT_RATE_0       [9:0]   RO     0     port_rate[0], sum of k of the flows towards port 0
16'h0321 PORT_RATE_1       [9:0]   RO     0     port_rate[1]
16'h0322 PORT_RATE_2       [9:0]   RO     0     port_rate[2]
16'h0323 PORT_RATE_3       [9:0]   RO     0     port_rate[3]
16'h0324 LINE_RATE         [10:0]  RO     0     sum of the four port_rate values
16'h0325 UNEXPECTED_GRANTS [31:0]  RO     0     grants to a flow whose head was not in the scheduler
16'h0326 UNEXPECTED_FILLS  [31:0]  RO     0     descriptor fills neither marked bad nor answering a fetch
======== ================= ======= ====== ===== =========================================================

A command is written to ``FLOW_COMMAND`` and runs as one host operation of the
flow state engine on the flow in ``FLOW_NUMBER``. It is applied at one issue
cycle, recorded in ``FLOW_TIME``, and completes within 64 core cycles. A write
command first reads the record, and for the minimum burst I(k) of the new k,
decides, and only then issues the write. Admissions of the flow wait while it
runs. The commands are listed in the following table.

======= ==================== ===================================================================
Code    Command              Effect
======= ==================== ===================================================================
1       read                 copies every field of the record into CONFIG0 to CACHE1_LENGTH
2       write configuration  writes enable, port, k, burst, window, base and size from CONFIG0 to CONFIG3
3       rate write           writes k from CONFIG0 with the rate-write rule of the datasheet, section 4.7
4       clear stopped        clears stopped and sets used, write_ptr and read_ptr to zero
======= ==================== ===================================================================

The following rules complete the commands.

* A flow is live when frames, pending or head is not zero. On a live flow, a
  configuration write must leave port, k, base and size unchanged and may
  change enable, burst and window. A rate write is the only way to change the
  rate of a live flow.
* A configuration write to a flow that is not live sets used, write_ptr and
  read_ptr to zero.
* A configuration write that enables a disabled flow sets the level to the
  burst. Any other configuration write caps the level at the burst.
* A burst below the minimum of the datasheet, section 4.5, is raised to it,
  also when a rate write raises k. The stored value is returned by a read.
* A configuration or rate write that changes k or port moves the flow's k
  between the ``port_rate`` sums in the same operation. Every flow counts
  towards its port, whether it is enabled or not.
* Clear stopped is accepted only when frames and pending are both zero.

A refused command changes nothing in the record. The refusal causes are listed
in the following table.

======= ===============================================================
Cause   Meaning
======= ===============================================================
1       engine busy with a previous command, or in the first 1,024 cycles
        after a core reset, while the flow records are cleared
2       unknown command code, or k above 500
3       configuration write changes port, k, base or size of a live flow
4       the write would take a port_rate sum above 500 or LINE_RATE above 1,240
5       clear stopped while frames or pending is not zero
======= ===============================================================

6 Per-Flow Statistics (8'h04)
=============================

The statistics are read through a flow number and a command, which copies the
flow's counters into the registers in the following table in one operation.
Byte counters count layer 1 bytes, L + 20 per frame.

======== ======================== ======= ====== ===== ===============================================
Address  Register                 Bits    Access Reset Description
======== ======================== ======= ====== ===== ===============================================
16'h0400 STATS_FLOW               [9:0]   RW     0     flow addressed by the next command
16'h0401 STATS_COMMAND            [0]     WO     0     1 reads a snapshot of the flow's counters
16'h0402 STATS_STATUS             [0]     RO     0     busy
\                                 [1]     RO     0     done
\                                 [2]     RO     0     refused, written while busy or in the first
                                                       1,024 cycles after a core reset
16'h0404 CONFORM_FRAMES           [31:0]  RO     0     frames admitted as conforming
16'h0405 CONFORM_BYTES_LO         [31:0]  RO     0     their layer 1 bytes, bits [31:0]
16'h0406 CONFORM_BYTES_HI         [15:0]  RO     0     bits [47:32]
16'h0407 POLICED_FRAMES           [31:0]  RO     0     frames dropped by the policer
16'h0408 POLICED_BYTES_LO         [31:0]  RO     0     their layer 1 bytes, bits [31:0]
16'h0409 POLICED_BYTES_HI         [15:0]  RO     0     bits [47:32]
16'h040A BUFFER_DROPPED_FRAMES    [31:0]  RO     0     conforming frames refused for lack of ring space
16'h040B DISCARDED_FRAMES         [31:0]  RO     0     committed or pending frames discarded by a flow stop
======== ======================== ======= ====== ===== ===============================================

A conforming frame that is later refused for ring space is counted as buffer
dropped and not as conforming. A flow stop does not count the head that it
keeps in the scheduler (Mapper Card FPGA Datasheet, section 4.6), because that
frame is still sent.

7 Queue Manager and SRAM (8'h05)
================================

The queue manager's error counters and the SRAM controller's status and
efficiency counters are listed in the following table.

======== ======================= ======= ====== ===== ==============================================
Address  Register                Bits    Access Reset Description
======== ======================= ======= ====== ===== ==============================================
16'h0500 CORRECTED_ERRORS        [31:0]  RO     0     words read with a corrected single-bit error
16'h0501 UNCORRECTABLE_ERRORS    [31:0]  RO     0     data words read with an uncorrectable error
16'h0502 DESCRIPTOR_ERRORS       [31:0]  RO     0     uncorrectable or ill-formed descriptors
16'h0503 DISCARDED_FRAMES        [31:0]  RO     0     frames discarded by flow stops, all flows, the sum of
                                                      the frame counts of the discard events
16'h0504 LAST_ERROR_ADDRESS      [19:0]  RO     0     SRAM word address of the last error
\                                [24]    RO     0     that error was corrected
\                                [25]    RO     0     that error was an uncorrectable data word
\                                [26]    RO     0     that error was a descriptor error
16'h0505 LAST_ERROR_FLOW         [9:0]   RO     0     flow of the last error
16'h0506 LAST_ERROR_SYNDROME     [7:0]   RO     0     SECDED syndrome of the last error
16'h0508 SRAM_STATUS             [0]     RO     live  SRAM domain out of reset and accepting commands
\                                [1]     RO     live  no command queued or in flight, in the controller or
                                                      the queue manager's command pipeline
16'h0509 SRAM_CAPTURE            [0]     WO     0     any write copies the four counters below
16'h050A SRAM_CYCLES             [31:0]  RO     0     sram_clk cycles
16'h050B SRAM_READ_WORDS         [31:0]  RO     0     read cycles issued for the core
16'h050C SRAM_WRITE_WORDS        [31:0]  RO     0     write cycles issued
16'h050D SRAM_TURNAROUNDS        [31:0]  RO     0     turnaround dummy writes
======== ======================= ======= ====== ===== ==============================================

The ``LAST_ERROR`` registers are written for every corrected word, every
uncorrectable data word and every descriptor error, so they always hold the
newest one. After a reset of the SRAM domain, the queue manager answers every
read still outstanding with the all-zero word, which decodes as uncorrectable
and is counted as such (Mapper Card FPGA Datasheet, section 2.3).

The four SRAM counters run in the sram_clk domain and are cleared by a reset
of that domain. A write to ``SRAM_CAPTURE`` copies all four at one sram_clk
edge and is acknowledged on ``stat_capture_done``, after the copy, so the
following reads are consistent. While the SRAM domain is in reset the copies
read as zero. The controller's efficiency over an interval is the difference
of read and write words divided by the difference of cycles between two
captures. Idle reads issued when no command is waiting are not counted as read
words.

8 Scheduler (8'h06)
===================

The scheduler's port buckets, grant counts and lateness monitor are listed in
the following table. Bucket levels are signed integer bytes in two's
complement.

======== ==================== ======= ====== ===== ==============================================
Address  Register             Bits    Access Reset Description
======== ==================== ======= ====== ===== ==============================================
16'h0600 GUARANTEED_LEVEL_0   [31:0]  RO     0     guaranteed bucket of port 0, bytes
16'h0601 GUARANTEED_LEVEL_1   [31:0]  RO     0     port 1
16'h0602 GUARANTEED_LEVEL_2   [31:0]  RO     0     port 2
16'h0603 GUARANTEED_LEVEL_3   [31:0]  RO     0     port 3
16'h0604 CAP_LEVEL_0          [31:0]  RO     0     cap bucket of port 0, bytes
16'h0605 CAP_LEVEL_1          [31:0]  RO     0     port 1
16'h0606 CAP_LEVEL_2          [31:0]  RO     0     port 2
16'h0607 CAP_LEVEL_3          [31:0]  RO     0     port 3
16'h0608 GRANTS_0             [31:0]  RO     0     grants towards port 0
16'h0609 GRANTS_1             [31:0]  RO     0     port 1
16'h060A GRANTS_2             [31:0]  RO     0     port 2
16'h060B GRANTS_3             [31:0]  RO     0     port 3
16'h060C LATE_FRAMES_0        [31:0]  RO     0     grants towards port 0 later than D + LATE_THRESHOLD
16'h060D LATE_FRAMES_1        [31:0]  RO     0     port 1
16'h060E LATE_FRAMES_2        [31:0]  RO     0     port 2
16'h060F LATE_FRAMES_3        [31:0]  RO     0     port 3
16'h0610 LATE_THRESHOLD       [31:0]  RW     0     lateness in cycles above which a grant is late
16'h0611 LATENESS_MAX         [31:0]  RW     0     largest grant cycle minus D seen, in cycles
16'h0612 OUTSTANDING          [6:0]   RO     0     grants not yet started by the encapsulator
\                             [25:16] RO     0     their encapsulated words, at most 384
16'h0613 SCHEDULER_STATUS     [0]     W1C    0     head FIFO overflow, a head was lost
\                             [1]     W1C    0     encapsulator start without a granted frame
======== ==================== ======= ====== ===== ==============================================

A level read shows the bucket as it stood in the cycle before the strobe,
with the bytes still in its pipeline, and every read of the block is
acknowledged two cycles after the strobe. The frame and word counts of
``OUTSTANDING`` change in the same cycle.

Lateness is the grant cycle minus the head's deadline D, compared modulo 2^32
as a signed value. ``LATENESS_MAX`` keeps only positive values and saturates at
2^31 - 1. A host write sets it, so writing zero restarts the measurement. Both
buckets of every port start at zero after a core reset.

9 Line Transmitter and Receiver (8'h07)
=======================================

The line registers are listed in the following table. The receive counters run
in the line_rx_clk domain and are copied into the core domain at line word 500
of every line frame, so a read returns a value at most two line frames (16 us)
old. They are cleared while the line receive domain is in reset.

======== ==================== ======= ====== ===== ==============================================
Address  Register             Bits    Access Reset Description
======== ==================== ======= ====== ===== ==============================================
16'h0700 TX_CONTROL           [0]     RW     1     send RDI while the local receiver has a line alarm
\                             [1]     RW     0     send RDI always
16'h0701 TX_STATUS            [0]     RO     0     RDI set in the current line frame
16'h0704 RX_STATUS            [0]     RO     live  in frame
\                             [1]     RO     live  line clock present
\                             [2]     RO     live  line alarm, line_ok low
\                             [3]     RO     live  RDI received in the last overhead
\                             [4]     RO     live  line receive domain in reset
16'h0705 OOF_COUNT            [31:0]  RO     0     transitions from in frame to out of frame
16'h0706 CLOCK_LOSS_COUNT     [31:0]  RO     0     loss-of-clock declarations (core domain)
16'h0707 ALARM_COUNT          [31:0]  RO     0     line alarms raised after the line was in frame,
                                                   not the alarm held from a core reset (core domain)
16'h0708 BIP_ERRORS_0         [31:0]  RO     0     mismatching BIP-8 bits of lane 0
16'h0709 BIP_ERRORS_1         [31:0]  RO     0     lane 1
16'h070A BIP_ERRORS_2         [31:0]  RO     0     lane 2
16'h070B BIP_ERRORS_3         [31:0]  RO     0     lane 3
16'h070C BIP_ERRORS_4         [31:0]  RO     0     lane 4
16'h0710 LANE_SKEW_0          [31:0]  RO     0     skew of lane 0 against lane 0, always zero
16'h0711 LANE_SKEW_1          [31:0]  RO     0     skew of lane 1 against lane 0, signed bits
16'h0712 LANE_SKEW_2          [31:0]  RO     0     lane 2
16'h0713 LANE_SKEW_3          [31:0]  RO     0     lane 3
16'h0714 LANE_SKEW_4          [31:0]  RO     0     lane 4
======== ==================== ======= ====== ===== ==============================================

A BIP-8 check compares the eight parity bits carried in a line frame with
those computed over the lane's previous line frame, and adds the number of
differing bits (0 to 8) to the lane's counter. It is made only while in frame,
from the second complete line frame after in-frame is declared. RX_STATUS[3]
is the majority of the RDI bits of the five lanes. The RDI sent in a line
frame is (TX_CONTROL[0] and line alarm) or TX_CONTROL[1], sampled at the last
line word of the previous line frame. The skew of lane l is the arrival of
lane l's FAW minus the arrival of lane 0's FAW in line bits, positive when
lane l is late, and is valid while in frame.

10 Demapper and Egress Ports (8'h08)
====================================

The flow-to-port table, the demapper's counters and the egress counters are
listed in the following table. Each egress port p has seven registers starting
at 16'h0810 + 8p and three held queue counters starting at 16'h0830 + 4p.

================== ==================== ======= ====== ===== ==============================================
Address            Register             Bits    Access Reset Description
================== ==================== ======= ====== ===== ==============================================
16'h0800           FLOW_PORT_INDEX      [9:0]   RW     0     flow
16'h0801           FLOW_PORT_DATA       [15]    RW     0     enable, frames of the flow are delivered
\                                       [2]     RW     0     hold, frames of the flow leave at their
                                                                playout time
\                                       [1:0]   RW     0     egress port
16'h0802           RECEIVED_FRAMES      [31:0]  RO     0     headers with a good CRC and length
16'h0803           HEADER_CRC_ERRORS    [31:0]  RO     0     headers with a CRC error
16'h0804           LENGTH_ERRORS        [31:0]  RO     0     good CRC, length outside 64 to 1,522
16'h0805           SEQUENCE_ERRORS      [31:0]  RO     0     frames whose sequence number was not the expected one
16'h0806           DISABLED_DISCARDS    [31:0]  RO     0     frames of a disabled flow
16'h0807           HOLD_DELAY           [15:0]  RW     6,500 playout delay H in core cycles
16'h0808           STAMP_RANGE_ERRORS   [31:0]  RO     0     held frames started towards their port
                                                                with the out-of-range stamp
16'h0810 + 8p      TX_FRAMES            [31:0]  RO     0     frames sent by port p
16'h0811 + 8p      TX_BYTES_LO          [31:0]  RO     0     bytes L sent, bits [31:0]
16'h0812 + 8p      TX_BYTES_HI          [15:0]  RO     0     bits [47:32]
16'h0813 + 8p      ERRORED_FRAMES       [31:0]  RO     0     frames sent with the FCS inverted
16'h0814 + 8p      FULL_DISCARDS        [31:0]  RO     0     frames that did not fit in the egress buffer,
                                                                overruns included
16'h0815 + 8p      SQUELCH_DISCARDS     [31:0]  RO     0     frames cut or refused because line_ok was low
16'h0816 + 8p      HIGH_WATER           [12:0]  RW     0     highest egress buffer level in words,
                                                                uncommitted words included
16'h0830 + 4p      HELD_FRAMES          [31:0]  RO     0     frames of port p sent from a held queue
16'h0831 + 4p      HELD_LATE            [31:0]  RO     0     held frames whose playout time had passed at
                                                                commit, due at once
16'h0832 + 4p      HOLD_QUEUE_FULL      [31:0]  RO     0     held frames put in the shared queue, no held
                                                                queue free
================== ==================== ======= ====== ===== ==============================================

The demapper keeps the next expected sequence number of every flow, 12 bits
wrapping from 4,095 to 0, zero after a core reset. The number is checked on
every header with a good CRC and length, including those of disabled flows
and of frames that are discarded. A frame whose number differs is counted and
the expectation is set to its number plus one. A write to ``HOLD_DELAY``
applies to the headers that reach the demapper's third stage after it, and
the frames already queued keep their playout times. The hold bit is read with
the flow's entry at the header, and its meaning for the egress ports, the
host rule for held flows and the effect of a change under traffic are given in
the Mapper Card FPGA Datasheet, section 6.3. ``FLOW_PORT_INDEX`` advances after
each acknowledged data access. A host write to ``HIGH_WATER`` sets it, so
writing zero restarts the measurement.

The host sets the hold bit only for flows at k >= 50 and only where their stay
fits the egress buffer, the rule of the Mapper Card FPGA Datasheet, section 6.3
(for example up to six held flows at k >= 100 on one port with the reset
``HOLD_DELAY``). A write of ``FLOW_PORT_DATA`` that changes the hold bit under
traffic takes effect at the next header of the flow, and the flow's frames
keep their order across it.

A header with a CRC error is counted only in ``HEADER_CRC_ERRORS`` and a header
with a good CRC and a bad length only in ``LENGTH_ERRORS``. A frame is counted
in ``FULL_DISCARDS`` when the demapper does not start it for lack of space, or
when the egress port drops it with an overrun. ``SQUELCH_DISCARDS`` counts the
frames refused while ``line_ok`` is low and the frame cut when it falls.

One holding register serves ``TX_BYTES_HI`` of all four ports. A read of
``TX_BYTES_LO`` of any port loads it, so the pair of one port must be read
without a ``TX_BYTES_LO`` read of another port in between.

11 MDIO Master (8'h09)
======================

The MDIO master runs clause 22 frames with a 32-bit preamble, as the following
table shows.

======== ============== ======= ====== ===== ==============================================
Address  Register       Bits    Access Reset Description
======== ============== ======= ====== ===== ==============================================
16'h0900 MDIO_ADDRESS   [4:0]   RW     0     register address
\                       [12:8]  RW     0     PHY address
16'h0901 MDIO_DATA      [15:0]  RW     0     write data, and read data after a read completes
16'h0902 MDIO_COMMAND   [1:0]   WO     0     1 read, 2 write
16'h0903 MDIO_STATUS    [0]     RO     0     busy
\                       [1]     RO     0     done
\                       [2]     RO     0     refused, written while busy or code unknown, held
                                             until the next accepted command
16'h0904 MDIO_DIVIDER   [7:0]   RW     24    MDC is core_clk / (2 x (N + 1)), values below 24 act as 24
16'h0905 PHY_CONTROL    [3:0]   RW     0     1 drives phy_reset_n[p] low
16'h0906 PHY_STATUS     [3:0]   RO     live  phy_int_n[p] low
======== ============== ======= ====== ===== ==============================================

At the reset divider of 24, MDC runs at 2.5 MHz and a frame of 64 MDC cycles
takes 25.6 us. MDC is stopped low between frames. A read returns 16'hFFFF when
no PHY drives the data. The timing follows clause 22, so MDC is high and low
for at least 160 ns each and the data driven by the master has at least 10 ns
of setup and hold around the rising edge of MDC.

12 Collisions
=============

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

====================================== ===================================================================
Requests                               Outcome
====================================== ===================================================================
two operations on one flow record      Each is applied whole in issue order, one per cycle, through the
                                       bypass. Operations requested in the same cycle issue in a free
                                       order.
admission and refill of one flow       An admission issued in cycle A sees every refill issued before A
                                       and none after it. Refills use even cycles and admissions odd ones.
rate write and refill of one flow      Refills issued before the rate write use the old k and later ones
                                       the new k. The bucket level is kept.
rate write and head update or grant    They apply in issue order. A head update after the rate write uses
                                       the new k and F at the write's issue cycle, and a head waiting in
                                       the scheduler is re-timed. Taking a grant voids every head of the
                                       flow sent before it, so a frame already granted is never re-timed.
host command and traffic on one flow   The command takes effect in its issue cycle (FLOW_TIME). Operations
                                       issued before it see the old record and later ones the new record.
                                       Admissions of the flow wait while a write command runs.
descriptor error and scheduled head    A head waiting in the scheduler when its flow stops is kept and
                                       leaves on its grant. The frames behind it are discarded and
                                       counted.
commit and descriptor fetch            A commit while an older frame of the flow is still in SRAM stays in
                                       SRAM and is fetched after it, so descriptors reach the chip in
                                       order. A grant while a fetch is in flight issues no fetch, and the
                                       fill issues the next one.
two host commands                      A command written while FLOW_STATUS busy is 1 is refused (cause 1).
                                       One written in the cycle in which the running command completes
                                       leaves done set beside refused.
rate write and port buckets            port_rate changes in the rate write's issue cycle. The scheduler
                                       registers it on entry, so the guaranteed bucket fills at the new
                                       sum from the second cycle after the issue, made up within 25
                                       cycles (Mapper Card FPGA Datasheet, section 4.8).
descriptor error and host command      They apply in issue order. A clear stopped is accepted only if
                                       frames and pending are zero at its issue cycle.
table write and lookup                 A host table access takes a cycle in which no frame is looked up,
                                       so a VLAN, DSCP or flow-to-port lookup never meets a write and
                                       returns the whole old or the whole new entry. Each frame is
                                       looked up once. The order is free.
direct counter read and increment      A read in the cycle of an increment returns the old value, and the
                                       increment is kept.
statistics snapshot and update         The snapshot is taken at one point of the event stream, so the
                                       counters of the flow agree. Events presented in the 16 cycles
                                       before the command can fall on either side.
W1C write and new event                An event in the cycle of the clearing write leaves the bit set.
write and update of a maximum          A host write to HIGH_WATER or LATENESS_MAX takes effect first, and
                                       a larger value seen in the same cycle is then applied.
SRAM read and write of one address     A read returns the data of the latest write to that address
                                       accepted before it. Reads return in command order. The descriptor
                                       write of a new frame waits while a queued read of its flow has data
                                       words left to issue, so ring space freed by a grant is never
                                       written before it has been read.
commit and SRAM write acknowledge      A frame is committed only after the wr_ack of its last word.
MDIO or statistics command while busy  The new command is refused and the running one continues.
access to a block in reset             A bus error is recorded, a read returns zero and a write has no
                                       effect.
access in the first cycle after reset  Direct registers answer with their reset values. A command or
                                       table data access is refused while its own unit clears its
                                       tables (section 1).
====================================== ===================================================================
