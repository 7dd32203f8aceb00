#!/usr/bin/env python3
# ==========================================================================
# test_model.py  Self-test of the Babol-PQS reference model
# ==========================================================================

import contextlib
import io
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pqs_model as pqs


def random_codebook(rng):
    return [[rng.getrandbits(128) for _ in range(pqs.CENTROIDS)] for _ in range(4)]


def random_table(seed):
    rng = random.Random(seed)
    dimensions = [rng.randrange(-128, 128) for _ in range(64)]
    return pqs.build_table(random_codebook(rng), dimensions, 2)


def random_offers(seed, count, skew=None):
    rng = random.Random(seed)
    offers = []
    cycle = 1
    for index in range(count):
        if skew is None:
            codes = [rng.randrange(256) for _ in range(16)]
        else:
            codes = [(rng.randrange(32) << 3) | rng.choice(skew) for _ in range(16)]
        offers.append((cycle, pqs.make_vector(codes, 0x100 + index)))
        cycle += rng.choice([0, 1, 1, 2, 5])
    return offers


# ==========================================================================
# Invariant check
# ==========================================================================

def check_run(model_class, lanes, rule, table, offers):
    """Problems seen in one slice run. A model exception is a problem too."""
    problems = []
    memory = pqs.bank_memory(pqs.table_writes(table))
    model = model_class(lanes, rule, memory)
    waiting = list(offers)
    try:
        while waiting or model.busy():
            requests = model.requests()
            transfer = None
            if waiting and waiting[0][0] <= model.cycle and model.vec_ready:
                transfer = waiting.pop(0)[1]
            row = model.step(transfer)
            granted = [lane for lane in row if lane >= 0]
            if len(granted) != len(set(granted)):
                problems.append("cycle %d: a lane holds two banks" % (model.cycle - 1))
            for bank, lane in enumerate(row):
                if lane >= lanes or (lane >= 0 and not requests[lane] >> bank & 1):
                    problems.append("cycle %d: bank %d granted lane %d without a request"
                                    % (model.cycle - 1, bank, lane))
            if any(count < 0 for counts in model.count for count in counts):
                problems.append("cycle %d: negative count" % (model.cycle - 1))
            if model.cycle > 20000:
                problems.append("no end")
                break
    except pqs.ModelError as error:
        problems.append("model error: %s" % error)
        return problems

    expected = {}
    for _, vector in offers:
        expected[vector.ident] = pqs.vector_distance(table, vector.codes)
    seen = {}
    for completion in model.completions:
        seen.setdefault(completion.ident, []).append(completion.distance)
    for ident, distance in expected.items():
        if seen.get(ident) != [distance]:
            problems.append("vector %06x: distance %d expected, seen %s"
                            % (ident, distance, seen.get(ident)))

    grants = sum(1 for row in model.grants for lane in row if lane >= 0)
    if grants != 16 * len(offers):
        problems.append("%d grants for %d vectors" % (grants, len(offers)))

    reference = []
    for completion in model.completions:
        pqs.topk_insert(reference, completion.distance, completion.ident)
    if model.topk != reference:
        problems.append("top-k list differs from insertion order")
    return problems


# ==========================================================================
# Deliberately broken variants
# ==========================================================================

class LoadCodesWithCounts(pqs.Slice):
    """Codes and mask taken with the counts, so stage 3 sees the next vector."""

    def _load_counts(self, lane):
        super()._load_counts(lane)
        vector = self.shadow[lane]
        self.codes[lane] = vector.codes
        self.mask[lane] = pqs.FULL_MASK
        self.lane_id[lane] = vector.ident


def allocate_regranting_lanes(requests, lane_pointer, bank_pointer, lanes):
    """Banks left free also grant lanes that already hold a bank."""
    row = pqs.allocate(requests, lane_pointer, bank_pointer, lanes)
    for bank in range(pqs.BANKS):
        if row[bank] < 0:
            lane = pqs.first_from(bank_pointer[bank], lanes, lambda l: requests[l] >> bank & 1)
            if lane is not None:
                row[bank] = lane
    return row


class RegrantedLanes(pqs.Slice):
    allocate = staticmethod(allocate_regranting_lanes)


