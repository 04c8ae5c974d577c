Release 1.1 ECO: privileged APB writes
======================================

Release 1.1 refuses every APB write with ``apb_pprot[0]`` = 0. The RTL change is one term in the register block's
error decode (``eco/privileged_writes_rtl.patch``), and the bench change writes with ``apb_pprot[0]`` = 1 and adds
the run ``+test=privilege`` (``eco/privileged_writes_tb.patch``). ``make eco1-src`` applies both to a copy of the
locked sources under ``build/eco1/src``. ``make eco1`` then synthesizes the patched RTL with the release's own
script and runs ``eco/eco1.tcl`` on release 1.0's ``build/flow/6_final.odb``. The release's own ECO stage, final
stage, GDS and views follow in ``build/eco1/flow`` and ``build/eco1/views``.

This record is of the development run in ``build/eco1`` at commit f9361de, with the goals and ``[frozen]`` list
added after it. Its start was the release 1.0 build of commit 8c1062a. The signoff run with ``--record`` on it passed
all 29 checks that applied (``record`` not compared, since its figures were being written). The release run,
``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 6a40c7f, rebuilt release 1.0 and repeated the ECO
from it: the same 153 cells added and 92 removed, the same sign-off figures, and SIGNOFF PASS under the release bars
with 30 checks passed, ``frozen``, ``goals`` and ``record`` among them. The project checks passed on both databases.
From its log::

   SIGNOFF PASS cjt_reconstructor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PROJECT CHECKS PASS
   PASS  frozen       7 of 7 items passed, 169 s
           note: placement: frozen.except allows 92 changes
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cjt_reconstructor_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PROJECT CHECKS PASS

Cones
-----

``eco/eco1_cones.py`` reads the patched netlist, follows ``apb_pprot[0]`` through logic to the registers that it
reaches, and collects their fan-in cones back to register outputs, ports and tie cells::

   eco: 54931 instances, 71 assigns
   eco: 22 endpoints (22 cells), 152 cone gates, 73 cone sources

The 22 registers are ``apb_pslverr``, ``enable``, ``irq_enable[3:1]``, ``n3[5:0]``, ``num_subbands[4:0]``,
``num_trp_m1[1:0]``, ``status_flags[3:1]`` and ``u_config_crossing.resend``, all in ``u_apb_regs``. Their names are
the same in both netlists, so the cones are joined to the database by register name. Gate and net names of the
patched netlist are not used.

Changes
-------

``eco/eco1.tcl`` wrote ``reports/functional_eco.txt``::

   153 cells added, 22 reconnected, 92 removed, 0 moved, 0 resized; 287 nets routed again;
   379593 fillers taken out for legalization and put back by the final stage; 405 s

- Added: the 152 cone gates (``eco1_cell_*``) and the buffer ``eco1_apb_pprot_0_buffer`` (BUFx4), because the port
  had no load in release 1.0 and so no port buffer. Other port inputs of the cones join the outputs of the existing
  port buffers, behind any hold buffers ahead of them.
- Reconnected: the D pins of the 22 registers.
- Removed: the 92 cells left without loads, 77 gates of the old cones and 15 hold buffers on the old D nets. Port
  buffers are kept even where they lose loads.
- Every existing cell was locked while ``detailed_placement`` legalized the new ones. The changed nets were routed
  by incremental global routing and ``detailed_route``, which ended with 0 violations.

The ECO stage that follows (``flow/eco.tcl``) found nothing to repair and copied the database unchanged::

   func SS setup WNS 44.65 ps ..., hold WNS 19.55 ps
   func FF setup WNS 214.91 ps ..., hold WNS 5.03 ps

Sign-off's ``frozen`` check counts the same changes and a larger count of nets rerouted, because the router also
moved some neighbouring wires::

   figures: cells_added=153 cells_removed=92 cells_resized=0 cells_moved=0 nets_rerouted=381

Timing before and after
-----------------------

Sign-off figures of the release 1.0 run (commit 8c1062a) and of the development run of the ECO
(``signoff run signoff/cjt_reconstructor_eco1.toml --record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - func setup at SS
     - +44.659 ps
     - +44.653 ps
   * - func hold at SS
     - +19.338 ps
     - +19.547 ps
   * - func hold at FF
     - +5.026 ps
     - +5.026 ps
   * - shift setup at SS
     - +751.543 ps
     - +751.527 ps
   * - shift hold at FF
     - +5.026 ps
     - +5.026 ps
   * - placed cells
     - 59,488
     - 59,549
   * - cell area
     - 8,198.39 um2
     - 8,202.62 um2
   * - wire length
     - 253,148 um
     - 253,379 um
   * - power (estimate)
     - 38.249 mW
     - 38.250 mW

The worst paths of the block lie outside the changed logic. ``make eco1-timing`` (``eco/eco1_timing.tcl``) times
the 22 changed endpoints in each release's hand-off views (func, one corner a session)::

   eco: worst setup slack to the 22 endpoints at SS: 4539.6 ps (build/views)
   eco: worst setup slack to the 22 endpoints at SS: 4542.6 ps (build/eco1/views)
   eco: worst hold slack to the 22 endpoints at FF: 31.2 ps (build/views)
   eco: worst hold slack to the 22 endpoints at FF: 21.9 ps (build/eco1/views)

Hold to these registers fell by 9.3 ps, because the new cones carry none of the hold buffers that release 1.0
had on the old D nets. The ECO stage repairs only below 0, so it added none. The new input ``apb_pprot[0]`` has
+33.6 ps of hold at FF, so it needed no repair.

Goals
-----

The configuration holds the ECO to goals derived from this run's change report and from sign-off's first
``frozen`` run on it: at most 200 cells added (the 152 cone gates, one port buffer and up to two hold buffers for each of the 22
endpoints), at most 100 removed (the old cones and their D-pin hold buffers, which release 1.0's database fixes at
92), none moved, at most 10 resized (room for the ECO stage's slew and setup repair) and at most 450 nets rerouted
(the ECO's 287 and the neighbours that the router moves). The Specification, section Release 1.1, gives the same
derivation. Sign-off measured 153, 92, 0, 0 and 381.

Frozen
------

The ``[frozen]`` table of ``signoff/cjt_reconstructor_eco1.toml`` starts from ``build/flow/6_final.odb`` and keeps
ports, pins, pin order, outline, placement and clock tree. Without an ``except`` list it failed on the removed
cells::

   FAIL  frozen       5 of 6 items passed, 78 s
           fail placement: 92 changes: _39002_ (removed), _39003_ (removed), ... and 87 more

With the 92 names from the change report under ``except`` it passes, with ``0 frozen.except names that match no
change``. Fill cells are not counted by the check, so the fillers that the final stage put back need no entry.
The names depend on release 1.0's build being repeated exactly, which holds at a fixed thread count.

Failures on the way
-------------------

- ``dbITerm isConnected`` reports a routing flag, not whether a net is attached, so the first attempts made new nets
  on pins that had one (``ODB-0440``). The script now tests ``getNet``.
- Two changed registers shared an old D net, and the sweep destroyed it twice (``double free or corruption``). The
  sweep now keeps net names and looks each one up again.

Not run
-------

The ECO stage's repair path was not exercised, because the ECO left no failing endpoint. The stage times ``shift``
with the committed SDC, in which OpenSTA leaves the flip-flops behind clock gates unclocked (see the record Hand-off
corrections for release 1.1), so its own shift figures leave them out. Sign-off times them, and its shift hold at
FF is +5.026 ps.
