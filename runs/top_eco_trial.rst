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

Two more trials ran on the routed top of ca1e1dc (layout built from the working tree of 0638c99).

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Result
   * - 4
     - extraction in the stage's own session, threshold-voltage swap for setup, database written
     - no setup violation in the flow's two-corner view, nothing changed; but the written database
       had lost the router's patches, and sign-off found 21,978 ``Min_Area`` markers on M2 and
       thousands more on M2 to M6, and 7 wires of the database missing from the GDS
   * - 5
     - extraction in a session of its own (``top_eco_extract.tcl``, SPEF), read back for repair
     - the flow's view now equalled sign-off's (setup -37.6 ps on 24 endpoints at
       ``u_ingress/ingress_ready``, and slew violations to 323.5 ps), and ``repair_timing -sequence
       vt_swap`` stopped with ``Signal 11 received`` in its first iteration

The stage that ``make`` now runs after routing (``flow/scripts/top_eco_extract.tcl`` and
``top_eco.tcl``) extracts the routed parasitics in a session of its own, reports slack and
electrical violations on them, and passes the routed database on unchanged. A post-route repair
remains open.
