Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / area
   * - 01 first synthesis
     - 9586933
     - synthesis
     - -0.964
     - -40.37
     - not timed
     - not routed
     - not run
     - 25,833 + 6 SRAMs / 968,535 um2
   * - 02 carry-save products
     - 758f3f7
     - synthesis
     - +0.569
     - 0
     - not timed
     - not routed
     - not run
     - 28,534 + 6 SRAMs / 998,635 um2
   * - 03 first placement
     - 598b062
     - detailed placement
     - +0.354
     - 0
     - -0.692 (slow, before the tree)
     - trial route: 31 tracks
     - not run
     - 53.6% utilization

Synthesis figures are report_checks at the slow corner with ideal clocks.
Placement figures are the slow corner with ideal clocks and the ``func``
constraints.
