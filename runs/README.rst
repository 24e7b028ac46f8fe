Bushlark-MVE runs
=================

Each run below was made with the flow of the named commit on 8 threads. Setup
and hold figures are at the slow corner (1.08 V, 125 C) with 5% derates and
the specification's uncertainty, unless the record says otherwise. Cell area
is standard cells without SRAMs and pads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - e6d451b
     - global route, no timing repair
     - -6.93
     - -8,025
     - not timed
     - 1,734
     - not run
     - 973,398
     - :doc:`run01_first_placement`
   * - 2
     - 4d0f977
     - detailed placement, repair_design and repair_timing
     - 0.000
     - 0.000
     - not timed
     - not run
     - not run
     - 1,157,781
     - :doc:`run02_rtl_timing`
