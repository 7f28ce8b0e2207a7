Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - synth-1 (LANES 4)
     - a64cb52
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 616,720 standard cells
   * - synth-1 (LANES 3)
     - this record's commit
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 532,966 standard cells

Records: ``synth-1.rst``.
