#!/usr/bin/env python3
# ===========================================================================
# top_reset_every_register.py : writes the every-register reset case
# ===========================================================================
"""Usage: top_reset_every_register.py [--check]

Prints tests/cases/top_reset_every_register.txt, or with --check compares
that file with what it would print and fails on any difference.
"""

import os
import sys

CASE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_reset_every_register.txt")

# Phase starts, resets and the end of the run, in core cycles
PHASES = (0, 800000)
SAMPLE_AT = 172000
RESET_AT = 360000
CORE_RESET = 10000
RX_RESET = 12500
RX3_HOLD = 280000
RUN = 1450000

# Sample interval beyond the run, so that each sample line reads once
LONG = 2000000

# Frames towards each egress port for the line clock faults, and the delay
# from each frame's send time to the middle of its passage through the line
# pins, taken from the line records of a run with the faults elsewhere
SQUELCH_SEND = (78500, 86500, 94500, 102500)
SQUELCH_DELAY = 2387

# Core resets: 1 is SOFT_RESET, 2 is the reset_n pulse
BOTH = "1,2"
HOST = "2"

# address, name, reset value, resets, value before the reset or None, mask
REGISTERS = []


def register(address, name, value=0, resets=BOTH, before=None, mask=None):
    REGISTERS.append((address, name, value, resets, before, mask))


