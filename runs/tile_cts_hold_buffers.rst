Tile clock tree: hold repair runs out of buffers
================================================

``make tile-cts`` on the one-walker tile (the same placement as
``tile_place_one_walker``). The step stopped in hold repair::

    [INFO CTS-0011]  Clock net "clk" for macros has 109 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2229 sinks.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8972 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoint stayed at -25 ps on a scan input
(``u_datapath/u_pi_engine/stage7_data[109]$_SDFFCE_PP0P_/SI``), and nearly every
inserted buffer sits on a chain link from one flip-flop's output to the next
one's scan input.

Diagnosis. The tree builder put the five SRAMs and the 104 clock gates on its
macro tree and the 2,229 ungated flip-flops on the register tree. The gated
flip-flops then hang one gate and one more tree below the macro tree, so their
arrival differs from the ungated ones by more than a chain link's delay, and
chains stitched by location cross between the two trees at almost every link.
The flow's ``HOLD_SLACK_MARGIN`` of 10 ps, applied in both modes, adds to it.

Next run: take the SRAM clock pins off the tree before the tree is built and
hang them on the register tree after it, build the tree with the clock wire
estimate of M5, and order each chain by clock-tree leaf rather than by location
alone, so that links stay under one leaf buffer. This belongs to the clock tree
work that follows the placed tile and was not run in this round.
