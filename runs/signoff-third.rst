Third full sign-off run
=======================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit e8d00f6, which registered only
bits 21 to 1 of the reduction tree's centre carry and emptied ``signoff/pending``. The verdict was::

   SIGNOFF FAIL cjt_reconstructor (not signed off): 26 passed; failed: rtl, slack; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every other check passed, gatesim, power, ir, structure, crossings and drc among them, and so did the project's
own checks (scan shift through all eight chains, four-state, SLVT share, outline, clock tree, throughput; the
clock-pin slew check is not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT and FF (func)
     - +51.9 ps, +173.9 ps, +234.5 ps
   * - hold slack at SS, TT and FF (func and shift)
     - +17.8 ps, +8.1 ps, -0.2 ps
   * - clock skew, latency at SS, clock-pin slew, port skew
     - 95 ps, 331 ps, 27 ps, 39 ps
   * - placed cells, synthesized cells, registers
     - 64,752, 54,999, 6,092
   * - utilization, wire length, DRC markers judged
     - 48.5%, 254,994 um, 0
   * - power (workload at TT), of it the SRAMs, static IR drop
     - 38.6 mW, 20.0 mW, 0.84% (5.9 mV)

The misses
----------

- slack: one hold endpoint at FF, in ``func`` and ``shift``, missed by 0.24 ps: the scan hop from
  ``u_datapath.power_accumulator.sum_q[31]_reg/QN`` to ``u_datapath.lanes[6].term_lane.table_cosine[5]_reg/SI``.
  At global route the flow had left +6.0 ps at FF, after its hold repair had reached +15 ps and legalization had
  taken the rest. Commit 3396294 adds a second hold repair after legalization; run on this netlist through global
  route, it ended at +14.8 ps at FF with setup unchanged (+27.0 ps at SS at global route).
- rtl: 6 differences from the RTL in cycle 0, at ``u_datapath.tree.port_i[0]`` to ``port_i[4]`` and one more,
  with ``carry_i[1]``, ``carry_i[2]``, ``carry_q[1]`` and ``carry_q[2]`` still undecided. Bits 1 and 2 of the
  centre carry are zero once bit 0 is, so the flattened reading of the RTL made them constants, while the
  hierarchical netlist kept them as registers whose power-up values reach the port registers before the first
  load. Commit 2cf78ab registers only bits 21 to 3, proves the three low bits zero from any state (``make
  test-tree``), and on a netlist of that RTL taken after scan insertion ``signoff --only rtl`` passed, with
  ``u_unpacker.u_parser.too_many`` the one compare point left to random cycles.

A run of commit 3396294 (the second hold repair on the RTL of e8d00f6) was stopped in detailed routing, when the
RTL change above made its result out of date.
