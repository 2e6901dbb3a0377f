import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as m
from sdm_model import Action, Direction, Status


def pattern(length, seed=1):
    return bytes((seed * 37 + index * 11 + (index >> 8)) & 0xFF for index in range(length))


def command(direction=Direction.HOST_TO_NOC, action=Action.INSERT, count=1, size_4096=False,
            keyed_allowed=False, checks=(False, False, False), app_tag=0, app_tag_mask=0,
            initial_ref_tag=0, sgl1=None, context=3, identifier=0x1234):
    sgl1 = sgl1 or m.last_segment(0x1000, 16)
    return m.ExpandedCommand(context=context, direction=direction, action=action,
                             size_4096=size_4096, check_guard=checks[0],
                             check_app_tag=checks[1], check_ref_tag=checks[2],
                             keyed_allowed=keyed_allowed, app_tag=app_tag,
                             app_tag_mask=app_tag_mask, identifier=identifier, count=count,
                             initial_ref_tag=initial_ref_tag, sgl1_address=sgl1.address,
                             sgl1_length=sgl1.length,
                             sgl1_last=sgl1.kind == m.DescriptorType.LAST_SEGMENT)


def one_segment(descriptors, address=0x1000, last=True):
    memory = m.Memory()
    length = m.write_segment(memory, address, descriptors)
    link = m.last_segment(address, length) if last else m.segment(address, length)
    return memory, link


def protected_blocks(count, data_bytes=512, app_tag=0x5A5A, initial_ref_tag=0, seed=3):
    blocks = []
    for index in range(count):
        data = pattern(data_bytes, seed + index)
        blocks.append(data + m.make_pi(data, app_tag, (initial_ref_tag + index) % (1 << 32)))
    return blocks


class GuardCrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(m.guard_crc(b"123456789"), 0xD0DB)

    def test_zero_data(self):
        self.assertEqual(m.guard_crc(bytes(512)), 0)

    def test_running_value(self):
        data = pattern(520)
        self.assertEqual(m.guard_crc(data[300:], m.guard_crc(data[:300])), m.guard_crc(data))

    def test_bitwise_reference(self):
        data = pattern(64, 9)
        crc = 0
        for byte in data:
            for bit in range(7, -1, -1):
                feedback = ((crc >> 15) & 1) ^ ((byte >> bit) & 1)
                crc = ((crc << 1) & 0xFFFF) ^ (0x8BB7 if feedback else 0)
        self.assertEqual(m.guard_crc(data), crc)


class EncodingTest(unittest.TestCase):
    def test_descriptor_bytes(self):
        word = m.data_block(0x1122334455667788, 0x99AABBCC).encode()
        raw = word.to_bytes(16, "little")
        self.assertEqual(raw[0:8], bytes.fromhex("8877665544332211"))
        self.assertEqual(raw[8:12], bytes.fromhex("ccbbaa99"))
        self.assertEqual(raw[15], 0x00)
        self.assertEqual(m.last_segment(0, 16).encode() >> 124, 3)

    def test_keyed_descriptor(self):
        descriptor = m.keyed_data_block(0x4000, 0xABCDEF, 0x12345678)
        word = descriptor.encode()
        self.assertEqual(m.bits(word, 87, 64), 0xABCDEF)
        self.assertEqual(m.bits(word, 119, 88), 0x12345678)
        self.assertEqual(m.Descriptor.decode(word), descriptor)

    def test_subtype_ignored_by_walk(self):
        memory, link = one_segment([m.Descriptor(0, 0x2000, 512, subtype=0xA)])
        walk = m.walk_sgl(command(sgl1=link), memory)
        self.assertEqual(walk.status, Status.OK)

    def test_expanded_round_trip(self):
        original = command(direction=Direction.NOC_TO_HOST, action=Action.PASS, count=65535,
                           size_4096=True, keyed_allowed=True, checks=(True, False, True),
                           app_tag=0xBEEF, app_tag_mask=0xF0F0, initial_ref_tag=0xFFFFFFFF,
                           sgl1=m.segment(0xFFFF_FFFF_FFFF_FFF0, 65536), context=63,
                           identifier=0xFFFF)
        word = original.encode()
        self.assertLess(word, 1 << 192)
        self.assertEqual(m.ExpandedCommand.decode(word), original)
        self.assertEqual(m.bits(word, 190, 174), 65536)
        self.assertEqual(m.bits(word, 12, 10), 0b101)

    def test_completion_fields(self):
        completion = m.Completion(0xABCD, 5 * 64 + 17, Status.REF_TAG_ERROR, 0x1234)
        self.assertEqual(completion.cpl_data(), 0xABCD | (0x151 << 16) | (13 << 28) | (0x1234 << 32))
        self.assertEqual(completion.tcpl_data(), 0xABCD | (17 << 16) | (13 << 24) | (0x1234 << 28))


