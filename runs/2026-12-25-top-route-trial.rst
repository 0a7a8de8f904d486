.. ==========================================================================
.. 2026-12-25-top-route-trial.rst
.. Global route of the placed top for congestion
.. ==========================================================================

============================
ppe_top global route trial
============================

The placed top of run P8 was routed globally with ``make
ppe_top-route-trial`` (run T1), before any clock tree, to see whether the
north-south buses to the tiles' west edges fit beside the column. The
router used M2 to M7 with the flow's layer adjustment of 0.25 and ended
without overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1803504        173782            9.64%             0 /  0 /  0
   M3             2302587        490018           21.28%             0 /  0 /  0
   M4             1748718        137051            7.84%             0 /  0 /  0
   M5             1776242        343018           19.31%             0 /  0 /  0
   M6             1201211         68332            5.69%             0 /  0 /  0
   M7             1204783        111810            9.28%             0 /  0 /  0
   Total         10037045       1324011           13.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 848137 um

The result covers the whole die, the strip included, but it does not show
how the buses use the strip. No routing guidance confines them to M5 and
M7 there yet, and no congestion map was drawn, because OpenROAD's image
writer gave no file on this machine. Both are still open for the review
finding on the strip. The run took 54 s of routing on 8 threads. It ran on
the placed database of commit 7370e10, and its script was committed after
the run without change.
