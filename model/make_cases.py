import argparse
import os
import sys

from lro_case import (Case, FIGURE_LINE_RATE, FIGURE_LINE_RATE_SLOW, LINE_CORE, LINE_RING,
                      RING_BUSY, RING_EITHER, RING_RAW_HOPS, SEG_BURST, SEG_GAPS, SEG_PACED,
                      START, write_case)
from lro_model import (CLOSE, COUNTER_ADDRESS, FLOWS, FLUSH, HALF, MAIN, MASK32, OPEN, PORTS,
                       RETURN, UNCERTAIN, WINDOW, Model, Partition)

HDR = 54
PORT_A_NS = 0.8889
PORT_B_NS = 1.5515
CPL_BASE = 0x01000000
MAX_PAYLOAD = 4096 - HDR

REG_CTRL, REG_TIMEOUT, REG_CMD_SEQ, REG_CMD, REG_STATUS = 1, 2, 3, 4, 5


def slot_millicycles(wire_bytes, gbps, period_ns):
    return round(wire_bytes * 8 / gbps / period_ns * 1000)


def done_flag(port):
    return 16 + port


def begin(case, port):
    case.flag_wait(port, START)


def finish(case, port):
    case.flag_set(port, done_flag(port))


def configure(case, ports=range(PORTS)):
    for port in ports:
        case.top_wr(MAIN, port, "CPL_LO", CPL_BASE)


def block_start(seq):
    return seq - seq % HALF


# line rate runs

def line_rate(name, slow, segments):
    period = PORT_B_NS if slow else PORT_A_NS
    slot = slot_millicycles(536, 50 if slow else 100, period)
    case = Case(name, 11 if slow else 7, 80,
                FIGURE_LINE_RATE_SLOW if slow else FIGURE_LINE_RATE)
    configure(case)
    # hm_ answers each port's writes a fixed time after the last beat, from 24 to 200
    # core cycles, so that the rate holds while records are in flight
    case.hm_latency = [200, 96, 64, 48, 32, 160, 128, 24]
    if slow:
        for port in range(PORTS):
            case.wr(MAIN, port + 1, REG_CTRL, 1)
        case.wait_ns(MAIN, 200)
    case.flag_set(MAIN, START)
    ready = [case.flag() for _ in range(PORTS)]
    for flag in ready:
        case.flag_wait(MAIN, flag)
    case.wait_ns(MAIN, 500)
    register_reads(case, int(slow))
    for port in range(PORTS):
        begin(case, port)
        if slow:
            case.op(port, "clk_check", 1)
        flows = [(port * 5) % FLOWS, (port * 5 + 1) % FLOWS]
        starts = [0, 0x80000000 + HALF * (port + 3) - 9000 + 97 * port]
        case.open_flow(port, port, flows[0])
        case.open_flow(port, port, flows[1], starts[1])
        case.flag_set(port, ready[port])
        for flag in ready:
            case.flag_wait(port, flag)
        case.op(port, "pace", slot)
        sent = [[], []]
        position = [0, 0]
        order = []
        for index in range(segments):
            order.append(index % 2)
        plan = []
        for index, which in enumerate(order):
            seq = starts[which] + position[which]
            position[which] += 512 - HDR
            plan.append((which, seq))
        # swaps and duplicates mixed in
        index = 3
        while index + 2 < len(plan):
            plan[index], plan[index + 2] = plan[index + 2], plan[index]
            index += 9 + (port % 3)
        for index, (which, seq) in enumerate(plan):
            if index % 13 == 12 and sent[which]:
                seq = sent[which][-4 if len(sent[which]) >= 4 else 0]
            else:
                sent[which].append(seq)
            case.seg(port, flows[which], seq, 512 - HDR, flags=SEG_PACED)
        case.op(port, "pace", 0)
        case.idle(port)
        if port == 0:
            case.counters(port, port, ["SEGMENTS", "BYTES", "DROPS", "TRIMMED", "DUPLICATES",
                                       "LATE", "RELEASES", "TIMEOUTS"])
        finish(case, port)
    return case


def answer_time(latency):
    """Line rate against the hm_ answer time, outside the bench's runs: every port at
    100GbE with rings of 4,096 entries, four flows with both halves owned, and 300
    segments of 54 + 458 bytes sent back to back round robin over the flows. The
    payload slaves take every beat at once and answer 2 to 8 core cycles after the
    last beat; hm_ takes every beat at once and answers exactly `latency` cycles after."""
    case = Case("answer_%d" % latency, 73, 200, FIGURE_LINE_RATE)
    case.slaves = [(0, 0, 2, 8), (0, 0, 2, 8), (0, 0, latency, latency)]
    configure(case)
    for port in range(PORTS):
        case.top_wr(MAIN, port, "HDR_SIZE", 12)
        case.top_wr(MAIN, port, "CPL_SIZE", 12)
    case.flag_set(MAIN, START)
    slot = slot_millicycles(536, 100, PORT_A_NS)
    ready = [case.flag() for _ in range(PORTS)]
    for port in range(PORTS):
        begin(case, port)
        flows = [(port * 5 + index) % FLOWS for index in range(4)]
        for flow in flows:
            case.open_flow(port, port, flow, 0)
        case.flag_set(port, ready[port])
        for flag in ready:
            case.flag_wait(port, flag)
        case.op(port, "pace", slot)
        for index in range(300):
            case.seg(port, flows[index % 4], (index // 4) * 458, 458, flags=SEG_PACED)
        case.op(port, "pace", 0)
        case.idle(port)
        finish(case, port)
    return case


# scenarios of the review findings, one port each

def late_fill(case, port):
    """R1, and a late fill into the older released half after both halves passed to the host."""
    flow = 3
    base = 0x12340000 + 100
    case.open_flow(port, port, flow, base)
    case.seg(port, flow, base, 1000)
    case.seg(port, flow, base + 2000, 1000)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)
    case.seg(port, flow, base + 1000, 1000)
    case.idle(port)
    # the late fill leaves the aggregate empty, so this flush releases nothing
    case.command(port, port, FLUSH, flow)
    case.idle(port)

    flow = 4
    start = 0x00017448
    end_0 = block_start(start) + HALF
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 1000)
    case.seg(port, flow, start + 2000, 1000)
    position = end_0
    while position < end_0 + HALF:
        size = min(MAX_PAYLOAD, end_0 + HALF - position)
        case.seg(port, flow, position, size)
        position += size
    case.idle(port)
    end_1 = end_0 + HALF
    case.seg(port, flow, start + 1000, 1000)
    case.seg(port, flow, end_1, 1000)
    case.idle(port)
    case.command(port, port, RETURN, flow, half=0)
    case.seg(port, flow, start + 1500, 200)
    case.seg(port, flow, end_1, 1000)
    case.seg(port, flow, end_1 + (start % HALF), 1000)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)
    case.counters(port, port, ["LATE", "DUPLICATES"])


def straddle(case, port, cut=False):
    """A lost segment straddles the half end; its retransmission is split, then R7."""
    flow = 9
    start = 0x7FFF0000 + HALF - 2000
    end = (start - start % HALF + HALF) & MASK32
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 1000)
    if cut:
        case.seg(port, flow, start + 1000, 0, length=4500)
    case.seg(port, flow, start + 3000, 1000)
    case.idle(port)
    case.seg(port, flow, start + 1000, 2000)
    case.idle(port)
    case.seg(port, flow, end + HALF - 700, 1000, hdr=17)
    case.seg(port, flow, end - 300, 900, hdr=33)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def timeouts(case, port):
    """Timeout releases only the released bytes, every header is posted, TIMEOUT 0 is off."""
    node = port + 1
    flow = 20
    start = 0x00A00000 + 5000
    case.wr(port, node, REG_TIMEOUT, 1)
    case.open_flow(port, port, flow, start)
    case.op(port, "mark")
    case.seg(port, flow, start, 500)
    case.seg(port, flow, start + 700, 300)
    case.seg(port, flow, start + 1200, 300)
    case.op(port, "timeout", 1000, 5000)
    case.op(port, "mark")
    case.seg(port, flow, start + 1500, 800)
    case.seg(port, flow, start + 500, 200)
    case.op(port, "timeout", 1000, 5000)

    end = block_start(start) + HALF
    case.op(port, "mark")
    case.seg(port, flow, end - 1000, 300)
    case.seg(port, flow, end - 300, 300)
    case.op(port, "timeout", 1000, 5000)
    case.wr(port, node, REG_TIMEOUT, 0)
    case.seg(port, flow, end + 100, 400)
    case.command(port, port, FLUSH, flow)
    case.command(port, port, FLUSH, flow)
    case.command(port, port, FLUSH, flow + 1)
    case.idle(port)

    case.seg(port, flow, end + 500, 400)
    case.wait_ns(port, 2500)
    case.command(port, port, FLUSH, flow)
    case.idle(port)
    case.counters(port, port, ["TIMEOUTS"])


