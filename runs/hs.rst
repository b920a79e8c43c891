HS: speed grade at 1.1 GHz
==========================

Speed grade HS runs both levels at 909 ps at SS on A0's RTL, outline and pins, with
B0's margins (10 ps of hold uncertainty, 90 ps of transition on every net) from the
first placement. The partition is synthesized from the same RTL against
``constraints/lfe_stage_hs.sdc`` and laid out with ``flow/lfe_stage_hs/config.mk``. The
top keeps A0's netlist and is laid out with ``flow/lfe_top_hs/config.mk`` on the
partition's HS views, then closed by the rounds of the B0 ECO script against the HS
constraints (``make lfe_top_hs-eco``). The RTL did not change, so ``runs/rtl_freeze.rst``
has no entry for HS, and the locked testbench runs unchanged at 909 ps.

Every figure below comes from the closing run, one ``make signoff`` from a clean
checkout of commit e64a129 (build/ a fresh link, 133 minutes of wall time), except the
class report of the HS top, as stated under What failed or was not run.

A0 timed with the HS constraints
--------------------------------

``make hs-timing-report`` times the routed A0 databases of both levels against the HS
constraints, with A0's extraction and the flow's two corners, and classes each endpoint
within 100 ps of failing by its start and end (``flow/scripts/grade_timing.tcl``). The
same report on the HS databases gives the after column.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - class (partition, setup at SS)
     - A0 at 909 ps
     - HS
     - worst A0 path
   * - lane multiply
     - -58.6 ps, 33 failing
     - +17.3 ps
     - ``g_lane[8].u_lane.act_q[1]`` to ``product[14]``
   * - requantizer multiply from ``u_cfg.scale``
     - -56.1 ps, 40 failing
     - +22.4 ps
     - ``u_cfg.scale[10]`` to ``u_requant.product_high[19]``
   * - lane accumulate
     - -42.0 ps, 20 failing
     - +13.5 ps
     - ``g_lane[1].u_lane.clear`` to ``acc[31]``
   * - buffet read into the window (SRAM bank select)
     - -35.1 ps, 1 failing
     - none within 100 ps
     - ``u_line_buffet.read_select[3]`` to ``u_window_seq.hold_data[0][1]``
   * - buffet control
     - -23.0 ps, 1 failing
     - +12.3 ps
     - ``u_window_seq.release_count[2]`` to ``u_buffet_ctrl.occupancy[9]``
   * - requantizer output
     - -12.3 ps, 1 failing
     - +88.3 ps
     - ``u_cfg.zero[0]`` to ``u_requant.out_value[0]``
   * - partition pins (links, weights, configuration)
     - +91.1 ps
     - +48.0 ps
     - ``ctl_start`` to ``u_cfg.cout_last[1]``
   * - other
     - +7.9 ps
     - +26.6 ps
     - ``u_link.credit_count[5]`` to ``credit_count[9]``

The partition's classes all lie in its datapath: the lane multipliers and accumulators,
the requantizer's multiply by the scale register and the bank select of the buffet
SRAMs. A0's netlist was synthesized against 1,000 ps, so its logic is about 60 ps too
deep for 909 ps. The fix is at the
cause: the partition gets its own netlist, synthesized from the same RTL against the HS
constraints (15,638 cells against 14,494, with 2,923 flops as in A0, and 3 ps to spare by
the estimate), and the layout's repair swaps cells to SLVT only on failing paths. No
RTL change was needed. The partition pins lose 43 ps of margin because the outside
budget shrinks from 600 to 509 ps, while the inside keeps A0's 370 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - class (top)
     - A0 at 909 ps
     - HS
     - cause and fix
   * - setup, every class
     - +40.9 ps
     - +36.6 ps
     - A0's netlist meets 909 ps, so the top keeps it
   * - elbow link (stage 1 to stage 2 and its credits)
     - none within 100 ps
     - none within 100 ps
     - no budget of its own needed
   * - hold at FF, weight port
     - -0.4 ps, 1 failing
     - +19.4 ps
     - A0 repaired hold for 5 ps of uncertainty, HS for 10 ps from placement
   * - transition
     - 114.9 ps at ``rebuffer8196/A``
     - within 90 ps (sign-off)
     - the HS flow repairs to 90 ps, and the closing ECO buffers loads over partitions

