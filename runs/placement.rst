Trial netlist through placement
===============================

The first full-size runs went through synthesis, scan replacement, floorplan, taps, power grid, global placement,
repair and detailed placement with ``make place THREADS=8``. Timing is at SS (0.63 V, 100 C) with LVT cells, scan
flip-flops and clock gates in, 5% derates, 10% on the macros, 30 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - first placement, RTL snapshot before the datapath was final
     - 16
     - not recorded
     - +84.3
     - 0
     - not recorded
   * - later 16-lane RTL snapshot
     - 16
     - not recorded
     - +100.6
     - 0
     - ``u_unpacker.u_parser.state[1]`` to ``u_unpacker.u_parser.window[29]`` (845 ps arrival)
   * - 12-lane RTL (commit f60828a)
     - 12
     - 53,640
     - +84.8
     - 0
     - ``u_unpacker.u_parser.state[1]`` to ``u_unpacker.u_parser.param_basis[16]`` (861 ps arrival)

The ten worst endpoints of the 12-lane run all lie in the parser's field registers, from ``state[1]`` through the
field-width decode and the window shifter, at 84.8 to 85.8 ps of slack. The datapath stages, which the plan names as
the pressure points, are not among them, because every lane, tree and accumulator stage was kept under about 650 ps
of logic in the RTL. No RTL change was needed for placed timing, so there is no before-and-after list of paths.
Repair added no SLVT cell (0 of 53,640).

The floorplan step reported, for the 12-lane run::

   floorplan: cell area 7450.9 um2, macro area 2387.6 um2
   floorplan: core 175.770 x 125.550 um, 465 rows, 3255 sites, utilization 45.10%
   floorplan: keep-out at 162.090 111.870 180.090 129.870, blocked for cells and M1 M2 M3 M4 M5 M6 M7

``signoff run --early`` on that placed database passed lock, placement (taps), constrained, exceptions and sdc
once the scan ports' functional-mode budgets were named in the configuration. The first early run failed its sdc
items on exactly those ports.

Not judged at placement: hold, the FF corner, clock tree and wire parasitics beyond placement estimates.
