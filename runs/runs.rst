Runs
====

Every flow run that decided something, newest last. Slack is at the SS
corner in the ``func`` mode with 5% derate and 30 ps of setup uncertainty;
hold is at the corner named. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - record
   * - p1
     - af6073d
     - detailed placement
     - 159,394
     - 321.84 x 216.00
     - 48.1%
     - -2,576
     - -5,377
     - -1.2 (SS)
     - -
     - -
     - ``p1_trial_place.rst``
