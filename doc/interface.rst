Alappuzha-SDM interface
=======================

This note gives what is seen at the ports of the engine (``sdm_engine``) and of
its hardened tile (``sdm_tile``). Everything here is in the one clock domain
``clk``. A transfer happens on a rising edge of ``clk`` where ``valid`` and
``ready`` are both high. Once ``valid`` is high it stays high, with the payload
unchanged, until the transfer happens. A ``ready`` may depend on nothing but
registers. Bytes are little endian within a beat: byte ``k`` of a 128-bit beat is
``data[8k+7:8k]`` and is the ``k``-th byte of the stream.

The engine has no software-visible registers. Its only state that a user sets is
the format table and the context templates, which configuration packets on the
command stream write.

Engine ports
------------

Tile ``N`` (0 to 7) has its own copy of the host and NoC ports under the prefixes
``hostN_`` and ``nocN_``. Their signals are those of the tile's ``host_`` and
``noc_`` ports below, with the same widths and rules.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the clock (888 ps in ``func``, 10 ns in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, synchronized inside
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command stream handshake
   * - ``cmd_data``
     - in
     - 128
     - command stream beat
   * - ``cmd_last``
     - in
     - 1
     - last beat of a packet
   * - ``desc_req_valid``, ``desc_req_ready``
     - out, in
     - 1, 1
     - descriptor fetch request handshake
   * - ``desc_req_addr``
     - out
     - 64
     - host address of the first descriptor, a multiple of 16
   * - ``desc_req_count``
     - out
     - 6
     - descriptors to read, 1 to 32
   * - ``desc_req_tag``
     - out
     - 5
     - ``{tile[2:0], slot[1:0]}``, returned with the data
   * - ``desc_rsp_valid``, ``desc_rsp_ready``
     - in, out
     - 1, 1
     - descriptor return handshake
   * - ``desc_rsp_data``
     - in
     - 128
     - one 16-byte SGL descriptor
   * - ``desc_rsp_tag``
     - in
     - 5
     - the request's tag
   * - ``desc_rsp_last``
     - in
     - 1
     - last descriptor of the request
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``cpl_data``
     - out
     - 64
     - completion entry
   * - ``hostN_*``
     - 
     - 
     - host streams and request channels of tile ``N``
   * - ``nocN_*``
     - 
     - 
     - NoC streams of tile ``N``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34, 34
     - scan chains: bits ``4N`` to ``4N+3`` for tile ``N``, 32 and 33 for the top

The descriptors of one request return in address order as beats with its tag,
``desc_rsp_last`` on the last, and ``desc_rsp_valid`` may be low between them. A
fetch that a tile made before a command's completion, for a segment that the
walk no longer needs after an SGL error, can reach ``desc_req`` after that
completion has left ``cpl_``, because it waits in the arbiter while
``desc_req_ready`` is low. Its data is dropped.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and synchronous reset from the tile's station
   * - ``tcmd_valid``
     - in
     - 1
     - one expanded command
   * - ``tcmd_data``
     - in
     - 192
     - expanded command, format below
   * - ``tcmd_credit``
     - out
     - 1
     - one pulse for each command queue entry freed
   * - ``fetch_req_valid``
     - out
     - 1
     - one descriptor fetch request
   * - ``fetch_req_addr``
     - out
     - 64
     - address of the first descriptor (bits 3 to 0 are those of the link and
       are ignored)
   * - ``fetch_req_count``
     - out
     - 6
     - descriptors, 1 to 32
   * - ``fetch_req_slot``
     - out
     - 2
     - prefetch slot that the descriptors fill
   * - ``fetch_req_credit``
     - in
     - 1
     - one pulse for each request that the arbiter has taken from the tile's queue
   * - ``fetch_rsp_valid``
     - in
     - 1
     - one returned descriptor
   * - ``fetch_rsp_data``
     - in
     - 128
     - the descriptor
   * - ``fetch_rsp_slot``
     - in
     - 2
     - its prefetch slot
   * - ``fetch_rsp_last``
     - in
     - 1
     - last descriptor of the request
   * - ``tcpl_valid``
     - out
     - 1
     - one completion
   * - ``tcpl_data``
     - out
     - 48
     - completion, format below
   * - ``tcpl_credit``
     - in
     - 1
     - one pulse for each completion queue entry freed in the merge
   * - ``host_rreq_valid``, ``host_rreq_ready``
     - out, in
     - 1, 1
     - host read request handshake
   * - ``host_rreq_addr``, ``host_rreq_len``
     - out
     - 64, 13
     - byte address and length (1 to 4096) of the read
   * - ``host_rreq_tag``
     - out
     - 9
     - tag that the read data returns with
   * - ``host_rreq_keyed``, ``host_rreq_key``
     - out
     - 1, 32
     - the span came from a keyed data block, and its key
   * - ``host_rdat_valid``, ``host_rdat_ready``
     - in, out
     - 1, 1
     - host read data handshake
   * - ``host_rdat_data``
     - in
     - 128
     - read data beat, aligned to a 16-byte address
   * - ``host_rdat_tag``
     - in
     - 9
     - the request's tag
   * - ``host_rdat_last``
     - in
     - 1
     - last beat of the request
   * - ``host_wreq_valid``, ``host_wreq_ready``
     - out, in
     - 1, 1
     - host write request handshake
   * - ``host_wreq_addr``, ``host_wreq_len``
     - out
     - 64, 13
     - byte address and length (1 to 4096) of the write
   * - ``host_wreq_keyed``, ``host_wreq_key``
     - out
     - 1, 32
     - keyed span and its key
   * - ``host_wdat_valid``, ``host_wdat_ready``
     - out, in
     - 1, 1
     - host write data handshake
   * - ``host_wdat_data``
     - out
     - 128
     - write data beat, aligned to a 16-byte address
   * - ``host_wdat_strb``
     - out
     - 16
     - byte enables of the beat
   * - ``host_wdat_last``
     - out
     - 1
     - last beat of the write
   * - ``noc_out_valid``, ``noc_out_ready``
     - out, in
     - 1, 1
     - NoC output handshake
   * - ``noc_out_data``
     - out
     - 128
     - data beat, or a read request
   * - ``noc_out_rd``
     - out
     - 1
     - the beat is a read request
   * - ``noc_out_ctx``
     - out
     - 6
     - the tile's context number of the beat
   * - ``noc_out_last``
     - out
     - 1
     - last beat of a logical block (always 1 on a read request)
   * - ``noc_in_valid``, ``noc_in_ready``
     - in, out
     - 1, 1
     - NoC input handshake
   * - ``noc_in_data``
     - in
     - 128
     - read data beat
   * - ``noc_in_last``
     - in
     - 1
     - last beat of a logical block
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the tile's four scan chains

The control ports (``tcmd_``, ``fetch_``, ``tcpl_``) carry no ``ready``.
``tcmd_valid`` is high in at most every other cycle, which is the rate of the
two-beat command packets. They are
driven from registers on both sides and work with credits. The tile holds
2 fetch request credits and 2 completion credits after reset, which are the
depths of its queues in the arbiter and the merge. The shared logic starts with 64
command credits for each tile. Each side returns one credit pulse for each entry
that it frees. A context's next command may come on ``tcmd_`` in any cycle after
its completion has left on ``tcpl_``, and ``fetch_rsp`` beats and both credits
may come in any cycle after what they answer.

Each tile channel that takes a ``ready`` (``host_rreq``, ``host_wreq``,
``host_wdat``, ``noc_out``) ends in a two-entry buffer. An entry is written
from inside the tile and stays in place until its transfer, and a read pointer
selects the entry on the pins, so ``valid`` comes from a flop and the payload
from a 2:1 select of two flops. The ``ready`` input reaches only the buffer's read
pointer, occupancy and ``valid`` (and on ``host_wdat`` and ``noc_out`` the flop
that notes an accepted command end), and never a load enable or a clock gate
enable. The payload is defined only while ``valid`` is high.

Command stream
--------------

The stream carries packets of one or two beats, and ``cmd_valid`` may be low
between the beats of a packet. ``cmd_data[3:0]`` of the first beat is the opcode.
Bits that the packet tables below do not name are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - beats
   * - 1
     - command
     - 2
   * - 2
     - format table write
     - 1
   * - 3
     - context template write
     - 1

A packet of another opcode, or a configuration packet of the wrong length, is
taken off the stream up to its ``cmd_last`` and has no other effect. A command
packet of the wrong length is completed with ``BAD_PACKET``, with the command
identifier and context of its first beat.

Format table write (8 entries):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[6:4]``
     - entry
   * - ``[8]``
     - valid
   * - ``[9]``
     - data size: 0 for 512 bytes, 1 for 4096 bytes

Every logical block carries 8 bytes of protection information (PI) after its
data, so the extended sizes are 520 and 4104 bytes.

Context template write (16 templates):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:4]``
     - template
   * - ``[8]``
     - valid
   * - ``[9]``
     - direction: 0 host to NoC (an NVMe write), 1 NoC to host (an NVMe read)
   * - ``[11:10]``
     - action: 0 insert, 1 strip, 2 pass, 3 reserved
   * - ``[14:12]``
     - format table entry
   * - ``[15]``
     - check the guard
   * - ``[16]``
     - check the application tag
   * - ``[17]``
     - check the reference tag
   * - ``[18]``
     - keyed data blocks are allowed
   * - ``[47:32]``
     - application tag
   * - ``[63:48]``
     - application tag mask (1 bits are compared)

