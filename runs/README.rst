Runs
====

One row per run that reached a stage. Timing is at the SS corner with 5% OCV,
before parasitic extraction unless the stage says otherwise. WNS and TNS are
setup figures for ``core_clk``, the tightest clock; hold is the worst hold
slack. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - cells
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
