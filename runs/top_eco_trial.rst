Post-route repair trials on the routed top
=========================================

The post-route stage was first written to repair slew, hold and setup with new and resized cells,
legalize them, destroy the wires of the touched nets and route them again incrementally. It was tried
three times on the routed top of 071e27e (``5_route.odb``), and each trial failed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Resizer's parasitics
     - Repair
     - Result
   * - 1
     - none (extraction only)
     - no slew repair (``EST-0027``, the resizer fell back to wire load models), 40 cells resized for
       hold, hold -80.0 to -26.9 ps in the flow's two-corner view
     - detailed placement moved 3,794 um of cells, 7,005 nets lost their wires, and
       ``global_route -end_incremental`` stopped with ``GRT-0116`` (congestion)
   * - 2
     - global routes
     - 421 slew violations, 499 buffers in 369 nets, then hold repair
     - setup repair stopped with ``GRT-0228 Horizontal edge usage exceeds the maximum allowed ...
       usage=65535 limit=3300``
   * - 3
     - placement
     - 29 slew violations (7 buffers), 2,823 hold buffers; unchanged cells locked during detailed
       placement
     - 5,625 nets to route again; detailed routing reported 836,204 violations at 50% of its first
       iteration after 13.7 minutes and 18 GB, and was stopped

The hold figures of the flow's session (-80 ps) are far from sign-off's (-18.6 ps at the fast corner
on 244 endpoints) because the session loads both corners, which is the reason the flow repaired
2,823 endpoints that sign-off would not see.

The stage that ``make`` now runs after routing (``flow/scripts/top_eco.tcl``) keeps every footprint:
it extracts the routed parasitics, reports slack and electrical violations, and swaps threshold
voltages for setup, which needs no new routing. On the routed top of 071e27e it found no setup
violation in the flow's view (+47.2 ps against sign-off's -105.5 ps) and changed nothing. Hold,
slew and capacitance are repaired before detailed routing, with a hold margin of 10 ps and a slew
margin of 20% at global routing. A post-route repair that adds cells remains open.