class SplitTest(unittest.TestCase):
    def test_inside_page(self):
        self.assertEqual(m.split_span(0x1010, 100), [(0x1010, 100)])

    def test_whole_page(self):
        self.assertEqual(m.split_span(0x3000, 4096), [(0x3000, 4096)])

    def test_page_crossing(self):
        self.assertEqual(m.split_span(0x1FF8, 24), [(0x1FF8, 8), (0x2000, 16)])

    def test_long_unaligned(self):
        pieces = m.split_span(0x0FF0, 9000)
        self.assertEqual(pieces, [(0x0FF0, 16), (0x1000, 4096), (0x2000, 4096), (0x3000, 792)])

    def test_zero_length(self):
        self.assertEqual(m.split_span(0x1234, 0), [])


class WalkTest(unittest.TestCase):
    def walk(self, descriptors, last=True, **options):
        memory, link = one_segment(descriptors, last=last)
        return m.walk_sgl(command(sgl1=link, **options), memory)

    def test_single_span(self):
        walk = self.walk([m.data_block(0x8000, 512)])
        self.assertEqual(walk.status, Status.OK)
        self.assertEqual(walk.moved, 512)

    def test_chain(self):
        memory = m.Memory()
        third = m.write_segment(memory, 0x3000, [m.data_block(0x9200, 512)])
        second = m.write_segment(memory, 0x2000, [m.data_block(0x9000, 256), m.bit_bucket(0),
                                                  m.last_segment(0x3000, third)])
        first = m.write_segment(memory, 0x1000, [m.data_block(0x8000, 256), m.segment(0x2000, second)])
        walk = m.walk_sgl(command(direction=Direction.NOC_TO_HOST, action=Action.STRIP, count=2,
                                  sgl1=m.segment(0x1000, first)), memory)
        self.assertEqual(walk.status, Status.OK)
        self.assertEqual([span.length for span in walk.spans], [256, 256, 0, 512])
        self.assertEqual(walk.segments, [(0x1000, 32), (0x2000, 48), (0x3000, 16)])

    def test_zero_length_span(self):
        walk = self.walk([m.data_block(0x8000, 0), m.data_block(0x8000, 512)])
        self.assertEqual(walk.status, Status.OK)

    def test_bad_type(self):
        walk = self.walk([m.data_block(0x8000, 256), m.Descriptor(5, 0, 256)])
        self.assertEqual((walk.status, walk.moved), (Status.SGL_BAD_TYPE, 256))

    def test_bit_bucket_in_write(self):
        walk = self.walk([m.bit_bucket(512)])
        self.assertEqual(walk.status, Status.SGL_BIT_BUCKET_IN_WRITE)

    def test_bit_bucket_in_read(self):
        walk = self.walk([m.bit_bucket(512)], direction=Direction.NOC_TO_HOST, action=Action.STRIP)
        self.assertEqual(walk.status, Status.OK)

    def test_key_not_allowed(self):
        walk = self.walk([m.keyed_data_block(0x8000, 512, 7)])
        self.assertEqual(walk.status, Status.SGL_KEY_NOT_ALLOWED)
        walk = self.walk([m.keyed_data_block(0x8000, 512, 7)], keyed_allowed=True)
        self.assertEqual(walk.status, Status.OK)

    def test_link_not_last(self):
        walk = self.walk([m.last_segment(0x2000, 16), m.data_block(0x8000, 512)], last=False)
        self.assertEqual(walk.status, Status.SGL_BAD_SEGMENT)

    def test_link_in_last_segment(self):
        walk = self.walk([m.data_block(0x8000, 256), m.last_segment(0x2000, 16)])
        self.assertEqual((walk.status, walk.moved), (Status.SGL_BAD_SEGMENT, 256))

    def test_link_lengths(self):
        for length in (0, 8, 65552):
            walk = self.walk([m.data_block(0x8000, 256), m.last_segment(0x2000, length)], last=False)
            self.assertEqual(walk.status, Status.SGL_BAD_SEGMENT, length)

    def test_segment_without_link(self):
        walk = self.walk([m.data_block(0x8000, 256), m.data_block(0x8100, 256)], last=False)
        self.assertEqual((walk.status, walk.moved), (Status.SGL_BAD_SEGMENT, 256))

    def test_spans_too_short(self):
        walk = self.walk([m.data_block(0x8000, 256)])
        self.assertEqual((walk.status, walk.moved), (Status.SGL_LENGTH_MISMATCH, 256))

    def test_span_too_long(self):
        walk = self.walk([m.data_block(0x8000, 256), m.data_block(0x8100, 257)])
        self.assertEqual((walk.status, walk.moved), (Status.SGL_LENGTH_MISMATCH, 256))

    def test_descriptor_after_end(self):
        walk = self.walk([m.data_block(0x8000, 512), m.data_block(0x8200, 0)])
        self.assertEqual((walk.status, walk.moved), (Status.SGL_LENGTH_MISMATCH, 512))

    def test_bad_type_checked_first(self):
        walk = self.walk([m.data_block(0x8000, 512), m.Descriptor(9, 0, 0)])
        self.assertEqual(walk.status, Status.SGL_BAD_TYPE)

    def test_self_loop_raises(self):
        memory = m.Memory()
        m.write_segment(memory, 0x1000, [m.segment(0x1000, 16)])
        with self.assertRaises(m.ModelError):
            m.walk_sgl(command(sgl1=m.segment(0x1000, 16)), memory, descriptor_limit=1000)


