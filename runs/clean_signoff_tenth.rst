Tenth make signoff from a clean checkout
========================================

A fresh clone of commit 54da47e, whose design and flow equal those of 54a2422
(the write-request count after ``host_wdat_ready`` made of selects), with an
empty build folder, ran ``make signoff`` at 8 threads from 21:43 UTC. It was
ended in the tile's detailed routing, so it stands unfinished here. Its tile
reached global routing with::

    Hold: 605 inputs repaired with 10 ps more hold
    Slack slow: setup 2.8 ps (TNS 0.0), hold 25.5 ps (TNS 0.0)
    Slack fast: setup 124.2 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

against setup +0.9 ps and hold +7.4 ps at the same stage of
``clean_signoff_ninth``. The tile views, which give the setup at
``host_wdat_ready`` that the engine's global routing judges, were not reached.
Both benches, with their mutants and coverage, passed under ``signoff run
--only`` on this design before the run was ended.

The run was later resumed in its clone, from the tile's detailed routing, and
stopped again at 80% of that step (1,228 violations left), because commit
c4b2ce4 changed the tile's RTL and ``clean_signoff_eleventh`` replaces it.
