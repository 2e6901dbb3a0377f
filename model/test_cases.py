import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import sdm_model as m
from sdm_model import Status

COMMITTED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def words(lines):
    return [int(line, 16) for line in lines[1:]]


class CaseFilesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = gen_cases.build()
        cls.files = {case.name: case.files() for case in cls.cases}

    def test_headers_and_counts(self):
        for name, files in self.files.items():
            self.assertEqual(len(files), 10, name)
            for key, lines in files.items():
                self.assertEqual(lines[0], gen_cases.HEADER, (name, key))
            head = words(files["head"])
            self.assertEqual(len(head), 16)
            self.assertEqual(head[0] % gen_cases.WINDOW_BYTES, 0)
            for position, key in enumerate(("cmd", "tcmd", "noc_src", "rreq", "noc", "wreq",
                                            "wdat", "cpl"), start=1):
                self.assertEqual(head[position], len(files[key]) - 1, (name, key))

    def test_every_packet_completes(self):
        for case in self.cases:
            cmd = words(self.files[case.name]["cmd"])
            commands = 0
            first = True
            for word in cmd:
                if first and m.bits(word, 3, 0) == m.Opcode.COMMAND:
                    commands += 1
                if not first:
                    self.assertEqual(m.bits(word, 132, 132), 0, case.name)
                first = bool(m.bits(word, 128, 128))
            self.assertTrue(first, case.name)
            self.assertEqual(commands, len(self.files[case.name]["cpl"]) - 1, case.name)

    def test_spans_inside_window(self):
        for case in self.cases:
            for key in ("rreq", "wreq"):
                for word in words(self.files[case.name][key]):
                    address = m.bits(word, 63, 0)
                    length = m.bits(word, 76, 64)
                    self.assertTrue(case.base <= address and address + length <= case.base + gen_cases.WINDOW_BYTES)
                    self.assertTrue(1 <= length <= 4096)
                    self.assertLessEqual(address % 4096 + length, 4096, (case.name, hex(address)))

    def test_write_beats_match_requests(self):
        for case in self.cases:
            beats = iter(words(self.files[case.name]["wdat"]))
            for request in words(self.files[case.name]["wreq"]):
                address = m.bits(request, 63, 0)
                end = address + m.bits(request, 76, 64)
                for beat in range(address & ~15, end, 16):
                    word = next(beats)
                    strobe = m.bits(word, 143, 128)
                    lanes = [lane for lane in range(16) if address <= beat + lane < end]
                    self.assertEqual(strobe, sum(1 << lane for lane in lanes), case.name)
                    self.assertEqual(m.bits(word, 144, 144), int(beat + 16 >= end))
                    self.assertEqual(m.bits(word, 150, 148), m.bits(request, 86, 84))
            self.assertIsNone(next(beats, None), case.name)

    def test_noc_blocks_whole(self):
        for case in self.cases:
            run = 0
            for word in words(self.files[case.name]["noc"]):
                run += 1
                if m.bits(word, 136, 136):
                    self.assertIn(run, (33, 257), case.name)
                    self.assertEqual(m.bits(word, 127, 64), 0)
                    run = 0
            self.assertEqual(run, 0, case.name)

    def test_inserted_pi(self):
        checked = 0
        for case in self.cases:
            for tile in case.engine.tiles:
                for trace in tile:
                    command = trace.command
                    if command.action != m.Action.INSERT:
                        continue
                    for index, block in enumerate(trace.noc_blocks):
                        data = block.data[:command.data_bytes]
                        self.assertEqual(block.data[command.data_bytes:],
                                         m.make_pi(data, command.app_tag, command.ref_tag(index)))
                        checked += 1
        self.assertGreater(checked, 50)

    def test_statuses_covered(self):
        seen = {completion.status for case in self.cases for completion in case.engine.completions}
        self.assertEqual(seen, set(Status))

    def test_descriptor_types_covered(self):
        kinds = set()
        chains = 0
        for case in self.cases:
            for tile in case.engine.tiles:
                for trace in tile:
                    kinds.update(span.kind for span in trace.walk.spans)
                    if trace.walk.status == Status.OK and len(trace.walk.segments) > 2:
                        chains += 1
        self.assertEqual(kinds, {0, 1, 4})
        self.assertGreater(chains, 2)

    def test_tile_waits(self):
        for case in self.cases:
            used = [set() for _ in range(m.TILES)]
            for word in words(self.files[case.name]["tcmd"]):
                tile = m.bits(word, 194, 192)
                context = m.bits(word, 5, 0)
                if m.bits(word, 200, 200):
                    used[tile].clear()
                self.assertNotIn(context, used[tile], case.name)
                used[tile].add(context)

    def test_read_data_from_noc_source(self):
        checked = 0
        for case in self.cases:
            files = self.files[case.name]
            source = words(files["noc_src"])
            beats = {tile: [] for tile in range(m.TILES)}
            for word in words(files["wdat"]):
                beats[m.bits(word, 150, 148)].append(word)
            written = {tile: bytearray() for tile in range(m.TILES)}
            for tile, tile_beats in beats.items():
                for word in tile_beats:
                    strobe = m.bits(word, 143, 128)
                    written[tile] += bytes((word >> (8 * lane)) & 0xFF for lane in range(16)
                                           if strobe >> lane & 1)
            expected = {tile: bytearray() for tile in range(m.TILES)}
            plain = {tile: True for tile in range(m.TILES)}
            for word in words(files["tcmd"]):
                command = m.ExpandedCommand.decode(word & ((1 << 192) - 1))
                tile = m.bits(word, 194, 192)
                if command.direction != m.Direction.NOC_TO_HOST:
                    continue
                trace = next(trace for trace in case.engine.tiles[tile]
                             if trace.command == command)
                if trace.walk.status != Status.OK or any(span.dropped for span in trace.walk.spans):
                    plain[tile] = False
                beats_per_block = -(-command.block_bytes // 16)
                first = m.bits(word, 255, 224)
                for index in range(command.count):
                    block = b"".join(source[first + index * beats_per_block + beat].to_bytes(16, "little")
                                     for beat in range(beats_per_block))
                    keep = command.data_bytes if command.action == m.Action.STRIP else command.block_bytes
                    expected[tile] += block[:keep]
            for tile in range(m.TILES):
                if plain[tile] and expected[tile]:
                    self.assertEqual(written[tile], expected[tile], (case.name, tile))
                    checked += 1
        self.assertGreater(checked, 10)

    def test_prefetch_stays_in_window(self):
        for case in self.cases:
            end = case.base + gen_cases.WINDOW_BYTES
            for tile in case.engine.tiles:
                for trace in tile:
                    for address, length in trace.walk.segments:
                        self.assertLessEqual(address + length, end, case.name)
                        last = m.Descriptor.decode(case.memory.read_word(address + length - 16))
                        if last.is_link:
                            self.assertTrue(case.base <= last.address
                                            and last.address + min(last.length, 65552) <= end, case.name)

    def test_committed_cases_are_current(self):
        if not os.path.isfile(os.path.join(COMMITTED, "index.hex")):
            self.skipTest("no committed cases")
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(self.cases, directory)
            for root, _, names in os.walk(directory):
                for name in names:
                    fresh = os.path.join(root, name)
                    committed = os.path.join(COMMITTED, os.path.relpath(fresh, directory))
                    with open(fresh) as first, open(committed) as second:
                        self.assertEqual(first.read(), second.read(), committed)


if __name__ == "__main__":
    unittest.main()