def paused_ages(case, port):
    """TIMEOUT 0 stops the ages, and they go on from where they stood when it is set again."""
    node = port + 1
    flow = 2
    start = 0x00B00000 + 300
    case.wr(port, node, REG_TIMEOUT, 0)
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 600)
    case.idle(port)
    case.wait_ns(port, 3000)
    # the opening merge cleared the age and it has not counted since, so the release is due
    # TIMEOUT after the write takes effect, about 0.13 us before the response is back. The
    # lower bound leaves 0.5 us for that.
    case.wr(port, node, REG_TIMEOUT, 3)
    case.op(port, "mark")
    case.op(port, "timeout", 2500, 7000)


def reuse(case, port):
    """OPEN of a reused flow at a new sequence, drops on a closed flow, five holes, own bits."""
    flow = 7
    first = 0x40000000 + 100
    case.open_flow(port, port, flow, first)
    case.seg(port, flow, first, 1000)
    case.seg(port, flow, first + 1000, 1000)
    case.idle(port)
    case.command(port, port, CLOSE, flow)
    case.seg(port, flow, first + 2000, 500)
    second = 0x40000000 + 200 + 3 * WINDOW
    case.open_flow(port, port, flow, second)
    case.seg(port, flow, second, 1000)
    case.seg(port, flow, second + 1000, 500)
    case.idle(port)
    case.command(port, port, FLUSH, flow)

    flow = 8
    base = 0x5000 + 7
    case.open_flow(port, port, flow, base)
    for offset in (100, 300, 500, 700, 900):
        case.seg(port, flow, base + offset, 100, hdr=40)
    for offset in (0, 200, 400, 600, 800):
        case.seg(port, flow, base + offset, 100, hdr=40)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)
    case.counters(port, port, ["DROPS"])

    flow = 10
    base = 5 * WINDOW + HALF - 500
    case.open_flow(port, port, flow, base, own=(1, 0))
    case.seg(port, flow, base, 1000)
    case.idle(port)
    case.command(port, port, RETURN, flow, half=1)
    case.seg(port, flow, base + 500, 500)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def acks(case, port):
    """Pure ACKs inside an aggregate and duplicates, each posted with its header."""
    flow = 11
    start = 0x21000000 + 3000
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 1000)
    case.seg(port, flow, start + 1000, 0)
    case.seg(port, flow, start + 1000, 1000)
    case.seg(port, flow, start + 2000, 0, hdr=20)
    case.seg(port, flow, start, 1000)
    case.seg(port, flow, start + 2000, 0, hdr=255)
    case.idle(port)
    case.wr(port, port + 1, REG_CMD_SEQ, 0x5A5A0000 | FLUSH << 8 | flow)
    case.wr(port, port + 1, REG_TIMEOUT, 0x80 | flow)
    case.wr(port, port + 1, REG_TIMEOUT, 32)
    case.seg(port, flow, start + 2000, 100)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.seg(port, flow, block_start(start) - 3000, 1000)
    case.seg(port, flow, block_start(start) - 500, 1000)
    case.seg(port, flow, start + 500, 300)
    case.seg(port, flow, start + 2000, 0)
    case.idle(port)
    case.counters(port, port, ["DUPLICATES"])
    case.command(port, port, FLUSH, flow)


def burst(case, port, flow, seq, count, payload, hdr, minimum):
    """One segment repeated back to back from an idle port; mac_tready holds for the stated burst."""
    case.idle(port)
    case.wait(port, 100)
    for index in range(count):
        case.seg(port, flow, seq, payload, hdr=hdr, flags=SEG_BURST if index == 0 else 0)
    case.op(port, "burst_check", minimum)


def stated_bursts(case, port):
    """The rows of the specification's table of bursts absorbed at one beat a cycle."""
    flow = 31
    base = 0x00800000
    case.open_flow(port, port, flow, base)
    burst(case, port, flow, base, 24, 16, 0, 11)
    burst(case, port, flow, base + 64 + 24, 24, 16, 0, 9)
    # the 64-byte and 112-byte rows hold only while up_ready stays high, which the drain of
    # the port's own segments prevents here, so they are measured and not checked
    burst(case, port, flow, base + 128, 24, 10, 54, 0)
    burst(case, port, flow, base + 192 + 28, 24, 10, 54, 13)
    burst(case, port, flow, base + 256, 20, 58, 54, 0)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def due_in_a_row(case, port, flows):
    """Flows next to each other in the sweep fall due in one tick. Each release keeps the next
    request waiting for a few cycles, and every request must wait until it is taken."""
    node = port + 1
    base = 0x00E80000 + 0x200
    case.wr(port, node, REG_CMD_SEQ, base)
    for flow in [8] + list(flows):
        case.command(port, port, OPEN, flow)
    case.seg(port, 8, base, 16, hdr=0)
    # flow 8 and any aggregate left open fall due at the first or second sweep after the
    # write, so the last of their releases comes shortly after a tick
    case.wr(port, node, REG_TIMEOUT, 1)
    case.op(port, "mark")
    case.op(port, "timeout_all", 0, 3000)
    # The aggregates therefore open early in a microsecond and fall due 1.5 to 2 us later.
    # A request dropped while an earlier release is on its way would wait for the next tick,
    # and with six flows the last would come later than TIMEOUT + 3 us after its opening
    # merge (Starfruit-LRO interface, Placing payload, Timeout). The merges follow the mark
    # within 0.1 us.
    case.op(port, "mark")
    for flow in flows:
        case.seg(port, flow, base, 16, hdr=0)
    case.op(port, "timeout_all", 1000, 4100)


def short_burst(case, port):
    """Back-to-back short segments of one flow at one beat per cycle, with and without holes."""
    flow = 12
    start = 0x00300000 + 16 * 7
    case.open_flow(port, port, flow, start)
    case.open_flow(port, port, flow + 1, start + 0x100000)
    position = start
    for _ in range(40):
        case.seg(port, flow, position, 16, hdr=0)
        position += 16
    order = [0, 2, 1, 3, 5, 4, 6, 7, 9, 8, 11, 10, 12, 14, 13, 15]
    base = position
    for index in order:
        case.seg(port, flow, base + 44 * index, 44, hdr=20)
    position = base + 44 * 16
    other = start + 0x100000
    for index in range(24):
        case.seg(port, flow, position, 16, hdr=0)
        case.seg(port, flow + 1, other, 13, hdr=3)
        position += 16
        other += 13
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.command(port, port, FLUSH, flow + 1)
    case.idle(port)

    # releases followed at once by the next segment of the flow
    for flow, room in ((14, 40), (15, 48), (16, 24), (17, 24)):
        base = 0x00400000 + (flow - 14) * WINDOW + HALF - room
        case.open_flow(port, port, flow, base)
    for flow, room in ((14, 40), (15, 48)):
        base = 0x00400000 + (flow - 14) * WINDOW + HALF - room
        for index in range(8):
            case.seg(port, flow, base + 16 * index, 16, hdr=0)
    # each from an idle port, so that its events reach E0 in consecutive cycles; a beat that
    # gives three words stalls the split a cycle, so the crossing segment is two beats whose
    # last gives two words, and the segments after it stay within one 32-byte word
    for flow in (16, 17):
        end = 0x00400000 + (flow - 14) * WINDOW + HALF
        case.idle(port)
        case.wait(port, 100)
        case.seg(port, flow, end - 24, 8, hdr=0)
        case.seg(port, flow, end - 16, 32, hdr=0)
        if flow == 17:
            case.seg(port, 14, 0x00400000 + HALF + 200, 8, hdr=0)
        case.seg(port, flow, end - 12, 8, hdr=0)
        case.seg(port, flow, end + 20, 8, hdr=0)
        case.seg(port, flow, end + 4, 8, hdr=0)
    case.idle(port)
    for flow in (14, 15, 16, 17):
        case.command(port, port, FLUSH, flow)
    case.idle(port)


def commands_in_stream(case, port, streaming, commands_done):
    """Commands of the host land between segments of their flow; the outcome is the same anywhere."""
    flow = 30
    start = 0x00700000 + 4000
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 500)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)
    case.wr(port, port + 1, REG_CMD_SEQ, 0x00700000 + 4500)
    case.flag_set(port, streaming)
    for index in range(300):
        case.seg(port, flow, block_start(start) + 32 * (index % 120) + 8, 24, hdr=0)
    case.flag_wait(port, commands_done)
    case.idle(port)


