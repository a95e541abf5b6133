Sixteenth pass: the partition of the throughput RTL (run 38) and a trial of its top (run 39)
============================================================================================

Run 38 is the partition of RTL 72b4627, the RTL of run B12 (``runs/throughput.rst``), built
from synthesis on eight threads. Run 39 is a trial of the top of the same RTL through
detailed placement, on four threads, against views written from run 38's global-routed
database (``make views-lu_column VIEW_SOURCE=8_grt``). Both start from the flow as it built
runs 35 and 36, with no change of constraints or settings.

Partition stages
----------------

Figures are the flow's own, setup at SS and hold at FF:

==========================================  ==============  ==============
stage                                       run 35          run 38
==========================================  ==============  ==============
cells after synthesis                       51,782          52,614
design area, utilization                    10,104, 53.8%   10,221, 54.4%
detailed place                              --              -3.3 / --
clock tree, after repair                    --              +10.9 / +12.6
global route, after repair                  --              +6.2 / +15.0
detailed route                              0 violations    0 violations
ECO, routed extraction before its swaps     --              +3.6 / +5.6
ECO threshold swaps                         --              +5.0 / +8.3
==========================================  ==============  ==============

The floorplan's utilization stays inside the 54% +/- 1% that ``make check-lu_column`` holds.
Placement ends 3.3 ps short of setup (TNS -16.2 ps), 20.7% SLVT cells, which the tree stage's
repair clears. Global route finds no antenna violation. The detailed route ends with no
violation and no antenna violation after 11,037 s (3 h 4 min, 21.3 GB peak), while other jobs
shared the cores for most of it. The ECO stage swapped 12 cells for
setup and 1 to RVT for hold, and its first hold round placed one buffer, whose two nets its
route attempt was taking up when this record was written. Stage times: synthesis 272 s, global
place 647 s, detailed place 162 s, clock tree 322 s, global route 1,128 s, ECO swaps 172 s.

.. image:: lu_column_placed_run38.png

Not run
-------

- The end of the ECO stage, the final stage, the views and the partition's sign-off run.
- The top of this RTL beyond placement, its sign-off run and the own checks on the layouts.
- ``make signoff`` and the hand-off views of this RTL.

Top trial
---------

Run 39 synthesizes the top to 33,551 cells and places it with setup at +1.4 ps at SS (TNS 0),
16.7% SLVT cells, against the partition's global-route views. The strip changes with this RTL
only in the ingress (ordered frames, 3,431 cells against 3,059 in the cell table). The trial
stops at placement, because the top's tree stage reads the partition's measured insertion from
its final GDS.
