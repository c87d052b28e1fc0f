Correlator width at the first synthesis
=======================================

The plan sets ``LANES`` at the first synthesis to 16 or 32, whichever gives a
cell count nearer 31,000. We synthesized ``undercroft_core`` at both widths
with the same script (Yosys ``synth -flatten -noabc``, then ABC mapped to the
slow-corner library), on the RTL of commit eb48625.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area (µm²)
     - Distance from 31,000
   * - 16
     - 31,312
     - 491,612
     - 312
   * - 32
     - 42,667
     - 613,336
     - 11,667

``LANES`` stays at 16. The flow's own synthesis of the whole chip at 16 lanes
gives 32,454 standard cells (run P2), of which 5,068 are flops. At 16 lanes the
correlator alone is about 13,700 cells, and at 32 its lanes double to about
18,700.

Both widths were simulated at unit level: 32 cycles per bin at 16 lanes and 16
at 32, with every estimate equal to the model's. Only 16 lanes was run in the
chip-level bench.
