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
far end whose clock is up to 9.2 ppm faster never gains in an egress FIFO.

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
Flow state engine and policer                1       core_clk         ``flow_engine``       flow record tables 1,024 entries
Per-flow statistics                          1       core_clk         ``flow_stats``        1,024 x 5 counters
Queue manager and SECDED                     1       core_clk         ``queue_manager``     SRAM command and data FIFOs
SRAM controller                              1       sram_clk         ``sram_ctrl``         none
Slot scheduler                               1       core_clk         ``scheduler``         eligibility and deadline calendars
Encapsulator                                 1       core_clk         ``encapsulator``      frame FIFO 512 x 72, sequence table
Container mapper and line transmitter        1       core_clk, eclk   ``line_tx``           none
Line receiver and deframer                   1       line_rx_clk      ``line_rx``           lane alignment state
Demapper                                     1       core_clk         ``demapper``          flow to port table
Egress buffer and RGMII MAC transmitter      4       core_clk         ``egress_port``       egress FIFO 2,048 x 72
Host interface, registers, MDIO              1       core_clk         ``host_if``           register file
Clock and reset control                      1       all              ``clock_reset``       none
============================================ ======= ================ ===================== =================================

2 Clocks, Crossings and Resets
==============================

2.1 Clocks
----------

The clocks are listed in the following table. The core clock is the divided
clock of the line transmitter's edge clock, so the core, the line transmitter
and the four RGMII transmitters share one domain.

=============== =================== ==============================================
Clock           Frequency           Source
=============== =================== ==============================================
ref_clk         25 MHz +/-4.6 ppm   board oscillator (assumed), PLL input pin
tx_eclk         250 MHz             PLL A (EHXPLLL), ECLKSYNCB of the line bank
core_clk        125 MHz             CLKDIVF (divide by 2) of tx_eclk
sram_clk        133.33 MHz          PLL B, VCO 800 MHz divided by 6
sram_rd_clk     133.33 MHz          PLL B, second output, phase set in section 10
rx_clk[0..3]    125 MHz +/-100 ppm  RXC pin of each PHY, PCLK input
line_rx_eclk    250 MHz             framer's forwarded clock pair, PCLK input
line_rx_clk     125 MHz             CLKDIVF (divide by 2) of line_rx_eclk
=============== =================== ==============================================

Core time is a free-running 32-bit count of core_clk cycles (``now``). It wraps
every 34.36 s.

2.2 Resets
----------

Every domain has its own reset with asynchronous assertion and synchronous
release through two registers in that domain. The reset sources are the
``RESET_N`` pin, PLL lock, the host's per-domain soft reset bits and, for the
receive domains, the clock activity monitors. The host interface and the clock
and reset control are reset only by ``RESET_N``, so that a soft reset of the
core data path leaves the host in control.

=============== ================================================== =============================
Reset           Domain and logic                                   Sources
=============== ================================================== =============================
rst_host        host_if, clock_reset (core_clk)                    RESET_N, PLL A lock
rst_core        every data path unit on core_clk                   rst_host, soft reset bit
rst_sram        sram_ctrl (sram_clk)                               RESET_N, PLL B lock, soft bit
rst_rx[p]       mac_rx and rx_fifo write side of port p            RESET_N, soft bit, RXC lost
rst_line_rx     line_rx (line_rx_clk)                              RESET_N, soft bit, clock lost
=============== ================================================== =============================

A crossing FIFO is reset as a whole while either side is in reset. Each side
sees the other side's reset through a synchronizer and holds its own pointers
at zero until both sides are out of reset. While in reset, a FIFO reports
empty to its reader and full to its writer, so no port accepts a transfer
while the logic behind it is in reset.

3 Pins and Banks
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

4 Add Direction
===============

4.1 MAC receiver
----------------

RGMII receive data is captured with IDDRX1F on RXC. The PHY adds the RGMII
clock delay in both directions (assumed board setting), so RXC is used without
a delay element. The receiver strips preamble and SFD, checks the FCS and the
length, and extracts the VLAN ID (TPID 0x8100 at bytes 12 and 13) and the
DSCP of an IPv4 (EtherType 0x0800) or IPv6 (0x86DD) packet that follows the
optional tag. A frame is 64 to 1,522 bytes from destination address to FCS,
for tagged and untagged frames alike.

Bytes are packed little-endian into 64-bit words: the first byte of the
destination address is bits [7:0] of the first data word. The FCS is kept in
the frame and travels to the far-end port.

4.2 Receive FIFO
----------------

