import enum
from dataclasses import dataclass, field


class Status(enum.IntEnum):
    OK = 0
    BAD_PACKET = 1
    BAD_TEMPLATE = 2
    BAD_COUNT = 3
    BAD_SGL1 = 4
    CONTEXT_BUSY = 5
    SGL_BAD_TYPE = 6
    SGL_BIT_BUCKET_IN_WRITE = 7
    SGL_KEY_NOT_ALLOWED = 8
    SGL_LENGTH_MISMATCH = 9
    SGL_BAD_SEGMENT = 10
    GUARD_ERROR = 11
    APP_TAG_ERROR = 12
    REF_TAG_ERROR = 13


class Opcode(enum.IntEnum):
    COMMAND = 1
    FORMAT_WRITE = 2
    TEMPLATE_WRITE = 3


class DescriptorType(enum.IntEnum):
    DATA_BLOCK = 0
    BIT_BUCKET = 1
    SEGMENT = 2
    LAST_SEGMENT = 3
    KEYED_DATA_BLOCK = 4


class Direction(enum.IntEnum):
    HOST_TO_NOC = 0
    NOC_TO_HOST = 1


class Action(enum.IntEnum):
    INSERT = 0
    STRIP = 1
    PASS = 2
    RESERVED = 3


TILES = 8
CONTEXTS_PER_TILE = 64
PI_BYTES = 8
PAGE_BYTES = 4096
MAX_REQUEST_BYTES = 4096
MAX_SEGMENT_BYTES = 65536
DESCRIPTOR_BYTES = 16
NOC_PULL_BLOCKS_512 = 8
NOC_PULL_BLOCKS_4096 = 1
APP_TAG_ESCAPE = 0xFFFF


