Tile placement with the balanced guard CRC
==========================================

The same flow on the RTL of commit 8224898 (two walkers), through
``make tile-place``, at the slow corner with estimated parasitics and ideal clocks.

Synthesis gave 44,019 cells. The guard CRC left the list of failing paths, and
the worst slack moved from -852 ps to -82 ps::

    worst slack max -82.35
    tns max -8625.09
    u_datapath/u_reorder/u_bank_1/wd_in[30] (fakeram_256x128)  811.00  893.35  -82.35 (VIOLATED)
    u_datapath/u_reorder/skid[0][156]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  837.40  883.99  -46.59 (VIOLATED)

The worst paths now start at the ``host_rdat`` tag pin register and end at the
write data pins of reorder bank 1. The bank is chosen from the tag and the beat
index, and that select drives the 128-bit data mux of both banks (fanout of 37 on
one buffer) before a 200 ps wire to the SRAM's west edge. The second group ends
at the skid behind the SRAM output register. No timing repair has run at this
stage: ``repair_timing`` runs after the clock tree in this flow.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - worst setup slack (ps)
     - TNS (ps)
   * - serial CRC (6c574bb)
     - 45,215
     - -852
     - -14,321
   * - balanced CRC (8224898)
     - 44,019
     - -82
     - -8,625
