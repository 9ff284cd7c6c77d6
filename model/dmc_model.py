# Okehampton-DMC reference model

import argparse
import pathlib
import random
import sys

LINE_BEATS = 16
SPARE_ROW_BASE = 0xFF00
POISON_MASK = 0b0000011

KIND_HOST = 0
KIND_COPY_READ = 1
KIND_COPY_WRITE = 2
KIND_REPAIR = 3

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

OLD_ROW = 0
SPARE_ROW = 1


# Address interleave

def interleave(address, bg_hash=False):
    sub = address & 0x3
    bg = (address >> 2) & 0x7
    if bg_hash:
        bg ^= (address >> 13) & 0x7
    line = (address >> 5) & 0x3F
    bank = (address >> 11) & 0x3
    row = (address >> 13) & 0xFFFF
    return {"sub": sub, "bg": bg, "bank": bank, "line": line, "row": row,
            "bank_index": (bg << 2) | bank}


def spare_row(index):
    return SPARE_ROW_BASE | (index & 0xFF)


# SEC-DED (39,32)

def _data_positions():
    positions = []
    position = 1
    while len(positions) < 32:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


DATA_POSITIONS = _data_positions()


def _parity(value):
    return bin(value).count("1") & 1


def _hamming(data):
    check = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            check ^= position
    return check & 0x3F


def secded_encode(data):
    check = _hamming(data)
    overall = _parity(data) ^ _parity(check)
    return (overall << 6) | check


def beat_encode(data, poison=False):
    check = secded_encode(data)
    if poison:
        check ^= POISON_MASK
    return (check << 32) | (data & 0xFFFFFFFF)


def secded_decode(data, check):
    """Return (data, status, syndrome) for one received word."""
    syndrome = _hamming(data) ^ (check & 0x3F)
    parity = _parity(data) ^ _parity(check & 0x7F)
    if parity == 0 and syndrome == 0:
        return data, CLEAN, 0
    if parity == 0:
        return data, UNCORRECTABLE, syndrome

    # A single error at a check position or the parity bit leaves the data alone
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    elif syndrome > 38:
        # Odd parity with a syndrome beyond the code means three or more errors.
        return data, UNCORRECTABLE, syndrome
    return data, CORRECTED, syndrome


def beat_decode(beat):
    return secded_decode(beat & 0xFFFFFFFF, (beat >> 32) & 0x7F)


def line_encode(line_data, poison=False):
    return [beat_encode((line_data >> (32 * k)) & 0xFFFFFFFF, poison)
            for k in range(LINE_BEATS)]


def line_decode(beats):
    data = 0
    worst = CLEAN
    for k, beat in enumerate(beats):
        word, status, _ = beat_decode(beat)
        data |= word << (32 * k)
        worst = max(worst, status)
    return data, worst


# Remap and repair tables

def remap_set(bank, row):
    return (row & 0xFF) ^ ((row >> 8) & 0xFF) ^ (bank & 0x1F)


def repair_set(bank, row):
    return (row & 0x3F) ^ ((row >> 6) & 0x3F) ^ (bank & 0x1F)


def remap_entry(bank, row, spare_index, moved, valid=True):
    tag = ((bank & 0x1F) << 16) | (row & 0xFFFF)
    return (int(valid) << 31) | (int(moved) << 30) | (tag << 9) | ((spare_index & 0xFF) << 1)


def remap_fields(entry):
    return {"valid": bool(entry >> 31), "moved": bool((entry >> 30) & 1),
            "bank": (entry >> 25) & 0x1F, "row": (entry >> 9) & 0xFFFF,
            "spare_index": (entry >> 1) & 0xFF}


def repair_entry(bank, row, valid=True):
    tag = ((bank & 0x1F) << 16) | (row & 0xFFFF)
    return (int(valid) << 27) | (tag << 6)


def repair_fields(entry):
    return {"valid": bool(entry >> 27), "bank": (entry >> 22) & 0x1F, "row": (entry >> 6) & 0xFFFF}


# Copy window outcome

