"""Transaction-level reference model of rae_slice and rae_quad, driven by the port trace of a testbench."""

import bisect
from collections import defaultdict, deque

STREAMS = 16
QUADS = 16
WRITEBACK_NUMBERS = 128
RELEASE_SLOTS_MAX = 32
RELEASE_IDLE_CYCLES = 272
ACK_TOKEN_CYCLES = 4
GRANT_LATENCY_CYCLES = 8
RESET_EFFECT_EDGES = 3
RESET_RELEASE_EDGES = 2
DL_PERIOD_NS = 1.111

KIND_IDLE = 0
KIND_TOKEN = 1
KIND_NACK = 2
KIND_REQUEST = 4
KIND_REPLY = 5

STREAM_ENABLE = 0x00
QUAD_ID = 0x04
LINK_STATUS = 0x08
LINK_CRC_ERRORS = 0x0C
LINK_REPLAYS = 0x10
ACQUIRE_TIMEOUTS = 0x14
STREAM_TIMEOUT = 0x40
READ_ONLY = (QUAD_ID, LINK_STATUS, LINK_CRC_ERRORS, LINK_REPLAYS, ACQUIRE_TIMEOUTS)
ACQUIRE_TIMEOUTS_TOP = 0xFFFF
RESP_OKAY = 0
RESP_SLVERR = 2


class Mismatch(Exception):
    pass


def reached(a, b):
    return (a - b) % 65536 < 32768


def strictly_later(a, b):
    return a != b and reached(a, b)