Each port has a 512 x 72 asynchronous FIFO from rx_clk[p] to core_clk with
Gray-coded pointers. The writer reserves one entry at the start of each frame,
writes the data words behind it, writes the status word into the reserved
entry when the frame ends and only then advances the committed write pointer
that crosses to the reader. The reader therefore sees the status word first,
and a frame is visible only when it is complete.

A frame with any error flag is rewound to its status entry, so it costs one
entry. A frame that finds the FIFO full is cut, rewound in the same way and
marked with the overflow flag. Two entries are always held back so the status
entry of a cut frame can be written.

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

4.4 Flow state engine
---------------------

The flow state engine holds the per-flow state in tables of 1,024 entries and
processes one operation per cycle. The operations, their sources and their
effects are listed in the following table.

============= ================================ ========================================================
Operation     Source                           Effect on the flow record
============= ================================ ========================================================
refill        sweep counter, one flow at a     bucket gains I(k), capped at B; stale F is brought
              time, every flow per 2,000 cyc.  forward (section 4.7)
admission     ingress                          policer test and charge, ring space reservation
commit        queue manager, after the SRAM    frame becomes visible; installs the head or fills the
              acknowledges the frame's last    descriptor cache
              word
grant         scheduler                        head leaves; next descriptor moves up; read request to
                                               the queue manager
head update   engine's own sequencer after a   E, D and F of the new head; release to the scheduler
              grant, a commit to an empty
              flow or a rate write
descriptor    queue manager, SRAM read of a    descriptor enters the cache
fill          prefetched descriptor
host          host interface                   read or write of the record, rate write
============= ================================ ========================================================

The flow record holds the fields listed in the following table. The host
sets the configuration fields and reads every field.

=============== ======= ===============================================================
Field           Bits    Meaning
=============== ======= ===============================================================
enable          1       configuration: admissions accepted
port            2       configuration: destination port at the far end
k               9       configuration: rate step, 0 to 500 (0 admits nothing)
burst           20      configuration: B in bytes
window          12      configuration: release window W in units of 256 cycles
base            14      configuration: region base in units of 64 words
size            14      configuration: region size in units of 64 words (0 is no region)
stopped         1       state: stopped by a descriptor error, cleared by a host write
level           36      state: bucket level in 2^-16 bytes
finish          52      state: F in 2^-20 cycles
eligible        32      state: E of the waiting head
head            2       state: 0 none, 1 waiting for head update, 2 waiting in the scheduler
head_length     11      state: L of the head
frames          16      state: committed frames, head and cache included
pending         8       state: admitted frames not yet committed
used            20      state: reserved words in the region
write_ptr       20      state: word offset of the next descriptor to reserve
read_ptr        20      state: word offset of the head's descriptor
cache           2 x 43  state: length and time of the next two descriptors
cache_count     2       state: valid cache entries
=============== ======= ===============================================================

Every operation behaves as if it were applied to the record whole in the cycle
it is issued, in issue order. The pipeline reads the record, computes the new record and writes it back
three cycles after the read. An operation on a flow whose record is still in
flight takes its operand from the bypass network, which holds the results of
the three operations issued before it. The pipeline never stalls, and two
operations on one flow in consecutive cycles are allowed.

The product P = (L + 20) x T(k) is formed in the stages before the record is
read, from the operation's length and the flow's rate step read from the rate
table. The loop that closes on the record therefore holds only one compare, one
add and one select.

4.5 Policer
-----------

The policer is a token bucket in layer 1 bytes with 16 fraction bits. Every
flow is refilled once in each sweep of 2,048 cycles (16.384 us). Flow f is
refilled in the cycles n with n mod 2,048 = 2f, and the refill takes the
pipeline in those cycles ahead of every other operation, so the other
operations use the odd cycles. A refill adds
I(k) = floor(k x 4.096 x 2^16 x (1 - 10^-5)), which is k x 2 Mb/s over one
sweep less 10 ppm, and caps the level at B x 2^16. The 10 ppm margin is
therefore taken from every refill, not by holding back a sweep. A flow with
k = 0 is not refilled.

A frame of length L conforms when the level holds at least (L + 20) x 2^16,
and the level is then reduced by that amount. A non-conforming frame leaves
the level unchanged. The level is kept across a rate write, so a new rate
applies from the flow's next refill.

The burst size must be at least two maximum frames plus one refill,
B >= 2 x 1,542 + 4k bytes, and at most 2^20 - 1 bytes. A burst write below the
minimum is raised to it.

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

A descriptor is ill-formed when its mark, flow or check field is wrong or its
length is outside 64 to 1,522. An uncorrectable or ill-formed descriptor stops
the flow, discards its committed frames, counts them and raises the interrupt.
An uncorrectable data word sets the frame's errored flag, which travels in the
line header.