# ==========================================================================
# Tests
# ==========================================================================

class TableBuild(unittest.TestCase):

    def test_layout(self):
        table = random_table(1)
        writes = pqs.table_writes(table)
        self.assertEqual(len(writes), 1024)
        self.assertEqual(len(set((bank, address) for bank, address, _ in writes)), 1024)
        memory = pqs.bank_memory(writes)
        for s in range(16):
            for c in range(256):
                self.assertEqual(pqs.bank_lookup(memory, s, c), table[s][c])

    def test_entry_range(self):
        codebook = [[0x80808080808080808080808080808080] * 256 for _ in range(4)]
        dimensions = [127] * 64
        self.assertEqual(pqs.table_entry(dimensions, codebook, 5, 9, 0), 65535)
        self.assertEqual(pqs.table_entry(dimensions, codebook, 5, 9, 3), 260100 >> 3)

    def test_query_length(self):
        dimensions, short, long_ = pqs.query_dimensions([(0x7F, 0), (0x01, 1)])
        self.assertEqual((dimensions[0], dimensions[16], dimensions[32], short, long_),
                         (127, 1, 0, True, False))
        beats = [(0xFF, 0)] * 5 + [(0x22, 1), (0x33, 0)]
        dimensions, short, long_ = pqs.query_dimensions(beats)
        self.assertEqual((dimensions[0], dimensions[48], short, long_), (-1, -1, False, True))


class Allocator(unittest.TestCase):

    def test_match_is_legal_and_maximal_in_two_steps(self):
        rng = random.Random(7)
        for _ in range(2000):
            lanes = rng.choice([6, 7, 8])
            requests = [rng.getrandbits(8) for _ in range(lanes)]
            lane_pointer = [rng.randrange(8) for _ in range(lanes)]
            bank_pointer = [rng.randrange(lanes) for _ in range(8)]
            row = pqs.allocate(requests, lane_pointer, bank_pointer, lanes)
            granted = [lane for lane in row if lane >= 0]
            self.assertEqual(len(granted), len(set(granted)))
            for bank, lane in enumerate(row):
                if lane >= 0:
                    self.assertTrue(requests[lane] >> bank & 1)

    def test_worked_example(self):
        # lanes 0 and 1 both pick bank 2, bank 2 prefers lane 1, lane 0 retries on bank 5
        requests = [0b00100100, 0b00000100, 0b00000000]
        row = pqs.allocate(requests, [2, 0, 0], [0, 0, 1, 0, 0, 0, 0, 0], 3)
        self.assertEqual(row, [-1, -1, 1, -1, -1, 0, -1, -1])


class SliceTiming(unittest.TestCase):

    def test_first_grant_and_back_to_back(self):
        bank0 = [8 * k for k in range(16)]
        model = pqs.Slice(1, "base")
        model.run_transfers({1: pqs.make_vector(bank0, 1), 2: pqs.make_vector(bank0, 2)})
        busy = [t for t, row in enumerate(model.grants) if row[0] == 0]
        self.assertEqual(busy, list(range(5, 37)))

    def test_reload_waits_for_shadow(self):
        bank0 = [8 * k for k in range(16)]
        model = pqs.Slice(1, "base")
        model.run_transfers({1: pqs.make_vector(bank0, 1), 30: pqs.make_vector(bank0, 2)})
        busy = [t for t, row in enumerate(model.grants) if row[0] == 0]
        self.assertEqual(busy, list(range(5, 21)) + list(range(34, 50)))

    def test_eco_pointer(self):
        model = pqs.Slice(8, "eco")
        one_bank = [8 * k + 3 for k in range(16)]
        model.run_transfers({t: pqs.make_vector(one_bank, t) for t in range(1, 4)})
        winners = [row[3] for row in model.grants if row[3] >= 0]
        self.assertEqual(winners[:3], [0, 1, 2])