def build_registers():
    # Global block, read first so that TIME is young
    register(0x0009, "TIME", 0, HOST, mask=0xFFFF0000)
    register(0x0000, "ID", 0x4D415043, HOST, before=0x4D415043)
    register(0x0001, "VERSION", 0x00010000, HOST, before=0x00010000)
    register(0x0002, "SOFT_RESET", 0, HOST)
    register(0x0005, "INT_STATUS", 0, HOST, mask=0xFFFFDFFC)
    register(0x0006, "INT_ENABLE", 0, HOST, before=0x1FFFFF)
    register(0x0007, "INT_PENDING", 0, HOST)
    register(0x000A, "BUS_ERROR", 0, HOST, before=0x80010A05)
    register(0x000B, "SCRATCH", 0, HOST, before=0x5AA5C33C)

    # MAC ports and ingress counters
    names = ("GOOD_FRAMES", "GOOD_BYTES_LO", "GOOD_BYTES_HI", "FCS_ERRORS", "RUNTS",
             "OVERSIZE", "RX_ERRORS", "FIFO_OVERFLOWS", "UNCLASSIFIED", "FLOW_REFUSED",
             "FIFO_LOST", "BOUNDARY_ERRORS")
    for port in range(4):
        for offset, name in enumerate(names):
            register(0x0100 + 16 * port + offset, f"{name} port {port}")

    # Classifier, with the first entries of each table walked from index 0
    for port in range(4):
        register(0x0200 + port, f"UNTAGGED_{port}", before=0x8000 | port)
    register(0x0210, "VLAN_INDEX")
    for vid, flow in enumerate((0, 6, 7, 8)):
        register(0x0211, f"VLAN_DATA port 0 VID {vid}", before=0x8000 | flow)
    register(0x0210, "VLAN_INDEX after four reads", 4, before=4)
    register(0x0212, "DSCP_INDEX")
    for dscp in range(2):
        register(0x0213, f"DSCP_DATA map 0 DSCP {dscp}", before=0x8001 + dscp)
    register(0x0212, "DSCP_INDEX after two reads", 2, before=2)

    # Flow records, copied from flow 6 before the reset
    register(0x0300, "FLOW_NUMBER", before=6)
    register(0x0301, "FLOW_COMMAND")
    register(0x0302, "FLOW_STATUS", before=2)
    register(0x0303, "FLOW_TIME")
    register(0x0304, "CONFIG0", before=0x80010002)
    register(0x0305, "CONFIG1", before=200000)
    register(0x0306, "CONFIG2", before=1506)
    register(0x0307, "CONFIG3", before=304 | (64 << 16))
    for address, name in ((0x0308, "STATE0"), (0x0309, "LEVEL_LO"), (0x030A, "LEVEL_HI"),
                          (0x030B, "FINISH_LO"), (0x030C, "FINISH_HI"), (0x030D, "ELIGIBLE"),
                          (0x030E, "QUEUE"), (0x030F, "USED"), (0x0310, "WRITE_PTR"),
                          (0x0311, "READ_PTR"), (0x0312, "CACHE0_TIME"),
                          (0x0313, "CACHE0_LENGTH"), (0x0314, "CACHE1_TIME"),
                          (0x0315, "CACHE1_LENGTH")):
        register(address, name)
    for port, step in enumerate((316, 258, 357, 306)):
        register(0x0320 + port, f"PORT_RATE_{port}", before=step)
    register(0x0324, "LINE_RATE", before=1237)
    register(0x0325, "UNEXPECTED_GRANTS")
    register(0x0326, "UNEXPECTED_FILLS")

    # Statistics of flow 7
    register(0x0400, "STATS_FLOW", before=7)
    register(0x0401, "STATS_COMMAND")
    register(0x0402, "STATS_STATUS", before=2)
    for address, name in ((0x0404, "CONFORM_FRAMES"), (0x0405, "CONFORM_BYTES_LO"),
                          (0x0406, "CONFORM_BYTES_HI"), (0x0407, "POLICED_FRAMES"),
                          (0x0408, "POLICED_BYTES_LO"), (0x0409, "POLICED_BYTES_HI"),
                          (0x040A, "BUFFER_DROPPED_FRAMES"), (0x040B, "DISCARDED_FRAMES")):
        register(address, name)

    # Queue manager and SRAM controller
    for address, name in ((0x0500, "CORRECTED_ERRORS"), (0x0501, "UNCORRECTABLE_ERRORS"),
                          (0x0502, "DESCRIPTOR_ERRORS"), (0x0503, "DISCARDED_FRAMES"),
                          (0x0504, "LAST_ERROR_ADDRESS"), (0x0505, "LAST_ERROR_FLOW"),
                          (0x0506, "LAST_ERROR_SYNDROME")):
        register(address, name)
    register(0x0509, "SRAM_CAPTURE")
    for address, name in ((0x050A, "SRAM_CYCLES"), (0x050B, "SRAM_READ_WORDS"),
                          (0x050C, "SRAM_WRITE_WORDS"), (0x050D, "SRAM_TURNAROUNDS")):
        register(address, name, resets=HOST)

    # Scheduler
    for port in range(4):
        register(0x0600 + port, f"GUARANTEED_LEVEL_{port}")
    for port in range(4):
        register(0x0608 + port, f"GRANTS_{port}")
    for port in range(4):
        register(0x060C + port, f"LATE_FRAMES_{port}")
    register(0x0610, "LATE_THRESHOLD", before=1000)
    register(0x0611, "LATENESS_MAX")
    register(0x0612, "OUTSTANDING")
    register(0x0613, "SCHEDULER_STATUS")

    # Line transmitter and receiver
    register(0x0700, "TX_CONTROL", 1, before=0)
    register(0x0705, "OOF_COUNT", resets=HOST)
    register(0x0706, "CLOCK_LOSS_COUNT")
    register(0x0707, "ALARM_COUNT")
    for lane in range(5):
        register(0x0708 + lane, f"BIP_ERRORS_{lane}", resets=HOST)
    register(0x0710, "LANE_SKEW_0")

    # Demapper and egress ports, with the entries of flows 0 to 3 walked
    register(0x0800, "FLOW_PORT_INDEX")
    for flow in range(4):
        register(0x0801, f"FLOW_PORT_DATA flow {flow}", before=0x8004 | flow)
    register(0x0800, "FLOW_PORT_INDEX after four reads", 4, before=4)
    for address, name in ((0x0802, "RECEIVED_FRAMES"), (0x0803, "HEADER_CRC_ERRORS"),
                          (0x0804, "LENGTH_ERRORS"), (0x0805, "SEQUENCE_ERRORS"),
                          (0x0806, "DISABLED_DISCARDS")):
        register(address, name)
    register(0x0807, "HOLD_DELAY", 6500, before=300)
    register(0x0808, "STAMP_RANGE_ERRORS")
    names = ("TX_FRAMES", "TX_BYTES_LO", "TX_BYTES_HI", "ERRORED_FRAMES", "FULL_DISCARDS",
             "SQUELCH_DISCARDS", "HIGH_WATER")
    for port in range(4):
        for offset, name in enumerate(names):
            register(0x0810 + 8 * port + offset, f"{name} port {port}")
    for port in range(4):
        for offset, name in enumerate(("HELD_FRAMES", "HELD_LATE", "HOLD_QUEUE_FULL")):
            register(0x0830 + 4 * port + offset, f"{name} port {port}")

    # MDIO master
    register(0x0900, "MDIO_ADDRESS", 0, HOST, before=0x1F1F)
    register(0x0901, "MDIO_DATA", 0, HOST, before=0xFFFF)
    register(0x0902, "MDIO_COMMAND", 0, HOST)
    register(0x0903, "MDIO_STATUS", 0, HOST, before=2)
    register(0x0904, "MDIO_DIVIDER", 24, HOST, before=30)
    register(0x0905, "PHY_CONTROL", 0, HOST, before=0xF)