Admission reserves 1 + ceil(L / 8) words. Commit makes the frame visible to the
scheduler only after the SRAM controller has acknowledged the frame's last
word. The next two descriptors of every backlogged flow are held on chip in
the flow record, so a grant installs the next head within the flow state
pipeline. A grant reads the frame's data words and, when the flow holds more
frames than the head and the cache, the descriptor of the frame three places
behind the head.

4.7 Scheduler time
------------------

The scheduler keeps a fluid finish time F per flow in core cycles with 20
fraction bits (52 bits). T(k) = floor(2^20 x 500 x (1 + 10^-5) / k) is the
time per byte in units of 2^-20 core cycles, 29 bits wide at k = 1. T(k) is
rounded down so that the scheduler is never slower than the policer.

When a frame of length L with admission time A becomes head, the head update
computes

* E = max(F, A), the eligible time,
* D = E + (L + 20) x T(k), the deadline,
* F = D,
* R = max(E, D - W), the release time, where W is the flow's release window.

Comparisons of times are made modulo 2^32 on the integer part. A refill brings
F forward to ``now`` - 2^30 when it lies further back, so that a flow idle for
any time, past the wrap of core time, wakes with E = A.

A rate write rescales nothing in the policer. If the flow has a waiting head,
the rate write sets F to the lesser of the head's E and ``now`` and issues a
head update for the head, which is re-timed at the new rate and moved in the
calendars. Without a waiting head it sets F to the lesser of F and ``now``.

4.8 Slot scheduler
------------------

The scheduler is rate-controlled earliest-deadline-first in two levels. A head
waits in the eligibility calendar until its release time R and then joins the
deadline calendar of its destination port. Both calendars have a granularity
of 256 core cycles (2.048 us) and keep first-in first-out order within a
granule.

Each destination port p has a guaranteed bucket filled at R_p, the sum of the
rate steps of its flows, and a cap bucket filled at k = 500. Both count layer 1
bytes with the same 10 ppm margin, both have a depth of 1,542 bytes, and both
are charged L + 20 for every grant towards the port. When the encapsulator has
room, the arbiter grants the earliest deadline among the ports whose
guaranteed and cap buckets are both not negative. If there is none, it grants
the earliest deadline among the ports whose cap bucket is not negative.

4.9 Encapsulator
----------------

A granted frame is read into the frame FIFO and starts only when it is
complete, so it never underruns. At most two frames are granted ahead of the
frame being sent. The encapsulator sends a header word followed by the frame
in ceil(L / 8) words, the last one padded with zero bytes, and an idle word
(all zero) when no complete frame is waiting.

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
[19]        RDI                 remote defect, set while this end's receiver
                                is out of frame or has lost the line clock
[27:20]     BIP-8               even parity of the lane's previous line frame;
                                bit j covers the lane bits at positions
                                p = j mod 8, p = 0 to 3,999 in wire order
