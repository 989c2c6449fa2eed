===============
First synthesis
===============

The first complete RTL (commit 796be48) was synthesized at the slow corner for both sizes of the
updaters, with ``make synth LMS_LANES=4`` and ``LMS_LANES=2``. Logic cells count everything but
buffers, tie cells and the six SRAMs.

.. list-table::
   :header-rows: 1

   * - LMS_LANES
     - cells
     - logic cells
     - buffers
     - flops
     - area (um2, SRAMs included)
     - worst setup slack (ns)
   * - 4
     - 44,816
     - 43,564
     - 1,244
     - 6,962
     - 1,283,982
     - -1.157
   * - 2
     - 41,160
     - 40,060
     - 1,092
     - 6,476
     - 1,229,202
     - -0.989

Sharing one updater between two sub-filters saves 3,500 logic cells, 8% of the block. Both counts
lie above the plan's 32,000 cells and well inside the ceiling of 64,000, so the outline is sized
from the synthesized area rather than from the plan: 0.709 mm2 of cells and 0.578 mm2 of SRAMs give
a die of 2239.68 by 1496.88 um.

The slack is the synthesis's own estimate without placement. Its worst paths run through the
estimator (``u_fbm``, settings into the tap update) and the slicer's sum, and placement reads them
better once the wires are known (run 4).