HEADER = """\
# Host Interface gives a reset value for every register, and datasheet
# section 2.3 returns every core unit to its reset state in rst_core and
# every register to its reset value in rst_host. Two phases of traffic and
# host commands move as many registers as the pins can reach away from those
# values. A SOFT_RESET of the core ends the first phase and a reset_n pulse
# the second, and after each every readable register is read before the
# configuration is written again. Each phase ends with reads of the same
# registers, as checks where the value is known and as samples in the
# record (-r) otherwise, so the record shows what each reset had to clear.
#
# Flows 0 to 3 run at k = 250 with window 0 and the hold bit towards egress
# ports 0 to 3. Their heads are released at D, so grants come late, and
# with HOLD_DELAY at 300 cycles some held frames arrive after their playout
# time. Flow 4 is disabled, flow 5 has its flow-to-port entry disabled, flow
# 6 at k = 2 keeps a backlog for the flow record copy, and flow 7 runs out of
# ring space and level and is then stopped by an uncorrectable descriptor,
# for the statistics snapshot. Flow 8 is a held flow at k = 1 whose stamps
# are out of range, and a frame of flow 9 holds the ingress unit through an
# SRAM reset, so that every receive FIFO overflows. Flows 10 to 13 carry one
# frame each towards egress ports 0 to 3, and a line clock fault is placed
# in the passage of each through the line pins. Bit slips on every lane
# follow, one under traffic.
#
# The global and MDIO blocks are read after the reset_n pulse only, because
# a core reset is not one of their reset sources. TIME runs from zero after
# rst_host, so its upper half must read zero. INT_STATUS leaves out the
# sources that the reset itself raises: LINE_ALARM_SET (bit 0), set once
# after rst_host while the line is down, LINE_ALARM_CLEAR (bit 1) when the
# line realigns, and REMOTE_DEFECT (bit 13) from the RDI that the
# transmitter sends while TX_CONTROL[0] is 1 and the loopback returns (Host
# Interface sections 2.1 and 9, datasheet section 8). The receive domain of
# port 3 is held by SOFT_RESET across the pulse, so a SOFT_RESET that the
# pulse leaves set keeps RESET_STATUS from reading zero and fails the case.
#
# Registers left out after both resets, with the reason:
#   RESET_STATUS       live, and the reads wait until it reads zero
#   CLOCK_STATUS       live clock monitor state
#   ALARM_STATUS       live alarm state
#   SRAM_STATUS        live SRAM domain state
#   TX_STATUS          RDI of the current line frame, which follows the line
#                      alarm that every reset raises
#   RX_STATUS          live line receiver state
#   LANE_SKEW_1..4     measured on the live line while in frame
#   CAP_LEVEL_0..3     fill at k = 500 from zero after the reset and reach
#                      their depth of 3,084 bytes within 3,084 cycles, before
#                      the first read (datasheet section 4.8)
#   PHY_STATUS         live phy_int_n pins
# Registers left out after the core reset only, with the reason:
#   global and MDIO    reset only by reset_n, PLL A lock and the start of the
#                      line transmit clocks (Host Interface section 1,
#                      datasheet section 2.3)
#   SRAM_CYCLES, SRAM_READ_WORDS, SRAM_WRITE_WORDS, SRAM_TURNAROUNDS
#                      cleared by a reset of the SRAM domain, which a core
#                      reset does not assert (Host Interface section 7)
#   OOF_COUNT, BIP_ERRORS_0..4
#                      line_rx_clk counters, cleared only while the line
#                      receive domain is in reset (Host Interface section 9)
#
# The core reset lasts 80 us, so the line alarm that its all-zero line
# words cause is raised inside it and ALARM_COUNT must stay zero. Every PHY
# starts its next queued frame when the core leaves reset, so the receive
# domains are held in reset across that moment. The 64-byte frame of each
# port that is lost there keeps the counters of block 8'h01 still until the
# reads.
#
# Registers that no traffic at the pins can move stay zero before the
# resets, so their checks cannot fail on a missing reset: GOOD_BYTES_HI,
# BOUNDARY_ERRORS, UNEXPECTED_GRANTS, UNEXPECTED_FILLS, CONFORM_BYTES_HI,
# POLICED_BYTES_HI, OUTSTANDING, SCHEDULER_STATUS, LENGTH_ERRORS,
# TX_BYTES_HI, FULL_DISCARDS and HOLD_QUEUE_FULL. The write-only registers
# read zero at all times. The table data registers are checked at the first
# entries of each table, which the configuration sets."""