class CopyWindow:
    def __init__(self, bank, row, spare_index, copied=0, issued=0):
        self.bank = bank
        self.row = row
        self.spare_index = spare_index
        self.copied = copied
        self.issued = issued

    def covers(self, bank, row):
        return bank == self.bank and row == self.row

    def behind_copy(self, line):
        """True for a host request that enters after its line's copy read."""
        return self.copied <= line < self.issued

    def route(self, kind, write, line, behind_copy):
        """Return (physical row, waits) for a request in the window's row.

        A host write that arrived after its line's copy read is held until
        copied passes the line, then uses the spare row. Every other request
        between copied and issued uses the old row.
        """
        if kind == KIND_COPY_READ:
            return self.row, False
        if kind == KIND_COPY_WRITE:
            return spare_row(self.spare_index), False
        if kind == KIND_REPAIR:
            return self.row, False
        if line < self.copied:
            return spare_row(self.spare_index), False
        if behind_copy and write:
            return spare_row(self.spare_index), True
        return self.row, False


# Partition

class Request:
    def __init__(self, kind, write, bank, row, line, data=0, poison=False, tag=0):
        self.kind = kind
        self.write = write
        self.bank = bank
        self.row = row
        self.line = line
        self.data = data
        self.poison = poison
        self.tag = tag
        self.behind_copy = False

    def key(self):
        return self.bank, self.row, self.line


class Partition:
    def __init__(self):
        self.memory = {}
        self.cold_start()

    def cold_start(self):
        self.remap = [[0, 0] for _ in range(256)]
        self.repair = [[0, 0] for _ in range(64)]
        self.warm_reset()

    def warm_reset(self):
        self.queue = []
        self.window = None
        self.block = None
        self.ppr_row = None
        self.ready = False
        self.events = []

    # Sparing commands

    def remap_write(self, way, index, entry):
        self.remap[index][way] = entry

    def repair_write(self, way, index, entry):
        self.repair[index][way] = entry

    def window_open(self, bank, row, spare_index, copied=0, issued=0):
        self.window = CopyWindow(bank, row, spare_index, copied, issued)

    def window_close(self):
        self.window = None

    def block_set(self, bank, row):
        self.block = (bank, row)

    def block_clear(self):
        self.block = None

    def rebuild_done(self):
        self.ready = True

    def ppr_run(self, bank, row):
        # Host requests held by the block stay queued through the repair.
        for line in range(64):
            self.memory[(bank, row, line)] = ("junk", True)
        self.events.append(("PPR_DONE", 0))

    # Lookups

    def remap_lookup(self, bank, row):
        for way in range(2):
            fields = remap_fields(self.remap[remap_set(bank, row)][way])
            if fields["valid"] and fields["bank"] == bank and fields["row"] == row:
                return fields
        return None

    def repair_blocked(self, bank, row):
        if self.block == (bank, row):
            return True
        for way in range(2):
            fields = repair_fields(self.repair[repair_set(bank, row)][way])
            if fields["valid"] and (fields["bank"], fields["row"]) == (bank, row):
                return True
        return False

    def route(self, request):
        """Return (physical row, waits) for a queued request."""
        if request.kind == KIND_HOST and self.repair_blocked(request.bank, request.row):
            return request.row, True
        if self.window and self.window.covers(request.bank, request.row):
            return self.window.route(request.kind, request.write, request.line, request.behind_copy)
        entry = self.remap_lookup(request.bank, request.row)
        if entry is None or request.kind == KIND_REPAIR:
            return request.row, False
        if not entry["moved"]:
            raise RuntimeError("copying remap entry without an open window")
        return spare_row(entry["spare_index"]), False

    # Requests

    def accept(self, request):
        if not self.ready:
            raise RuntimeError("request before REBUILD_DONE")
        window = self.window
        if window and window.covers(request.bank, request.row):
            if request.kind == KIND_HOST:
                request.behind_copy = window.behind_copy(request.line)
            elif request.kind == KIND_COPY_READ:
                if request.line != window.issued:
                    raise RuntimeError("copy read out of line order")
                window.issued += 1
                self.events.append(("COPY_READ_ENTERED", request.line))
        self.queue.append(request)

    def eligible(self, position):
        request = self.queue[position]
        _, waits = self.route(request)
        if waits:
            return False
        for older in self.queue[:position]:
            if older.key() != request.key():
                continue
            # Held host requests sit behind controller traffic in line order.
            if request.kind == KIND_COPY_WRITE and older.behind_copy:
                continue
            if request.kind == KIND_REPAIR and older.kind == KIND_HOST and self.repair_blocked(older.bank, older.row):
                continue
            return False
        return True

    def step(self):
        """Issue the oldest eligible request and return its response."""
        for position in range(len(self.queue)):
            if self.eligible(position):
                request = self.queue.pop(position)
                return self.issue(request)
        return None

    def run(self):
        """Issue until nothing queued is eligible. Held requests may remain."""
        responses = []
        response = self.step()
        while response is not None:
            responses.append(response)
            response = self.step()
        return responses

    def issue(self, request):
        physical, _ = self.route(request)
        address = (request.bank, physical, request.line)
        if request.write:
            self.memory[address] = (request.data, request.poison)
            if request.kind == KIND_COPY_WRITE:
                self.window.copied = request.line + 1
                self.events.append(("COPY_LINE_DONE", request.line))
            return {"kind": request.kind, "tag": request.tag, "write": True, "data": 0, "poison": False}
        data, poison = self.memory.get(address, (0, False))
        return {"kind": request.kind, "tag": request.tag, "write": False, "data": data, "poison": poison}


