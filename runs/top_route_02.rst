Top route 02: sign-off of the routed top
========================================

The top of Top route 01 was rebuilt on the partition's final views and taken through
whole runs of the sign-off command. Each run found faults that the flow's own reports
had not shown. This record gives them in the order found, the cause of each, and the
fix, which is in the commits named.

.. image:: top_route_02.png
   :width: 180

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - sign-off item
     - cause
     - fix
   * - ``output_setup/shift/SS`` -224 ps, ``rst_core_n`` to ``feat_tvalid``
     - the scan bypass of ``reset_sync`` made a path from the reset pin across the die to
       the forced-low output, timed against the 1000 ps reset bound less the 550 ps
       output budget
     - no scan bypass (RTL, 64f6080); the pin now reaches only synchronizer clears
   * - ``slew/func/SS``, 3 pins up to 142.7 ps, then 123.2 ps
     - weak repair buffers on long nets (the ``scan_mode`` net to the far stages, then a
       chain of slew buffers), whose wires read longer once extracted
     - repairs aim 45% under the limit (``SLEW_MARGIN``)
   * - ``port_buffers``: ``wgt_tvalid`` meets logic
     - setup repair remapped the port's buffer into the logic behind it
     - any input without a buffer gets one, and input buffers are held before repair
   * - ``exceptions``: the false path from ``rst_reg_n`` to ``reg_ack`` matches nothing
     - the path went with the scan bypass
     - the exception is removed
   * - ``ir``: 2.23% on VDD at ``u_stage0`` and 2.36% on VSS at ``u_stage2``, against 2.0%
     - M6 and M7 straps at 5.4 and 10.8 um pitch
     - both pitches halved; the drop now passes
   * - ``routing``: the router's checker had not finished one tile after 30 minutes
     - 650,000 M1 to M4 shapes of each partition abstract
     - the abstract keeps its M5 shapes and one outline per lower layer
   * - ``routing``: 1,650 ``Lef58EolKeepOut`` markers on M5, two at every partition pin
     - the short wire behind each pin was listed as an obstruction
     - shapes that touch a pin join its port; the check passes in 154 s

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (extracted, flow report)
     - Top route 01
     - this run
   * - worst setup slack at SS (ps)
     - +73.9
     - +80.3
   * - worst hold slack (ps)
     - +8.6
     - +11.3
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 17,803, 2,500 um2
     - 18,033, 2,506.1 um2
   * - hold buffers (share of cell area)
     - 4.0%
     - 3.7%

Global routing of this layout ended with 424 tracks of overflow on 423 gcell edges (M2,
M4 and M6, at most 4 on one edge), up from 5 tracks before the M6 and M7 pitches were
halved. The detailed router still finished with no violation and sign-off's routing check
passed, but the next run should win back the overflow, for example by a wider M6 pitch
over the arms away from the stages, before it is judged at global route again.

The sign-off figures of the final run are in ``runs/signoff.csv`` and the README. The
partition's ``levels`` item keeps the top OPEN while the partition's mutant score stays
open.
