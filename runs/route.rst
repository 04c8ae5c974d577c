First routed database
=====================

The first pass through clock tree, repair, global route, detailed route and fill ran with ``THREADS=8`` on the
12-lane netlist synthesized before commit 7fd7529 (the parser change of that commit and the ``precoder_valid`` mask
of commit 760aaea are not in it). Its scripts are those of commit ceb8bd9, except that the SRAM clock gates were not
yet upsized, the shift SDC did not yet hold the resets and global route kept 10 ps of hold margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold WNS / TNS (ps)
   * - clock tree, before repair
     - +67.8 / 0
     - -72.4
     - +254.7
     - -46.6 / -12,959
   * - clock tree, repaired
     - +69.7 / 0
     - +19.1
     - +255.0
     - +5.9
   * - global route, repaired
     - +40.8 / 0
     - +15.1
     - +229.3
     - +8.0
   * - detailed route, extracted
     - +63.0 / 0
     - +9.5
     - +237.6
     - +0.03

Global route used 12.8% of the resources with no overflow (M2 at 31%). Detailed routing went from 13,348 to 0
violations in five passes in 728 s and 10 GB, and the antenna check found nothing. The layout has 58,951 placed cells
(3,413 taps and the fill aside), of which 3,773 are hold buffers and 271 buffer ``scan_enable``, for 10,486 um2
with the macros, 48% of the core. No SLVT cell was needed.

The clk tree (BUFx12 LVT, wires estimated on M5) has 273 to 400 ps of insertion at SS, a skew of 127 ps, and
159 to 236 ps at FF. The tree builder put the 106 clock gates on a separate branch (CTS-0011). The SRAM clock pins
hang on their own gates and arrive at 362 to 380 ps, against a register mean of 383 ps, so they are not early.

Three faults came out of this run and were fixed for the next:

- Hold at FF was met by 0.03 ps (``u_datapath.lanes[6].term_lane.product_q_carry[4]_reg/SI``). Detailed routing
  took about 9 ps of hold from the global-route figure, so global route now repairs with a 20 ps margin.
- In shift mode the bypassed reset synchronizers let ``apb_presetn`` reach clk registers (-4,519 ps against the
  crossing bound) and gave the ``rst_n`` to ``report_ready`` and ``apb_presetn`` to ``apb_pready`` feed-throughs
  -264 and -244 ps against the 10 ns shift budgets. The tester holds both resets inactive while shifting, so the
  shift SDC now sets them by case analysis.
- The SRAM clock gates (ICGx1) gave up to 313 ps of clock-pin slew at SS and 202 ps at TT with estimated parasitics,
  against the 60 ps limit at TT. They are now upsized to ICGx4 before the tree.

Not run on this database: signoff, the scan shift simulation and any simulation of the final netlist.
