Tile placement with the serial guard CRC
========================================

The first placement of the full tile (RTL of commit 6c574bb, two walkers), through
``make tile-place``, at the slow corner with estimated parasitics and ideal clocks.

Synthesis gave 45,215 cells, 8,413 flip-flops and 103 clock gates, with 23.2%
SLVT cells. The core came out at 118.96 x 190.35 um from the outline script, and
global placement reached 51.6% utilization.

Timing missed by far more than repair can recover::

    worst slack max -852.39
    tns max -14320.92
    u_datapath/u_pi_engine/guard[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  836.22 1688.61 -852.39 (VIOLATED)

The worst path ran from the shifter's block-first flag through 50 XOR gates of
``sdm_guard_crc`` to the guard register. The CRC was written as a byte-serial loop
over the 16 lanes with a split point, and synthesis without ABC restructuring kept
the chain as written. The next 14 endpoints were the other guard bits, and the
worst endpoint outside the CRC was at -86 ps.

Fix: the guard is now taken on the block-aligned NoC-side beats, where no beat
holds two blocks, and each CRC bit is written as a balanced XOR reduction with a
constant mask (review item D1). See ``tile_place_balanced_crc.rst``.