def crc16(body):
    crc = 0xFFFF
    for bit in range(47, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((body >> bit) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def decode_flit(flit):
    body = flit & ((1 << 48) - 1)
    return {
        "good": (flit >> 48) == crc16(body),
        "kind": (flit >> 45) & 7,
        "seq": (flit >> 37) & 0xFF,
        "ack": (flit >> 29) & 0xFF,
        "reserved": (flit >> 24) & 0x1F,
        "quad": (flit >> 20) & 0xF,
        "stream": (flit >> 16) & 0xF,
        "epoch": flit & 0xFFFF,
    }


class Requirement:
    """A writeback of one sector, transferred after edge `after`, that must be acknowledged."""

    def __init__(self, key, after):
        self.key = key
        self.after = after
        self.satisfied = None
        self.releases = []


class Release:
    def __init__(self, stream, epoch, edge, requirements):
        self.stream = stream
        self.epoch = epoch
        self.edge = edge
        self.unsatisfied = 0
        self.ready_edge = None
        self.idle = not requirements
        for requirement in requirements:
            if requirement.satisfied is None:
                requirement.releases.append(self)
                self.unsatisfied += 1
        if self.unsatisfied == 0:
            self.ready_edge = edge


class SliceModel:
    """One slice engine: notices, releases, writebacks, acknowledgements and completion tokens."""

    def __init__(self, name, tokens_visible):
        self.name = name
        self.tokens_visible = tokens_visible
        self.judged = defaultdict(int)
        self.reset(0)

    def fail(self, text):
        raise Mismatch(f"{self.name}: {text}")

    def reset(self, edge):
        self.dirty = [defaultdict(dict) for _ in range(STREAMS)]
        self.waiting = defaultdict(list)
        self.conflicts = [[] for _ in range(STREAMS)]
        self.sets = defaultdict(int)
        self.writebacks_of_key = defaultdict(int)
        self.outstanding = {}
        self.next_id = 0
        self.issued = 0
        self.retired = 0
        self.retire_pointer = 0
        self.acked = set()
        self.releases = [deque() for _ in range(STREAMS)]
        self.completed = [[] for _ in range(STREAMS)]
        self.notice_edges = []
        self.writeback_edges = []
        self.last_ack_edge = None
        self.last_all_retired_edge = None

    # notices
    def notice(self, edge, line, sectors, stream):
        self.notice_edges.append(edge)
        if sectors == 0:
            return

        # a notice to a line dirty under another stream queues its conflict writeback
        for other in range(STREAMS):
            if other == stream or line not in self.dirty[other]:
                continue
            for sector in self.dirty[other][line]:
                requirement = Requirement((other, line, sector), edge)
                self.conflicts[other].append(requirement)
                self.waiting[requirement.key].append(requirement)

        for sector in range(4):
            if sectors >> sector & 1:
                key = (stream, line, sector)
                self.sets[key] += 1
                requirement = Requirement(key, edge)
                self.dirty[stream][line][sector] = requirement
                self.waiting[key].append(requirement)

    # releases
    def release(self, edge, stream, epoch):
        outstanding = sum(len(queue) for queue in self.releases)
        if self.tokens_visible and outstanding >= RELEASE_SLOTS_MAX:
            self.fail(f"release accepted with {outstanding} releases outstanding")
        requirements = [requirement for sectors in self.dirty[stream].values() for requirement in sectors.values()]
        self.conflicts[stream] = [requirement for requirement in self.conflicts[stream] if requirement.satisfied is None]
        requirements += self.conflicts[stream]
        record = Release(stream, epoch, edge, requirements)
        record.alone = outstanding == 0
        self.releases[stream].append(record)
        self.promote(stream)

    def promote(self, stream):
        """Releases of one stream complete in order, so only a ready prefix can have sent its token."""
        if self.tokens_visible:
            return
        queue = self.releases[stream]
        while queue and queue[0].unsatisfied == 0:
            self.completed[stream].append(queue.popleft().epoch)

    # writebacks
    def writeback(self, edge, line, sectors, stream, number):
        if number != self.next_id:
            self.fail(f"writeback number {number}, expected {self.next_id}")
        if self.issued - self.retired >= WRITEBACK_NUMBERS:
            self.fail(f"writeback {number} issued with {WRITEBACK_NUMBERS} writebacks not retired")
        if sectors == 0:
            self.fail(f"writeback {number} of line {line:#x} with no sectors")
        self.next_id = (self.next_id + 1) % WRITEBACK_NUMBERS
        self.issued += 1
        self.writeback_edges.append(edge)

        keys = []
        for sector in range(4):
            if sectors >> sector & 1:
                key = (stream, line, sector)
                self.writebacks_of_key[key] += 1
                if self.writebacks_of_key[key] > self.sets[key]:
                    self.fail(f"writeback {number} of line {line:#x} sector {sector} stream {stream}, "
                              f"which no notice of the stream set since its last writeback")
                entry = self.dirty[stream].get(line)
                if entry is not None and sector in entry and entry[sector].after < edge:
                    del entry[sector]
                    if not entry:
                        del self.dirty[stream][line]
                keys.append(key)
        self.outstanding[number] = (edge, keys)

    def acknowledge(self, edge, number):
        if number not in self.outstanding:
            self.fail(f"acknowledgement of writeback {number}, which is not outstanding")
        issued_edge, keys = self.outstanding.pop(number)
        self.acked.add(number)
        self.last_ack_edge = edge
        streams = set()
        for key in keys:
            remaining = []
            for requirement in self.waiting[key]:
                if requirement.satisfied is None and issued_edge > requirement.after:
                    requirement.satisfied = edge
                    for record in requirement.releases:
                        record.unsatisfied -= 1
                        if record.unsatisfied == 0:
                            record.ready_edge = edge
                            streams.add(record.stream)
                elif requirement.satisfied is None:
                    remaining.append(requirement)
            self.waiting[key] = remaining

        while self.retire_pointer in self.acked:
            self.acked.discard(self.retire_pointer)
            self.retire_pointer = (self.retire_pointer + 1) % WRITEBACK_NUMBERS
            self.retired += 1
        if self.retired == self.issued:
            self.last_all_retired_edge = edge
        for stream in streams:
            self.promote(stream)

    # completion tokens
    def token(self, edge, stream, epoch, wait):
        queue = self.releases[stream]
        if not queue:
            self.fail(f"token of stream {stream} epoch {epoch} with no release of the stream outstanding")
        record = queue[0]
        if record.epoch != epoch:
            self.fail(f"token of stream {stream} carries epoch {epoch}, the oldest release of the stream has {record.epoch}")
        if record.ready_edge is None or record.ready_edge >= edge:
            self.fail(f"token of stream {stream} epoch {epoch} before the writebacks that its release waits for "
                      f"were acknowledged ({record.unsatisfied} outstanding)")
        queue.popleft()
        offer = edge - wait
        self.latency_checks(record, offer)
        self.completed[stream].append(epoch)

    def quiet(self, edges, first, last):
        low = bisect.bisect_left(edges, first)
        return low == len(edges) or edges[low] > last

    def latency_checks(self, record, offer):
        if not record.alone:
            return
        if not self.quiet(self.notice_edges, record.edge, offer):
            return
        others = sum(len(queue) for queue in self.releases)
        if others:
            return
        if record.idle:
            self.judged["release_idle_cycles"] += 1
            if offer - record.edge > RELEASE_IDLE_CYCLES:
                self.fail(f"release of stream {record.stream} with nothing to write back took {offer - record.edge} cycles "
                          f"to its token (release_idle_cycles at most {RELEASE_IDLE_CYCLES})")
            return
        # the walk can stall on a full writeback buffer, so it is only surely over a full walk after the last writeback
        ack = record.ready_edge
        walk_start = max([record.edge] + [edge for edge in self.writeback_edges[-1:] if edge < ack])
        if ack < walk_start + RELEASE_IDLE_CYCLES or self.last_all_retired_edge != ack:
            return
        if not self.quiet(self.writeback_edges, ack, offer):
            return
        self.judged["ack_token_cycles"] += 1
        if offer - ack > ACK_TOKEN_CYCLES:
            self.fail(f"token of stream {record.stream} {offer - ack} cycles after the acknowledgement that completed it "
                      f"(ack_token_cycles at most {ACK_TOKEN_CYCLES})")


class ResetDomain:
    """Synchronized reset of one clock domain, with the window in which its effect is uncertain."""

    def __init__(self):
        self.low = True
        self.assert_edge = 0
        self.release_edge = None

    def sample(self, edge, value):
        if value == 0 and not self.low:
            self.low = True
            self.assert_edge = edge
            self.release_edge = None
            return "assert"
        if value == 1 and self.low:
            self.low = False
            self.release_edge = edge
            return "release"
        return None

    def settling(self, edge):
        """True in the edges where a transfer may still be seen after the reset input fell."""
        return self.low and edge < self.assert_edge + RESET_EFFECT_EDGES

    def blocked(self, edge):
        if self.low:
            return edge >= self.assert_edge + RESET_EFFECT_EDGES
        return edge < self.release_edge + RESET_RELEASE_EDGES


class Register:
    def __init__(self, reset_value):
        self.reset_value = reset_value
        self.values = {reset_value}

    def reset(self):
        self.values = {self.reset_value}


class Acquire:
    def __init__(self, number, stream, epoch, edge):
        self.number = number
        self.stream = stream
        self.epoch = epoch
        self.edge = edge
        self.maybe_disabled = False
        self.timeouts = set()
        self.complete_edge = None
        self.completed_by_token = False
        self.grant_offer = None
        self.cancelled = None


class SliceTraceModel:
    """The slice on its own: every port is visible, tokens included."""

    def __init__(self):
        self.slice = SliceModel("slice", tokens_visible=True)
        self.reset = ResetDomain()
        self.reset_seen = False
        self.transfers = 0

    def edge(self, clock, edge, time, records):
        if clock != "core":
            raise Mismatch(f"slice trace has a {clock} line")
        for group, fields in records:
            if group == "reset":
                self.reset_seen = True
                if self.reset.sample(edge, fields["n"]) == "assert":
                    self.slice.reset(edge)
        if not self.reset_seen:
            raise Mismatch("the trace does not begin with the reset state")

        order = {"wb": 0, "wn": 1, "rel": 2, "wbk": 3, "tok": 4}
        for group, fields in sorted((record for record in records if record[0] != "reset"), key=lambda record: order[record[0]]):
            self.transfers += 1
            if self.reset.low:
                if edge == self.reset.assert_edge:
                    continue
                raise Mismatch(f"{group} transfer while the slice is in reset")
            if group == "wn":
                self.slice.notice(edge, fields["line"], fields["sectors"], fields["stream"])
            elif group == "rel":
                self.slice.release(edge, fields["stream"], fields["epoch"])
            elif group == "wb":
                self.slice.writeback(edge, fields["line"], fields["sectors"], fields["stream"], fields["id"])
            elif group == "wbk":
                self.slice.acknowledge(edge, fields["id"])
            elif group == "tok":
                self.slice.token(edge, fields["stream"], fields["epoch"], fields["wait"])

    def finish(self):
        judged = ", ".join(f"{count} {name} judged" for name, count in sorted(self.slice.judged.items()))
        return f"{self.transfers} transfers" + (f", {judged}" if judged else "")


class QuadTraceModel:
    """The quad top: four slices behind their L2 ports, the join, the token vector, acquires, registers and the die link."""

    def __init__(self):
        self.core = ResetDomain()
        self.axi = ResetDomain()
        self.link = ResetDomain()
        self.quad_id = None
        self.transfers = 0
        self.core_edge = 0
        self.core_time = 0.0
        self.link_reset_until = 0.0
        self.exchange_seen = False
        self.crc_errors = 0
        self.latency_claims = []
        self.events = defaultdict(list)
        self.grant_offers = []
        self.axi_writes = deque()
        self.axi_addresses = deque()
        self.axi_data = deque()
        self.axi_reads = deque()
        self.enable = Register(0xFFFF)
        self.timeouts = [Register(0) for _ in range(STREAMS)]
        self.dl_candidates = set()
        self.dl_token_times = []
        self.acquires = []
        self.all_acquires = []
        self.core_reset(0)

    def core_reset(self, edge):
        self.slices = [SliceModel(f"slice {n}", tokens_visible=False) for n in range(4)]
        self.candidates = defaultdict(set)
        self.certain = {}
        self.pending_certain = []
        self.last_out = {}
        for record in self.acquires:
            record.cancelled = edge
        self.acquires = []
        self.timeout_grants = 0
        self.timeout_history = [(edge, 0)]
        self.enable.reset()
        for register in self.timeouts:
            register.reset()
        for write in self.axi_writes:
            self.apply_possible(write)
        self.registers_changed()
        self.tx_tokens = {}
        self.tx_newest = None
        self.tx_last_new = {}

    # core edges
    def edge(self, clock, edge, time, records):
        for group, fields in records:
            if group == "cfg":
                self.quad_id = fields["quad"]
        if self.quad_id is None and clock == "core":
            raise Mismatch("the trace gives no cfg_quad_id")
        if clock == "core":
            self.core_edge_records(edge, time, records)
        elif clock == "axi":
            self.axi_edge_records(edge, time, records)
        elif clock == "dl":
            self.dl_edge_records(edge, time, records)
        else:
            raise Mismatch(f"unknown clock {clock}")

    def core_edge_records(self, edge, time, records):
        self.core_edge = edge
        self.core_time = time
        for group, fields in records:
            if group == "reset":
                change = self.core.sample(edge, fields["n"])
                if change == "assert":
                    self.core_reset(edge)
                    self.events["reset"].append(edge)
                    self.link_reset_from(time)
                elif change == "release":
                    self.events["reset"].append(edge)

        while self.pending_certain and self.pending_certain[0][0] <= edge:
            _, quad, stream, epoch = self.pending_certain.pop(0)
            self.make_certain(quad, stream, epoch, edge)

        order = {"wb": 0, "wn": 1, "rel": 2, "wbk": 3, "tin": 4, "gnt": 5, "acq": 6, "tout": 7}
        for group, fields in sorted((record for record in records if record[0] in order), key=lambda record: order[record[0]]):
            self.transfers += 1
            self.events[group].append(edge)
            if self.core.settling(edge):
                continue
            if self.core.blocked(edge):
                raise Mismatch(f"{group} transfer while the core domain is in reset")
            if group in ("wn", "rel", "wb", "wbk"):
                self.slice_transfer(edge, group, fields)
            elif group == "tin":
                self.token_in(edge, fields)
            elif group == "acq":
                self.acquire(edge, fields)
            elif group == "tout":
                self.token_out(edge, fields)
            elif group == "gnt":
                self.grant(edge, fields)
        self.update_acquires(edge)

    def slice_transfer(self, edge, group, fields):
        model = self.slices[fields["slice"]]
        if group == "wn":
            model.notice(edge, fields["line"], fields["sectors"], fields["stream"])
        elif group == "rel":
            model.release(edge, fields["stream"], fields["epoch"])
        elif group == "wb":
            model.writeback(edge, fields["line"], fields["sectors"], fields["stream"], fields["id"])
        else:
            model.acknowledge(edge, fields["id"])

    # join
    def join_possible(self, stream, epoch):
        """The serial minimum of the four join entries can be epoch at some time."""
        if not any(epoch in model.completed[stream] for model in self.slices):
            return False
        return all(any(reached(value, epoch) for value in model.completed[stream]) for model in self.slices)

    def join_values(self, stream):
        values = set()
        for model in self.slices:
            values.update(value for value in model.completed[stream] if self.join_possible(stream, value))
        return values

    # token vector
    def make_certain(self, quad, stream, epoch, edge):
        key = (quad, stream)
        self.candidates[key].add(epoch)
        old = self.certain.get(key)
        if old is None or strictly_later(epoch, old[0]):
            self.certain[key] = (epoch, edge)

    def possibly_reached(self, quad, stream, epoch):
        values = set(self.candidates[(quad, stream)])
        if quad == self.quad_id:
            values |= self.join_values(stream)
        return any(reached(value, epoch) for value in values)

    def surely_reached(self, stream, epoch):
        latest = None
        for quad in range(QUADS):
            entry = self.certain.get((quad, stream))
            if entry is None or not reached(entry[0], epoch):
                return None
            latest = entry[1] if latest is None else max(latest, entry[1])
        return latest

    def token_in(self, edge, fields):
        self.make_certain(fields["quad"], fields["stream"], fields["epoch"], edge)

    def token_out(self, edge, fields):
        quad, stream, epoch = fields["quad"], fields["stream"], fields["epoch"]
        previous = self.last_out.get((quad, stream))
        if previous is not None and not strictly_later(epoch, previous):
            raise Mismatch(f"tkn_out quad {quad} stream {stream} goes from epoch {previous} to {epoch}, not later")
        self.last_out[(quad, stream)] = epoch
        if quad == self.quad_id:
            if not self.join_possible(stream, epoch):
                raise Mismatch(f"tkn_out token of this quad, stream {stream} epoch {epoch}, is no serial minimum of "
                               f"releases that can have completed in all four slices")
        elif (quad, stream, epoch) not in self.dl_candidates:
            raise Mismatch(f"tkn_out token of quad {quad} stream {stream} epoch {epoch} came neither from the join "
                           f"nor from the die link")

        # the vector entry holds this value by the time the token has left, give or take its own pipeline
        self.candidates[(quad, stream)].add(epoch)
        self.pending_certain.append((edge + 4, quad, stream, epoch))

    # acquires
    def acquire(self, edge, fields):
        record = Acquire(fields["id"], fields["stream"], fields["epoch"], edge)
        self.all_acquires.append(record)
        self.note_registers(record)
        self.acquires.append(record)

    def note_registers(self, record):
        if any(not value >> record.stream & 1 for value in self.enable.values):
            record.maybe_disabled = True
        record.timeouts |= self.timeouts[record.stream].values

    def update_acquires(self, edge):
        for record in self.acquires:
            self.note_registers(record)
            if record.complete_edge is None:
                certain = self.surely_reached(record.stream, record.epoch)
                if certain is not None:
                    record.complete_edge = max(certain, record.edge)
                    record.complete_time = self.core_time
                    tin_edges = self.events["tin"]
                    record.completed_by_token = certain >= record.edge and certain == edge and edge in tin_edges[-1:]
                    if record.completed_by_token and not record.maybe_disabled:
                        self.latency_claims.append(record)

    def grant(self, edge, fields):
        number, timeout, wait = fields["id"], fields["timeout"], fields["wait"]
        offer = edge - wait
        self.grant_offers.append((offer, edge, number))
        matches = [record for record in self.acquires if record.number == number and record.edge < edge]
        if not matches:
            raise Mismatch(f"grant of id {number} with no such acquire waiting")
        record = matches[0]
        self.acquires.remove(record)
        record.grant_offer = offer
        if timeout:
            nonzero = [value for value in record.timeouts if value]
            if not nonzero:
                raise Mismatch(f"grant of id {number} with the timeout status on stream {record.stream}, whose timeout is 0")
            waited = edge - record.edge
            if waited < 16 * min(nonzero):
                raise Mismatch(f"grant of id {number} by timeout after {waited} cycles, the timeout is {16 * min(nonzero)}")
            if (record.complete_edge is not None and not record.maybe_disabled
                    and record.complete_edge + GRANT_LATENCY_CYCLES < offer):
                raise Mismatch(f"grant of id {number} with the timeout status, though the acquire was complete "
                               f"{offer - record.complete_edge} cycles earlier")
            self.timeout_grants += 1
            self.timeout_history.append((edge, self.timeout_grants))
        elif not record.maybe_disabled and not self.possibly_reached_all(record):
            raise Mismatch(f"grant of id {number} (stream {record.stream} epoch {record.epoch}) before every quad "
                           f"reached its epoch")

    def possibly_reached_all(self, record):
        return all(self.possibly_reached(quad, record.stream, record.epoch) for quad in range(QUADS))

    # registers
    def register(self, address):
        if address == STREAM_ENABLE:
            return self.enable
        if STREAM_TIMEOUT <= address < STREAM_TIMEOUT + 4 * STREAMS and address % 4 == 0:
            return self.timeouts[(address - STREAM_TIMEOUT) // 4]
        return None

    @staticmethod
    def listed(address):
        return (address in (STREAM_ENABLE, QUAD_ID, LINK_STATUS, LINK_CRC_ERRORS, LINK_REPLAYS, ACQUIRE_TIMEOUTS)
                or (STREAM_TIMEOUT <= address < STREAM_TIMEOUT + 4 * STREAMS and address % 4 == 0))

    @staticmethod
    def merge(old, data, strobe):
        value = old
        for byte in range(2):
            if strobe >> byte & 1:
                mask = 0xFF << (8 * byte)
                value = (value & ~mask) | (data & mask)
        return value

    def apply_possible(self, write):
        register = self.register(write["addr"])
        if register is not None:
            register.values |= {self.merge(old, write["data"], write["strb"]) for old in register.values}
            self.registers_changed()

    def registers_changed(self):
        for read in self.axi_reads:
            register = self.register(read["addr"])
            if register is not None:
                read["values"] |= register.values
        for record in self.acquires:
            self.note_registers(record)

    def axi_edge_records(self, edge, time, records):
        for group, fields in records:
            if group == "reset" and self.axi.sample(edge, fields["n"]) == "assert":
                self.axi_addresses.clear()
                self.axi_data.clear()
                self.axi_writes.clear()
                self.axi_reads.clear()

        for group, fields in records:
            if group == "reset":
                continue
            self.transfers += 1
            if self.axi.settling(edge):
                continue
            if self.axi.blocked(edge):
                raise Mismatch(f"AXI {group} transfer while the register port is in reset")
            if group == "aw":
                self.axi_addresses.append(fields["addr"])
            elif group == "w":
                self.axi_data.append((fields["data"], fields["strb"]))
            elif group == "ar":
                register = self.register(fields["addr"])
                self.axi_reads.append({"addr": fields["addr"], "timeouts": self.timeout_grants, "edge": self.core_edge,
                                       "values": set(register.values) if register is not None else set()})
            elif group == "b":
                self.write_response(fields["resp"])
            elif group == "r":
                self.read_response(fields["data"], fields["resp"])
            if self.axi_addresses and self.axi_data:
                address = self.axi_addresses.popleft()
                data, strobe = self.axi_data.popleft()
                write = {"addr": address, "data": data, "strb": strobe, "resets": len(self.events["reset"])}
                self.axi_writes.append(write)
                self.apply_possible(write)

    def write_response(self, resp):
        if not self.axi_writes:
            raise Mismatch("AXI write response with no write in progress")
        write = self.axi_writes.popleft()
        # a write to a read-only register answers SLVERR, with any strobe, and changes nothing
        expected = RESP_OKAY if self.listed(write["addr"]) and write["addr"] not in READ_ONLY else RESP_SLVERR
        if resp != expected:
            raise Mismatch(f"AXI write of {write['addr']:#04x} answers {resp}, expected {expected}")
        register = self.register(write["addr"])
        if register is not None:
            # a core reset after the register changed clears it again, so both values remain possible
            changed = {self.merge(old, write["data"], write["strb"]) for old in register.values}
            if len(self.events["reset"]) != write["resets"]:
                register.values |= changed
            else:
                register.values = changed
            self.registers_changed()

    def read_response(self, data, resp):
        if not self.axi_reads:
            raise Mismatch("AXI read data with no read in progress")
        read = self.axi_reads.popleft()
        address = read["addr"]
        if not self.listed(address):
            if resp != RESP_SLVERR:
                raise Mismatch(f"AXI read of unlisted {address:#04x} answers {resp}, not SLVERR")
            return
        if resp != RESP_OKAY:
            raise Mismatch(f"AXI read of {address:#04x} answers {resp}")
        if data >> 16:
            raise Mismatch(f"AXI read of {address:#04x} gives {data:#x}, bits 31:16 are not 0")

        register = self.register(address)
        if register is not None:
            if data not in read["values"]:
                raise Mismatch(f"AXI read of {address:#04x} gives {data:#06x}, expected one of "
                               f"{sorted(hex(value) for value in read['values'])}")
        elif address == QUAD_ID:
            if data != self.quad_id:
                raise Mismatch(f"QUAD_ID reads {data}, cfg_quad_id is {self.quad_id}")
        elif address == LINK_STATUS:
            if data > 1:
                raise Mismatch(f"LINK_STATUS reads {data:#x}")
        elif address == LINK_CRC_ERRORS:
            if data > self.crc_errors % 65536 and self.crc_errors < 65536:
                raise Mismatch(f"LINK_CRC_ERRORS reads {data}, only {self.crc_errors} flits with a bad CRC arrived "
                               f"since the link reset")
        elif address == ACQUIRE_TIMEOUTS:
            # the count holds at 0xFFFF until a core reset
            possible = {min(count, ACQUIRE_TIMEOUTS_TOP) for edge, count in self.timeout_history if edge >= read["edge"]}
            possible.add(min(read["timeouts"], ACQUIRE_TIMEOUTS_TOP))
            if any(edge >= read["edge"] - RESET_EFFECT_EDGES for edge in self.events["reset"]):
                possible.add(0)
            if data not in possible:
                raise Mismatch(f"ACQUIRE_TIMEOUTS reads {data}, expected one of {sorted(possible)}")

    # die link
    def link_reset_from(self, time):
        self.link_reset_until = max(self.link_reset_until, time + (RESET_EFFECT_EDGES + 1) * DL_PERIOD_NS)
        self.exchange_seen = False
        self.crc_errors = 0

    def dl_edge_records(self, edge, time, records):
        for group, fields in records:
            if group == "reset":
                if self.link.sample(edge, fields["n"]) == "assert":
                    self.link_reset_from(time)
        link_low = self.link.low or self.core.low

        for group, fields in records:
            if group == "reset":
                continue
            self.transfers += 1
            flit = decode_flit(fields["flit"])
            if group == "dlrx":
                self.receive(time, flit, link_low)
            elif group == "dltx":
                self.transmit(time, flit, link_low)

    def receive(self, time, flit, link_low):
        if flit["good"] and flit["kind"] == KIND_TOKEN:
            self.dl_token_times.append(time)
            self.dl_candidates.add((flit["quad"], flit["stream"], flit["epoch"]))
        if link_low:
            return
        if not flit["good"]:
            if time > self.link_reset_until:
                self.crc_errors += 1
            return
        if flit["kind"] in (KIND_REQUEST, KIND_REPLY):
            self.exchange_seen = True

    def transmit(self, time, flit, link_low):
        if time <= self.link_reset_until:
            return
        if link_low:
            raise Mismatch("dl_tx_valid while the link domain is in reset")
        if not flit["good"]:
            raise Mismatch("flit sent with a bad CRC")
        if flit["kind"] not in (KIND_IDLE, KIND_TOKEN, KIND_NACK, KIND_REQUEST, KIND_REPLY):
            raise Mismatch(f"flit sent with undefined kind {flit['kind']}")
        if flit["reserved"]:
            raise Mismatch("flit sent with reserved bits 28:24 set")
        if not self.exchange_seen and flit["kind"] != KIND_REQUEST:
            raise Mismatch(f"flit of kind {flit['kind']} sent after a link reset before any exchange arrived")
        if flit["kind"] != KIND_TOKEN:
            if flit["quad"] or flit["stream"] or flit["epoch"]:
                raise Mismatch(f"flit of kind {flit['kind']} carries a token field")
            return

        sequence, payload = flit["seq"], (flit["quad"], flit["stream"], flit["epoch"])
        if flit["quad"] != self.quad_id:
            raise Mismatch(f"token flit {sequence} carries quad {flit['quad']}, this quad is {self.quad_id}")
        new = self.tx_newest is None or 0 < (sequence - self.tx_newest) % 256 < 128
        if not new:
            if self.tx_tokens.get(sequence, payload) != payload:
                raise Mismatch(f"token flit {sequence} sent again with {payload}, first sent with {self.tx_tokens[sequence]}")
            return
        if self.tx_newest is not None and sequence != (self.tx_newest + 1) % 256:
            raise Mismatch(f"token flit {sequence} sent after {self.tx_newest}, skipping numbers")
        stream, epoch = flit["stream"], flit["epoch"]
        if not self.join_possible(stream, epoch):
            raise Mismatch(f"token flit {sequence} stream {stream} epoch {epoch} is no serial minimum of releases that "
                           f"can have completed in all four slices")
        previous = self.tx_last_new.get(stream)
        if previous is not None and not strictly_later(epoch, previous):
            raise Mismatch(f"die link token of stream {stream} goes from epoch {previous} to {epoch}, not later")
        self.tx_last_new[stream] = epoch
        self.tx_tokens[sequence] = payload
        self.tx_newest = sequence

    # checks that need the whole trace
    def busy(self, record, start, end):
        for group in ("acq", "tin", "tout", "wbk", "reset"):
            edges = self.events[group]
            low = bisect.bisect_left(edges, start - 4)
            high = bisect.bisect_right(edges, end + 4)
            found = edges[low:high]
            if group == "tin":
                found = [edge for edge in found if edge != start]
            if found:
                return True
        own = record.grant_offer
        for offer, transfer, number in self.grant_offers:
            if offer != own and offer <= end and transfer >= start - 4:
                return True
        low = bisect.bisect_left(self.dl_token_times, record.complete_time - 8.0)
        return low < len(self.dl_token_times) and self.dl_token_times[low] <= record.complete_time + 12.0

    def queue_check(self):
        """An acquire leaves the queue when its grant is loaded, which is at most one edge before the grant is seen.

        Another acquire waits at edge t when it was accepted before t and leaves after t, where it leaves one edge
        before its grant is offered or at its cancelling reset. Counted over sorted edges, so that a run of many
        thousand acquires is judged in n log n."""
        accepted = []
        leaving = []
        for other in self.all_acquires:
            leave = float("inf")
            if other.grant_offer is not None:
                leave = other.grant_offer - 1
            if other.cancelled is not None:
                leave = min(leave, other.cancelled)
            if leave > other.edge:
                accepted.append(other.edge)
                leaving.append(leave)
        accepted.sort()
        leaving.sort()
        for record in self.all_acquires:
            waiting = bisect.bisect_left(accepted, record.edge) - bisect.bisect_right(leaving, record.edge)
            if waiting >= 16:
                raise Mismatch(f"acquire id {record.number} accepted at core edge {record.edge} with 16 acquires waiting")

    def finish(self):
        self.queue_check()
        judged = 0
        for record in self.latency_claims:
            start = record.complete_edge
            end = start + GRANT_LATENCY_CYCLES
            if end + 4 > self.core_edge or self.busy(record, start, end):
                continue
            judged += 1
            offer = record.grant_offer
            if offer is None or offer > end:
                raise Mismatch(f"acquire id {record.number} complete at core edge {start} by a tkn_in token, "
                               f"not granted within {GRANT_LATENCY_CYCLES} cycles without contention")
        return f"{self.transfers} transfers, {judged} grant latencies judged"
