Top placement 02: port reset synchronizers and scan
===================================================

The RTL now gives ``pixel_in``, ``weight_loader`` and ``feature_out`` a reset
synchronizer each (``u_pixel_reset``, ``u_weight_reset``, ``u_feature_reset``), which
only forces ``pix_tready``, ``wgt_tready`` and ``feat_tvalid`` low. The top was
synthesized again with ``make synth-lfe_top`` (10,358 cells, 3,254 registers, four
staging SRAMs and four stage instances) and placed with ``make lfe_top-placed``. Scan
flops are swapped in after the floorplan and stitched after global placement. Timing is
read with ``make lfe_top-report``, setup at SS and hold at SS and FF, with ideal clocks
and estimated wires.

.. image:: top_placement_02.png
   :width: 240

The picture shows the cell area of the top in each square micron (yellow), the four
stages (blue), the staging SRAMs (grey) and the free rows (dark grey). The pixel logic
gathers under the input SRAMs, the control units and the weight loader in the elbow,
the link registers in the channels and along the inner edges of the L, and
``feature_out`` beside the output SRAMs.

Scan
----

``flow/top/scan_swap.tcl`` replaces each ``DFFHQN`` flop by the ``SDFH`` flop of the
same drive and ties its SE pin to ``scan_en``. The partition's swap script stops at the
first asynchronous flop, so the top's own script leaves every synchronizer flop plain:
the ten ``DFFASRHQN`` flops of the five ``reset_sync`` instances and the 36 flops of the
18 ``sync_cell`` instances in ``cfg_cdc``. No synchronizer flop is in a chain, so no
chain can end on a first synchronizer stage.

``flow/top/scan_stitch.tcl`` sorts the scan flops by the clock port behind their clock
pin and orders each chain by location. A chain starts and ends at the scan pins on the
left edge of the elbow. It runs up the west half of the left arm, down its east half,
east along the north half of the bottom arm and back along its south half, taking the
flops in 10 um bins in alternate directions.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - flops
     - contents
   * - 0 to 3
     - in the stages
     - ``scan_in[i]`` through chain i of ``u_stage0`` to ``u_stage3`` to ``scan_out[i]``
   * - 4
     - 2,974
     - every ``clk_core`` scan flop of the top
   * - 5
     - 234
     - every ``clk_reg`` scan flop of the top

Every chain inverts at each flop, because ``SDFH`` has only QN. Placement repair built
the ``scan_en`` tree, whose widest net drives 31 SE pins.

Floorplan and scan check
------------------------

``flow/check_top.tcl`` reads the placed DEF and holds it to the floorplan and scan
targets: the routing layers in the settings, the outline, stage orientations MY, R0, R0
and MX, staging SRAMs MY (input) and R0 (output), no macro in the notch or over another,
channels between stages above 0 and at most 12 um, pin sides by interface, supply pins
on M7, and chains 4 and 5 complete, each on one clock, with every top scan flop in one
of them, no synchronizer flop among them and ``scan_en`` reaching every SE pin
uninverted. ``make lfe_top-check`` passes:

.. code-block:: text

   channel u_stage1 to u_stage0: 10.00 um
   channel u_stage2 to u_stage3: 10.03 um
   scan flops 3208, synchronizer flops left plain 46
   scan_en tree: largest fanout to SE pins 31 (net1108)
   scan chain 4 (clk_core): 2974 flops
   scan chain 5 (clk_reg): 234 flops
   floorplan check passed

``make lfe_top-check-bad`` applies ``tests/cases/lfe_top_floorplan_bad.tcl`` (stage 2
turned MX, stage 3 moved 5 um east, one output SRAM turned MY, ``pix_tvalid`` on the
left edge, chain 5 cut after its scan input, and the first flop of chain 4 moved onto
``clk_reg``). The check must report each of these and fail. It ended with 13 faults,
among them:

.. code-block:: text

   floorplan check: u_stage2 is MX, not R0
   floorplan check: channel between u_stage2 and u_stage3 is 15.03 um, not above 0 and at most 12
   floorplan check: staging SRAM u_feature_out.g_bank\[0\].u_sram.u_macro is MY, not R0
   floorplan check: port pix_tvalid at (0.0, 60.0) is not on the notch's inner edge beside the input band
   floorplan check: chain 4 holds u_stage_links.wt_wdata\[134\]$_DFFE_PP_, which is clocked from 'clk_reg'
   floorplan check: chain 5 stops after 0 flops without reaching scan_out[5]

Timing
------

With the synchronizer beside each stream port, the ready and valid outputs that missed
in the previous placement (``feat_tvalid`` at -29.8 ps, ``pix_tready`` at -20.0 ps) no
longer show among the failing ends. The first placement of the new netlist still used
stage views written from the placed partition. It missed by up to 9.3 ps at seven
``feature_out`` ends. The worst ran from ``row_position[2]`` through ten buffers to
``feat_tlast``.

The partition has since been routed, and its timing views now come from its own flow.
In a run that added a slew margin to repair, legalization moved a cell up to 46 um and
left an ``XOR2xp5`` driving a long wire (197 ps in one stage), so that
``u_pixel_in.queue_count[2]`` missed by 178 ps. Setup is now repaired once more after
legalization (``flow/top/place_finish.tcl``). The last column below is the placement
that Top route 01 takes further.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - placed, ideal clocks
     - previous netlist
     - new netlist, placed-partition views
     - new netlist, routed-partition views
   * - worst setup slack, SS
     - -29.8 ps
     - -9.3 ps
     - +35.0 ps
   * - TNS, SS
     - -49.8 ps
     - -32.6 ps
     - 0
   * - worst hold slack
     - +2.9 ps
     - +9.7 ps
     - +10.5 ps
   * - cells (taps and fill excluded)
     - 16,036
     - 16,638
     - 16,301
   * - cell area
     - 2,084 um2
     - 2,377 um2
     - 2,348 um2
   * - SLVT cells
     - 0
     - 0
     - 0
   * - global route
     - 2 tracks over
     - 29 edges over the adjusted capacity
     - none over

In the second run every edge over the adjusted capacity still had free tracks. The
worst ends of the last run are the row counter of ``feature_out``, reached from
``feat_tready``:

.. code-block:: text

   worst slack max 35.0
   tns max 0.0
   worst slack min 10.5
   u_feature_out.row_position[3]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_L)  947.4  912.4   35.0 (MET)
   u_feature_out.row_position[5]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_L)  946.8  908.2   38.6 (MET)

The early sign-off run on the placed DEF (``signoff run signoff/lfe_top.toml --early
build/lfe_top/placed.def``) passed lock, placement (taps), constrained, exceptions and
sdc, as SIGNOFF PARTIAL.

Not checked
-----------

The staging SRAMs and the SRAMs inside the stages have typical views only, so paths
through them are estimates. The stage views leave the partition's inside to its own
sign-off, and flat timing across the hierarchy was not run. Hold in the scan shift
mode was not timed at placement, and no scan shift simulation of chains 4 and 5 was
run here.