def host_commands(case, port, streaming, commands_done):
    case.flag_wait(MAIN, streaming)
    for index in range(3):
        case.command(MAIN, port, OPEN, 30)
        case.command(MAIN, port, RETURN, 30, half=index & 1)
    case.flag_set(MAIN, commands_done)


def hole_parts(case, port, flow=22):
    """Segments that cover holes in part, each round flushed so that its release lists the holes."""
    shadow = Partition(port)
    base = 0x00E00000 + 64
    case.open_flow(port, port, flow, base)
    shadow.cmd_seq = base
    shadow.command(OPEN, flow)
    rounds = [
        [(100, 450), (720, 30)],
        [(250, 100), (150, 400)],
    ]
    for fills in rounds:
        base = shadow.flows[flow].base
        for offset, size in [(0, 100), (200, 100), (400, 100), (600, 100), (800, 100)] + fills:
            shadow.segment(flow, base + offset, 20, 20 + size)
            case.seg(port, flow, base + offset, size, hdr=20)
        case.idle(port)
        case.command(port, port, FLUSH, flow)
        shadow.command(FLUSH, flow)
    case.idle(port)


def ahead_growth(case, port):
    """One-beat segments from an idle port, so that each meets the merge of the one ahead of it."""
    flow = 23
    shadow = Partition(port)
    base = 0x00F00000 + 32
    case.open_flow(port, port, flow, base)
    shadow.cmd_seq = base
    shadow.command(OPEN, flow)
    rounds = [
        [(72, 8), (80, 8), (40, 4), (44, 4)],
        [(8, 2), (10, 3), (24, 4), (26, 4), (72, 16), (90, 6)],
        [(8, 8), (24, 2)],
    ]
    for fills in rounds:
        base = shadow.flows[flow].base
        for offset in (0, 16, 32, 48, 64):
            shadow.segment(flow, base + offset, 0, 8)
            case.seg(port, flow, base + offset, 8, hdr=0)
        case.idle(port)
        case.wait(port, 100)
        for offset, size in fills:
            shadow.segment(flow, base + offset, 0, size)
            case.seg(port, flow, base + offset, size, hdr=0)
        case.idle(port)
        case.command(port, port, FLUSH, flow)
        shadow.command(FLUSH, flow)
    case.idle(port)


def limits(case, port):
    """Out-of-range flows, over-length and malformed segments between normal ones."""
    flow = 36
    start = 0x00C00000 + 1
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 500)
    case.seg(port, 100, start + 500, 500)
    case.seg(port, flow, start + 500, 500)
    case.seg(port, flow, start + 1000, 0, length=5000)
    case.seg(port, flow, start + 1000, 4096 - HDR)
    case.seg(port, flow, start + 1000 + 4096 - HDR, 0, length=4097)
    case.seg(port, flow, start + 1000 + 4096 - HDR, 0, length=9000)
    case.seg(port, flow, start + 5042, 0, hdr=54, length=40)
    case.seg(port, 127, start + 5042, 200)
    case.seg(port, 64, start + 5042, 200)
    case.seg(port, flow, start + 1000 + 4096 - HDR, 300)
    case.idle(port)
    case.counters(port, port, ["DROPS", "BYTES"])
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def halves(case, port):
    """R2: halves returned late; nothing is written twice before its half is returned."""
    flow = 15
    base = 0x33330000
    end_0 = base + HALF
    end_1 = end_0 + HALF
    case.open_flow(port, port, flow, base)
    case.seg(port, flow, base, MAX_PAYLOAD)
    case.seg(port, flow, base + 32000, 1000)
    case.seg(port, flow, end_0 + 232, 1000)
    case.seg(port, flow, end_1 - 500, 1000)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.seg(port, flow, end_1, MAX_PAYLOAD)
    case.idle(port)
    case.wait_ns(port, 500)
    case.command(port, port, RETURN, flow, half=0)
    case.seg(port, flow, end_1, MAX_PAYLOAD)
    case.seg(port, flow, end_1 - 500, 500)
    case.idle(port)
    case.command(port, port, RETURN, flow, half=1)
    case.seg(port, flow, end_1 + 32000, 1000)
    case.seg(port, flow, end_1 + HALF + 100, 400)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)
    case.command(port, port, RETURN, flow, half=0)
    end_2 = end_1 + HALF
    case.seg(port, flow, end_2 + HALF - 300, 600)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)
    case.counters(port, port, ["TRIMMED"])


def wrap(case, port):
    """Sequence numbers wrapping at 2^32 and a written burst wrapping at the window end."""
    flow = 17
    start = 0xFFFFFFFF - 999
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 1000)
    case.seg(port, flow, 0, 2000)
    case.seg(port, flow, 0xFFFFFF00, 256)
    case.idle(port)
    case.command(port, port, RETURN, flow, half=1)
    case.seg(port, flow, 0x7C00, 0x800)
    case.idle(port)
    case.seg(port, flow, 0xFFFF - 300, 600)
    case.idle(port)
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def ring_full(case, port):
    """Header and completion rings of four entries, consumed late by the host."""
    flow = 16
    start = 0x00050000
    case.open_flow(port, port, flow, start)
    for index in range(10):
        case.seg(port, flow, start + 100 * index, 100, hdr=33 + index)
    for count in (4, 8, 10):
        case.op(port, "wait_records", port, count)
        case.wait_ns(port, 300)
        case.top_wr(port, port, "HDR_CONS", count)
        case.top_wr(port, port, "CPL_CONS", count)
    case.top_rd(port, port, "HDR_PROD")
    case.top_rd(port, port, "CPL_PROD")
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def error_responses(case, port, master_error):
    """R12: a payload or header write answered with an error marks its record and STATUS."""
    flow = 19
    start = 0x00060000 + 40
    case.open_flow(port, port, flow, start)
    case.seg(port, flow, start, 1000)
    case.seg(port, flow, start + 1000, 1000)
    case.seg(port, flow, start + 2000, 1000)
    if master_error == "payload":
        case.errors.append((port, "payload", flow, start + 1500, 2))
    else:
        case.errors.append((port, "header", 2, 3))
    case.idle(port)
    case.top_rd(port, port, "STATUS")
    case.top_wr(port, port, "STATUS", 1)
    case.top_rd(port, port, "STATUS")
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def registers(case):
    """Full configuration with bit patterns, read-back, IDs, unlisted addresses, raw hops."""
    # the flow index carries through every lower address chunk of the masters' adders,
    # up to a chunk that is all ones but for one bit
    carried = {0: (0xFFFF0000, 0x005FFFFF), 3: (0xFFFF0000, 0x00000077)}
    for port in range(PORTS):
        window = carried.get(port, ((0x5A5A0000 ^ (port << 16)) & 0xFFFF0000, 0xA5 ^ port))
        case.top_wr(MAIN, port, "WIN_LO", window[0])
        case.top_wr(MAIN, port, "HDR_LO", 0x12345600 ^ (port << 20))
        case.top_wr(MAIN, port, "CPL_LO", 0x8765A320 ^ (port << 20))
        if port in (0, 3, 7):
            case.top_wr(MAIN, port, "WIN_HI", window[1])
            case.top_wr(MAIN, port, "HDR_HI", 0x3C ^ port)
            case.top_wr(MAIN, port, "CPL_HI", 0xC3 ^ port)
    case.top_wr(MAIN, 3, "HDR_SIZE", 9)
    case.top_wr(MAIN, 4, "CPL_SIZE", 10)
    for name in ("WIN_LO", "WIN_HI", "HDR_LO", "HDR_HI", "CPL_LO", "CPL_HI", "CPL_SIZE"):
        case.top_rd(MAIN, 7, name)
    case.top_rd(MAIN, 3, "HDR_SIZE")
    case.top_rd(MAIN, 4, "CPL_SIZE")


def register_reads(case, part):
    """Reads that change nothing, made while the line rate traffic runs."""
    if part == 0:
        case.rd(MAIN, 0, 0)
        for address in (0x01, 0x1F, 0x2D, 0x9F, 0xA0, 0xFF):
            case.rd(MAIN, 0, address)
        case.rd(MAIN, 1, 0)
        for address in (0, 1, 2, 3, 5, 0x06, 0x0F, 0x18, 0xFF):
            case.rd(MAIN, 8, address)
    else:
        case.wr(MAIN, 5, REG_CMD_SEQ, 0x89ABCDEF)
        case.rd(MAIN, 5, REG_CMD_SEQ)
        case.op(MAIN, "rd_exp", 9, 0x02, 0, 0, MASK32, RING_RAW_HOPS)
        case.op(MAIN, "wr", 15, 0x03, 0x13572468, RING_RAW_HOPS)
        case.wr(MAIN, 4, REG_TIMEOUT, 0xC5)
        case.rd(MAIN, 4, REG_TIMEOUT)
        case.wr(MAIN, 4, REG_TIMEOUT, 32)
        case.rd(MAIN, 2, REG_STATUS)