CONFIGURATION = """\
flow 0 port=0 k=250 burst=40000 window=0 base=0 size=64
flow 1 port=1 k=250 burst=40000 window=0 base=64 size=64
flow 2 port=2 k=250 burst=40000 window=0 base=128 size=64
flow 3 port=3 k=250 burst=40000 window=0 base=192 size=64
flow 4 port=0 k=10 enable=0 base=256 size=16
flow 5 port=0 k=50 burst=20000 base=272 size=32
flow 6 port=1 k=2 burst=200000 base=304 size=64
flow 7 port=2 k=100 burst=3500 base=368 size=4
flow 8 port=2 k=1 burst=20000 base=376 size=16
flow 9 port=3 k=50 burst=40000 base=392 size=64
flow 10 port=0 k=6 burst=40000 base=456 size=64
flow 11 port=1 k=6 burst=40000 base=520 size=64
flow 12 port=2 k=6 burst=40000 base=584 size=64
flow 13 port=3 k=6 burst=40000 base=648 size=64
route 5 port=0 enable=0 at=0
hold 0
hold 1
hold 2
hold 3
hold 8
hold_delay 300

untagged 0 flow=0
untagged 1 flow=1
untagged 2 flow=2
untagged 3 flow=3
vlan 0 vid=0 flow=0
vlan 0 vid=1 flow=6
vlan 0 vid=2 flow=7
vlan 0 vid=3 flow=8
vlan 0 vid=4 flow=4
vlan 1 vid=4 flow=4
vlan 2 vid=4 flow=4
vlan 3 vid=4 flow=4
vlan 0 vid=5 flow=5
vlan 1 vid=6 flow=6
vlan 2 vid=7 flow=7
vlan 3 vid=8 flow=8
vlan 3 vid=9 flow=9
vlan 0 vid=10 flow=10
vlan 1 vid=11 flow=11
vlan 2 vid=12 flow=12
vlan 3 vid=13 flow=13
dscp 0 dscp=0 flow=1
dscp 0 dscp=1 flow=2"""


