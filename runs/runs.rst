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
   * - 002-cts-sram-clock
     - e028a4b with the clock tree stage
     - clock tree
     - +6.0 (SS, propagated)
     - 0
     - +8.2 (FF)
     - not routed
     - not routed
     - 34,206 with SRAMs
   * - 003-sram-pin-access
     - e028a4b with the routing stages, 96 nm SRAM gap
     - final, GDS
     - +34.7 (SS, routed)
     - 0
     - +1.3 (FF)
     - none (49 edges over the derated capacity)
     - 0
     - 34,362 with SRAMs
   * - 004-port-buffers
     - e028a4b with port buffers, 15 ps hold margin at global route
     - final, GDS
     - +24.2 (SS, routed)
     - 0
     - +7.5 (FF)
     - none (60 edges over the derated capacity)
     - 0
     - 34,472 with SRAMs
   * - 005-first-signoff
     - e028a4b with run 004's layout (before 5686fae)
     - sign-off: fails ir, structure, crossings, record
     - +30.2 (SS, sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - none
     - 0 (router and drc)
     - 11,946 cells, 56.8% utilization
   * - 006-ir-sources
     - ba9277f settings on run 004's layout
     - power and drop checks only (drop 3.28% VDD, 2.55% VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 34,472 with SRAMs
   * - 007-second-signoff
     - 5686fae RTL, ba9277f settings
     - final, GDS, whole sign-off (fails static drop only)
     - +37.5 (SS, sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - none
     - 0 (router and drc)
     - 12,012 cells and 22,344 SRAM, 56.9% utilization
   * - 008-array-signoff
     - ce852c4, array from run 007
     - array assembled, whole sign-off (open items in signoff/pending)
     - -108 at the array's tbus_out port (SS); +474 between copies
     - 
     - -154 at the array's scan_in ports; +134 between copies (FF)
     - none
     - not finished
     - 1223.6 x 205.5 um die, four copies
   * - 009-reviewed-rtl-signoff
     - ff2088a (RTL of cf5f11a, M5 and M6 straps 10 um apart)
     - final, GDS, whole sign-off: SIGNOFF PASS
     - +57.2 (SS, sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - none
     - 0 (router and drc)
     - 12,191 cells and 22,344 SRAM, 57.2% utilization
   * - 010-array-signoff
     - 119ffcc, array from run 009 with port stubs
     - array whole sign-off: SIGNOFF OPEN (three tool rows in signoff/pending)
     - -102 at the array's tbus_out port (SS, tool row); +454 between copies
     - 
     - -175 at the array's tbus_in port (SS, tool row); +114 between copies (FF)
     - none
     - 0 (drc)
     - 1225.6 x 207.5 um die, four copies
   * - 011-mutants
     - 3da7c59 and d7c73da RTL and benches, with the new tests
     - bench and mutant checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 012-view-agreement
     - 3da7c59 (before), 713faf0 layout and 6cbdeff views (after)
     - final, views, ``make compare-views``: every port time within 1.9 ps
     - +42.6 (SS, router)
     - 0
     - +1.8 (FF, router)
     - none
     - 0 (router)
     - not measured
   * - 013-release-1.0
     - 4df4565, clean checkout, ``make signoff`` and ``make handoff``
     - clean checkout to GDS and both whole sign-offs: ldc SIGNOFF PASS, ldc_array SIGNOFF OPEN (three tool rows)
     - +55.1 (SS, sign-off); +452.9 between copies (flat)
     - 0
     - +13.2 (FF, sign-off); +118.9 between copies (flat)
     - none
     - 0 (router and drc)
     - 12,236 cells and 22,344 SRAM, 57.3% utilization
   * - 014-grade-1100, attempt 1
     - working tree before f9c170b, ``GRADE=1100``
     - global route (stopped)
     - -0.2 (SS, router, ``scan_en``); +3.7 at the worst register
     - -0.4
     - +15.0 (FF, router)
     - none
     - not routed
     - 34,696 um2 cells and SRAMs
   * - 014-grade-1100, attempt 2
     - f9c170b with the scan enable's flow budget
     - final, views, whole sign-off of ``ldc-1100``, own checks
     - +35.6 (SS, router); +42.0 (SS, sign-off)
     - 0
     - +13.8 (FF, router); +13.5 (FF, sign-off); bus with clk 100 ps late
       -10.8 (flat)
     - none
     - 0 (router and drc)
     - 34,665 um2 cells and SRAMs
   * - 014-grade-1100, attempt 3
     - 82a53b9, ``GRADE=1100``
     - final, views, array, ``make array-flat``
     - +27.6 (SS, router)
     - 0
     - +9.0 (FF, router); bus with clk 100 ps late +23.3 (flat)
     - none
     - 0 (router)
     - 34,500 um2 cells and SRAMs
   * - 015-release-1.1 (released grade)
     - 7ce28d3, clean checkout, ``make signoff`` and ``make handoff``
     - clean checkout to GDS and both whole sign-offs: ldc SIGNOFF PASS, ldc_array SIGNOFF OPEN (three tool rows); the DEF of release 1.0
     - +55.1 (SS, sign-off); +452.9 between copies (flat)
     - 0
     - +13.2 (FF, sign-off); +118.9 between copies (flat)
     - none
     - 0 (router and drc)
     - 12,236 cells and 22,344 SRAM, 57.3% utilization
   * - 015-release-1.1 (1.1 GHz grade)
     - 7ce28d3, clean checkout, ``make signoff GRADE=1100`` and ``make handoff GRADE=1100``
     - clean checkout to GDS and both whole sign-offs at 909 ps: ldc-1100 SIGNOFF PASS, ldc_array-1100 SIGNOFF OPEN (three tool rows)
     - +34.1 (SS, sign-off); +403.2 between copies (flat)
     - 0
     - +7.3 (FF, sign-off); +123.3 between copies (flat)
     - none
     - 0 (router and drc)
     - 11,973 cells and 22,344 SRAM, 56.9% utilization
   * - 016-spare-cells (released grade)
     - 138f6c8, working tree
     - final, views; sign-off slack, electrical and clocks
     - +24.8 (SS, router); +29.6 (SS, sign-off)
     - 0
     - +9.9 (FF, router); +10.6 (FF, sign-off)
     - none
     - 0 (router)
     - 34,772 um2 cells and SRAMs
   * - 016-spare-cells (1.1 GHz grade)
     - 1bb8d8a, working tree, ``GRADE=1100``
     - final, views; sign-off slack, electrical and clocks
     - +25.8 (SS, router); +30.4 (SS, sign-off)
     - 0
     - +6.9 (FF, router); +5.6 (FF, sign-off)
     - none
     - 0 (router)
     - 34,615 um2 cells and SRAMs
   * - 017-release-1.2 (released grade)
     - a47f268, clean checkout, ``make signoff`` and ``make handoff``
     - clean checkout to GDS and both whole sign-offs: ldc SIGNOFF PASS, ldc_array SIGNOFF OPEN (three tool rows)
     - +29.6 (SS, sign-off); +427.9 between copies (flat)
     - 0
     - +10.7 (FF, sign-off); +114.7 between copies (flat)
     - none
     - 0 (router and drc)
     - 12,246 cells and 22,344 SRAM, 57.3% utilization
   * - 017-release-1.2 (1.1 GHz grade)
     - a47f268, clean checkout, ``make signoff GRADE=1100`` and ``make handoff GRADE=1100``
     - clean checkout to GDS and both whole sign-offs at 909 ps: ldc-1100 SIGNOFF PASS, ldc_array-1100 SIGNOFF OPEN (three tool rows)
     - +30.4 (SS, sign-off); +373.9 between copies (flat)
     - 0
     - +5.6 (FF, sign-off); +151.7 between copies (flat)
     - none
     - 0 (router and drc)
     - 12,089 cells and 22,344 SRAM, 57.1% utilization
   * - 018-eco-mask, attempt 1 (both grades)
     - e82f861, ``make eco-layout``
     - ECO routed; sign-off logic checks (frozen failed on renamed flops)
     - +24.7 (released), -34.2 (1.1 GHz) (SS, router)
     - -34.2 (1.1 GHz)
     - +10.0 and +7.7 (FF, router)
     - 273 nets rerouted
     - 0 (router); 63 and 61 slew violations
     - no cell added, moved or resized
   * - 018-eco-mask, attempt 2 (both grades)
     - 0c25b2a and 247ea03, ``make eco-layout``
     - ECO routed with spare buffers; whole sign-off of ``ldc-mask`` and ``ldc-1100-mask``
     - +24.4 and +26.1 (SS, router); +29.9 and +30.7 (SS, sign-off)
     - 0
     - +10.0 and +7.1 (FF, router); +10.7 and +5.9 (FF, sign-off)
     - 300 and 304 nets rerouted
     - 0 (router); 0 slew violations
     - no cell added, moved or resized
   * - 019-release-1.2.1 (released grade)
     - df625f2, clean checkout, ``make signoff PARTS=changes`` and ``make CHANGE=mask handoff``
     - base rebuilt and checked against its digest; ECO, views, array; ldc-mask SIGNOFF PASS, ldc_array-mask SIGNOFF OPEN (three tool rows)
     - +29.9 (SS, sign-off); +427.9 between copies (flat)
     - 0
     - +10.7 (FF, sign-off)
     - 310 nets rerouted
     - 0 (router and drc)
     - 12,246 cells and 22,344 SRAM, 57.3% utilization
   * - 019-release-1.2.1 (1.1 GHz grade)
     - df625f2, clean checkout, ``make signoff GRADE=1100 PARTS=changes`` and ``make GRADE=1100 CHANGE=mask handoff``
     - the same at 909 ps; ldc-1100-mask SIGNOFF PASS, ldc_array-1100-mask SIGNOFF OPEN (three tool rows)
     - +30.7 (SS, sign-off); +373.4 between copies (flat)
     - 0
     - +5.9 (FF, sign-off)
     - 314 nets rerouted
     - 0 (router and drc)
     - 12,089 cells and 22,344 SRAM, 57.1% utilization
   * - 020-compact-floorplan (columns)
     - 8e7fb77, ``LDC_ARRANGEMENT=columns``, build/ldc-compact-columns
     - global route
     - +31.2 (SS, after repair)
     - 0
     - +15.0 (FF)
     - 353 tracks over the adjusted capacity, all with free tracks
     - not routed
     - 48,838 die; 34,731 cells and SRAMs, 74%
   * - 020-compact-floorplan (inset)
     - 8e7fb77, ``LDC_ARRANGEMENT=inset``, build/ldc-compact-inset
     - global route
     - +17.8 (SS, after repair)
     - 0
     - +15.0 (FF)
     - 10,619 tracks over the adjusted capacity, 1.3% of the die over 100%
     - not routed
     - 48,872 die; 35,076 cells and SRAMs, 75%
   * - 020-compact-floorplan (chosen)
     - 3b51bc2, ``make DERIVATIVE=compact final`` and a partial sign-off run
     - final, GDS; sign-off placement to sdc, all passed
     - +42.9 (SS, sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - 0 (router)
     - 0 (router)
     - 48,838 die; 12,173 cells and 22,344 SRAM
   * - 021-release-1.3 (compact derivative)
     - 339c4c3, clean checkout, ``make DERIVATIVE=compact signoff`` and ``make DERIVATIVE=compact handoff``
     - final, GDS, views, array; ldc-compact SIGNOFF PASS, ldc_array-compact SIGNOFF OPEN (three tool rows)
     - +42.9 (SS, sign-off); +368.8 between copies (flat)
     - 0
     - +7.5 (FF, sign-off)
     - 0 (router)
     - 0 (router and drc)
     - 48,838 die; 12,173 cells and 22,344 SRAM
   * - 021-release-1.3 (default sign-off, failed)
     - 339c4c3, clean checkout, ``make signoff SIGNOFF_JOBS=3``
     - final, views, arrays; ldc SIGNOFF PASS, ldc-mask SIGNOFF FAIL on rtl alone; cut off with the machine while the arrays were judged
     - not kept (logs lost with the machine)
     - not kept
     - not kept
     - not kept
     - not kept
     - 62,855 die
   * - 021-release-1.3 (default sign-off)
     - fb74ac2, clean checkout, ``make signoff SIGNOFF_JOBS=3``
     - final, GDS, views, arrays; ldc and ldc-mask SIGNOFF PASS, ldc_array and ldc_array-mask SIGNOFF OPEN (three tool rows); 11,156 s, 35.3 GB
     - +29.6 (ldc), +29.9 (ldc-mask) (SS, sign-off)
     - 0
     - +10.7 (FF, sign-off, both)
     - 0 (router)
     - 0 (router and drc)
     - 62,855 die
   * - 022-release-1.4 (bases)
     - 3744981, clean checkout, ``make signoff PARTS=base`` at both grades
     - final, GDS, views, arrays; ldc and ldc-1100 SIGNOFF PASS, ldc_array and ldc_array-1100 SIGNOFF OPEN (three tool rows); 5,429 s and 7,329 s
     - +63.8 (ldc), +40.6 (ldc-1100) (SS, sign-off)
     - 0
     - +13.5, +12.6 (FF, sign-off)
     - 0 (router)
     - 0 (router and drc)
     - 62,855 die
   * - 022-release-1.4 (compact derivative, first)
     - 3744981, clean checkout, ``make DERIVATIVE=compact signoff``
     - final, GDS, views; ldc-compact SIGNOFF FAIL on ir alone (VSS 2.53% at SS); array stopped
     - not read
     - not read
     - not read
     - 0 (router)
     - not read
     - 48,817 die
   * - 022-release-1.4 (compact derivative)
     - edc70eb, clean checkout, ``make DERIVATIVE=compact signoff``
     - final, GDS, views, array; ldc-compact SIGNOFF PASS, compare-views FAIL (10.51 ps), ldc_array-compact SIGNOFF OPEN (three tool rows), 5,588 s
     - +38.3 (SS, sign-off)
     - 0
     - +10.4 (FF, sign-off)
     - 0 (router)
     - 0 (router and drc)
     - 48,817 die
   * - 022-release-1.4 (lens-circle mask, first)
     - 03e7165, clean checkout, ``make signoff PARTS=changes`` at both grades
     - ECO, views, arrays; both block sign-offs ended by the machine's memory; arrays stopped
     - -119.8 (ldc-mask), -297.4 (ldc-1100-mask) (SS, flow)
     - not read
     - +13.6, +13.2 (FF, flow)
     - 0 (router)
     - 0 (router)
     - 62,855 die
   * - 022-release-1.4 (lens-circle mask)
     - 900e714, clean checkout, the change part's steps
     - ECO, views, array; ldc-mask SIGNOFF PASS, ldc_array-mask SIGNOFF FAIL on levels, power and ir, which found no block report and pass run again alone; open otherwise on the three tool rows; ldc-1100-mask layout and --only slack,electrical,clocks
     - +63.8 (ldc-mask), -180.9 (ldc-1100-mask) (SS, sign-off)
     - not read
     - +13.5 (FF, sign-off)
     - 0 (router)
     - 0 (router and drc)
     - 62,855 die
