Runs
====

Every run that decided something in the first pass, newest last. Timing is at
the SS corner with 5% derates and 3% setup uncertainty, from the flow's report
stage (placement parasitics, ideal clocks). Hold is the worst hold slack over
the functional clocks. Overflow and DRC counts come from routing, which has
not been run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS / TNS (ps)
     - host_clk WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area, cells + macros (um2)
     - Record
   * - 20:36, first RTL
     - synthesis, placement
     - -291.3 / -162,176
     - -518.2
     - 24.0
     - not routed
     - not routed
     - 16,069 + 23,595
     - first synthesis; placed timing
   * - 22:40, ``VICTIM_ENTRIES`` 64 and 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,318 + 23,595 at 32
     - first synthesis
   * - 22:53 (build/rtl_timing run 3)
     - placement
     - -30.4 / -1,420
     - -12.5
     - 
     - not routed
     - not routed
     - 
     - placed timing
   * - 23:05 (run 4, 32 entries)
     - placement
     - -51.5 / -3,239
     - -52.5
     - 12.2
     - not routed
     - not routed
     - 
     - placed timing
   * - 00:05, commit a6fc03e (build/flow)
     - placement
     - -154.4 / -15,121
     - +269.4
     - 10.5
     - not routed
     - not routed
     - 15,819 + 23,595
     - placed timing
   * - 01:00, commit after a6fc03e (build/flow)
     - placement
     - -53.5 / -4,239
     - +198.0
     - 10.2
     - not routed
     - not routed
     - 17,031 + 23,595
     - placed timing
