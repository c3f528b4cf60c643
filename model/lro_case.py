import random

from lro_model import COUNTER_ADDRESS, MASK32, OPEN, PORTS, Model, top_address

OPCODES = {"end": 0, "seg": 1, "wait": 2, "wait_ns": 3, "wait_cpl": 4, "flag_set": 5,
           "flag_wait": 6, "wr": 7, "rd": 8, "reset": 9, "pace": 10, "mark": 11,
           "clk_check": 12, "ring_reset_wr": 13, "burst_check": 14, "stall": 15,
           "reset_wr": 16, "wait_record": 17}

SEG_PACED = 1
SEG_GAPS = 2
SEG_BURST = 4
RING_ERROR = 1
RING_EITHER = 2
RING_RAW_HOPS = 4
RING_BUSY = 8

LINE_CORE = 8
LINE_RING = 9

FIGURE_NONE, FIGURE_LINE_RATE, FIGURE_LINE_RATE_SLOW = 0, 1, 2

START = 0
HEADER = 32


class Case:
    """Scripts of one bench run, written through helpers that keep them well ordered."""

    def __init__(self, name, seed, time_limit_us, figure=FIGURE_NONE, initial_reset_ns=100,
                 ring_reset_ns=0):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.time_limit_us = time_limit_us
        self.figure = figure
        self.initial_reset_ns = initial_reset_ns
        self.ring_reset_ns = ring_reset_ns
        self.scripts = {script: [] for script in range(PORTS + 1)}
        self.slaves = [(5, 5, 2, 12)] * 3
        # a fixed hm_ answer time for each port's writes, in core cycles (0: the slave's range)
        self.hm_latency = [0] * PORTS
        self.errors = []
        self.next_flag = 64

    def flag(self):
        self.next_flag += 1
        assert self.next_flag < 256
        return self.next_flag

    def op(self, script, *op):
        self.scripts[script].append(op)

    # segments and waits of a port
    def seg(self, port, flow, seq, payload, hdr=54, flags=0, uncertain=False, length=None):
        if length is None:
            length = hdr + payload
        assert 0 < length < 65536, "a segment has at least one byte"
        self.op(port, "seg", flow, seq & MASK32, hdr, length, flags, uncertain)

    def idle(self, port, of=None, within_ns=0):
        """Wait for every record of the port, within_ns after the last mark when it is given."""
        self.op(port, "idle", port if of is None else of, within_ns)

    def wait(self, script, cycles):
        self.op(script, "wait", cycles)

    def wait_ns(self, script, ns):
        self.op(script, "wait_ns", ns)

    # ring accesses, from any script
    def wr(self, script, node, address, data, flags=0):
        self.op(script, "wr", node, address, data & MASK32, flags)

    def rd(self, script, node, address, flags=0):
        self.op(script, "rd", node, address, flags)

    def rd_exp(self, script, node, address, low, high=None, mask=MASK32, flags=0):
        self.op(script, "rd_exp", node, address, low, low if high is None else high, mask, flags)

    def command(self, script, port, op, flow, half=0, own=(1, 1)):
        data = flow | (op << 8) | (half << 12) | (own[0] << 13) | (own[1] << 14)
        self.wr(script, port + 1, 4, data)

    def open_flow(self, script, port, flow, seq=None, own=(1, 1)):
        if seq is not None:
            self.wr(script, port + 1, 3, seq)
        self.command(script, port, OPEN, flow, own=own)

    def top_wr(self, script, port, name, data):
        self.wr(script, 0, top_address(port, name), data)

    def top_rd(self, script, port, name):
        self.rd(script, 0, top_address(port, name))

    def counters(self, script, port, names):
        for name in names:
            self.rd(script, port + 1, COUNTER_ADDRESS[name])

    def reset(self, script, mask, length_ns=60, sync=True, delay_ps=0):
        self.op(script, "reset", mask, int(length_ns * 1000), int(sync), delay_ps)

    def reset_wr(self, script, mask, delay_ps, node, address, data, applied=None, length_ns=60):
        """A write with the reset lines of the mask pulsed delay_ps after its first flit.

        applied says whether the write must take effect, with None where either outcome is
        allowed and the case makes both agree.
        """
        self.op(script, "reset_wr", node, address, data & MASK32, mask, length_ns, delay_ps,
                applied)

    def stall(self, port, masters, length_ns, flag=0, lead_ns=0):
        """Hold the masters not ready for length_ns; the flag is set lead_ns before the end."""
        mask = sum(1 << master for master in masters)
        self.op(port, "stall", mask, flag, lead_ns, length_ns)

    def flag_set(self, script, flag):
        self.op(script, "flag_set", flag)

    def flag_wait(self, script, flag):
        self.op(script, "flag_wait", flag)

    def run_model(self):
        return Model(self).run()


