.. ==========================================================================
.. 2026-12-25-tile-eco.rst
.. ECO stage on the routed tile
.. ==========================================================================

===========================
Tile ECO on the routed tile
===========================

Run E1 applied the ECO stage (flow/eco.tcl) to the tile's routed database
of run R1 with 6 threads. The stage extracts the routed tile, repairs it on
that extraction and routes it again. It was extended for the three misses
that sign-off run S2 left:

- Clock leaves whose slowest sink reads more than 50 ps at the slow corner
  get a copy of their driver beside the far half of their sinks. Both
  copies share the input net, so the sinks keep their depth in the tree.
  Three leaves were split: 19 sinks at 68.9 ps, 8 sinks at 105.6 ps and the
  6 sinks of ``clknet_2_1_0__13248_`` at 117.2 ps, which span 90 um.
- ``repair_design`` on the extracted parasitics found 3 slew violations
  (the scan-enable branch ``net351`` among them, 28 loads over 95 um at
  0.66 ns) and inserted 3 buffers.
- Setup repair resized 5 cells (4 of them to a faster threshold flavour),
  and hold repair inserted 24 delay cells against its 10 ps margin.

The first attempt routed only the nets of the 38 changed cells and kept the
other wires. The router took every net again from its guide while the old
wires stayed in place, and iteration 0 reached 440,785 markers at 60%
before the run was stopped. The stage now destroys every signal wire and
keeps the guides, so its detailed route is a full one:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6899.     (iteration 0)
   ...  1441, 1017, 191, 108, 19, 8, 1, 1
   [INFO DRT-0199]   Number of violations = 0.        (stubborn tiles iteration)
   [INFO DRT-0267] cpu time = 10:37:41, elapsed time = 02:23:27, memory = 6984.84 (MB), peak = 8850.35 (MB)
   Router violations: 0

Table 1 compares the final database with that of run R1.

.. table:: Table 1. Tile before and after the ECO stage

   ========================  ==========  ==========
   Figure                    R1          E1
   ========================  ==========  ==========
   Setup WNS, slow (ps)      -58.0       +6.1
   Setup TNS (ps)            -75.4       0
   Hold WNS, fast (ps)       +2.4        +9.0
   Design area (um2)         3,475       3,479
   Router markers            0           0
   ========================  ==========  ==========

The ECO's full route costs as much as the first one (2 h 23 min against
2 h 30 min), which a build of both levels in one session cannot afford.
Routing the changed nets in the session that made the first route, where
the router keeps its state, was not tried.