Layout changes
--------------

Three changes beyond the constraints were needed, each found from a failing report.

The partition's clock tree came out later than A0's in HS's denser placement, 137 to
180 ps at SS with A0's tree settings, which left the partition pins at the top no
window (see Clock windows). The leaves now aim at 60 ps of slew over clusters at most
30 um across, which gave 133 to 172 ps.

The partition's IR drop was 0.91% of its 1.0% in A0 and read 0.85% on HS's first layout
at HS power. The cause is the north and south rows, whose rails lie on the die edge,
where the grid places no via (PDN-0195 and PDN-0242 in the floorplan log of A0, one via
stack left on each rail). The partition's own testbench toggles every input in every
cycle, and the up-link input buffers in the north row drew their current along the rail
to that single stack. The SRAMs' power is the same in every run (2.82 mW for each
``fakeram7_128x64`` from its view, on a free-running clock), so the workload's SRAM
activity is not the cause, and the straps over the SRAM column and the M5 pins feed the
rest of the grid as intended. HS fills the two edge rows with decap and filler before
placement (``flow/scripts/pdn_hs.tcl``), and the rest of the grid is A0's. The drop fell
to 0.33% at HS power.

The HS top at first signed off with its pins moved from A0's (141 pin changes in the
frozen check) and with 2 to 7 loads at the end of wires over the partitions at up to
92.3 ps against the 90 ps limit. The top now places every pin where A0's placement put
it (``flow/top/pins_hs.tcl``), repairs design rules once more after timing repair at
global route (``flow/top/grt_finish.tcl``), and the closing ECO splits every wire over a
partition whose load reads more than 58 ps in the router's extraction.

::

  eco A0: setup 35.1 ps at SS, hold 7.1 ps at FF, 21 pins over the slew limit
  eco round 1: 132 long wires split
  eco cells: 208 added (3 for hold), 21 resized, 41 moved; 444 nets routed again, in 4 rounds
  eco B0: setup 36.6 ps at SS, hold 7.1 ps at FF, 0 pins over the slew limit

The ECO script labels its start A0 and its result B0 whatever it runs on. Here they are
the routed HS top before and after its closing ECO.

Clock windows
-------------

The windows of the specification (section Speed grade HS) are A0's, and the partition
pins' window follows from the partition's measured insertion at SS: 230 - 132.9 = 97.1 ps
to 320 - 172.1 = 147.9 ps, rounded inward to 98 to 147 ps in ``tools/checks_hs.mk``.

::

  PASS clock tree lfe_stage clk_core at SS: insertion 132.9 to 172.1 ps (window 120 to 180 ps)
  PASS clock tree lfe_top clk_core at SS: insertion 243.9 to 311.6 ps (window 230 to 320 ps)
  PASS clock tree lfe_top partition pins at SS: 123.8 to 144.2 ps (window 98 to 147 ps)

A0's pins (136.4 to 141.1 ps) meet the window derived the same way from A0's partition
(101 to 154 ps). The 110 to 140 ps of A0's table was that bound for a partition that
spans its whole 120 to 180 ps window.

Results
-------

Setup and hold are sign-off's worst over both modes, hold at 10 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target
     - limit
     - ``lfe_stage`` HS
     - ``lfe_top`` HS
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 29 passed
     - PASS, 30 passed
   * - setup at SS, ``func`` (sign-off)
     - slack >= 0
     - +16.0 ps
     - +40.9 ps
   * - setup at SS, ``shift`` (sign-off)
     - slack >= 0
     - +9,107.0 ps
     - +499.5 ps
   * - hold at FF, 10 ps uncertainty (sign-off)
     - slack >= 0
     - +11.5 ps
     - +8.1 ps
   * - transition, every net (sign-off)
     - 90 ps
     - no violation
     - no violation
   * - static IR drop (sign-off)
     - 1.0% and 2.0%
     - 0.33%
     - 1.48%
   * - power of the workload at 909 ps, TT (sign-off)
     -
     - 45.4 mW
     - 211.2 mW
   * - cycles per pixel (sign-off bench)
     - 144
     - 144
     - 144
   * - SLVT share of cells (own)
     - at most 28%
     - 5.8%
     - 6.3%
   * - hold buffers, share of cell area (own)
     - under 8%
     - 1.64%
     - 3.48%
   * - utilization (own, report)
     - none
     - 53.9% of the core
     - 11.2% of the rows
   * - channels (own)
     - at most 12 um
     -
     - 10.03 um
   * - frozen against A0 (sign-off)
     - outline, ports, pins, pin order
     - kept
     - kept
   * - flat timing, both modes (own)
     - slack >= 0
     -
     - setup +15.9 ps, hold +8.1 ps at 10 ps
   * - scan shift of every chain (own)
     - no mismatch
     - 4 chains
     - 6 chains
   * - mutants caught, all and control (sign-off)
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20
   * - cells, synthesized and placed
     - 30,000 and 21,000
     - 15,638 and 22,067
     - 10,361 and 21,047
   * - cell area (sign-off)
     -
     - 2,904.7 um2
     - 2,843.1 um2