class DatapathTest(unittest.TestCase):
    def test_insert_512(self):
        memory, link = one_segment([m.data_block(0x8010, 700), m.data_block(0x9000, 324)])
        host = m.Memory()
        host.write(0x8010, pattern(700, 1))
        host.write(0x9000, pattern(324, 2))
        trace = m.run_command(command(count=2, app_tag=0xA5A5, initial_ref_tag=0xFFFFFFFF,
                                      sgl1=link), 1, memory, host)
        stream = pattern(700, 1) + pattern(324, 2)
        self.assertEqual(trace.completion, m.Completion(0x1234, 64 + 3, Status.OK, 0))
        self.assertEqual([block.data for block in trace.noc_blocks],
                         [stream[:512] + m.make_pi(stream[:512], 0xA5A5, 0xFFFFFFFF),
                          stream[512:] + m.make_pi(stream[512:], 0xA5A5, 0)])
        self.assertEqual(trace.host_reads, [m.HostRead(0x8010, 700), m.HostRead(0x9000, 324)])

    def test_insert_4096_page_crossing(self):
        memory, link = one_segment([m.data_block(0x8800, 4096)])
        host = m.Memory()
        host.write(0x8800, pattern(4096))
        trace = m.run_command(command(count=1, size_4096=True, sgl1=link), 0, memory, host)
        self.assertEqual(trace.host_reads, [m.HostRead(0x8800, 2048), m.HostRead(0x9000, 2048)])
        self.assertEqual(len(trace.noc_blocks[0].data), 4104)

    def test_keyed_reads(self):
        memory, link = one_segment([m.keyed_data_block(0xAF00, 512, 0xCAFEF00D)])
        trace = m.run_command(command(keyed_allowed=True, sgl1=link), 0, memory, m.Memory())
        self.assertEqual(trace.host_reads, [m.HostRead(0xAF00, 256, True, 0xCAFEF00D),
                                            m.HostRead(0xB000, 256, True, 0xCAFEF00D)])

    def test_strip_with_bit_bucket(self):
        blocks = protected_blocks(2)
        memory, link = one_segment([m.data_block(0x8003, 300), m.bit_bucket(424),
                                    m.data_block(0xA000, 300)])
        strip = command(direction=Direction.NOC_TO_HOST, action=Action.STRIP, count=2, sgl1=link,
                        checks=(True, True, True), app_tag=0x5A5A, app_tag_mask=0xFFFF)
        trace = m.run_command(strip, 2, memory, None, lambda tile, cmd: blocks)
        data = blocks[0][:512] + blocks[1][:512]
        self.assertEqual(trace.completion.status, Status.OK)
        self.assertEqual(trace.host_writes, [m.HostWrite(0x8003, data[:300]),
                                             m.HostWrite(0xA000, data[724:])])
        self.assertEqual(trace.noc_reads, [m.NocRead(3, 0, 2)])

    def test_noc_pull_steps(self):
        self.assertEqual(m.noc_pull_requests(command(count=19), 19),
                         [m.NocRead(3, 0, 8), m.NocRead(3, 8, 8), m.NocRead(3, 16, 3)])
        self.assertEqual(m.noc_pull_requests(command(count=2, size_4096=True), 2),
                         [m.NocRead(3, 0, 1), m.NocRead(3, 1, 1)])

    def test_pass_keeps_pi(self):
        blocks = protected_blocks(3)
        host = m.Memory()
        host.write(0x8000, b"".join(blocks))
        memory, link = one_segment([m.data_block(0x8000, 3 * 520)])
        trace = m.run_command(command(action=Action.PASS, count=3, sgl1=link,
                                      checks=(True, True, True), app_tag=0x5A5A,
                                      app_tag_mask=0xFFFF), 0, memory, host)
        self.assertEqual([block.data for block in trace.noc_blocks], blocks)
        self.assertEqual(trace.completion.status, Status.OK)


