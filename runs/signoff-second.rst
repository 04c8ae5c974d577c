Second full sign-off run
========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit 11603ff (54 minutes on this
machine). It carried three changes since the first full run (commit 9c2a70e): synthesis keeps the bus ports, the
power grid has straps on every layer from M5 to M9 in place of the M5 to M8 via stacks, and the octant table is read
through a tree of 2:1 selections. The verdict was::

   SIGNOFF FAIL cjt_reconstructor (not signed off): 21 passed; failed: gatesim, structure, crossings, power, ir,
   drc; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure but one was the check ``pending/*``: gatesim, structure, crossings, power, ir and both DRC rules
passed, and signoff failed them only because ``signoff/pending`` still listed them. The one real miss was ``rtl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT and FF (func)
     - +48.0 ps, +206.7 ps, +262.7 ps
   * - hold slack at SS, TT and FF (func and shift)
     - +2.0 ps, +4.5 ps, +1.5 ps, all on a scan input to its first flip-flop
   * - clock skew, latency at SS, clock-pin slew, port skew
     - 90 ps, 321 ps, 21 ps, 50 ps
   * - placed cells (signoff's count), synthesized cells, registers
     - 65,445, 54,984, 6,092
   * - die, core, utilization
     - 183.114 x 132.030 um, 178.794 x 127.710 um, 48.7%
   * - wire length, router violations, DRC markers judged
     - 253,263 um, 0, 0 (34,342 markers in 19 rules that stock blocks break too)
   * - power (workload at TT), of it the SRAMs
     - 38.6 mW, 20.0 mW (estimates: typical-only SRAM views and the specification's 1.5 mW per macro)
   * - static IR drop
     - 0.85% (5.9 mV)
   * - coverage of lines and branches
     - 99.6%, 98.2%
   * - mutants caught, all and control
     - 93.3%, 95.0%
   * - report_cycles, margin to 8,200
     - 7,296, 904
   * - SLVT cells
     - 0

The rtl check
-------------

With the octant table rewritten, ``read_slang`` read the RTL as generic gates in 16 s (it had been killed in the
first run: the table's part-select at ``9 * address`` became a 4,617-bit shifter in each of the twelve lanes, 1.77
million cells in all, 20 GB and 8.5 minutes when run alone). The check then proved 102 of 102 outputs, 6,132 of
6,137 register next states, every clock, reset and macro input equal to the RTL, and failed on random cycles::

   4 differences from the RTL in 64 random runs of 20000 cycles: u_datapath.tree.port_i[0] in cycle 0,
   u_datapath.tree.port_q[0] in cycle 0, u_datapath.tree.port_q[1] in cycle 0, u_datapath.tree.port_q[2] in cycle 0

The undecided registers were ``u_datapath.tree.carry_i[1]``, ``carry_i[2]``, ``carry_q[1]``, ``carry_q[2]`` and
``u_unpacker.u_parser.too_many``. The final netlist has no ``carry_i[0]_reg`` or ``carry_q[0]_reg``: the reduction
tree held the carry-save carry in an enabled register without reset, and the carry's bit 0 is always zero, so
synthesis replaced that bit by a constant while the RTL kept its power-up value until the first load. Commit
e8d00f6 registers only bits 21 to 1 of the carries.

The project's own checks
------------------------

All passed in the same ``make signoff``::

   SCAN SHIFT PASS        8 chains (6 x 853, 851 and 123 flip-flops) on the final netlist, every bit compared
   FOUR-STATE PASS        no control output unknown after the resets, for both release orders
   SLVT SHARE PASS        0% of 65,445 cells
   OUTLINE PASS           aspect 1.4000, utilization 49.23% over the free core
   CLOCK TREE PASS        clk: 5,969 flip-flops, insertion 215.0 to 287.4 ps; 156 port registers from -38.8 to
                          +33.5 ps around the mean; apb_pclk: skew 0.4 ps
   CLOCK SLEW N/A         the SDC sets no set_max_transition -clock_path
   THROUGHPUT PASS        7,296 cycles against 8,200 for 12 lanes

Power grid trial
----------------

Before this run, the new grid was built from the tap-cell database of the previous build, written as DEF, streamed
with ``flow/stream_gds.py``, cut down to layers V4 to M9 with KLayout, and run through the kit's rule deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, 20 s). It gave no M6.W.2 and no V7.M7.EN.1 marker; what it gave
was M8.S.8 (12), M9.S.8 (16) and the AUX.2 via-width rules, which the first run's sign-off also found and did not
judge. The full deck on the uncut layout did not finish in about 25 minutes and was stopped.
