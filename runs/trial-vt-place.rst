Trial vt-place: leakage recovery judged at placement
====================================================

Two ways of moving cells to RVT were tried on release 1.1's placed block before either went into the flow. Both start from commit ``04605e4`` (release 1.1's flow), rebuilt on 24 December 2026 from an empty build to ``3_place.odb``, and both are measured by ``flow/leakage.tcl`` at SS (0.63 V, 100 C) with the functional constraints and ideal clocks.

- **RVT first in mapping.** ``ASAP7_USE_VT = RVT LVT SLVT`` in place of ``LVT RVT SLVT``, in a scratch copy, through ``make place`` at four threads. The first flavour named gives the flops, so all 13,990 came out RVT, and placement's ``repair_timing`` picked faster flavours for 7 cells.
- **Swap of the placed block.** ``flow/vt_swap.tcl`` with ``VT_SWAP_FROM=3_place``: cells with setup slack at SS go to their RVT twins in rounds from 400 ps down to 35 ps, and every cell on a path left under 25 ps goes back. This trial ran before the hold rule and the synchronizer exclusion were added, and placement has no clock tree, so its hold figures mean nothing.

.. list-table:: Placed block, functional setup at SS and cell leakage at SS
   :header-rows: 1

   * - placement
     - setup WNS (ps)
     - LVT cells
     - RVT cells
     - SLVT cells
     - cells (mW)
     - with macros (mW)
   * - release 1.1
     - 12.2
     - 18,656
     - 59,219
     - 2,522
     - 0.606
     - 2.797
   * - RVT first in mapping
     - 0.4
     - 4,959
     - 73,224
     - 2,542
     - 0.311
     - 2.502
   * - swap of the placed block
     - 25.6
     - 675
     - 78,676
     - 1,046
     - 0.198
     - 2.389

Mapping with RVT first halves the cells' leakage but spends the placement's setup margin (12.2 ps to 0.4 ps, 54 endpoints repaired instead of 4), which the clock tree and routing then need. It changes only the flops: the buffers that placement adds are LVT in both runs. The swap removes two thirds of the cells' leakage and keeps 25 ps of setup, because it works from the measured slack of each cell and gives back what a path cannot afford. It also runs after routing without moving a wire, since the RVT twins have the footprints and pins of their LVT and SLVT cells. The swap therefore went into the flow, as a stage after the ECO (``make vt-swap``), with a hold rule at FF added after the design review.

The macros' 2.19 mW are not touched by either, so the block's total can fall by about a fifth at most. Not run: the RVT-first netlist through the clock tree and routing.
