Top outline and unit placement
==============================

The top, ``lfe_top``, is built as a rectilinear die. The floorplan hook passes the six
corners of the L to ``initialize_floorplan``, which cuts the rows to the polygon, so the
notch that belongs to the camera ISP has no rows, no supply straps and no pins. The
abstract of the top then covers only the L, which a rectangular die with blockages over
the notch would not give. Every size is taken from the stage abstract (its SIZE), with
the rules of the specification's Top outline section.

The pin placer leaves out the notch edges, so the pixel pins are placed one by one on
M4 along the notch's inner edge, level with the input band. The other groups are
placed by the pin placer within the edge ranges that the floorplan gives them.

The scripts were first run to placement with a stand-in partition abstract of 110 x 110
um, kept in the build folder only. The outline came out at 405.05 x 422.28 um, against
404.7 x 421.7 um in the specification, the difference being the snap of each arm to
whole sites and rows.

Unit regions
------------

A second run held the registers of each unit in the part of the L that the floorplan
gives it: ``reg_port``, ``cfg_cdc``, ``window_ctrl``, ``weight_loader`` and the reset
synchronizers in the elbow, ``pixel_in`` in the input band and ``feature_out`` in the
output band, each as an inclusive region. It used the synthesized top netlist and a
stand-in partition abstract of 79.8 x 141.75 um with the partition's pin plan.

The regions spread ``feature_out`` over the full 150 um height of the output band. Its
bank select register (``u_feature_out.read_bank``) drives the 128 data multiplexers, and
that net was buffered into a chain of more than 20 buffers and inverters:

.. code-block:: text

   u_feature_out.read_bank$_SDFF_PP0_/QN -> u_feature_out.queue_data[*]   126 ends  -653.9 ps
   feat_tready -> u_feature_out.feat_tdata[*]                              64 ends  -782.0 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``clk_core`` at placement, SS
     - with regions
     - without
   * - WNS
     - -782 ps
     - -265 ps
   * - failing endpoints
     - 357
     - 4

The regions were dropped. Without them the placer still keeps each unit where the
floorplan puts it, because the pins and macros draw it there:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - unit
     - median register x (um)
     - median register y (um)
   * - ``reg_port``
     - 40.6
     - 141.5
   * - ``cfg_cdc``
     - 52.9
     - 139.6
   * - ``window_ctrl``
     - 67.8
     - 149.6
   * - ``weight_loader``
     - 37.0
     - 7.3
   * - ``pixel_in``
     - 63.8
     - 469.5
   * - ``feature_out``
     - 290.8
     - 65.6

The control units gather at the top of the elbow, under the configuration pins of
stage 1, and the weight loader along the weight pins on the bottom edge. Three of the
four endpoints that still failed were the ready and valid outputs that the core reset
synchronizer forces low, which the placement record of the top covers. The fourth was
the pixel valid register (``u_pixel_in.in_valid``, -91.7 ps), which its synchronous
reset from the elbow pulled away from its pin.