class ProtectionTest(unittest.TestCase):
    def check(self, blocks, **options):
        settings = dict(checks=(True, True, True), app_tag=0x5A5A, app_tag_mask=0xFFFF)
        settings.update(options)
        return m.first_pi_error(blocks, command(count=len(blocks), **settings))

    @staticmethod
    def corrupt(block, position, value):
        changed = bytearray(block)
        changed[position] = value
        return bytes(changed)

    def test_clean(self):
        self.assertEqual(self.check(protected_blocks(4)), (Status.OK, 0))

    def test_guard(self):
        blocks = protected_blocks(4)
        blocks[2] = self.corrupt(blocks[2], 17, blocks[2][17] ^ 1)
        self.assertEqual(self.check(blocks), (Status.GUARD_ERROR, 2))
        self.assertEqual(self.check(blocks, checks=(False, True, True)), (Status.OK, 0))

    def test_app_tag_mask(self):
        blocks = protected_blocks(2, app_tag=0x5A00)
        self.assertEqual(self.check(blocks), (Status.APP_TAG_ERROR, 0))
        self.assertEqual(self.check(blocks, app_tag_mask=0xFF00), (Status.OK, 0))

    def test_ref_tag(self):
        blocks = protected_blocks(3, initial_ref_tag=7)
        self.assertEqual(self.check(blocks, initial_ref_tag=7), (Status.OK, 0))
        self.assertEqual(self.check(blocks, initial_ref_tag=8), (Status.REF_TAG_ERROR, 0))

    def test_ref_tag_wraps(self):
        blocks = protected_blocks(3, initial_ref_tag=0xFFFFFFFE)
        self.assertEqual(self.check(blocks, initial_ref_tag=0xFFFFFFFE), (Status.OK, 0))

    def test_first_failed_check_of_block(self):
        blocks = protected_blocks(2, app_tag=0x1111, initial_ref_tag=9)
        blocks[1] = self.corrupt(blocks[1], 0, blocks[1][0] ^ 0x80)
        self.assertEqual(self.check(blocks, initial_ref_tag=9), (Status.APP_TAG_ERROR, 0))
        self.assertEqual(self.check(blocks, initial_ref_tag=9, checks=(True, False, True)),
                         (Status.GUARD_ERROR, 1))

    def test_escape(self):
        blocks = protected_blocks(2, app_tag=0xFFFF, initial_ref_tag=100)
        blocks[0] = self.corrupt(blocks[0], 5, blocks[0][5] ^ 4)
        self.assertEqual(self.check(blocks), (Status.OK, 0))

    def test_sgl_error_wins(self):
        blocks = protected_blocks(2, app_tag=0x0001)
        memory, link = one_segment([m.data_block(0x8000, 520), m.Descriptor(12, 0, 520)])
        trace = m.run_command(command(direction=Direction.NOC_TO_HOST, action=Action.PASS,
                                      count=2, sgl1=link, checks=(True, True, True),
                                      app_tag=0x5A5A, app_tag_mask=0xFFFF),
                              0, memory, None, lambda tile, cmd: blocks)
        self.assertEqual((trace.completion.status, trace.completion.block), (Status.SGL_BAD_TYPE, 1))
        self.assertEqual(trace.host_writes, [m.HostWrite(0x8000, blocks[0])])
        self.assertEqual(trace.noc_reads, [m.NocRead(3, 0, 1)])