# Sparing controller jobs, run to completion

def spare_job(partition, bank, row, spare_index, lines=64, between=None, after=None):
    """Copy a row into its spare row.

    between(line) may queue host traffic after the line's copy read, and
    after(line, responses) sees every response of that line's step.
    """
    index = remap_set(bank, row)
    partition.remap_write(0, index, remap_entry(bank, row, spare_index, moved=False))
    partition.window_open(bank, row, spare_index)
    for line in range(lines):
        partition.accept(Request(KIND_COPY_READ, False, bank, row, line))
        if between:
            between(line)
        responses = partition.run()
        response = next(r for r in responses if r["kind"] == KIND_COPY_READ)
        partition.accept(Request(KIND_COPY_WRITE, True, bank, row, line, response["data"], response["poison"]))
        responses += partition.run()
        if after:
            after(line, responses)
    if partition.queue:
        raise RuntimeError("requests left behind the copy")
    partition.remap_write(0, index, remap_entry(bank, row, spare_index, moved=True))
    partition.window_close()


def repair_job(partition, bank, row, lines=64):
    partition.repair_write(0, repair_set(bank, row), repair_entry(bank, row))
    partition.block_set(bank, row)
    saved = []
    for line in range(lines):
        partition.accept(Request(KIND_REPAIR, False, bank, row, line))
        saved.append(next(r for r in partition.run() if r["kind"] == KIND_REPAIR))
    partition.ppr_run(bank, row)
    for line, response in enumerate(saved):
        partition.accept(Request(KIND_REPAIR, True, bank, row, line, response["data"], response["poison"]))
        partition.run()
    partition.block_clear()
    partition.repair_write(0, repair_set(bank, row), 0)


# Egress room of one lane

EGRESS_DEPTH = 3
FIRST_SLOT_PARTITIONS = (0, 2)
SECOND_SLOT_PARTITIONS = (1, 3)