def review(name, seed, assignment, slaves, full_registers=False, extra=None, host=None, case=None):
    if case is None:
        case = Case(name, seed, 120)
    case.slaves = slaves
    if full_registers:
        registers(case)
    else:
        configure(case)
    if extra:
        extra(case)
    case.flag_set(MAIN, START)
    if host:
        host(case)
    for port, scenarios in assignment.items():
        begin(case, port)
        for scenario in scenarios:
            scenario(case, port)
        finish(case, port)
    for port in range(PORTS):
        if port not in assignment:
            begin(case, port)
            finish(case, port)
    return case


# resets

def reset_run():
    case = Case("resets", 23, 200, initial_reset_ns=60)
    configure(case)
    case.flag_set(MAIN, START)

    # port reset alone, with a beat in the first cycle after it
    port = 2
    node = port + 1
    begin(case, port)
    case.wr(port, node, REG_TIMEOUT, 77)
    case.wr(port, node, REG_CMD_SEQ, 0x1111)
    case.wr(port, node, REG_CTRL, 1)
    case.wait_ns(port, 300)
    case.op(port, "clk_check", 1)
    case.open_flow(port, port, 2, 0x2000)
    case.seg(port, 2, 0x2000, 700)
    case.idle(port)
    for index in range(6):
        case.seg(port, 2, 0x2000 + 700 + 300 * index, 300, uncertain=UNCERTAIN)
    case.reset(port, 1 << port)
    case.seg(port, 2, 0x2000 + 2500, 300)
    case.wait_ns(port, 300)
    case.op(port, "clk_check", 0)
    for address in (REG_CTRL, REG_TIMEOUT, REG_CMD_SEQ, 0x10, 0x12):
        case.rd(port, node, address)
    case.top_rd(port, port, "CPL_LO")
    case.open_flow(port, port, 2, 0x9000)
    case.seg(port, 2, 0x9000, 500)
    case.seg(port, 2, 0x9000 + 500, 500)
    case.idle(port)
    case.command(port, port, FLUSH, 2)
    case.idle(port)
    finish(case, port)

    # a neighbour keeps running through the port reset
    port = 3
    begin(case, port)
    case.open_flow(port, port, 5, 0x7000)
    for index in range(30):
        case.seg(port, 5, 0x7000 + 200 * index, 200, flags=SEG_GAPS)
    case.idle(port)
    case.command(port, port, FLUSH, 5)
    case.idle(port)
    finish(case, port)

    # core reset alone, from port 4's clock, with traffic on ports 4 and 5
    core_go = case.flag()
    sent = case.flag()
    core_done = case.flag()
    configured = case.flag()
    case.flag_wait(MAIN, done_flag(1))
    case.flag_wait(MAIN, done_flag(2))
    case.flag_wait(MAIN, done_flag(3))
    case.flag_set(MAIN, core_go)
    port = 5
    begin(case, port)
    case.wr(port, port + 1, REG_TIMEOUT, 50)
    case.open_flow(port, port, 6, 0x6000)
    case.seg(port, 6, 0x6000, 400)
    case.idle(port)
    case.flag_wait(port, core_go)
    for index in range(5):
        case.seg(port, 6, 0x6000 + 400 + 400 * index, 400, uncertain=UNCERTAIN)
    case.flag_set(port, sent)
    for index in range(5, 10):
        case.seg(port, 6, 0x6000 + 400 + 400 * index, 400, uncertain=UNCERTAIN)
    case.flag_wait(port, core_done)
    case.flag_wait(port, configured)
    case.seg(port, 6, 0x6000 + 5000, 400)
    case.rd(port, port + 1, REG_TIMEOUT)
    case.rd(port, port + 1, 0x12)
    case.open_flow(port, port, 6, 0xE000)
    case.seg(port, 6, 0xE000, 400)
    case.idle(port)
    case.command(port, port, FLUSH, 6)
    case.idle(port)
    finish(case, port)

    port = 4
    begin(case, port)
    case.wr(port, port + 1, REG_CTRL, 1)
    case.open_flow(port, port, 1, 0x4000)
    case.seg(port, 1, 0x4000, 600)
    case.idle(port)
    case.flag_wait(port, core_go)
    case.flag_wait(port, sent)
    for index in range(4):
        case.seg(port, 1, 0x4000 + 600 + 300 * index, 300, uncertain=UNCERTAIN)
    case.reset(port, 1 << LINE_CORE)
    case.seg(port, 1, 0x4000 + 2000, 300)
    case.flag_set(port, core_done)
    case.flag_wait(port, configured)
    case.op(port, "clk_check", 1)
    case.rd(port, port + 1, REG_CTRL)
    case.open_flow(port, port, 1, 0xC000)
    case.seg(port, 1, 0xC000, 600)
    case.idle(port)
    case.wr(port, port + 1, REG_CTRL, 0)
    case.command(port, port, FLUSH, 1)
    case.idle(port)
    finish(case, port)

    case.flag_wait(MAIN, core_done)
    case.top_rd(MAIN, 5, "CPL_LO")
    case.top_rd(MAIN, 5, "HDR_SIZE")
    configure(case)
    case.flag_set(MAIN, configured)
    case.flag_wait(MAIN, done_flag(4))
    case.flag_wait(MAIN, done_flag(5))

    # ring reset alone with traffic on ports 6 and 7, and the access in flight lost
    ring_go = case.flag()
    for port in (6, 7):
        begin(case, port)
        case.wr(port, port + 1, REG_TIMEOUT, 99)
        case.open_flow(port, port, 9, 0x30000 + 77 * port)
        case.flag_wait(port, ring_go)
        for index in range(25):
            case.seg(port, 9, 0x30000 + 77 * port + 250 * index, 250, flags=SEG_GAPS)
        case.idle(port)
        case.command(port, port, FLUSH, 9)
        case.idle(port)
        finish(case, port)
    case.flag_set(MAIN, ring_go)
    case.wait_ns(MAIN, 500)
    case.reset(MAIN, 1 << LINE_RING)
    case.rd(MAIN, 7, REG_TIMEOUT)
    case.top_rd(MAIN, 6, "CPL_LO")
    case.wr(MAIN, 8, REG_CMD_SEQ, 0x1234)
    case.op(MAIN, "ring_reset_wr", 8, REG_CMD_SEQ, 0x5555, 2, 60000)
    case.rd_exp(MAIN, 8, REG_CMD_SEQ, 0x1234, 0x5555, flags=RING_EITHER)
    case.wr(MAIN, 8, REG_CMD_SEQ, 0)
    case.flag_wait(MAIN, done_flag(6))
    case.flag_wait(MAIN, done_flag(7))

    # a port reset in the middle of a clock switch
    port = 1
    begin(case, port)
    for delay in (40, 90, 140, 190):
        case.reset(port, 1 << port, sync=False, delay_ps=delay * 1000)
        case.wr(port, port + 1, REG_CTRL, 1)
        case.wait_ns(port, 400)
        case.rd_exp(port, port + 1, REG_CTRL, 0, 1, flags=RING_EITHER)
        case.wr(port, port + 1, REG_CTRL, 0)
        case.wait_ns(port, 200)
        case.op(port, "clk_check", 0)
    case.open_flow(port, port, 3, 0x1000)
    case.seg(port, 3, 0x1000, 300)
    case.idle(port)
    case.command(port, port, FLUSH, 3)
    case.idle(port)
    finish(case, port)

    # core reset alone with a ring access in the first cycle after it
    case.reset(MAIN, 1 << LINE_CORE)
    case.top_rd(MAIN, 0, "CPL_LO")
    case.rd(MAIN, 1, REG_TIMEOUT)
    configure(case)

    # all resets together in mid-traffic, then a ring access in the first cycle after
    together = case.flag()
    after = case.flag()
    sent = {}
    for port in (0, 6, 7):
        sent[port] = case.flag()
        if port == 0:
            begin(case, port)
        case.flag_wait(port, together)
        case.open_flow(port, port, 12, 0x50000)
        for index in range(4):
            case.seg(port, 12, 0x50000 + 300 * index, 300, uncertain=UNCERTAIN)
        case.flag_set(port, sent[port])
        for index in range(4, 12):
            case.seg(port, 12, 0x50000 + 300 * index, 300, uncertain=UNCERTAIN)
        case.flag_wait(port, after)
        case.open_flow(port, port, 12, 0x58000)
        case.seg(port, 12, 0x58000, 300)
        case.seg(port, 12, 0x58000 + 300, 300)
        case.idle(port)
        case.command(port, port, FLUSH, 12)
        case.idle(port)
        case.counters(port, port, ["SEGMENTS"])
        if port == 0:
            finish(case, port)
    case.flag_set(MAIN, together)
    for port in (0, 6, 7):
        case.flag_wait(MAIN, sent[port])
    case.reset(MAIN, 0x3FF)
    case.top_rd(MAIN, 0, "CPL_LO")
    case.rd(MAIN, 1, REG_TIMEOUT)
    configure(case)
    case.flag_set(MAIN, after)
    return case