class Invariants(unittest.TestCase):

    def run_cases(self, model_class):
        problems = []
        for lanes in (8, 6):
            for rule in ("base", "eco"):
                for seed, skew in ((1, None), (2, [4]), (3, [1, 6])):
                    table = random_table(seed)
                    offers = random_offers(seed, 60, skew)
                    problems += check_run(model_class, lanes, rule, table, offers)
        return problems

    def test_reference_model(self):
        self.assertEqual(self.run_cases(pqs.Slice), [])

    def test_broken_load_is_detected(self):
        self.assertNotEqual(self.run_cases(LoadCodesWithCounts), [])

    def test_broken_allocator_is_detected(self):
        self.assertNotEqual(self.run_cases(RegrantedLanes), [])


class Replay(unittest.TestCase):

    def write_log(self, lines):
        handle = tempfile.NamedTemporaryFile("w", suffix=".log", delete=False)
        handle.write("\n".join(lines) + "\n")
        handle.close()
        self.addCleanup(os.unlink, handle.name)
        return handle.name

    def replay(self, lines, *options):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = pqs.main(["replay", self.write_log(lines)] + list(options))
        return status, output.getvalue()

    def simulated_log(self, trace_delay=0):
        model = pqs.Slice(8, "base")
        model.run_offers(random_offers(5, 30))
        lines = ["XFER %d %d %032x" % (t, v.ident, pqs.codes_to_int(v.codes))
                 for t, v in model.transfers]
        for t, row in enumerate(model.grants):
            lines += ["GRANT %d %d %d" % (t + trace_delay, bank, lane)
                      for bank, lane in enumerate(row) if lane >= 0]
        return lines

    def test_matching_log_passes(self):
        status, output = self.replay(self.simulated_log())
        self.assertEqual(status, 0, output)

    def test_changed_grant_fails(self):
        lines = self.simulated_log()
        index = next(k for k, line in enumerate(lines) if line.startswith("GRANT 40 "))
        fields = lines[index].split()
        fields[3] = str((int(fields[3]) + 1) % 8)
        lines[index] = " ".join(fields)
        status, output = self.replay(lines)
        self.assertEqual(status, 1)
        self.assertIn("cycle 40", output)

    def test_missing_grant_fails(self):
        lines = self.simulated_log()
        lines.remove(next(line for line in lines if line.startswith("GRANT 60 ")))
        self.assertEqual(self.replay(lines)[0], 1)

    def test_trace_cycles(self):
        lines = self.simulated_log(trace_delay=1)
        status, output = self.replay(lines)
        self.assertEqual(status, 1)
        self.assertIn("trace_ port", output)
        self.assertEqual(self.replay(lines, "--trace-cycles")[0], 0)

    def test_lost_vector_fails(self):
        model = pqs.Slice(8, "base")
        transfers = {t: pqs.make_vector([0] * 16, t) for t in range(1, 40)}
        with self.assertRaisesRegex(pqs.ModelError, "lost"):
            model.run_transfers(transfers)


class Merge(unittest.TestCase):

    def test_merge_and_result(self):
        lists = [[(5, 1), (9, 2)], [], [(5, 3)], [(1, 4)]]
        self.assertEqual(pqs.merge(lists), [(1, 4), (5, 1), (5, 3), (9, 2)])
        beats = pqs.result_beats([(7, 0xABCDEF)])
        self.assertEqual(beats, [((0xABCDEF << 20) | 7, 1)])
        self.assertEqual(pqs.result_beats([]), [(1 << 44, 1)])

    def test_engine_result(self):
        table = random_table(4)
        vectors = [vector for _, vector in random_offers(4, 45)]
        merged = pqs.engine_result(table, vectors)
        self.assertEqual(len(merged), 32)
        self.assertEqual(pqs.check_result(table, vectors, merged), [])
        self.assertNotEqual(pqs.check_result(table, vectors, merged[1:] + merged[:1]), [])

    def test_code_beats(self):
        low = pqs.codes_to_int(list(range(16)))
        high = pqs.codes_to_int([255 - s for s in range(16)])
        beats = [((high << 128) | low, 0xFFFFFFFF, 10, 0), (low, 0x00FF00FF, 12, 0),
                 (0, 0, 0, 1)]
        vectors, keep_error = pqs.split_code_beats(beats)
        self.assertEqual([v.ident for v in vectors], [10, 11, 12])
        self.assertEqual(vectors[1].codes[0], 255)
        self.assertTrue(keep_error)


if __name__ == "__main__":
    unittest.main()