class EgressLane:
    """One lane's egress FIFO behind the response bus stages, one ck_core cycle per step.

    A response launched at a ck_half edge is on its bus in its partition's slot and in the bus stage
    one cycle later, and lands in an entry at the end of that cycle. The egress register takes the
    head at every ck_half edge at which it is empty or the host takes its response, and the entry is
    freed at the end of the next cycle. The room for the next edge is decided at the end of the first
    cycle after an edge. count_stages=False leaves the responses in a stage out of the decision.
    """

    def __init__(self, depth=EGRESS_DEPTH, count_stages=True):
        self.depth = depth
        self.count_stages = count_stages
        self.first_slot = True
        self.held = 0
        self.out = False
        self.moved = False
        self.stage = 0
        self.later_stage = 0
        self.launched = frozenset()
        self.room = frozenset()
        self.delivered = 0

    def state(self):
        return (self.first_slot, self.held, self.out, self.moved, self.stage, self.later_stage,
                self.launched, self.room)

    def restore(self, state):
        (self.first_slot, self.held, self.out, self.moved, self.stage, self.later_stage,
         self.launched, self.room) = state

    def budget(self):
        pop = self.moved and self.held > 0
        left = self.held - int(pop)
        held_next = left > 0 or self.stage > 0 or any(p in self.launched for p in FIRST_SLOT_PARTITIONS)
        drain = not self.out and held_next
        budget = self.depth - self.held + int(pop) + int(drain) - len(self.launched)
        if self.count_stages:
            budget -= self.stage
        return budget

    def _land(self):
        self.held += self.stage
        if self.held > self.depth:
            raise OverflowError(f"{self.held} responses for {self.depth} entries")

    def step(self, room=frozenset(), host_ready=True, launches=frozenset()):
        """Advance one ck_core cycle.

        In the first slot, room is the set of partitions given room for the next edge, and must fit
        the budget. In the second slot, host_ready is the host's ready at the edge that ends it, and
        launches the partitions that launch a response to this lane at that edge, from the room.
        """
        if self.first_slot:
            if len(room) > max(self.budget(), 0):
                raise ValueError("room exceeds the budget")
            if self.moved and self.held > 0:
                self.held -= 1
            self.moved = False
            self._land()
            self.room = frozenset(room)
            self.stage = sum(1 for p in FIRST_SLOT_PARTITIONS if p in self.launched)
            self.later_stage = sum(1 for p in SECOND_SLOT_PARTITIONS if p in self.launched)
            self.first_slot = False
            return
        if not launches <= self.room:
            raise ValueError("launch without room")
        self._land()
        if self.out and host_ready:
            self.out = False
            self.delivered += 1
        if not self.out and self.held > 0:
            self.out = True
            self.moved = True
        self.stage = self.later_stage
        self.later_stage = 0
        self.launched = frozenset(launches)
        self.room = frozenset()
        self.first_slot = True


def _subsets(items, most):
    items = sorted(items)
    found = [frozenset()]
    for item in items:
        found += [chosen | {item} for chosen in found if len(chosen) < most]
    return found


def explore_egress(depth=EGRESS_DEPTH, count_stages=True):
    """Visit every reachable state of one lane, over every room, host and launch choice.

    Returns the number of states and the most entries ever held, or raises OverflowError.
    """
    lane = EgressLane(depth, count_stages)
    start = lane.state()
    seen = {start}
    frontier = [start]
    most = 0
    while frontier:
        state = frontier.pop()
        lane.restore(state)
        if lane.first_slot:
            moves = [{"room": room} for room in _subsets(range(4), max(lane.budget(), 0))]
        else:
            moves = [{"host_ready": ready, "launches": launches}
                     for ready in (False, True) for launches in _subsets(lane.room, 4)]
        for move in moves:
            lane.restore(state)
            lane.step(**move)
            most = max(most, lane.held)
            following = lane.state()
            if following not in seen:
                seen.add(following)
                frontier.append(following)
    return len(seen), most


def egress_read_rate(half_cycles=1000, depth=EGRESS_DEPTH, count_stages=True):
    """Responses delivered per 1,000 ck_half cycles with every partition holding a response for the
    lane, the host always ready and the room handed out in turn from a start that moves by one."""
    lane = EgressLane(depth, count_stages)
    start = 0
    for _ in range(half_cycles):
        budget = max(lane.budget(), 0)
        order = [(start + step) % 4 for step in range(4)]
        room = frozenset(order[:budget])
        if len(room) < 4:
            start = (start + 1) % 4
        lane.step(room=room)
        lane.step(host_ready=True, launches=lane.room)
    return lane.delivered * 1000 // half_cycles


# Directed case files

def _hex_file(path, header, rows):
    lines = ["// " + text for text in header] + rows
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(rows)} vectors)")