def reset_sweep():
    case = Case("reset_sweep", 29, 200, initial_reset_ns=60)
    configure(case)
    case.flag_set(MAIN, START)
    port = 3
    node = port + 1
    begin(case, port)
    case.open_flow(port, port, 4)
    seq = 0
    # port reset started in each nanosecond of a FIFO crossing
    for delay in range(0, 25, 3):
        case.seg(port, 4, seq, 300, uncertain=UNCERTAIN)
        case.reset(port, 1 << port, sync=False, delay_ps=delay * 1000)
        case.wait_ns(port, 140)
        case.open_flow(port, port, 4)
        seq = 1000
        case.seg(port, 4, seq, 200)
        case.idle(port)
        seq = 0
    # core reset likewise
    for delay in range(0, 25, 3):
        case.seg(port, 4, 1200 + 10 * delay, 300, uncertain=UNCERTAIN)
        case.reset(port, 1 << LINE_CORE, sync=False, delay_ps=delay * 1000)
        case.wait_ns(port, 140)
        case.top_wr(port, port, "CPL_LO", CPL_BASE)
        case.open_flow(port, port, 4)
        case.seg(port, 4, 1000, 200)
        case.idle(port)
    # a command that reaches the node during a core reset waits for the pipeline's reset to
    # end and takes effect
    case.reset_wr(port, 1 << LINE_CORE, 40000, node, REG_CMD, OPEN << 8 | 3 << 13 | 4, True,
                  length_ns=100)
    case.top_wr(port, port, "CPL_LO", CPL_BASE)
    case.op(port, "mark")
    case.seg(port, 4, 2000, 200)
    case.idle(port, within_ns=2000)
    # ring reset in each ring cycle of a command's handshake
    for delay in range(4, 18):
        case.op(port, "ring_reset_wr", node, REG_CMD, OPEN << 8 | 5, delay, 60000)
        case.rd(port, node, REG_TIMEOUT)
        case.command(port, port, OPEN, 5)
        case.seg(port, 5, 3000 + delay, 100)
        case.idle(port)
    case.command(port, port, FLUSH, 4)
    case.command(port, port, FLUSH, 5)
    case.idle(port)
    finish(case, port)
    for other in range(PORTS):
        if other != port:
            begin(case, other)
            finish(case, other)
    return case


# Every reset at its 60 ns minimum, alone and together, started in each cycle of a transfer
# between clocks, from a random start state with the first ring reset at the 120 ns that the
# ring stops need after power-up. A step of 0.8 ns is shorter than every clock period, so a
# sweep over a window starts a reset in each cycle of every clock in it.
STEP_PS = 800


def fine_steps(first_ns, last_ns):
    return list(range(int(first_ns * 1000), int(last_ns * 1000) + 1, STEP_PS))


def ring_steps(first, last):
    return [cycle * 10000 for cycle in range(first, last + 1)]


