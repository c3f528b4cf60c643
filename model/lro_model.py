FLOWS = 64
HALF = 1 << 15
WINDOW = 1 << 16
MASK32 = (1 << 32) - 1
MAX_SEGMENT = 4096
PORTS = 8
MAIN = PORTS

PARTITION_ID = 0x4C524F50
TOP_ID = 0x4C524F54

COUNTERS = ["SEGMENTS", "BYTES", "DROPS", "TRIMMED", "DUPLICATES", "LATE",
            "RELEASES", "TIMEOUTS"]
COUNTER_ADDRESS = {name: 0x10 + index for index, name in enumerate(COUNTERS)}

RETURN, OPEN, CLOSE, FLUSH = 0, 1, 2, 3

UNCERTAIN, LOST = 1, 2

REASON_RANGE, REASON_LENGTH, REASON_CLOSED, REASON_HOLES, REASON_SHORT = 1, 2, 3, 4, 5

TOP_REGISTERS = ["WIN_LO", "WIN_HI", "HDR_LO", "HDR_HI", "HDR_SIZE", "HDR_CONS",
                 "CPL_LO", "CPL_HI", "CPL_SIZE", "CPL_CONS", "HDR_PROD", "CPL_PROD",
                 "STATUS"]
TOP_WRITE_MASK = {"WIN_LO": 0xFFFF0000, "WIN_HI": MASK32, "HDR_LO": 0xFFFFFF00,
                  "HDR_HI": MASK32, "HDR_SIZE": 0xF, "HDR_CONS": 0xFFFF,
                  "CPL_LO": 0xFFFFFFE0, "CPL_HI": MASK32, "CPL_SIZE": 0xF,
                  "CPL_CONS": 0xFFFF}
TOP_DEFAULT = {"WIN_LO": 0, "WIN_HI": 0, "HDR_LO": 0, "HDR_HI": 0, "HDR_SIZE": 8,
               "HDR_CONS": 0, "CPL_LO": 0, "CPL_HI": 0, "CPL_SIZE": 8, "CPL_CONS": 0}


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def payload_byte(port, flow, seq):
    return mix32((seq + mix32(0x5EED0000 + port * 128 + flow)) & MASK32) & 0xFF


def header_byte(port, uid, index):
    return (mix32(0xA5000000 ^ (port << 20) ^ (uid << 8) ^ index) >> 8) & 0xFF


def top_address(port, name):
    return 0x20 + 16 * port + TOP_REGISTERS.index(name)


class Flow:
    def __init__(self):
        self.open = False
        self.base = 0
        self.hw = 0
        self.holes = []
        self.own = [1, 1]

    def bounds(self):
        block_start = self.base - (self.base % HALF)
        end = block_start + HALF
        half = (self.base >> 15) & 1
        if not self.own[half]:
            high = self.base
        elif not self.own[half ^ 1]:
            high = end
        else:
            high = end + HALF
        low = block_start
        if not self.own[half ^ 1]:
            low -= HALF
            if not self.own[half]:
                low -= HALF
        return low - self.base, high - self.base, end - self.base


def subtract(holes, low, high):
    result = []
    for start, stop in holes:
        if stop <= low or start >= high:
            result.append((start, stop))
            continue
        if start < low:
            result.append((start, low))
        if stop > high:
            result.append((high, stop))
    return result


def merge(hw, holes, low, high):
    holes = list(holes)
    if low > hw:
        holes.append((hw, low))
    hw = max(hw, high)
    holes = subtract(holes, low, high)
    return hw, holes


