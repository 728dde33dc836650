Runs
====

Each row is one run of the flow, named by the commit of its RTL and the
commit of its flow. Timing is OpenSTA at SS with the functional SDC, 30 ps
of setup uncertainty and 5% derates, on parasitics estimated from placement
and ideal clocks. Hold, routing and DRC come with the clock tree and routing
of a later stage and were not run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - GR overflow
     - DRC
     - die (um)
     - record
   * - plain loop (RTL ded7961, flow 5f266a7)
     - dce_bank
     - detailed placement
     - +25.5
     - 0
     - not run
     - not run
     - not run
     - 150.984 x 212.760
     - plain_loop.rst
   * - first placement (RTL 2fa3ae3, flow 5f266a7)
     - dce_tile
     - detailed placement
     - +18.8
     - 0
     - not run
     - 0
     - not run
     - 89.208 x 100.440
     - first_placement.rst
   * - first placement (RTL 2fa3ae3, flow 5f266a7)
     - dce_bank
     - detailed placement
     - +18.3
     - 0
     - not run
     - 0
     - not run
     - 150.984 x 212.760
     - first_placement.rst, restructured_loop.rst
   * - first placement (RTL 2fa3ae3, flow 5f266a7)
     - hadar_dce
     - detailed placement
     - +27.8
     - 0
     - not run
     - 0
     - not run
     - 351.864 x 234.360
     - first_placement.rst
