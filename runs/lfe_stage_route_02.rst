Stage route 02: stronger clock gates and first sign-off
========================================================

This layout carries the fixes of run 01. It was signed off in three parts: layout, timing
and logic, then power and IR drop, then DRC and LVS. Run 03 then moved the clock pin.

Placement moved
---------------

The floorplan check failed the last layout of run 01 on two counts. The south pin group,
spread by the tracks kept free beside the straps, ended at x = 52.1 um, past the 60% of
the width that the weight and configuration side may use. The keep-out was cut from
0.1 um to one M5 track, and the group now ends inside it. The check also lost chain 0
after 367 flops, because repair had put HB1xp67 delay cells into the chain, which became
free with the HB cells for hold repair, and the check followed only BUF and INV cells. It
now follows HB cells as well, and finds four chains of 734 flops.

The new placement gave a deeper tree, with a mean insertion of 173.4 ps at SS. The clock
path showed the gated branches as the deepest. Each ICGx1 from synthesis needed a buffer
stage behind it, and the ungated branches were padded to match. The two gates are now
swapped for ICGx8DC_ASAP7_75t_SL, which has the same function, before the tree is built.
Insertion fell to 152.8 ps by the same measure and to 152.2 ps by sign-off. Before the
swap, leaves aimed at 60 or 70 ps of slew, clusters of 32 sinks or 40 um and a skew bound
of 50 ps all came out later at the tree step (180 to 190 ps, against 178 ps). ICGx2 and
ICGx4 gave 168 and 172 ps there, and ICGx8DC 159 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ICGx1
     - ICGx8DC
   * - worst setup slack, extracted (ps)
     - +23.7
     - +32.1 (sign-off +42.7 at SS)
   * - total negative slack
     - 0
     - 0
   * - worst hold slack, extracted (ps)
     - +11.1
     - +9.0 (sign-off +8.9 at FF)
   * - mean insertion at SS (ps)
     - 173.4
     - 152.8 (sign-off 152.2)
   * - clock skew, sign-off (ps)
     - not run
     - 26.1
   * - clock slew at typical, sign-off (ps)
     - not run
     - 34.8
   * - clock buffers
     - 110
     - 83
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 19,723, 2,693.8 um2
     - 19,158, 2,673.7 um2
   * - hold cells (share of cell area)
     - 541 (1.3%)
     - 546 (1.3%)
   * - SLVT share
     - 2.8%
     - 3.6%
   * - utilization
     - 52.2%
     - 52.0%

Global routing used 20% of M2 to M5 and needed one round beyond its first pass. Its
tightest gcell was at 93% near (28.5, 58.1) um, at the mouth of the buffet channel. The
pin channels in front of the SRAMs hold 0.1 to 4% of logic, so the room for B0's hold
buffers at the SRAM inputs is kept. The extracted timing, by ``lfe_stage-route-report``,
takes the worst of both corners, and the SRAM arcs are estimates from typical-only views.

The worst paths at sign-off::

    setup SS  u_mac_array.g_lane[10].u_lane.acc[6] to acc[20]          +42.7 ps
    setup SS  u_mac_array.g_lane[5].u_lane.weight_q[2] to product[14]  +46.5 ps
    setup SS  u_window_seq.read_offset[0] to buffet bank 3             +58.0 ps
    hold FF   wt_wdata[44] to u_weight_store.write_data_q[44]           +8.9 ps

The abstract and the three timing views were written to ``build/lfe_stage/views/``, one
corner a session, from constraints without the input driver and with ``scan_en`` free so
that the views carry the shift paths too. The slow view gives a clock tree path of 154
to 164 ps to the registers, and 101 to 112 ps to the SRAMs.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - verdict
     - findings
   * - ``--only layout,timing,logic``
     - FAIL
     - 17 checks passed. power and ir could not build the bench, whose top-level staging
       memories need ``fakeram_256x64``, which the configuration did not name.
   * - ``--only power,ir,macros``, after the ``[[macro]]`` entry was added
     - PARTIAL
     - all passed, 28.1 mW, IR drop 0.27% against the limit of 1.0%
   * - ``--only decks``
     - PARTIAL
     - drc passed on 36 of the die's 135 windows, with 10,690 markers in 8 rules that stock
       blocks break too. lvs passed, with the SRAMs as black boxes.

The IR drop above counts the SRAM power of their Liberty views only. With the
specification's 1.5 mW for each buffet bank and 3.5 mW for the weight store added in the
configuration, a second run gave 40.6 mW and 0.30%.

Not met or not run
------------------

The mean insertion of 152.2 ps missed the target of 150 ps by 2.2 ps, which run 03
mended. The checks of the function group (bench, coverage, mutants, gate-level
simulation) and lock, design, rebuilt, levels and goals were not run here. The equivalence
and RTL checks compared scan_en = 0 only, and 198 of 9,471 compare points rest on random
cycles. The drc deck saw a quarter of the die. No ECO stage was needed, and none was
written.