Flat timing of the top with its four HS partitions reads 15.9 ps of setup at SS, below
the top's own +40.9 ps, because the worst flat path runs inside a partition, where the
partition's sign-off reads +16.0 ps. Flat hold at FF with 10 ps of uncertainty is
+8.1 ps, against +0.1 ps in A0 at 5 ps.

HS layouts of the partition (``make lfe_stage_hs-route-image``) and the top (``make
lfe_top_hs-picture``):

.. image:: hs_stage_final.png
   :width: 120

.. image:: hs_top_final.png
   :width: 180

What failed or was not run
--------------------------

``make signoff`` ended with exit 1, although all six sign-off runs passed, every own check
passed and every recorded bad input failed. The one failure was the class report of the
HS top, which could not load the ECO database because the ECO writes no constraints
(STA-0340). Commit b699d70 keeps the flow's SDC beside the ECO database, and the HS top's
column of the class tables comes from ``make hs-timing-report`` on the same build after
that change. The other three class reports ran in the closing run.

``signoff run --release`` was run on ``lfe_stage_hs`` at this build (SIGNOFF PASS, 30
passed). The machine was then replaced and the build lost before the other five release
runs. The release verdicts therefore come from a second ``make signoff`` from a clean
checkout of commit 18be4b8 with ``SIGNOFF_FLAGS=--release`` (138 minutes of wall time),
which rebuilt all six configurations from the sources: SIGNOFF PASS for each, with 29,
30, 30, 31, 30 and 31 checks passed (``lfe_stage``, ``lfe_top``, ``lfe_stage_b0``,
``lfe_top_b0``, ``lfe_stage_hs``, ``lfe_top_hs``), and every own check passed and failed
its bad input. Its record check held the main figures to ``runs/signoff.csv``, and all 81
recorded figures came out equal at the record's precision. The earlier version of this
record gave the top's utilization as 11.0% of its rows; the own report of the release
run reads 11.2%, and the table now gives that figure.

The own report of the worst transition, ``make hs-report``, was added after the closing
run and run on the release run's build. It reads, in both modes, 55.5 ps on clock pins
and 66.7 ps elsewhere in the partition, and 63.4 and 74.5 ps at the top, with no pin
over the limit, from the flow's extraction.

::

  report lfe_stage HS func: worst clock transition 55.5 ps at u_requant.value_low[10]$_DFF_P_/CLK
  report lfe_stage HS func: worst other transition 66.7 ps at rebuffer1603/A
  report lfe_top HS func: worst clock transition 63.4 ps at u_weight_loader.head_data[21]$_DFFE_PP_/CLK
  report lfe_top HS func: worst other transition 74.5 ps at sram_clock_buffer_3/Y

``make handoff-lfe_stage-hs handoff-lfe_top-hs`` ran on the release run's build at 18be4b8
and wrote every view of both levels (database, GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF at each corner, SDC of each mode). That run laid the HS top out again from
its floorplan, with the same ECO figures, because rewriting the partition's views gave
them new dates. Commit 8b287af keeps their dates where their content is unchanged, and
a second run found all four views unchanged and built both sets in 3 minutes without
touching a layout. The A0 and B0 hand-off sets were not built again in this session.

The partition pins' window rests on the partition's insertion
measured in this build, so a change of the partition's tree needs the window derived
again.