def secded_rows():
    generator = random.Random(5)
    words = [0x00000000, 0xFFFFFFFF, 0xDEADBEEF, 0x00000001, 0x80000000]
    words += [generator.getrandbits(32) for _ in range(11)]
    rows = []
    for number, word in enumerate(words):
        clean = beat_encode(word)
        cases = [clean, beat_encode(word, poison=True)]
        single = number % 39
        cases.append(clean ^ (1 << single))
        first, second = generator.sample(range(39), 2)
        cases.append(clean ^ (1 << first) ^ (1 << second))
        for beat in cases:
            data, status, syndrome = beat_decode(beat)
            rows.append(f"{beat:010x}{data:08x}{status:01x}{syndrome:02x}")
    return rows


def interleave_rows():
    generator = random.Random(7)
    addresses = [0, 1, 0x1FFFFFFF, 0x0000_2000, 0x0000_E01C]
    addresses += [generator.getrandbits(29) for _ in range(27)]
    rows = []
    for bg_hash in (0, 1):
        for address in addresses:
            fields = interleave(address, bool(bg_hash))
            rows.append(f"{bg_hash:01x}{address:08x}{fields['sub']:01x}{fields['bg']:01x}"
                        f"{fields['bank']:01x}{fields['line']:02x}{fields['row']:04x}")
    return rows


def table_rows():
    generator = random.Random(11)
    rows = []
    for _ in range(24):
        bank = generator.getrandbits(5)
        row = generator.getrandbits(16) & 0xFEFF
        spare = generator.getrandbits(8)
        moved = generator.getrandbits(1)
        rows.append(f"{bank:02x}{row:04x}{spare:02x}{moved:01x}"
                    f"{remap_set(bank, row):02x}{remap_entry(bank, row, spare, moved):08x}"
                    f"{repair_set(bank, row):02x}{repair_entry(bank, row):07x}")
    return rows


def copy_window_rows():
    window = CopyWindow(bank=5, row=0x1234, spare_index=3)
    rows = []
    for copied, issued in ((0, 0), (0, 2), (20, 64), (21, 22), (64, 64)):
        window.copied = copied
        window.issued = issued
        for line in sorted({0, 19, 20, 21, 22, 63}):
            for kind, write in ((KIND_HOST, 0), (KIND_HOST, 1), (KIND_COPY_READ, 0),
                                (KIND_COPY_WRITE, 1), (KIND_REPAIR, 0), (KIND_REPAIR, 1)):
                for late in (0, 1):
                    if late and kind != KIND_HOST:
                        continue
                    behind = late == 1 and copied <= line < issued
                    physical, waits = window.route(kind, bool(write), line, behind)
                    rows.append(f"{kind:01x}{write:01x}{late:01x}{line:02x}{copied:02x}{issued:02x}"
                                f"{physical:04x}{int(waits):01x}")
    return rows


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    _hex_file(directory / "secded_vectors.hex",
              ["SEC-DED decode vectors, one per line, packed from the most significant digit:",
               "beat[39:0] data[31:0] status[3:0] syndrome[7:0]",
               "status 0 clean, 1 corrected, 2 uncorrectable. Each word appears clean,",
               "poisoned, with one flipped bit and with two flipped bits."],
              secded_rows())
    _hex_file(directory / "interleave_vectors.hex",
              ["Address interleave vectors: bg_hash[3:0] address[31:0] sub[3:0] bg[3:0]",
               "bank[3:0] line[7:0] row[15:0]"],
              interleave_rows())
    _hex_file(directory / "table_vectors.hex",
              ["Remap and repair table vectors: bank[7:0] row[15:0] spare[7:0] moved[3:0]",
               "remap_set[7:0] remap_entry[31:0] repair_set[7:0] repair_entry[27:0]"],
              table_rows())
    _hex_file(directory / "copy_window_cases.hex",
              ["Copy window outcomes for bank 5, row 0x1234, spare index 3 (row 0xff03):",
               "kind[3:0] write[3:0] late[3:0] line[7:0] copied[7:0] issued[7:0] row[15:0] waits[3:0]",
               "late 1 means a host request that entered after its line's copy read."],
              copy_window_rows())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench's directed case files.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args(argv)
    write_cases(pathlib.Path(arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
