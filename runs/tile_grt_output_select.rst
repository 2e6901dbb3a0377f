Tile outputs behind the 2:1 select, at global routing and after routing
=======================================================================

The RTL of commit 4befabe gives every channel with a ``ready`` a two-entry output
buffer, so the payload leaves the tile through a 2:1 select of two flops, driven
by one read-pointer flop. We ran the tile under version 2 of its constraint set
(8 threads) and read it at global routing with global-route parasitics, the clock
propagated and the SDC read on the built tree.

At global routing every failing endpoint was a host request output::

    worst slack max -5.61
    tns max -57.10
    VIOL 13 host_rreq_key[*]
    VIOL 5 host_rreq_tag[*]

The path runs from ``u_host_req/u_read_skid/read_pointer`` (clocked 20 ps after
the mean) through three buffers that spread it to 119 select pins (141 ps), the
select (24 ps) and the port buffer (33 ps), 278 ps in all against the 296 ps that
the 565 ps host output budget leaves. The flow's repair stopped at its own
figure of -18 ps. A reading of the change came to the same cause on placement
estimates (26 ps of slack on ``host_wdat_data``).

Commit d65d1c9 keeps a copy of each read pointer for every 16 payload bits. At
global routing that run was worse, -8.0 ps over 40 host outputs (TNS -171 ps).
The pointer tree had shrunk, but ``host_wdat_data[36]`` now showed where the time
goes: after the select two buffers (80 ps) carry the signal to the north edge,
because the placer puts the buffer entries between the datapath and the pins::

    u_stream_if/host_select[3]/QN      72.8   359.7
    place5324 (BUFx6f), place5322      71.9   431.6
    _3733_ (NAND2), _3734_ (OA21x2)    74.1   505.6
    place4375 (BUFx6f), place3120      80.2   585.8
    host_wdat_data[36]                  8.3   594.1    slack -8.0

The first run was routed. On extracted parasitics, read again on the routed tree,
setup was met by 19.1 ps at SS, and hold missed by 11.5 ps at FF on one port input
(``runs/tile_eco_route_attempt.rst``). Global-route parasitics are pessimistic
for these outputs by about 25 ps, so the select stands. The second run was
stopped in detailed routing for a functional fix (commit 9822bda). Not done: a
placement region that keeps the buffer entries near their pins.