class ModelError(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    width = high - low + 1
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit in [{high}:{low}]")
    return value << low


# GUARD CRC

def _guard_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ 0x8BB7 if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
        table.append(crc)
    return tuple(table)


GUARD_TABLE = _guard_table()


def guard_crc(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ GUARD_TABLE[(crc >> 8) ^ byte]
    return crc


# MEMORY

class Memory:
    def __init__(self):
        self.pages = {}

    def write(self, address, data):
        offset = 0
        while offset < len(data):
            location = address + offset
            start = location % PAGE_BYTES
            piece = min(len(data) - offset, PAGE_BYTES - start)
            page = self.pages.setdefault(location // PAGE_BYTES, bytearray(PAGE_BYTES))
            page[start:start + piece] = data[offset:offset + piece]
            offset += piece

    def read(self, address, length):
        data = bytearray()
        while len(data) < length:
            location = address + len(data)
            start = location % PAGE_BYTES
            piece = min(length - len(data), PAGE_BYTES - start)
            page = self.pages.get(location // PAGE_BYTES)
            data += page[start:start + piece] if page is not None else bytes(piece)
        return bytes(data)

    def write_word(self, address, value, size=DESCRIPTOR_BYTES):
        self.write(address, value.to_bytes(size, "little"))

    def read_word(self, address, size=DESCRIPTOR_BYTES):
        return int.from_bytes(self.read(address, size), "little")


# SGL DESCRIPTORS

@dataclass(frozen=True)
class Descriptor:
    kind: int
    address: int = 0
    length: int = 0
    key: int = 0
    subtype: int = 0

    @classmethod
    def decode(cls, word):
        kind = bits(word, 127, 124)
        keyed = kind == DescriptorType.KEYED_DATA_BLOCK
        return cls(kind=kind,
                   address=bits(word, 63, 0),
                   length=bits(word, 87, 64) if keyed else bits(word, 95, 64),
                   key=bits(word, 119, 88) if keyed else 0,
                   subtype=bits(word, 123, 120))

    def encode(self):
        word = place(self.address, 63, 0)
        if self.kind == DescriptorType.KEYED_DATA_BLOCK:
            word |= place(self.length, 87, 64) | place(self.key, 119, 88)
        else:
            word |= place(self.length, 95, 64)
        return word | place(self.subtype, 123, 120) | place(self.kind, 127, 124)

    @property
    def is_link(self):
        return self.kind in (DescriptorType.SEGMENT, DescriptorType.LAST_SEGMENT)


def data_block(address, length):
    return Descriptor(DescriptorType.DATA_BLOCK, address, length)


def bit_bucket(length):
    return Descriptor(DescriptorType.BIT_BUCKET, 0, length)


def keyed_data_block(address, length, key):
    return Descriptor(DescriptorType.KEYED_DATA_BLOCK, address, length, key)


def segment(address, length):
    return Descriptor(DescriptorType.SEGMENT, address, length)


def last_segment(address, length):
    return Descriptor(DescriptorType.LAST_SEGMENT, address, length)


def link_length_valid(length):
    return 0 < length <= MAX_SEGMENT_BYTES and length % DESCRIPTOR_BYTES == 0


def write_segment(memory, address, descriptors):
    for position, descriptor in enumerate(descriptors):
        word = descriptor if isinstance(descriptor, int) else descriptor.encode()
        memory.write_word(address + position * DESCRIPTOR_BYTES, word)
    return len(descriptors) * DESCRIPTOR_BYTES


# CONFIGURATION AND COMMAND PACKETS

@dataclass(frozen=True)
class FormatEntry:
    valid: bool = False
    size_4096: bool = False

    @property
    def data_bytes(self):
        return 4096 if self.size_4096 else 512


@dataclass(frozen=True)
class Template:
    valid: bool = False
    direction: int = Direction.HOST_TO_NOC
    action: int = Action.INSERT
    format_entry: int = 0
    check_guard: bool = False
    check_app_tag: bool = False
    check_ref_tag: bool = False
    keyed_allowed: bool = False
    app_tag: int = 0
    app_tag_mask: int = 0

    @property
    def matches(self):
        if self.action == Action.INSERT:
            return self.direction == Direction.HOST_TO_NOC
        if self.action == Action.STRIP:
            return self.direction == Direction.NOC_TO_HOST
        return self.action == Action.PASS


def format_packet(entry, valid=True, size_4096=False):
    beat = (place(Opcode.FORMAT_WRITE, 3, 0) | place(entry, 6, 4)
            | place(int(valid), 8, 8) | place(int(size_4096), 9, 9))
    return [beat]


def template_packet(number, template):
    beat = (place(Opcode.TEMPLATE_WRITE, 3, 0)
            | place(number, 7, 4)
            | place(int(template.valid), 8, 8)
            | place(template.direction, 9, 9)
            | place(template.action, 11, 10)
            | place(template.format_entry, 14, 12)
            | place(int(template.check_guard), 15, 15)
            | place(int(template.check_app_tag), 16, 16)
            | place(int(template.check_ref_tag), 17, 17)
            | place(int(template.keyed_allowed), 18, 18)
            | place(template.app_tag, 47, 32)
            | place(template.app_tag_mask, 63, 48))
    return [beat]


def command_packet(template, context, identifier, count, initial_ref_tag, sgl1):
    first = (place(Opcode.COMMAND, 3, 0)
             | place(template, 7, 4)
             | place(context, 16, 8)
             | place(identifier, 47, 32)
             | place(count, 63, 48)
             | place(initial_ref_tag, 95, 64))
    return [first, sgl1.encode()]


@dataclass(frozen=True)
class ExpandedCommand:
    context: int                       # the tile's context, 0 to 63
    direction: int
    action: int
    size_4096: bool
    check_guard: bool
    check_app_tag: bool
    check_ref_tag: bool
    keyed_allowed: bool
    app_tag: int
    app_tag_mask: int
    identifier: int
    count: int
    initial_ref_tag: int
    sgl1_address: int
    sgl1_length: int
    sgl1_last: bool

    @property
    def data_bytes(self):
        return 4096 if self.size_4096 else 512

    @property
    def block_bytes(self):
        return self.data_bytes + PI_BYTES

    @property
    def host_block_bytes(self):
        return self.block_bytes if self.action == Action.PASS else self.data_bytes

    @property
    def host_length(self):
        return self.count * self.host_block_bytes

    def ref_tag(self, index):
        return (self.initial_ref_tag + index) % (1 << 32)

    def encode(self):
        return (place(self.context, 5, 0)
                | place(self.direction, 6, 6)
                | place(self.action, 8, 7)
                | place(int(self.size_4096), 9, 9)
                | place(int(self.check_guard), 10, 10)
                | place(int(self.check_app_tag), 11, 11)
                | place(int(self.check_ref_tag), 12, 12)
                | place(int(self.keyed_allowed), 13, 13)
                | place(self.app_tag, 29, 14)
                | place(self.app_tag_mask, 45, 30)
                | place(self.identifier, 61, 46)
                | place(self.count, 77, 62)
                | place(self.initial_ref_tag, 109, 78)
                | place(self.sgl1_address, 173, 110)
                | place(self.sgl1_length, 190, 174)
                | place(int(self.sgl1_last), 191, 191))

    @classmethod
    def decode(cls, word):
        return cls(context=bits(word, 5, 0),
                   direction=bits(word, 6, 6),
                   action=bits(word, 8, 7),
                   size_4096=bool(bits(word, 9, 9)),
                   check_guard=bool(bits(word, 10, 10)),
                   check_app_tag=bool(bits(word, 11, 11)),
                   check_ref_tag=bool(bits(word, 12, 12)),
                   keyed_allowed=bool(bits(word, 13, 13)),
                   app_tag=bits(word, 29, 14),
                   app_tag_mask=bits(word, 45, 30),
                   identifier=bits(word, 61, 46),
                   count=bits(word, 77, 62),
                   initial_ref_tag=bits(word, 109, 78),
                   sgl1_address=bits(word, 173, 110),
                   sgl1_length=bits(word, 190, 174),
                   sgl1_last=bool(bits(word, 191, 191)))


# COMPLETIONS

@dataclass(frozen=True)
class Completion:
    identifier: int
    context: int                       # engine context, tile in bits 8:6
    status: Status
    block: int = 0

    @property
    def tile(self):
        return self.context >> 6

    def cpl_data(self):
        return (place(self.identifier, 15, 0) | place(self.context, 24, 16)
                | place(self.status, 31, 28) | place(self.block, 47, 32))

    def tcpl_data(self):
        return (place(self.identifier, 15, 0) | place(self.context % CONTEXTS_PER_TILE, 21, 16)
                | place(self.status, 27, 24) | place(self.block, 43, 28))


# TRACE RECORDS

@dataclass(frozen=True)
class HostRead:
    address: int
    length: int
    keyed: bool = False
    key: int = 0


@dataclass(frozen=True)
class HostWrite:
    address: int
    data: bytes
    keyed: bool = False
    key: int = 0


@dataclass(frozen=True)
class NocBlock:
    context: int
    data: bytes


@dataclass(frozen=True)
class NocRead:
    context: int
    first: int
    count: int


@dataclass(frozen=True)
class Span:
    kind: int
    address: int
    length: int
    key: int = 0

    @property
    def keyed(self):
        return self.kind == DescriptorType.KEYED_DATA_BLOCK

    @property
    def dropped(self):
        return self.kind == DescriptorType.BIT_BUCKET


@dataclass
class Walk:
    spans: list
    status: Status
    moved: int                         # host bytes of the spans moved in full
    segments: list                     # (address, length) of every segment reached


@dataclass
class CommandTrace:
    command: ExpandedCommand
    walk: Walk
    completion: Completion
    host_reads: list = field(default_factory=list)
    host_writes: list = field(default_factory=list)
    noc_blocks: list = field(default_factory=list)
    noc_reads: list = field(default_factory=list)


# SGL WALK

def descriptor_status(descriptor, final, in_last_segment, remaining, command):
    if descriptor.kind > DescriptorType.KEYED_DATA_BLOCK:
        return Status.SGL_BAD_TYPE
    if remaining == 0:
        return Status.SGL_LENGTH_MISMATCH
    if (descriptor.kind == DescriptorType.BIT_BUCKET
            and command.direction == Direction.HOST_TO_NOC):
        return Status.SGL_BIT_BUCKET_IN_WRITE
    if descriptor.kind == DescriptorType.KEYED_DATA_BLOCK and not command.keyed_allowed:
        return Status.SGL_KEY_NOT_ALLOWED
    if descriptor.is_link:
        if not final or in_last_segment or not link_length_valid(descriptor.length):
            return Status.SGL_BAD_SEGMENT
        return Status.OK
    if final and not in_last_segment:
        return Status.SGL_BAD_SEGMENT
    if descriptor.length > remaining:
        return Status.SGL_LENGTH_MISMATCH
    return Status.OK


def walk_sgl(command, descriptors, descriptor_limit=1 << 20):
    remaining = command.host_length
    spans = []
    segments = []

    # Descriptor fetches are 16-byte aligned, so a segment address loses bits 3:0.
    address = command.sgl1_address & ~(DESCRIPTOR_BYTES - 1)
    length = command.sgl1_length
    in_last_segment = command.sgl1_last
    walked = 0

    while True:
        segments.append((address, length))
        count = length // DESCRIPTOR_BYTES
        link = None

        for position in range(count):
            walked += 1
            if walked > descriptor_limit:
                raise ModelError("SGL walk does not end")
            word = descriptors.read_word(address + position * DESCRIPTOR_BYTES)
            descriptor = Descriptor.decode(word)
            final = position == count - 1
            status = descriptor_status(descriptor, final, in_last_segment, remaining, command)
            if status != Status.OK:
                return Walk(spans, status, command.host_length - remaining, segments)
            if descriptor.is_link:
                link = descriptor
                break
            spans.append(Span(descriptor.kind, descriptor.address, descriptor.length,
                              descriptor.key))
            remaining -= descriptor.length

        if link is None:
            status = Status.OK if remaining == 0 else Status.SGL_LENGTH_MISMATCH
            return Walk(spans, status, command.host_length - remaining, segments)

        address = link.address & ~(DESCRIPTOR_BYTES - 1)
        length = link.length
        in_last_segment = link.kind == DescriptorType.LAST_SEGMENT


def split_span(address, length):
    pieces = []
    while length > 0:
        piece = min(length, PAGE_BYTES - address % PAGE_BYTES, MAX_REQUEST_BYTES)
        pieces.append((address, piece))
        address += piece
        length -= piece
    return pieces


# PROTECTION INFORMATION

def make_pi(data, app_tag, ref_tag):
    return (guard_crc(data).to_bytes(2, "big") + app_tag.to_bytes(2, "big")
            + ref_tag.to_bytes(4, "big"))


def block_status(block, command, index):
    data = block[:command.data_bytes]
    pi = block[command.data_bytes:]
    guard = int.from_bytes(pi[0:2], "big")
    app_tag = int.from_bytes(pi[2:4], "big")
    ref_tag = int.from_bytes(pi[4:8], "big")
    if app_tag == APP_TAG_ESCAPE:
        return Status.OK
    if command.check_guard and guard != guard_crc(data):
        return Status.GUARD_ERROR
    mask = command.app_tag_mask
    if command.check_app_tag and (app_tag & mask) != (command.app_tag & mask):
        return Status.APP_TAG_ERROR
    if command.check_ref_tag and ref_tag != command.ref_tag(index):
        return Status.REF_TAG_ERROR
    return Status.OK


def first_pi_error(blocks, command):
    for index, block in enumerate(blocks):
        status = block_status(block, command, index)
        if status != Status.OK:
            return status, index
    return Status.OK, 0


# TILE

def noc_pull_requests(command, blocks):
    step = NOC_PULL_BLOCKS_4096 if command.size_4096 else NOC_PULL_BLOCKS_512
    return [NocRead(command.context, first, min(step, blocks - first))
            for first in range(0, blocks, step)]


def run_host_to_noc(command, walk, host, trace):
    stream = bytearray()
    for span in walk.spans:
        for address, length in split_span(span.address, span.length):
            trace.host_reads.append(HostRead(address, length, span.keyed, span.key))
            stream += host.read(address, length)

    step = command.host_block_bytes
    sources = [bytes(stream[first:first + step])
               for first in range(0, len(stream) - step + 1, step)]
    if command.action == Action.INSERT:
        blocks = [data + make_pi(data, command.app_tag, command.ref_tag(index))
                  for index, data in enumerate(sources)]
        pi_result = (Status.OK, 0)
    else:
        blocks = sources
        pi_result = first_pi_error(blocks, command)
    trace.noc_blocks.extend(NocBlock(command.context, block) for block in blocks)
    return pi_result


def run_noc_to_host(command, walk, source_blocks, trace):
    step = command.host_block_bytes
    if walk.status == Status.OK:
        pulled = command.count
    else:
        pulled = -(-walk.moved // step)
    if len(source_blocks) < pulled:
        raise ModelError(f"command {command.identifier} needs {pulled} NoC blocks")
    blocks = [bytes(block) for block in source_blocks[:pulled]]
    for block in blocks:
        if len(block) != command.block_bytes:
            raise ModelError(f"NoC block of {len(block)} bytes in command {command.identifier}")
    trace.noc_reads.extend(noc_pull_requests(command, pulled))

    stream = bytearray()
    for block in blocks:
        stream += block[:command.data_bytes] if command.action == Action.STRIP else block

    offset = 0
    for span in walk.spans:
        if not span.dropped:
            for address, length in split_span(span.address, span.length):
                start = offset + address - span.address
                data = bytes(stream[start:start + length])
                trace.host_writes.append(HostWrite(address, data, span.keyed, span.key))
        offset += span.length
    return first_pi_error(blocks, command)


def run_command(command, tile, descriptors, host, noc_source=None):
    walk = walk_sgl(command, descriptors)
    engine_context = tile * CONTEXTS_PER_TILE + command.context
    trace = CommandTrace(command, walk, None)
    if command.direction == Direction.HOST_TO_NOC:
        pi_status, pi_block = run_host_to_noc(command, walk, host, trace)
    else:
        source = noc_source(tile, command) if noc_source else []
        pi_status, pi_block = run_noc_to_host(command, walk, source, trace)

    if walk.status != Status.OK:
        status, block = walk.status, walk.moved // command.host_block_bytes
    else:
        status, block = pi_status, pi_block
    trace.completion = Completion(command.identifier, engine_context, status, block)
    return trace


# COMMAND DECODE

def expand(template, entry, context, identifier, count, initial_ref_tag, sgl1):
    return ExpandedCommand(context=context % CONTEXTS_PER_TILE,
                           direction=template.direction,
                           action=template.action,
                           size_4096=entry.size_4096,
                           check_guard=template.check_guard,
                           check_app_tag=template.check_app_tag,
                           check_ref_tag=template.check_ref_tag,
                           keyed_allowed=template.keyed_allowed,
                           app_tag=template.app_tag,
                           app_tag_mask=template.app_tag_mask,
                           identifier=identifier,
                           count=count,
                           initial_ref_tag=initial_ref_tag,
                           sgl1_address=sgl1.address,
                           sgl1_length=sgl1.length,
                           sgl1_last=sgl1.kind == DescriptorType.LAST_SEGMENT)


class Decoder:
    def __init__(self):
        self.formats = [FormatEntry() for _ in range(8)]
        self.templates = [Template() for _ in range(16)]
        self.busy = set()

    def idle(self, context=None):
        if context is None:
            self.busy.clear()
        else:
            self.busy.discard(context)

    def packet(self, beats):
        """Return a Completion, a (tile, ExpandedCommand) pair, or None."""
        if not beats:
            raise ModelError("empty packet")
        first = beats[0]
        opcode = bits(first, 3, 0)

        if opcode == Opcode.FORMAT_WRITE and len(beats) == 1:
            self.formats[bits(first, 6, 4)] = FormatEntry(bool(bits(first, 8, 8)),
                                                          bool(bits(first, 9, 9)))
            return None
        if opcode == Opcode.TEMPLATE_WRITE and len(beats) == 1:
            self.templates[bits(first, 7, 4)] = Template(
                valid=bool(bits(first, 8, 8)),
                direction=bits(first, 9, 9),
                action=bits(first, 11, 10),
                format_entry=bits(first, 14, 12),
                check_guard=bool(bits(first, 15, 15)),
                check_app_tag=bool(bits(first, 16, 16)),
                check_ref_tag=bool(bits(first, 17, 17)),
                keyed_allowed=bool(bits(first, 18, 18)),
                app_tag=bits(first, 47, 32),
                app_tag_mask=bits(first, 63, 48))
            return None
        if opcode != Opcode.COMMAND:
            return None

        context = bits(first, 16, 8)
        identifier = bits(first, 47, 32)
        count = bits(first, 63, 48)
        if len(beats) != 2:
            return Completion(identifier, context, Status.BAD_PACKET)

        template = self.templates[bits(first, 7, 4)]
        entry = self.formats[template.format_entry]
        sgl1 = Descriptor.decode(beats[1])
        if not (template.valid and entry.valid and template.matches):
            return Completion(identifier, context, Status.BAD_TEMPLATE)
        if count == 0:
            return Completion(identifier, context, Status.BAD_COUNT)
        if not sgl1.is_link or not link_length_valid(sgl1.length):
            return Completion(identifier, context, Status.BAD_SGL1)
        if context in self.busy:
            return Completion(identifier, context, Status.CONTEXT_BUSY)

        self.busy.add(context)
        command = expand(template, entry, context, identifier, count, bits(first, 95, 64), sgl1)
        return context // CONTEXTS_PER_TILE, command


# ENGINE

class Engine:
    """Transaction-level engine: packets in, traces per tile and decoder completions out.

    Contexts stay busy from decode until drain(), which stands for the bench
    waiting for every completion so far.
    """

    def __init__(self, descriptors, host, noc_source=None):
        self.descriptors = descriptors
        self.host = host
        self.noc_source = noc_source
        self.decoder = Decoder()
        self.tiles = [[] for _ in range(TILES)]
        self.decoder_completions = []
        self.completions = []

    def packet(self, beats):
        result = self.decoder.packet(beats)
        if isinstance(result, Completion):
            self.decoder_completions.append(result)
            self.completions.append(result)
        elif result is not None:
            tile, command = result
            trace = run_command(command, tile, self.descriptors, self.host, self.noc_source)
            self.tiles[tile].append(trace)
            self.completions.append(trace.completion)
        return result

    def drain(self):
        self.decoder.idle()

    def tile_completions(self, tile):
        return [trace.completion for trace in self.tiles[tile]]
