Runs
====

Each row is one layout of ``lfe_stage`` placed with ``make -f tools/flow.mk
lfe_stage-placed`` at 1.0 GHz and measured with ``lfe_stage-report`` (run 01 by the flow's
own report after detailed placement). Setup is timed at SS and hold at FF, with ideal
clocks and estimated wires. Design area counts cells, taps and SRAMs, and utilization is
that area over the core. The record of each run, titled Stage placement and its number,
gives its reasons and reports.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 12 9 6 9 9 10 8 7

   * - run
     - netlist
     - die (um)
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - global route overflow
     - design area (um2)
     - utilization
     - SLVT
   * - 01
     - trial, 14,071 cells
     - 79.812 x 141.75
     - detailed placement
     - +59.4
     - 0
     - -8.2
     - not run
     - 6,192
     - 54.7%
     - not counted
   * - 02
     - synthesis, 15,026 cells
     - 85.374 x 141.75
     - detailed placement
     - +50.2
     - 0
     - -7.0
     - 0
     - 6,245
     - 51.6%
     - 3.8%
   * - 03
     - synthesis, 15,026 cells
     - 86.454 x 141.75
     - detailed placement
     - +39.5
     - 0
     - -8.0
     - not kept
     - 6,248
     - 51.6%
     - 2.9%
   * - 04
     - synthesis, 14,665 cells
     - 86.454 x 141.75
     - detailed placement
     - +70.8
     - 0
     - -8.0
     - 0
     - 6,259
     - 51.7%
     - 3.2%
