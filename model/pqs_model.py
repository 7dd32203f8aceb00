#!/usr/bin/env python3
# ==========================================================================
# pqs_model.py  Babol-PQS cycle reference model
# ==========================================================================

import argparse
import os
import random
import sys
from collections import deque, namedtuple

BANKS       = 8
SUBSPACES   = 16
CENTROIDS   = 256
TOPK        = 32
QUEUE_DEPTH = 4
ID_MASK     = (1 << 24) - 1
FULL_MASK   = (1 << SUBSPACES) - 1

# The specification fixes stages 1 to 3 to the cycle but leaves the depth of
# stages 4 to 6 to the RTL. This value only moves completions and ctl_idle
# in time. The order of insertions into the list does not depend on it.
COMPLETION_LATENCY = 4

# First cycle of a directed case. It is a multiple of 168, so the pointers of
# 6, 7 and 8 lanes are back at their reset values, and it leaves room for
# ctl_start and the 1,024 table writes.
CASE_START = 1176

FREE, FULL, LOADING = "FREE", "FULL", "LOADING"


class ModelError(Exception):
    pass


# ==========================================================================
# Table build
# ==========================================================================

def signed8(value):
    return value - 256 if value & 0x80 else value


def query_dimensions(beats):
    """Query dimensions and error flags from (tdata, tlast) beats."""
    dimensions = [0] * (4 * SUBSPACES)
    taken = 0
    for data, last in beats:
        if taken < 4:
            for byte in range(16):
                dimensions[16 * taken + byte] = signed8((data >> (8 * byte)) & 0xFF)
        taken += 1
        if last:
            break
    return dimensions, taken < 4, taken > 4


