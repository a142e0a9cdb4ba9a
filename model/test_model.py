"""Known-answer and scenario tests of the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xbar_cell as fmt
import xbar_model as model

# Polynomials as the interface states them, used by the independent references below
HEADER_POLY = 0x107
CRC32_POLY = 0x104C11DB7


def poly_mod(dividend, divisor):
    """Remainder of GF(2) polynomial division, both given as bit masks."""
    width = divisor.bit_length()
    while dividend.bit_length() >= width:
        dividend ^= divisor << (dividend.bit_length() - width)
    return dividend


def reference_header_check(header):
    # CRC-8, init 0, no reflection: the 56 header bits times x^8, modulo the polynomial
    body = header & ((1 << 56) - 1)
    return poly_mod(body << 8, HEADER_POLY)


def reflect(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def reference_crc32(data):
    # Reflected CRC-32: bit 0 of byte 0 is the highest power, init and final XOR all ones
    bits = len(data) * 8
    message = reflect(int.from_bytes(data, "little"), bits)
    message ^= 0xFFFFFFFF << (bits - 32)
    remainder = poly_mod(message << 32, CRC32_POLY)
    return reflect(remainder, 32) ^ 0xFFFFFFFF


class ReferenceTest(unittest.TestCase):
    def test_catalogue_check_values(self):
        # CRC-8 with polynomial 0x07 and CRC-32 of "123456789"
        self.assertEqual(poly_mod(int.from_bytes(b"123456789", "big") << 8, HEADER_POLY), 0xF4)
        self.assertEqual(reference_crc32(b"123456789"), 0xCBF43926)


class HeaderTest(unittest.TestCase):
    def test_ingress_header_known_answer(self):
        header = fmt.ingress_header(fmt.TYPE_DATA, dest=5, sdest=3, sent=9, ret=0xA7, recv=0x3C)
        body = 0b01 | 5 << 3 | 3 << 6 | 9 << 9 | 0xA7 << 13 | 0x3C << 21
        self.assertEqual(header & ((1 << 56) - 1), body)
        self.assertEqual(header >> 56, reference_header_check(body))
        self.assertEqual(header >> 56, 0xCF)

    def test_egress_header_fields(self):
        freed = [1, 2, 3, 4, 5, 6, 7, 15]
        header = fmt.egress_header(fmt.TYPE_DATA, src=6, freed=freed, sent=200)
        parsed = fmt.parse_egress_header(header)
        self.assertEqual((parsed["src"], parsed["freed"], parsed["sent"]), (6, freed, 200))
        self.assertEqual(header >> 56, reference_header_check(header))
        self.assertTrue(parsed["check_ok"])

    def test_bad_type_fails_check(self):
        header = fmt.seal_header(0b11)
        self.assertFalse(fmt.header_ok(header))

    def test_flipped_bit_fails_check(self):
        header = fmt.ingress_header(fmt.TYPE_IDLE, sdest=2, sent=7)
        for bit in (0, 9, 28, 55, 60):
            self.assertFalse(fmt.header_ok(header ^ (1 << bit)), bit)


class CellTest(unittest.TestCase):
    def test_cell_crc_known_answer(self):
        header = fmt.ingress_header(fmt.TYPE_DATA, dest=2, sdest=2, sent=4)
        payload = bytes(range(52))
        cell = fmt.build_cell(header, payload)
        self.assertEqual(len(cell), 64)
        crc = int.from_bytes(cell[60:64], "little")
        self.assertEqual(crc, reference_crc32(cell[:60]))
        self.assertEqual(crc, 0xA49318E0)
        self.assertTrue(fmt.crc_ok(cell))

    def test_word_layout(self):
        cell = fmt.build_cell(fmt.ingress_header(fmt.TYPE_IDLE), bytes([0xAB]))
        words = fmt.cell_words(cell)
        self.assertEqual(words[0] & ((1 << 64) - 1), fmt.cell_header(cell))
        self.assertEqual((words[0] >> 64) & 0xFF, 0xAB)
        self.assertEqual(words[3] >> 96, int.from_bytes(cell[60:], "little"))
        self.assertEqual(fmt.words_to_cell(words), cell)

    def test_resync_payload(self):
        received = [0, 1, 2, 3, 12, 13, 14, 15]
        cell = fmt.build_cell(fmt.egress_header(fmt.TYPE_IDLE, resync=True), fmt.resync_payload(received))
        self.assertEqual(fmt.parse_resync_payload(cell), received)
        self.assertEqual((fmt.cell_words(cell)[0] >> 64) & 0xF0, 0x10)

    def test_corrupted_destination_fails_crc_only(self):
        card = model.LineCard(1, None)
        cell, _ = model.corrupt_destination(card, 2, 5)
        header = fmt.parse_ingress_header(fmt.cell_header(cell))
        self.assertTrue(header["check_ok"])
        self.assertEqual(header["dest"], 5)
        self.assertFalse(fmt.crc_ok(cell))


class ScenarioTest(unittest.TestCase):
    def assert_clean(self, result, faults):
        self.assertEqual(faults, [])
        self.assertEqual(result.stats.total("voq_drop"), 0)
        self.assertEqual(model.consistent(result), [])
        self.assertEqual(result.errors, [])

    def test_rx_reset_with_full_voq(self):
        result, before, faults = model.scenario_rx_reset_full_voq()
        self.assertEqual(before, 4)
        self.assert_clean(result, faults)

    def test_rx_reset_with_freed_counts_only_overcommits(self):
        result, _, faults = model.scenario_rx_reset_full_voq(legacy={"freed_only"})
        self.assertTrue(faults or result.stats.total("voq_drop"))

    def test_repeated_resync_cells(self):
        self.assert_clean(*model.scenario_repeated_resync())

    def test_crc_failure_with_corrupted_destination(self):
        result, faults = model.scenario_crc_corrupted_destination()
        self.assert_clean(result, faults)
        self.assertEqual(result.stats.total("crc_error"), 1)
        self.assertEqual(result.stats.total("lost_cell"), 1)

    def test_handshake_waits_for_old_echoes(self):
        result = model.Slice(seed=5, lc_credits=32)
        result.core_reset()
        start = result.cycle
        self.assertTrue(model.run_until(result, lambda m: m.ports[0].synced, 3000))
        self.assertGreaterEqual(result.cycle - start, model.ECHO_WAIT)
        self.assertLess(result.cycle - start, model.ECHO_WAIT + 40)

    def test_resync_after_handshake(self):
        self.assert_clean(*model.scenario_resync_after_handshake())

    def test_resync_without_echo_wait_takes_stale_echo(self):
        result, _ = model.scenario_resync_after_handshake(legacy={"no_echo_wait"})
        self.assertTrue(any("behind" in line for line in result.errors))

    def test_crc_failure_crediting_header_overcommits(self):
        result, faults = model.scenario_crc_corrupted_destination(legacy={"crc_uses_header"})
        self.assertTrue(faults)


class RegisterTest(unittest.TestCase):
    def test_counter_wraps_at_32_bits(self):
        stats = model.Stats()
        stats.counters[("rx_cell", 3)] = model.COUNTER_MOD + 5
        self.assertEqual(stats.read("rx_cell", 3), 5)

    def test_reads_add_up_across_a_wrap(self):
        stats = model.Stats()
        stats.counters[("tx_cell", 0)] = model.COUNTER_MOD - 2
        first = stats.read("tx_cell", 0)
        for _ in range(7):
            stats.count("tx_cell", 0)
        second = stats.read("tx_cell", 0)
        self.assertEqual((second - first) % model.COUNTER_MOD, 7)

    def test_core_reset_clears_counters(self):
        slice_model = model.Slice(seed=3)
        slice_model.run(3000)
        self.assertGreater(slice_model.stats.read("rx_cell", 0), 0)
        slice_model.core_reset()
        self.assertEqual(slice_model.stats.read("rx_cell", 0), 0)

    def test_no_register_for_internal_counts(self):
        with self.assertRaises(KeyError):
            model.Stats().read("resync_drop", 0)


if __name__ == "__main__":
    unittest.main()