[31:28]     common nibble       lane 0 frame count [3:0], lane 1 frame count
                                [7:4], lane 2 FHO [3:0], lane 3 FHO [7:4],
                                lane 4 {3'b000, FHO[8]}
=========== =================== ============================================

The frame count increments by one per line frame. FHO, the first-header
offset, is the payload word offset (0 to 309) of the first word in this line
frame's payload that is a header or an idle word. Because an encapsulated frame
is at most 192 words, every payload holds such a word.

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
[52:37]     sequence            per-flow sequence number, from 0 after reset
[53]        errored             an uncorrectable SRAM error hit the frame
[63:54]     reserved            zero
=========== =================== ============================================

The idle word is all zero. It can never pass as a header, because the CRC of
all-zero fields with the initial value 16'hFFFF is not zero.

6 Drop Direction
================

The receiver aligns each lane on its FAW, deskews the lanes to lane 0 and
declares in-frame after two consecutive correct FAWs on all lanes. It declares
out-of-frame after four consecutive line frames with an errored FAW on any
lane. Loss of clock is declared when the core sees no activity toggle from
line_rx_clk for 1 us. Either condition raises the line alarm and squelches the
drop direction.

The demapper delineates frames from the FHO of the first line frame after
in-frame, checks each header's CRC and length, and looks up the flow in the
flow-to-port table. The frame is written into that port's egress FIFO and
committed at its end. A frame that does not fit, that arrives while squelched,
that is cut by a loss of alignment or whose flow is disabled is discarded and
counted. A header CRC error loses delineation until the next FHO.

The MAC transmitter starts only complete frames, sends 7 preamble bytes and
the SFD, the frame with its FCS, and keeps a 12-byte gap. An errored frame is
sent with its FCS inverted.

7 Host Interface
================

The SPI slave runs in mode 0 with SCK up to 10 MHz and is oversampled in the
core domain. A write is a command byte 8'h02, a 16-bit word address and 32
data bits. A read is a command byte 8'h03, a 16-bit word address, one dummy
byte and 32 data bits on MISO. All fields are sent most significant bit first.
The register map and the indirect table access are in the interface document.

12 Unit Interfaces
==================

Every stream between units uses a valid and ready pair, and a word moves in a
cycle in which both are high. A response that the flow state engine sends
without a ready signal goes to a FIFO in the receiving unit that is deep enough
for every operation that can be in flight, so the engine never stalls. All
signals below are in the core_clk domain unless stated.

12.1 Receive FIFO to ingress
----------------------------

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
rxq_valid[p]      1     out       entry available (committed frames only)
rxq_ready[p]      1     in        entry taken
rxq_entry[p]      72    out       entry as in section 4.2
================= ===== ========= ==============================================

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

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
cm_valid/ready    1     QM to FSE commit request after the last word's write acknowledge
cm_flow, cm_length, cm_time       committed frame
rr_valid          1     FSE to QM read request from a grant (no ready, FIFO of 8)
rr_flow           10              flow
rr_length         11              L of the granted frame
rr_addr           20              first data word
rr_base, rr_end   20              region bounds
rr_fetch          1               also fetch a descriptor
rr_fetch_addr     20              address of that descriptor
df_valid/ready    1     QM to FSE descriptor fill
df_flow, df_length, df_time       descriptor contents
df_bad            1               uncorrectable or ill-formed descriptor
================= ===== ========= ==============================================

12.5 Flow state engine and scheduler
------------------------------------

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
hd_valid          1     FSE to SCH new or re-timed head (no ready, FIFO of 8)
hd_flow           10              flow
hd_port           2               destination port
hd_release        32              release time R, integer cycles
hd_deadline       32              deadline D, integer cycles
hd_length         11              L
hd_remove         1               remove the flow's head (flow stopped), other fields ignored
gr_valid/ready    1     SCH to FSE grant of the flow's head
gr_flow           10              flow
port_rate[p]      10    FSE to SCH sum of rate steps of the flows towards port p
================= ===== ========= ==============================================

A head for a flow that already has an entry replaces that entry.

12.6 Queue manager, scheduler and encapsulator
----------------------------------------------

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
fw_valid/ready    1     QM to ENC frame word after SECDED correction
fw_data           64              data word
fw_first, fw_last 1               frame bounds
fw_flow, fw_length                flow and L, valid with fw_first
fw_errored        1               valid with fw_last, an uncorrectable word was in the frame
enc_start         1     ENC to SCH pulse when a granted frame starts on the line
================= ===== ========= ==============================================

The scheduler counts grants not yet started and grants only while fewer than
two are outstanding.

12.7 Encapsulator to line transmitter
-------------------------------------

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
pw_ready          1     in        the mapper takes a payload word this cycle
pw_word           64    out       header, data or idle word, valid in every cycle
pw_boundary       1     out       pw_word is a header or an idle word
================= ===== ========= ==============================================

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
starts a frame and discards a frame that does not fit.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
eg_valid          1     in        data word
eg_data           64    in        frame data word
eg_first, eg_last 1     in        frame bounds
eg_length         11    in        L, valid with eg_first
eg_errored        1     in        invert the FCS, valid with eg_first
eg_abort          1     in        drop the frame being written
eg_free           12    out       free words in the egress FIFO
================= ===== ========= ==============================================

12.10 SRAM controller, core side
--------------------------------

The command and read data FIFOs are inside ``sram_ctrl``.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
cmd_valid/ready   1     in/out    command
cmd_write         1     in        1 write, 0 read
cmd_addr          20    in        word address
cmd_data          72    in        codeword to write
rd_valid          1     out       read codeword, in command order (no ready: the QM reserves room before each read)
rd_data           72    out       codeword
wr_ack            1     out       pulse per write whose data phase has been driven
================= ===== ========= ==============================================

12.11 Register bus
------------------

The host interface decodes the word address. Bits [15:8] select a unit's block
and bits [7:0] go to the unit.

================= ===== ========= ==============================================
Signal            Width Direction Meaning
================= ===== ========= ==============================================
bus_addr          8     in        word address within the block
bus_wdata         32    in        write data
bus_we, bus_re    1     in        one-cycle write or read strobe
bus_rdata         32    out       read data, valid with bus_ack
bus_ack           1     out       access complete, within 64 cycles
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
st_length         11              L
================= ===== ========= ==============================================