def centroid(codebook, subspace, code):
    word = codebook[subspace // 4][code]
    field = (word >> (32 * (subspace % 4))) & 0xFFFFFFFF
    return [signed8((field >> (8 * i)) & 0xFF) for i in range(4)]


def table_entry(dimensions, codebook, subspace, code, shift):
    point = centroid(codebook, subspace, code)
    distance = sum((dimensions[4 * subspace + i] - point[i]) ** 2 for i in range(4))
    return min(distance >> shift, 0xFFFF)


def build_table(codebook, dimensions, shift):
    """table[s][c] for a codebook of four SRAMs of 256 words of 128 bits."""
    return [[table_entry(dimensions, codebook, s, c, shift) for c in range(CENTROIDS)]
            for s in range(SUBSPACES)]


def table_writes(table):
    """Broadcast words (bank, address, data) in write-cycle order."""
    writes = []
    for c in range(CENTROIDS):
        for j in range(4):
            data = 0
            for slot in range(4):
                data |= table[4 * slot + j][c] << (16 * slot)
            writes.append((c & 7, (j << 5) | (c >> 3), data))
    return writes


def bank_memory(writes):
    memory = [[0] * 128 for _ in range(BANKS)]
    for bank, address, data in writes:
        memory[bank][address] = data
    return memory


def bank_lookup(memory, subspace, code):
    address = ((subspace & 3) << 5) | (code >> 3)
    word = memory[code & 7][address]
    return (word >> (16 * (subspace >> 2))) & 0xFFFF


def vector_distance(table, codes):
    return sum(table[s][codes[s]] for s in range(SUBSPACES))


# ==========================================================================
# Vectors
# ==========================================================================

Vector = namedtuple("Vector", "codes ident counts")


def make_vector(codes, ident):
    counts = [0] * BANKS
    for code in codes:
        counts[code & 7] += 1
    return Vector(tuple(codes), ident & ID_MASK, tuple(counts))


def codes_from_int(value):
    return [(value >> (8 * s)) & 0xFF for s in range(SUBSPACES)]


def codes_to_int(codes):
    value = 0
    for s, code in enumerate(codes):
        value |= code << (8 * s)
    return value


# ==========================================================================
# Allocator
# ==========================================================================

def first_from(pointer, size, member):
    for step in range(size):
        index = (pointer + step) % size
        if member(index):
            return index
    return None


def allocate(requests, lane_pointer, bank_pointer, lanes):
    """Two-iteration separable input-first match. Returns lane per bank or -1."""
    bank_grant = [-1] * BANKS
    lane_grant = [-1] * lanes

    for iteration in range(2):
        taken = 0
        for bank in range(BANKS):
            if bank_grant[bank] >= 0:
                taken |= 1 << bank

        picks = [[] for _ in range(BANKS)]
        for lane in range(lanes):
            if lane_grant[lane] >= 0:
                continue
            wanted = requests[lane] & ~taken
            if wanted == 0:
                continue
            bank = first_from(lane_pointer[lane], BANKS, lambda b: wanted >> b & 1)
            picks[bank].append(lane)

        for bank in range(BANKS):
            if picks[bank]:
                lane = first_from(bank_pointer[bank], lanes, lambda l: l in picks[bank])
                bank_grant[bank] = lane
                lane_grant[lane] = bank

    return bank_grant


# ==========================================================================
# Top-k list
# ==========================================================================

def topk_insert(entries, distance, ident):
    """entries: list of (distance, id) sorted. Returns True when inserted."""
    if len(entries) >= TOPK and distance >= entries[-1][0]:
        return False
    position = 0
    while position < len(entries) and entries[position][0] <= distance:
        position += 1
    entries.insert(position, (distance, ident))
    if len(entries) > TOPK:
        entries.pop()
    return True


# ==========================================================================
# Slice cycle model
# ==========================================================================

Completion = namedtuple("Completion", "cycle lane ident distance inserted")


class Slice:
    """One scan slice. Call step() once per cycle from cycle 0 after reset.

    A slice that has been idle since reset can start at a later cycle.
    """

    allocate = staticmethod(allocate)

    def __init__(self, lanes=8, rule="base", memory=None, supply=None, start=0):
        if not 1 <= lanes <= 8:
            raise ValueError("lanes must be 1 to 8")
        if rule not in ("base", "eco"):
            raise ValueError("rule must be base or eco")
        self.lanes = lanes
        self.rule = rule
        self.memory = memory
        self.supply = supply
        self.cycle = start

        # intake
        self.queue = deque()
        self.arriving = None
        self.vec_ready = start > 0
        self.shadow_state = [FREE] * lanes
        self.shadow = [None] * lanes

        # lanes
        self.active = [False] * lanes
        self.count = [[0] * BANKS for _ in range(lanes)]
        self.codes = [(0,) * SUBSPACES for _ in range(lanes)]
        self.mask = [0] * lanes
        self.lane_id = [0] * lanes
        self.completion_id = [0] * lanes
        self.loading = []

        # allocator pointers, as after an idle time from reset
        self.lane_pointer = [(lane + start) % BANKS for lane in range(lanes)]
        self.bank_pointer = [(bank + start * (rule == "base")) % lanes for bank in range(BANKS)]

        # stages 3 to 6
        self.stage3 = []
        self.sum = [0] * lanes
        self.pending = []
        self.completion = [None] * lanes
        self.completion_pointer = 0
        self.topk = []

        # records
        self.grants = [(-1,) * BANKS] * start
        self.transfers = []
        self.completions = []
        self.last_busy = start - 1

        if supply is not None:
            for lane in range(lanes):
                self._fill_shadow(lane, supply())
                self._load_counts(lane)
                self._load_codes(lane)

    # lane helpers
    def _fill_shadow(self, lane, vector):
        self.shadow[lane] = vector
        self.shadow_state[lane] = FULL

    def _load_counts(self, lane):
        self.count[lane] = list(self.shadow[lane].counts)
        self.active[lane] = True

    def _load_codes(self, lane):
        vector = self.shadow[lane]
        self.codes[lane] = vector.codes
        self.mask[lane] = FULL_MASK
        self.lane_id[lane] = vector.ident
        self.shadow_state[lane] = FREE
        self.shadow[lane] = None

    def requests(self):
        return [sum(1 << b for b in range(BANKS) if self.count[l][b] >= 1)
                if self.active[l] else 0 for l in range(self.lanes)]

    def busy(self):
        return bool(self.queue or self.arriving or self.stage3 or self.pending or self.loading
                    or any(self.active) or any(s != FREE for s in self.shadow_state)
                    or any(c is not None for c in self.completion))

    def clear_list(self):
        self.topk = []

    # one cycle
    def step(self, transfer=None):
        t = self.cycle
        lanes = self.lanes

        if self.supply is not None:
            for lane in range(lanes):
                if self.shadow_state[lane] == FREE:
                    self._fill_shadow(lane, self.supply())

        if transfer is not None:
            self.transfers.append((t, transfer))

        # stage 2, allocation
        requests = self.requests()
        bank_grant = self.allocate(requests, self.lane_pointer, self.bank_pointer, lanes)
        lane_grant = [-1] * lanes
        for bank, lane in enumerate(bank_grant):
            if lane >= 0:
                lane_grant[lane] = bank
        self.grants.append(tuple(bank_grant))

        # stage 3, subspace select for the grants of t-1
        cleared = [0] * lanes
        for bank, lane in self.stage3:
            codes = self.codes[lane]
            mask = self.mask[lane] & ~cleared[lane]
            subspace = first_from(0, SUBSPACES,
                                  lambda s: (mask >> s & 1) and (codes[s] & 7) == bank)
            if subspace is None:
                raise ModelError("cycle %d: lane %d has no code left in bank %d" % (t, lane, bank))
            first = mask == FULL_MASK
            last = bin(mask).count("1") == 1
            entry = bank_lookup(self.memory, subspace, codes[subspace]) if self.memory else 0
            self.sum[lane] = entry if first else self.sum[lane] + entry
            cleared[lane] |= 1 << subspace
            if last:
                self.pending.append((t + COMPLETION_LATENCY - 1, lane,
                                     self.completion_id[lane], self.sum[lane]))

        # stage 6, one completion into the list
        taken = first_from(self.completion_pointer, lanes, lambda l: self.completion[l] is not None)
        if taken is not None:
            ident, distance = self.completion[taken]
            inserted = topk_insert(self.topk, distance, ident)
            self.completions.append(Completion(t, taken, ident, distance, inserted))
            self.completion[taken] = None
            self.completion_pointer = (taken + 1) % lanes
        still_pending = []
        for entry in self.pending:
            valid_from, lane, ident, distance = entry
            if valid_from == t + 1:
                if self.completion[lane] is not None:
                    raise ModelError("cycle %d: lane %d completion register overwritten" % (t, lane))
                self.completion[lane] = (ident, distance)
            else:
                still_pending.append(entry)
        self.pending = still_pending

        # stage 1, queue head to the lowest FREE shadow
        free_shadow = first_from(0, lanes, lambda l: self.shadow_state[l] == FREE)
        popped = None
        if self.queue and free_shadow is not None:
            popped = self.queue.popleft()

        # lane state at the end of the cycle
        for lane in range(lanes):
            if self.mask[lane] & cleared[lane] != cleared[lane]:
                raise ModelError("cycle %d: lane %d cleared a subspace twice" % (t, lane))
            self.mask[lane] &= ~cleared[lane]
        loaded = self.loading
        self.loading = []
        for lane in range(lanes):
            bank = lane_grant[lane]
            last_code = False
            if bank >= 0:
                last_code = sum(self.count[lane]) == 1
                self.count[lane][bank] -= 1
                if self.count[lane][bank] < 0:
                    raise ModelError("cycle %d: lane %d count of bank %d below zero" % (t, lane, bank))
                if last_code:
                    self.completion_id[lane] = self.lane_id[lane]
            load = self.shadow_state[lane] == FULL and (not self.active[lane] or last_code)
            if load:
                self._load_counts(lane)
                self.shadow_state[lane] = LOADING
                self.loading.append(lane)
            elif last_code:
                self.active[lane] = False
        for lane in loaded:
            self._load_codes(lane)

        if popped is not None:
            self._fill_shadow(free_shadow, popped)

        if self.arriving is not None:
            if len(self.queue) >= QUEUE_DEPTH:
                raise ModelError("cycle %d: intake queue full, vector %06x lost"
                                 % (t, self.arriving.ident))
            self.queue.append(self.arriving)
        self.arriving = transfer

        self.stage3 = [(bank, lane) for bank, lane in enumerate(bank_grant) if lane >= 0]

        # pointers for t+1
        for lane in range(lanes):
            self.lane_pointer[lane] = (lane + t + 1) % BANKS
        for bank in range(BANKS):
            if self.rule == "base":
                self.bank_pointer[bank] = (bank + t + 1) % lanes
            elif bank_grant[bank] >= 0:
                self.bank_pointer[bank] = (bank_grant[bank] + 1) % lanes

        # Registered vec_ready. It counts every vector that can still be
        # written before the next transfer lands and no pop, so no vector is
        # ever lost.
        self.vec_ready = len(self.queue) + (transfer is not None) <= QUEUE_DEPTH - 1

        if self.busy():
            self.last_busy = t
        self.cycle = t + 1
        return bank_grant

    def run_transfers(self, transfers, until=None):
        """transfers: {cycle: Vector}. Runs to the given cycle or until idle."""
        last = max(transfers) if transfers else -1
        while True:
            t = self.cycle
            if until is not None and t > until:
                break
            if until is None and t > last and not self.busy():
                break
            self.step(transfers.get(t))
        return self

    def run_offers(self, offers, until=None):
        """offers: list of (earliest cycle, Vector) in order, taken while vec_ready."""
        waiting = deque(sorted(offers, key=lambda item: item[0]))
        while True:
            t = self.cycle
            if until is not None and t > until:
                break
            if until is None and not waiting and not self.busy():
                break
            transfer = None
            if waiting and waiting[0][0] <= t and self.vec_ready:
                transfer = waiting.popleft()[1]
            self.step(transfer)
        return self

    def idle_from(self):
        """Earliest cycle in which ctl_idle can be high again."""
        return self.last_busy + 1


# ==========================================================================
# Merge and engine result
# ==========================================================================

def merge(lists):
    """Merged result of four sorted slice lists of (distance, id)."""
    heads = [0] * len(lists)
    total = min(TOPK, sum(len(entries) for entries in lists))
    merged = []
    while len(merged) < total:
        best = None
        for index, entries in enumerate(lists):
            if heads[index] < len(entries):
                if best is None or entries[heads[index]][0] < lists[best][heads[best]][0]:
                    best = index
        merged.append(lists[best][heads[best]])
        heads[best] += 1
    return merged


def result_beats(merged):
    """(tdata, tlast) beats of the result stream."""
    if not merged:
        return [(1 << 44, 1)]
    beats = []
    for index, (distance, ident) in enumerate(merged):
        beats.append(((ident << 20) | distance, int(index == len(merged) - 1)))
    return beats


def split_code_beats(beats):
    """Vectors and the CODE_KEEP flag from (tdata, tkeep, tuser, tlast) beats."""
    vectors = []
    keep_error = False
    for data, keep, user, last in beats:
        if keep == 0xFFFFFFFF:
            halves = 2
        elif keep == 0 and last:
            halves = 0
        else:
            halves = 1
            keep_error |= keep != 0x0000FFFF
        for half in range(halves):
            codes = codes_from_int((data >> (128 * half)) & ((1 << 128) - 1))
            vectors.append(make_vector(codes, user + half))
        if last:
            break
    return vectors, keep_error


def engine_result(table, vectors, slices=4, lanes=8, rule="base"):
    """Result list with vectors dealt to the slices in rotating order.

    The top's choice of slice depends on vec_ready timing, which only
    changes the order of equal distances, so this is one legal result.
    """
    memory = bank_memory(table_writes(table))
    lists = []
    for index in range(slices):
        dealt = {2 * k: v for k, v in enumerate(vectors[index::slices])}
        model = Slice(lanes, rule, memory)
        model.run_offers(sorted(dealt.items()))
        lists.append(model.topk)
    return merge(lists)


def check_result(table, vectors, merged):
    """Problems of a result against the vectors, with ties treated as free."""
    problems = []
    expected = sorted(vector_distance(table, v.codes) for v in vectors)[:TOPK]
    if [d for d, _ in merged] != expected:
        problems.append("distances differ from the %d smallest" % len(expected))
    unused = {}
    for vector in vectors:
        key = (vector_distance(table, vector.codes), vector.ident)
        unused[key] = unused.get(key, 0) + 1
    for distance, ident in merged:
        if unused.get((distance, ident), 0) == 0:
            problems.append("entry id %06x distance %d matches no unlisted vector" % (ident, distance))
        else:
            unused[(distance, ident)] -= 1
    return problems


# ==========================================================================
# Throughput
# ==========================================================================

def random_supply(rng):
    counter = [0]

    def supply():
        counter[0] += 1
        return make_vector([rng.randrange(CENTROIDS) for _ in range(SUBSPACES)], counter[0])
    return supply


def throughput_loaded(lanes, rule, seed, cycles):
    model = Slice(lanes, rule, supply=random_supply(random.Random(seed)))
    for _ in range(cycles):
        model.step()
    grants = sum(sum(1 for lane in row if lane >= 0) for row in model.grants)
    return grants / cycles


def throughput_intake(lanes, rule, seed, cycles):
    """Vector offered in every cycle up to the given one, then drained."""
    supply = random_supply(random.Random(seed))
    model = Slice(lanes, rule)
    while model.cycle < cycles:
        model.step(supply() if model.vec_ready else None)
    while model.busy():
        model.step()
    active = [t for t, row in enumerate(model.grants) if any(lane >= 0 for lane in row)]
    grants = sum(sum(1 for lane in row if lane >= 0) for row in model.grants)
    return grants / (active[-1] - active[0] + 1)


def command_throughput(args):
    rules = ["base", "eco"] if args.rule == "both" else [args.rule]
    print("lanes %d, %d seeds of %d cycles, uniform random codes"
          % (args.lanes, args.seeds, args.cycles))
    print("%-5s %-7s %s" % ("rule", "intake", "lookups per cycle by seed, then mean"))
    for rule in rules:
        for name, function in (("loaded", throughput_loaded), ("link", throughput_intake)):
            rates = [function(args.lanes, rule, seed, args.cycles) for seed in range(args.seeds)]
            print("%-5s %-7s %s  mean %.3f  min %.3f  max %.3f"
                  % (rule, name, " ".join("%.3f" % r for r in rates),
                     sum(rates) / len(rates), min(rates), max(rates)))
    return 0


# ==========================================================================
# Case files and logs
# ==========================================================================

def read_hex_words(path):
    """Words and header settings of a $readmemh file with // comments."""
    words = []
    settings = {}
    with open(path) as handle:
        for line in handle:
            text, _, comment = line.partition("//")
            fields = comment.split()
            if len(fields) >= 2 and fields[0] in ("lanes", "rule", "first", "cycles"):
                for key, value in zip(fields[0::2], fields[1::2]):
                    settings[key] = value
            words.extend(int(field, 16) for field in text.split())
    return words, settings


END_OF_VECTORS = 0xFFFFFFFF


def read_vector_file(path):
    words, settings = read_hex_words(path)
    offers = []
    for word in words:
        cycle = word >> 152
        if cycle == END_OF_VECTORS:
            break
        ident = (word >> 128) & ID_MASK
        offers.append((cycle, make_vector(codes_from_int(word & ((1 << 128) - 1)), ident)))
    return offers, settings


def grant_word(row):
    valid = 0
    lanes = 0
    for bank, lane in enumerate(row):
        if lane >= 0:
            valid |= 1 << bank
            lanes |= lane << (3 * bank)
    return (valid << 24) | lanes


def format_row(t, row):
    return "%6d  %s" % (t, " ".join("." if lane < 0 else str(lane) for lane in row))


def command_trace(args):
    offers, settings = read_vector_file(args.case)
    lanes = args.lanes or int(settings.get("lanes", 8))
    rule = args.rule or settings.get("rule", "base")
    model = Slice(lanes, rule, start=args.start)
    model.run_offers([(args.start + offset, vector) for offset, vector in offers])
    transfers = {t - args.start: v.ident for t, v in model.transfers}
    rows = model.grants[args.start:]
    last = max((k for k, row in enumerate(rows) if any(lane >= 0 for lane in row)), default=-1)

    print("lanes %d, rule %s, %d vectors, offsets from cycle %d" % (lanes, rule, len(offers), args.start))
    print("%6s  %s   %s" % ("offset", " ".join(str(b) for b in range(BANKS)), "transfer"))
    for k in range(last + 2):
        note = "   %06x" % transfers[k] if k in transfers else ""
        print(format_row(k, rows[k]) + note)
    print("empty from offset %d" % (model.idle_from() - args.start))

    expected_path = args.case.replace(".vec.hex", ".trace.hex")
    if expected_path != args.case and os.path.exists(expected_path):
        words, _ = read_hex_words(expected_path)
        words = words[:words.index(0xFFFFFFFF)] if 0xFFFFFFFF in words else words
        produced = [grant_word(row) for row in rows[:len(words)]]
        if produced != words or len(words) < last + 1:
            print("TRACE DIFFERS from %s" % expected_path)
            return 1
        print("trace matches %s" % expected_path)
    return 0


def parse_log(path):
    """XFER, GRANT and RESET lines of a testbench log, grouped by reset."""
    runs = [{"base": 0, "xfer": {}, "grant": {}, "last": -1}]
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] not in ("XFER", "GRANT", "RESET"):
                continue
            try:
                values = [int(fields[1])] + fields[2:]
                if fields[0] == "RESET":
                    runs.append({"base": values[0], "xfer": {}, "grant": {}, "last": -1})
                    continue
                run = runs[-1]
                cycle = values[0] - run["base"]
                if fields[0] == "XFER":
                    if cycle in run["xfer"]:
                        raise ModelError("two transfers in one cycle")
                    run["xfer"][cycle] = make_vector(codes_from_int(int(fields[3], 16)),
                                                     int(fields[2]) if fields[2].isdigit()
                                                     else int(fields[2], 16))
                else:
                    bank, lane = int(fields[2]), int(fields[3])
                    row = run["grant"].setdefault(cycle, [-1] * BANKS)
                    if row[bank] >= 0:
                        raise ModelError("bank %d listed twice" % bank)
                    row[bank] = lane
                run["last"] = max(run["last"], cycle)
            except (ValueError, IndexError, ModelError) as error:
                raise ModelError("%s line %d: %s: %s" % (path, number, error, line.strip()))
    return [run for run in runs if run["xfer"] or run["grant"]]


