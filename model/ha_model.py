from dataclasses import dataclass, field

ACCEPT, PARK, NACK = 0, 1, 2
TRACKER_FULL, NODES_FULL, WQ_BUSY, LINES_FULL, MALFORMED, CONFLICT = 1, 2, 3, 4, 5, 6
READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE = 0, 1, 2

ENTRIES = 24
LINES = 32
NODES = 256
ID_VALUE = 0x48410001
CTRL_RESET = 0x100

# a line returns to its pool, status reaches the CSR block and configuration reaches the
# slices some cycles after the event at the ports, so the model allows these many cycles
LINE_RETURN = 16
STATUS_DELAY = 8
CONFIG_DELAY = 12

# a reset is in effect at the ports from a few cycles after rst_n falls until a few after it rises
RESET_SETTLE = 5

# A1: woken heads granted in a row before a waiting new request wins
WAKES_BEFORE_NEW = 4


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def parity(value, low, high):
    return bin(field_of(value, low, high - low + 1)).count("1") & 1


def slice_of(addr):
    even = 0
    odd = 0
    for index in range(0, 46, 2):
        even ^= (addr >> index) & 1
        odd ^= (addr >> (index + 1)) & 1
    return odd << 1 | even


def malformed(word, agent_id):
    if field_of(word, 102, 3) != agent_id:
        return True
    if parity(word, 0, 55) != field_of(word, 105, 1):
        return True
    if parity(word, 56, 104) != field_of(word, 106, 1):
        return True
    if field_of(word, 107, 5) != 0:
        return True
    return field_of(word, 0, 4) > CLEAN_UNIQUE


@dataclass
class Read:
    addr: int
    tag: int
    attr: int
    cycle: int
    beats: dict = field(default_factory=dict)
    beat_edges: dict = field(default_factory=dict)
    request: object = None
    stale: bool = False

    def complete(self):
        return len(self.beats) == 2

    def complete_edge(self):
        return max(self.beat_edges.values()) if self.complete() else None


@dataclass
class Request:
    word: int
    cycle: int
    bad_choices: tuple
    opcode: int = 0
    requester: int = 0
    txn_id: int = 0
    ack_count: int = 0
    attr: int = 0
    addr: int = 0
    slice: int = 0
    data_op: bool = False
    state: str = "sent"
    header_edge: int = None
    park_edge: int = None
    final_edge: int = None
    entry: int = None
    acks: int = 0
    forward: bool = False
    forward_data: tuple = None
    read: Read = None
    early: bool = False
    early_done: bool = False

    def __post_init__(self):
        self.opcode = field_of(self.word, 0, 4)
        self.requester = field_of(self.word, 4, 11)
        self.txn_id = field_of(self.word, 15, 16)
        self.ack_count = field_of(self.word, 31, 5)
        self.attr = field_of(self.word, 40, 16)
        self.addr = field_of(self.word, 56, 46)
        self.slice = slice_of(self.addr)
        self.data_op = self.opcode in (READ_SHARED, READ_UNIQUE) and not all(self.bad_choices)

    @property
    def key(self):
        return (self.requester, self.txn_id)

    def final(self):
        return self.state in ("done", "nacked", "aborted")

    def complete(self):
        if self.acks != self.ack_count:
            return False
        if not self.data_op:
            return True
        if self.forward:
            return self.forward_data is not None
        return self.read is not None and self.read.complete()

    def line_free_edge(self):
        if not self.data_op:
            return self.final_edge
        if self.read is None or not self.read.complete() or self.final_edge is None:
            return 1 << 40
        return max(self.final_edge, self.read.complete_edge())


