Runs
====

Every run below is at SS (0.63 V, 100 C) with 5% OCV derates (10% on the register-file macros),
3% setup uncertainty and the scan flops swapped in, timed with ideal clocks after global
placement. Hold, overflow and DRC columns stay empty until the clock tree and routing stages
exist. Area is the standard-cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - place-01
     - af57fe0 (FIFO 24)
     - global placement
     - -250.5
     - -22,380
     - not run
     - not run
     - not run
     - 45,616
     - 54.1%
   * - place-02
     - c7d8811 (FIFO 16)
     - global placement
     - +104.9
     - 0
     - not run
     - not run
     - not run
     - 44,424
     - 54.2%

Slack of every clock in both modes for the latest run is in place-02.
