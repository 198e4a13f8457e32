Agave-RCE runs
==============

One row per run that decided something. Slack is in ns at the slow corner in
mode ``func``; overflow is global-route overflow; area is standard-cell area
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
