Lane count from the first synthesis
===================================

The lane count was set from the cell counts of the first full syntheses. Each run used the flow's synthesis
stage (``make synth``, Yosys with the ASAP7 SS LVT Liberty) on the same RTL with only the default of ``NUM_LANES``
changed in the top. The counts are standard cells of the synthesized netlist, before scan replacement and placement.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - Synthesized cells
     - Datapath cells
     - Flip-flops in the datapath
   * - 16
     - 61,571
     - 43,652
     - 4,676
   * - 14
     - 57,332
     - 39,353
     - 4,274
   * - 12
     - 52,952
     - 34,966
     - 3,900

A lane costs about 2,200 cells, against the plan's estimate of 1,550, and the normalizer about 9,100 cells against
4,500. Placement adds buffers, so every count above 12 lanes moves further from the planned 51,000 placed cells.
``NUM_LANES`` is therefore 12. The placed run of the 12-lane RTL (see the placement record) has 53,640 placed cells.

With 12 lanes the worst case of the sustained run, all 16 coefficients of every TRP and layer in one polarization,
takes two passes on half of the ports. The testbench run ``+test=workload`` gives ``FIGURE report_cycles 7296``
against the 12-lane bound of 8,200 (signoff ``--only lock,design,bench`` at commit f60828a).

Not run: placement at 14 and 16 lanes with the final RTL. The 16 and 14 lane counts come from an RTL snapshot taken
while the datapath was still being optimized, so they are about 5% low against its final form (the datapath unit
alone synthesized to 47,611 cells at 16 lanes and 38,452 at 12 once it was finished).