def replay_run(run, lanes, rule, offset):
    """First mismatch of one run as text, or None."""
    model = Slice(lanes, rule)
    logged = {cycle - offset: row for cycle, row in run["grant"].items()}
    end = max(run["last"] - offset, max(run["xfer"], default=0) + 1)
    for t in range(end + 1):
        try:
            row = model.step(run["xfer"].get(t))
        except ModelError as error:
            return str(error)
        seen = tuple(logged.get(t, [-1] * BANKS))
        if seen != tuple(row):
            banks = [b for b in range(BANKS) if seen[b] != row[b]]
            text = ["cycle %d: grants differ in bank %s" % (t + run["base"] + offset,
                                                           " ".join(str(b) for b in banks))]
            text.append("  bank     " + " ".join(str(b) for b in range(BANKS)))
            text.append("  log      " + " ".join("." if l < 0 else str(l) for l in seen))
            text.append("  model    " + " ".join("." if l < 0 else str(l) for l in row))
            return "\n".join(text)
    return None


def command_replay(args):
    try:
        runs = parse_log(args.log)
    except (OSError, ModelError) as error:
        print("REPLAY FAIL %s" % error)
        return 1
    if not runs:
        print("REPLAY FAIL %s holds no XFER or GRANT lines" % args.log)
        return 1
    offset = 1 if args.trace_cycles else 0
    for index, run in enumerate(runs):
        problem = replay_run(run, args.lanes, args.rule, offset)
        if problem is not None:
            print("REPLAY FAIL run %d of %d, lanes %d, rule %s" % (index + 1, len(runs),
                                                                  args.lanes, args.rule))
            print(problem)
            if replay_run(run, args.lanes, args.rule, 1 - offset) is None:
                print("note: the log matches when GRANT cycles are read as %s cycles"
                      % ("allocation" if offset else "trace_ port"))
            return 1
    grants = sum(sum(1 for l in row if l >= 0) for run in runs for row in run["grant"].values())
    transfers = sum(len(run["xfer"]) for run in runs)
    print("REPLAY PASS %d runs, %d transfers, %d grants, lanes %d, rule %s"
          % (len(runs), transfers, grants, args.lanes, args.rule))
    return 0


# ==========================================================================
# Command line
# ==========================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(prog="pqs_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    throughput = commands.add_parser("throughput")
    throughput.add_argument("--lanes", type=int, default=8)
    throughput.add_argument("--rule", choices=["base", "eco", "both"], default="base")
    throughput.add_argument("--seeds", type=int, default=6)
    throughput.add_argument("--cycles", type=int, default=4000)
    throughput.set_defaults(function=command_throughput)

    trace = commands.add_parser("trace")
    trace.add_argument("--case", required=True)
    trace.add_argument("--lanes", type=int)
    trace.add_argument("--rule", choices=["base", "eco"])
    trace.add_argument("--start", type=int, default=CASE_START)
    trace.set_defaults(function=command_trace)

    replay = commands.add_parser("replay")
    replay.add_argument("log")
    replay.add_argument("--lanes", type=int, default=8)
    replay.add_argument("--rule", choices=["base", "eco"], default="base")
    replay.add_argument("--trace-cycles", action="store_true")
    replay.set_defaults(function=command_replay)

    args = parser.parse_args(argv)
    return args.function(args)


if __name__ == "__main__":
    sys.exit(main())