class Partition:
    """One port partition: registers, counters and flow contexts."""

    def __init__(self, port):
        self.port = port
        self.port_reset()

    def port_reset(self):
        self.ctrl = 0
        self.timeout = 32
        self.cmd_seq = 0
        self.counters = {name: [0, 0] for name in COUNTERS}
        self.flows = [Flow() for _ in range(FLOWS)]

    def core_reset(self):
        for flow in self.flows:
            flow.open = False

    def count(self, name, amount, certain):
        self.counters[name][1] = (self.counters[name][1] + amount) & MASK32
        if certain:
            self.counters[name][0] = (self.counters[name][0] + amount) & MASK32

    def release(self, flow_index, reason, length, holes):
        flow = self.flows[flow_index]
        start = flow.base
        _, _, room = flow.bounds()
        half_end = length == room
        record = {"flow": flow_index, "reason": reason, "half_end": half_end,
                  "start": start, "length": length, "holes": list(holes)}
        if half_end:
            flow.own[(start >> 15) & 1] = 0
        flow.base = (start + length) & MASK32
        flow.hw = 0
        flow.holes = []
        return record

    def segment(self, flow_index, seq, hdr_len, length):
        """Process one segment end at E0. Returns (reason, fields, release)."""
        if flow_index >= FLOWS:
            return REASON_RANGE, None, None
        if length > MAX_SEGMENT:
            return REASON_LENGTH, None, None
        flow = self.flows[flow_index]
        if not flow.open:
            return REASON_CLOSED, None, None
        if length < hdr_len:
            return REASON_SHORT, None, None

        pay_len = length - hdr_len
        low_bound, high_bound, room = flow.bounds()
        start = signed32(seq - flow.base)
        stop = start + pay_len
        fields = {"seq": seq, "pay_len": pay_len, "hdr_len": hdr_len}

        write_low = max(start, low_bound)
        write_high = min(stop, high_bound)
        wr_len = max(0, write_high - write_low)
        dup_len = max(0, min(stop, low_bound) - start)
        trim_len = max(0, stop - max(start, high_bound))
        late_len = max(0, min(write_high, 0) - write_low) if wr_len else 0
        assert wr_len + dup_len + trim_len == pay_len
        fields.update(wr_start=(flow.base + write_low) & MASK32 if wr_len else None,
                      wr_len=wr_len, late_len=late_len, dup_len=dup_len,
                      trim_len=trim_len)

        merge_low = max(start, 0)
        merge_high = min(stop, high_bound)
        release = None
        if pay_len and merge_high > merge_low:
            if merge_high <= room:
                hw, holes = merge(flow.hw, flow.holes, merge_low, merge_high)
                if len(holes) > 4:
                    return REASON_HOLES, None, None
                flow.hw, flow.holes = hw, holes
                if flow.hw == room and not flow.holes:
                    release = self.release(flow_index, 0, room, [])
            else:
                if merge_low < room:
                    hw, holes = merge(flow.hw, flow.holes, merge_low, room)
                else:
                    hw, holes = flow.hw, list(flow.holes)
                    if hw < room:
                        holes.append((hw, room))
                    hw = room
                assert len(holes) <= 5
                release = self.release(flow_index, 1, room, holes)
                flow.hw = merge_high - room
                flow.holes = [(0, merge_low - room)] if merge_low > room else []
        return 0, fields, release

    def command(self, op, flow_index, half=0, own=(1, 1)):
        flow = self.flows[flow_index]
        if op == OPEN:
            flow.open = True
            flow.base = self.cmd_seq
            flow.hw = 0
            flow.holes = []
            flow.own = [own[0], own[1]]
        elif op == CLOSE:
            flow.open = False
            flow.hw = 0
            flow.holes = []
        elif op == RETURN:
            flow.own[half] = 1
        elif op == FLUSH:
            return self.expire(flow_index, 3)
        return None

    def expire(self, flow_index, reason):
        flow = self.flows[flow_index]
        if not flow.open or flow.hw == 0:
            return None
        return self.release(flow_index, reason, flow.hw, flow.holes)


