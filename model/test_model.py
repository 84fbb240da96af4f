#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py   Self-tests of the reference model
# ----------------------------------------------------------------------------

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mantis_model as model
from mantis_model import Config


def damage(rng, code, errors, erasures):
    word = code.encode(rng.integers(0, 256, code.data_length))[0]
    received = word.copy()
    positions = [int(p) for p in rng.choice(code.length, errors + erasures, replace=False)]
    for p in positions:
        received[p] ^= int(rng.integers(1, 256))
    return word, received, positions[errors:]


def apply(word, result):
    corrected = np.array(word, dtype=np.uint8)
    for position, value in result.corrections.items():
        corrected[position] ^= value
    return corrected


class FieldTest(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(model.gf_pow(255), 1)
        self.assertEqual(model.gf_pow(8), 0x1D)
        self.assertEqual(len(set(model.EXP[:255])), 255)
        for a in range(1, 256):
            self.assertEqual(model.gf_mul(a, model.gf_div(1, a)), 1)
            self.assertEqual(int(model.MUL_TABLE[a, 0x53]), model.gf_mul(a, 0x53))


class CodeTest(unittest.TestCase):

    def test_generators(self):
        for code in (model.INNER_CODE, model.OUTER_CODE):
            for i in range(code.parity):
                root = model.gf_pow(i)
                value = 0
                for coefficient in code.generator:
                    value = model.gf_mul(value, root) ^ coefficient
                self.assertEqual(value, 0)

    def test_at_capacity(self):
        rng = np.random.default_rng(11)
        for code in (model.INNER_CODE, model.OUTER_CODE):
            for erasures in range(code.parity + 1):
                errors = (code.parity - erasures) // 2
                for _ in range(20):
                    word, received, erased = damage(rng, code, errors, erasures)
                    result = code.decode(received, erased)
                    self.assertNotEqual(result.status, "failed", (code.length, errors, erasures))
                    self.assertEqual(result.marginal, "")
                    self.assertTrue((apply(received, result) == word).all())
                    self.assertEqual(result.errors, errors if erasures or errors else 0)

    def test_beyond_capacity(self):
        rng = np.random.default_rng(12)
        for code in (model.INNER_CODE, model.OUTER_CODE):
            for erasures in range(0, code.parity, 2):
                errors = (code.parity - erasures) // 2 + 1
                outcomes = []
                for _ in range(20):
                    word, received, erased = damage(rng, code, errors, erasures)
                    result = code.decode(received, erased)
                    outcomes.append(result.status)
                    if result.status == "failed":
                        self.assertEqual(result.corrections, {})
                        continue

                    # With few syndromes left a wrong word can pass. It must
                    # land on a codeword unless the decode is marked marginal.
                    corrected = apply(received, result)
                    self.assertFalse((corrected == word).all())
                    if not result.marginal:
                        self.assertFalse(code.syndromes(corrected).any())
                if erasures == 0:
                    self.assertEqual(outcomes, ["failed"] * 20, code.length)

    def test_hint_rules(self):
        rng = np.random.default_rng(13)
        code = model.INNER_CODE

        # eleven hints: errors only, five of them wrong
        word, received, _ = damage(rng, code, 5, 0)
        wrong = [c for c in range(code.length) if received[c] != word[c]]
        hints = wrong + [c for c in range(code.length) if c not in wrong][:6]
        result = code.decode(received, hints)
        self.assertEqual((result.status, result.erasures, result.errors), ("corrected", 0, 5))
        self.assertTrue((apply(received, result) == word).all())

        # hints on right bytes correct nothing there
        word, received, _ = damage(rng, code, 2, 0)
        wrong = [c for c in range(code.length) if received[c] != word[c]]
        right = [c for c in range(code.length) if c not in wrong][:6]
        result = code.decode(received, right)
        self.assertEqual(sorted(result.corrections), sorted(wrong))

        # zero syndromes pass with hints
        result = code.decode(word, right)
        self.assertEqual(result.status, "clean")


class SectorTest(unittest.TestCase):

    def test_sector(self):
        rng = np.random.default_rng(14)
        main = rng.integers(0, 256, model.MAIN_BYTES, dtype=np.uint8)
        sector = model.build_sector(0x03A5C7, main)
        self.assertEqual(list(sector[:4]), [0x00, 0x03, 0xA5, 0xC7])
        self.assertFalse(model.IED_CODE.syndromes(sector[:6]).any())

        plain = sector.copy()
        plain[model.MAIN_OFFSET:model.EDC_OFFSET] ^= model.scramble_key(0x03A5C7)
        self.assertTrue((plain[model.MAIN_OFFSET:model.EDC_OFFSET] == main).all())
        self.assertEqual(model.edc(plain), 0)
        plain[100] ^= 0x04
        self.assertNotEqual(model.edc(plain), 0)

    def test_scrambler(self):
        # hand-stepped from preset 0x0001
        key = model.SCRAMBLE_KEYS[0]
        self.assertEqual(int(key[0]), 0x01)
        self.assertEqual(int(key[1]), 0x00)
        self.assertEqual(int(key[2]), 0x22)
        self.assertEqual(int(model.SCRAMBLE_KEYS[1][0]), 0x00)
        self.assertEqual(len({bytes(k[:16]) for k in model.SCRAMBLE_KEYS}), 16)

    def test_edc_polynomial(self):
        self.assertEqual(model.edc([0x01]), 0x80000011)
        self.assertEqual(model.edc([0x80]), model.EDC_TABLE[0x80])


class BlockTest(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(15)
        self.mains = rng.integers(0, 256, (16, model.MAIN_BYTES), dtype=np.uint8)
        sectors = [model.build_sector(0x030000 + s, self.mains[s]) for s in range(16)]
        self.block = model.build_block(sectors)
        self.rng = rng

    def test_product_code(self):
        self.assertFalse(model.INNER_CODE.syndromes(self.block).any())
        self.assertFalse(model.OUTER_CODE.syndromes(self.block[model.OUTER_ORDER].T).any())
        self.assertEqual([model.outer_position(model.recording_row(j)) for j in range(208)], list(range(208)))
        self.assertEqual(model.buffer_location(1, 207, 181), (7, 41 * 23 + 22, 5))

    def test_round_trip(self):
        received = self.block.copy()
        hints = np.zeros(received.shape, dtype=bool)
        for row in range(0, 208, 13):
            for column in self.rng.choice(182, 30, replace=False):
                received[row, column] ^= 0xA5
        decoded = model.decode_block(received, hints)
        self.assertEqual(int(decoded.pass1_fail.sum()), 16)
        self.assertFalse(decoded.row_fail.any() or decoded.col_fail.any())
        self.assertTrue((decoded.data == self.block).all())

        output = model.read_block(decoded, Config())
        self.assertEqual(len(output.words), 16 * 513)
        self.assertFalse(output.uncorrectable)
        self.assertTrue(all(tag == 0 for tag, _ in output.words if tag != 3))
        first = output.words[1][1]
        self.assertEqual(first >> 24, int(self.mains[0][0]))
        self.assertEqual(output.words[0], (3, (0x20 << 24) | 0x030000))

    def test_flag_rule(self):
        decoded = model.decode_block(self.block, np.zeros(self.block.shape, dtype=bool))
        decoded.row_fail[13 * 2 + 3] = True
        decoded.col_fail[40] = True
        decoded.col_fail[41] = True
        decoded.data[13 * 2 + 3, 40] ^= 0x10
        decoded.data[13 * 5 + 7, 90] ^= 0x10
        sectors = model.read_sectors(decoded, Config(), False)

        # row and column rule wins over the EDC
        self.assertEqual(list(np.nonzero(sectors[2].flags)[0] + model.MAIN_OFFSET), [3 * 172 + 40, 3 * 172 + 41])
        self.assertEqual(sectors[2].header >> 24, model.STATUS_FLAGGED | model.STATUS_EDC_FAILED)

        # EDC alone flags the whole sector
        self.assertTrue(sectors[5].flags.all())
        self.assertEqual(sectors[5].header >> 24, model.STATUS_EDC_FAILED)
        self.assertEqual([s for s, sector in enumerate(sectors) if sector.flags.any()], [2, 5])


class ConcealTest(unittest.TestCase):

    def test_interpolation(self):
        replacements, interpolated, muted = model.conceal_runs(
            [0x100000, 0, 0x200000], [False, True, False], 4, 24)
        self.assertEqual((replacements, interpolated, muted), ({1: 0x180000}, 1, 0))

        # floor, not truncation toward zero
        replacements, _, _ = model.conceal_runs([0, 0, -1], [False, True, False], 4, 16)
        self.assertEqual(replacements, {1: 0xFFFF00})

        replacements, _, _ = model.conceal_runs([-0x10, 0, 0, 0, 0x60], [False, True, True, True, False], 3, 20)
        self.assertEqual(replacements, {1: 0x000000, 2: 0x000020, 3: 0x000040})

    def test_muting(self):
        values = [5, 1, 2, 3, 9]
        self.assertEqual(model.conceal_runs(values, [False, True, True, True, False], 2, 24)[0],
                         {1: 0, 2: 0, 3: 0})
        self.assertEqual(model.conceal_runs(values, [True, False, False, False, False], 4, 24)[0], {0: 0})
        self.assertEqual(model.conceal_runs(values, [False, False, False, False, True], 4, 24)[0], {4: 0})
        self.assertEqual(model.conceal_runs(values, [False, True, False, False, False], 0, 24)[0], {1: 0})

    def test_reciprocals(self):
        self.assertEqual([model.RECIPROCALS[m] for m in range(2, 17)],
                         [32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282,
                          6554, 5958, 5461, 5041, 4681, 4369, 4096])

    def test_assembly_covers_stream(self):
        rng = np.random.default_rng(16)
        for config in (Config(channels=6, width=24), Config(channels=5, width=20), Config()):
            numbers = [0x030001 + s + (3 if s > 9 else 0) for s in range(16)]
            sectors = [model.SectorView(n, bool(rng.integers(0, 4)), False, 0, None, None) for n in numbers]
            samples, fragments = model.assemble_samples(sectors, config)
            positions = [p for _, group in samples for p in group] + [p for group in fragments for p in group]
            self.assertEqual(sorted(positions), list(range(16 * model.MAIN_BYTES)))
            for channel, group in samples:
                self.assertEqual(group, list(range(group[0], group[0] + config.bytes_per_sample)))
                self.assertLess(channel, config.channels)
            for group in fragments:
                self.assertLess(len(group), config.bytes_per_sample)


class StreamTest(unittest.TestCase):

    def test_configuration_packets(self):
        self.assertEqual(Config.from_payload(Config(2, 6, 20, 15, False).payload()), Config(2, 6, 20, 15, False))
        self.assertIsNone(Config.from_payload([0x01, 16, 1, 0]))
        self.assertIsNone(Config.from_payload([0x18, 4, 1, 0]))
        self.assertIsNone(Config.from_payload([0x01, 4, 2, 0]))
        self.assertEqual(Config().word(), 0x1404)

    def test_parser(self):
        block = np.zeros((208, 182), dtype=np.uint8)
        hints = np.zeros(block.shape, dtype=bool)
        dsd = Config(1, 2, 16, 4, True)
        stream = [(0, 0, 7)] + model.config_packet(dsd) + model.block_packet(block, hints)[:50]
        stream += model.config_packet(dsd)[:3] + model.block_packet(block, hints) + [(0, 1, 3)]
        parse = model.parse_stream(stream)
        self.assertEqual(len(parse.blocks), 1)
        self.assertEqual(parse.blocks[0].config, dsd)
        self.assertTrue(parse.blocks[0].discontinuity)
        self.assertEqual(parse.blocks[0].first_index, len(stream) - 1 - model.BLOCK_BYTES)
        self.assertEqual((parse.config_errors, parse.discarded_blocks), (1, 1))

    def test_byte_after_configuration(self):
        block = np.zeros((208, 182), dtype=np.uint8)
        hints = np.zeros(block.shape, dtype=bool)
        dsd = Config(1, 1, 16, 7, False)
        stream = model.config_packet(dsd) + [(0, 0, 0x5A)] + model.block_packet(block, hints)
        parse = model.parse_stream(stream)
        self.assertEqual(parse.blocks[0].config, dsd)
        self.assertEqual((parse.config_errors, parse.config_error), (0, False))

    def test_march(self):
        rng = np.random.default_rng(5)
        blocks = [rng.integers(0, 256, (208, 182), dtype=np.uint8) for _ in range(3)]
        hints = np.zeros((208, 182), dtype=bool)
        packets = [model.block_packet(block, hints) for block in blocks]
        dsd = Config(1, 2, 16, 4, True)

        # a whole block still in flight, then one cut by the march
        stream = model.config_packet(dsd) + packets[0] + [model.March(in_flight=1)] + packets[1]
        stream += packets[2][:500] + [model.March()] + packets[2]
        parse = model.parse_stream(stream)
        self.assertEqual([int(p.received[5, 7]) for p in parse.blocks],
                         [int(blocks[1][5, 7]), int(blocks[2][5, 7])])
        self.assertEqual([p.discontinuity for p in parse.blocks], [True, True])
        self.assertEqual([p.config for p in parse.blocks], [dsd, dsd])
        self.assertEqual((parse.march_lost_blocks, parse.discarded_blocks), (1, 1))
        self.assertEqual(parse.blocks[1].first_index, len(stream) - 2 - model.BLOCK_BYTES)

        # bytes dropped during a march, the packet-less rest of their block, an idle march
        stream = model.config_packet(dsd) + [model.March(dropped_bytes=40)] + packets[0][40:900] + packets[1]
        stream += [model.March()] + packets[2]
        parse = model.parse_stream(stream)
        self.assertEqual(len(parse.blocks), 2)
        self.assertEqual([p.discontinuity for p in parse.blocks], [True, False])
        self.assertEqual((parse.march_lost_blocks, parse.discarded_blocks), (0, 0))

        # the march outcome reaches the first header
        output = model.run_stream(packets[0] + [model.March(in_flight=1)] + packets[1])
        self.assertEqual(len(output.outputs), 1)
        self.assertTrue(output.words[0][1] >> 24 & model.STATUS_DISCONTINUITY)
        self.assertFalse(model.run_stream(packets[1]).words[0][1] >> 24 & model.STATUS_DISCONTINUITY)


if __name__ == "__main__":
    unittest.main()
