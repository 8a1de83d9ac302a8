Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner unless the record says
otherwise; area is standard-cell area.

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
   * - `r01 <r01_trial_synthesis.rst>`_
     - 5fa2d87
     - synthesis
     - +4 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,681.5
   * - `r02 <r02_first_placement.rst>`_
     - f813bb6
     - global route
     - +16.4
     - 0
     - −9.6 (SS, ideal)
     - 1,601
     - n/a
     - 7,138