class SglErrorDataTest(unittest.TestCase):
    def test_partial_block_dropped(self):
        memory, link = one_segment([m.data_block(0x8000, 700), m.bit_bucket(324)])
        host = m.Memory()
        host.write(0x8000, pattern(700))
        trace = m.run_command(command(count=2, sgl1=link), 0, memory, host)
        self.assertEqual(trace.completion.status, Status.SGL_BIT_BUCKET_IN_WRITE)
        self.assertEqual(trace.completion.block, 1)
        self.assertEqual(len(trace.noc_blocks), 1)
        self.assertEqual(trace.host_reads, [m.HostRead(0x8000, 700)])

    def test_index_after_all_blocks(self):
        memory, link = one_segment([m.data_block(0x8000, 1024), m.data_block(0x9000, 16)])
        trace = m.run_command(command(count=2, sgl1=link), 0, memory, m.Memory())
        self.assertEqual(trace.completion.status, Status.SGL_LENGTH_MISMATCH)
        self.assertEqual(trace.completion.block, 2)
        self.assertEqual(len(trace.noc_blocks), 2)


class DecoderTest(unittest.TestCase):
    def setUp(self):
        self.decoder = m.Decoder()
        self.decoder.packet(m.format_packet(1, size_4096=True))
        self.decoder.packet(m.template_packet(2, m.Template(valid=True, format_entry=1)))
        self.sgl1 = m.last_segment(0x1000, 32)

    def decode(self, template=2, context=70, identifier=9, count=1, sgl1=None, beats=None):
        packet = m.command_packet(template, context, identifier, count, 0x77, sgl1 or self.sgl1)
        return self.decoder.packet(beats if beats is not None else packet)

    def test_expand(self):
        tile, expanded = self.decode()
        self.assertEqual((tile, expanded.context, expanded.count), (1, 6, 1))
        self.assertTrue(expanded.size_4096 and expanded.sgl1_last)
        self.assertEqual((expanded.sgl1_address, expanded.sgl1_length), (0x1000, 32))

    def test_order_of_checks(self):
        bad_sgl1 = m.data_block(0x1000, 32)
        first, second = m.command_packet(5, 70, 9, 0, 0, bad_sgl1)
        self.assertEqual(self.decode(beats=[first]).status, Status.BAD_PACKET)
        self.assertEqual(self.decode(beats=[first, second, second]).status, Status.BAD_PACKET)
        self.assertEqual(self.decode(template=5, count=0, sgl1=bad_sgl1).status, Status.BAD_TEMPLATE)
        self.assertEqual(self.decode(count=0, sgl1=bad_sgl1).status, Status.BAD_COUNT)
        self.assertEqual(self.decode(sgl1=bad_sgl1).status, Status.BAD_SGL1)
        self.assertIsInstance(self.decode()[1], m.ExpandedCommand)
        self.assertEqual(self.decode(sgl1=bad_sgl1).status, Status.BAD_SGL1)
        busy = self.decode(identifier=10)
        self.assertEqual((busy.status, busy.identifier, busy.context), (Status.CONTEXT_BUSY, 10, 70))
        self.decoder.idle(70)
        self.assertIsInstance(self.decode()[1], m.ExpandedCommand)

    def test_bad_sgl1_lengths(self):
        for length in (0, 8, 65552):
            self.assertEqual(self.decode(sgl1=m.segment(0x1000, length)).status, Status.BAD_SGL1)
        self.assertIsInstance(self.decode(sgl1=m.segment(0x1000, 65536))[1], m.ExpandedCommand)

    def test_template_checks(self):
        cases = [(m.Template(valid=False, format_entry=1), Status.BAD_TEMPLATE),
                 (m.Template(valid=True, format_entry=0), Status.BAD_TEMPLATE),
                 (m.Template(valid=True, format_entry=1, direction=1), Status.BAD_TEMPLATE),
                 (m.Template(valid=True, format_entry=1, action=Action.STRIP), Status.BAD_TEMPLATE),
                 (m.Template(valid=True, format_entry=1, action=Action.RESERVED), Status.BAD_TEMPLATE)]
        for template, status in cases:
            self.decoder.packet(m.template_packet(4, template))
            self.assertEqual(self.decode(template=4).status, status, template)
        for direction in Direction:
            self.decoder.packet(m.template_packet(4, m.Template(valid=True, format_entry=1,
                                                                direction=direction,
                                                                action=Action.PASS)))
            self.assertIsInstance(self.decode(template=4, context=direction)[1], m.ExpandedCommand)

    def test_malformed_configuration_ignored(self):
        self.decoder.packet(m.format_packet(1, size_4096=False) * 2)
        self.assertEqual(self.decoder.packet([0xF]), None)
        self.assertEqual(self.decoder.packet([0x0, 0x0, 0x0]), None)
        self.assertTrue(self.decoder.formats[1].size_4096)

    def test_configuration_applies_later(self):
        _, before = self.decode(context=1)
        self.decoder.packet(m.format_packet(1, size_4096=False))
        _, after = self.decode(context=2)
        self.assertTrue(before.size_4096)
        self.assertFalse(after.size_4096)


class EngineTest(unittest.TestCase):
    def test_two_tiles(self):
        descriptors = m.Memory()
        m.write_segment(descriptors, 0x1000, [m.data_block(0x8000, 512)])
        host = m.Memory()
        host.write(0x8000, pattern(512))
        engine = m.Engine(descriptors, host)
        engine.packet(m.format_packet(0))
        engine.packet(m.template_packet(0, m.Template(valid=True)))
        for context in (5, 64 * 7 + 5):
            engine.packet(m.command_packet(0, context, context, 1, 0, m.last_segment(0x1000, 16)))
        engine.packet(m.command_packet(0, 5, 99, 1, 0, m.last_segment(0x1000, 16)))
        self.assertEqual(engine.tile_completions(0), [m.Completion(5, 5, Status.OK)])
        self.assertEqual(engine.tile_completions(7), [m.Completion(453, 453, Status.OK)])
        self.assertEqual(engine.decoder_completions, [m.Completion(99, 5, Status.CONTEXT_BUSY)])
        self.assertEqual(engine.tiles[0][0].noc_blocks, engine.tiles[7][0].noc_blocks)


if __name__ == "__main__":
    unittest.main()
