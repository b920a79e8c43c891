Revision C0: power recovery
===========================

Revision C0 is the next full-layer revision at 1.0 GHz: clock gates in front of every
SRAM and of the register groups that load rarely, laid out with B0's margins from the first
placement, in A0's outlines and pins at both levels. Its power limit is 70% of A0's
workload power at each level (28.7 mW for the partition, 133.5 mW for the block), and the
partition's logic power, the standard cells alone, must fall by at least 10% from A0's.

A0 power report
---------------

The figures come from the sign-off runs of A0 in the release run of 1.1 at 18be4b8 (TT,
the workload run of the released testbench over its whole length, 90.5 us at the
partition and 181.1 us at the top), read with ``scripts/power_report.py``. The report
sums ``power/instances.tsv`` by cell class and by block. Cells that synthesis renamed
count with the first block whose registers they feed, and cells that reach no named
register (input and output paths) are listed apart. The sign-off run adds the
specification's macro power (1.5 mW for each buffet SRAM, 3.5 mW for the weight SRAM and
2.5 mW for each staging SRAM) and, at the top, each partition's own run.

.. list-table:: A0 power by group (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - partition
     - top
   * - clock
     - 1.598
     - 1.848
   * - sequential
     - 4.269
     - 3.547
   * - combinational
     - 2.824
     - 0.045
   * - macro, with the added macro power and partitions
     - 32.301
     - 185.244
   * - leakage (within the groups above)
     - 0.915
     - 0.531
   * - standard cells (logic power)
     - 8.690
     - 5.440
   * - total
     - 40.991
     - 190.684

.. list-table:: A0 partition power by cell class (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - instances
     - dynamic
     - leakage
     - total
   * - SRAM views
     - 7
     - 18.899
     - 0.902
     - 19.801
   * - clock gates
     - 2
     - 0.016
     - 0.000
     - 0.017
   * - clock buffers
     - 93
     - 1.578
     - 0.003
     - 1.581
   * - flops
     - 2,923
     - 4.267
     - 0.002
     - 4.269
   * - logic
     - 15,786
     - 2.815
     - 0.008
     - 2.824
   * - specification's macro power
     -
     -
     -
     - 12.500

.. list-table:: A0 partition power by block (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - block
     - SRAM
     - flops
     - logic
     - total
   * - ``u_line_buffet`` (six SRAMs)
     - 16.926
     - 0.008
     - 0.004
     - 16.938
   * - ``u_mac_array``
     -
     - 1.892
     - 1.703
     - 3.595
   * - ``u_weight_store``
     - 2.875
     - 0.290
     - 0.312
     - 3.478
   * - clock tree
     -
     -
     -
     - 1.581
   * - ``u_requant``
     -
     - 0.870
     - 0.139
     - 1.010
   * - ``u_window_seq``
     -
     - 0.279
     - 0.118
     - 0.397
   * - input and output paths
     -
     -
     - 0.381
     - 0.381
   * - ``u_buffet_ctrl``
     -
     - 0.299
     - 0.048
     - 0.348
   * - ``u_link``
     -
     - 0.235
     - 0.056
     - 0.290
   * - ``u_out_pack``
     -
     - 0.237
     - 0.010
     - 0.247
   * - ``u_cfg``
     -
     - 0.159
     - 0.052
     - 0.211

At the top, the four staging SRAM views draw 11.279 mW, the clock tree 1.848 mW and the
flops 3.547 mW, of which ``u_stage_links`` takes 1.509, ``u_pixel_in`` 0.529,
``u_weight_loader`` 0.514 and ``u_feature_out`` 0.430. The top's logic draws 0.045 mW.

What the report shows:

- Each SRAM view draws 2.69 mW of internal power whatever its accesses, because the view
  charges 1.345 pJ on each edge of its clock. The seven partition SRAMs draw 19.8 of the
  partition's 41.0 mW and the four staging SRAMs 11.3 of the top's own 26.7 mW. A gate
  that passes the clock only on an access takes this down to the access rate.
- The requantizer's flops draw 0.870 mW while they load in 16 of every 144 cycles, and
  its result set of 512 flops loads once a pixel. The weight store's write registers
  (0.290 mW) load every cycle, although weights are written only while the stage is idle.
  The configuration, buffet holding and link registers load rarely too.
- Leakage of the standard cells at TT is 0.013 mW, so a change of threshold voltage can
  recover almost nothing of the measured figure. The repair buffers of the layout
  (``rebuffer`` cells, 3,567 of them) draw 0.971 mW, a third of the combinational power.