class Model:
    def __init__(self, a1=False):
        self.a1 = a1
        self.errors = []
        self.checks = 0
        self.requests = {}
        self.live = []
        self.reads = []
        self.unassigned = []
        self.outstanding = {}
        self.epoch = None
        self.in_reset = True
        self.reset_fall = 0
        self.reset_rise = None
        self.ctrl = CTRL_RESET
        self.ctrl_before = CTRL_RESET
        self.ctrl_edge = -1000
        self.line_entry = {}
        self.forward_first = {}
        self.open_line = None
        self.nack_edges = []
        self.full_nack_edges = {slice: [] for slice in range(4)}
        self.slice_nack_edges = {slice: [] for slice in range(4)}
        self.sticky_clear_edge = {slice: -1000 for slice in range(4)}
        self.wq_full_nack_edges = {slice: [] for slice in range(4)}
        self.wq_sticky_clear_edge = {slice: -1000 for slice in range(4)}
        self.last_new = {slice: None for slice in range(4)}
        self.heads_since = {slice: 0 for slice in range(4)}
        self.drop_edges = []
        self.wake_edge = {slice: -1000 for slice in range(4)}
        self.cycle = 0
        self.counts = {"requests": 0, "headers": 0, "lines": 0, "reads": 0, "beats": 0, "snoops": 0, "csr": 0}

    def error(self, text):
        self.errors.append(f"cycle {self.cycle}: {text}")

    def check(self, condition, text):
        self.checks += 1
        if not condition:
            self.error(text)

    def run(self, lines):
        for line in lines:
            words = line.split()
            if len(words) < 3 or words[0] != "LOG":
                continue
            cycle = int(words[1])
            if cycle > self.cycle:
                self.cycle = cycle
                self.track_wakes()
            handler = getattr(self, "on_" + words[2].lower(), None)
            if handler is None:
                self.error(f"unknown log line {line!r}")
                continue
            handler(cycle, *words[3:])
        self.finish()
        return self.errors

    # reset and configuration

    def on_rst(self, cycle, level):
        if level == "0":
            self.in_reset = True
            self.reset_fall = cycle
            for request in self.live:
                if not request.final():
                    request.state = "aborted"
                    request.final_edge = cycle
            for read in self.reads:
                if not read.complete():
                    read.stale = True
            self.live = []
            self.unassigned = []
            self.outstanding = {}
            self.line_entry = {}
            self.forward_first = {}
            self.open_line = None
            if self.epoch is not None:
                self.epoch ^= 1
            self.ctrl = CTRL_RESET
            self.ctrl_before = CTRL_RESET
            self.nack_edges = []
            self.drop_edges = []
            for slice in range(4):
                self.full_nack_edges[slice] = []
                self.slice_nack_edges[slice] = []
                self.sticky_clear_edge[slice] = -1000
                self.wq_full_nack_edges[slice] = []
                self.wq_sticky_clear_edge[slice] = -1000
                self.last_new[slice] = None
                self.heads_since[slice] = 0
        else:
            self.in_reset = False
            self.reset_rise = cycle

    def see_epoch(self, value, where):
        if self.epoch is None:
            self.epoch = value
        self.check(value == self.epoch, f"{where} epoch {value}, current {self.epoch}")

    def agent_choices(self, cycle):
        if cycle - self.ctrl_edge <= CONFIG_DELAY:
            return {self.ctrl & 7, self.ctrl_before & 7}
        return {self.ctrl & 7}

    def park_choices(self, request):
        if request.cycle - self.ctrl_edge <= CONFIG_DELAY:
            return {self.ctrl >> 8 & 1, self.ctrl_before >> 8 & 1}
        return {self.ctrl >> 8 & 1}

    # requests and decisions

    def on_req(self, cycle, word):
        self.counts["requests"] += 1
        self.check(not self.in_reset, "request taken in reset")
        word = int(word, 16)
        choices = tuple(sorted({malformed(word, agent) for agent in self.agent_choices(cycle)}))
        request = Request(word, cycle, choices)
        self.check(request.key not in self.requests or self.requests[request.key].final(), f"request {request.key} reused while live")
        self.requests[request.key] = request
        self.live.append(request)

    def others(self, request):
        for other in self.live:
            if other is request or other.slice != request.slice or other.state == "aborted":
                continue
            if other.state == "nacked" or all(other.bad_choices):
                continue
            if other.state == "sent" and other.cycle >= request.cycle:
                continue
            if other.state == "done" and other.line_free_edge() < request.cycle - LINE_RETURN:
                continue
            yield other

    def decisions(self, request):
        """The (kind, cause) pairs that the specification allows for this request's first header."""
        allowed = set()
        if any(request.bad_choices):
            allowed.add((NACK, MALFORMED))
        if all(request.bad_choices):
            return allowed
        edge = request.cycle
        busy_owner = {other.addr for other in self.live if other.state == "accepted" and not other.complete()}
        entries_low = entries_high = lines_low = lines_high = nodes_low = nodes_high = 0
        busy = False
        free = True
        for other in self.others(request):
            holds_entry = other.state == "accepted" and other.header_edge <= edge and not other.complete()
            if other.addr == request.addr:
                if holds_entry or (other.state == "parked" and other.park_edge <= edge):
                    busy = True
                if other.state != "done" or other.final_edge >= edge:
                    free = False
            if holds_entry:
                entries_low += 1
                nodes_low += 1
            if other.state == "parked" and other.park_edge <= edge and other.addr in busy_owner:
                nodes_low += 1
            if other.data_op and other.state in ("accepted", "done") and other.header_edge is not None \
                    and other.header_edge <= edge and not (other.read is not None and other.read.complete()):
                lines_low += 1
            if other.state != "done" or other.final_edge >= edge:
                entries_high += 1
            if other.data_op:
                lines_high += 1
            nodes_high += 2
        if not free:
            for park_en in self.park_choices(request):
                if not park_en:
                    allowed.add((NACK, CONFLICT))
                else:
                    if nodes_high >= NODES:
                        allowed.add((NACK, NODES_FULL))
                    if self.wake_edge[request.slice] >= edge:
                        allowed.add((NACK, WQ_BUSY))
                    if nodes_low < NODES:
                        allowed.add((PARK, 0))
        if not busy:
            if entries_high >= ENTRIES:
                allowed.add((NACK, TRACKER_FULL))
            if entries_low < ENTRIES:
                if request.data_op and lines_high >= LINES:
                    allowed.add((NACK, LINES_FULL))
                if not (request.data_op and lines_low >= LINES):
                    if nodes_high >= NODES:
                        allowed.add((NACK, NODES_FULL))
                    if nodes_low < NODES:
                        allowed.add((ACCEPT, 0))
        return allowed

    def track_wakes(self):
        busy_owner = {request.addr for request in self.live if request.state == "accepted" and not request.complete()}
        for request in self.live:
            waiting = request.state == "parked" or (request.state == "sent" and request.addr in self.line_entry)
            if waiting and request.addr not in busy_owner:
                self.wake_edge[request.slice] = self.cycle

    def on_rsp(self, cycle, header):
        self.counts["headers"] += 1
        header = int(header, 16)
        kind = field_of(header, 0, 2)
        cause = field_of(header, 2, 3)
        tid = field_of(header, 5, 8)
        key = (field_of(header, 14, 11), field_of(header, 25, 16))
        request = self.requests.get(key)
        if request is None or request.state == "aborted":
            self.error(f"header {header:011x} names no request")
            return
        self.see_epoch(field_of(header, 13, 1), f"request {key} header")
        self.check(kind != 3, f"request {key} reserved header kind")
        self.check(tid >> 6 == request.slice, f"request {key} header slice {tid >> 6}, address hashes to {request.slice}")
        self.check(kind == NACK or cause == 0, f"request {key} cause {cause} on kind {kind}")
        if request.state == "sent":
            if self.a1:
                self.take_turn(request)
            allowed = self.decisions(request)
            self.check((kind, cause if kind == NACK else 0) in allowed,
                       f"request {key} decision kind {kind} cause {cause}, allowed {sorted(allowed)}")
            if kind == NACK:
                self.check(not request.early, f"request {key} NACKed after its data left")
                self.check(tid == request.slice << 6, f"request {key} NACK tid {tid:02x}")
                request.state = "nacked"
                request.final_edge = cycle
                self.nack_edges.append(cycle)
                self.slice_nack_edges[request.slice].append(cycle)
                if cause == TRACKER_FULL:
                    self.full_nack_edges[request.slice].append(cycle)
                if self.a1 and self.nodes_in_use(request) >= NODES:
                    self.wq_full_nack_edges[request.slice].append(cycle)
            elif kind == PARK:
                self.check(self.line_entry.get(request.addr) == tid & 63, f"request {key} parked on entry {tid & 63}, not the line's")
                self.check(not request.early or request.entry == tid & 63, f"request {key} data tid differs from its park entry")
                request.state = "parked"
                request.park_edge = cycle
                request.entry = tid & 63
            elif kind == ACCEPT:
                self.accept(request, tid & 63)
        elif request.state == "parked":
            self.check(kind == ACCEPT and tid & 63 == request.entry, f"parked request {key} got kind {kind} tid {tid:02x}")
            self.heads_since[request.slice] += 1
            for other in self.live:
                if other is not request and other.addr == request.addr and other.state == "parked" and other.park_edge < request.park_edge:
                    self.error(f"request {key} woken ahead of request {other.key} parked earlier")
            self.accept(request, tid & 63)
        else:
            self.error(f"request {key} got a header in state {request.state}")

    def take_turn(self, request):
        """A1: headers of one slice leave in grant order. A request transferred at the edge after
        the previous new request of its slice waits from that request's grant on, so at most
        WAKES_BEFORE_NEW woken heads may come between their headers."""
        previous = self.last_new[request.slice]
        if previous is not None and request.cycle <= previous.cycle + 1:
            self.check(self.heads_since[request.slice] <= WAKES_BEFORE_NEW,
                       f"request {request.key} granted after {self.heads_since[request.slice]} woken heads in a row")
        self.last_new[request.slice] = request
        self.heads_since[request.slice] = 0

    def nodes_in_use(self, request):
        """Wait-queue nodes of the request's slice certainly in use when it was decided: a tail
        node for each entry whose transaction is incomplete, and a node for each request parked
        behind such an entry. Everything counted was decided before, since the slice's headers
        leave in decision order."""
        busy_owner = {other.addr for other in self.live if other.state == "accepted" and not other.complete()}
        count = 0
        for other in self.live:
            if other is request or other.slice != request.slice:
                continue
            if other.state == "accepted" and other.header_edge < self.cycle and not other.complete():
                count += 1
            elif other.state == "parked" and other.park_edge < self.cycle and other.addr in busy_owner:
                count += 1
        return count

    def accept(self, request, entry):
        for other in self.live:
            if other is request or other.state != "accepted" or other.slice != request.slice:
                continue
            if other.addr == request.addr and not other.complete():
                self.error(f"request {request.key} accepted while {other.key} holds its line")
            if other.entry == entry and not other.complete():
                self.error(f"request {request.key} accepted on entry {entry} held by {other.key}")
            if request.early and other.addr == request.addr:
                self.error(f"request {request.key} data ahead of {other.key} accepted earlier on its line")
        if request.early:
            self.check(request.entry == entry, f"request {request.key} data tid entry {request.entry}, accepted on {entry}")
        request.state = "done" if request.early_done else "accepted"
        request.entry = entry
        request.header_edge = self.cycle
        self.line_entry[request.addr] = entry
        if request.data_op and request.read is None:
            self.take_read(request)

    def take_read(self, request):
        for read in self.unassigned:
            if read.addr == request.addr:
                self.unassigned.remove(read)
                self.assign(request, read)
                return

    def assign(self, request, read):
        request.read = read
        read.request = request
        self.check(read.attr == request.attr, f"memory read attr {read.attr:04x}, request {request.key} has {request.attr:04x}")

    # data responses

    def on_dat(self, cycle, header, data):
        self.counts["lines"] += 1
        header = int(header, 16)
        data = int(data, 16)
        tid = field_of(header, 0, 8)
        key = (field_of(header, 9, 11), field_of(header, 20, 16))
        source = field_of(header, 36, 1)
        beat = field_of(header, 37, 1)
        nodata = field_of(header, 38, 1)
        request = self.requests.get(key)
        if request is None or request.state == "aborted":
            self.error(f"data header {header:010x} names no request")
            return
        self.see_epoch(field_of(header, 8, 1), f"request {key} data header")
        if self.open_line is not None:
            self.check(request is self.open_line and beat == 1 and not nodata, f"data of {key} between the beats of {self.open_line.key}")
        else:
            self.check(beat == 0, f"request {key} data starts with beat 1")
        if request.state in ("sent", "parked") and request.ack_count == 0 and not request.early_done:
            if not request.early:
                request.early = True
                request.entry = tid & 63
                if request.data_op and request.read is None:
                    self.take_read(request)
        elif request.state != "accepted":
            self.error(f"data for request {key} in state {request.state}")
            return
        self.check(tid == (request.slice << 6 | request.entry), f"request {key} data tid {tid:02x}")
        self.check(nodata == (not request.data_op), f"request {key} nodata {nodata} for opcode {request.opcode}")
        if beat == 0:
            self.check(request.complete(), f"request {key} data before its acks ({request.acks} of {request.ack_count}) or its source data")
            for other in self.live:
                if other is not request and other.addr == request.addr and other.state == "accepted" \
                        and (request.early or other.header_edge < request.header_edge):
                    self.error(f"request {key} data ahead of {other.key} accepted earlier on its line")
        if nodata:
            self.check(data == 0, f"request {key} nodata response carries data")
            self.check(source == 0, f"request {key} nodata response has source {source}")
        else:
            self.check(source == int(request.forward), f"request {key} source {source}, forward {request.forward}")
            if request.forward:
                expected = request.forward_data[beat] if request.forward_data else None
            else:
                expected = request.read.beats.get(beat) if request.read else None
            self.check(expected is not None and data == expected,
                       f"request {key} beat {beat} data {data & 0xFFFFFFFF:08x}.., expected "
                       + (f"{expected & 0xFFFFFFFF:08x}.." if expected is not None else "no data"))
        if nodata or beat:
            self.open_line = None
            if request.early and request.state != "accepted":
                request.early_done = True
            else:
                request.state = "done"
            request.final_edge = cycle
        else:
            self.open_line = request

    # snoops and conflict acks

    def on_snp(self, cycle, header, data):
        self.counts["snoops"] += 1
        header = int(header, 16)
        data = int(data, 16)
        tid = field_of(header, 0, 8)
        epoch = field_of(header, 8, 1)
        forward = field_of(header, 9, 1)
        beat = field_of(header, 10, 1)
        self.check(not self.in_reset, "snoop taken in reset")

        # a transfer from before the last reset is dropped at the intake
        if self.epoch is not None and epoch != self.epoch:
            self.drop_edges.append(cycle)
            return
        if forward and beat == 0:
            self.forward_first[tid] = data
            return
        first = self.forward_first.pop(tid, None) if forward else None
        owner = None
        for request in self.live:
            if request.state == "accepted" and request.slice == tid >> 6 and request.entry == tid & 63 and not request.complete():
                owner = request
        if owner is None or owner.acks >= owner.ack_count:
            return
        owner.acks += 1
        if forward:
            owner.forward = True
            if owner.data_op and first is not None:
                owner.forward_data = (first, data)

    # memory

    def on_mrq(self, cycle, addr, tag, attr):
        self.counts["reads"] += 1
        read = Read(int(addr, 16), int(tag, 16), int(attr, 16), cycle)
        self.reads.append(read)
        self.check(field_of(read.tag, 5, 2) == slice_of(read.addr), f"memory tag {read.tag:02x} for slice {slice_of(read.addr)}")
        self.see_epoch(read.tag >> 7, "memory tag")
        line = read.tag & 127
        self.check(line not in self.outstanding, f"memory read on line {line:02x} before its last read completed")
        self.outstanding[line] = read
        for request in self.live:
            if request.addr == read.addr and request.data_op and request.read is None and request.state in ("accepted", "done"):
                self.assign(request, read)
                return
        waiting = sum(1 for other in self.unassigned if other.addr == read.addr)
        candidates = sum(1 for request in self.live
                         if request.addr == read.addr and request.data_op and request.read is None and request.state in ("sent", "parked"))
        self.check(waiting < candidates, f"memory read of {read.addr:012x} with no request to serve")
        self.unassigned.append(read)

    def on_mdt(self, cycle, tag, beat, data):
        self.counts["beats"] += 1
        tag = int(tag, 16)
        beat = int(beat, 16)
        data = int(data, 16)
        if self.in_reset or (self.reset_rise is not None and cycle <= self.reset_rise + RESET_SETTLE):
            return
        line = tag & 127
        read = self.outstanding.get(line)
        epoch = self.epoch
        if epoch is None:
            dropped = read is None
        else:
            dropped = (tag >> 7) != epoch or read is None
        if not dropped and beat in read.beats:
            dropped = True
        if dropped:
            self.drop_edges.append(cycle)
            return
        read.beats[beat] = data
        read.beat_edges[beat] = cycle
        if read.complete():
            del self.outstanding[line]

    # csr block

    def on_axw(self, cycle, addr, data, strobe, response, data_edge):
        self.counts["csr"] += 1
        addr = int(addr, 16) & 0xFFC
        data = int(data, 16)
        strobe = int(strobe, 16)
        response = int(response, 16)
        mapped = addr <= 0x1C
        self.check(response == (0 if mapped else 2), f"write of {addr:03x} response {response}")
        if addr == 0x004:
            value = self.ctrl
            if strobe & 1:
                value = (value & ~0x7) | (data & 0x7)
            if strobe & 2:
                value = (value & ~0x100) | (data & 0x100)
            self.ctrl_before = self.ctrl
            self.ctrl = value
            self.ctrl_edge = int(data_edge)
        if addr == 0x014 and strobe & 1:
            for slice in range(4):
                if data >> slice & 1:
                    self.sticky_clear_edge[slice] = int(data_edge)
                if self.a1 and data >> (4 + slice) & 1:
                    self.wq_sticky_clear_edge[slice] = int(data_edge)

    def occupancy(self, slice, edge):
        busy_owner = {request.addr for request in self.live if request.state == "accepted" and not request.complete()}
        entries_low = entries_high = parked_low = parked_high = 0
        for request in self.live:
            if request.slice != slice or request.state in ("aborted", "nacked") or all(request.bad_choices):
                continue
            if request.state == "accepted" and request.header_edge <= edge - STATUS_DELAY and not request.complete():
                entries_low += 1
            if request.state in ("sent", "parked", "accepted") or (request.final_edge or 0) >= edge - STATUS_DELAY:
                entries_high += 1
            if request.state == "parked" and request.park_edge <= edge - STATUS_DELAY and request.addr in busy_owner:
                parked_low += 1
            if request.state in ("sent", "parked"):
                parked_high += 1
        return (entries_low, entries_high), (entries_low + parked_low, entries_high + parked_high)

    def on_axr(self, cycle, addr, data, response, address_edge):
        self.counts["csr"] += 1
        addr = int(addr, 16) & 0xFFC
        data = int(data, 16)
        response = int(response, 16)
        address_edge = int(address_edge)
        mapped = addr <= 0x1C
        self.check(response == (0 if mapped else 2), f"read of {addr:03x} response {response}")
        if not mapped:
            self.check(data == 0, f"unmapped read of {addr:03x} gave {data:08x}")
        elif addr == 0x000:
            self.check(data == ID_VALUE, f"ID read {data:08x}")
        elif addr == 0x004:
            self.check(data == self.ctrl, f"CTRL read {data:08x}, expected {self.ctrl:08x}")
        elif addr == 0x008:
            for slice in range(4):
                low, high = self.occupancy(slice, address_edge)[0]
                value = field_of(data, slice * 8, 6)
                self.check(low <= value <= high, f"TRK_OCC slice {slice} {value}, expected {low}..{high}")
            self.check(data & 0xC0C0C0C0 == 0, f"TRK_OCC reserved bits {data:08x}")
        elif addr in (0x00C, 0x010):
            for half in range(2):
                slice = half + (2 if addr == 0x010 else 0)
                low, high = self.occupancy(slice, address_edge)[1]
                value = field_of(data, half * 16, 9)
                self.check(low <= value <= high, f"wait-queue occupancy slice {slice} {value}, expected {low}..{high}")
            self.check(data & 0xFE00FE00 == 0, f"wait-queue occupancy reserved bits {data:08x}")
        elif addr == 0x014:
            self.check(data >> (8 if self.a1 else 4) == 0, f"STICKY reserved bits {data:08x}")
            for slice in range(4):
                cleared = self.sticky_clear_edge[slice]
                must = any(cleared + STATUS_DELAY < edge <= address_edge - STATUS_DELAY for edge in self.full_nack_edges[slice])
                may = any(edge > cleared - STATUS_DELAY for edge in self.slice_nack_edges[slice]) or \
                    any(request.state == "sent" and request.slice == slice for request in self.live)
                bit = data >> slice & 1
                self.check(bit or not must, f"STICKY bit {slice} clear after a tracker-full NACK")
                self.check(not bit or may, f"STICKY bit {slice} set with no NACK in that slice")
            for slice in range(4) if self.a1 else ():
                cleared = self.wq_sticky_clear_edge[slice]
                must = any(cleared + STATUS_DELAY < edge <= address_edge - STATUS_DELAY for edge in self.wq_full_nack_edges[slice])
                may = any(edge > cleared - STATUS_DELAY for edge in self.slice_nack_edges[slice]) or \
                    any(request.state == "sent" and request.slice == slice for request in self.live)
                bit = data >> (4 + slice) & 1
                self.check(bit or not must, f"STICKY bit {4 + slice} clear after a NACK with every wait-queue node in use")
                self.check(not bit or may, f"STICKY bit {4 + slice} set with no NACK in slice {slice}")
        elif addr == 0x018:
            low = sum(1 for edge in self.nack_edges if edge <= address_edge - STATUS_DELAY)
            high = len(self.nack_edges) + sum(1 for request in self.live if request.state == "sent")
            self.check(low <= data <= high, f"NACK_COUNT {data}, expected {low}..{high}")
        elif addr == 0x01C:
            low = sum(1 for edge in self.drop_edges if edge <= address_edge - STATUS_DELAY)
            high = len(self.drop_edges)
            self.check(low <= data <= high, f"DROP_COUNT {data}, expected {low}..{high}")

    def finish(self):
        for request in self.live:
            self.check(request.final(), f"request {request.key} left in state {request.state}")
        for read in self.reads:
            self.check(read.stale or read.request is not None, f"memory read of {read.addr:012x} at {read.cycle} served no request")


def check_log(lines, a1=False):
    model = Model(a1)
    errors = model.run(lines)
    return model, errors
