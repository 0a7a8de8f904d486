.. ==========================================================================
.. 2026-12-25-tile-clean-eco.rst
.. Tile ECO stage on the clean build's route
.. ==========================================================================

==============================
Tile ECO on the clean build
==============================

The tile's clean build B1 failed its sign-off run S7 on two items: setup
at one clock-gate enable and slew at 16 scan-enable pins in shift mode.

.. code-block:: text

   fail setup/func/SS: 1 endpoint; worst _23372_/ENA -0.0049 ns
   fail slew/shift/FF: 16 pins over; worst u_command.entries[61]$_DFF_P_/SE 0.3541 ns (at most 0.32)

Runs E4 to E7 repeated the ECO stage on copies of B1's routed database
(``7_route.odb`` and its extraction) with 4 threads, and S8 and S9 signed
off the result of E7.

1 Setup
=======

The ECO stage had closed setup at +6.2 ps with its 5 ps margin, and its
full route then moved the worst path by 11 ps. Its second electrical
repair, after hold repair, also inserted 28 buffers that no setup repair
followed. The stage now keeps a 15 ps margin at the tile and repairs setup
once more at its end. E6 ended at +14.4 ps on the final extraction.

2 Slew on the scan enable
=========================

The 16 pins share ``net237``, an existing net of the route that a BUFx16f
(``wire237``) drives across 60 um to a cluster of 16 flops. Its slew is set
by the wire, so the electrical repair, which reads the same extraction,
left it alone with a 20% margin. E6 read it again at up to 359.5 ps in the
final stage.

The stage now reads the violators after its repairs and gives the half of
each such net's loads farthest from the driver a BUFx8 of its own at their
centre:

.. code-block:: text

   Slew split: net237, 16 of 31 loads
   Signal nets split: 1

E7's final stage reports no slew or capacitance violation.

3 Failed attempts
=================

E4 set a fanout limit of 20 in the ECO session, so that the repair would
split the scan enable into local branches. The repair also buffered the
clock gates' enables and gated nets, and setup fell to -193.9 ps with
170 ps of skew (``u_memory.pending_rd[4]`` at 288.1 ps against a gate at
138.7 ps). E5 estimated every net from placement before reading the
extraction, so that new nets would carry a wire in repair, and the repair
stopped at once:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

4 Results
=========

Table 1 compares the runs. Setup and hold are the final stage's figures,
on its own extraction, at the slow and fast corners.

.. table:: Table 1. ECO trials on B1's route

   =====  ===================================  =========  ========  ===========  ==========
   Run    ECO stage                            Setup      Hold      Slew misses  Area (um2)
   =====  ===================================  =========  ========  ===========  ==========
   B1     5 ps margin (sign-off S7)            -4.9       n/a       16           3,482
   E4     fanout limit 20                      -193.9     +2.0      n/a          n/a
   E5     placement estimate, then extraction  stopped    n/a       n/a          n/a
   E6     15 ps margin, last setup pass        +14.4      +2.3      20           3,484
   E7     E6 and the slew split                +10.3      +2.2      0            3,484
   =====  ===================================  =========  ========  ===========  ==========

E7's ECO routed every net again in 13.5 minutes with no marker. Its
sign-off run S8 failed only because the two pending rows of slack and
electrical no longer matched a failure:

.. code-block:: text

   fail pending/*: nothing fails under the pending row ppe_tile:electrical:*: remove the row
   fail pending/*: nothing fails under the pending row ppe_tile:slack:*: remove the row
   SIGNOFF FAIL ppe_tile (not signed off): 27 passed; failed: slack, electrical

The rows were removed, and E7's database became the clean build's final
tile for run S9.
