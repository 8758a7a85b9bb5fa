Runs
====

Each row is one run of the flow; the records beside this file give the diagnosis of the runs that decided something.
Slack is from the flow's constraints at the slow corner with 5% derates and 25 ps uncertainty, at the stage reached.
Figures that rest on the SRAMs' typical-only timing are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, 55 taps
     - 933f28d
     - synthesis
     -
     -
     -
     -
     -
     - 7,154 (53,683 cells)
     - :doc:`r01-trial-synthesis`
   * - trial synthesis, 43 taps
     - 933f28d
     - synthesis
     -
     -
     -
     -
     -
     - 6,991 (52,498 cells)
     - :doc:`r01-trial-synthesis`
   * - placement 1, 55 taps
     - 3a1e835
     - detailed placement
     - -111.2
     - -191.9
     - not run
     - not run
     - not run
     - not read
     - :doc:`r02-placement`
   * - placement 2, 43 taps
     - 933f28d
     - detailed placement
     - -143.2
     - -156.5
     - not run
     - not run
     - not run
     - 7,818
     - :doc:`r02-placement`
   * - placement 3
     - be1ddca
     - detailed placement
     - +10.3
     - 0
     - not run
     - not run
     - not run
     - 7,818
     - :doc:`r02-placement`

The placed layout of run 3 is ``place.png``: the SRAM row of four facing pairs with blocked channels, the datapath band above it, the drain band below, and the context table at the north-east.