def fifo_sweep(case, port, flow, mask, seq):
    """Resets started in each cycle of a segment's words crossing the FIFO, port to core.

    After the first reset the flow is closed, and a dropped segment still sends its words and
    its SEG across the FIFO.
    """
    for delay_ps in fine_steps(0, 24):
        case.seg(port, flow, seq, 300, uncertain=UNCERTAIN)
        case.reset(port, mask, sync=False, delay_ps=delay_ps)
        case.wait_ns(port, delay_ps // 1000 + 62)
    if mask & (1 << LINE_CORE):
        case.top_wr(port, port, "CPL_LO", CPL_BASE)
    case.open_flow(port, port, flow)
    case.seg(port, flow, seq + 1000, 200)
    case.idle(port)


def handshake_sweep(case, port, flow, first, second, seq):
    """A second reset started in each cycle of the FIFO reset handshake that the first began."""
    for offset_ps in fine_steps(0, 10):
        case.seg(port, flow, seq, 300, uncertain=UNCERTAIN)
        case.reset(port, first, sync=False, delay_ps=2000)
        case.reset(port, second, sync=False, delay_ps=2000 + offset_ps)
        case.wait_ns(port, offset_ps // 1000 + 64)
    case.top_wr(port, port, "CPL_LO", CPL_BASE)
    case.open_flow(port, port, flow)
    case.seg(port, flow, seq + 1000, 200)
    case.idle(port)


def reset_cycles():
    case = Case("reset_cycles", 37, 100, initial_reset_ns=60, ring_reset_ns=120)
    configure(case, (0, 3))
    case.flag_set(MAIN, START)
    commands_done = case.flag()
    switches_done = case.flag()

    # port 3: port reset alone in each cycle of a FIFO crossing, beside port 0's commands,
    # then core reset alone beside port 0's clock switches, then all resets together, then
    # port and core resets started apart
    port = 3
    begin(case, port)
    case.open_flow(port, port, 4)
    fifo_sweep(case, port, 4, 1 << port, 0)
    case.counters(port, port, ["SEGMENTS", "DROPS"])
    case.flag_wait(port, commands_done)
    case.open_flow(port, port, 4)
    fifo_sweep(case, port, 4, 1 << LINE_CORE, 3000)
    case.flag_wait(port, switches_done)
    case.open_flow(port, port, 4)
    fifo_sweep(case, port, 4, 0x3FF, 6000)

    # a port reset in each cycle of the FIFO reset handshake of a core reset, and the reverse
    case.open_flow(port, port, 4)
    handshake_sweep(case, port, 4, 1 << LINE_CORE, 1 << port, 9000)
    case.open_flow(port, port, 4)
    handshake_sweep(case, port, 4, 1 << port, 1 << LINE_CORE, 12000)
    case.command(port, port, FLUSH, 4)
    case.idle(port)
    finish(case, port)

    # port 0: port reset in each cycle of a command's handshake from ring to port clock,
    # each followed by a segment of the flow that the command opens
    port = 0
    node = port + 1
    begin(case, port)
    for index, delay_ps in enumerate(COMMAND_STEPS):
        if delay_ps <= COMMAND_WAITS_PS:
            applied = True
        elif delay_ps >= COMMAND_DISCARDED_PS:
            applied = False
        else:
            applied = None
        case.reset_wr(port, 1 << port, delay_ps, node, REG_CMD, OPEN << 8 | 7, applied)
        case.seg(port, 7, 5000 + 64 * index, 64, hdr=20,
                 uncertain=UNCERTAIN if applied is None else 0)
        case.wait_ns(port, 80)
    case.open_flow(port, port, 7)
    case.seg(port, 7, 2000, 100)
    case.idle(port)
    case.command(port, port, FLUSH, 7)
    case.idle(port)
    case.flag_set(port, commands_done)

    # port reset in each ring cycle of a clock switch to port_b, then back to port_a
    for delay_ps in SWITCH_STEPS:
        case.reset_wr(port, 1 << port, delay_ps, node, REG_CTRL, 1)
        case.wr(port, node, REG_CTRL, 0)
        case.wait_ns(port, 30)
        case.op(port, "clk_check", 0)
    case.flag_set(port, switches_done)

    # a port reset from the host cuts a long segment, and a write and a command reach the
    # node in the first ring cycles after it; both must take effect
    cut = case.flag()
    after = case.flag()
    configured = case.flag()
    case.flag_wait(port, configured)
    case.open_flow(port, port, 9)
    case.seg(port, 9, 0, 400)
    case.idle(port)
    case.flag_set(port, cut)
    case.seg(port, 9, 400, 1400, uncertain=UNCERTAIN)
    case.flag_wait(port, after)
    case.seg(port, 9, 4000, 200)
    case.idle(port)
    case.rd(port, node, REG_TIMEOUT)
    case.command(port, port, FLUSH, 9)
    case.idle(port)
    finish(case, port)
    case.flag_wait(MAIN, done_flag(3))
    case.top_wr(MAIN, port, "CPL_LO", CPL_BASE)
    case.flag_set(MAIN, configured)
    case.flag_wait(MAIN, cut)
    case.reset(MAIN, 1 << port)
    case.wr(MAIN, node, REG_TIMEOUT, 55)
    case.open_flow(MAIN, port, 9)
    case.flag_set(MAIN, after)

    # node 0: core reset in each cycle of a top register access from ring to core clock, and
    # ring reset and all resets in each of its ring cycles; the write sets the register's
    # own value, so either outcome leaves it unchanged
    case.flag_wait(MAIN, done_flag(0))
    address = 0x20 + 16 * 7
    for mask, steps in (((1 << LINE_CORE), TOP_CORE_STEPS), ((1 << LINE_RING), TOP_RING_STEPS),
                        (0x3FF, TOP_RING_STEPS)):
        for delay_ps in steps:
            case.reset_wr(MAIN, mask, delay_ps, 0, address, 0)
    case.rd(MAIN, 0, address)
    for other in (1, 2, 4, 5, 6, 7):
        begin(case, other)
        finish(case, other)
    return case


# Times after the first flit of an access, from the bench's clocks. Node 1 raises its
# request to the port clock at 65 ns and drops it at 95 ns, and the port answers within
# 3 ns; node 0 does the same to the core clock at 55 ns and 85 ns. A reset pin reaches the
# logic two or three cycles of its clock later (the core's with its reset copy), so the fine
# steps run from 3.2 ns before each edge to 2.4 ns after it, 4 ns before on the core.
#
# The command reaches node 1 about 45 ns after its first flit. A port reset started by 30 ns
# finds it written during the reset, where it waits for the end and takes effect, and one
# started from 50 ns finds it written but not taken, or taken and then cleared, so that it
# is discarded. The port reset reaches the ring clock two or three ring cycles late, which
# leaves 40 ns open.
#
# The clock select is written about 55 ns after the first flit, and the port reset clears it
# on a ring clock edge, so ring steps give every order of the two. Node 0's response leaves
# it by 110 ns, and the ring beyond is swept by reset_sweep.
COMMAND_WAITS_PS = 30000
COMMAND_DISCARDED_PS = 50000
COMMAND_STEPS = sorted(set(ring_steps(0, 11) + fine_steps(61.8, 67.4) + fine_steps(91.8, 97.4)))
SWITCH_STEPS = ring_steps(0, 6)
TOP_CORE_STEPS = sorted(set([0] + ring_steps(5, 11) + fine_steps(51, 57.4) + fine_steps(81, 87.4)))
TOP_RING_STEPS = ring_steps(0, 11)


def rate_switch():
    case = Case("rate_switch", 31, 200)
    configure(case)
    case.flag_set(MAIN, START)
    stop = case.flag()
    rng = case.random
    for port in range(PORTS):
        begin(case, port)
        flow = 40 + port
        start = 0
        case.open_flow(port, port, flow)
        position = start
        for index in range(80):
            size = rng.choice((16, 100, 458, 700, 1200))
            case.seg(port, flow, position, size, hdr=rng.choice((0, 20, 54)), flags=SEG_GAPS)
            position += size
            if (position - start) > 20000:
                case.command(port, port, FLUSH, flow)
                start = position
            case.wait(port, rng.randrange(30, 120))
        case.idle(port)
        case.command(port, port, FLUSH, flow)
        case.idle(port)
        case.flag_wait(port, stop)
        case.op(port, "clk_check", 0)
        finish(case, port)
    for turn in range(10):
        for port in range(PORTS):
            case.wr(MAIN, port + 1, REG_CTRL, (turn + 1) % 2)
    case.flag_set(MAIN, stop)
    for port in range(PORTS):
        case.rd(MAIN, port + 1, REG_STATUS)
    return case


def random_run(name, seed, rounds):
    """Random segments, holes, duplicates, ACKs, flushes and returns on every port."""
    case = Case(name, seed, 200)
    case.slaves = [(20, 25, 0, 30), (25, 20, 0, 40), (15, 30, 1, 25)]
    configure(case)
    for port in range(PORTS):
        case.wr(MAIN, port + 1, REG_TIMEOUT, 0)
    case.flag_set(MAIN, START)
    rng = case.random
    for port in range(PORTS):
        begin(case, port)
        shadow = Partition(port)
        flows = [rng.randrange(FLOWS) for _ in range(3)]
        flows = sorted(set(flows))
        front = {}
        for flow in flows:
            start = rng.randrange(1 << 32)
            if rng.random() < 0.3:
                start = block_start(start) + HALF - rng.randrange(1, 3000)
            case.open_flow(port, port, flow, start & MASK32)
            shadow.cmd_seq = start & MASK32
            shadow.command(OPEN, flow)
            front[flow] = start
        for _ in range(rounds):
            flow = rng.choice(flows)
            context = shadow.flows[flow]
            action = rng.random()
            size = rng.choice((1, 15, 64, 300, 458, 1000, 1460, 4042))
            hdr = rng.choice((0, 20, 54, 54, 54, 66))
            if action < 0.45:
                seq = front[flow]
                front[flow] += size
            elif action < 0.6:
                seq = front[flow] + rng.randrange(1, 3000)
                front[flow] = seq + size
            elif action < 0.75:
                seq = context.base + rng.randrange(-6000, max(1, context.hw + 1))
            elif action < 0.8:
                seq, size = front[flow], 0
            elif action < 0.85:
                case.idle(port)
                case.command(port, port, FLUSH, flow)
                shadow.command(FLUSH, flow)
                continue
            elif action < 0.92:
                held = [half for half in (0, 1) if not context.own[half]]
                if not held:
                    continue
                case.idle(port)
                case.command(port, port, RETURN, flow, half=held[0])
                shadow.command(RETURN, flow, held[0])
                continue
            else:
                seq = front[flow] - rng.randrange(0, 2000)
            if hdr + size == 0:
                hdr = 20
            seq &= MASK32
            shadow.segment(flow, seq, hdr, hdr + size)
            case.seg(port, flow, seq, size, hdr=hdr, flags=SEG_GAPS if rng.random() < 0.3 else 0)
        case.idle(port)
        if port == 3:
            hole_parts(case, port, min(set(range(FLOWS)) - set(flows)))
        if port in (2, 5):
            case.counters(port, port, ["SEGMENTS", "BYTES", "DROPS", "TRIMMED", "DUPLICATES",
                                       "LATE", "RELEASES"])
        finish(case, port)
    return case


def all_flows(case, port, quiet=None):
    """All flows of a port on port_b_clk open an aggregate in each half and time out together."""
    node = port + 1
    end = 0x00900000 + HALF
    case.wr(port, node, REG_CTRL, 1)
    case.top_wr(port, port, "HDR_SIZE", 10)
    case.top_wr(port, port, "CPL_SIZE", 10)
    case.wr(port, node, REG_TIMEOUT, 4)
    case.wr(port, node, REG_CMD_SEQ, end - 30)
    for flow in range(FLOWS):
        case.command(port, port, OPEN, flow)
    # the releases are timed, so no master may be held from here on
    if quiet is not None:
        case.flag_wait(port, quiet)
    for flow in range(FLOWS):
        case.seg(port, flow, end - 30, 20, hdr=20)
    case.op(port, "mark")
    for flow in range(FLOWS):
        case.seg(port, flow, end - 10, 40, hdr=20)
    case.op(port, "timeout_all", 4000, 8000)
    case.counters(port, port, ["TIMEOUTS"])


def master_of(port):
    return 0 if port % 4 < 2 else 1


class HeldMasters:
    """A payload master held not ready for microseconds while a port fills its FIFO. The
    port's timeout comes due, and a command sent near the end of the stall is taken while the
    FIFO is still short of credits."""

    STALL_NS = 3000
    LEAD_NS = 600
    TIMEOUT_FLOW = 9
    FILLER_FLOW = 51
    OPENED_FLOW = 52
    FILLERS = 40

    def __init__(self, case, port):
        self.port_number = port
        self.ready = case.flag()
        self.go = case.flag()
        self.near_end = case.flag()
        self.opened = case.flag()
        self.done = case.flag()
        self.quiet = case.flag()

    def host(self, case):
        case.flag_wait(MAIN, self.ready)
        case.flag_set(MAIN, self.go)
        # by now the FIFO is short of credits, from the filling or from the timeout's
        # release, and the command is taken all the same
        case.flag_wait(MAIN, self.near_end)
        case.command(MAIN, self.port_number, OPEN, self.OPENED_FLOW)
        case.flag_set(MAIN, self.opened)
        case.flag_wait(MAIN, self.done)
        case.flag_set(MAIN, self.quiet)

    def port(self, case, port):
        node = port + 1
        base = 0x00A00000 + 0x10000 * port
        case.op(port, "mark")
        case.wr(port, node, REG_TIMEOUT, 1)
        case.op(port, "timeout_all", 0, 4000)
        case.wr(port, node, REG_CMD_SEQ, base)
        case.command(port, port, OPEN, self.TIMEOUT_FLOW)
        case.flag_set(port, self.ready)
        case.flag_wait(port, self.go)
        case.stall(port, [master_of(port)], self.STALL_NS, flag=self.near_end,
                   lead_ns=self.LEAD_NS)
        # more payload than the lane buffer holds, so the lane waits on this segment and the
        # dropped one-beat segments behind it fill staging and then the FIFO
        case.seg(port, self.TIMEOUT_FLOW, base, 800)
        for index in range(self.FILLERS):
            case.seg(port, self.FILLER_FLOW, 64 * index, 8, hdr=0)
        case.op(port, "timeout", 0, 1000)
        case.flag_wait(port, self.opened)
        case.seg(port, self.OPENED_FLOW, 0x00B00000, 0, hdr=20)
        case.idle(port)
        case.flag_set(port, self.done)


def stress(case, port, rounds):
    """Back-to-back short segments of two flows near their half ends: holes, fills, overlaps."""
    rng = case.random
    shadow = Partition(port)
    flows = [port * 7 % FLOWS, (port * 7 + 3) % FLOWS]
    front = {}
    start = (block_start(rng.randrange(1 << 32)) + HALF - rng.randrange(200, 3000)) & MASK32
    case.wr(port, port + 1, REG_CMD_SEQ, start)
    shadow.cmd_seq = start
    for flow in flows:
        case.command(port, port, OPEN, flow)
        shadow.command(OPEN, flow)
        front[flow] = start
    for _ in range(rounds):
        flow = rng.choice(flows)
        context = shadow.flows[flow]
        action = rng.random()
        one_beat = rng.random() < 0.75
        size = rng.randrange(1, 17) if one_beat else rng.randrange(1, 97)
        if action < 0.4:
            seq = front[flow]
            front[flow] += size
        elif action < 0.55:
            seq = front[flow] + rng.randrange(1, 120)
            front[flow] = seq + size
        elif action < 0.75 and context.holes:
            low, high = rng.choice(context.holes)
            seq = context.base + low + rng.randrange(0, high - low)
            size = rng.randrange(1, high - low + 1)
        elif action < 0.85:
            seq = front[flow] - rng.randrange(1, 200)
        elif action < 0.98:
            seq = context.base - rng.randrange(1, 300)
        else:
            held = [half for half in (0, 1) if not context.own[half]]
            if held:
                case.command(port, port, RETURN, flow, half=held[0])
                shadow.command(RETURN, flow, held[0])
            continue
        hdr = 0 if one_beat else rng.choice((0, 20, 54))
        seq &= MASK32
        shadow.segment(flow, seq, hdr, hdr + size)
        case.seg(port, flow, seq, size, hdr=hdr)
    case.idle(port)


# timeout ages under back-pressure

RECORD_TIMED, RECORD_FLOW_ORDER = 1, 2


class AgeModel(Model):
    """Records keep their order only within each flow, and each timeout release carries the
    segment that opened its aggregate and TIMEOUT, from which the bench times it."""

    def __init__(self, case):
        super().__init__(case)
        self.opening = {}

    def post(self, port, kind, value, mask, optional, uid, group=0, not_before=0):
        super().post(port, kind, value, mask, optional, uid, group, not_before)
        if port in self.case.aged_ports:
            self.expected.records[port][-1].flags |= RECORD_FLOW_ORDER

    def execute(self, script, op):
        if op[0] == "seg":
            flow = self.partitions[script].flows[op[1]]
            empty = flow.hw == 0
            super().execute(script, op)
            if empty and flow.hw > 0:
                self.opening[(script, op[1])] = self.uids[script] - 1
        elif op[0] == "age_timeout":
            partition = self.partitions[script]
            release = partition.expire(op[1], 2)
            assert release, "flow %d has nothing to time out" % op[1]
            self.do_release(script, release, True)
            record = self.expected.records[script][-1]
            record.flags |= RECORD_TIMED
            record.uid = self.opening.pop((script, op[1]))
            record.not_before = 1000 * partition.timeout
            self.emit(script, "wait_record", script, len(self.expected.records[script]) - 1)
        else:
            super().execute(script, op)


class AgeCase(Case):
    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.aged_ports = set()

    def run_model(self):
        return AgeModel(self).run()


def age_streams(case, port, timeout, openings):
    """Eight streams with holes, each aggregate one segment that times out. Before every
    eighth segment the port's payload master stops for 1.5 to 2.5 us, and dropped one-beat
    segments behind it fill staging and the FIFO, so a tick comes while the FIFO is short of
    credits and the segments after the stop open aggregates as the FIFO drains. A flow's next
    segment waits for its release, so each aggregate holds exactly one segment, and the hole
    it leaves is filled late after the release."""
    rng = case.random
    node = port + 1
    case.aged_ports.add(port)
    flows = [1 + 7 * k + port for k in range(8)]
    filler = FLOWS - 1
    front = [0x00C00000 + 0x100000 * port + 100] * len(flows)
    holes = [None] * len(flows)
    case.wr(port, node, REG_TIMEOUT, timeout)
    case.wr(port, node, REG_CMD_SEQ, front[0])
    for flow in flows:
        case.command(port, port, OPEN, flow)

    def release(k):
        case.op(port, "age_timeout", flows[k])
        start, gap = holes[k]
        if gap:
            case.seg(port, flows[k], start, gap)
        holes[k] = None

    for index in range(openings):
        k = index % len(flows)
        if holes[k]:
            release(k)
        if k == len(flows) - 2:
            case.stall(port, [master_of(port)], rng.randrange(1500, 2500))
            for filler_index in range(16):
                case.seg(port, filler, 64 * filler_index, 8, hdr=0)
        gap = rng.choice((0, 40, 300, 700))
        size = rng.choice((64, 200, 458, 1000, 1400))
        case.seg(port, flows[k], front[k] + gap, size,
                 flags=SEG_GAPS if rng.random() < 0.3 else 0)
        holes[k] = (front[k], gap)
        front[k] += gap + size
        if rng.random() < 0.5:
            case.wait_ns(port, rng.randrange(20, 300))
    for k in range(len(flows)):
        if holes[k]:
            release(k)
    case.idle(port)


# releases against a filling FIFO, commands against a full completion ring

def due_together(case, port, rounds=2, fillers=600):
    """Eight flows fall due together while dropped one-beat segments keep the FIFO filling."""
    node = port + 1
    flows = list(range(40, 48))
    bases = [0x00C00000 + 0x10000 * index + 0x2A00 for index in range(len(flows))]
    case.wr(port, node, REG_TIMEOUT, 2)
    for flow, base in zip(flows, bases):
        case.open_flow(port, port, flow, base)
    for turn in range(rounds):
        case.op(port, "mark")
        for flow, base in zip(flows, bases):
            case.seg(port, flow, base + 16 * turn, 16, hdr=0)
        for index in range(fillers):
            case.seg(port, 60, 16 * index, 16, hdr=0)
        case.op(port, "timeout_all", 1000, 9000)
    case.counters(port, port, ["RELEASES", "TIMEOUTS"])


class FullRing:
    """A completion ring of one entry that the host does not consume. The port stops, and
    the host sends OPEN and a FLUSH that must release before it frees an entry."""

    FLOW = 24
    OPENED_FLOW = 25
    FILLER_FLOW = 61
    BASE = 0x00D00000 + 0x1100

    def __init__(self, case, port):
        self.port_number = port
        self.loaded = case.flag()
        self.flushed = case.flag()
        self.restored = case.flag()

    def host(self, case):
        port = self.port_number
        case.top_wr(MAIN, port, "CPL_SIZE", 0)
        case.flag_wait(MAIN, self.loaded)
        case.wait_ns(MAIN, 3000)
        case.wr(MAIN, port + 1, REG_CMD_SEQ, 0x00D80000)
        case.command(MAIN, port, OPEN, self.OPENED_FLOW)
        case.command(MAIN, port, FLUSH, self.FLOW)
        # the flush is owed until the FIFO has room, so it has released nothing yet
        case.rd_exp(MAIN, port + 1, COUNTER_ADDRESS["RELEASES"], 0)
        for count in range(1, 5):
            case.op(MAIN, "wait_records", port, count)
            case.top_wr(MAIN, port, "CPL_CONS", count)
        case.rd_exp(MAIN, port + 1, COUNTER_ADDRESS["RELEASES"], 1)
        case.flag_set(MAIN, self.flushed)
        case.op(MAIN, "wait_records", port, 5)
        case.top_wr(MAIN, port, "CPL_CONS", 5)
        # the port has no write pending, so the ring can grow again
        case.top_wr(MAIN, port, "CPL_SIZE", 8)
        case.flag_set(MAIN, self.restored)

    def port(self, case, port):
        case.open_flow(port, port, self.FLOW, self.BASE)
        case.flag_set(port, self.loaded)
        for index in range(3):
            case.seg(port, self.FLOW, self.BASE + 300 * index, 300)
        for index in range(400):
            case.seg(port, self.FILLER_FLOW, 16 * index, 16, hdr=0)
        case.flag_wait(port, self.flushed)
        case.seg(port, self.OPENED_FLOW, 0x00D80000, 300)
        case.idle(port)
        case.flag_wait(port, self.restored)


def credits_run():
    """Timeout ages on port 0 behind pm0's stops, releases of port 2 against its filling
    FIFO, and commands to port 5 against its full completion ring."""
    case = AgeCase("credits", 67, 60)
    full = FullRing(case, 5)
    return review("credits", 67,
                  {0: [lambda c, p: age_streams(c, p, 1, 16)], 2: [due_together],
                   5: [full.port, lambda c, p: due_in_a_row(c, p, range(10, 16))]},
                  [(70, 70, 2, 20), (5, 5, 2, 12), (5, 5, 2, 12)], case=case, host=full.host)


# record ordering and the lanes' record registers

def ring_bases(case):
    """Completion rings of their own for every port, so that a record in another port's ring
    is seen."""
    for port in range(PORTS):
        case.top_wr(MAIN, port, "CPL_LO", CPL_BASE + 0x10000 * port)


def half_fills(case, port, flows=3, total=2400):
    """Segments in order that fill a half: its SEGMENT record, then the RELEASE behind it."""
    rng = case.random
    seq = 0x00300000 + HALF - total
    case.wr(port, port + 1, REG_CMD_SEQ, seq)
    for flow in range(flows):
        case.command(port, port, OPEN, 40 + flow)
    for flow in range(flows):
        cut = sorted(rng.sample(range(200, total - 200), 2))
        start = seq
        for size in (cut[0], cut[1] - cut[0], total - cut[1]):
            case.seg(port, 40 + flow, start, size)
            start += size
    case.idle(port)


def record_errors(case, port, count=40, every=5):
    """Every fifth record write answered SLVERR: a later record of the port carries the error."""
    rng = case.random
    flow = 5
    seq = 0
    case.command(port, port, OPEN, flow)
    for index in range(count):
        size = rng.randrange(1, 801)
        case.seg(port, flow, seq, size)
        seq += size
        if index % every == every - 1:
            case.errors.append((port, "record", index, 2))
    case.command(port, port, FLUSH, flow)
    case.idle(port)


def short_records(case, port, count):
    """Back-to-back headers alone or with a few payload bytes on two flows of the port."""
    rng = case.random
    flows = [port * 4, port * 4 + 1]
    front = dict((flow, 0) for flow in flows)
    for flow in flows:
        case.command(port, port, OPEN, flow)
    # a drop and seven marks behind it, so that the port's queue drains with the
    # drop's entry at its head
    case.seg(port, port * 4 + 2, 0, 10)
    for index in range(7):
        case.seg(port, flows[index % 2], front[flows[index % 2]], 0)
    case.idle(port)
    for _ in range(count):
        flow = rng.choice(flows)
        if rng.random() < 0.5:
            hdr = HDR if rng.random() < 0.5 else rng.randrange(2, 121)
            case.seg(port, flow, front[flow], 0, hdr=hdr)
        else:
            size = rng.randrange(1, 101)
            case.seg(port, flow, front[flow], size)
            front[flow] += size
    case.idle(port)


def stream_timeouts(case, port, rounds, segments=8):
    """Six streams on one port, long and short, with duplicates and ACKs, released by
    timeout while hm_ is held not ready."""
    rng = case.random
    node = port + 1
    flows = [50 + index for index in range(6)]
    front = dict((flow, rng.randrange(0, 1000)) for flow in flows)
    sent = dict((flow, []) for flow in flows)
    case.wr(port, node, REG_TIMEOUT, 3)
    for flow in flows:
        case.open_flow(port, port, flow, front[flow])
    for _ in range(rounds):
        for _ in range(segments):
            flow = rng.choice(flows)
            longest = 1460 if flow < flows[3] else 100
            action = rng.random()
            if action < 0.2:
                case.seg(port, flow, front[flow], 0)
            elif action < 0.35 and sent[flow]:
                seq, size = rng.choice(sent[flow])
                case.seg(port, flow, seq, size)
            else:
                size = rng.randrange(1, longest + 1)
                case.seg(port, flow, front[flow], size)
                sent[flow].append((front[flow], size))
                front[flow] += size
        # merges are done once the segments are sent, so the stall moves no timeout
        case.stall(port, [2], rng.randrange(500, 2500))
        case.op(port, "timeout_all", 0, 0)
    case.wr(port, node, REG_TIMEOUT, 0)


def timed_flow(case, port, flow=3):
    """A timeout of one flow, after the aggregates left open have timed out. Port 7 holds
    hm_ for up to 2.5 us, which the bounds allow for."""
    node = port + 1
    case.wr(port, node, REG_TIMEOUT, 1)
    case.op(port, "mark")
    case.op(port, "timeout_all", 0, 6000)
    case.open_flow(port, port, flow, 0x00E40000)
    case.op(port, "mark")
    case.seg(port, flow, 0x00E40000, 100)
    case.op(port, "timeout", 1000, 6500)


def busy_node(case, port, node):
    """A request that reaches a node while it is busy with a read is discarded."""
    case.rd(port, node, 0, flags=RING_BUSY)
    case.rd(port, node, REG_CTRL)


def records_run():
    case = Case("records", 67, 60)
    # hm_ takes a data beat in 40% of cycles, so the engine often waits with a record
    case.slaves = [(10, 10, 2, 16), (10, 10, 2, 16), (10, 60, 6, 24)]
    ring_bases(case)
    case.flag_set(MAIN, START)
    plan = {0: [half_fills], 1: [record_errors], 7: [lambda c, p: stream_timeouts(c, p, 2)]}
    for port in range(2, 7):
        plan[port] = [lambda c, p: short_records(c, p, 100)]
    plan[2] += [timed_flow, lambda c, p: busy_node(c, p, 8)]
    for port in range(PORTS):
        begin(case, port)
        for part in plan.get(port, []):
            part(case, port)
        finish(case, port)
    return case

def build_cases():
    light = [(5, 5, 2, 12)] * 3
    heavy = [(35, 30, 0, 60), (30, 35, 0, 50), (30, 30, 0, 70)]
    return [
        line_rate("workload", False, 96),
        line_rate("slow", True, 40),
        review("review_a", 41, {0: [late_fill], 1: [straddle], 2: [timeouts], 3: [reuse],
                                4: [acks], 5: [short_burst], 6: [limits],
                                7: [halves]},
               light, full_registers=True,
               extra=lambda c: (c.top_wr(MAIN, 5, "HDR_SIZE", 10),
                                c.top_wr(MAIN, 5, "CPL_SIZE", 10))),
        review("review_b", 43,
               {0: [lambda c, p: error_responses(c, p, "payload"), wrap, ahead_growth],
                1: [ring_full],
                2: [lambda c, p: straddle(c, p, cut=True), paused_ages],
                3: [lambda c, p: error_responses(c, p, "header"), limits],
                4: [short_burst, lambda c, p: commands_in_stream(c, p, 250, 251)],
                5: [acks, stated_bursts],
                6: [reuse],
                7: [wrap]},
               heavy,
               extra=lambda c: (c.top_wr(MAIN, 1, "HDR_SIZE", 2),
                                c.top_wr(MAIN, 1, "CPL_SIZE", 2),
                                c.top_wr(MAIN, 4, "HDR_SIZE", 10),
                                c.top_wr(MAIN, 4, "CPL_SIZE", 10)),
               host=lambda c: host_commands(c, 4, 250, 251)),
        reset_run(),
        reset_sweep(),
        reset_cycles(),
        rate_switch(),
        random_run("random", 57, 30),
        flows_run(),
        credits_run(),
        records_run(),
    ]


def flows_run():
    case = Case("flows", 61, 120)
    held = HeldMasters(case, 3)
    assignment = dict((port, [lambda c, p: stress(c, p, 220)]) for port in range(PORTS - 1))
    assignment[PORTS - 1] = [lambda c, p: all_flows(c, p, held.quiet)]
    assignment[held.port_number].append(held.port)
    return review("flows", 61, assignment, [(15, 15, 0, 20), (15, 15, 0, 20), (10, 10, 0, 15)],
                  case=case, host=held.host)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--answer-times", nargs="*", type=int, default=[],
                        help="write only the answer-time cases of these hm_ answer times")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cases = [answer_time(latency) for latency in arguments.answer_times] or build_cases()
    for case in cases:
        if arguments.only and case.name not in arguments.only:
            continue
        expected = case.run_model()
        path = os.path.join(arguments.out, case.name + ".hex")
        write_case(case, expected, path, "model/make_cases.py")
        records = sum(len(r) for r in expected.records)
        print("%-12s %6d records %6d writes %s" % (
            case.name, records, sum(len(r) for r in expected.ranges), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
