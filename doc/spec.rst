.. ===========================================================================
.. spec.rst : mapper card FPGA datasheet
.. ===========================================================================

###########################
Mapper Card FPGA Datasheet
###########################

1 Function
==========

The mapper card connects four 1000BASE-T PHYs over RGMII to an OTN framer over
a 2.5 Gb/s LVDS line. In the add direction every received frame is classified
by port, VLAN and DSCP into one of 1,024 flows, policed against the flow's
contract, queued in an external 1M x 72 synchronous SRAM and sent on the line
inside the flow's container. In the drop direction the frames received from
the line are delivered to the egress port configured for their flow. A host
configures the card over SPI. The device is an LFE5U-85F in CABGA381, speed
grade 8, and later speed grade 7 with the same pinout and figures.

A contract is a rate of k x 2 Mb/s (k = 1 to 500) and a burst size B. Rates
and bursts count layer 1 bytes, which are the frame from destination address
to FCS plus 20 bytes of preamble and inter-frame gap. A full port is exactly
k = 500. Both ends of the line are this card, so the flow number travels in
each encapsulated frame and no slot map is agreed between the ends.

Every rate is counted on the card's own core clock and runs 10 ppm below
nominal. The board reference is assumed to be a +/-4.6 ppm oscillator, so a
far end whose clock is up to 9.2 ppm faster never gains in an egress buffer.

The register map, the indirect table access and the outcome of colliding
requests are given in the Mapper Card Host Interface document.

1.1 Units
---------

The units, their clock domains, their RTL modules and their main storage are
listed in the following table.

============================================ ======= ================ ===================== =================================
Unit                                         Count   Clock            Module                Main storage
============================================ ======= ================ ===================== =================================
RGMII MAC receiver and parser                4       rx_clk[p]        ``mac_rx``            none
Receive FIFO                                 4       rx_clk[p], core  ``rx_fifo``           512 x 72
Ingress and flow classifier                  1 (4)   core_clk         ``ingress``           VLAN tables 4 x 4,096, DSCP maps
Flow state engine and policer                1       core_clk         ``flow_engine``       record tables 1,024 entries, rate ROM
Per-flow statistics                          1       core_clk         ``flow_stats``        1,024 x 6 counters
Queue manager and SECDED                     1       core_clk         ``queue_manager``     SRAM command and data FIFOs
SRAM controller                              1       sram_clk         ``sram_ctrl``         none
Slot scheduler                               1       core_clk         ``scheduler``         eligibility and deadline calendars
Encapsulator                                 1       core_clk         ``encapsulator``      frame FIFO 512 x 72, deadline FIFO
                                                                                            64 x 24, sequence table
Container mapper and line transmitter        1       core_clk, eclk   ``line_tx``           none
Line receiver and deframer                   1       line_rx_clk      ``line_rx``           lane alignment state
Demapper                                     1       core_clk         ``demapper``          flow to port table
Egress buffer and RGMII MAC transmitter      4       core_clk         ``egress_port``       egress buffer 4,096 x 72, queues
Host interface, registers, MDIO              1       core_clk         ``host_if``           register file
Clock and reset control                      1       all              ``clock_reset``       none
============================================ ======= ================ ===================== =================================

1.2 Core width and clock
------------------------

The core moves 64-bit words at 125 MHz, which is 8 Gb/s on every internal
stream. The core must carry minimum-size frames back to back on all four ports.
A 64-byte frame with its preamble and gap occupies 84 byte times, so the four
ports deliver one frame every 21 core cycles on average. Each such frame is 8
data words and one status word in its receive FIFO, so the ingress unit reads
9 entries in 21 cycles.

The flow state engine takes one operation per cycle, and the refill sweep
owns the even cycles, which leaves 62.5 M operations per second. The load at
the worst case is listed in the following table. Grants, head updates and
descriptor fills are limited by the line, which carries at most 310 words per
1,000 cycles, or 34.4 minimum frames of 9 words (4.3 M frames per second).

================================ ======================= =====================
Operation                        Rate (M per second)     Basis
================================ ======================= =====================
admission                        5.95                    4 x 1.488 M frames/s
commit                           5.95                    one per admission
grant                            4.31                    line limit
head update                      4.31                    one per grant
descriptor fill                  4.31                    one per grant
host                             below 0.1               SPI limit
total                            24.8, or 40 %           of 62.5 M odd cycles
================================ ======================= =====================

The ports testbench (tb/ports/run.sh) offers 64-byte frames back to back on all
four ports, with the receive clocks at +100, -100, +50 and +100 ppm, through
the receivers, the receive FIFOs and the ingress unit. The measured figures are
listed in the following table.

=========================================================== ====================
Figure                                                      Measured
=========================================================== ====================
frame interval over the four ports                          21.04 cycles
ingress front end busy per frame, longest path              16.0 cycles
ingress streaming per frame                                 7.99 cycles and one
                                                            idle cycle
receive FIFO peak occupancy                                 9 to 14 entries
headroom per frame                                          5 cycles
=========================================================== ====================

The longest path of the front end is a frame that takes the VLAN table, a
DSCP map and the admission with its latency of 8 cycles.

The independent port testbench (tb/vports/run.sh) sent 1,000 back-to-back
64-byte frames on each of the four ports with the receive clocks at +/-100 ppm.
No frame was lost, and the admission delay was at most 379 ns.

2 Clocks, Crossings and Resets
==============================

2.1 Clocks
----------

The clocks are listed in the following table. The core clock is the divided
clock of the line transmitter's edge clock, so the core, the line transmitter
and the four RGMII transmitters share one domain.

=============== =================== ==================================================================
Clock           Frequency           Source
=============== =================== ==================================================================
ref_clk         25 MHz +/-4.6 ppm   board oscillator (assumed), PLL input pin
tx_eclk         250 MHz             PLL A CLKOP, ECLKBRIDGECS and ECLKSYNCB of bank 7
tx_eclk90       250 MHz, 90 degrees PLL A CLKOS, ECLKSYNCB of bank 7, forwarded line clock only
core_clk        125 MHz             CLKDIVF (divide by 2) of tx_eclk
sram_clk        133.33 MHz          PLL B CLKOP, VCO 800 MHz divided by 6
sram_rd_clk     133.33 MHz          PLL B CLKOS, 337.5 degrees (7.031 ns) after sram_clk, section 10.5
rx_clk[0..3]    125 MHz +/-100 ppm  RXC pin of each PHY, PCLK input
line_rx_eclk    250 MHz             framer's forwarded clock pair, PCLK input, ECLKSYNCB of bank 6
line_rx_clk     125 MHz             CLKDIVF (divide by 2) of line_rx_eclk
=============== =================== ==================================================================