def phase_lines(base, last):
    lines = []

    def add(text):
        lines.append(text)

    # Bursts above the contract, each with an uncorrectable data word
    add("# Minimum frames at 1 Gb/s to flows 0 to 3, one errored frame each")
    for port in range(4):
        start = base + 100 + 2500 * port
        add(f"send {port} at={start} length=64 count=20 gap=84")
        add(f"sram_error at={start + 801} target=data bits=2")

    add("")
    add("# Receive errors, unclassified and refused frames on every port")
    for port in range(4):
        add(f"send {port} at={base + 11000} length=100 error=fcs")
        add(f"send {port} at={base + 11300} length=60 error=runt")
        add(f"send {port} at={base + 11500} length=1530 error=oversize")
        add(f"send {port} at={base + 13200} length=300 error=rx_er")
        add(f"send {port} at={base + 13700} length=64 vid=999")
        add(f"send {port} at={base + 13900} length=64 vid=4")
    add(f"send 0 at={base + 14100} length=64 count=2 vid=5")
    add(f"send 3 at={base + 15000} length=64 vid=8")

    # The ring of flow 7 holds 256 words, so the small frames fill it while
    # its level lasts, and the maximum frames meet both limits.
    add("")
    add("# Flow 7 beyond its ring and its burst, then stopped by a descriptor error")
    add(f"send 2 at={base + 15000} length=64 count=60 gap=84 vid=7")
    add(f"send 2 at={base + 20100} length=1522 count=6 gap=1542 vid=7")
    add(f"send 2 at={base + 36000} length=64 count=20 gap=84 vid=7")
    add(f"sram_error at={base + 36841} target=descriptor bits=2")

    add("")
    add("# Backlog of flow 6")
    add(f"send 1 at={base + 45000} length=1522 count=4 vid=6")

    add("")
    add("# SRAM reset with the ingress unit held by a frame of flow 9")
    add(f"reset at={base + 55001} domain=sram length=15000")
    add(f"send 3 at={base + 57000} length=1522 vid=9")
    for port in range(4):
        add(f"send {port} at={base + 57200} length=64 count=200 gap=84 vid=999")

    add("")
    add("# Line clock faults, each in a frame towards one egress port")
    for port, at in enumerate(SQUELCH_SEND):
        add(f"send {port} at={base + at} length=1522 vid={10 + port}")
        add(f"line_fault at={base + at + SQUELCH_DELAY} kind=clock length=300")

    add("")
    add("# Bit slips on every lane, the one on lane 2 under traffic")
    for lane in range(5):
        at = base + 112000 + 10000 * lane
        if lane == 2:
            add(f"send 3 at={at - 1000} length=256 count=12 gap=600 vid=9")
        add(f"line_fault at={at + 1} kind=slip lane={lane}")

    add("")
    add("# Corrected data word, the last SRAM error of the phase")
    add(f"send 3 at={base + 162000} length=500 count=3 vid=9")
    add(f"sram_error at={base + 162001} target=data bits=1")

    if last:
        add("")
        add("# Receive domain of port 3 held past the reset_n pulse, so that a")
        add("# SOFT_RESET that the pulse leaves set keeps RESET_STATUS from zero")
        add(f"reset at={base + 165000} domain=rx3 length={RX3_HOLD}")

    add("")
    add("# Host writes, an MDIO read, a bus error, the two copies and the table")
    add("# indices at zero for the walk below")
    for address, value in ((0x000B, 0x5AA5C33C), (0x0006, 0x1FFFFF), (0x0A05, 1),
                           (0x0610, 1000), (0x0700, 0), (0x0904, 30), (0x0905, 0xF),
                           (0x0900, 0x1F1F), (0x0901, 0x1234), (0x0902, 1), (0x0509, 1),
                           (0x0300, 6), (0x0301, 1), (0x0400, 7), (0x0401, 1),
                           (0x0210, 0), (0x0212, 0), (0x0800, 0)):
        add(f"write 0x{address:04X} value=0x{value:X} at={base + 167000}")

    add("")
    add("# Values before the reset")
    for address, name, _, _, before, _ in REGISTERS:
        if before is not None:
            add(f"check 0x{address:04X} value=0x{before:08X} at={base + SAMPLE_AT}    # {name}")
        else:
            add(f"sample 0x{address:04X} every={LONG} at={base + SAMPLE_AT}    # {name}")
    return lines


def check_lines():
    lines = []
    for address, name, value, resets, _, mask in REGISTERS:
        text = f"check 0x{address:04X} value=0x{value:08X}"
        if mask is not None:
            text += f" mask=0x{mask:08X}"
        lines.append(f"{text} reset={resets}    # {name}")
    return lines


def case_lines():
    build_registers()
    rule = "# " + "=" * 75
    lines = [rule,
             "# top_reset_every_register.txt : every register after a core reset and reset_n",
             rule,
             "# Generated by tests/cases/top_reset_every_register.py, do not edit.",
             "#"]
    lines += HEADER.split("\n")
    lines += [""] + CONFIGURATION.split("\n")

    first, second = PHASES
    lines += ["", "# " + "-" * 75, "# Phase 1", "# " + "-" * 75]
    lines += phase_lines(first, False)
    lines += ["", "# Core reset, with the receive domains held across its release"]
    lines.append(f"reset at={first + RESET_AT} domain=core length={CORE_RESET}")
    for port in range(4):
        lines.append(f"reset at={first + RESET_AT} domain=rx{port} length={RX_RESET}")

    lines += ["", "# " + "-" * 75, "# Phase 2", "# " + "-" * 75]
    lines.append("# The first frame of each port is started and lost at the core release.")
    for port in range(4):
        lines.append(f"send {port} at={second} length=64 vid=999")
    lines.append("")
    lines += phase_lines(second + 2000, True)
    lines += ["", "# reset_n pulse", f"reset_pin at={second + RESET_AT}"]

    lines += ["", "# " + "-" * 75, "# Reads after each reset", "# " + "-" * 75]
    lines += check_lines()
    for port in range(4):
        lines.append(f"loss {port} account=0")
    lines += ["", f"run {RUN}"]
    return [line + "\n" for line in lines]


def main(argv):
    lines = case_lines()
    if argv == ["--check"]:
        with open(CASE) as handle:
            if handle.readlines() != lines:
                print(f"{CASE} differs from what top_reset_every_register.py writes")
                return 1
        print(f"{os.path.basename(CASE)}: as generated")
        return 0
    if argv:
        sys.exit(__doc__)
    sys.stdout.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
