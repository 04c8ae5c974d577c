Fourth and fifth full sign-off runs
===================================

Both ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone, with the sign-off command of version
1.6d.

Fourth run, commit 2cf78ab
--------------------------

Commit 2cf78ab carried the reduction tree without registers for the centre carry's bits 2 to 0 and the second hold
repair at global route. 48.5 minutes. The verdict was::

   SIGNOFF FAIL cjt_reconstructor (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``rtl`` passed (7 of 7 items, with ``u_unpacker.u_parser.too_many`` the one compare point left to 20,000 random
cycles). The slack misses were all on input ports::

   fail hold/func/SS: -0.003327 ns (at least 0), scan_in[6] to u_datapath.lanes[4].term_lane.table_cosine[6]_reg/SI
   fail hold/func/FF: -0.001049 ns (at least 0), report_data[35] to u_report_queue.word_data[35]_reg/D;
        5 of 12624 endpoints miss, by 0.002785 ns in all

Global route had left hold at +15.9 ps (SS) and +15.0 ps (FF). Sign-off counts an input's budget from the register
nearest the mean clock arrival, which it picks on the extracted layout
(``u_datapath.lanes[11].term_lane.active_first[8]_reg`` at 184 ps at FF); ``word_data[35]_reg`` is clocked 45 ps
after it. The reference that the flow's SDC picks at global route, and the estimated clock wires, put these paths
16 to 19 ps better than extraction did. Setup was +44.2 ps at SS; 64,818 placed cells.

Commit 7996167 makes the func SDC take the input minimum delay from ``::input_hold_margin``, which only the flow's
two repair stages set (20 ps); sign-off, the final reports and the hand-off SDC read it at 0.

Fifth run, commit 7996167
-------------------------

49.5 minutes (synthesis 115 s, global placement 251 s, global route 639 s, detailed route 913 s at 10.6 GB). The
verdict was::

   SIGNOFF PASS cjt_reconstructor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures to ``runs/signoff.csv``, which is committed
from this run; a later ``make signoff`` without ``--record`` compares against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT and FF (func)
     - +41.7 ps, +186.6 ps, +238.0 ps (SS: ``u_unpacker.u_parser.state[1]`` to ``walk_bits[2]``)
   * - setup slack at SS (shift)
     - +765.8 ps
   * - hold slack at SS, TT and FF (func and shift)
     - +27.8 ps, +15.5 ps, +7.1 ps (FF: ``u_normalizer.partial_buf`` to ``scale_ready[2]``)
   * - clock skew, latency at SS, clock-pin slew, port skew
     - 87 ps, 329 ps, 27 ps, 46 ps
   * - placed cells (signoff's count), synthesized cells, of them logic, registers
     - 65,009, 55,014, 51,734, 6,088
   * - hold buffers added by the flow
     - 4,024 after the tree, 2,364 and 193 at global route
   * - die, core, utilization
     - 183.114 x 132.030 um, 178.794 x 127.710 um, 48.6%
   * - cell and macro area
     - 8,598 um2, 2,388 um2
   * - wire length, vias, router violations
     - 248,968 um, 569,208, 0
   * - DRC markers judged
     - 0 (the deck ran on 54 of the die's 266 windows; 33,237 markers in 18 rules that stock blocks break too are
       not judged)
   * - power (workload at TT), of it the SRAMs, leakage, clock
     - 38.6 mW, 20.0 mW, 1.1 mW, 5.4 mW (estimates: typical-only SRAM views and the specification's 1.5 mW per
       macro)
   * - static IR drop
     - 0.84% (5.9 mV), against 3%
   * - coverage of lines and branches
     - 99.6%, 98.2%
   * - mutants caught, all and control
     - 93.3%, 95.0% (three survivors that change no output, in runs/mutants)
   * - report_cycles, margin to 8,200
     - 7,296, 904
   * - SLVT cells
     - 0

The project's own checks in the same ``make signoff``::

   SCAN SHIFT PASS        8 chains (6 x 853, 847 and 123 flip-flops) on the final netlist, every bit compared
   FOUR-STATE PASS        0 unknown in 1,056 and 1,066 core samples, for both release orders
   SLVT SHARE PASS        0.00% of 65,009 cells, limit 32%
   OUTLINE PASS           core aspect 1.4000, utilization 49.09% over the free core
   CLOCK TREE PASS        clk: 5,965 flip-flops, insertion 214.6 to 290.2 ps, mean 258.8 ps; 156 port registers
                          from -44.2 to +29.5 ps around the mean; apb_pclk: 123 flip-flops, skew 0.2 ps
   CLOCK SLEW N/A         the SDC sets no set_max_transition -clock_path
   THROUGHPUT PASS        12 lanes, 7,296 cycles per report, bound 8,200, margin 904
   PROJECT CHECKS PASS

Repeat run, commit 6980e47
--------------------------

``make signoff THREADS=8`` without ``--record``, from a clean clone of commit 6980e47 (the same RTL, constraints and
flow as 7996167, with documents and ``runs/signoff.csv`` added), took 48 minutes and gave the same figures::

   figures: bench_lanes=12 bench_report_cycles=7296 synth_cells=55014 die_area_um2=24177 core_area_um2=22834
   cell_area_um2=8598 wire_length_um=2.4897e+05 power_mw=38.571 period_ns=1 setup_slack_ns=0.0417
   hold_slack_ns=0.007064 timed_endpoints=25462 exceptions=14 excepted_endpoints=160 max_delays_ns=11
   report_cycle_margin=904
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cjt_reconstructor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed again (PROJECT CHECKS PASS).