PLL A runs its VCO at 500 MHz (CLKI_DIV 1, CLKFB_DIV 10, CLKOP_DIV and
CLKOS_DIV 2) with CLKOP in the feedback path. CLKOS lags CLKOP by four eighths
of a VCO cycle (CLKOS_CPHASE 1 and CLKOS_FPHASE 4 against CLKOP_CPHASE 1 and
CLKOP_FPHASE 0), which is 1.0 ns or 90 degrees of tx_eclk. PLL B divides the
reference by 3 and multiplies it by 16, and its VCO runs at 800 MHz, the top of
the 400 to 800 MHz range (ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK
PLL Timing), because that gives the finest phase step, 156.25 ps or 7.5
degrees of sram_clk. The divider and phase settings follow the formulas of the
ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide. The loop filter
attributes of both PLLs (ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are set to the values that the
ecppll tool of Project Trellis produces, because nextpnr writes 0 for them when
they are left unset. PLL A is placed in the upper left corner, next to the
ref_clk ball and bank 7.

tx_eclk passes the left edge clock bridge (ECLKBRIDGECS) on its way to bank 7.
Without the bridge nextpnr gives both left edge clocks index 0, and the two
left CLKDIVF, which must be fed from edge clocks of different index, cannot
both be routed (section 11.2).

Inside ``mapper_top`` the SRAM domain clock is the net ``sram_bus_clk`` and the
divided line receive clock is ``line_rx_sclk``, because ``sram_clk`` and
``line_rx_clk`` are pin names there. This document uses the clock names of the
table.

The gearing cells of each line bank are started by a sequence that runs on
ref_clk, because both the edge clock and the divided clock stop while it runs.
The sequence stops the bank's ECLKSYNCB, asserts and releases the CLKDIVF
reset, and restarts the edge clock, so every gearing cell of the bank sees its
first divided edge in the same edge clock cycle. Each step takes four ref_clk
cycles, and the whole sequence 20 cycles (0.8 us). The gearing cells are held
in reset with their divider (``tx_io_rst`` in bank 7, ``line_io_rst`` in bank
6). The transmit sequence runs once PLL A is locked, and the receive sequence
every time the line clock returns (section 2.3).

Core time is a free-running 32-bit count of core_clk cycles (``now``), kept in
the host interface and reset by rst_host only. A core reset therefore does not
restart it. It wraps every 34.36 s.

2.2 Crossings
-------------

Every signal that passes between two clock domains goes through one of the
structures in the following table. Nothing else crosses.

========================== ========================== =============================================================
From, to                   Signals                    Structure
========================== ========================== =============================================================
rx_clk[p], core_clk        receive FIFO entries       ``rx_fifo``, 512 x 72 asynchronous FIFO, Gray pointers through
                                                      two-register synchronizers, published write pointer stepping
                                                      one entry per rx_clk cycle up to the committed pointer
core_clk, sram_clk         commands and write data    asynchronous FIFO in ``sram_ctrl``, Gray pointers
sram_clk, core_clk         read codewords             asynchronous FIFO in ``sram_ctrl``, Gray pointers
sram_clk, core_clk         write acknowledges         Gray-coded count of driven data phases, two-register
                                                      synchronizer, differenced into ``wr_ack`` pulses
sram_clk, core_clk         efficiency counters        copy on request, request and answer through two-register
                                                      synchronizers
sram_clk, sram_rd_clk      write data, drive enable   sram_clk registers into the DQ I/O cells on sram_rd_clk,
                                                      7.03 ns later at a fixed phase of PLL B, timed as a
                                                      synchronous path
sram_rd_clk, sram_clk      captured read data         DQ input registers retimed on the falling edge of sram_clk,
                                                      4.22 ns after capture, then on its rising edge, timed as
                                                      synchronous paths
line_rx_clk, core_clk      payload words, markers     asynchronous FIFO, Gray pointers
line_rx_clk, core_clk      activity toggle            toggle every four cycles of the monitored clock, two-register
                                                      synchronizer
line_rx_clk, core_clk      in frame, RDI received     two-register synchronizers on levels
line_rx_clk, core_clk      receive counters, skew     copy taken at line word 500 of every line frame and held,
                                                      announced by a toggle through a two-register synchronizer
rx_clk[p], core_clk        activity toggle            as for line_rx_clk
rx_clk[p], core_clk        lost frame                 toggle per frame refused at its SFD, at least four rx_clk
                                                      cycles apart, two-register synchronizer (``rxq_lost``)
core_clk, tx_eclk          line transmit words        ODDRX2F fed from CLKDIVF and ECLKSYNCB of one edge clock
core_clk, tx_eclk90        forwarded clock pattern    constant 1010 into an ODDRX2F on tx_eclk90, no data changes
line_rx_eclk, line_rx_clk  line receive bits          IDDRX2F fed from ECLKSYNCB and CLKDIVF of one edge clock
core_clk, ref_clk          gearing start request      two-register synchronizer on a level
ref_clk, core_clk          gearing sequence done      two-register synchronizer on a level
ref_clk, edge clocks       ECLKSYNCB stop, CLKDIVF    registers on ref_clk, changed only while the edge clock is
                           and gearing cell resets    stopped by the same sequence
pins, core_clk             SPI, MDIO in, phy_int_n    two-register synchronizers, SPI oversampled at 12.5 x SCK
pins and PLLs, each domain reset_n, PLL lock          reset synchronizers, asynchronous assertion and synchronous
                                                      release through two registers
core_clk, other domains    soft reset bits            as resets, through the reset synchronizer of the domain
each side of a crossing    reset state of the other   two-register synchronizers on levels (joint FIFO resets,
                           side                       ``rxq_flush``, ``sram_ready``, RESET_STATUS)
========================== ========================== =============================================================

Each register-to-register crossing is of one of the kinds in the following
table, which also gives the bound that its routed delay must meet. The delay
of a path is the clock to output of its launching register, the routed nets
and cells at the maximum corner and the setup time of the capturing input.
The clock routes are left out of it, because the phase between two unrelated
clocks is arbitrary, except in the bus skew and in the phase kind.

======== =========================================================== ===============================================
Kind     Structure                                                   Bound
======== =========================================================== ===============================================
gray     Gray-coded pointer or count, one code per source cycle,     delay of every bit and skew across the bus, each
         register to register into a two-register synchronizer       below the smaller period of the two clocks
level    level or independent bits into a two-register synchronizer  delay below the smaller period
toggle   toggle into a two-register synchronizer                     delay below the smaller period
data     data held by the structure and loaded only after a          delay below two destination periods
         synchronized pointer, toggle or answer
phase    launch and capture on two outputs of PLL B                  delay with both clock routes below the time
                                                                     between the launch and capture edges
stopped  changed only while the destination clock is stopped         delay below 160 ns
reset    asynchronous assertion into a reset synchronizer, release   not bounded
         through its two registers
control  stop input of an ECLKSYNCB, which gates its edge clock      not bounded
ebr      block RAM written on one clock and read on the other        no routed path
======== =========================================================== ===============================================

The bus skew is the spread of the bits' arrival times at their first
synchronizer registers, with each launch and capture clock route included.
A Gray bus whose skew stays below the source period is sampled as a code
that the source held. The bound on the delay of each bit is stricter than
that rule needs and is kept from the first issue of this section. The data
bound follows from the FIFOs and copies. The write and its pointer or toggle
leave on one source edge, the first synchronizer register can take the new
value at the first destination edge after it, and the data register loads
two destination edges later. The stopped bound is the four ref_clk cycles
between the stop of the edge clock and a change of the divider or gearing
cell resets, and again before the restart. The phase bounds are 7.031 ns
from an sram_clk edge to the next sram_rd_clk edge and 4.219 ns from an
sram_rd_clk edge to the next falling edge of sram_clk (section 10.5). A
phase path must also hold against the capture edge before its launch, which
comes 0.468 and 3.280 ns earlier. Its earliest arrival (the launch clock
route, clock to output and nets at the minimum corner) must come after that
edge's latest capture clock route plus the hold time.

The crossings of the design are listed in the following table, with the
number of destination registers of each instance. ``constraints/crossings.txt``
lists the same crossings by their register names, and the register counts
must match. A register that synthesis renamed is listed there by the source
line of its always block.

======================= ========================= ================================ ================================ ======= =====
Crossing                From, to                  Source                           Destination                      Kind    Regs
======================= ========================= ================================ ================================ ======= =====
``rx_write_pointer``    rx_clk[p], core_clk       ``rx_fifo`` publish_gray         publish_meta                     gray    10
``rx_read_pointer``     core_clk, rx_clk[p]       ``rx_fifo`` rd_gray              rd_gray_meta                     gray    10
``rx_storage``          rx_clk[p], core_clk       ``rx_fifo`` mem, port A          mem, port B                      ebr     2
``rx_activity``         rx_clk[p], core_clk       monitor toggle_count[2]          toggle_to_core meta              toggle  1
``rx_lost``             rx_clk[p], core_clk       ``rx_fifo`` lost_toggle          lost_meta                        toggle  1
``rx_reset_state``      rx_clk[p], core_clk       rst_rx_n[p]                      ``host_if`` reset_sync_in meta   level   1
``rx_reset_to_core``    rx_clk[p], core_clk       rst_rx_n[p]                      ``rx_fifo`` rd_reset             reset   2
``rx_reset``            core_clk, rx_clk[p]       rx_clk_ok, soft reset, rst_core  rx_domain_reset, ``rx_fifo``     reset   4
                                                                                   wr_reset
``sram_command_write``  core_clk, sram_clk        ``cmd_fifo`` wr_gray             wr_gray_meta                     gray    5
``sram_command_read``   sram_clk, core_clk        ``cmd_fifo`` rd_gray             rd_gray_meta                     gray    5
``sram_command_data``   core_clk, sram_clk        ``cmd_fifo`` mem                 out_data                         data    93
``sram_read_write``     sram_clk, core_clk        ``read_fifo`` wr_gray            wr_gray_meta                     gray    6
``sram_read_read``      core_clk, sram_clk        ``read_fifo`` rd_gray            rd_gray_meta                     gray    6
``sram_read_data``      sram_clk, core_clk        ``read_fifo`` mem                out_data                         data    72
``sram_acknowledge``    sram_clk, core_clk        ``sram_ctrl`` ack_gray           ack_sync meta                    gray    8
``sram_count_request``  core_clk, sram_clk        capture_request                  request_sync meta                level   1
``sram_count_answer``   sram_clk, core_clk        capture_answer                   answer_sync meta                 level   1
``sram_counts``         sram_clk, core_clk        copy_cycles and the other copies ``queue_manager`` bus_rdata      data    32
``sram_core_ready``     sram_clk, core_clk        rst_sram_n                       core_reset_sync meta             level   1
``sram_queue_ready``    core_clk, sram_clk        rst_core                         sram_reset_sync meta             level   1
``sram_reset_state``    sram_clk, core_clk        rst_sram_n                       ``host_if`` reset_sync_in meta   level   1
``sram_reset_to_core``  sram_clk, core_clk        rst_sram_n                       ``cdc_fifo`` wr_reset            reset   2
``sram_reset``          core_clk, sram_clk        soft reset, rst_core             sram_reset, ``cdc_fifo``         reset   4
                                                                                   rd_reset
``sram_write_data``     sram_clk, sram_rd_clk     drive_data_1                     DQ output registers              phase   72
``sram_drive_enable``   sram_clk, sram_rd_clk     drive_1                          DQ tristate registers            phase   72
``sram_read_capture``   sram_rd_clk, sram_clk     DQ input registers               read_fall                        phase   72
``line_write_pointer``  line_rx_clk, core_clk     ``payload_fifo`` wr_gray         wr_gray_meta                     gray    4
``line_read_pointer``   core_clk, line_rx_clk     ``payload_fifo`` rd_gray         rd_gray_meta                     gray    4
``line_payload``        line_rx_clk, core_clk     ``payload_fifo`` mem             out_data                         data    74
``line_counter_toggle`` line_rx_clk, core_clk     copy_toggle                      status_sync meta[0]              toggle  1
``line_status``         line_rx_clk, core_clk     in_frame, rst_line_rx            status_sync meta[2:1]            level   2
``line_counters``       line_rx_clk, core_clk     copy                             copy_core                        data    226
``line_activity``       line_rx_clk, core_clk     monitor toggle_count[2]          toggle_to_core meta              toggle  1
``line_reset_state``    line_rx_clk, core_clk     rst_line_rx_n                    ``host_if`` reset_sync_in meta   level   1
``line_reset_to_core``  line_rx_clk, core_clk     rst_line_rx_n                    ``payload_fifo`` rd_reset        reset   2
``line_reset``          core_clk, line_rx_clk     line_clk_ok, soft reset,         line_rx_reset, ``payload_fifo``  reset   4
                                                  rst_core                         wr_reset
``gearing_request``     core_clk, ref_clk         line_request                     ref_sync meta                    level   1
``gearing_done``        ref_clk, core_clk         start_done[1]                    start_done_sync meta             level   1
``host_reset``          ref_clk, core_clk         start_done[0]                    host_reset                       reset   2
``tx_eclk_stop``        ref_clk, tx_eclk          eclk_stop[0]                     tx_eclk_sync STOP                control 1
``tx_eclk90_stop``      ref_clk, tx_eclk90        eclk_stop[0]                     tx_eclk90_sync STOP              control 1
``line_eclk_stop``      ref_clk, line_rx_eclk     eclk_stop[1]                     rx_eclk_sync STOP                control 1
``tx_divider_reset``    ref_clk, tx_eclk          tx_io_rst                        core_divider RST                 stopped 1
``tx_gearing_reset``    ref_clk, core_clk         tx_io_rst                        ODDRX2F LSR of bank 7            stopped 6
``line_divider_reset``  ref_clk, line_rx_eclk     line_io_rst                      line_divider RST                 stopped 1
``line_gearing_reset``  ref_clk, line_rx_clk      line_io_rst                      IDDRX2F LSR of bank 6            stopped 5
======================= ========================= ================================ ================================ ======= =====

Synthesis merges the read side reset synchronizer of the command FIFO with
the write side one of the read data FIFO, because both run on sram_clk from
the same joint reset, and likewise on core_clk. ``sram_reset`` and
``sram_reset_to_core`` therefore count one synchronizer pair where the RTL
has two.

``scripts/cdc_check.py`` runs after every place and route (``flow/pnr.sh``,
report ``cdc_report.txt``). It loads the routed design into nextpnr-ecp5,
follows every register input back through combinational cells to the
registers that launch it, and takes every path whose launch and capture
clocks differ as a crossing, together with every block RAM whose two ports
run on different clocks. It fails on a crossing that matches no entry of the
list, on a bound exceeded, on a phase path that does not hold, on a Gray path
through a combinational cell, on a register count that differs from the
list, on a list entry that matches nothing, and on a clock pair that nextpnr
reports as a cross-domain path with a longer delay than the check found. Register inputs fed only by pins
or PLL lock outputs are counted and not judged, so the pin synchronizers of
the first table are not bounded by the check. ``make check-cdc`` tries the
check on a small two-clock design (``tests/cases/cdc_pair.v``) with an
unlisted crossing, a distributed RAM read with an address from the other
clock, a Gray bit delayed through twenty gates, a register count, a bound and
an entry that do not fit, a line that does not parse and missing inputs, and
each of these fails the check. The small design has no clocks at a fixed
phase, so the phase rules have no case there. Their hold rule was seen to
fail once on the routed design with sram_rd_clk listed at 5.5 ns
(``runs/2026-12-21-crossings``). ``make check-constraints``
compares the names of the list with the rows of this section, and the
self-test shows that comparison failing on a copy of this document with one
row removed.

The routed figures of the committed seed are listed in the following table,
in ns, from ``make pnr-seeds`` at grade 8 on seed 1 of the tree of fd54717
(``runs/2026-12-23-pnr10``). Where a crossing has one instance per port the
worst instance is shown. Every crossing meets its bound on all four seeds of
that run, and no crossing path is left unlisted among the 1,095 that the
check found. The cross-domain delay that nextpnr gives for each of its 17
clock pairs is at most that of the check. The hold slack of the phase paths
is 1.28 ns for the write data, 2.36 ns for the drive enable and 3.91 ns for
the read capture. The smallest slack of the four seeds is 0.965 ns, that of
the drive enable on seed 4.

======================= ======= ======= ======== ========
Crossing                Delay   Skew    Bound    Slack
======================= ======= ======= ======== ========
``rx_write_pointer``    1.717   0.777   7.999    6.282
``rx_read_pointer``     1.437   0.673   7.999    6.562
``rx_storage``          \-      \-      \-       \-
``rx_activity``         1.124   \-      7.999    6.875
``rx_lost``             1.373   \-      7.999    6.626
``rx_reset_state``      1.840   \-      7.999    6.159
``rx_reset_to_core``    2.652   \-      \-       \-
``rx_reset``            3.822   \-      \-       \-
``sram_command_write``  1.169   0.527   7.499    6.330
``sram_command_read``   1.259   0.459   7.499    6.240
``sram_command_data``   0.835   \-      14.998   14.163
``sram_read_write``     1.373   0.734   7.499    6.126
``sram_read_read``      1.139   0.370   7.499    6.360
``sram_read_data``      2.184   \-      15.998   13.814
``sram_acknowledge``    1.351   0.580   7.499    6.148
``sram_count_request``  1.214   \-      7.499    6.285
``sram_count_answer``   0.927   \-      7.499    6.572
``sram_counts``         3.939   \-      15.998   12.059
``sram_core_ready``     3.222   \-      7.499    4.277
``sram_queue_ready``    4.045   \-      7.499    3.454
``sram_reset_state``    1.146   \-      7.499    6.353
``sram_reset_to_core``  3.949   \-      \-       \-
``sram_reset``          5.454   \-      \-       \-
``sram_write_data``     2.030   \-      7.031    5.001
``sram_drive_enable``   5.371   \-      7.031    1.660
``sram_read_capture``   1.818   \-      4.219    2.401
``line_write_pointer``  1.261   0.329   7.999    6.738
``line_read_pointer``   0.970   0.328   7.999    7.029
``line_payload``        0.835   \-      15.998   15.163
``line_counter_toggle`` 1.237   \-      7.999    6.762
``line_status``         3.152   \-      7.999    4.847
``line_counters``       1.922   \-      15.998   14.076
``line_activity``       0.912   \-      7.999    7.087
``line_reset_state``    1.168   \-      7.999    6.831
``line_reset_to_core``  2.320   \-      \-       \-
``line_reset``          5.165   \-      \-       \-
``gearing_request``     0.908   \-      7.999    7.091
``gearing_done``        0.931   \-      7.999    7.068
``host_reset``          1.758   \-      \-       \-
``tx_eclk_stop``        2.233   \-      \-       \-
``tx_eclk90_stop``      2.288   \-      \-       \-
``line_eclk_stop``      1.869   \-      \-       \-
``tx_divider_reset``    1.818   \-      160.000  158.182
``tx_gearing_reset``    2.001   \-      160.000  157.999
``line_divider_reset``  2.322   \-      160.000  157.678
``line_gearing_reset``  2.511   \-      160.000  157.489
======================= ======= ======= ======== ========

The check takes the global clock routes as nextpnr stores them, without the
spine and tap skew that nextpnr's device data leaves out (section 13.3). It
times the I/O register outputs at the larger of 0.50 ns, the figure that
nextpnr uses, and the Trellis database figure. Its cell delays come from the
Trellis timing database at the maximum corner, and a cell arc that the
database leaves out takes the slowest arc into the same output.

2.3 Resets
----------

Every domain has its own reset with asynchronous assertion and synchronous
release through two registers in that domain. The reset sources are the
``reset_n`` pin, PLL lock, the host's per-domain soft reset bits and, for the
receive domains, the clock activity monitors. The host interface and the clock
and reset control are reset only by ``reset_n``, PLL A lock and the end of the
transmit gearing sequence (core_clk does not run before it), so that a soft
reset of the core data path leaves the host in control.

=============== ================================================== =============================
Reset           Domain and logic                                   Sources
=============== ================================================== =============================
rst_host        host_if, clock_reset (core_clk)                    reset_n, PLL A lock, transmit
                                                                   gearing sequence running
rst_core        every data path unit on core_clk                   rst_host, soft reset bit
rst_sram        sram_ctrl (sram_clk)                               reset_n, PLL B lock, soft bit
rst_rx[p]       mac_rx and rx_fifo write side of port p            reset_n, soft bit, RXC lost
rst_line_rx     line_rx (line_rx_clk)                              reset_n, soft bit, clock lost,
                                                                   receive gearing sequence running
=============== ================================================== =============================

A crossing FIFO is reset as a whole while either side is in reset. Each side
sees the other side's reset through a synchronizer and holds its own pointers
at zero until both sides are out of reset. While in reset, a FIFO reports
empty to its reader and full to its writer, so no port accepts a transfer
while the logic behind it is in reset. A side reports empty or full in the
same cycle for its own reset and within three of its own cycles for a reset of
the other side. The first transfer after a release is
accepted at most three cycles of the slower clock after the later of the two
sides leaves reset. The crossing FIFOs behave as the following table shows.

=================== ================ ================ ====================================================
FIFO                Writer           Reader           Contents lost when either side is reset
=================== ================ ================ ====================================================
rx_fifo[p]          mac_rx[p]        ingress          complete and partial frames of port p
SRAM command        queue_manager    sram_ctrl        commands not yet issued on the SRAM bus
SRAM read data      sram_ctrl        queue_manager    codewords read but not yet taken
line receive        line_rx          demapper         payload words of the current line frame
=================== ================ ================ ====================================================

The core monitors each receive clock with an activity toggle that changes
every four cycles of that clock and reaches core_clk through a two-register
synchronizer. At 125 MHz the toggle changes every four core cycles, so the
synchronizer sees every change. A clock is declared lost when its toggle does
not change for 125 core cycles (the stop check), or when a rate window of 512
core cycles holds fewer than 64 changes (the rate check). The windows follow
one another without a gap and restart with the first change after a stop. A
lost clock holds its domain in reset until it has run for 1,024 core cycles in
two consecutive windows of at least 120 changes each, so that a restarting PHY
or framer clock settles before its logic runs. A returning line clock is then
taken through the receive gearing sequence of section 2.1 before rst_line_rx
is released.

The figures of the monitor are derived in the following table for a clock of
125 MHz +/-100 ppm against core_clk.

=========================== =================== ==========================================================
Figure                      Value               Derivation
=========================== =================== ==========================================================
changes per window          127 to 129          512 / 4 = 128, moved by 0.013 by the clock offset and by
                                                at most one change by the synchronizer
loss threshold              64 changes          half the nominal count, 62.5 MHz averaged over a window
release threshold           120 changes         117.2 MHz, 7 changes below the lowest nominal count
stop limit                  125 core cycles     1 us, about 31 toggle periods at 125 MHz
stopped clock declared lost at most 1.03 us     one toggle period (32 ns), the stop limit and the
                                                synchronizer
slow clock declared lost    at most 8.3 us      the window in which the rate falls can still reach 64
                                                changes, so the next one ends at most 1,024 core cycles
                                                after the fall, plus one toggle period and the
                                                synchronizer
25 MHz clock declared lost  2.6 to 6.7 us       a window in which the rate falls t core cycles after its
                                                start holds t / 4 + (512 - t) / 20 changes, fewer than
                                                64 for t below 192, so the loss comes 320 to 832 core
                                                cycles after the fall
release after a stop        1,024 core cycles   both windows start with the returning clock and are full
release after a slow clock  1,024 to 1,536 core the window in which the rate rises falls short of 120
                            cycles              changes
=========================== =================== ==========================================================

A gap in a running clock that is shorter than the stop limit leaves at least
387 core cycles of its window at full rate (96 changes), so it is never a
loss. The 0.48 us for which the receive gearing sequence stops the line edge
clock is such a gap. A clock between 62.5 and 117.2 MHz keeps its state, so it
is neither lost while it runs nor released while it is lost. A PHY that links
at 10 or 100 Mb/s runs RXC at 2.5 or 25 MHz, so its receive clock is declared
lost and the port receives nothing. At 2.5 MHz the toggle changes every 200
core cycles, and the stop check declares the loss first.

The host interface testbenches (tb/vhost/run.sh) measured the loss of a
stopped clock 0.96 to 1.03 us after its last edge and the release of a receive
domain 1,024 to 1,040 core cycles after the first returning edge, to which the
line domain adds the 0.9 us of its gearing sequence. The measured times of a
slow clock on commit d994f16 (clock bench of tb/vhost/run.sh) are listed in
the following table, from the change of rate.

=============================== ======== ===================== =================================
Clock                           Trials   Declared lost         Released after 125 MHz returned
=============================== ======== ===================== =================================
rx_clk[1] at 25 MHz             8        3.07 to 6.32 us       10.74 to 10.75 us
rx_clk[1] at 2.5 MHz            2        1.02 to 1.03 us       8.22 to 11.92 us
rx_clk[2] at 50 MHz             2        6.31 to 7.57 us       10.74 us
line_rx_clk at 25 MHz           2        4.36 to 5.40 us       10.12 to 10.13 us, with gearing
=============================== ======== ===================== =================================

An RXC at 75 MHz in the same bench was neither declared lost in 20 us of
running nor released in 20 us after a stop.

A reset of one domain alone has the effect listed in the following table. The
domain's ports accept nothing while it lasts.

=============== ===========================================================================================
Reset alone     Effect
=============== ===========================================================================================
rst_core        Every core unit returns to its reset state and every core table is cleared by a sweep of
                at most 4,098 cycles after the release. Queued frames are lost. The line transmitter sends
                all-zero words, so the far end declares out-of-frame and realigns after the release. The
                RGMII transmitters end a frame in progress with TX_CTL low, and the PHY sends it short. The
                receive FIFOs and the SRAM FIFOs are reset with it. The host interface stays in service.
rst_sram        The SRAM controller's queues are flushed while either domain is in reset, and its pins and
                turnaround state follow the SRAM domain alone, three sram_clk edges after the flush. A
                command already decided when rst_sram is asserted can still leave up to the fourth sram_clk
                edge after the assertion, the turnaround dummy write leaves at the fifth, and WE_N is held
                high from the sixth (45 ns), after which idle reads are issued. The write data phase of
                every write that left is completed, but its acknowledge is dropped, like every answer to a
                command issued before the reset. Its two FIFOs are reset. The queue manager answers each of
                its outstanding reads with the all-zero word, which decodes as uncorrectable and is
                counted, so a data word makes its frame errored and a descriptor stops its flow. Every
                frame whose writes are not all acknowledged is failed. Its flow is first stopped by a
                descriptor fill marked bad, and the frame is then committed, so the stopped flow discards
                and counts it. The rest of a frame cut by the reset is taken from the ingress unit and
                dropped. The queue manager issues no new SRAM command until this recovery has ended, and no
                SRAM write is issued from the sixth edge of the reset until its release. The queue manager
                takes no frame word meanwhile, so the ingress unit stops reading and the receive FIFOs can
                overflow (section 4.2). A frame in the card when the reset ends can leave late by up to the
                length of the reset.
rst_rx[p]       Port p's receiver and its receive FIFO are reset. A frame being received and the frames
                held in the FIFO are lost. They are not counted, except a frame whose status word the
                ingress unit had already read, which stays counted as good (section 9.8). The ingress unit
                learns of the reset from ``rxq_flush[p]``. If it was streaming an admitted frame from that
                FIFO, it still sends ceil(L / 8) words for the frame, the words read before the reset
                followed by zero words, so the ring stays consistent and the frame reaches its far end with
                a bad FCS. The other ports are not affected.
rst_line_rx     The line receiver and its FIFO are reset. line_ok falls, which raises the line alarm,
                squelches the drop direction and aborts the frame being written into an egress buffer
                (counted as a squelch discard). The held frames already committed leave at their own
                times (section 6.3). The local transmitter sends RDI. After the release the
                receiver realigns as in section 8.
rst_host        Every domain is reset, since rst_host is a source of rst_core and the other resets follow
                reset_n. Every register returns to its reset value.
=============== ===========================================================================================

3 Pins and Ports
================

The pin and bank plan is in section 11. The top level ``mapper_top`` has the
ports listed in the following table. A differential pair is one port, placed
on the true pin of the pair with an LVDS I/O type.

======================= ===== ========= ======================================
Port                    Width Direction Function
======================= ===== ========= ======================================
ref_clk                 1     in        25 MHz reference, PLL input
reset_n                 1     in        board reset
rgmii_rxc               4     in        receive clock of port p at bit p
rgmii_rx_ctl            4     in        RX_CTL of port p
rgmii_rxd               16    in        RXD of port p at bits 4p+3:4p
rgmii_txc               4     out       transmit clock of port p
rgmii_tx_ctl            4     out       TX_CTL of port p
rgmii_txd               16    out       TXD of port p at bits 4p+3:4p
phy_reset_n             4     out       PHY reset
phy_int_n               4     in        PHY interrupt
mdc                     1     out       MDIO clock
mdio                    1     inout     MDIO data
line_tx_data            5     out       LVDS data lanes to the framer
line_tx_clk             1     out       LVDS forwarded clock to the framer
line_rx_data            5     in        LVDS data lanes from the framer
line_rx_clk             1     in        LVDS forwarded clock from the framer
sram_dq                 72    inout     SRAM data and check bits
sram_a                  20    out       SRAM word address
sram_clk                1     out       SRAM clock
sram_we_n               1     out       SRAM write enable, pulled up on the board
spi_sck                 1     in        host SPI clock
spi_cs_n                1     in        host SPI select
spi_mosi                1     in        host SPI data in
spi_miso                1     out       host SPI data out, high impedance while deselected
host_irq_n              1     out       interrupt, open drain
status_led              2     out       line alarm and activity
======================= ===== ========= ======================================

These are 185 of the 205 user pins, counting each LVDS pair as two.

The output enable of ``spi_miso`` is taken straight from the ``spi_cs_n``
pin, without a register, so MISO is released as soon as the host deselects
the card. ``status_led[0]`` is lit while the line alarm is raised, and
``status_led[1]`` is lit for 2^22 core cycles (34 ms) after any frame word
passes a receive FIFO or an egress port, so a single frame is visible. Both are
active high (assumed board wiring).

4 Add Direction
===============

4.1 MAC receiver
----------------

RGMII receive data is captured with IDDRX1F on RXC. The PHY adds the RGMII
clock delay in both directions (assumed board setting), so RXC is used without
a delay element. Of each IDDRX1F pair, Q0 holds the half taken on the rising
edge and Q1 the half taken on the falling edge. The received byte is
{Q1, Q0} of the RXD pairs, DV is Q0 of RX_CTL and ER is Q0 xor Q1 of RX_CTL.

The receiver strips preamble and SFD, checks the FCS and the length, and
extracts the VLAN ID (TPID 0x8100 at bytes 12 and 13) and the DSCP of an IPv4
(EtherType 0x0800) or IPv6 (0x86DD) packet that follows the optional tag. A
frame is 64 to 1,522 bytes from destination address to FCS, for tagged and
untagged frames alike.

The receiver handles the edge cases listed in the following table.

================================================================== ================================================
Case                                                               Handling
================================================================== ================================================
none or any number of 0x55 bytes before the SFD                    the frame is received
ER asserted during the preamble                                    the frame is marked rx_error
bytes beyond byte 1,522                                            not written to the FIFO, the frame is marked
                                                                   oversize
SFD followed by the end of carrier                                 a runt of length 0
false carrier (RX_CTL low on the rising, high on the falling edge) not a frame, not counted
preamble without an SFD                                            not a frame, not counted
SFD in RXC cycle 2 or 3 after the previous frame's last data byte  the frame is dropped and counted nowhere, since
                                                                   no PHY sends so short a gap
no receive FIFO entry free for the status word                     the frame is not written and is counted as lost
                                                                   (section 4.2)
================================================================== ================================================

Bytes are packed little-endian into 64-bit words: the first byte of the
destination address is bits [7:0] of the first data word. The FCS is kept in
the frame and travels to the far-end port.

4.2 Receive FIFO
----------------

Each port has a 512 x 72 asynchronous FIFO from rx_clk[p] to core_clk with
Gray-coded pointers, and the FIFO owns every pointer. At the SFD the receiver
opens a frame, which reserves one entry for the status word. It writes the data
words behind it, and at the end of the frame it closes the frame with its
status word, which goes into the reserved entry. Only then does the committed
write pointer advance. The signals of this port are given in section 12.1.

The write pointer that crosses to the reader is published in steps of one
entry per rx_clk cycle until it reaches the committed pointer, because a Gray
value that jumps by more than one code can be sampled wrongly. After a commit
the status word of the frame becomes visible first, and its data entries
follow at one entry per rx_clk cycle. The reader can therefore see the status
word before all data entries are visible, and may then stall briefly inside
the frame.

A frame with any error flag is closed with drop, which rewinds the write
pointer to the entry after its status word, so it costs one entry. A data word
is written only while fewer than 509 entries are in use. The room flag is
registered, so this limit holds three entries back, and because the read side
prefetches into its output pipeline the FIFO still stores 510 entries. The
first data word refused for lack of room cuts the frame, which is then closed
with drop and marked with the overflow flag. The length field of a cut frame
is the full received length.

A frame is opened at its SFD only while an entry is free for its status word.
A frame that finds none is refused and leaves no entry. The writer then
toggles a lost-frame bit, which reaches core_clk through a two-register
synchronizer as ``rxq_lost``, and the ingress unit counts one lost frame per
toggle in ``FIFO_LOST``. Two SFDs are at least four rx_clk cycles apart, so the
synchronizer sees every toggle. A frame refused while either side of the FIFO
is in reset is not counted, and neither is a frame cut off by such a reset.

Against a reader that stays stalled, the FIFO stores whole frames until it is
full. It then cuts each frame that still finds an entry for its status word,
which keeps only that entry, and refuses the frames after the last one.
Every frame lost in a sustained overflow is therefore counted once, in
``FIFO_OVERFLOWS`` or in ``FIFO_LOST``. The port testbench (tb/vports/run.sh on
e05b669) sent 140 frames of 64 bytes against a stalled reader. The FIFO stored
57 whole frames, cut 2 and refused 81, and the reader saw exactly 81
``rxq_lost`` pulses.

Each entry is 72 bits, as the following table shows.

=========== =============================================================
Bits        Contents
=========== =============================================================
[71:70]     entry type: 2'b10 status word, 2'b00 data word, 2'b01 last data word
[69:67]     reserved, zero
[66:64]     data word: number of valid bytes minus one (7 except in the last word)
[63:0]      data word: frame bytes, little-endian; status word: fields below
=========== =============================================================

The status word fields are listed in the following table.

=========== =================== ============================================
Bits        Field               Meaning
=========== =================== ============================================
[10:0]      length              bytes received from DA to FCS (saturates at 2,047)
[11]        fcs_error           FCS mismatch
[12]        runt                length below 64
[13]        oversize            length above 1,522
[14]        rx_error            RX_ER asserted within the frame
[15]        overflow            receive FIFO full, frame cut
[16]        vlan_present        TPID 0x8100 at bytes 12 and 13
[28:17]     vid                 VLAN ID when vlan_present
[29]        dscp_valid          IPv4 or IPv6 header after the optional tag
[35:30]     dscp                DSCP when dscp_valid
[63:36]     reserved            zero
=========== =================== ============================================

4.3 Ingress and classifier
--------------------------

The ingress unit takes one complete frame at a time from the four receive
FIFOs in round-robin order. It counts errored frames per port from their
status words and discards them. For a good frame it looks up the port's VLAN
table with the VID, or the port's untagged entry for an untagged frame. An
entry either names a flow directly or selects one of 16 DSCP maps, which
gives the flow from the frame's DSCP (DSCP 0 for a frame that is not IP). A
frame whose entry or map entry is disabled is discarded and counted as
unclassified.

The classified frame is offered to the flow state engine as an admission
(flow, length, port). When admission accepts it, the ingress unit streams its
data words to the queue manager behind the descriptor. A dropped frame is
read out of the receive FIFO and discarded.

While the classifier tables are cleared after a core reset, a lookup finds a
disabled entry and the frame is counted as unclassified. A host access to a
VLAN or DSCP table waits for a cycle without a lookup, at most 2 cycles.

The ingress unit reads each frame as its status word and the data words that
the status word implies, ceil(L / 8) for a frame without an error flag and
none for a frame with one. The receiver writes exactly these entries for every
frame it closes, by the same rules. A refused frame leaves no entry, and a
reset of the FIFO clears both of its pointers together, so the first entry
after a reset is the status word of a frame opened after the release. The
ingress unit learns of the reset through ``rxq_flush`` within three cycles of
its start and then takes no more entries for the frames it holds, while an
entry of a new frame becomes visible no earlier than ten cycles after the
release. In normal operation every frame boundary thus falls where the
ingress unit expects it.

The ingress unit still checks the type of every entry it reads, so that a
fault in the stored entries, such as an upset in a block RAM, cannot lose the
boundary for good. The rules are listed in the following table.

======================== ===================== =============================================================
Entry read               Type expected         Action on another type
======================== ===================== =============================================================
at a frame boundary      status word           the entry is discarded, and entries are discarded at one per
                                               cycle until a status word comes
inside a frame           data word             the reads of the frame end, and its remaining words are sent
                                               as zero words
last word of a frame     last data word        the frame ends as stated, and the rest of it is discarded at
                                               the next boundary
======================== ===================== =============================================================

A status word read inside a frame is sent as a zero word, and its own frame is
lost, since its data words are discarded at the next boundary. Each such loss
of the boundary is counted once in the port's ``BOUNDARY_ERRORS``, however many
entries are discarded before the next status word. A frame finished with zero
words reaches the far end with a bad FCS. The port testbench (tb/vports/run.sh
on e05b669) read all four ports from scripted entries with the boundary lost in
four ways each. Every later frame was admitted whole, and each port counted
four boundary errors.

4.4 Flow state engine
---------------------

The flow state engine holds the per-flow state in tables of 1,024 entries and
processes one operation per cycle. The operations, their sources and their
effects are listed in the following table.

=============== ================================ ========================================================
Operation       Source                           Effect on the flow record
=============== ================================ ========================================================
refill          sweep counter, one flow at a     bucket gains I(k), capped at B; stale F is brought
                time, every flow per 2,048       forward (section 4.7)
                cycles
admission       ingress                          policer test and charge, ring space reservation
commit          queue manager, after the SRAM    frame becomes visible; installs the head or fills the
                acknowledges the frame's last    descriptor cache when every older frame is on chip
                word
grant           scheduler                        head leaves; next descriptor moves up; read request to
                                                 the queue manager, with a descriptor fetch if due
head update     engine's own sequencer after a   E, D and F of the new head; release to the scheduler
                grant, a commit or fill to a
                flow without a head, or a rate
                write
descriptor fill queue manager, SRAM read of a    descriptor enters the cache, or becomes the head of a
                fetched descriptor               flow without one; next fetch if due
host            host interface                   read or write of the record, rate write
=============== ================================ ========================================================

The flow record holds the fields listed in the following table. It is kept
in three tables: the configuration, the policer part and the queue part. The
host sets the configuration fields and reads every field except head_words,
fetch_ptr and fetching.

=============== ============= ======= ===============================================================
Field           Part          Bits    Meaning
=============== ============= ======= ===============================================================
enable          configuration 1       admissions accepted
port            configuration 2       destination port at the far end
k               configuration 9       rate step, 0 to 500 (0 admits nothing)
burst           configuration 20      B in bytes
window          configuration 12      release window W in units of 256 cycles
base            configuration 14      region base in units of 64 words
size            configuration 14      region size in units of 64 words (0 is no region)
level           policer       36      bucket level in 2^-16 bytes
finish          policer       52      F in 2^-20 cycles
stopped         queue         1       stopped by a descriptor error, cleared by a host write
eligible        queue         32      E of the waiting head
head            queue         2       0 none, 1 waiting for head update, 2 waiting in the scheduler
head_length     queue         11      L of the head
head_words      queue         8       words of the head frame, 1 + ceil(L / 8)
frames          queue         16      committed frames, head and cache included
pending         queue         8       admitted frames not yet committed
used            queue         20      reserved words in the region
write_ptr       queue         20      word offset of the next descriptor to reserve
read_ptr        queue         20      word offset of the head's descriptor
fetch_ptr       queue         20      word offset of the next descriptor to fetch
fetching        queue         1       a descriptor fetch is in flight
cache_count     queue         2       valid cache entries
cache           queue         2 x 43  length and time of the next two descriptors
=============== ============= ======= ===============================================================

Every operation behaves as if it were applied to the record whole in the cycle
it is issued, in issue order, and ``now`` of every operation is its issue
cycle. In its issue cycle an operation reads the configuration (72 bits), and
a host write writes it, so a rate write changes the rate seen by every
operation issued after it. Refills write only the policer part.

Refills take the even cycles and every other operation the odd cycles. The
operation of an odd cycle is chosen in the even cycle before it. An operation
on a flow that is refilled in the cycle before or after it waits for a later
odd cycle, so two operations on one flow never issue in adjacent cycles. The
record is read in age 3 and written back in age 8. An operation takes its
record from the operations two to five cycles older. The policer part of the
three oldest is merged in age 5 and that of the newest in age 6. The queue
part of the operations four and two cycles older is merged in age 5, the newer
one as it leaves its age 7. Compares and sums are formed in age 6 and selected
in age 7. The pipeline never stalls.

Each of the admission, commit, fill and grant ports has a one-entry request
register. Its ready is high while the register is empty or issues in that
cycle. A request is a candidate from the cycle after it is taken. Priority is
head update, host, fill, commit, grant, admission, among the candidates not
held by a refill neighbour. Head updates wait in a FIFO of four. A commit,
fill, grant or rate write holds one of four credits from its issue until its
age 7 triggers nothing, or until the head update it triggered issues. None of
them issues without a free credit. A descriptor fill marked bad stops a
running flow whether or not a fetch is outstanding, and any fill clears an
outstanding fetch. Clear stopped is decided at its own issue. A re-time takes
E = F as set by the rate write. Out of context the engine reaches 170.68,
181.00 and 165.95 MHz on seeds 1 to 3 (section 9.9).

The product P = (L + 20) x T(k) is formed in three LUT stages before the
record is read, from the operation's length and T(k), which the rate ROM
gives for the rate step of the configuration. The loop that closes on the
record therefore holds only one compare, one add and one select.

The head update sequencer holds one entry and issues the head update three
cycles after its trigger. A head update carries L and applies only if the
flow's head is still waiting for its update and has that length. The re-time
that follows a rate write applies only to a head in the scheduler with that
length. A grant to a flow whose head is not in the scheduler, and a fill that
is neither marked bad nor answers a fetch in flight, change nothing in the
record. Neither can occur while the scheduler and the queue manager work as
specified, so each is counted, in ``UNEXPECTED_GRANTS`` or
``UNEXPECTED_FILLS``, and raises the ``FLOW_UNEXPECTED`` interrupt source. The
counts are taken from the decisions of age 7 through two registers, outside
the loop that closes on the record. A fill marked bad is expected at any time
(section 2.3) and is not counted.

A host command that writes the record is carried out in two steps. The engine
first reads the record, and I(k) of the new k from the rate ROM, from which
the minimum burst follows. It then decides and issues the write. Admissions of
the flow wait meanwhile, so that the flow cannot become live between the
decision and the write. ``FLOW_TIME`` is the issue cycle of the operation that
applied the command. A command written while another one runs is refused with
cause 1.

4.5 Policer
-----------

The policer is a token bucket in layer 1 bytes with 16 fraction bits. Every
flow is refilled once in each sweep of 2,048 cycles (16.384 us). Flow f is
refilled in the cycles n with n mod 2,048 = 2f, and the refill takes the
pipeline in those cycles ahead of every other operation, so the other
operations use the odd cycles. A refill issued in cycle n applies before an
operation issued in cycle n + 1. A refill adds
I(k) = floor(k x 4.096 x 2^16 x (1 - 10^-5)), which is k x 2 Mb/s over one
sweep less 10 ppm, and caps the level at B x 2^16. The 10 ppm margin is
therefore taken from every refill, not by holding back a sweep. I(0) is zero,
so a flow with k = 0 gains nothing and every admission to it is a policer
drop, whatever its level.

The admission time A is the issue cycle of the admission, which is always
odd. A frame of length L conforms when the level holds at least
(L + 20) x 2^16, and the level is then reduced by that amount. A
non-conforming frame leaves the level unchanged, and so does a conforming
frame that is dropped for lack of ring space. A flow with 255 frames pending
counts as having no room. The level is kept across a rate write, so a new
rate applies from the flow's next refill.

A client must shape its traffic to the contract less the 10 ppm margin. A
client that sends at exactly k x 2 Mb/s runs 10 ppm above its policer, and at
k = 500 it loses a frame about every 1.25 s.

The burst size must be at least two maximum frames plus one refill,
B >= 3,084 + ceil(I(k) / 2^16) bytes, and at most 2^20 - 1 bytes. A burst write
below the minimum is raised to it.

The refill follows from the rate. At k x 2 Mb/s a flow earns k x 250,000 bytes
per second, which is k x 4.096 bytes in 16.384 us, or k x 268,435.456 units of
2^-16 byte. Less 10 ppm and rounded down, I(1) = 268,432 and
I(500) = 134,216,385, which needs 27 bits. Rounding down loses less than one
unit per sweep (0.93 bytes per second), so the margin actually taken is
slightly above 10 ppm at the lowest rates, as the following table shows.

======= ====================== =============================
k       Margin taken (ppm)     Shortfall per 100 ms (bytes)
======= ====================== =============================
1       12.9                   0.3
2       11.0                   0.6
10      10.3                   2.6
100     10.0                   25.0
250     10.0                   62.6
500     10.0                   125.1
======= ====================== =============================

Taking the margin from every refill keeps the level smooth. Withholding one
whole sweep in 100,000 instead would remove 4.1k bytes at once, enough at high
rates to make two consecutive frames of a flow sending at its contract
non-conforming.

The minimum burst has three parts. The bucket must hold one maximum frame
(1,542 bytes) to pass it at all. A refill arrives as a lump of up to 4.1k
bytes, and whatever exceeds B is lost, so one refill of headroom is needed for
a flow that sends at its contract to keep every token it earns. A client that
shapes whole frames to its contract can be up to one maximum frame ahead of
the fluid schedule when a frame arrives, which takes the second maximum frame.
The minimum burst is therefore B_min = 3,084 + ceil(I(k) / 2^16) bytes (5,132
bytes at k = 500), and a burst write below it is raised to it.

4.6 Queue manager and SRAM organisation
---------------------------------------

Each flow owns a ring in its own SRAM region. The host sets the region's base
and size in units of 64 words. A frame is stored as a descriptor word followed
by ceil(L / 8) data words, each word 64 data bits and 8 check bits of a (72,64)
Hsiao SECDED code. Word addresses advance by one and wrap from the last word of
the region to its first.

The descriptor word is laid out as the following table shows.

=========== =================== ============================================
Bits        Field               Meaning
=========== =================== ============================================
[7:0]       mark                8'hA7
[17:8]      flow                flow number
[28:18]     length              L, 64 to 1,522
[60:29]     time                admission time A, core time
[63:61]     check               XOR of the three 3-bit groups of length[8:0]
=========== =================== ============================================

Check bit j (codeword bit 64 + j) is the even parity of the data bits marked in
row cj of the check matrix below, inverted for j = 0 to 3. The stored check
bits are thus the parity XOR 8'h0F, so an all-zero or an all-one word decodes
as uncorrectable rather than as a valid codeword. Each data column has odd
weight. The data columns are the 56 columns of weight 3 in lexicographic order
followed by the 8 cyclic columns of weight 5 (rows j to j + 4 modulo 8), and
every row holds 26 data ones. The check matrix is listed in the following
table, in which the leftmost digit of a group is its lowest bit. The table is
printed by ``scripts/gen_secded.py --table``, which also writes
``rtl/secded72.v``.

========= ================================================================================
Check     Data bits 0 to 63 in groups of eight, then check bits 64 to 71
========= ================================================================================
c0        11111111 11111111 11111000 00000000 00000000 00000000 00000000 10001111 10000000
c1        11111100 00000000 00000111 11111111 11110000 00000000 00000000 11000111 01000000
c2        10000011 11100000 00000111 11000000 00001111 11111100 00000000 11100011 00100000
c3        01000010 00011110 00000100 00111100 00001111 00000011 11110000 11110001 00010000
c4        00100001 00010001 11000010 00100011 10001000 11100011 10001110 11111000 00001000
c5        00010000 10001001 00110001 00010010 01100100 10011010 01101101 01111100 00000100
c6        00001000 01000100 10101000 10001001 01010010 01010101 01011011 00111110 00000010
c7        00000100 00100010 01011000 01000100 10110001 00101100 10110111 00011111 00000001
========= ================================================================================

A descriptor is ill-formed when its mark, flow or check field is wrong or its
length is outside 64 to 1,522. An uncorrectable or ill-formed descriptor stops
the flow, discards its committed frames, counts them and raises the interrupt.
A head that already waits in the scheduler is kept and leaves on its grant,
which may already be on its way, so ``hd_remove`` is never sent. An
uncorrectable data word sets the frame's errored flag, which travels in the
line header.

Admission reserves 1 + ceil(L / 8) words. A frame has room when
used + 1 + ceil(L / 8) does not exceed the region size, so a ring fills to its
last word. Commit makes the frame visible to the scheduler only after the SRAM
controller has acknowledged the frame's last word. The next two descriptors of
every backlogged flow are held on chip in the flow record, so a grant installs
the next head within the flow state pipeline. A commit installs its frame on
chip, as the head or in the cache, only when every older committed frame of the
flow is already on chip and the cache has room. Otherwise the descriptor stays
in SRAM and is fetched in turn.

Descriptors are fetched one at a time from the flow's fetch pointer. A grant
reads the frame's data words, and when the flow holds more frames than the
head and the cache and no fetch is in flight, its read request also fetches
the descriptor at the fetch pointer. A fill that leaves room on chip while
further frames wait in SRAM issues the next fetch itself, as a fetch-only read
request (``rr_length`` = 0, ``rr_fetch`` = 1). A fill that reaches a flow
without a head installs the descriptor as the head and triggers its head
update.

The flow protocol relies on the queue manager serving the commands of a flow
in the order in which it receives them. A grant frees the frame's ring space
at once, so the descriptor write of a newly admitted frame waits until no
queued read request of the same flow has data words left to issue. A later
write therefore never overtakes a read of the same words. A read request keeps
the issue slot until its last word, and writes can then stall for about 400 to
500 cycles, inside the 15.5 us that the receive FIFOs absorb (section 9.2).
Reads are limited to 32 outstanding and to 512 data words reserved in the
queue manager's frame buffer, and fills to 16 reserved entries.

Every SRAM command passes through an 8-entry command queue whose output
register drives ``cmd_valid``, so ``cmd_valid`` never depends on
``cmd_ready`` and a command spends two cycles in the queue. A commit is
presented to the flow state engine only after the previous one has been
taken. The frame words leave the data buffer through a plain register and a
two-entry skid buffer, and the encapsulator registers every ``fw_*`` input,
so the frame word interface carries no logic between the two units. These
registers make the read path 5 cycles (40 ns) longer than a direct path.

The queue manager testbench (tb/qm/run.sh) offered frames on all four ports
with the line taking its full payload. The measured rates are listed in the
following table, in words per core cycle except the controller load, which is
in words per sram_clk cycle.

=========================================== =============== ===============
Figure                                      64-byte frames  1,522-byte frames
=========================================== =============== ===============
frame writes (data words)                   0.381           0.506
line reads, with no starved payload slot    0.310           0.310
SRAM controller load                        0.69            0.79
=========================================== =============== ===============

With 64-byte frames the writes amount to one frame every 21 cycles. A read
request of a 64-byte frame completed within 40 cycles.

4.7 Scheduler time
------------------

The scheduler keeps a fluid finish time F per flow in core cycles with 20
fraction bits (52 bits). T(k) = floor(2^20 x 500 x (1 + 10^-5) / k) is the
time per byte in units of 2^-20 core cycles, 29 bits wide at k = 1. T(k) is
rounded down so that the scheduler is never slower than the policer. T(0) is
taken as T(1), so the frames still queued when k is set to 0 drain at the
lowest rate. The rate ROM holds T(k) and I(k) in 512 entries of 57 bits,
because I(k) needs 28 bits in the entries above k = 500.

When a frame of length L with admission time A becomes head, the head update
computes

* E = max(F, A), the eligible time,
* D = E + (L + 20) x T(k), the deadline,
* F = D,
* R = max(E, D - W), the release time, where W is the flow's release window.

Comparisons of times are made modulo 2^32 on the integer part. A refill brings
F forward to ``now`` - 2^30 when it lies further back, so that a flow idle for
any time, past the wrap of core time, wakes with E = A.

A rate write rescales nothing in the policer and sets F to ``now``, its own
issue cycle. If the flow's head waits in the scheduler, the rate write also
issues a re-time, which times the head again with E = F at the new rate and
moves it in the calendars. A head still waiting for its head update needs no
re-time, because that update reads the new rate and the new F. Every deadline
computed after a rate write therefore lies at least (L + 20) x T(k) of the new
rate after the write, however long the head had waited before it.

Taking a grant voids every head of the flow that was sent before the grant,
whether it waits in the scheduler or is still in the engine's output stages.
A re-time that crosses a grant therefore never leaves an entry for a frame
that has already been granted.

At k = 500 the time per byte is one core cycle less 10 ppm, and
T(500) = 1,048,586. At k = 1, T(1) = 524,293,242, which needs 29 bits. Because
T(k) is rounded down, the scheduler's rate 2^20 / T(k) bytes per cycle is never
below the policer's rate I(k) / (2^16 x 2,048) at any k from 1 to 500. It
exceeds it by 0.003 to 2.9 ppm, so a saturated queue cannot grow without limit.
Rounded up, T(k) would make the scheduler the slower of the two, and a flow
fed at its contract would gain backlog for as long as it ran.

The release window W sets how early a head may leave. With W at least the
head's P = (L + 20) x T(k), R = E and the head may leave as soon as it is
eligible. With a small W the head is held until shortly before D. Section 9.5
derives the choice of W from the spread of departures and section 9.4 its cost
in lateness.

4.8 Slot scheduler
------------------

The scheduler is rate-controlled earliest-deadline-first in two levels. A head
waits in the eligibility calendar until its release time R and then joins the
deadline calendar of its destination port. Both calendars have a granularity
of 256 core cycles (2.048 us) and keep first-in first-out order within a
granule. A head is released at the first granule boundary at or after R. The
deadline order is floor(D / 256) and, within one value, the order of
insertion.

Heads arrive through a FIFO of 16 entries. A sequencer takes one head every
three cycles and places it in the eligibility calendar, or, when its release
granule has already opened, passes it to the deadline calendars. The
eligibility calendar has a fine wheel of 1,024 granules, which covers the
current slot of 512 granules and the next one, and a coarse wheel of 16
slots. A release granule more than 16 slots ahead is taken as the last
granule of the sixteenth slot. Each slot moves from the coarse wheel to the
fine wheel, one head at a time, before the release pointer reaches it.

Every list of the eligibility calendar is kept in arrival order with a record
of its first, second, last and second last flow. NEXT of a flow names the
flow two places behind it and PREV the flow one place before it, so a walk of
a list issues one NEXT read in every cycle although each read returns two
cycles later. At each granule boundary the list of the opening granule is
joined to a pending list in two or three cycles. A walk takes the pending
list whole when its own list ends, and sends one head per cycle, with its
port, D and L read from an entry table, to the deadline calendars. A head
whose release granule is open goes straight to the deadline calendars while
no walk runs, and behind the pending list otherwise, so heads reach the
deadline calendars in release order.

Each port has a deadline calendar of 4,096 granules. A granule holds a singly
linked list of flows with its first and last flow, and occupancy bits with a
summary of 64 words give the earliest occupied granule. A released head is
appended by a pipeline that takes one head in every cycle and never waits for
the grant side. The key floor(D / 256) is kept between 256 granules before
and 3,071 granules after the current one. The earliest occupied granule of a
port holds the port's candidate, its first flow. A head appended to an
earlier granule becomes the candidate once the current candidate has stood
for two cycles, so that the arbiter sees a stable candidate at least every
third cycle. Grants, and the searches for the next occupied granule after a
pop, run beside the append pipeline on their own RAM ports. Grants therefore
continue from the heads already in the deadline calendars while a release
runs, and a head that the walk has not yet reached can be passed by a later
deadline of its port.

The last of N heads released at one boundary reaches its deadline calendar at
most N + 12 cycles after the boundary, with the components in the following
table.

======================================================= ==========
Step                                                    Cycles
======================================================= ==========
scan due, registered from ``now``                       1
join of the opening granule's list to the pending list  2
walk takes the pending list                             1
first head sent                                         1
entry read and key window                               3
append pipeline to the calendar write                   4
head in the calendar, in the cycle after the write      1
each further head                                       1
======================================================= ==========

Three conditions add to the bound. An operation that the sequencer has
started finishes first, at most 11 cycles for a head that moves within the
eligibility calendar. Heads still in the release lists from earlier
boundaries go first, one cycle each. A re-time or removal of a head that is in
a release list or a deadline calendar stops the walk until the head is
unlinked, 15 to 25 cycles. With all 1,024 flows released in one granule the
last head reached its deadline calendar 1,036 cycles after the boundary in
tb/scheduler (``tb/scheduler/run.sh``, on 1fd4c99), with 64 grants made
meanwhile over four ports and 49 with all heads on one port.

Each destination port p has a guaranteed bucket filled at R_p, the sum of the
rate steps of its flows, and a cap bucket filled at k = 500. Both count layer
1 bytes with the same 10 ppm margin. In every core cycle the guaranteed bucket
gains 32 x I(R_p) and the cap bucket 32 x I(500), in units of 2^-32 byte. The
guaranteed bucket has a depth of 1,542 bytes and the cap bucket a depth of
3,084 bytes. The scheduler registers R_p on entry and multiplies a new value
out over 10 cycles, in which the guaranteed bucket does not fill. The held
fill is then added back at twice the rate, so from 25 cycles after a change
the bucket holds what it would have held at the new rate from the second
cycle after the change. A port booked to its full 1 Gb/s would otherwise lose cap fill in
every cycle in which its bucket sits full behind another port's frame, and it
could never catch up. The cap bucket is charged L + 20 for every grant towards
the port. Both buckets are charged in the cycle after the grant's
handshake. The guaranteed bucket is charged L + 20 only for a grant of the
first level below, and it never falls below -1,542 bytes.

When the encapsulator has room, the arbiter grants in two levels.

1. First level: the earliest deadline among the ports whose cap bucket is not
   negative and whose guaranteed bucket is not negative or whose earliest
   deadline has passed. The test uses the exact D of the first entry in the
   port's deadline calendar (D <= now).
2. Second level: if the first level has no candidate, the earliest deadline
   among the ports whose cap bucket is not negative.

A port with a small R_p would otherwise wait up to 1,542 / R_p after one
maximum frame before its next guaranteed grant, which is 3 ms at k = 2. The
passed-deadline term lets a due frame of such a port compete at the first
level, and charging only first-level grants keeps spare capacity that a port
used from costing it its guaranteed share later.

The guaranteed level exists because of the cap. A port whose contracts add up
to its full 1 Gb/s can never catch up once other ports with earlier deadlines
have taken its share of the line, since its cap allows no more than its
contract afterwards. Serving the guaranteed rates first gives every port its
share at every moment, and only spare line capacity follows the deadlines
alone. The lateness bound of this arbiter is derived in section 9.4.

4.9 Encapsulator
----------------

A granted frame is read into the frame FIFO and starts only when it is
complete, so it never underruns. The frames granted and not yet started hold
at most 384 encapsulated words (two maximum frames), and one grant is always
allowed when none is outstanding. Grants also stop at 64 frames outstanding,
a limit that frames of 64 bytes or more never reach within 384 words. A count
of two frames would leave the line idle while a maximum frame is read behind
two short ones, so a full-port flow of 64-byte frames falls behind. The encapsulator sends a header word followed
by the frame in ceil(L / 8) words, the last one padded with zero bytes, and an
idle word (all zero) when no complete frame is waiting.

The encapsulator relies on the queue manager to deliver exactly ceil(L / 8)
words between ``fw_first`` and ``fw_last``, and does not check the count. The
header carries its own CRC, but the payload words have no check of their own
on the line (section 9.8).

Every header carries a stamp, the time from the header's own departure to the
frame's deadline D (section 4.7) in units of 4 core cycles, which the far end
turns into a playout time (section 6.2). The stamp is

  stamp = floor((D - Ts) / 4),

where Ts is the core cycle in which the line transmitter forms the line word
that carries the header's first bit, the cycle after the header word is taken
(section 12.7). D - Ts is taken from the low 24 bits of both as a signed
value, so it cannot alias within 67 ms. When it lies outside -32,764 to
+32,764 cycles, the stamp is 14'h2000, the most negative code, which means out
of range. The range is about +/-262 us, and the resolution of 32 ns adds at
most 3 cycles of spread. No absolute time is carried, so no wrap of a counter
at either end can move a playout time.

The deadline of every grant is written into a FIFO of 64 entries at the grant
handshake (``gr_deadline``, section 12.6) and read when the encapsulator
starts the frame. Frames start in grant order and at most 64 grants are
outstanding, so deadlines and frames pair up. A frame started with the FIFO
empty pops nothing and carries the out-of-range code. The header on show is
rebuilt in every cycle by a free-running pipeline, with the stamp for a take
in that cycle, so the encapsulator needs no notice of the cycle in which the
mapper will take it. The fixed fields and their CRC are prepared once per
frame, and the stamp's share of the CRC is added in the pipeline, because the
CRC is linear.

The encapsulator testbench (tb/line/run.sh) checks the stamp of every header
against D and the take cycle, 414 headers under random ``pw_ready``, among
them headers taken in chosen cycles at D - Ts = +/-32,764, +/-32,765, 32,767,
+/-32,768, 0, -1, 3, -4, -5 and the two 24-bit extremes.

4.10 SRAM controller
--------------------

The SRAM controller (``sram_ctrl``) takes commands from the queue manager
through its command FIFO (16 entries) into a read queue and a write queue of
16 entries each, and issues one command in every sram_clk cycle. The chip
enables of the SRAM are tied, so every cycle carries a read, a write, an idle
read or a turnaround dummy write. An idle read keeps the address of the read
queue's head and is not counted as a read word.

The SRAM drives the bus in every cycle that is not a write, because its enables
and output enable are tied. An idle read therefore never frees the bus. Every
change between a read or idle cycle and a write cycle, in either direction,
takes one dummy write to word 20'hFFFFF with the DQ drivers off, which leaves
that cycle undriven by both sides. Without the dummy write, the SRAM and the
FPGA would drive the bus together for 1.3 to 2.9 ns at each change (section
10.5). The dummy write stores whatever the bus floats to, so no region may
contain word 20'hFFFFF (section 9.3).

The bus turns to a direction only when that direction has 8 commands queued,
when its head has waited 32 cycles, or when the head of the other direction
waits on it at an ordering barrier. The direction that holds the bus keeps it
until it has issued 8 words and the other direction qualifies, or until it has
nothing to issue. Because the words are counted from the registered issue, a
burst can run one word past 8.

The controller keeps the order rules listed in the following table.

============================================== =================================================
Commands                                       Order
============================================== =================================================
a read and an older write to the same word     the read waits until every write queued before
                                               it has issued
a write and an older read to the same word     the write waits until every read queued before
                                               it has issued
reads among themselves                         issued and answered in command order
writes among themselves                        issued and acknowledged (``wr_ack``) in order
commands to different words                    free between the two directions
============================================== =================================================

The command leaves the pin registers at sram_clk edge n, and the SRAM takes it
half a period later on its inverted clock. The SRAM takes write data at its
second edge after the command, and read data is valid at the same edge. Read
data is captured in the DQ I/O cells on sram_rd_clk and enters the sram_clk
domain at edge n + 4 (``READ_CYCLES`` = 4). ``wr_ack`` counts a write four
sram_clk edges after its command edge, once its data phase has been driven.
The queue manager keeps at most 32 reads outstanding, the depth of the read
data FIFO, so the controller never waits for room in it.

Every DQ I/O cell runs on sram_rd_clk, for its input, output and tristate
registers alike, because an ECP5 I/O cell has one clock for all three and
nextpnr refuses cells with mixed clocks. The write data and drive enable
therefore cross from sram_clk into sram_rd_clk at the DQ cells (section 2.2).
The address, WE_N and the SRAM clock (an ODDRX1F of sram_clk, inverted) stay
on sram_clk.

The efficiency measured by the SRAM testbench (tb/sram/run.sh, seed 1) is
listed in the following table. The offered load of the first row is a command
in 76 % of core cycles, 0.71 words per sram_clk cycle, so that row is limited
by the offered load and not by the controller.

=========================================================== ===================
Traffic                                                     Words per cycle
=========================================================== ===================
offered load, 62 % writes                                   0.706
saturated, 62 % writes                                      0.875
saturated, 20 % writes                                      0.892
required of the controller at the worst mix (section 9.1)   0.80
=========================================================== ===================


5 Line Format
=============

5.1 Line frame
--------------

The line runs five lanes at 500 Mb/s, 4 bits per lane in each core cycle,
which is one 20-bit line word per cycle. Bit 4l + i of a line word is lane l's
i-th bit on the wire (i = 0 first). A line frame is 1,000 line words (8 us).
Words 0 to 7 carry the overhead and words 8 to 999 carry 310 payload words of
64 bits. The payload is a bit stream in which payload bit 64w + b is bit b of
payload word w, and line word 8 + m carries payload bits 20m to 20m + 19 in
bit order.

On transmit, bit 4l + i of a line word drives input Di of lane l's ODDRX2F, so
D0 leaves first. On receive, Q0 of each IDDRX2F is the oldest bit.

5.2 Overhead
------------

Each lane sends a 32-bit overhead word in line words 0 to 7, four bits per
line word, least significant bit first (line word c carries bits 4c to 4c + 3).
The overhead word is laid out as the following table shows.

=========== =================== ============================================
Bits        Field               Meaning
=========== =================== ============================================
[15:0]      FAW                 frame alignment word 16'hF628
[18:16]     lane                lane number 0 to 4
[19]        RDI                 remote defect, tx_rdi of section 6.1 sampled at
                                the end of the previous line frame
[27:20]     BIP-8               even parity of the lane's previous line frame,
                                bit j covering the lane bits at positions p
                                with p mod 8 = j (p = 0 to 3,999 in wire order)
[31:28]     common nibble       lane 0 frame count [3:0], lane 1 frame count
                                [7:4], lane 2 FHO [3:0], lane 3 FHO [7:4],
                                lane 4 {3'b000, FHO[8]}
=========== =================== ============================================

The frame count increments by one per line frame and starts at 0 after a
reset. The BIP-8 sent in the first line frame after a reset is 0, because no
previous line frame exists. FHO, the first-header
offset, is the payload word offset (0 to 309) of the first word in this line
frame's payload that is a header or an idle word. Because an encapsulated frame
is at most 192 words, every payload holds such a word. The line transmitter
finds FHO in the payload stream itself. It counts ceil(L / 8) data words after
each header and none after an idle word, and the count left when a line
frame's payload starts is that frame's FHO.

5.3 Header and idle word
------------------------

The header word is laid out as the following table shows. The CRC-16 uses the
polynomial x^16 + x^12 + x^5 + 1, an initial value of 16'hFFFF, no final
inversion, and runs over header bits 16 to 63 from bit 63 down to bit 16.

=========== =================== ============================================
Bits        Field               Meaning
=========== =================== ============================================
[15:0]      crc                 CRC-16 over bits [63:16]
[25:16]     flow                flow number
[36:26]     length              L, 64 to 1,522
[48:37]     sequence            per-flow sequence number, 12 bits, from 0
                                after reset
[49]        errored             an uncorrectable SRAM error hit the frame
[63:50]     stamp               floor((D - Ts) / 4), 14-bit two's complement,
                                14'h2000 out of range (section 4.9)
=========== =================== ============================================

The idle word is all zero. It can never pass as a header, because the CRC of
all-zero fields with the initial value 16'hFFFF is not zero.

6 Drop Direction
================

6.1 Line receiver
-----------------

Each lane passes a DELAYG in ECLK_CENTERED mode and is captured by an IDDRX2F
on line_rx_eclk and line_rx_clk. The word alignment of each lane is a bit slip
in the fabric. In every cycle the receiver compares 19 bits, the FAW and the
lane number, at each of the four bit offsets of every lane. Every match is
queued, up to four candidates per lane. The head of a lane's queue is
confirmed when the same pattern returns at the same bit offset exactly one
line frame later. Otherwise it is dropped, and the next queued match becomes
the head. A confirmed head takes no more matches, and if it later fails, the
lane's queue is cleared.

Lane 0 is delayed by 16 line words and the other lanes by 9 to 23 words, so
every lane is aligned to lane 0 from 7 words early to 7 words late. This covers
a lane skew of at least 25 bits either way, and the line testbench
(tb/vline/run.sh) aligned skews from -29 to +30 bits. A confirmed lane outside
the deskew range clears the queues and restarts the search. In-frame is
declared only when the heads of all five lanes are confirmed and the deskewed
window matches at lane 0's expected position one line frame after its hit, so
the first FAW can never declare in-frame. A timeout of 1,100 cycles restarts
the search as a safety net only.

While in frame, the FAW and lane number of every lane are checked once per
line frame at the expected position. A check is errored when any lane's FAW or
lane number is wrong, so lanes that are swapped never align. The receiver
declares out-of-frame after four consecutive errored checks, and the search
then restarts in the next cycle with empty queues. Loss of clock is declared
by the clock monitor of line_rx_clk (section 2.3), and ``line_ok`` then falls
at once, without passing its output register. Either condition raises the line alarm and squelches the drop
direction. Section 8 gives the detection times and the recovery.

The BIP-8 of each lane is checked from the second complete line frame after
in-frame. The received RDI is the majority of the five lanes' RDI bits. The
receive counters are copied into the core domain at line word 500 of every
line frame, and they are cleared while the line receive domain is in reset.

The RDI bit sent by the local transmitter is

  tx_rdi = (TX_CONTROL[0] and not line_ok) or TX_CONTROL[1],

sampled once per line frame, at its last line word.

6.2 Demapper
------------

The demapper delineates frames from the FHO of the first line frame that
starts after in-frame, checks each header and looks up the flow in the
flow-to-port table. An all-zero word is an idle word. Any other word at a
frame boundary is a header. A header with a bad CRC counts as a header CRC
error, and a header with a good CRC but a length outside 64 to 1,522 counts as
a length error. Either drops delineation until the next FHO. The sequence
number is checked on every good header, including those of disabled flows and
of frames that are discarded.

The frame is written into its port's egress buffer and committed at its end.
The line cannot be held back, so the demapper starts a frame only if
``eg_free`` is at least ceil(L / 8) + 5 words: the frame, its descriptor word
and four words more, because ``eg_free`` lags the writes by up to 3 cycles. A
frame that does not meet this rule, or whose flow is disabled, is discarded
and counted.

The demapper knows the sender's time from the line itself. The transmitter
sends one line word per core cycle and the framer carries the line bit for
bit, so payload word w of a line frame was formed by the sender 8 + floor(64 w
/ 20) line words after the line frame began. The received time of that word is

  Tr(n, w) = 1,000 n + 8 + floor(64 w / 20)   modulo 2^18,

where 1,000 n is an 18-bit accumulator that advances by 1,000 at every line
frame (``dw_frame_start``) from an arbitrary origin, because a narrower frame
count would make the received time jump at its own wrap, and the offset
advances by 3, 3, 3, 3 and 4 words. The received time of a
header is Tr of its payload word, which is Ts plus a constant transit delay.
``sender_now``, the estimate of the sender's time that the four egress ports
share, is Tr + 1 in the cycle after a payload word is taken from the line
receive FIFO and advances by one in every cycle in between. It jitters with
the read timing of the FIFO by a few cycles. The playout time of a frame is

  Tp = Tr(header) + 4 stamp + H   modulo 2^18,

where H is ``HOLD_DELAY`` in core cycles. Since Tr(header) = Ts + transit,
Tp = D + transit + H in the sender's time, less (D - Ts) mod 4. A realignment
of the line moves the origin of n, so frames received after it have a new
transit (section 6.3).

H covers the lateness target and the receive path, as the following table
shows, so a frame that meets the target is complete in the egress buffer
before its playout time. H may be set up to 65,535 cycles, which keeps
Tp - ``sender_now`` inside the signed 18-bit range for every stamp in range.

======================================================================= =========
Term                                                                    Time
======================================================================= =========
lateness target at the last bit of the encapsulated frame on the line   50.0 us
receive path to the egress commit: lane deskew of up to 23 line words,  0.5 us
the line receive FIFO, the demapper stages and the commit
floor of the stamp and jitter of ``sender_now``                         0.1 us
margin                                                                  1.4 us
H, reset value of ``HOLD_DELAY`` (6,500 cycles)                         52.0 us
======================================================================= =========

Each flow has a hold bit in the flow-to-port table. The expected-sequence
table keeps, beside the 12-bit expected sequence number, one bit per flow, set
when a frame of the flow is written into its egress buffer with the hold bit
clear and cleared when one is written with it set, and 1 after a core reset.
A refused or cut frame leaves the bit as it was. A frame goes to its port with
the hold bit of its flow, and with the barrier bit when the hold bit is set
and this bit is 1. A held frame whose stamp is the out-of-range code is due at
once and counted in ``STAMP_RANGE_ERRORS``.

The line testbench (tb/line/run.sh) loops the line back with lane skew, line
clock loss and a bit slip. Between realignments Tp - H - D of the frames with
a stamp in range spread over at most four values, as the floor of the stamp
allows, and ``sender_now`` at a frame's first data word lay 6 to 7 cycles after
the received time of its header.

While ``line_ok`` is low, delineation continues and every frame is refused. A
frame being written when ``line_ok`` falls is cut with ``eg_abort``. Refused
and cut frames are both counted as squelch discards. Delineation restarts at
the first line frame start after ``line_ok`` returns.

A host access to the flow-to-port table uses a cycle with no word in the
lookup stage, so a lookup never meets a write and sees the whole old or the
whole new entry.

6.3 Egress port
---------------

Each egress port stores its frames in one circular buffer of 4,096 words of 72
bits (32 KiB of data). Frames are written in arrival order, each as a
descriptor word followed by ceil(L / 8) data words. The descriptor word holds
the length, the errored flag, whether the frame is held, Tp and the link to
the next frame of its queue. Frames can leave out of arrival order, so the
space of a sent frame is reclaimed only when every older frame has been sent.

The descriptor word is laid out as the following table shows. It is written
with the first word of the frame. The due time replaces Tp at the commit, and
the link is written later, each into its own 9-bit columns of the word.

=========== =================== ================================================
Bits        Field               Meaning
=========== =================== ================================================
[10:0]      length              L
[11]        errored             invert the FCS
[29:12]     due time            Tp (section 6.2), replaced at the commit by
                                the due time in the port's own time
[30]        due                 due at once: the stamp is out of range, or the
                                hold bit is clear
[31]        barrier             ``eg_barrier`` of the frame, with the hold bit set
[43:32]     arrival             arrival number of the frame at the port, modulo
                                4,096
[56:45]     link                descriptor of the next frame of the same queue
[57]        link valid          the link has been written
=========== =================== ================================================

A port has eleven queues. The shared queue holds the frames of flows without
the hold bit in arrival order. Ten held queues are bound to flows as frames
arrive: a held frame joins the queue bound to its flow, or binds a free queue
to it, and a queue is freed when it becomes empty. A frame whose hold bit is
clear but whose flow still has a bound queue joins that queue and is due at
once, so the flow's order is kept. If all ten held queues are bound to other
flows, a held frame goes to the shared queue as unheld and is counted in
``HOLD_QUEUE_FULL``. When a held frame is committed, its playout time is moved
into the port's own core time as Tp - sender_now + now, with the difference
read as a signed 18-bit value, and the frame is due from that cycle on. Once
due, a queue head stays due, so the wrap of the 18-bit time cannot make a late
frame look early. Because the due time is local, a frame already committed
keeps it whatever the line does afterwards.

When the MAC can start a frame after its gap, the port chooses as follows.

1. A shared queue head that has been passed over for 1,542 byte times
   starts.
2. Otherwise, if any held queue head is due, the due head with the earliest
   due time starts.
3. Otherwise the shared queue head, of length Ls, starts if no held queue head
   falls due within Ls + 20 - 32 byte times.

A held head with a barrier counts as neither due nor falling due until its
barrier clears. Rule 3 lets a shared frame delay a held frame by up to 32 byte
times, which covers the floor of the stamp and the jitter of sender_now, so
that on a fully booked port the shared frames fill the gaps between held
frames exactly. Four maximum frames of an unheld flow at k = 400 fill the
6,168 byte times between the maximum frames of a held flow at k = 100, for
example, and any idle time on such a port would be lost for good.

Every held head is judged in every cycle. On a free MAC the first preamble
byte of a held frame leaves the GMII output exactly 10 cycles after its due
time, the cycle in which sender_now, run on from the frame's last word,
reaches Tp. Rules 1 and 3 are counted with the same delay, so their
comparisons are exact in byte times.

A held frame therefore waits only for the frame already on the wire, for
other held frames due before it, for up to 32 byte times of a shared frame
and, after a shared frame has been passed over for a maximum frame time, for
that shared frame. Without such meetings a held flow leaves the port at a fixed
offset from its deadlines. The deferral limit keeps the shared queue served
when the gaps between held frames do not fit its frames.

A held frame whose Tp is already earlier than sender_now when its last word is
committed is due at once and counted in ``HELD_LATE``. A held frame with a
barrier does not start while the shared queue holds a frame that
arrived before it, so a flow whose hold bit is set under traffic is never
reordered. A change of the hold bit in either direction can move the flow by
up to H plus one frame time.

Space is reclaimed in arrival order. Frames of one queue are in arrival
order, so the oldest frame not yet sent is a queue head, the frame on the
MAC or a frame still in the commit steps, and the free pointer moves to the
oldest of these within 13 cycles of a change. The buffer must hold everything
that arrives while its oldest frame stays. A held frame of a flow at rate step k
arrives at the earliest P(k) = 1,542 / (k x 250,000) s before D, when it was
released at E on an idle line, and is due H after D. It can then wait for one
frame on the wire or one deferred shared frame and for one frame of each other
held flow due before it, and it occupies its space until its own last byte
has left. With n held flows on the port, the lowest of them at k_min, it stays
at most

  S = P(k_min) + H + (n + 1) x 12.34 us.

In that time the port receives at most 1 Gb/s plus the cap bucket depth
(3,084 bytes) and two frames closed up by the grant-ahead (3,084 bytes). A
frame takes no more buffer bytes than its L + 20 bytes of contract, so with the
waiting frame itself the need is 125 x S + 7,710 bytes (S in us), and S must
not exceed 200.4 us for the 32 KiB. The host sets the hold bit only where this
holds. With H at 52 us it allows up to six held flows at k >= 100 on one
port, or one held flow at k >= 50. A held flow at k = 50 beside a held flow at
k = 450 gives S = 212.4 us, 1.5 KB beyond the buffer in the worst coincidence
of bursts (section 9.7).

A queue stays bound to its flow until the flow's last queued frame has left,
up to H plus one frame time after the hold bit is cleared, so a host that
moves the hold from one flow to another on a port at the limit above waits
that long. A frame that finds the buffer full is dropped with an
``eg_overrun`` pulse and counted as a full discard.

A loss of the line does not move the held frames already committed, because
their due times are local. They leave at their own times while new frames are
refused as in section 6.2, and after realignment the frames that follow take
their playout times from the new received time. A reset of the line receive
domain alone acts in the same way, since ``line_ok`` falls with it. A reset of
rst_core clears the buffers and queues with the rest of the core.

The MAC transmitter starts only complete frames, sends 7 preamble bytes and
the SFD, the frame with its FCS, and keeps a gap of at least 12 bytes. The gap
is exactly 12 bytes when the next frame was complete at least 16 cycles before
the previous frame ended. An errored frame is sent with its FCS inverted. The
inversion needs a delay line of 4 bytes, which adds 4 cycles of latency. A
frame therefore takes exactly L + 20 byte times on the wire, the same count
the policer charges.

``eg_free`` is a
register and reads one word below the room of the previous cycle, so it
is never optimistic. It reads 4,095 on an empty buffer and 0 while the egress
port is in reset. The room check of a written word is registered too and is
up to three words short: a first word is written only while 4,092 words or
fewer were in use in the cycle before, any other word while 4,093 or fewer
were, and a frame started by the demapper's rule never meets this limit. A
frame that nevertheless finds no room is dropped with an ``eg_overrun`` pulse
and counted as a full discard. The high-water mark counts the words of the
frame being written, descriptors and frames sent but not yet reclaimed.

7 Host Interface
================

The SPI slave runs in mode 0 with SCK up to 10 MHz and is oversampled in the
core domain. A write is a command byte 8'h02, a 16-bit word address and 32
data bits. A read is a command byte 8'h03, a 16-bit word address, one dummy
byte and 32 data bits on MISO. All fields are sent most significant bit first.
A frame whose command byte is neither 8'h02 nor 8'h03 is ignored, and so is a
frame cut short by ``spi_cs_n`` before its last data bit (write) or its last
address bit (read). A read whose address is complete is carried out even if
its frame is then cut.
The register map and the indirect table access are given in the Mapper Card
Host Interface document.

The host interface turns each SPI access into a write or read strobe on the
register bus of section 12.11. Blocks 8'h01 to 8'h09 each have their own
strobes and share the address and write data. Counted from the clock edge that
samples the strobe, an acknowledge sampled at any of the following 64 edges
completes the access, and a later one is ignored. Blocks 8'h01 to 8'h08 are on
rst_core, and the host interface gives an immediate bus error for any access
to them while rst_core is asserted. The MDIO block (8'h09) is on rst_host with
the host interface itself.

The MDIO master stops MDC low between frames. The MDIO and PHY control
registers are given in the Mapper Card Host Interface document.

7.1 Rate change under traffic
-----------------------------

The host changes the rate of a live flow with the rate write command. A frame
conforms when it meets the contract in force at its admission. To move
capacity from flow a to flow b, the host proceeds as follows.

1. The client of flow a is brought down to its new rate.
2. The host writes the decrease of flow a and waits for the command to
   complete. The flow's k leaves its port_rate sum in the same operation.
3. The host writes the increase of flow b and waits for the command to
   complete.
4. The client of flow b may then send at its new rate.

An increase that would take a port above 500 steps or the line above 1,240 is
refused, so an increase written before its decrease is refused rather than
overbooking the line. No conforming frame is lost or reordered, for the
following reasons.

* The bucket level is kept across the write and the new refill applies from the
  flow's next sweep slot, at most 16.4 us later. A frame that conformed before
  the write still conforms, and a frame at the new rate finds at least the
  tokens it would have found under a steady contract, less one refill.
* The write changes only times. The frames already queued stay in the ring and
  are granted in ring order.
* After the write, the waiting head is re-timed with F = ``now`` (section
  4.7). Its new E is the write's issue cycle and its deadline follows at the
  new rate, after an increase and after a decrease alike. Were F kept at the
  head's E, the head would first wait out its finish time at the old rate
  after an increase (6.2 ms for a maximum frame at k = 1), and a head that
  had already waited longer than its new frame time would take a deadline
  before the write.
* After a decrease, the backlog admitted at the old rate drains at the new rate
  with deadlines computed at the new rate, so it is neither lost nor counted
  late. The flow's region must hold that backlog (section 9.3).
* The guaranteed buckets follow port_rate in the same operation, and writing
  the decrease first keeps every port_rate sum within its port at every moment.
* A burst below the minimum for the new k is raised with the write.

8 Line Alarm and Recovery
=========================

The add direction runs on core_clk, which PLL A derives from ref_clk, so a
fault on the framer's side never stops policing, queueing, scheduling or line
transmission. The line alarm is the inverse of ``line_ok``. The detection times
are derived in the following table, counted from the moment the fault begins.

=============================== ================================================ =============
Fault                           Detection                                        Alarm within
=============================== ================================================ =============
line clock stops                the last toggle change comes up to one toggle    1.03 us
                                period (four line clocks) before the clock
                                stops, then 125 core cycles without a change
                                and a two-register synchronizer, and line_ok
                                falls without its output register
line clock below 62.5 MHz       the window in which the rate falls can still     8.3 us
                                pass the rate check, the next one ends at most
                                1,024 core cycles after the fall, plus one
                                toggle period and the synchronizer, and line_ok
                                falls without its output register
alignment lost, clock running   the next FAW check is at most one line frame     32.3 us
                                (8 us) away, three more errored checks follow at
                                8 us intervals, plus the 16-word deskew delay,
                                the receive pipeline and the synchronizer of
                                in-frame (0.3 us in all)
=============================== ================================================ =============

Every time lies well inside the 100 us that the requirements allow. When the
alarm rises, the demapper aborts the frame being written into an egress buffer
and discards every payload word until the line is in frame again, and each cut
frame is counted as a squelch discard. The held frames already in the egress
buffers leave at their own times (section 6.3). The transmitter sets RDI in the next
overhead it sends while ``TX_CONTROL[0]`` is set (section 6.1), and the
interrupt source LINE_ALARM_SET is raised.

The receiver realigns without host action. The following table derives the
recovery time after the framer's clock returns. The receiver searches the
four bit offsets of a lane in parallel, so the first FAW of every lane is found
within one line frame. In frame is declared when every head is confirmed and
the window matches at lane 0's expected position, and the alarm is released
after the deskew delay, the receive pipeline and the synchronizer of
in-frame.

============================================================== =============
Step                                                           Time
============================================================== =============
clock monitor sees 1,024 core cycles at full rate              8.2 us
receive gearing sequence, synchronizers, reset release         0.9 us
first FAW found and queued on every lane                       8.0 us
every head confirmed one line frame later, in frame declared   8.0 us
lane 0 deskew (16 words), receive pipeline, synchronizer       0.3 us
total to the release of the alarm                              25.4 us
first line frame start after in frame, delivery resumes        8.0 us
total to delivery                                              33.4 us
============================================================== =============

A line clock that returns to full rate from a slow rate without stopping can
lose one more window (4.1 us) in the first step. After a loss of alignment
with the clock running, the first two steps do not apply, the alarm is
released within 16.3 us and delivery resumes within 24.3 us of a clean line.

The toggle period can only shorten the detection, because the last toggle
change comes before the last clock edge. Section 2.3 gives the detection
measured by the host interface testbenches.

The line testbench (tb/vline/run.sh) measured the times listed in the
following table on the line receiver alone, which has no gearing sequence.

============================================================== ====================================
Event                                                          Measured
============================================================== ====================================
first FAW at the pins to in frame, 16 phases                   8.235 to 8.247 us
clean line to in frame, one false FAW pattern in the payload   at most 11.44 us (25 cases), against
                                                               two line frames plus 0.25 us
line clock returned to alarm released, 300 trials              16.54 us minimum, 20.75 us median,
                                                               24.50 us maximum, against 24.5 us
                                                               derived without the gearing step
alignment lost to alarm raised                                 32.244 us
line clock stopped to alarm raised                             at most 1.024 us
============================================================== ====================================

9 Budgets
=========

9.1 SRAM bandwidth
------------------

A frame of length L is stored as 1 + ceil(L / 8) words and occupies L + 20
byte times on its port, so a port at 1 Gb/s writes
125 x 10^6 x (1 + ceil(L / 8)) / (L + 20) words per second. The ratio is
largest for lengths just above a multiple of 8 near the maximum. Over every L
from 64 to 1,522 the worst is L = 1,521 (192 words per 1,541 byte times), with
L = 1,513 within 0.01 %. Minimum frames give less (9 words per 84 byte times).
The data words of a frame are read once by its grant and its descriptor once
by a fetch, which is exactly the number of words the frame takes on the line
with its header, so the reads never exceed the line payload of 310 words per
1,000 core cycles. The peak load is listed in the following table.

=========================================== ====================== ==============
Traffic                                     Words per second       Basis
=========================================== ====================== ==============
writes, four ports at 1 Gb/s, L = 1,521     62.30 M                4 x 125 M x 192 / 1,541
writes, four ports, L = 64                  53.57 M                4 x 125 M x 9 / 84
reads, full line payload                    38.75 M                125 M x 310 / 1,000
peak total                                  101.05 M               75.8 % of 133.33 M
=========================================== ====================== ==============

The sustained load is lower, because admitted traffic never exceeds the line
and 5 Gb/s of writes and reads is 78.1 M words per second (58.6 %). The
policers admit bursts at the peak, however, so the controller must reach the
peak. It groups at least eight words per direction between bus turnarounds
and spends one dummy write cycle on each turnaround (section 4.10). The worst
steady alternation, eight reads and eight writes, moves 16 words in 18 cycles,
an efficiency of 88.9 %. This is above the 80 % required of the controller and
above the 75.8 % peak. The SRAM testbench measured 87.5 % saturated with 62 %
writes, the peak mix, and 89.2 % with 20 % writes (section 4.10). With the
queue manager in front of the controller, the load reached 0.79 words per
sram_clk cycle with maximum frames on all four ports and the full line
(section 4.6).

9.2 Buffers
-----------

Each buffer is sized from its worst arrival, as the following table shows.

============== ============= ================================================================== ============= =========
Buffer         Size (words)  Worst arrival                                                      Need (words)  Margin
============== ============= ================================================================== ============= =========
receive FIFO   512 x 72      one complete maximum frame (192 entries) waiting while the ingress   269           1.9 x
                             serves the other three ports (3 x 200 cycles), during which the
                             port delivers 600 bytes (75 words), and 2 entries never filled
frame FIFO     512 x 72      the frame on the line and the next granted frame complete (384),   384 + 128     see text
                             the following granted frame filling as the first drains
egress buffer  4,096 x 72    the oldest frame, held, staying S = 200.4 us, the limit of the     4,096         1.0 x
                             host rule, with 1 Gb/s of arrivals behind it, the cap bucket
                             depth (3,084 bytes), two frames closed up by the sending frame
                             FIFO (3,084 bytes) and the waiting frame (section 6.3)
============== ============= ================================================================== ============= =========

The receive FIFO stores at most 510 entries (section 4.2), so 2 of its 512
entries are never filled. Its 243 spare entries absorb 15.5 us of write stall
from the queue manager at 1 Gb/s.

The frame FIFO can be asked to hold the frame on the line and two granted
frames, 576 words of maximum frames, which is more than 512. The queue manager
is then held by ``fw_ready`` and the third frame completes while the first
drains. The first frame takes 619 cycles to drain, while the 192 reads need
at most 2.7 us (338 cycles) with the writes at their peak of 62.3 M words per
second, so the line never waits. The FIFO adds at most two frames ahead
of any frame, 9.9 us, which the latency budget carries.

Without held frames the egress buffer needs 964 words: the cap bucket depth
and overshoot above 1 Gb/s (3,084 bytes), two frames closed up by the sending
frame FIFO (3,084 bytes) and one frame being written (1,542 bytes). It does
not gain over time from the clock offset between the two ends. The near cap
bucket passes 1 Gb/s less 10 ppm on a clock at most 9.2 ppm
faster than the far MAC's, so arrivals stay 0.8 ppm below the far MAC's drain
of exactly L + 20 byte times per frame.

9.3 SRAM regions
----------------

The host divides the 1M words of SRAM into one region per flow, in units of 64
words (16,384 units). No region may contain word 20'hFFFFF, the target of the
turnaround dummy write (section 4.10), so unit 16,383 must stay unused and
16,383 units are available. A flow's ring must hold what its policer can admit
and the scheduler has not yet sent, plus the frames admitted but not
committed. The policer admits at most B beyond the scheduler's rate, the
scheduler can fall up to 50 us behind at r = k x 250,000 bytes per second
(12.5k bytes), and a frame needs at most 192 / 1,541 words per layer 1 byte,
just below 1/8. A region is therefore sized as

  size >= ceil(((B + 12.5k) / 8 + 384) / 64) units.

The term 384 covers two maximum frames in the write path. A frame that finds
no room in its ring is dropped and counted as buffer dropped. For example,
1,024 flows at k = 1 with the minimum burst of 3,088 bytes need 13 units each
(13,312 units in all), and one k = 500 flow with a 64 KiB burst needs 147
units.

9.4 Lateness and latency
------------------------

A conforming frame meets the latency target when the last bit of its
encapsulated form leaves the line output no later than D + 50 us, where D is
the deadline of section 4.7, the time by which the flow's rate has sent it.
Lateness is measured this way in the model. The top-level testbench measures
it at the deframer output of its line loopback, so its figures read up to one
line frame plus the loop delay high.

The target is read at the line output of the sending card, for every flow. A
flow with the hold bit is delayed at the far end by design. Its frame starts
at the far egress port at its playout time, D + H plus the transit of the
line, and its last byte leaves L + 7 byte times later, so with ``HOLD_DELAY``
at its reset value a maximum frame leaves the far port 64.2 us plus the
transit after D (section 9.5 adds the spread). This delay is not counted
against the latency target.

The line serves at least C = 2,480 layer 1 bytes per 1,000 cycles (310 MB/s),
because an encapsulated frame of at most L + 15 bytes stands for L + 20 bytes of
contract. A head released at R = D - w, with w = min(W, P), adds at most
L1 - r x w bytes to the demand that falls due within any interval, compared
with the fluid schedule, where L1 = L + 20 and r is the flow's rate. Summed
over the flows, this excess is X. The contracts add up to no more than the
line, so plain earliest-deadline-first service completes every frame within
(X + blocking) / C of its deadline.

The two-level arbiter departs from plain earliest-deadline-first service in
two ways. A port whose guaranteed credit is negative competes at the first
level only once the deadline of its first entry has passed. From its deadline
on, such a frame ranks ahead of every frame not yet due, so it waits only for
due frames with earlier deadlines and for the frames already granted, which
the terms below count. The cap bucket, on the other hand, holds every port to
1 Gb/s, so a port booked to its full rate can never make up service that it
has once lost. Its guaranteed credit must therefore survive the time the port
waits behind the frames granted ahead and behind earlier deadlines. The bound
assumes that the guaranteed bucket keeps up to three maximum frames (4,626
bytes) while the port has a head in its deadline calendar, which the RTL does
not yet do (section 9.7).

The terms of the bound are listed in the following table. The release windows
are those recommended in section 9.5, with which only flows at k >= 250 have
W < P, and at most four such flows fit on the line.

================================ =============================================================== ==========
Term                             Derivation                                                      Bound
================================ =============================================================== ==========
deadline granule                 FIFO order within 256 cycles                                    2.05 us
release granule                  a head is released up to 256 cycles after R                     2.05 us
release pipeline                 the heads of one granule reach their deadline calendars one     8.80 us
                                 per cycle, all 1,024 within 1,100 cycles of the boundary
blocking and grant-ahead         the frame on the line and two granted ahead, each at most       14.87 us
                                 192 words at 310 words per 1,000 cycles (619 cycles)
early release excess X / C       at most 4 x (1,542 - 0.5 x 1,792) = 2,584 bytes, at k = 250     8.34 us
SRAM read start                  first word of a frame not hidden by grant-ahead (assumed)       1.00 us
mapper, gearbox and pins         overhead words and output pipeline                              0.50 us
credit term                      a frame without credit competes from its deadline on            0
bound                                                                                            37.61 us
================================ =============================================================== ==========

The bound leaves 12.4 us of the 50 us target. The credit term of the earlier
derivation, max(0, Pbar_p - P) with Pbar_p the port's average frame time,
assumed that a frame of a port without credit waits until the credit is
repaid, and it reached 2.92 ms for a port with two k = 1 flows of 1,522 and
64-byte frames and 1.23 ms for a k = 400 flow beside 100 flows at k = 1. The
passed-deadline test ends that wait at the frame's own deadline. The term is
zero under two conditions, which are checked by the measurements below and
not proven in closed form. First, the frames that ports with credit are
granted while a frame of a port without credit is not yet due delay the due
frames by no more than the early release and blocking terms. Second, no port
booked to 1 Gb/s waits with credit for longer than the credit limit allows,
3,084 byte times beyond one frame. With no limit at all, the highest credit
of a waiting port was 4,084 bytes in the first five cases below and 32 of the
variants that follow them (a run on 7819d91 with the limit removed, not
committed). A port that
loses credit beyond the limit stays late by that amount for as long as it
stays fully booked, because its cap allows no catching up.

The scheduler reference measured the lateness listed in the following table
(``make -C model figures`` on ccf96ae, and the same figures on 9aa6caf). It
assumes an SRAM read latency of 40 cycles, reads at 0.5 word per cycle, a
commit 40 cycles after a frame's last word, the recommended release windows,
grant-ahead of 384 words, a cap bucket two frames deep and the slowest release
pipeline the rule allows, with the first head of a granule 76 cycles after its
boundary. The first column keeps the guaranteed credit at one frame, as the
RTL does (section 4.8), and the second keeps it up to 4,626 bytes while the
port waits, as the bound assumes. The last two rows are the credit cases
above, on a fully booked line whose other ports carry backlogged flows of
maximum frames.

====================================================================== ================ ================
Case                                                                   Credit at one    Credit kept
                                                                       frame            while waiting
====================================================================== ================ ================
500, 240 and one flow on three ports as above, port 2 first            13.9 us          14.0 us
the same, port 0 first                                                 14.1 us          14.1 us
the same with the k = 500 flow at 64-byte frames, port 2 first         96.4 us          14.2 us
the same, port 0 first                                                 99.3 us          15.0 us
the same with the k = 500 flow at 700-byte frames, port 2 first        205.0 us         11.2 us
three ports booked by slow flows                                       -6.9 us          -6.9 us
every port booked to k = 310, mixed lengths, two-frame bursts          13.3 us          13.3 us
two k = 1 flows of 1,522 and 64-byte frames on one port, the other     15.6 us          15.6 us
ports at k = 500, 500 and 238
a k = 400 flow beside 100 flows at k = 1 on one port, the other ports  20.5 us          20.5 us
at k = 500 and 240
====================================================================== ================ ================

The short-frame flow of the third row is at most 19.4 us late under either
rule. The late frames of the first column are port 0's slow flows, whose
lateness grows by about 4,200 cycles with every 6.17 ms period of their
traffic. Port 0 is booked to 1 Gb/s. Its credit reaches the one-frame depth
while it waits behind the grant-ahead words, which hold about fifteen granted
64-byte frames and a frame of port 2, and in the first column the credit it
cannot take is dropped. The earlier reference (instant release, on 2cb0b56,
with counters added for the run and not committed) dropped 17,403 bytes of
port 0's credit over the run, and the cap fill that port 0 then lost,
12,778 bytes, equals its final lateness of 96.1 us. In the same runs a cap
bucket of 6,168 bytes left 16 us of it and a grant-ahead of 600 words made it
207 us, so neither is the cause. In the credit cases the 64-byte flow is
served from spare capacity and leaves up to 309.9 us before its deadline, and
the k = 400 flow is the latest flow of its case. Section 13.2 gives the
lateness measured by the top-level testbench.

The same reference ran 256 variants of the first row with the three ports'
frame lengths drawn from 64, 200, 700 and 1,522 bytes (and 1,300 to 1,521
bytes for ports 0 and 2), port 0's flows at k = 1, 2 or 5 and reads at 2 or 3
cycles per word (``scheduler_runs --stress`` on d158803, and the same on
9aa6caf). With the credit kept while a port waits, no variant was later than
17.2 us. With the credit at one frame, 54 variants exceeded 50 us, the worst
at 1,383 us.

9.5 Delivered rate over 100 ms
------------------------------

The delivered rate is measured on a line loopback, with the card's line output
connected to its own line input or to a second card. For one flow whose client
offers at least its contract without pause, every frame of the flow is counted
whole, as L + 20 bytes, at the core cycle in which its last byte (the end of
the FCS) leaves the egress MAC of the drop direction. A window is any interval
of 100 ms (12,500,000 core cycles) that lies within one period of constant
contract and constant hold bit at the far end, starting no earlier than the
flow's first departure. Since the count changes only at departures, windows
that start at a departure and windows that end just before one cover every
case. The window error is the count minus the contract, k x 25,000 bytes, and
the target is an error of at most 1,542 bytes either way.

A change of the hold bit moves the flow's departures by up to H plus one frame
time (section 6.3), about 170 us (2.1 KB) at k = 50 and 55 us (6.9 KB) for a
flow alone on its port at k = 500. A window across the change therefore
misses by more than one frame, and it is left out of the target as a window
across a rate change is.

Three terms make up the error. The rate margin m is what the departure rate
falls short of the contract over a window. A steady flow leaves at its
policer's rate, I(k) / 2^27 bytes per cycle, which is 10 ppm below the
contract and, because T(k) is rounded down, never above the rate of the
deadline spacing (section 4.7). The card's clock may also run up to 4.6 ppm
slow against the clock that measures the window, so m reaches 14.6 ppm of the
contract, 182.6 bytes at k = 500. Counting whole frames can add or remove up
to one frame. Finally, the departures do not keep a fixed offset from the
fluid schedule. A frame of a flow without the hold bit leaves between w before
its deadline and the lateness bound of section 9.4 after it, and the far end
adds up to V of egress queueing. A window that opens at the earliest offset
and closes at the latest loses r x S bytes, where S = w + 37.6 us + V and r is
the flow's rate. V is 24.7 us (3,084 bytes at 1 Gb/s) on a port shared with
other flows and zero for a flow alone on its port, which is always the case
at k = 500. The worst error is therefore 1,542 + m + r x S bytes short or
1,542 + r x S - m bytes over.

The release window trades these terms against lateness. A window W >= P
releases at E and makes r x w one whole frame at any k, because r x P = L1. A
smaller W removes part of that frame but adds L1 - r x w to X, so every
frame on the line becomes later by that amount over C. A small W also clumps
slow flows whose deadlines coincide, such as 100 flows at k = 2 woken
together, which with W = 0 arrive as 154 KB due at once and are up to 497 us
late. The recommended windows in units of 256 cycles are therefore
W = ceil(3,012 / k) for k < 250, which releases every frame at E, and
W = ceil(1,506 / k) for k >= 250, which halves the spread of the few fast
flows at a cost of 8.3 us in the lateness budget. The resulting bounds for a
flow without the hold bit are listed in the following table.

======= =========== ===== ============ ============== ============ =============
k       Contract    W     m (bytes)    r x w (bytes)  r x (37.6    Worst short
        (bytes)                                       us + V)      (bytes)
======= =========== ===== ============ ============== ============ =============
1       25,000      3012  0.4          1,542          16           3,100
2       50,000      1506  0.8          1,542          31           3,116
10      250,000     302   3.7          1,542          156          3,243
100     2,500,000   31    36.5         1,542          1,558        4,678
250     6,250,000   7     91.3         896            3,894        6,423
500     12,500,000  4     182.6        1,024          4,700        7,449
======= =========== ===== ============ ============== ============ =============

The worst case exceeds one frame at every k, so the literal target is not
guaranteed by the arithmetic for a flow without the hold bit. A flow with the
hold bit leaves the far egress port at D + H plus the receive path, less the
stamp's floor of up to 3 cycles (section 5.3), whatever its lateness at the
sender, as long as that lateness stays below H. Alone on its port its spread S
is then 24 ns. Beside unheld traffic a held frame can also wait for up to 32
byte times of a shared frame under the third selection rule of section 6.3,
and for a whole shared frame that has reached the deferral limit. A shared
frame reaches that limit only where a gap between held frames is shorter than
a maximum frame time (1,542 byte times). The frames of one flow fall due at
least one frame time at its rate apart, so a held flow of maximum frames at
k <= 250 leaves gaps of at least 1,542 byte times, its S is at most 35 cycles
(0.28 us) and r x S stays below 18 bytes. A held flow with shorter gaps, such
as one of 64-byte frames, can wait for a whole shared frame, so S = 12.36 us,
r x S is about 155, 309 and 773 bytes at k = 50, 100 and 250, and the worst
case becomes 1,542 + m + r x S short, or 2,406 bytes at k = 250. The held
frames of other flows due before a held frame add to its wait in the same
way. A held flow whose playout times meet no other frame keeps a steady
offset.

With zero spread, the window holds floor(n) or ceil(n) frames, where n is
12,500,000 cycles times the departure rate over L1. The margin makes
n x L1 < c, so a window is never more than one frame over, and its worst
phase is c - floor(n) x L1 short, which is m plus the fraction of n times
L1. At k = 500 with 1,522-byte frames n is 8,106.237 with the clock 4.6 ppm
slow, and the window is at most 548 bytes short and 994 bytes over. At
k = 494 with 1,522-byte frames, n is 8,008.999 at the policer's rate and
8,008.962 with the clock 4.6 ppm slow, so the worst phase holds 8,008 frames,
12,348,336 bytes, 1,664 bytes short. A pair of k and L misses in this way when
the fraction of n times L1 exceeds 1,542 - m, which needs a large L1 and a
fraction close to one.

The model scans every k from 1 to 500 and every L from 64 to 1,522 for such
pairs (``model/tools/window_scan.cpp``, whose listing ``model/window_scan.txt``
is generated by ``make -C model window-scan`` and checked against a fresh scan
by ``make test-model``). The scan on ccf96ae lists 1,864 pairs, all with
L >= 1,348 and k >= 29. Of these, 843 miss on a nominal clock too, and 1,760
also miss with departures at the deadline spacing (L + 20) x T(k) instead of
the policer's rate. The worst pairs are listed in the following table.

======= ======= ============= ========== ============ ============
k       L       Frames per    Fewest     Margin m     Short
                window        frames     (bytes)      (bytes)
======= ======= ============= ========== ============ ============
460     1,517   7,481.9987    7,481      168.0        1,703
483     1,518   7,850.9907    7,850      176.4        1,700
471     1,520   7,645.9922    7,645      172.0        1,700
471     1,509   7,700.9994    7,700      172.0        1,700
480     1,522   7,781.9875    7,781      175.2        1,698
494     1,522   8,008.9622    8,008      180.3        1,664
489     1,522   7,927.8998    7,927      178.5        1,566
======= ======= ============= ========== ============ ============

The measurement assumes a client that shapes to its contract less the 10 ppm
margin. A client that sends at exactly k x 2 Mb/s gains on its policer, and at
k = 500 it loses a frame about every 1.25 s (section 4.5).

The scheduler reference (``make -C model figures`` on 9aa6caf) measured the
window error over 100 ms windows in runs of 350 ms. The flow sent at its
contract or at 1 Gb/s with 1,522-byte frames unless stated, while the other
traffic on its port (at the rest of the port's rate) and on two more ports
switched between idle and 1 Gb/s every 50 ms. The flow was measured without
the hold bit, with it under the selection rule of section 6.3, and with it
under the rule before, in which a shared frame needed Ls + 32 byte times
before the next held frame fell due and a shared frame at the deferral limit
waited while a held frame was due. Each entry is the range over the four runs
of its row (two sources, and maximum or 64-byte frames on the second port).
The results are listed in the following table.

========================== ==================== ======================= =======================
Flow                       Without hold (bytes) Held (bytes)            Held, rule before
                                                                        (bytes)
========================== ==================== ======================= =======================
k = 2                      -656 to +886         -656 to +886            -656 to +886
k = 10                     -196 to +1,346       -196 to +1,346          -196 to +1,346
k = 100                    -1,960 to +1,124     -418 to +1,124          1,879 to 2,317 frames
                                                                        dropped
k = 250                    -1,816 to +1,268     -274 to +1,268          -274 to +1,268
k = 500                    -2,090 to +994       -548 to +994            -548 to +994
k = 500, 700-byte frames   -2,240 to +640       -800 to -80             -800 to -80
k = 500, 64-byte frames    -1,724 to +40        -128 to -44             -128 to -44
========================== ==================== ======================= =======================

The hold bit at k = 2 and 10 lies outside the host rule of section 6.3. A
frame released at E reaches the far end more than the stamp's range before D,
so every frame carries the out-of-range code, is due at once and leaves as it
would without the hold bit. At k = 500 the held flow is alone on its port and
meets the target with the zero-spread figures above. Under the rule of
section 6.3 the spread of the held departures against D stayed below 0.05 us
in every run at k = 100, 250 and 500.

At k = 100 and 250 the held flow shares its port with an unheld flow at the
rest of the port's rate, so the port is booked to 1 Gb/s. Every gap between
held frames then takes whole shared maximum frames within the 32 byte times of
the third selection rule, four in the gaps of 6,168 byte times at k = 100 and
one in the gaps of 1,542 at k = 250, so nothing is dropped and the window
stays within one frame. Runs of 6 ms from cold (``scheduler_runs --held`` on
9aa6caf, part of ``make test-model``) give the same result for held k = 100
beside unheld k = 400, held k = 50 beside unheld k = 450, held k = 250 beside
unheld k = 250 or k = 10 and held k = 500 alone. Nothing is dropped, and every
held frame leaves 0 to 3 cycles ahead of D + H plus the receive path, by the
floor of its stamp. Under the rule before, at k = 100 the look-ahead admitted
three shared frames to each gap, and the fourth was passed over until its
deferral limit ended just as the next held frame fell due. The port then idled
for 1,541 of every 7,710 byte times and the unheld flow overflowed the buffer,
and the 6 ms runs of the first two pairs dropped 79 and 31 frames (a run with
the rule before as the default, not committed). At k = 250 the same rule
started each shared frame only at its deferral limit, after the next held
frame, and the held departures spread by 12.3 us, one shared frame.

9.6 Resources
-------------

The device has 208 EBR blocks (DP16KD, 18 Kbit) and about 84,000 LUTs. The
following table sets the storage of each unit against the requirements'
budget. A 1,024-entry table uses DP16KD blocks as 1,024 x 18, a 4,096-entry
table as 4,096 x 4 and a 512-entry FIFO as 512 x 36.

============================================ ======== ======================================================== ========
Unit (budget row)                            Budget   Storage (EBR blocks)                                     Blocks
============================================ ======== ======================================================== ========
RGMII MAC with FIFOs and counters (4)        8        receive FIFO 512 x 72 (2 per port)                       8
Parser and flow classifier (4)               16       VLAN table 4,096 x 12 (3 per port), DSCP maps            13
                                                      1,024 x 11 (1)
Policer and per-flow statistics              20       configuration 1,024 x 72 (4), policer part of the        24
                                                      record 1,024 x 88 (5), rate ROM 512 x 57 (2),
                                                      statistics 1,024 x 224 (13)
Queue manager, SRAM controller, SECDED       24       queue part of the record 1,024 x 247 (14), queue         17
                                                      manager buffers (3), command FIFOs 8 x 93 and 16 x
                                                      93 and read FIFO 32 x 72 in distributed RAM (0)
Slot scheduler and container mapper          20       eligibility and deadline calendars, entry table (42)     42
Encapsulator                                 6        frame FIFO 512 x 72 (2), deadline FIFO 64 x 24 (1),      4
                                                      sequence table 1,024 x 12 (1)
LVDS line transmit and receive (2)           8        line receive FIFO 512 x 74 (3)                           3
Demapper and egress buffers (4)              32       egress buffer 4,096 x 72 (16 per port), flow-to-port     66
                                                      1,024 x 4 and expected sequence 1,024 x 13 (2)
Host registers, clock and reset control      2        registers in flip-flops                                  0
total                                        136                                                               177
============================================ ======== ======================================================== ========

The blocks of the flow state engine (25), the statistics (13) and the queue
manager (3) are those of their out-of-context runs (section 9.9), and the
calendars are still an estimate. Two rows exceed their budget, the policer and
statistics by four blocks and the demapper and egress buffers by 34, because
each port keeps its held frames in a 32 KiB buffer (section 6.3), and the
scheduler by 22, because its deadline calendars keep the first and last flow
of every granule of every port for the release pipeline (section 4.8). The
total of the table is 177 blocks, 41 above the budget and 31 under the
device; synthesis of 1376584 gives 174. Synthesis of the whole
design (``make synth``) gives the figures in the following table, before and
after the held queues and the stamp.

=========================== ================ ================
Cell                        2cb0b56          71a724f
=========================== ================ ================
LUT4                        25,838           34,553
CCU2C                       4,167            5,316
TRELLIS_FF                  28,526           37,444
DP16KD                      118              151
=========================== ================ ================

Packing 71a724f for the device (``make pack``) gives 49,714 logic cells (59 %
of the device), 37,207 flip-flops and 151 of the 208 DP16KD. Packing was not
run on 2cb0b56.

The LUT budget of the requirements is listed in the following table with the largest
contributors of each unit. These are planning figures, and the out-of-context
synthesis of each unit replaces them.

============================================ ======== =====================================================================
Unit (budget row)                            LUTs     Largest contributors
============================================ ======== =====================================================================
RGMII MAC with FIFOs and counters (4)        8,000    CRC-32 over bytes, parser, counters of 32 and 48 bits, Gray pointers
Parser and flow classifier (4)               5,200    round-robin over four FIFOs, table lookup, admission handshake
Policer and per-flow statistics              4,500    record bypass from four operations, (L + 20) x T(k) in LUTs, 52-bit
                                                      and 36-bit adders, statistics adders
Queue manager, SRAM controller, SECDED       7,000    SECDED encoder and decoder, ring address arithmetic, SRAM FIFOs
Slot scheduler and container mapper          8,000    calendar search per port, port buckets, two-level arbiter, gearbox
Encapsulator                                 3,500    CRC-16 over 48 bits, frame FIFO control
LVDS line transmit and receive (2)           5,000    FAW search over four offsets per lane, deskew, BIP-8, gearboxes
Demapper and egress buffers (4)              7,200    header checks, egress buffer control, queue state and playout
                                                      scan, MAC transmitters, counters
Host registers, clock and reset control      2,000    SPI slave, register decode, MDIO master, reset synchronizers
total                                        50,400   60 % of the device
============================================ ======== =====================================================================

The multiplier budget is zero, so the product (L + 20) x T(k), 11 by 29 bits,
is built in LUTs, and the flow state engine uses no MULT18X18D. Out of context
the flow state engine and the statistics take 6,027 LUT4 together
(section 9.9), above the 4,500 of their row, and the four egress ports and the
demapper 15,292 logic cells, above the 7,200 of theirs (section 9.7).

9.7 Figures not met
-------------------

The arithmetic of this section, the models, the testbenches and the
place-and-route runs leave the following gaps, each with its cause. Every
target stays as stated. Every failing case is also listed with its cause in
``tests/known_misses.txt``.

* The 100 ms window. For a flow without the hold bit the worst-case error
  derived in section 9.5 is above one maximum frame at every rate, from
  3,100 bytes at k = 1 to 7,449 bytes at k = 500. Counting whole frames can
  take one frame, the margin takes up to 182.6 bytes at k = 500, and the
  spread of departures adds r x S. The release window cannot close the gap at
  low rates without breaking the latency bound, because W below P for many
  slow flows adds up to one frame per flow to X. The scheduler reference
  measured errors beyond one frame at k = 100, 250 and 500 and at k = 500
  with 700 and 64-byte frames (section 9.5). With the hold bit the window
  is met. The full-length run (``make long-window`` on 0c98611, every 100 ms
  window that starts in the first 150 ms and ends by the flow's last
  departure, the hold bit set at k = 100 to 500) measured the errors in the
  following table, the same as the reference model's on the same traffic at
  every rate (section 13.4). Without the hold bit, on 9ef0692, the card and
  the model gave -1,960, -1,816 and -2,090 bytes at k = 100, 250 and 500.
  The arithmetic of section 9.5 still allows 2,406 bytes short for a held
  k = 250 flow whose gaps are too short for a shared frame, such as a flow of
  64-byte frames, and no window run has measured such a flow beside shared
  traffic.

  ===== ======== ================ ===================== ======================
  k     Frames   Window positions Card (bytes)          Reference model (bytes)
  ===== ======== ================ ===================== ======================
  2     81       192              -656 to +886          -656 to +886
  10    405      968              -196 to +1,346        -196 to +1,346
  100   4,053    9,719            -418 to +1,124        -418 to +1,124
  250   10,132   24,303           -274 to +1,268        -274 to +1,268
  500   20,265   48,611           -548 to +994          -548 to +994
  ===== ======== ================ ===================== ======================

  At k = 494 the card's window error is -3,206 to +1,420 bytes and the
  reference model's -1,664 to +1,420 on the same traffic (837c9fd). The
  held flow's departures spread by 12.3 us behind deferred frames of the
  unheld k = 6 flow on its port, in the card and in the model alike. Why the
  card's worst window holds one frame fewer than the model's was not
  analysed.

* The 100 ms window with no spread. Even a flow whose departures keep a
  steady offset misses for 1,864 pairs of k and L, all with L >= 1,348
  (``model/window_scan.txt``, section 9.5). The worst is k = 460 with
  1,517-byte frames, 1,703 bytes short, and k = 494 with 1,522-byte frames is
  1,664 bytes short. The hold bit cannot help these pairs.
* Two held flows beyond the stay rule. A held flow at k = 50 beside a held
  flow at k = 450 exceeds the stay rule of section 6.3 by 1.5 KB in the worst
  coincidence of bursts. The reference model's case of that pair, with the
  k = 50 flow sending from idle for 2.4 ms in every 5.6 ms (unit test
  held_flow_keeps_steady_offset, on 2ebded8), dropped nothing, its buffer
  reached 3,072 of 4,096 words, and the k = 450 flow left up to 1,371 cycles
  after its playout times behind frames of the other flow. The case does not
  construct the worst coincidence, and no window run has measured the pair.
* The port arbiter's credit rule of section 9.4 in the RTL. The scheduler
  reference meets the lateness bound in every case of section 9.4 with the
  guaranteed credit kept while a port waits (``make -C model figures`` on
  ccf96ae, and the same figures on 9aa6caf). With the credit held at one
  frame, the rule the RTL scheduler still implements on 1376584, frames of
  that table are up to 205 us late. The top-level case top_short_frames_full_port, 0.89 ms of the
  96 us case's traffic, passes with 19.5 us worst lateness on 9ef0692, which
  does not reach the reference's worst phase.
* The full-length run of review finding 6 (``make long-port-starvation``,
  on 0c98611). Every arrangement keeps every port within the bound of
  28.81 us at the line pins, the k = 500 flow at 13.56 to 14.16 us, except
  port 0 of the repeated arrangement, whose slow flows are up to 32.50 us
  late. The reference model, which keeps the guaranteed credit while a port
  waits, leaves every frame of that port at least 63.45 us early on the same
  traffic, so the RTL's one-frame credit above is the likely cause. On
  9ef0692, before the release pipeline, the aligned arrangement left the
  k = 500 flow 83.1 us late.
* The egress offset run (``make long-egress-offset``) resolves about 1.5 ppm
  over 38 ms, so it cannot show the 0.8 ppm margin of section 9.2 itself,
  and it shows the finding's 0.5 s fill only by extrapolation.
* The scheduler with the release pipeline misses its out-of-context target.
  The runs of its own development on versions close to 1376584 reached
  118.8 to 132.4 MHz at grade 8 against 167 MHz (flow/ooc_sched.sh). The
  scheduler of 9ef0692, without the pipeline, reached
  166.31, 162.47 and 166.92 MHz. The flow state engine misses the target on
  two of nine seeds, 165.95 and 158.13 MHz on f68606e (section 9.9).
* Closure at grade 8. The tenth full place and route (runs/2026-12-23-pnr10,
  the tree of fd54717) reaches 111.53, 82.06, 112.99 and 116.33 MHz on
  core_clk on seeds 1 to 4, where 185 of the 246 endpoints after 7.6 ns on
  seed 4 are in the scheduler, most of them fed by the deadline calendar's
  choice of a better candidate. Every other clock meets on every seed. The
  ninth run (the RTL of 1376584) reached 104.69 to 113.57 MHz. The seventh
  run (runs/2026-12-21-pnr7, 9ef0692), before the release pipeline and the
  held queues, met every clock and hold on seeds 1, 2 and 4.
* Speed grade 7. On the netlist of the tenth run core_clk reaches 92.80 MHz
  on seed 1 and every other clock meets. On the netlist of the seventh run
  (9ef0692) it reached 103.83 and 111.74 MHz on seeds 1 and 2.
* Speed grade 7 out of context. The encapsulator reaches 154.1 MHz and the
  demapper 165.5 MHz on seed 1 against the 166.7 MHz target (section 9.9).
  On an earlier version of the encapsulator with the same prefetch the
  critical path ran from ``pw_ready`` through the prefetch slot select into
  the word registers and was 78 % routing. The egress port reaches
  142.7 and 143.0 MHz on seeds 2 and 3.
* Out of context the egress ports and the demapper take 4 x 3,206 + 2,468 =
  15,292 logic cells against the 7,200 LUTs of their row in the
  requirements' budget (section 9.6). Most of the port's logic is the state
  of its eleven queues, their selection and the read and write pipelines of
  the buffer. With the revised selection and local due times (559bd35) the
  port takes 5,162 logic cells and reaches 160.2 and 165.5 MHz on two seeds
  against 167 MHz; the third seed was not routed within 20 minutes. Its
  worst path runs from the registered start through a queue's pop into its
  count and the head fetch request.
* The re-time of a head against a stream of grants. In the top-level case
  top_cov_retime_crossing a re-time of a head that the release walk has
  just read waits for its unlink in the deadline calendar while forty heads
  released at one boundary are granted, and the flow is granted from its
  earlier entry 238 cycles after the re-time reached the scheduler. The
  unlink bound of section 4.8 is 15 to 25 cycles. Whether the RTL or that
  bound is at fault has not been analysed.
* The SRAM controller placed on its SRAM balls (flow/ooc_sram.sh, run pins,
  seed 1, grade 8) reaches 165.3 MHz on core_clk against 167 MHz. The cause
  has not been analysed. The same unit without its I/O cells reaches
  172.3 MHz.

9.8 Known limitations
---------------------

The design and its verification have the following limitations. Each follows
from a choice made elsewhere in this document.

* nextpnr does not program ``DRIVE`` on 1.8 V and 2.5 V pins. It warns
  "Trellis limitation: DRIVE can only be set on 3V3 IO pins" and leaves these
  pins at the device's default drive, whose value the tools do not state. The
  SRAM edge time of section 11.4 therefore holds only for the drive that the
  LPF asks for.
* The LVDS receive pairs rely on the on-chip 100 ohm termination and assume
  the board has none.
* The clock monitors assume gigabit operation. A PHY linked at 10 or 100 Mb/s
  has its receive clock counted as lost, and the port receives nothing.
* A frame whose status word the ingress unit has already read when its receive
  FIFO is reset stays counted as good, although its data are lost and, if it
  was admitted, it is completed with zero words.
* A frame lost while the ingress unit searches for the next status word
  (section 4.3) is not counted as a frame. ``BOUNDARY_ERRORS`` counts each
  search once, and the entry types themselves carry no check, so a fault that
  turns a data word into a status word is read as a frame until the search
  that follows.
* The encapsulator relies on the queue manager to deliver exactly ceil(L / 8)
  words per frame, and the payload bits have no check of their own on the
  line. A disturbance of the line that has not yet caused out-of-frame
  therefore delivers corrupted frames, which the end station's FCS check must
  catch.
* Word 20'hFFFFF of the SRAM is written by every turnaround, so the last
  region unit (64 words) cannot be used.
* The descriptor write of a new frame waits while a queued read request of
  its flow still has data words to issue (section 4.6). In a directed case of
  the queue manager testbench with three grants ahead and the encapsulator
  held, a descriptor was held for about 1,060 cycles.
* ``df_ready`` of the flow state engine depends on ``df_valid``, so the
  descriptor fill forms a combinational path from the queue manager through
  the engine and back, and ``qw_ready`` depends on ``sram_ready`` through one
  LUT. Neither is a loop of state, but both lengthen the paths that timing
  must close.
* A payload that repeats the FAW and lane number at the same place in every
  line frame cannot be told from the real FAW, and the receiver may align to
  it (section 6.1).
* The top-level testbench simulates two states only, so it cannot show the
  high impedance of ``host_irq_n`` and ``spi_miso``.
* A shared head passed over for 1,542 byte times starts ahead of due held
  frames (section 6.3), so beside a held flow of short frames the held frames
  move by up to one maximum frame time. In the port testbench a held flow of
  64-byte frames at 500 Mb/s beside maximum shared frames left its frames up
  to 1,498 cycles after their playout times, and the shared frames waited up
  to 1,621 cycles (case shared_beside_short_held_frames).
* When all ten held queues of a port are bound to other flows, a held frame
  goes to the shared queue and is counted in ``HOLD_QUEUE_FULL``. The order of
  its flow is not kept across that fallback: a later frame of the flow can
  find a free held queue and leave before it. The stay rule of section 6.3
  allows at most six held flows per port, so it prevents this.
* A barrier head counts neither as due nor as due soon while an older frame
  waits in the shared queue. Were it counted, a barrier head that is due would
  hold the shared head back until its deferral limit, although the shared head
  is the frame it waits for. The barrier
  head can therefore wait behind shared frames of other flows that arrived
  before it, by up to the shared queue's content.
* Due times are ranked by their signed 18-bit difference, so two held heads
  whose due times lie more than 2^17 cycles (1.05 ms) apart rank the wrong
  way. The buffer drains in about 0.3 ms at 1 Gb/s, so this needs a stalled
  port.
* ``HELD_LATE`` is decided in the cycle after a frame's last word from the
  sender time of the cycle before, so a frame that falls due within those
  cycles is counted either way.
* The barrier compares arrival numbers modulo 4,096, which holds while fewer
  than 2,048 frames arrive at a port as a barrier frame waits, about 1.4 ms
  of minimum frames.
* The MAC receiver enters its preamble state on a 0x55 byte while it drops a
  frame whose SFD came too soon after the previous frame (section 4.1). If
  the dropped frame carries 0x55 followed later by 0xD5, a false frame starts
  after that byte. This was found by reading the RTL and has no test.
* The lock of PLL A is a source of ``rst_host``, which clears
  ``INT_STATUS``, so ``PLL_UNLOCK`` is seen only for PLL B.
* A full discard and an egress overrun of one port in the same cycle add one
  to ``FULL_DISCARDS``. Whether both can occur in one cycle was not checked.
* In a trial arrangement of the top-level case top_reset_every_register, bit
  slips on lanes other than lane 2 under traffic made egress port 3 send a
  256-byte frame that the testbench did not expect. The cause, the corrupted
  delivery before out-of-frame described above or a fault of the testbench
  or the RTL, was not analysed, and the committed case slips lane 2 only.

9.9 Out-of-context results
--------------------------

Each unit is placed and routed alone with a target one third above its clock,
166.7 MHz for the 125 MHz clocks and 178 MHz for the 133.33 MHz clocks. The
results are listed in the following table, in MHz, with the resources of the
grade 8 run. A dash marks a figure that the run does not report.

================ ===================== ============= ========================= ============= ====== ====== =====
Unit             Run                   Clock         Grade 8, seeds 1/2/3      Grade 7       LUT    FF     EBR
================ ===================== ============= ========================= ============= ====== ====== =====
encapsulator     flow/ooc_line.sh      core_clk      173.6, 183.8, 184.3       154.1         1,015  880    4
line_tx          flow/ooc_line.sh      core_clk      204.7, 210.0, 198.0       180.0         677    246    \-
line_rx          flow/ooc_line.sh      core_clk      279.25, 275.71, 269.18    226.19,       2,898  1,960  \-
                                                                               230.73
line_rx          flow/ooc_line.sh      line_rx_clk   191.06, 195.01, 206.78    171.85,       \-     \-     \-
                                                                               176.37
demapper         flow/ooc_line.sh      core_clk      187.4                     not run       2,468  1,543  2
mac_rx           flow/ooc_ports.sh     rx_clk        211.6, 210.8, 211.5       not run       470    229    \-
rx_fifo          flow/ooc_ports.sh     core_clk      195.7, 194.0, 180.3       not run       348    445    2
rx_fifo          flow/ooc_ports.sh     rx_clk        195.5, 195.2, 188.5       not run       \-     \-     \-
ingress          flow/ooc_ports.sh     core_clk      180.1, 177.9, 187.0       not run       4,138  2,994  13
egress_port      flow/ooc_egress.sh    core_clk      160.2, 165.5, not routed  not run       5,162  2,983  16
rgmii_rx_io      flow/ooc_ports.sh     rx_clk        444.6                     not run       \-     \-     \-
rgmii_tx_io      flow/ooc_ports.sh     core_clk      714.8                     not run       \-     \-     \-
sram_ctrl        flow/ooc_sram.sh      core_clk      172.3                     not run       2,545  2,567  0
sram_ctrl        flow/ooc_sram.sh      sram_clk      188.6                     not run       \-     \-     \-
secded72         flow/ooc_sram.sh      core_clk      180.0                     not run       314    354    0
flow_engine      flow/ooc_fse.sh       core_clk      170.68, 181.00, 165.95    not run       5,301  6,264  25
flow_stats       flow/ooc_fse.sh       core_clk      175.32, 170.94, 170.79    not run       1,292  1,382  13
queue_manager    flow/ooc_qm.sh        core_clk      177.9, 177.3, 172.4,      not run       3,288  1,663  3
                                                     186.5
scheduler        flow/ooc_sched.sh     core_clk      166.31, 162.47, 166.92    not run       8,244  4,615  19
================ ===================== ============= ========================= ============= ====== ====== =====

The scheduler figures are those of the version before its bucket rate
change flag (9ef0692), and its LUT column counts logic cells after packing.
The rx_fifo and ingress figures are from flow/ooc_ports.sh on seeds 1 to 3,
the ingress unit on 450b29f and rx_fifo on e05b669
(runs/2026-12-21-ooc-receive). The mac_rx figures are those of its preamble
error mend (446bde3), where seed 1 of rx_fifo and ingress gave 195.7 and
178.5 MHz. The flow_engine figures are those of f68606e on seeds 1 to 3. On
seeds 4 to 9 it reached 178.00, 171.20, 176.18, 170.65, 158.13 and
180.64 MHz, so two of nine seeds miss the target (seed 3 by 0.04 ns on the
record table write, seed 8 in the policer loop), as the engine of 7e6c25e
did on the same seeds (164.93 and 165.56 MHz on seeds 1 and 4). Its LUT and
FF columns are those of 95c27ae. The flow_stats figures are those of
8a4831e. The encapsulator figures are those of 71a724f,
and the demapper and egress port figures those of 559bd35, the demapper on
seed 1 only. flow/ooc_egress.sh runs its three seeds side by side and passes
when two of them meet the target. The egress port misses it on 559bd35, and
seed 3 was not routed within the run's 20 minutes on a loaded machine. Its
worst path runs from the registered start of a frame through the pop of a
queue into the queue's count and the head fetch request. The RGMII I/O runs of flow/ooc_ports.sh and the runs of flow/ooc_sram.sh use
one seed, the nextpnr default and seed 1. The
queue manager was run on seeds 1 to 4. The grade 7 runs use seed 1, and seeds
1 and 2 for line_rx. The LUT column counts TRELLIS_COMB cells after packing,
except for flow_engine and flow_stats, where it gives LUT4 cells after
synthesis. These two units also use 663 and 134 CCU2C carry cells, and
line_rx uses 39 DPR16X4 distributed RAMs. The RGMII I/O wrappers are placed on
the pins of port 0, because nextpnr packs IDDRX1F and ODDRX1F only next to
constrained pins. A combined run of the four receive FIFOs with the ingress
unit, the receive path of the add direction, reached 171.4 MHz on core_clk, a
margin of 2.6 % over the target, before the receive loss counters and has not
been repeated since.

10 Interface Timing
===================

Each external interface is budgeted below. Every figure of a part outside the
FPGA (PHY, framer, SRAM, board) is an assumption taken from the class of part,
not from a chosen part's data sheet, and is marked assumed. The ECP5 I/O
figures are those of the ECP5 and ECP5-5G Family Data Sheet, section External
Switching Characteristics, as quoted at the family's maximum interface speed
in the ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
External Interface Description and the constraint examples. They are assumed
to hold at the lower rates used here, and must be checked against the data
sheet for speed grades 8 and 7.

The routed figures of the FPGA side come from ``scripts/io_timing.py``, which
runs after every place and route (``flow/pnr.sh``, report ``io_timing.txt``).
It times every I/O register from its clock root, a PLL output or a clock
ball, to its ball, with the clock and pad nets as routed and the I/O cell
and buffer delays of the Trellis timing database at its minimum and maximum
corners. Its figures are those of nextpnr's device model, in which a global
or edge clock route is a sum of fixed segment delays without spine and tap
skew, and the DELAYG of a line receive lane has no delay. A budget therefore
takes, for each term that both sources give for the same path, the worse of
the routed and the assumed figure, and the routed terms of the committed seed
are listed in the following table (``make pnr SEED=1`` at grade 8 with the
flow of commit 3ef3b06, ``runs/2026-12-21-crossings``). Each figure is the
worst over the pins and ports of its interface.

==================================================== ================== ==========
Routed term, seed 1                                  Value (ns)         Used
==================================================== ================== ==========
RGMII receive, setup and hold needed at the balls    0.06, 0.55         no
RGMII transmit, TXD and TX_CTL against TXC at balls  -0.03 to +0.03     no
line transmit, data against the forwarded clock      +0.14 to +0.16     no
line receive, setup and hold needed, no DELAYG       -0.02, 0.40        no
SRAM, sram_clk or sram_rd_clk to any output ball     2.53 to 3.10       no
SRAM, command and write data against the SRAM clock  -0.02 to +0.57     late side
SRAM, read data setup and hold needed at the balls   1.35, -0.69        setup
==================================================== ================== ==========

The RGMII clock enters on its ball and reaches the capture registers 1.18 to
1.23 ns later in this model. The two edge clocks of bank 7 reach their
ODDRX2F cells with 0.40 ns (tx_eclk) and 0.25 ns (tx_eclk90), which makes the
data leave 0.15 ns late against the forwarded clock. The SRAM address and
WE_N leave from OREG cells (1.018 ns clock to output) and the SRAM clock from
an ODDRX1F (0.743 ns), so the command lags the clock by 0.28 ns before the
spread of the buffer corners.

10.1 RGMII receive
------------------

Each PHY adds the RGMII clock delay on its receive output (assumed board and
PHY setting), so RXC arrives centred in the data eye. RXD and RX_CTL are
captured by IDDRX1F on RXC through its PCLK input and the primary clock, with
the input delay left in its SCLK-centred setting. The budget for each 4 ns
half period is shown in the following table.

====================================================== =========== =========== ==========
Term                                                   Setup (ns)  Hold (ns)   Source
====================================================== =========== =========== ==========
data valid at the PHY pins around RXC                  1.20        1.20        assumed
board skew of RXD and RX_CTL against RXC               -0.10       -0.10       assumed
required at the FPGA pins, GDDRX1 centred capture      -0.60       -0.60       assumed
slack                                                  0.50        0.50        derived
====================================================== =========== =========== ==========

The routed design needs 0.06 ns of setup and 0.55 ns of hold at the balls,
inside the data sheet figure of the third row, which the budget keeps. The
port testbenches (tb/vports/run.sh) drive RXD and RX_CTL valid from 1.2 ns
before to 1.2 ns after each RXC edge, the assumed PHY figure of the first
row.

10.2 RGMII transmit
-------------------

TXD and TX_CTL leave from ODDRX1F on core_clk with TXC from an ODDRX1F of the
same clock, edge-aligned at the FPGA pins. The PHY adds the clock delay on its
transmit input (assumed board and PHY setting) and then accepts a skew of up to
+/-0.50 ns between TXC and the data at its pins (assumed). The budget is shown
in the following table.

====================================================== =========== ==========
Term                                                   Skew (ns)   Source
====================================================== =========== ==========
skew allowed at the PHY pins                           +/-0.50     assumed
GDDRX1 aligned output skew of data against clock       +/-0.30     assumed
board skew of TXD and TX_CTL against TXC               +/-0.10     assumed
slack                                                  0.10        derived
====================================================== =========== ==========

In the routed design TXC and the data leave through the same ODDRX1F path on
core_clk and differ by the buffer corners alone (-0.03 to +0.03 ns), inside
the assumed +/-0.30 ns.

10.3 LVDS line transmit
-----------------------

Each lane runs at 500 Mb/s, a unit interval of 2.0 ns. ODDRX2F serializes four
bits per lane per core_clk cycle on tx_eclk at 250 MHz. The forwarded clock is
a sixth ODDRX2F sending the pattern 1010 on tx_eclk90, which lags tx_eclk by
90 degrees (section 2.1). Its edges therefore leave 1.0 ns, half a unit
interval, after the data transitions, so the clock is centred in the data eye
at 250 MHz and the framer samples on both of its edges. The framer is assumed
to expect a centred clock, and its input figures are not known, so every
framer figure below is assumed. The budget of each side of the clock edge at
the framer's pins is shown in the following table.

====================================================== =========== =========== ==========
Term                                                   Setup (ns)  Hold (ns)   Source
====================================================== =========== =========== ==========
half unit interval each side of the clock edge         1.00        1.00        derived
GDDRX2 output skew of data against clock, tDIA, tDIB   -0.16       -0.16       assumed
board skew of a data pair against the clock pair       -0.10       -0.10       assumed
jitter and inter-symbol interference                   -0.10       -0.10       assumed
framer setup and hold                                  -0.30       -0.30       assumed
slack                                                  0.34        0.34        derived
====================================================== =========== =========== ==========

The 90-degree offset is four eighths of a 500 MHz VCO cycle of PLL A. Its
error against the data path is not separated from the output skew above. The
routed design sends the data 0.14 to 0.16 ns after the forwarded clock's own
path, so the clock edge leaves 0.84 to 0.86 ns after the data transition. That
shift takes 0.16 ns from the setup side and gives 0.14 ns to the hold side,
inside the assumed +/-0.16 ns of the second row.

10.4 LVDS line receive
----------------------

The framer forwards its clock centred in the data eye (assumed framer
setting). The clock enters on a PCLK pair, drives ECLKSYNCB for line_rx_eclk
and CLKDIVF for line_rx_clk, and IDDRX2F captures each lane behind a DELAYG in
ECLK_CENTERED mode. Lane skew beyond the eye is removed by the bit slip and
deskew of section 6.1, so the budget concerns one lane against the clock, as
the following table shows.

====================================================== =========== =========== ==========
Term                                                   Setup (ns)  Hold (ns)   Source
====================================================== =========== =========== ==========
half unit interval each side of the clock edge         1.00        1.00        derived
framer skew of data against its forwarded clock        -0.30       -0.30       assumed
board skew of a data pair against the clock pair       -0.10       -0.10       assumed
required at the FPGA pins, GDDRX2 centred capture      -0.32       -0.32       assumed
slack                                                  0.28        0.28        derived
====================================================== =========== =========== ==========

The routed figure of this path (-0.02 ns setup, 0.40 ns hold at the balls)
leaves out the delay of the DELAYG in ECLK_CENTERED mode, which the database
does not give, so it is not the path that the capture uses and the budget
keeps the data sheet figure. The data lanes reach their IDDRX2F 0.49 ns after
their balls and the forwarded clock reaches the edge clock pins 0.79 ns after
its ball without that delay.

10.5 SRAM
---------

The SRAM is a 1M x 72, 1.8 V, pipelined no-bus-latency part at 133.33 MHz
(7.5 ns). In such a part the SRAM takes write data at its second clock edge
after the command, and read data is valid at that same edge (IDT application
note "A comparison of ZBT SRAMs and late write SRAMs", and Cypress application
note "NoBL: The Fast SRAM Architecture"). Every pin is launched or captured by
a register in its I/O cell. The address and WE_N are launched on sram_clk, the
DQ cells run on sram_rd_clk (section 4.10), and the SRAM clock leaves from an
ODDRX1F of sram_clk, inverted, so the SRAM samples each command half a period
after it leaves and clock and command share the same output path.

The figures that the budget uses are listed in the following table. The
SRAM side is assumed throughout. On the FPGA side the worse of the routed and
the assumed figure is taken, which is the routed one for the late side of
the output skew and for the input register setup.

====================================================== ======================== ==========
Figure                                                 Value (ns)               Source
====================================================== ======================== ==========
FPGA I/O register clock to pad                         2.5 minimum, 4.0 maximum assumed
pin skew of an output against the SRAM clock, FPGA     -0.5 to +0.57            assumed, routed
board skew of an output against the SRAM clock         +/-0.1                   assumed
board flight time, each way                            0.5                      assumed
SRAM setup and hold (tS, tH)                           1.5, 0.5                 assumed
SRAM clock to output maximum, output hold minimum      4.0, 1.5                 assumed
SRAM clock to low and high impedance (tCLZ, tCHZ)      1.0 minimum, 3.0 maximum assumed
FPGA input register setup before the sram_rd_clk edge  1.35                     routed
FPGA input register hold after the sram_rd_clk edge    0.7                      assumed
====================================================== ======================== ==========

The routed clock to pad of every SRAM output (2.53 to 3.10 ns) lies inside
the assumed range. The routed input figures are taken at the balls against
the sram_rd_clk edge at the PLL output, so the clock's own insertion is in
them.

The paths are budgeted as the following table shows, with time zero at the
sram_clk edge that loads the command into the pin registers.

====================================================== =========== =========== ==========
Path                                                   Setup (ns)  Hold (ns)   Source
====================================================== =========== =========== ==========
command and WE_N at the SRAM                           1.58        2.65        derived
write data at the SRAM                                 2.05        2.18        derived
read data at the FPGA input registers                  0.33        0.92        derived
====================================================== =========== =========== ==========

The command leaves with the SRAM clock and arrives half a period (3.75 ns)
before the inverted clock edge, up to 0.67 ns later and 0.6 ns earlier than
the clock, so its setup is 3.75 - 0.67 - 1.5 = 1.58 ns and its hold
3.75 - 0.6 - 0.5 = 2.65 ns. Write data is launched on sram_rd_clk 4.22 ns
before the SRAM edge that takes it and is held for one period, with the same
skew against the clock, so its setup is 4.22 - 0.67 - 1.5 = 2.05 ns and its
hold 7.5 - 4.22 - 0.6 - 0.5 = 2.18 ns.

The read window at the FPGA pins opens at the latest at 20.35 ns, with the
slowest clock pin (4.0 ns), the inverted half period (3.75 ns), the flight
(0.5 ns), one SRAM period (7.5 ns), the maximum SRAM clock to output (4.0 ns),
the flight back (0.5 ns) and the board skew (0.1 ns). It closes at the
earliest at 23.65 ns, with the fastest clock pin (2.5 ns), two periods and the
minimum output hold (1.5 ns) instead. The window is 3.3 ns wide and centred at
22.0 ns. The nearest phase step of sram_rd_clk is 45 steps of 7.5 degrees
(337.5 degrees, 7.031 ns), which captures at 15.0 + 7.031 = 22.03 ns and
leaves 22.03 - 20.35 - 1.35 = 0.33 ns of setup and 23.65 - 22.03 - 0.7 =
0.92 ns of hold.

With the routed setup the usable window runs from 21.70 to 22.95 ns, and the
capture lies 0.30 ns before its centre. Two more phase steps (47, 7.344 ns,
22.34 ns) would centre it with 0.64 ns of setup and 0.61 ns of hold. The
phase stays at 45 steps, because the routed setup rests on nextpnr's model of
the clock network, and the SRAM testbench below passes from 6.0 to 7.4 ns.

The PLL B phase (``SRAM_RD_PHASE`` of ``clock_reset``) and the controller's
matching setting (``RD_PHASE_STEPS`` of ``sram_ctrl``) must come from one
constant in ``mapper_top``, because the controller chooses its retiming edges
from the phase.

The SRAM testbench (tb/sram/run.sh) models these figures. At the slow corner
(4.0 ns clock to pad) it passes with the capture phase anywhere from 6.0 to
7.4 ns.

The crossings between sram_clk and sram_rd_clk are timed as synchronous paths.
Their budgets and the routed delays of the whole design (section 2.2, seed 1)
are listed in the following table. Each routed delay includes the clock
routes, and the controller placed alone on its SRAM balls (flow/ooc_sram.sh,
run pins, seed 1) gave 1.55 and 5.07 ns for the first and third rows.

====================================================== =========== =========== ==========
Path                                                   Budget (ns) Routed (ns) Slack (ns)
====================================================== =========== =========== ==========
capture on sram_rd_clk to the falling edge of sram_clk 4.22        1.68        2.54
sram_clk to the DQ output registers on sram_rd_clk     7.03        2.02        5.01
sram_clk to the DQ tristate registers on sram_rd_clk   7.03        5.22        1.81
====================================================== =========== =========== ==========

The bus turnaround uses tCLZ and tCHZ. Because the SRAM drives every cycle that
is not a write, a write directly after a read, or a read directly after a
write, would let the SRAM and the FPGA drive the bus together for 1.3 to
2.9 ns. The dummy write of section 4.10 leaves one whole cycle undriven at
every change of direction instead.

11 Pin and Bank Plan
====================

The design uses 185 of the 205 user pins of the LFE5U-85F in CABGA381,
counting each LVDS pair as two. The board fixes the SRAM bank voltage at
1.8 V and places the LVDS line and the PHYs on 2.5 V banks on the left and
right sides. The SRAM has 94 pins and banks 0, 1 and 2 hold exactly 94, so
the SRAM fills them. Everything else goes to banks 3, 6 and 7, which hold
98 pins, of which 91 are used. Bank 8 carries configuration only.

11.1 Banks
----------

The banks are used as the following table shows. An LVDS pair counts as two
pins.

==== ===== ============ ==========================================================
Bank VCCIO Pins used    Contents
==== ===== ============ ==========================================================
0    1.8 V 27 of 27     SRAM DQ[26:0]
1    1.8 V 33 of 33     SRAM DQ[37:27], A[19:0], CLK, WE_N
2    1.8 V 34 of 34     SRAM DQ[71:38]
3    2.5 V 30 of 33     RGMII ports 0 and 1, PHY reset and interrupt of ports 0
                        and 1, MDC, MDIO
6    2.5 V 31 of 33     line receive (5 data pairs, forwarded clock pair), RGMII
                        port 2, PHY reset and interrupt of port 2, SPI, host
                        interrupt
7    2.5 V 30 of 32     line transmit (5 data pairs, clock pair), RGMII port 3,
                        PHY reset and interrupt of port 3, ref_clk, reset_n,
                        status LEDs
8    --    0 of 13      configuration
==== ===== ============ ==========================================================

Each RGMII port keeps its 12 pins in one bank. The receive pins are the ones
closest to the clock pin, and the transmit pins follow them. The address,
clock and write enable of the SRAM sit in the middle of the bus, between the
data bits of banks 0 and 2. Seven balls are spare: C3 and D3 (bank 7), P3 and
P4 (bank 6, the LLC PLL input pair) and U16, U17 and T17 (bank 3, U16 and T17
being the LRC PLL input pair).

11.2 Differential pairs
-----------------------

Every LVDS port of section 3 is placed on the true pin of its pair, and the
complement ball next to it is taken by the pair. The true LVDS driver of a
left or right I/O block is connected to the A/B pair only (ECP5 and ECP5-5G
sysI/O Usage Guide, section sysIO Buffer Overview). The Project Trellis
database of the device offers an LVDS output type only on PIO A of the left
and right tiles, and none on the top and bottom tiles. No Lattice document
found states the restriction to the left and right sides in those words, so
that part of the rule rests on the database. The six transmit pairs therefore
sit on A/B pairs of bank 7. The receive pairs are inputs, which are allowed on
A/B and C/D pairs of a left or right bank, and use the on-chip 100 ohm
termination (``DIFFRESISTOR=100``), which the database also offers only on the
left and right tiles. The board is assumed to carry no receive termination of
its own.

The edge clocks of the two left banks are used as the following table
shows. In the device model of nextpnr each of the two left CLKDIVF is reached
only from the edge clocks of its own index, so the two divided clocks must
come from edge clocks of different index. The transmit clock passes the left
edge clock bridge, which makes nextpnr assign it index 1.

========== ============ ================= ====================
Edge clock Net          Pins              CLKDIVF
========== ============ ================= ====================
bank 7, 0  tx_eclk90    line_tx_clk       none
bank 7, 1  tx_eclk      line_tx_data[4:0] left 1, core_clk
bank 6, 0  line_rx_eclk line_rx_data[4:0] left 0, line_rx_clk
========== ============ ================= ====================

11.3 Clock inputs
-----------------

Every receive clock enters on a primary clock (PCLK) true pin, and the
reference on the true input of the PLL in the upper left corner, where PLL A
is placed. The clock inputs are listed in the following table.

=============== ==== ==== ============= ========================================
Clock           Ball Bank Function      Use
=============== ==== ==== ============= ========================================
ref_clk         A4   7    ULC_GPLL0T_IN PLL A and PLL B reference, 25 MHz
rgmii_rxc[0]    L19  3    PCLKT3_0      port 0 receive clock, 125 MHz
rgmii_rxc[1]    L20  3    PCLKT3_1      port 1 receive clock, 125 MHz
rgmii_rxc[2]    G2   6    PCLKT6_1      port 2 receive clock, 125 MHz
rgmii_rxc[3]    G3   7    PCLKT7_1      port 3 receive clock, 125 MHz
line_rx_clk     H2   6    PCLKT6_0      forwarded line clock, 250 MHz, feeds
                                        the bank 6 edge clock
=============== ==== ==== ============= ========================================

11.4 I/O settings
-----------------

The SRAM pins are LVCMOS18 with ``DRIVE=8`` and ``SLEWRATE=FAST``. A cycle
of the SRAM bus is 7.5 ns, and the slow slew rate is meant for pins that
have tens of nanoseconds to settle. With a load of 10 pF per pin (SRAM
input and trace, assumed), a constant 8 mA swings 1.8 V in at most 2.25 ns,
and the driver's real current is higher early in the edge. The 12 and 16 mA
settings would shorten this bound to 1.5 and 1.1 ns but raise the current of
the 94 pins that can switch in one edge by 50 and 100 %. The SRAM clock
leaves through the same output type and setting as the address and data, so
the edge time moves clock and data alike and enters the SRAM budget of
section 10.5 only through their skew.

Note that nextpnr does not program ``DRIVE`` on 1.8 V and 2.5 V pins, so a
bitstream from the open flow leaves these pins at the device's default drive
(section 9.8). The LPF keeps the intended values.

The 2.5 V pins are LVCMOS25. The RGMII transmit pins use ``DRIVE=8`` and
``SLEWRATE=FAST`` for their 4 ns bit time. MDC, MDIO, the PHY resets, the
host interrupt and the LEDs use ``DRIVE=4`` and ``SLEWRATE=SLOW``, and MISO
uses ``DRIVE=8`` and ``SLEWRATE=SLOW``. The host interrupt is open drain,
made in the core by driving the pin low or leaving it at high impedance, and
needs a board pull-up, as does ``sram_we_n``. MDIO needs the board pull-up of
clause 22.

The LPF names the weak pull of every LVCMOS input and of every pin that the
card can release, as listed in the following table. A pin without
``PULLMODE`` takes the device's default pull-down, which nextpnr leaves in the
bitstream. The host interrupt and MISO therefore name ``PULLMODE=NONE``, so
that a released line is held only by the board. With a pull-up of some
kilohms, a pull-down of the order of 100 uA would hold the released interrupt
below V_IH. The SRAM data pins name ``PULLMODE=NONE``, which their
bidirectional buffers in the RTL also set. Outputs that the card always
drives keep the default, which has no effect while they drive. ``scripts/check_pins.py --doc`` compares the
table with the LPF, and ``scripts/check_io_config.py`` compares the pull of
every LVCMOS pin in the routed configuration with the LPF after every place
and route.

=========================================== ===== ==============================================
Ports                                       Pull  Reason
=========================================== ===== ==============================================
ref_clk,rgmii_rxc,rgmii_rx_ctl,rgmii_rxd    none  driven by the oscillator and the PHYs
reset_n,spi_cs_n                            up    inactive while the host is absent
spi_sck,spi_mosi                            down  idle level of SPI mode 0
spi_miso                                    none  released while ``spi_cs_n`` is high
host_irq_n                                  none  open drain, board pull-up
mdio                                        up    released between frames, board pull-up
phy_int_n                                   up    open drain from the PHYs
sram_dq                                     none  driven by the card or the SRAM but in turnarounds
=========================================== ===== ==============================================

The VREF balls K5 (bank 6), P16 (bank 3), B2 (bank 7) and D20 (bank 2) are
used as ordinary I/O. No referenced I/O standard is used, and none can be
added to banks 2, 3, 6 or 7 without moving these pins.

11.5 Ball table
---------------

The ball of every top-level port bit is given in the following table. A
differential port is listed once, on its true pin. The PIO site is the row,
column and PIO letter of the Trellis device database, and the function is
the special function of the ball (a dash where it has none).
``scripts/check_pins.py --doc`` compares this table with the LPF.

============ === ==== ==== ============ ============= ========
Port         Bit Ball Bank PIO site     Function      I/O type
============ === ==== ==== ============ ============= ========
ref_clk      -   A4   7    R11C0_PIOA   ULC_GPLL0T_IN LVCMOS25
reset_n      -   C5   7    R11C0_PIOD   -             LVCMOS25
rgmii_rxc    0   L19  3    R47C126_PIOC PCLKT3_0      LVCMOS25
rgmii_rxc    1   L20  3    R47C126_PIOA PCLKT3_1      LVCMOS25
rgmii_rxc    2   G2   6    R47C0_PIOA   PCLKT6_1      LVCMOS25
rgmii_rxc    3   G3   7    R44C0_PIOA   PCLKT7_1      LVCMOS25
rgmii_rx_ctl 0   M19  3    R47C126_PIOD PCLKC3_0      LVCMOS25
rgmii_rx_ctl 1   M20  3    R47C126_PIOB PCLKC3_1      LVCMOS25
rgmii_rx_ctl 2   F1   6    R47C0_PIOB   PCLKC6_1      LVCMOS25
rgmii_rx_ctl 3   F3   7    R44C0_PIOB   PCLKC7_1      LVCMOS25
rgmii_rxd    0   R16  3    R56C126_PIOC -             LVCMOS25
rgmii_rxd    1   R17  3    R56C126_PIOD -             LVCMOS25
rgmii_rxd    2   T16  3    R77C126_PIOA -             LVCMOS25
rgmii_rxd    3   N19  3    R83C126_PIOA -             LVCMOS25
rgmii_rxd    4   L16  3    R50C126_PIOA GR_PCLK3_0    LVCMOS25
rgmii_rxd    5   L17  3    R50C126_PIOB -             LVCMOS25
rgmii_rxd    6   L18  3    R50C126_PIOC GR_PCLK3_1    LVCMOS25
rgmii_rxd    7   M18  3    R50C126_PIOD -             LVCMOS25
rgmii_rxd    8   L4   6    R56C0_PIOC   -             LVCMOS25
rgmii_rxd    9   L5   6    R56C0_PIOD   -             LVCMOS25
rgmii_rxd    10  M5   6    R77C0_PIOA   -             LVCMOS25
rgmii_rxd    11  M4   6    R83C0_PIOA   -             LVCMOS25
rgmii_rxd    12  F2   7    R44C0_PIOC   PCLKT7_0      LVCMOS25
rgmii_rxd    13  E2   7    R44C0_PIOD   PCLKC7_0      LVCMOS25
rgmii_rxd    14  H5   7    R41C0_PIOC   GR_PCLK7_0    LVCMOS25
rgmii_rxd    15  H3   7    R41C0_PIOD   -             LVCMOS25
rgmii_txc    0   N20  3    R83C126_PIOB -             LVCMOS25
rgmii_txc    1   N16  3    R53C126_PIOA -             LVCMOS25
rgmii_txc    2   N5   6    R83C0_PIOB   -             LVCMOS25
rgmii_txc    3   D2   7    R38C0_PIOC   -             LVCMOS25
rgmii_tx_ctl 0   P19  3    R83C126_PIOC -             LVCMOS25
rgmii_tx_ctl 1   M17  3    R53C126_PIOB -             LVCMOS25
rgmii_tx_ctl 2   N4   6    R83C0_PIOC   -             LVCMOS25
rgmii_tx_ctl 3   E1   7    R38C0_PIOD   -             LVCMOS25
rgmii_txd    0   P18  3    R83C126_PIOD -             LVCMOS25
rgmii_txd    1   P20  3    R86C126_PIOA -             LVCMOS25
rgmii_txd    2   R20  3    R86C126_PIOB -             LVCMOS25
rgmii_txd    3   T20  3    R86C126_PIOC -             LVCMOS25
rgmii_txd    4   N18  3    R53C126_PIOC -             LVCMOS25
rgmii_txd    5   P17  3    R53C126_PIOD -             LVCMOS25
rgmii_txd    6   N17  3    R56C126_PIOA -             LVCMOS25
rgmii_txd    7   P16  3    R56C126_PIOB VREF1_3       LVCMOS25
rgmii_txd    8   P5   6    R83C0_PIOD   -             LVCMOS25
rgmii_txd    9   N3   6    R86C0_PIOA   -             LVCMOS25
rgmii_txd    10  M3   6    R86C0_PIOB   -             LVCMOS25
rgmii_txd    11  L3   6    R86C0_PIOC   -             LVCMOS25
rgmii_txd    12  B2   7    R35C0_PIOC   VREF1_7       LVCMOS25
rgmii_txd    13  C2   7    R35C0_PIOD   -             LVCMOS25
rgmii_txd    14  E5   7    R20C0_PIOC   -             LVCMOS25
rgmii_txd    15  F5   7    R20C0_PIOD   -             LVCMOS25
phy_reset_n  0   U20  3    R86C126_PIOD -             LVCMOS25
phy_reset_n  1   R18  3    R89C126_PIOB -             LVCMOS25
phy_reset_n  2   L2   6    R86C0_PIOD   -             LVCMOS25
phy_reset_n  3   A3   7    R14C0_PIOC   -             LVCMOS25
phy_int_n    0   T19  3    R89C126_PIOA -             LVCMOS25
phy_int_n    1   U19  3    R89C126_PIOC -             LVCMOS25
phy_int_n    2   N2   6    R89C0_PIOA   -             LVCMOS25
phy_int_n    3   B3   7    R14C0_PIOD   -             LVCMOS25
mdc          -   T18  3    R89C126_PIOD -             LVCMOS25
mdio         -   U18  3    R92C126_PIOA -             LVCMOS25
line_tx_data 0   C4   7    R14C0_PIOA   -             LVDS
line_tx_data 1   E4   7    R17C0_PIOA   -             LVDS
line_tx_data 2   A2   7    R35C0_PIOA   -             LVDS
line_tx_data 3   C1   7    R38C0_PIOA   -             LVDS
line_tx_data 4   H4   7    R41C0_PIOA   GR_PCLK7_1    LVDS
line_tx_clk  -   F4   7    R20C0_PIOA   -             LVDS
line_rx_data 0   J4   6    R50C0_PIOA   GR_PCLK6_0    LVDS
line_rx_data 1   J3   6    R50C0_PIOC   GR_PCLK6_1    LVDS
line_rx_data 2   K2   6    R53C0_PIOA   -             LVDS
line_rx_data 3   H1   6    R53C0_PIOC   -             LVDS
line_rx_data 4   K4   6    R56C0_PIOA   -             LVDS
line_rx_clk  -   H2   6    R47C0_PIOC   PCLKT6_0      LVDS
sram_dq      0   A6   0    R0C4_PIOA    ULC_GPLL1T_IN LVCMOS18
sram_dq      1   B6   0    R0C4_PIOB    ULC_GPLL1C_IN LVCMOS18
sram_dq      2   E6   0    R0C6_PIOA    -             LVCMOS18
sram_dq      3   D6   0    R0C6_PIOB    -             LVCMOS18
sram_dq      4   E7   0    R0C9_PIOA    -             LVCMOS18
sram_dq      5   D7   0    R0C9_PIOB    -             LVCMOS18
sram_dq      6   C6   0    R0C11_PIOA   -             LVCMOS18
sram_dq      7   C7   0    R0C11_PIOB   -             LVCMOS18
sram_dq      8   E8   0    R0C13_PIOA   -             LVCMOS18
sram_dq      9   D8   0    R0C13_PIOB   -             LVCMOS18
sram_dq      10  C8   0    R0C15_PIOA   -             LVCMOS18
sram_dq      11  B8   0    R0C15_PIOB   -             LVCMOS18
sram_dq      12  A7   0    R0C18_PIOA   -             LVCMOS18
sram_dq      13  A8   0    R0C18_PIOB   -             LVCMOS18
sram_dq      14  D9   0    R0C20_PIOA   -             LVCMOS18
sram_dq      15  E9   0    R0C20_PIOB   -             LVCMOS18
sram_dq      16  C9   0    R0C54_PIOA   -             LVCMOS18
sram_dq      17  D10  0    R0C56_PIOA   -             LVCMOS18
sram_dq      18  E10  0    R0C56_PIOB   -             LVCMOS18
sram_dq      19  B9   0    R0C58_PIOA   -             LVCMOS18
sram_dq      20  C10  0    R0C58_PIOB   -             LVCMOS18
sram_dq      21  A9   0    R0C60_PIOA   GR_PCLK0_1    LVCMOS18
sram_dq      22  B10  0    R0C60_PIOB   GR_PCLK0_0    LVCMOS18
sram_dq      23  A10  0    R0C63_PIOA   PCLKT0_1      LVCMOS18
sram_dq      24  A11  0    R0C63_PIOB   PCLKC0_1      LVCMOS18
sram_dq      25  B11  0    R0C65_PIOA   PCLKT0_0      LVCMOS18
sram_dq      26  C11  0    R0C65_PIOB   PCLKC0_0      LVCMOS18
sram_dq      27  D11  1    R0C69_PIOA   PCLKT1_1      LVCMOS18
sram_dq      28  E11  1    R0C69_PIOB   PCLKC1_1      LVCMOS18
sram_dq      29  B12  1    R0C71_PIOA   PCLKT1_0      LVCMOS18
sram_dq      30  C12  1    R0C71_PIOB   PCLKC1_0      LVCMOS18
sram_dq      31  D12  1    R0C74_PIOA   GR_PCLK1_0    LVCMOS18
sram_dq      32  E12  1    R0C74_PIOB   GR_PCLK1_1    LVCMOS18
sram_dq      33  A12  1    R0C76_PIOA   -             LVCMOS18
sram_dq      34  A13  1    R0C76_PIOB   -             LVCMOS18
sram_dq      35  B13  1    R0C78_PIOA   -             LVCMOS18
sram_dq      36  C13  1    R0C78_PIOB   -             LVCMOS18
sram_dq      37  D13  1    R0C80_PIOA   -             LVCMOS18
sram_dq      38  C18  2    R11C126_PIOA URC_GPLL0T_IN LVCMOS18
sram_dq      39  D17  2    R11C126_PIOB URC_GPLL0C_IN LVCMOS18
sram_dq      40  E16  2    R11C126_PIOC -             LVCMOS18
sram_dq      41  F16  2    R11C126_PIOD -             LVCMOS18
sram_dq      42  D18  2    R14C126_PIOA -             LVCMOS18
sram_dq      43  E17  2    R14C126_PIOB -             LVCMOS18
sram_dq      44  E18  2    R14C126_PIOC -             LVCMOS18
sram_dq      45  F18  2    R14C126_PIOD -             LVCMOS18
sram_dq      46  F17  2    R17C126_PIOA -             LVCMOS18
sram_dq      47  G18  2    R17C126_PIOB -             LVCMOS18
sram_dq      48  G16  2    R17C126_PIOC -             LVCMOS18
sram_dq      49  H16  2    R17C126_PIOD -             LVCMOS18
sram_dq      50  H18  2    R20C126_PIOA -             LVCMOS18
sram_dq      51  H17  2    R20C126_PIOB -             LVCMOS18
sram_dq      52  J17  2    R20C126_PIOC -             LVCMOS18
sram_dq      53  J16  2    R20C126_PIOD -             LVCMOS18
sram_dq      54  K16  2    R29C126_PIOA -             LVCMOS18
sram_dq      55  K17  2    R29C126_PIOB -             LVCMOS18
sram_dq      56  C20  2    R35C126_PIOA -             LVCMOS18
sram_dq      57  D19  2    R35C126_PIOB -             LVCMOS18
sram_dq      58  D20  2    R35C126_PIOC VREF1_2       LVCMOS18
sram_dq      59  E19  2    R35C126_PIOD -             LVCMOS18
sram_dq      60  E20  2    R38C126_PIOA -             LVCMOS18
sram_dq      61  F19  2    R38C126_PIOB -             LVCMOS18
sram_dq      62  F20  2    R38C126_PIOC -             LVCMOS18
sram_dq      63  G20  2    R38C126_PIOD -             LVCMOS18
sram_dq      64  G19  2    R41C126_PIOA GR_PCLK2_1    LVCMOS18
sram_dq      65  H20  2    R41C126_PIOB -             LVCMOS18
sram_dq      66  J18  2    R41C126_PIOC GR_PCLK2_0    LVCMOS18
sram_dq      67  K18  2    R41C126_PIOD -             LVCMOS18
sram_dq      68  J19  2    R44C126_PIOA PCLKT2_1      LVCMOS18
sram_dq      69  K19  2    R44C126_PIOB PCLKC2_1      LVCMOS18
sram_dq      70  J20  2    R44C126_PIOC PCLKT2_0      LVCMOS18
sram_dq      71  K20  2    R44C126_PIOD PCLKC2_0      LVCMOS18
sram_a       0   E13  1    R0C80_PIOB   -             LVCMOS18
sram_a       1   A14  1    R0C83_PIOA   -             LVCMOS18
sram_a       2   C14  1    R0C83_PIOB   -             LVCMOS18
sram_a       3   D14  1    R0C85_PIOA   -             LVCMOS18
sram_a       4   E14  1    R0C85_PIOB   -             LVCMOS18
sram_a       5   A15  1    R0C103_PIOA  -             LVCMOS18
sram_a       6   B15  1    R0C105_PIOA  -             LVCMOS18
sram_a       7   C15  1    R0C105_PIOB  -             LVCMOS18
sram_a       8   D15  1    R0C107_PIOA  -             LVCMOS18
sram_a       9   E15  1    R0C107_PIOB  -             LVCMOS18
sram_a       10  C16  1    R0C112_PIOA  -             LVCMOS18
sram_a       11  D16  1    R0C112_PIOB  -             LVCMOS18
sram_a       12  B17  1    R0C114_PIOA  -             LVCMOS18
sram_a       13  C17  1    R0C114_PIOB  -             LVCMOS18
sram_a       14  A17  1    R0C116_PIOA  -             LVCMOS18
sram_a       15  B18  1    R0C116_PIOB  -             LVCMOS18
sram_a       16  A18  1    R0C119_PIOA  -             LVCMOS18
sram_a       17  B19  1    R0C119_PIOB  -             LVCMOS18
sram_a       18  A19  1    R0C121_PIOA  URC_GPLL1T_IN LVCMOS18
sram_a       19  B20  1    R0C121_PIOB  URC_GPLL1C_IN LVCMOS18
sram_clk     -   A16  1    R0C110_PIOA  -             LVCMOS18
sram_we_n    -   B16  1    R0C110_PIOB  -             LVCMOS18
spi_sck      -   M1   6    R89C0_PIOB   -             LVCMOS25
spi_cs_n     -   L1   6    R89C0_PIOC   -             LVCMOS25
spi_mosi     -   N1   6    R89C0_PIOD   -             LVCMOS25
spi_miso     -   P1   6    R92C0_PIOA   -             LVCMOS25
host_irq_n   -   P2   6    R92C0_PIOB   -             LVCMOS25
status_led   0   A5   7    R11C0_PIOB   ULC_GPLL0C_IN LVCMOS25
status_led   1   B5   7    R11C0_PIOC   -             LVCMOS25
============ === ==== ==== ============ ============= ========


11.6 Floorplan
--------------

The die has 126 tile columns and 95 tile rows, counted from the upper left
corner as in the Trellis database. The SRAM banks take the top edge (bank 0
in columns 4 to 65 and bank 1 in columns 69 to 121) and the upper right edge
(bank 2, rows 11 to 44). The RGMII ports 0 and 1 sit on the lower right edge
(bank 3, rows 47 to 92), the line transmitter and RGMII port 3 on the upper
left edge (bank 7, rows 11 to 44), and the line receiver, RGMII port 2 and the
host pins on the lower left edge (bank 6, rows 47 to 92).

No unit carries a placement constraint. The balls are fixed by the LPF
(section 11.5), and PLL A is fixed in the upper left corner (``BEL`` attribute
in ``clock_reset``), next to the ref_clk ball and bank 7, because the placer
would otherwise give that site to PLL B. The placer puts PLL B in the lower
left corner, the two edge clock synchronizers, the bridge and both CLKDIVF in
the left edge clock tile at row 46, and the global buffers of every clock but
the receive clocks of ports 0 and 1 in the left buffer tile. Seeds 1, 2 and 4
of the seventh full place and route meet every clock without region
constraints (``runs/2026-12-21-pnr7``), so none are used.

The units of the committed seed sit as the following table shows, from
``scripts/placement_png.py`` on ``make pnr SEED=1`` at grade 8 with the flow
of commit 3ef3b06 (picture and table in ``runs/2026-12-21-crossings``). Each
range holds the middle 80 % of the unit's cells in that direction, counting only
cells whose unit is known from an RTL name or from the source line of a file
with one instance.

==================== ======= ========= ======== ================================================
Unit                 Cells   Columns   Rows     Position
==================== ======= ========= ======== ================================================
``sram_ctrl``        3,864   58-122    3-32     under the top SRAM balls and beside bank 2
``queue_manager``    3,322   38-84     5-27     beside the SRAM controller, towards the core
``flow_engine``      8,887   33-75     16-38    centre, upper half
``scheduler``        7,945   54-108    16-65    centre and right, between engine and ports
``ingress``          4,320   53-78     35-74    centre, between the receive paths and engine
``receive[0]``       542     80-105    43-50    right half, towards bank 3
``receive[1]``       540     73-99     41-48    right half, towards bank 3
``receive[2]``       541     29-60     44-52    left half, towards bank 6
``receive[3]``       539     27-47     42-48    left half, towards bank 7
``encapsulator``     931     17-32     15-24    upper left, beside the line transmitter
``line_tx``          347     4-19      8-15     upper left corner, at the bank 7 line balls
``line_rx``          2,822   5-36      66-81    lower left, below the bank 6 line balls
``demapper``         1,824   39-62     72-91    bottom centre
``transmit[0..3]``   162-165 13-67     60-92    bottom centre and left, with the demapper
``flow_stats``       2,176   74-92     71-83    lower right
``host_if``          765     52-74     39-56    centre
``clocks``           331     6-53      48-65    left, near the edge clock tile
==================== ======= ========= ======== ================================================

The egress ports of ports 0 and 1 sit next to the demapper, which writes
their buffers, 59 or more columns from their bank 3 balls. Their TXD, TX_CTL
and TXC leave from ODDRX1F in the I/O cells, so the long net is a single
registered core_clk hop, which the seed meets with the rest of core_clk
(128.30 MHz). The receive paths of ports 2 and 3 reach from their banks
towards the centre, where the ingress unit reads their FIFOs.

The placement picture of the committed seed, with each cell in the colour
of its unit, is ``runs/2026-12-21-crossings/placement_seed1.png``. Cells
whose unit is not known are drawn in the colour of their name's prefix.

12 Unit Interfaces
==================

Every stream between units uses a valid and ready pair, and a word moves in a
cycle in which both are high. A request or word, once valid, stays unchanged
until it is taken. A response that the flow state engine sends
without a ready signal goes to a FIFO in the receiving unit that is deep enough
for every operation that can be in flight, so the engine never stalls. All
signals below are in the core_clk domain unless stated.

12.1 Receive FIFO
-----------------

The receiver writes its FIFO through the port in the following table, in the
rx_clk[p] domain. Directions are seen from the FIFO. Open, data and close are
never raised in the same cycle.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
wr_can_open       1     out       an entry is free for a status word, and no
                                  frame is open
wr_open           1     in        open a frame at its SFD, taken only with
                                  wr_can_open
wr_room           1     out       a data word can be written, a frame is open
wr_valid          1     in        data word, written only with wr_room
wr_entry          72    in        data word entry as in section 4.2
wr_close          1     in        close the open frame
wr_drop           1     in        with wr_close, rewind to the status entry
wr_status         64    in        status word, with wr_close
================= ===== ========= ==============================================

The ingress unit reads the FIFO through the port in the following table, in
the core_clk domain.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
rxq_valid[p]      1     out       entry available (committed frames only)
rxq_ready[p]      1     in        entry taken
rxq_entry[p]      72    out       entry as in section 4.2
rxq_flush[p]      1     out       the FIFO's read side is in reset, through a
                                  two-register synchronizer
rxq_lost[p]       1     out       one-cycle pulse for a frame refused at its SFD
                                  for lack of a status entry
================= ===== ========= ==============================================

The ingress unit uses ``rxq_flush[p]`` to complete an admitted frame of port p
with zero words when the FIFO is reset under it (section 2.3).

12.2 Ingress and flow state engine, admission
---------------------------------------------

The ingress unit offers one admission at a time and waits for its result.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
adm_valid         1     in        admission request
adm_ready         1     out       request taken
adm_flow          10    in        flow number
adm_length        11    in        frame length L
adm_port          2     in        source port
adm_done          1     out       result valid, one cycle, in request order
adm_cause         2     out       0 accepted, 1 policer drop, 2 buffer drop, 3 flow disabled or stopped
adm_addr          20    out       SRAM address of the descriptor word
adm_base          20    out       first word of the flow's region
adm_last          20    out       last word of the flow's region
adm_time          32    out       admission time A
================= ===== ========= ==============================================

12.3 Ingress to queue manager, frame write
------------------------------------------

The sideband fields are valid with the first beat and held for the frame.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
qw_valid          1     in        data word valid
qw_ready          1     out       data word taken
qw_data           64    in        frame data word
qw_first          1     in        first data word of a frame
qw_last           1     in        last data word of a frame
qw_flow           10    in        flow number
qw_length         11    in        L
qw_time           32    in        admission time A
qw_addr           20    in        descriptor address
qw_base, qw_end   20    in        region first and last word
================= ===== ========= ==============================================

12.4 Queue manager and flow state engine
----------------------------------------

=========================== ===== ========== ==============================================
Signal                      Width Direction  Meaning
=========================== ===== ========== ==============================================
cm_valid, cm_ready          1     QM to FSE  commit request after the last word's write acknowledge
cm_flow, cm_length, cm_time                  committed frame
rr_valid                    1     FSE to QM  read request from a grant or a fill (no ready, FIFO of 8)
rr_flow                     10               flow
rr_length                   11               L of the granted frame, 0 for a fetch-only request
rr_addr                     20               first data word
rr_base, rr_end             20               region bounds
rr_fetch                    1                fetch a descriptor (also with rr_length = 0)
rr_fetch_addr               20               address of that descriptor
df_valid, df_ready          1     QM to FSE  descriptor fill
df_flow, df_length, df_time                  descriptor contents
df_bad                      1                uncorrectable or ill-formed descriptor
=========================== ===== ========== ==============================================

12.5 Flow state engine and scheduler
------------------------------------

=========================== ===== ========== ==============================================
Signal                      Width Direction  Meaning
=========================== ===== ========== ==============================================
hd_valid                    1     FSE to SCH new or re-timed head (no ready, FIFO of 16)
hd_flow                     10               flow
hd_port                     2                destination port
hd_release                  32               release time R, integer cycles
hd_deadline                 32               deadline D, integer cycles
hd_length                   11               L
hd_remove                   1                always 0, a stopped flow keeps its scheduled head (4.6)
gr_valid, gr_ready          1     SCH to FSE grant of the flow's head
gr_flow                     10               flow
gr_deadline                 24               low 24 bits of D of the offered head
port_rate[p]                10    FSE to SCH sum of rate steps of the flows towards port p
=========================== ===== ========== ==============================================

A head for a flow that already has an entry replaces that entry. Taking a
grant voids every head of the flow sent before it, including those still in
the scheduler's input FIFO (section 4.7).

12.6 Queue manager, scheduler and encapsulator
----------------------------------------------

=========================== ===== ========== ==============================================
Signal                      Width Direction  Meaning
=========================== ===== ========== ==============================================
fw_valid, fw_ready          1     QM to ENC  frame word after SECDED correction
fw_data                     64               data word
fw_first, fw_last           1                frame bounds
fw_flow, fw_length                           flow and L, valid with fw_first
fw_errored                  1                valid with fw_last, an uncorrectable word was in the frame
enc_start                   1     ENC to SCH pulse when a granted frame starts on the line
gr_deadline                 24    SCH to ENC low 24 bits of D of the head offered with gr_valid,
                                             taken into the deadline FIFO at the grant handshake
now                         24    to ENC     core time ``now``, bits [23:0]
=========================== ===== ========== ==============================================

Both ends of the frame word interface are registered (section 4.6). The
encapsulator holds ``fw_ready`` low while 509 or more frame FIFO words or 6 or
more frame entries are in use, which leaves room for the words already in
the registers.

The scheduler adds 1 + ceil(L / 8) words for each grant and subtracts them at
the matching ``enc_start`` (frames start in grant order). It grants only while
the sum plus the new frame's words stays within 384, or when the sum is zero.

12.7 Encapsulator to line transmitter
-------------------------------------

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
pw_ready          1     in        the mapper takes a payload word this cycle
pw_word           64    out       header, data or idle word, valid in every cycle
pw_boundary       1     out       pw_word is a header or an idle word
================= ===== ========= ==============================================

The mapper takes the first payload word of each line frame in line word 7 and
the others whenever fewer than 20 bits would remain after the current line
word. ``pw_ready`` is therefore high in exactly 310 cycles of every line frame,
at least three cycles apart. The mapper reads the length field of every
header it takes to find FHO (section 5.2).

A word taken in cycle t starts at bit 0, 4, 8, 12 or 16 of the line word
formed in cycle t + 1, which is therefore the cycle Ts of a header taken in
cycle t. Only the value of ``pw_word`` in a cycle with ``pw_ready`` counts. A
header on show is refreshed in every cycle with the stamp for a take in that
cycle, so its stamp and CRC can change from one cycle to the next while it
waits, and the mapper needs no other signal for the stamp.

12.8 Line receiver to demapper
------------------------------

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
dw_valid          1     out       payload word valid (core_clk side of the crossing)
dw_word           64    out       payload word
dw_frame_start    1     out       first payload word of a line frame
dw_fho            9     out       FHO of that line frame, valid with dw_frame_start
line_ok           1     out       in frame and line clock present; low squelches
================= ===== ========= ==============================================

12.9 Demapper to egress port p
------------------------------

The line cannot be held back, so the demapper checks the free space before it
starts a frame and discards a frame that does not fit (section 6.2). The
signals are listed in the following table. ``eg_valid``, ``eg_abort``,
``eg_free`` and ``eg_overrun`` are separate for each port, and the other
inputs are shared by the four ports.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
eg_valid[p]       1     in        data word for port p
eg_data           64    in        frame data word
eg_first, eg_last 1     in        frame bounds
eg_length         11    in        L, valid with eg_first
eg_errored        1     in        invert the FCS, valid with eg_first
eg_flow           10    in        flow, valid with eg_first
eg_hold           1     in        hold bit of the flow, valid with eg_first
eg_barrier        1     in        valid with eg_first, the frame must not pass the
                                  shared queue's older frames (section 6.2)
eg_stamp_ok       1     in        valid with eg_first, the stamp is in range
eg_playout        18    in        Tp, valid with eg_first
eg_abort[p]       1     in        one-cycle pulse, drop the frame being written
sender_now        18    in        sender time, section 6.2
eg_free[p]        13    out       free words, registered, one word below the
                                  room of the previous cycle, 0 in reset
eg_overrun[p]     1     out       one-cycle pulse, a frame found the buffer full
                                  and was dropped
================= ===== ========= ==============================================

The counters ``held_frames``, ``held_late`` and ``hold_queue_full`` (32 bits
each) are outputs of each egress port and are read through the demapper's
register block, as are the transmit counters.

12.10 SRAM controller, core side
--------------------------------

The command and read data FIFOs are inside ``sram_ctrl``. The signals are
listed in the following table.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
cmd_valid/ready   1     in/out    command
cmd_write         1     in        1 write, 0 read
cmd_addr          20    in        word address
cmd_data          72    in        codeword to write
rd_valid          1     out       read codeword, in command order, without a
                                  ready signal
rd_data           72    out       codeword
wr_ack            1     out       pulse per write whose data phase has been
                                  driven, in write order
sram_ready        1     out       both domains of the controller out of reset
sram_idle         1     out       no command queued or in flight
stat_capture      1     in        copy the four efficiency counters
stat_capture_done 1     out       pulse, the copies are stable
stat_cycles       32    out       sram_clk cycles
stat_read_words   32    out       read cycles issued for the core
stat_write_words  32    out       write cycles issued
stat_turnarounds  32    out       turnaround dummy writes
================= ===== ========= ==============================================

The queue manager keeps at most 32 reads outstanding, so the read data FIFO
always has room. ``wr_ack`` and ``rd_valid`` are never high while
``sram_ready`` is low, and every command taken ends in exactly one ``rd_valid``
or one ``wr_ack`` unless a reset intervenes (section 2.3).

12.11 Register bus
------------------

The host interface decodes the word address. Bits [15:8] select a unit's
block and bits [7:0] go to the unit. Every block has its own strobes, read data
and acknowledge, and all blocks share the address and write data. Each unit
takes the address, write data and strobes through a register slice of its
own (``bus_stage``) that loads only with that unit's strobes, so the shared
signals reach every unit from a register placed beside it. The slice adds
one cycle to every access. The signals
of one block are listed in the following table, with directions seen from the
unit. The ingress unit serves blocks 8'h01 and 8'h02 and has two bits of
``bus_we`` and ``bus_re``, bit 0 for block 8'h01 and bit 1 for block 8'h02.
The registers of each block are listed in the Mapper Card Host Interface
document.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
bus_addr          8     in        word address within the block
bus_wdata         32    in        write data
bus_we, bus_re    1     in        one-cycle write or read strobe of this block
bus_rdata         32    out       read data, valid with bus_ack
bus_ack           1     out       access complete, accepted at any of the 64
                                  edges after the one sampling the strobe
================= ===== ========= ==============================================

The blocks are listed in the following table.

======= ===================================
Block   Unit
======= ===================================
8'h00   global, clock and reset control, interrupt
8'h01   MAC ports and ingress counters
8'h02   classifier tables
8'h03   flow state engine and flow records
8'h04   per-flow statistics
8'h05   queue manager and SRAM controller
8'h06   scheduler
8'h07   line transmitter and receiver
8'h08   demapper and egress ports
8'h09   MDIO master
======= ===================================

12.12 Per-flow statistics
-------------------------

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
st_valid          1     FSE/QM    event (no ready, FIFO in flow_stats)
st_flow           10              flow
st_kind           2               0 conforming, 1 policer drop, 2 buffer drop, 3 discarded from queue
st_length         11              L, or for kind 3 a frame count
================= ===== ========= ==============================================

A kind 3 event carries the number of frames discarded by a flow stop in
``st_length``. A stop that discards more than 2,047 frames sends several
events.

13 Verification
===============

13.1 Flow protocol models
-------------------------

Two Murphi models check the flow protocol of sections 4.4 to 4.8 at the
smallest size at which requests collide. The message model
(``murphi/flow_messages.m``) treats the units as processes that exchange
messages, and a message that a state does not expect is an error. The
pipeline model (``murphi/flow_pipeline.m``) follows the engine cycle by cycle
with its tables, bypass sources, refill slots and head update sequencer, and
compares every operand and result with a record that applies each operation
whole at issue. Both check ownership, data, order and deadlock. ``make model``
runs them outside CI with rumur, and the results are listed in the following
table.

================ ============ =============== ==========
Model            States       Time (s)        Limit (s)
================ ============ =============== ==========
flow_messages    6,139,760    190             300
flow_pipeline    991,866      8               300
================ ============ =============== ==========

Both models are cut to stay within the limit. The message model holds one
cached descriptor instead of two, gives flow 1 a single frame and has no
configuration writes. It assumes that the queue manager serves the commands
of a flow in order, which the write hazard rule of section 4.6 provides. The
pipeline model gives flow 1 only admissions and commits and models descriptor
fills as commits. Neither model covers a reset of the SRAM domain.

Each model catches its planted faults. Without a head update the message
model finds a deadlock, and without the oldest bypass source the pipeline
model reports a stale record read. Seven variants that follow the rules of
the first draft of this document fail with a counterexample. The rules that
replace them are listed in the following table, and each counterexample is a
case of the flow state engine testbench (tb/flow_engine/run.sh) in
``tests/cases``.

================================== ======= ==============================================================
Case                               Section Rule
================================== ======= ==============================================================
murphi_retime_crossing.txt         4.7     taking a grant voids every earlier head of the flow, in the
                                           scheduler and in the engine's output stages
murphi_stop_scheduled_head.txt     4.6     a stopped flow keeps its scheduled head, and hd_remove is
                                           never sent
murphi_fetch_in_flight.txt         4.6     descriptors are fetched one at a time from a fetch pointer,
                                           and a fill issues the next fetch itself
murphi_fill_without_head.txt       4.6     a fill to a flow without a head installs the head and issues
                                           its head update
murphi_commit_behind_fetch.txt     4.6     a commit goes on chip only when every older committed frame is
                                           on chip
murphi_rate_before_head_update.txt 4.4     a rate write updates the configuration in its issue cycle, so
                                           a head update right after it uses the new rate
murphi_refill_after_rate.txt       4.4     the same rule, seen by a refill right after the rate write
================================== ======= ==============================================================

The message model treats a grant or a fill that the flow does not expect as an
error, and it finds none. The flow state engine testbench reads
``UNEXPECTED_GRANTS`` and ``UNEXPECTED_FILLS`` at the end of every case and
requires zero unless the case expects a count. The case fse_unexpected.txt
sends two such grants and two such fills, and a fill marked bad to an idle
flow, and shows each count and one interrupt event per count.

13.2 Top-level testbench
------------------------

The top-level testbench (tb/top, ``make test-top``) runs ``mapper_top`` in
Verilator against the reference model in 42 cases. Forty-one pass, and
top_cov_retime_crossing is a listed miss (section 9.7), in ``make
test-top`` on 837c9fd. The scoreboard hands every admission, commit and
grant to the reference model in issue order, which top_policer_refill_order
checks with admissions a few cycles before their flow's refill. The eight top_hold cases set hold bits and check every held frame's
start at the egress pins against Ts + 4 x stamp + H taken from the line pins,
and every header's stamp is checked bit for bit in every case. The worst
lateness of a passing case is at most 21.35 us (top_cov_retime_walk),
measured at deframing as section 9.4 describes. The cases top_reset_registers
and top_reset_every_register read every register after a core reset and a
``reset_n`` pulse, top_rx_preamble_close, _charge and _gaps place RX_ER on
preamble bytes after gaps of one idle cycle and more, top_rx_clock_100m
relinks a PHY at 100 Mb/s, and top_rate_write_held, _zero and _random check
that no deadline computed after a rate write lies before it. A frame that
is in the card when an SRAM reset ends is held to that bound plus the length
of the reset (section 2.3). The cases top_lost_overflow and top_lost_rx_reset
stall the ingress unit by holding the SRAM domain in reset and hold every
frame received on a port to the counts of section 4.2, as the following table
shows.

===================== ====== ========= ========== ===== ======= =====================================
Case                  Port   Received  Admitted   Cut   Lost    Frames
===================== ====== ========= ========== ===== ======= =====================================
top_lost_overflow     0      460       330        12    118     64 bytes, 120 us stall
top_lost_overflow     1      24        16         8     0       1,522 bytes, the same stall
top_lost_rx_reset     1      410       227        3     180     64 bytes, 160 us stall
top_lost_rx_reset     0      431       258        2     110     port reset in the stall, frames in the
                                                                FIFO at the reset not counted
===================== ====== ========= ========== ===== ======= =====================================

Every case also ends with ``UNEXPECTED_GRANTS``, ``UNEXPECTED_FILLS`` and the
``BOUNDARY_ERRORS`` of every port read as zero. The bench simulates two states
only (section 9.8).

13.3 Hold check
---------------

nextpnr-ecp5 takes the route of a global clock as zero delay and reports no
hold figure for this design, so ``scripts/hold_check.py`` bounds the hold
slack of every routed run. It loads the routed netlist into nextpnr and walks
every register input back through combinational cells to the registers of
its own clock that launch it. The arrival is bounded below by the minimum
clock to output of the launching register from the Trellis timing database
and the minimum delays of the pips routed on the way, with every
combinational cell taken at zero. The required time is the hold time of the
capture pin at the maximum corner plus the clock skew, which is the capture
register's clock route less the launch register's, both at the maximum
corner. The check fails on a negative bound and on a register input or cell
that it cannot classify. The treatment of particular cells is listed in the
following table.

======================================= ==============================================================
Case                                    Treatment
======================================= ==============================================================
ODDRX1F, ODDRX2F and OREG data inputs   hold time 0 ps, which the database does not give
I/O cell LSR without SRMODE             synchronous, hold time 0 ps
DP16KD in 36-bit mode                   RSTB timed on CLKB
MULT18X18D and any unmodelled cell      unclassified, which fails the check
input tied to a constant                counted, not judged
======================================= ==============================================================

The check leaves out the pad inputs into I/O registers and the output pads,
which section 10 budgets, the edge clock to system clock transfer inside
IDDRX2F and ODDRX2F, asynchronous resets, and paths between clocks, which
are listed but not judged. Paths from one edge of sram_bus_clk to the other
are listed and not judged. The global network's spine and tap skew is not in
nextpnr's device data, so the worst bound is the margin left for that skew.

13.4 Full-length runs
---------------------

Five make targets outside CI play the cases of review findings 1, 6, 8, b,
R1, R4 and R5 on the top-level testbench at full length.
``tb/top/long/make_cases.py`` writes the case files, and
``tb/top/long/run.py`` checks them against it, runs the cases of a target
side by side, evaluates the run records and runs the reference model's card
simulation on the same traffic (``tb/top/long/model_case.cpp``). Each
measured item prints one line, and a target passes only when every failing
item is listed in ``tests/known_misses.txt``. A case that fails on the bench,
times out or ends its record early fails its target, and so do a missing
register read, a flow whose frames on the line and at its egress port do not
pair one to one, and a model run that does not finish. The targets are listed
in the following table with the wall time of their runs on 0c98611 and
69d89a4, with three of the targets side by side on 15 cores.

==================== ================================================ ================ ===================
Target               Cases                                            Traffic          Wall time
==================== ================================================ ================ ===================
long-egress-offset   a far card 9.2 ppm fast and the finding's        40 ms each       4 min, 2 processes
                     200 ppm as a control
long-port-starvation the ports of finding 6 in four arrangements      22 to 62 ms,     9 min, 4 processes
                     (aligned, together, port2_first, repeated)       after 55 ms of
                                                                      configuration
long-window          k = 2, 10, 100, 250, 500 and 494, the other      250 ms each      41 min in 3
                     ports 30 ms on and 30 ms off                                       processes
long-hold-loaded     a held k = 500 flow beside slow heads released   161 ms and       18 min, 2 processes
                     together in every period, and the same with      31 ms
                     ``HOLD_DELAY`` at 0
long-hold-mix        a held k = 50 flow waking 61 times beside a      250 ms           20 min, 1 process
                     held k = 450 flow on one port
==================== ================================================ ================ ===================

The departure offset of a frame is the core cycle in which its last byte
leaves the egress MAC less its deadline D, both in the card's own core time.
A window is counted as section 9.5 defines it, from the flow's first
departure and starting in the first 150 ms of traffic, and it ends no later
than the flow's last departure, because the client stops a little before the
run does. The pass rules of the items are listed in the following table.

=============================== ===========================================================================
Item                            Passes when
=============================== ===========================================================================
port starvation, per port       no frame is later than 28.81 us at the line pins (section 9.4)
egress offset                   with the far card 9.2 ppm fast, no fitted slope above three standard errors
                                and no peak above 964 words; at 200 ppm, a slope within 25 % of 2.94 words
                                per ms
window                          every window error within +/-1,542 bytes
counters                        ``HELD_FRAMES`` equals the frames of the held flows at the port,
                                ``HELD_LATE``, ``HOLD_QUEUE_FULL``, ``FULL_DISCARDS`` and
                                ``STAMP_RANGE_ERRORS`` are zero and ``HOLD_DELAY`` reads 6,500
long_hold_loaded.offset         the held flow's departure offsets lie within 0.1 us, the stamp floor and
                                the jitter of sender_now (section 6.2)
long_hold_mix.offset            the k = 450 flow's offsets lie within 0.1 us while the k = 50 flow is idle,
                                and within 12.44 us of the lowest beside it, one maximum frame of blocking
                                (section 6.3) and 0.1 us
long_hold_loaded_short          the control shows a nonzero ``HELD_LATE`` and offsets spread beyond 0.1 us
model                           the reference model runs the case to the end
=============================== ===========================================================================

A flow at a steady offset from its deadlines puts one of two frame counts in
every window, and a spread of its departures can add a third. The counts for
1,522-byte frames at the rates of the runs are listed in the following table,
with the spread of departures that removes one more frame from a window or
adds one.

===== ================= ===================== =============== ===============
k     Frames per window Steady offset (bytes) Spread for one  Spread for one
                                              frame fewer     frame more
===== ================= ===================== =============== ===============
2     32.4251           -656 to +886          1,311 us        1,773 us
10    162.1255          -196 to +1,346        77.40 us        539.40 us
100   1,621.2550        -418 to +1,124        15.73 us        45.95 us
250   4,053.1390        -274 to +1,268        3.43 us         21.24 us
450   7,295.6475        -1,110 to +432        8.87 us         4.83 us
494   8,009.0017        -122 to +1,420        21.6 ns         12.46 us
500   8,106.2781        -548 to +994          3.43 us         8.91 us
===== ================= ===================== =============== ===============

At k = 494 a window holds 8,008 frames, 1,664 bytes short, as soon as the
departures spread by 2.7 cycles, which the stamp floor alone can reach. The
case is therefore expected to stay a listed miss (review finding R5). Both
ends of the loopback share the card's clock, so the 4.6 ppm oscillator offset,
which makes the same shortfall with no spread at all, is not part of the run.
In the window cases at k = 100 and 250, flow 1 is not held and shares port 0,
so a held frame of flow 0 can also wait for one deferred shared frame
(section 6.3). That is within the 15.73 us that k = 100 allows and beyond the
3.43 us of k = 250.

The k = 450 flow of ``long_hold_mix`` cannot meet the window either while the
k = 50 flow wakes beside it. Port 0 is booked to its full 1 Gb/s, so a k = 450
frame of 1,542 byte times and its successor due 1,713.35 cycles later leave
only 171 idle cycles between them. A k = 50 frame that falls due while a
k = 450 frame is on the wire starts after it, and one that falls due in the
idle cycles starts at once, so in both cases the next k = 450 frame starts at
least 1,371 cycles (10.97 us) late. A window that opens while the k = 50 flow
is idle and closes on such a frame therefore holds 7,294 frames, 2,652 bytes
short. One that opens on a k = 450 frame delayed by more than 600 cycles and
closes while the k = 50 flow is idle holds 7,297 frames, 1,974 bytes over. The selection rule
of section 6.3 bounds the blocking between held flows by one maximum frame,
and that exceeds both the 8.87 us and the 4.83 us that the window allows at
k = 450. The two held flows also lie beyond the stay rule of
section 6.3 (S = 212.4 us against 200.4 us), so ``FULL_DISCARDS`` is read as
well, and any frame lost to the buffer fails the bench.

The load of ``long_hold_loaded`` puts 500 and 240 slow heads into one granule
in every contract period of their ports, which is the release case of
section 4.8. It reaches 15.24 us of lateness for the k = 500 flow in the
reference model, well short of the lateness bound, so it shows the margin to
the playout time at that load. The control with ``HOLD_DELAY`` at 0 shows that
the late count and the offset check see a late frame.

The results on the mended RTL are listed in the following table, from the
runs of every target on 837c9fd. Its scoreboard hands the model's events
over in issue order; on 0c98611 the k = 494 case stopped at 116.1 ms on a
policer decision that the former order judged after a later refill, and the
other items gave the same figures as on 837c9fd. The model column gives
the reference model on the same traffic, and the last column the card on
9ef0692, before the release pipeline and the held queues.

=============================== ============================ ======================= ======== ========================
Item                            Card                         Reference model         Verdict  Card on 9ef0692
=============================== ============================ ======================= ======== ========================
window k = 2                    -656 to +886 bytes           -656 to +886 bytes      met      -656 to +886 bytes
window k = 10                   -196 to +1,346 bytes         -196 to +1,346 bytes    met      -196 to +1,346 bytes
window k = 100, held            -418 to +1,124 bytes         -418 to +1,124 bytes    met      -1,960 to +1,124 bytes
window k = 250, held            -274 to +1,268 bytes         -274 to +1,268 bytes    met      -1,816 to +1,268 bytes
window k = 500, held            -548 to +994 bytes           -548 to +994 bytes      met      -2,090 to +994 bytes
window k = 494, held            -3,206 to +1,420 bytes       -1,664 to +1,420 bytes  missed   -3,206 to +2,962 bytes
starvation aligned, k = 500     13.56 us                     13.91 us                met      83.14 us
starvation together, k = 500    13.83 us                     13.96 us                met      13.83 us
starvation port2_first, k = 500 14.16 us                     14.05 us                met      14.16 us
starvation repeated, port 0     32.50 us                     -63.45 us               missed   746.30 us
starvation repeated, k = 500    13.78 us                     14.13 us                met      477.30 us
egress offset, 9.2 ppm          +0.512 ns/ms, peak 384 words not modelled            met      +0.014 words per ms
egress offset, 200 ppm          +190.8 ns/ms against 190.0   not modelled            met      +2.982 words per ms
hold loaded, counters           as expected                  not compared            met      not reached
hold loaded, offset             spread 0.024 us              spread 0.02 us          met      not reached
hold loaded, window of k = 500  -548 to +994 bytes           -548 to +994 bytes      met      not reached
hold loaded, control            HELD_LATE 2,386 of 2,547     not compared            met      a frame 312 us late
hold mix, counters              as expected                  not compared            met      not decoded
hold mix, offset of k = 450     0.024 us alone, 12.22 us     12.23 us beside         met      9.97 us alone, 21.14 us
                                beside                                                        beside
hold mix, window of k = 450     -2,652 to +1,974 bytes       -2,652 to +1,974 bytes  missed   -2,652 to +1,974 bytes
=============================== ============================ ======================= ======== ========================

The window figures of the card equal the model's at every rate that
finishes. With the hold bit the k = 100 to 500 windows meet the target,
because the far end plays every frame out at its stamp plus HOLD_DELAY, so
the spread of departures no longer enters. The release pipeline removed the
hold-off of grants that the serial release scan caused on 9ef0692, and the
aligned and repeated arrangements now keep the k = 500 flow within the
bound. Port 0 of the repeated arrangement still misses it by 3.7 us. The
reference model keeps that port early because it keeps the guaranteed
credit while a port waits (section 9.4), which the RTL does not, and the
item stays listed until the arbiter changes.


13.5 Line coverage
------------------

``make coverage`` builds the top-level testbench with Verilator line
coverage (``--coverage-line``) and runs every case in
``tests/cases/top_*.txt``, the listed misses included. Each case writes its
own counts, and ``scripts/coverage.py`` adds them up over the cases. A line
of ``rtl/*.v`` is covered when every coverage point on it has counted in
every instance of its module, so a line with an untaken branch or ternary
arm, or one that an instance never runs, is uncovered.
Lines without a coverage point, such as declarations and unconditional
continuous assignments, are not counted. Runs of uncovered lines form
blocks, and every block has an entry with its reason in
``tests/coverage_explained.txt``, matched by file, number of lines and the
text of its first line, so that an entry follows its block when lines move.
The target fails below 90 %, on a block without an entry and on an entry
without its block. After every run the script repeats the analysis with an
entry added, with one entry left out and with a minimum of 100 %, and fails
unless each of these fails. The report in ``build/coverage/report.txt`` lists
every uncovered line with the kinds of its points that never counted.

Three files are left out of the figure, as the following table shows. The
simulation-only messages of ``flow_stats.v`` and ``scheduler.v`` are
counted, and their lines are explained as uncovered.

============= ====== ==========================================================
File          Lines  Reason
============= ====== ==========================================================
rate_rom.v    513    the table of scripts/gen_rate_rom.py, an initial block that
                     runs once at time zero in every case
crc16.v       22     constant functions that form the XOR masks at elaboration
                     and never run in simulation
secded72.v    0      continuous assignments only, which carry no coverage point
============= ====== ==========================================================

Eight top-level cases were written for coverage. They are listed in the
following table, and they use the bench's ``write`` command for the
registers that the scoreboard does not follow.

=========================== =================================================
Case                        Content
=========================== =================================================
top_cov_registers           every register block read and written under
                            traffic: scratch, interrupt enable, a bus error and
                            its clear, MDIO write and read frames and a refused
                            command, table read-back, a flow record read,
                            PORT_RATE, statistics, SRAM counters, scheduler and
                            line registers, egress port counters
top_cov_paths               last words of 3, 5 and 7 bytes, a flow refused for
                            an overbooked port, a region move refused while the
                            flow has a frame queued, a full ring, a disabled
                            route, unknown command codes, k above 500, a frame
                            of 2,100 bytes, lanes early against lane 0, unused
                            addresses
top_cov_sweep               flow, statistics and table accesses inside the
                            clearing sweeps after three core resets
top_cov_stats_bytes         layer 1 byte count of the per-flow statistics
top_cov_retime_deadline     rate writes to heads waiting in a deadline
                            calendar while an SRAM reset holds off grants,
                            unlinking a middle, first, last and single entry of
                            one granule, and two heads moved into one slot of
                            the coarse wheel, which then migrate
top_cov_retime_walk         forty heads released at one boundary, with rate
                            writes that reach the sequencer while the walk
                            holds the re-timed flow as its last and as a middle
                            flow
top_cov_retime_crossing     top_cov_retime_walk with the second rate write 17
                            cycles later, a listed miss
top_cov_hold_late           ``HOLD_DELAY`` written as 0, so that the held
                            frames released at D are counted in ``HELD_LATE``
=========================== =================================================

The rate writes of the walk cases must be issued within a few tens of cycles
of a granule boundary. A rate write is issued 2,181 cycles after its time in
the case, and the times were set by trial on fd54717 with at least 12 cycles
of margin either way, so a change of that latency or of the ingress timing
can move them off their target. The block then shows up in the coverage
report as unexplained.

top_cov_retime_crossing fails. The walk has already read the re-timed head,
so the re-time waits for the head's unlink in the deadline calendar, and the
calendar's sequencer takes an unlink only in a cycle without a pop or a
pending wipe of NEXT. Behind the grants of the forty heads the unlink waited,
the flow was granted from its earlier entry 238 cycles after the re-time had
reached the scheduler, and the frame left with the earlier D. Section 4.8
gives 15 to 25 cycles for such an unlink, and the bench accepts the earlier D
only for a grant within 128 cycles of the re-time. The failure shows for
rate writes issued in a window of about four cycles. The lines of a splice
that falls due while a deadline unlink waits are reached only by this case.

Some scheduler paths are reached neither by a top-level case nor by the
scheduler testbenches: a splice into a pending list that still holds heads,
with the second NEXT write of such a splice, a splice while an exclusive
operation drains the walk, the unlink of a head from the pending list, an
unlink that leaves the walk list empty or with one flow, and a grant during
the drain of an exclusive operation. They are listed as such. The queue
manager's statistics input of ``flow_stats`` is never used, because the queue
manager ties its ``st_valid`` low, and the flush input of four of the five
``qm_fifo`` instances is tied low.

The result on commit 1708ed7 (``make coverage JOBS=4``, about 1.6 minutes on
four cores with the build of the coverage bench) is listed in the following table
by module. The executed column counts the lines on which at least one point
counted.

================ ======= ======= ======= ========
Module           Covered Lines   Percent Executed
================ ======= ======= ======= ========
bus_stage        12      12      100.00  12
cdc_fifo         46      47      97.87   47
clock_reset      66      66      100.00  66
demapper         361     372     97.04   364
egress_port      463     469     98.72   466
encapsulator     178     178     100.00  178
flow_engine      664     688     96.51   674
flow_stats       142     155     91.61   149
host_if          137     137     100.00  137
ingress          491     504     97.42   498
line_rx          270     286     94.41   277
line_tx          82      82      100.00  82
mac_rx           111     114     97.37   112
mapper_top       3       3       100.00  3
mdio_master      96      96      100.00  96
qm_fifo          28      35      80.00   35
queue_manager    291     293     99.32   292
rate_rom         2       2       100.00  2
reset_sync       4       4       100.00  4
rgmii_rx_io      7       7       100.00  7
rgmii_tx_io      9       9       100.00  9
rx_fifo          92      92      100.00  92
sched_bucket     79      84      94.05   81
sched_link_ram   8       10      80.00   10
sched_place      17      17      100.00  17
sched_ram        5       5       100.00  5
scheduler        1,141   1,210   94.30   1,157
spi_slave        46      47      97.87   47
sram_ctrl        289     293     98.63   289
sync_bits        3       3       100.00  3
total            5,149   5,326   96.68   5,217
================ ======= ======= ======= ========

The 72 uncovered blocks are explained in ``tests/coverage_explained.txt``.
Most of them need a fault that the bench's models cannot produce (a header
with a good CRC and a bad length, a malformed preamble, a full egress
buffer, a lost frame boundary in a receive FIFO, a flow stop of more than
2,047 frames), an input that the flow state engine never sends
(``hd_remove``, a release more than 4,095 granules before D), a race of a few
cycles in the scheduler or an SPI access faster than SPI allows. Nine
scheduler entries name the scheduler testbench and case that reach the
block. These were found by building tb/scheduler and tb/vsched with
``--coverage-line`` on fd54717 and running tb/scheduler with seed 1 and
tb/vsched with each directed case and the random case at seeds 1, 2 and 5,
outside ``make coverage``. Toggle, expression and FSM coverage were not
measured.

13.6 Netlist smoke test
-----------------------

``make netlist-smoke`` takes the netlist that ``flow/synth.tcl`` writes
after ``synth_ecp5``, converts it to Verilog with Yosys and simulates it in
Verilator 5.046 on the ECP5 cell models that Yosys installs:
``common_sim.vh`` (LUT4, TRELLIS_FF, TRELLIS_DPR16X4), ``ccu2c_sim.vh`` and,
for the three tri-state buffers of the netlist, ``simcells.v``. Yosys
installs only a black box of DP16KD, so ``tb/netlist/dp16kd.v`` models the
settings that the netlist uses: equal widths of 1, 2, 4, 9 or 18 bits on
both ports, the 36-bit pseudo dual-port mode, no output register, the
NORMAL and READBEFOREWRITE write modes and either reset mode. Any other
setting stops the run at time zero. The installed TRELLIS_IO model tests T
against z, which Verilator cannot simulate on a top-level pin, so
``tb/netlist/trellis_io.v`` replaces it. The clock and DDR primitives that
the RTL instantiates keep the models of ``tb/prims/ecp5_prims.v``.

The netlist keeps few of the internal names that the top-level testbench
reads, because the admission, commit and grant handshakes are absorbed into
LUTs, so the netlist runs in lockstep with the RTL. The unchanged testbench
drives the RTL and checks it against the reference model, and at every
evaluation the netlist receives the same inputs and each of its outputs is
compared with the RTL's, the ``__out`` half of an inout only where its
enable is set. The run stops at the first difference. Both models take an
unknown as 0 (``--x-assign 0 --x-initial 0``). The results are listed in the
following table.

=============================================== =============================
Item                                            Result
=============================================== =============================
case                                            top_basic, passes
evaluations with every output equal             1,180,526
build: synthesis, netlist model, bench          3.7, 12.2 and 1.0 min (3 jobs)
simulation of top_basic                         36 s
planted fault: one header CRC LUT of the        caught at 183,010 ns,
encapsulator with INIT 16'h6996 made 16'h9669   line_tx_data differs
=============================================== =============================

The figures are from ``make netlist-smoke`` on commit c2eddac. The planted
fault was run once with the bench of f44e011 on the netlist of 2cb0b56, by
editing the netlist text by hand. The run checks the pins only and in two
states, with zero delays, so it shows neither the netlist's internal signals
nor its timing, and the DP16KD model gives the old data when both ports meet
on one address. Only top_basic is run.

13.7 Four-state run
-------------------

``make four-state`` (``tb/fourstate/four_state.sh``) runs the RTL in
Icarus Verilog with the models of ``tb/prims/ecp5_prims.v`` and the SRAM
model of the SRAM controller testbench, placed on its balls with 3.25 ns
clock to pad and 0.5 ns each way. The bench holds ``reset_n`` low for 1 us,
waits until every domain is out of reset, writes one flow at k = 400 from
RGMII port 0 to egress port 0 over SPI and sends frames of 64 to 302 bytes
into port 0 until the end. The line is looped back on a framer clock that
runs from power-up. Each domain is then reset alone through SOFT_RESET, in
the order core, sram, rx0 to rx3 and line_rx, and finally all together.
Each reset is held for 2 us, its release is awaited, and the configuration
is written again after a core reset.

From the release of the power-up reset to the end, every change of the
watched outputs is checked for an unknown bit (x or z). The outputs are
listed in the following table. A data bus is watched only while its enable
is high, and an open-drain or released pin through a pull-up in the bench.

=========================== ===================================================
Output                      Watched
=========================== ===================================================
rgmii_txc, rgmii_tx_ctl     always
rgmii_txd                   while TX_CTL of its port is high
phy_reset_n, mdc            always
mdio                        always, with a pull-up
line_tx_data, line_tx_clk   always
sram_dq output enables      always, at the card's I/O registers
sram_dq                     while the card drives it, at its I/O registers
sram_a, sram_clk, sram_we_n always
spi_miso                    while spi_cs_n is low, with a pull-up
host_irq_n                  always, with a pull-up
status_led                  always
=========================== ===================================================

The SRAM model drives DQ unknown outside its valid window, so DQ is watched
at the card's I/O registers, not on the pins, and the model's own checks of
unknown or late address, WE_N and write data count as failures. The
results on commit c2eddac are listed in the following table.

=============================================== =============================
Item                                            Result
=============================================== =============================
simulated time                                  598 us
output changes checked                          640,084
unknown outputs                                 0
SRAM pin errors                                 0
frames into port 0, out of egress port 0        212, 88
line in frame at the end                        yes
run time, Icarus Verilog 13                     374 s, 7.7 min with the
                                                planted run
planted register without reset on status_led    found at 11.1 us
=============================================== =============================

The planted fault, applied by the script to a copy of ``host_if.v``, removes
the reset of the LED stretch counter, and the run must report status_led
unknown. Two faults were found while the run was built and are fixed in
4d7646b: Icarus rejected signals used before their declaration in
``scheduler.v`` and ``sched_bucket.v``, and it never ran the
``always @*`` block that gave the fixed-rate cap buckets their constant
fill, so the fill stayed unknown and the scheduler granted nothing.

The clock activity monitors of ``clock_reset.v`` reset their toggle counter
through a synchronizer clocked by the monitored clock, so a receive clock
that first runs after ``reset_n`` rises never resets its counter. In a
four-state simulation the count then stays unknown and the domain is never
released, which a first version of the bench showed with the line clock
taken from the card's own transmit clock. The device sets every register at
configuration, so it is not affected, but the run covers only clocks that
run from power-up. The run does not reset rst_host alone, stop a clock,
use MDIO or send traffic on ports 1 to 3.