class TopPort:
    """The top's per-port registers and ring producers."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.registers = dict(TOP_DEFAULT)
        self.hdr_prod = 0
        self.cpl_prod = 0
        self.status = 0
        self.index_known = True

    def window_base(self):
        return (self.registers["WIN_HI"] << 32) | self.registers["WIN_LO"]

    def hdr_base(self):
        return (self.registers["HDR_HI"] << 32) | self.registers["HDR_LO"]

    def cpl_base(self):
        return (self.registers["CPL_HI"] << 32) | self.registers["CPL_LO"]


def segment_record(port, flow, fields, hdr_index, error):
    value = 1 | (error << 3) | (port << 4) | (flow << 8)
    value |= fields["seq"] << 32
    value |= fields["pay_len"] << 64
    value |= ((hdr_index or 0) & 0xFFFF) << 80
    value |= fields["hdr_len"] << 96
    value |= (fields["wr_start"] or 0) << 128
    value |= fields["wr_len"] << 160
    value |= fields["late_len"] << 176
    value |= fields["dup_len"] << 192
    value |= fields["trim_len"] << 208
    mask = (1 << 256) - 1
    mask &= ~(1 << 2)
    if hdr_index is None:
        mask &= ~(0xFFFF << 80)
    if fields["wr_start"] is None:
        mask &= ~(MASK32 << 128)
    return value, mask


def release_record(port, release, error):
    value = 2 | (error << 3) | (port << 4) | (release["flow"] << 8)
    value |= release["reason"] << 16
    value |= int(release["half_end"]) << 18
    value |= len(release["holes"]) << 19
    value |= release["start"] << 32
    value |= (release["length"] & 0xFFFF) << 64
    for index, (low, high) in enumerate(release["holes"]):
        value |= (low | ((high - low) << 16)) << (96 + 32 * index)
    mask = ((1 << 256) - 1) & ~(1 << 2)
    return value, mask


class Record:
    def __init__(self, kind, value, mask, optional, uid, ranges_before, group=0, not_before=0):
        self.kind = kind
        self.value = value
        self.mask = mask
        self.optional = optional
        self.uid = uid
        self.ranges_before = ranges_before
        self.group = group
        self.not_before = not_before
        self.flags = 0


class Range:
    def __init__(self, flow, seq, length, optional, address):
        self.flow = flow
        self.seq = seq
        self.length = length
        self.optional = optional
        self.address = address


class Expected:
    def __init__(self):
        self.records = [[] for _ in range(PORTS)]
        self.ranges = [[] for _ in range(PORTS)]
        self.scripts = {script: [] for script in range(PORTS + 1)}
        self.errors = []


class Model:
    """Runs the scripts of a case and collects what the bench must see."""

    def __init__(self, case):
        self.case = case
        self.partitions = [Partition(port) for port in range(PORTS)]
        self.tops = [TopPort() for _ in range(PORTS)]
        self.expected = Expected()
        self.flags = set()
        self.uids = [0] * PORTS
        self.pending_errors = [list(error) for error in case.errors]
        self.groups = 0

    def run(self):
        scripts = self.case.scripts
        position = {script: 0 for script in scripts}
        progress = True
        while progress:
            progress = False
            for script in sorted(scripts):
                ops = scripts[script]
                while position[script] < len(ops):
                    op = ops[position[script]]
                    if op[0] == "flag_wait" and op[1] not in self.flags:
                        break
                    self.execute(script, op)
                    position[script] += 1
                    progress = True
        for script, ops in scripts.items():
            if position[script] != len(ops):
                raise AssertionError("script %d blocked at %r" % (script, ops[position[script]]))
        for error in self.pending_errors:
            raise AssertionError("error injection %r covers no write" % (error,))
        return self.expected

    def emit(self, script, *op):
        self.expected.scripts[script].append(op)

    def post(self, port, kind, value, mask, optional, uid, group=0, not_before=0):
        records = self.expected.records[port]
        records.append(Record(kind, value, mask, optional, uid,
                              len(self.expected.ranges[port]), group, not_before))
        if not optional:
            top = self.tops[port]
            size = 1 << top.registers["CPL_SIZE"]
            # A record's own error response is reported in a later record of the
            # port, the first that the engine takes after the response. Which one
            # that is depends on the answer time, so the bench checks it.
            self.take_error(port, "record", lambda e: e[2] == top.cpl_prod,
                            lambda e: top.cpl_base() + 32 * (top.cpl_prod % size))
            top.cpl_prod += 1

    def take_error(self, port, kind, key, address):
        for error in self.pending_errors:
            if error[0] == port and error[1] == kind and key(error):
                self.pending_errors.remove(error)
                self.tops[port].status = 1
                master = 2 if kind in ("header", "record") else (0 if port % 4 < 2 else 1)
                self.expected.errors.append((master, port, address(error), error[-1]))
                return 1
        return 0

    def do_segment(self, port, flow, seq, hdr_len, length, flags, uncertain):
        uid = self.uids[port]
        self.uids[port] += 1
        partition = self.partitions[port]
        top = self.tops[port]
        certain = not uncertain
        if uncertain:
            payload = max(0, length - hdr_len)
            for name, amount in (("SEGMENTS", 1), ("BYTES", payload), ("DROPS", 1),
                                 ("TRIMMED", payload), ("DUPLICATES", payload), ("LATE", 1),
                                 ("RELEASES", 1)):
                partition.count(name, amount, False)
            if uncertain == LOST:
                return uid
        reason, fields, release = partition.segment(flow, seq & MASK32, hdr_len, length)
        if reason:
            partition.count("DROPS", 1, certain)
            return uid
        if certain:
            partition.count("SEGMENTS", 1, True)
            partition.count("BYTES", fields["wr_len"], True)
            partition.count("TRIMMED", fields["trim_len"], True)
            partition.count("DUPLICATES", fields["dup_len"], True)
            partition.count("LATE", int(fields["late_len"] > 0), True)

        error = 0
        if fields["wr_len"]:
            address = top.window_base() + flow * WINDOW
            self.expected.ranges[port].append(
                Range(flow, fields["wr_start"], fields["wr_len"], uncertain, address))
            if certain:
                offset = fields["wr_start"] % WINDOW
                length_written = fields["wr_len"]
                error |= self.take_error(
                    port, "payload",
                    lambda e: e[2] == flow and (e[3] - offset) % WINDOW < length_written,
                    lambda e: address + e[3] % WINDOW)
        hdr_index = top.hdr_prod if (top.index_known and certain) else None
        if certain:
            size = 1 << top.registers["HDR_SIZE"]
            error |= self.take_error(
                port, "header", lambda e: e[2] == top.hdr_prod,
                lambda e: top.hdr_base() + 256 * (top.hdr_prod % size))
            top.hdr_prod += 1
        value, mask = segment_record(port, flow, fields, hdr_index, error)
        self.post(port, 1, value, mask, uncertain, uid)
        if release:
            if certain:
                partition.count("RELEASES", 1, True)
            value, mask = release_record(port, release, 0)
            self.post(port, 2, value, mask, uncertain, 0)
        return uid

    def do_release(self, port, release, timeout, group=0, not_before=0):
        partition = self.partitions[port]
        partition.count("RELEASES", 1, True)
        if timeout:
            partition.count("TIMEOUTS", 1, True)
        value, mask = release_record(port, release, 0)
        self.post(port, 2, value, mask, False, 0, group, not_before)

    def read_value(self, node, address):
        """Expected (low, high, mask, error) of a register read."""
        if node == 0:
            if address == 0:
                return TOP_ID, TOP_ID, MASK32, 0
            if 0x20 <= address < 0xA0 and (address - 0x20) % 16 < len(TOP_REGISTERS):
                port = (address - 0x20) // 16
                name = TOP_REGISTERS[(address - 0x20) % 16]
                top = self.tops[port]
                if name in top.registers:
                    value = top.registers[name]
                    return value, value, MASK32, 0
                if name == "STATUS":
                    return top.status, top.status, MASK32, 0
                if not top.index_known:
                    return 0, 0, 0, 0
                value = (top.hdr_prod if name == "HDR_PROD" else top.cpl_prod) & 0xFFFF
                return value, value, MASK32, 0
            return 0, 0, MASK32, 1
        partition = self.partitions[node - 1]
        if address == 0:
            return PARTITION_ID, PARTITION_ID, MASK32, 0
        if address == 1:
            return partition.ctrl, partition.ctrl, MASK32, 0
        if address == 2:
            return partition.timeout, partition.timeout, MASK32, 0
        if address == 3:
            return partition.cmd_seq, partition.cmd_seq, MASK32, 0
        if address == 5:
            return partition.ctrl, partition.ctrl, 0x3, 0
        if 0x10 <= address <= 0x17:
            low, high = partition.counters[COUNTERS[address - 0x10]]
            return low, high, MASK32, 0
        return 0, 0, MASK32, 1

    def write_register(self, node, address, data):
        if node > PORTS:
            return
        if node == 0:
            if 0x20 <= address < 0xA0 and (address - 0x20) % 16 < len(TOP_REGISTERS):
                port = (address - 0x20) // 16
                name = TOP_REGISTERS[(address - 0x20) % 16]
                top = self.tops[port]
                if name in top.registers:
                    top.registers[name] = data & TOP_WRITE_MASK[name]
                elif name == "STATUS" and data & 1:
                    top.status = 0
            return
        partition = self.partitions[node - 1]
        if address == 1:
            partition.ctrl = data & 1
        elif address == 2:
            partition.timeout = data & 0xFF
        elif address == 3:
            partition.cmd_seq = data & MASK32
        elif address == 4:
            op = (data >> 8) & 3
            flow = data & 0x7F
            if flow >= FLOWS:
                return
            release = partition.command(op, flow, (data >> 12) & 1,
                                        ((data >> 13) & 1, (data >> 14) & 1))
            if release:
                self.do_release(node - 1, release, False)

    def execute(self, script, op):
        name = op[0]
        port = script if script < PORTS else None
        if name == "seg":
            _, flow, seq, hdr_len, length, flags, uncertain = op
            uid = self.do_segment(port, flow, seq, hdr_len, length, flags, uncertain)
            self.emit(script, "seg", flow, seq & MASK32, hdr_len, length, flags, uid)
        elif name == "idle":
            target = op[1] if len(op) > 1 else port
            within = op[2] if len(op) > 2 else 0
            self.check_rings(target)
            self.emit(script, "wait_cpl", target, len(self.expected.records[target]), 0, within)
        elif name == "timeout_all":
            _, minimum_ns, maximum_ns = op
            self.groups += 1
            for index, flow in enumerate(self.partitions[port].flows):
                if flow.open and flow.hw > 0:
                    release = self.partitions[port].expire(index, 2)
                    self.do_release(port, release, True, self.groups, minimum_ns)
            self.emit(script, "wait_cpl", port, len(self.expected.records[port]),
                      minimum_ns, maximum_ns)
        elif name == "wait_records":
            self.emit(script, "wait_cpl", op[1], op[2], 0, 0)
        elif name == "timeout":
            _, minimum_ns, maximum_ns = op
            busy = [index for index, flow in enumerate(self.partitions[port].flows)
                    if flow.open and flow.hw > 0]
            assert len(busy) == 1, "a timeout point needs exactly one busy flow"
            release = self.partitions[port].expire(busy[0], 2)
            self.do_release(port, release, True)
            self.emit(script, "wait_cpl", port, len(self.expected.records[port]),
                      minimum_ns, maximum_ns)
        elif name == "wr":
            _, node, address, data, flags = op
            self.write_register(node, address, data)
            self.emit(script, "wr", node, address, data & MASK32, flags)
        elif name == "rd":
            node, address = op[1], op[2]
            flags = op[3] if len(op) > 3 else 0
            low, high, mask, error = self.read_value(node, address)
            self.emit(script, "rd", node, address, low, high, mask, flags | (error << 0))
        elif name == "rd_exp":
            _, node, address, low, high, mask, flags = op
            self.emit(script, "rd", node, address, low, high, mask, flags)
        elif name == "reset":
            _, mask, length_ps, mode, delay_ps = op
            self.apply_reset(mask)
            self.emit(script, "reset", mask, length_ps, mode, delay_ps)
        elif name == "reset_wr":
            # the write lands after the reset unless the case has it discarded
            _, node, address, data, mask, length_ns, delay_ps, applied = op
            self.apply_reset(mask)
            if applied is not False:
                self.write_register(node, address, data)
            self.emit(script, *op[:-1])
        elif name == "flag_set":
            self.flags.add(op[1])
            self.emit(script, *op)
        elif name == "stall":
            if op[2]:
                self.flags.add(op[2])
            self.emit(script, *op)
        else:
            self.emit(script, *op)

    def check_rings(self, port):
        """A wait for every record must not need more ring entries than the host has freed."""
        top = self.tops[port]
        if not top.index_known:
            return
        registers = top.registers
        assert top.cpl_prod - registers["CPL_CONS"] <= 1 << registers["CPL_SIZE"], \
            "port %d waits on a full completion ring" % port
        assert top.hdr_prod - registers["HDR_CONS"] <= 1 << registers["HDR_SIZE"], \
            "port %d waits on a full header ring" % port

    def apply_reset(self, mask):
        for port in range(PORTS):
            if mask & (1 << port):
                self.partitions[port].port_reset()
                self.tops[port].index_known = False
        if mask & 0x100:
            for port in range(PORTS):
                self.partitions[port].core_reset()
                self.tops[port].core_reset()


def memory_image(expected):
    """Final payload bytes of every port: {(port, address): (flow, seq)}."""
    image = {}
    for port in range(PORTS):
        for entry in expected.ranges[port]:
            if entry.optional:
                continue
            for index in range(entry.length):
                seq = (entry.seq + index) & MASK32
                image[(port, entry.address + seq % WINDOW)] = (entry.flow, seq)
    return image
