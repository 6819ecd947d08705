Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001-first-placement
     - 4d8466b
     - placement
     - +30.5 (SS, ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 33,116 with SRAMs
