Runs
====

Each run that decided something has a record beside this table. Timing is at
the SS corner with the derates of ``constraints/ipred_func.sdc``. Before the
clock tree, clocks are ideal and parasitics are estimated from placement, so
those figures are estimates. SRAM timing rests on a typical-only model and is
an estimate throughout.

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
     - Cell area (um2)
     - Record
   * - 001
     - 8a344bb
     - global placement
     - 0
     - 0
     - not timed
     - 1 track (estimate)
     - not run
     - 6,218.5
     - ``001-first-synthesis.rst``
   * - 002
     - 2f07da7
     - scan stitched, legal placement
     - -26
     - -26
     - not timed
     - 3 tracks (estimate)
     - not run
     - 6,227.5
     - ``002-placed-with-scan.rst``
   * - 003
     - a07a734 (before the bank gap)
     - routed, GDS, full sign-off
     - +38.6
     - 0
     - +11.9 (FF)
     - 0
     - 0 (router), 442 (router's full check)
     - 7,278
     - ``003-first-route-signoff.rst``
   * - 004
     - a07a734
     - routed, GDS, SIGNOFF PASS
     - +27.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,297
     - ``004-signoff-pass.rst``
   * - 005
     - fa5ca4a
     - routed, GDS, SIGNOFF PASS
     - +29.6
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 7,242
     - ``005-store-only-blocks.rst``