Insert is only valid with direction 0 and strip only with direction 1. Pass works
in both directions.

Command, first beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:4]``
     - template
   * - ``[16:8]``
     - context: tile ``[16:14]``, the tile's context ``[13:8]``
   * - ``[47:32]``
     - command identifier, returned in the completion
   * - ``[63:48]``
     - logical blocks to move, 1 to 65,535
   * - ``[95:64]``
     - initial reference tag (the tag of the command's first block)

Command, second beat: the first SGL descriptor (SGL1) in the SGL descriptor format
below. It must be a segment or a last segment descriptor, naming the command's
first segment.

The host-side length of a command, which its data and bit-bucket descriptors must
describe exactly, is the block count times 512 or 4096 for insert and strip, and
times 520 or 4104 for pass.

Checks at decode. A command packet is completed at once by the shared logic,
and never reaches its tile, with the first status that applies, in this order:
``BAD_PACKET`` (not two beats), ``BAD_TEMPLATE`` (template not valid, its format
entry not valid, or its action and direction do not match), ``BAD_COUNT`` (zero
blocks), ``BAD_SGL1`` (SGL1 is not a segment or last segment descriptor, or its
length is zero, over 65,536 or not a multiple of 16), ``CONTEXT_BUSY`` (the
context has a command that is not yet completed). Every other command goes to
its tile and its context becomes busy until its completion leaves ``cpl_``.

Configuration while commands are in flight. A command takes its template and
format when it is decoded. A configuration packet changes only commands decoded
after it, and commands already decoded run with their old settings.

SGL descriptor format
---------------------

An SGL descriptor is 16 bytes, as NVMe defines it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - address
   * - ``[95:64]``
     - length in bytes (keyed data block: ``[87:64]``)
   * - ``[119:88]``
     - key (keyed data block only)
   * - ``[127:124]``
     - type: 0 data block, 1 bit bucket, 2 segment, 3 last segment, 4 keyed data block
   * - ``[123:120]``
     - subtype, ignored

A segment is a list of descriptors at consecutive addresses. A segment or last
segment descriptor is the link to the next segment, and may only be the last
descriptor of a segment that is not a last segment. Its length is the next
segment's size in bytes. A last segment holds data, bit-bucket and keyed
descriptors only. A data span of zero length moves nothing and is not an error.

Segment addresses are taken with bits 3 to 0 as zero. A segment that holds only a
link is valid. Bit-bucket spans count toward the host-side length.

SGL errors. The walk stops at the first descriptor that is in error. Spans before
it are moved in full, the descriptor in error moves nothing, and the command's
completion carries the status. One descriptor is checked in this order, and the
first rule that applies gives the status: bad type; a bit bucket in a write; a key
that is not allowed; a bad link, or a segment that ends without a link when it is
not a last segment; a descriptor after the host-side length has been reached; a
span that runs past it. A zero-length
bit bucket or keyed block is checked like any other.

In a host-to-NoC command the NoC still receives whole blocks only. A block that
the error leaves incomplete either does not appear on ``noc_out`` or appears
whole, depending on whether the tile had started it when the error reached it,
which can be many cycles before its first beat leaves the tile. A block of which
no byte arrived never appears on ``noc_out``. A block that has
started is completed with zero bytes in place of the bytes that were never read,
and no host request is made for them. Its PI is
generated over the filled data for insert, and is zero for pass-through where no
PI bytes arrived. Either way the completion names that block as the first block
in error.

.. list-table::
   :header-rows: 1

   * - status
     - case
   * - ``SGL_BAD_TYPE``
     - type 5 to 15
   * - ``SGL_BIT_BUCKET_IN_WRITE``
     - a bit bucket in a host-to-NoC command
   * - ``SGL_KEY_NOT_ALLOWED``
     - a keyed data block where the template does not allow keys
   * - ``SGL_BAD_SEGMENT``
     - a link that is not the segment's last descriptor, a link inside a last
       segment, a link whose length is zero, over 65,536 or not a multiple of 16,
       or a segment that ends without a link when it is not a last segment
   * - ``SGL_LENGTH_MISMATCH``
     - the spans end before the host-side length is reached, a span runs past
       it, or descriptors follow the span that reaches it

Host request channels
---------------------

The walkers turn each data span into host requests of at most 4096 bytes that
never cross a 4 KB address boundary. A host-to-NoC command uses reads and a
NoC-to-host command uses writes. Requests are issued in SGL order. A bit-bucket
span in a NoC-to-host command has no request. Its data is checked and dropped.

Host reads. The host returns the data of a request as consecutive beats, the
first at address ``addr & ~15`` and the last holding the request's last byte,
with ``host_rdat_last`` on the last, and ``host_rdat_valid`` may be low between
them. Bytes of a beat outside the request are ignored. The returns of different
requests may come in any order, and may not
interleave. ``host_rreq_tag`` is the tile's number for the request, unique among
its outstanding reads. The tile has room for the whole of every read that it
issues, so ``host_rdat_ready`` falls only for a few cycles when two returning
beats meet in one SRAM bank, while ``noc_in`` brings data that the datapath
needs first, or for a cycle or two after the last beat of a read while ``noc_in``
holds a beat that the datapath needs within 16 beats. It stays low for at most
about 20 cycles with a beat waiting.

Host writes. The write data follows the write requests in order, with
``host_wdat_last`` on the last beat of each. Beats are aligned as for reads, and
``host_wdat_strb`` marks the request's bytes. Bytes whose strobe bit is low are
driven as zero, and the host can rely on that. A write request may be issued
before its data is ready, and a data beat is offered only once its write request
has been accepted.

NoC streams
-----------

The NoC side carries whole logical blocks with their PI, each block starting on a
beat: 33 beats for 520 bytes and 257 for 4104 bytes, the last beat holding 8 valid
bytes in lanes 0 to 7. ``noc_*_last`` marks a block's last beat. A block that the
tile starts on ``noc_out`` always runs to its last beat, also when an SGL error
ends the walk inside it (see SGL errors).

Host to NoC. The tile sends each block of the command in order on ``noc_out`` with
``noc_out_rd`` low and ``noc_out_ctx`` set to the tile's context number.

NoC to host. The tile pulls blocks. A read request is one beat on ``noc_out`` with
``noc_out_rd`` high: ``data[15:0]`` is the index of the first block within the
command, ``data[19:16]`` the number of blocks (1 to 8), and ``noc_out_ctx`` the
context. The NoC returns exactly those blocks on ``noc_in``, in order, and returns
requests in the order it received them. ``noc_in_valid`` may be low between the
beats of a return. The tile has room reserved for every
block that it requests, so ``noc_in_ready`` falls only for a few cycles when two
returning beats meet in one SRAM bank, while ``host_rdat`` brings data that the
datapath needs first, or for a cycle or two after the last beat of a request
while ``host_rdat`` holds a beat that the datapath needs within 16 beats, and NoC
read data never waits for ``noc_out``. It stays low
for at most about 20 cycles with a beat waiting. A read request may take fewer
blocks than the command has left, and it goes between two blocks, never inside
one.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - ``cpl_data`` bits
     - ``tcpl_data`` bits
     - field
   * - ``[15:0]``
     - ``[15:0]``
     - command identifier
   * - ``[24:16]``
     - ``[21:16]``
     - context (the engine adds the tile number in ``[24:22]``)
   * - ``[31:28]``
     - ``[27:24]``
     - status
   * - ``[47:32]``
     - ``[43:28]``
     - index within the command of the first block in error, else 0
   * - ``[27:25]``
     - ``[23:22]``
     - zero
   * - ``[63:48]``
     - ``[47:44]``
     - zero

.. list-table::
   :header-rows: 1

   * - status
     - code
   * - ``OK``
     - 0
   * - ``BAD_PACKET``
     - 1
   * - ``BAD_TEMPLATE``
     - 2
   * - ``BAD_COUNT``
     - 3
   * - ``BAD_SGL1``
     - 4
   * - ``CONTEXT_BUSY``
     - 5
   * - ``SGL_BAD_TYPE``
     - 6
   * - ``SGL_BIT_BUCKET_IN_WRITE``
     - 7
   * - ``SGL_KEY_NOT_ALLOWED``
     - 8
   * - ``SGL_LENGTH_MISMATCH``
     - 9
   * - ``SGL_BAD_SEGMENT``
     - 10
   * - ``GUARD_ERROR``
     - 11
   * - ``APP_TAG_ERROR``
     - 12
   * - ``REF_TAG_ERROR``
     - 13

A command is completed exactly once. Its completion leaves the tile only after the
command's last data beat has been accepted at the tile's output port
(``noc_out`` or ``host_wdat``), so the host never sees a completion ahead of its
data. A command whose walk ends in an SGL error completes after the beats of the
spans before the error, and after the last beat of a block that it completes with
zero bytes.

The tile completes its commands in the order it received them. Completions of
different tiles leave ``cpl_`` in an order that the round robin of the merge
decides, so the order between tiles is free. Completions made by the decoder
(decode checks) may pass completions of earlier commands.

Expanded command (``tcmd_data``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - the tile's context
   * - ``[6]``
     - direction
   * - ``[8:7]``
     - action
   * - ``[9]``
     - data size (0: 512, 1: 4096)
   * - ``[10]``
     - check the guard
   * - ``[11]``
     - check the application tag
   * - ``[12]``
     - check the reference tag
   * - ``[13]``
     - keyed data blocks are allowed
   * - ``[29:14]``
     - application tag
   * - ``[45:30]``
     - application tag mask
   * - ``[61:46]``
     - command identifier
   * - ``[77:62]``
     - block count
   * - ``[109:78]``
     - initial reference tag
   * - ``[173:110]``
     - SGL1 address
   * - ``[190:174]``
     - SGL1 length in bytes (16 to 65,536)
   * - ``[191]``
     - SGL1 is a last segment

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two chunks of one context back to back
     - the second continues from the running guard, tag and offset of the first
   * - returns of two host reads
     - any order; each return is written to the slots reserved at issue, and the
       datapath takes the slots in request order
   * - completions of several tiles in one cycle
     - all are taken in turn by round robin; none is lost, the order is free
   * - a command for a busy context
     - completed at decode with ``CONTEXT_BUSY``; the running command is not
       touched
   * - a configuration packet while commands are in flight
     - applies to commands decoded after it
   * - two descriptor returns for one tile
     - they may interleave beat by beat, and each beat fills the slot named by its
       tag
   * - reset with transfers open
     - see the specification's reset section: every transfer is dropped, and the
       neighbours are reset in the same cycle