def encode(op):
    name = op[0]
    code = OPCODES[name] << 120
    if name == "seg":
        _, flow, seq, hdr_len, length, flags, uid = op
        return code | flow << 112 | hdr_len << 104 | length << 88 | flags << 80 | seq << 32 | uid
    if name in ("wait", "wait_ns", "pace", "burst_check"):
        return code | op[1]
    if name == "wait_record":
        _, port, index = op
        return code | port << 112 | index
    if name == "wait_cpl":
        _, port, count, minimum, maximum = op
        return code | port << 112 | count << 64 | minimum << 32 | maximum
    if name in ("flag_set", "flag_wait", "clk_check"):
        return code | op[1]
    if name == "wr":
        _, node, address, data, flags = op
        return code | node << 112 | address << 104 | flags << 96 | data
    if name == "rd":
        _, node, address, low, high, mask, flags = op
        return code | node << 112 | address << 104 | flags << 96 | low << 64 | high << 32 | mask
    if name == "reset":
        _, mask, length_ps, mode, delay_ps = op
        return code | mask << 108 | mode << 96 | length_ps << 64 | delay_ps << 32
    if name == "ring_reset_wr":
        _, node, address, data, delay, length_ps = op
        return code | node << 112 | address << 104 | data << 64 | delay << 32 | length_ps
    if name == "reset_wr":
        _, node, address, data, mask, length_ns, delay_ps = op
        return (code | node << 112 | address << 104 | mask << 94 | length_ns << 80 | data << 32
                | delay_ps)
    if name == "stall":
        _, mask, flag, lead_ns, length_ns = op
        return code | mask << 112 | flag << 104 | lead_ns << 64 | length_ns << 32
    if name in ("mark", "end"):
        return code
    raise ValueError("unknown operation %r" % (op,))


def words(*values):
    return "%08x%08x%08x%08x" % tuple(value & MASK32 for value in values)


def write_case(case, expected, path, generator):
    body = []
    directory = []
    start = HEADER
    scripts = []
    for script in range(PORTS + 1):
        lines = ["%032x" % encode(op) for op in expected.scripts[script]]
        lines.append("%032x" % encode(("end",)))
        directory.append(words(start, len(lines), 0, 0))
        scripts.extend(lines)
        start += len(lines)
    body.extend(scripts)

    ports = []
    for port in range(PORTS):
        record_start = start
        for record in expected.records[port]:
            body.append("%032x" % (record.value & ((1 << 128) - 1)))
            body.append("%032x" % (record.value >> 128))
            body.append("%032x" % (record.mask & ((1 << 128) - 1)))
            body.append("%032x" % (record.mask >> 128))
            meta = record.kind << 24 | record.flags << 17 | int(record.optional) << 16 | record.group
            body.append(words(meta, record.uid, record.ranges_before, record.not_before))
            start += 5
        range_start = start
        for entry in expected.ranges[port]:
            body.append(words(entry.flow << 24 | int(entry.optional) << 16 | entry.length,
                              entry.seq, entry.address >> 32, entry.address))
            start += 1
        ports.append(words(record_start, len(expected.records[port]), range_start,
                           len(expected.ranges[port])))

    error_start = start
    for master, port, address, response in expected.errors:
        body.append(words(master << 24 | port << 16 | response, 0, address >> 32, address))
        start += 1

    head = [words(0x4C524F31, start, case.time_limit_us, case.figure),
            words(case.seed, 0, case.initial_reset_ns, case.ring_reset_ns)]
    head.extend(directory)
    head.extend(ports)
    head.extend(words(*slave) for slave in case.slaves)
    head.append(words(error_start, len(expected.errors), 0, 0))
    assert all(0 <= latency < 256 for latency in case.hm_latency)
    latency = [sum(case.hm_latency[4 * half + id] << (8 * id) for id in range(4)) for half in (0, 1)]
    head.append(words(latency[0], latency[1], 0, 0))
    while len(head) < HEADER:
        head.append(words(0, 0, 0, 0))
    with open(path, "w") as handle:
        handle.write("// generated by %s from the reference model; do not edit\n" % generator)
        handle.write("\n".join(head + body) + "\n")
