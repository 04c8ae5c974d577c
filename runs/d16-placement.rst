Derivative: first synthesis, outline and placement
==================================================

The first run of ``cjt_reconstructor16`` went from its sources through synthesis, scan replacement and the floorplan
with a provisional outline, which gave the areas that fix the outline. The outline was then set in
``cjt_reconstructor16/settings.tcl`` and the run went on through detailed placement (``make d16-place``, 6 threads,
commit 706d218). Timing is at SS with LVT cells, scan flip-flops and clock gates in, 5% derates, 10% on the macros,
30 ps setup uncertainty and ideal clocks.

Synthesis
---------

``scripts/unit_cells.tcl`` counted the derivative's modules before flattening. The lanes are the only unit that grows
by more than a few hundred cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (12 lanes)
     - Derivative (16 lanes)
   * - Term lanes
     - 27,860 (12)
     - 37,400 (16)
   * - Reduction tree
     - 3,390
     - 3,670
   * - Synthesized netlist, after flattening
     - 55,014
     - 64,725
   * - Flip-flops
     - 6,088
     - 6,807

The 12-lane column is the freeze netlist of the Specification, section Planned size.

Outline
-------

The floorplan stage reported::

   floorplan: cell area 9094.5 um2, macro area 2387.6 um2

From these areas the Specification, section Derivative with 16 lanes, derives 502 rows by 3,514 sites, a die of
194.076 x 139.860 um. With that outline the floorplan stage reported::

   floorplan: die 194.076 x 139.860 um, core 189.756 x 135.540 um, 502 rows, 3514 sites, utilization 45.08%
   floorplan: keep-out at 176.076 121.860 194.076 139.860, blocked for cells and M1 M2 M3 M4 M5 M6 M7

The macro and pin scripts placed the macros and pins from the outline without a change.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - Release 1.0, release run of commit 6a40c7f
     - 56,872
     - +72.7
     - 0
     - ``u_unpacker.u_parser``
   * - Derivative, commit 706d218
     - 67,413
     - +95.7
     - 0
     - ``u_unpacker.u_parser.state[2]`` to ``u_unpacker.u_parser.too_many`` (846 ps arrival)

The worst setup slack into each part of the design, read from the placed database with its placement parasitics:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst setup slack (ps)
   * - Lanes
     - +227.3
   * - Reduction tree
     - +258.4
   * - Power accumulator
     - +213.4
   * - Phase broadcast
     - +516.2
   * - Normalizer
     - +111.7
   * - Unpacker
     - +95.7

The quadrant sums with four terms, the longer lane-to-tree wires and the phase word's fan-out to 16 lanes all keep
more than 200 ps, so no floorplan, flow or tree change was needed, and the placed setup is well inside the
specification's 50 ps guide. The scan stitch at global placement put 6,684 flip-flops on ``clk`` and 123 on
``apb_pclk``, in six chains of 955, one of 954 and one of 123. Repair added no SLVT cell.

The placed picture is ``doc/images/d16_placed.png``.

Not judged at placement: hold, the FF corner, the clock tree and wire parasitics beyond placement estimates.

``signoff run signoff/cjt_reconstructor16.toml --early`` on the placed database passed lock, placement (taps, all
67,413 cells on a row), constrained, exceptions and sdc, with 28,436 timed endpoints. The ``shift`` SDC, which holds
``scan_enable`` at the 6,807 scan flip-flops' ``SE`` pins, matched the design in this run and in the flow's
floorplan stage (``flow: shift constraints match the design``).
