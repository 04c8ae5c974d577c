Flat timing of two instances
============================

The SoC carries two instances of the block on one ``clk`` and one ``apb_pclk``. The integration notes warn that a
parent which times the block flat may read its hold at FF (+5.0 ps in the block alone) a few ps worse. This run
measures it on the release 1.0 views in ``build/views``, which were written from the build of commit 8c1062a (the
headers of ``cjt_reconstructor_func.sdc`` and ``cjt_reconstructor_shift.sdc``).

``make flat-parent`` runs ``scripts/flat_parent.py`` and then ``scripts/flat_parent.tcl`` in OpenSTA with 4 threads,
one session for each mode at FF. The generator writes into ``build/flat`` a parent netlist (``cjt_flat_parent``)
with two instances of ``cjt_reconstructor.v``, ``u_group0`` and ``u_group1``. The parent's ``clk`` and ``apb_pclk``
drive both instances, and every other block port has a parent port of its own (``group0_report_data`` and so on).
The parent SDC of each mode is derived from the hand-off SDC of that mode. Clocks, uncertainty, derates, and the
load and driving cell of the clock ports are kept once. Every other command is written once for each instance, with
the port renamed and the ``-reference_pin`` register moved under the instance, so that the port delays still count
from the same register. The session reads the FF Liberty and the SRAM views as ``flow/views_timing.tcl`` does, reads
each instance's SPEF with ``read_spef -path``, times the parent, and then times the block alone from the hand-off
netlist, SPEF and SDC. Each session took about 1.5 minutes (``build/flat/logs/flat_parent_MODE.log``). The runs
were made on this machine from the checkout of release 1.0 (commit 09c4530) with the scripts that this record comes
with.

Port nets
---------

``read_spef -path`` annotates the nets inside an instance, but a net that reaches a block port keeps only the part
inside that instance. In a throwaway session with only those reads, OpenSTA gave::

   Found 1134 unannotated drivers.
   Found 448 partially unannotated drivers.

The 448 are the port nets of both instances, ``clk`` and ``apb_pclk`` included. The input ports then lost the wire
to their first buffer, and the input hold read 27.9 ps (``group0_report_data[46]``) where the joined nets below give
28.2 ps. The generator therefore also writes ``cjt_flat_parent_ports_FF.spef``, which holds the 225 port nets of each
instance as parent nets and joins the two halves of ``clk`` and of ``apb_pclk`` at their port. The session reads it
after the instance SPEFs. The parent's ``clk`` net then carries 12.67 fF of wire, against 6.33 fF in the block alone,
and the annotation is twice the block's (1,134 drivers without parasitics, 0 partly annotated). The script fails
on any other count.

Scan shift
----------

With the 1.0 ``shift`` SDC, ``scan_enable`` is held at 1 at the port and reaches the SE pins of the ICGs, which then
pass no rising edge in OpenSTA. The script counts register clock pins that no rising edge reaches:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``shift``, hand-off constraints
     - Parent
     - Block alone
   * - Register clock pins without a rising edge
     - 8,996
     - 4,498
   * - Unconstrained endpoints
     - 16,874
     - 8,437

The 4,498 are the clock pins of the 4,490 gated flip-flops and of the 8 SRAMs, as the integration notes give. The
script handles this in the same way as ``flow/views_sdc.tcl`` does for the release 1.1 hand-off SDC. It removes the
case analysis from each ``scan_enable`` port and holds the SE pins of the scan flip-flops at 1 instead (12,176 pins in
the parent, 6,088 in the block), so the gates' SE pins are timed from the port. Both counts are then 0 in both
designs, and the script fails if either is not. The reference registers of the 1.0 ``shift`` SDC were chosen while the
gated registers were unclocked, and they are kept as written.

Results
-------

Worst slack by path class at FF. A path is classed by its endpoint first (a scan input, an SRAM input pin, a clock
gate's ENA or SE pin, an output port) and otherwise by its startpoint. The script also checks that the worst path of
each design falls in one of the classes. SRAM figures rest on the typical-only SRAM views (ESTIMATE).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Hold (ps)
     - ``func`` parent
     - ``func`` block
     - Change
     - ``shift`` parent
     - ``shift`` block
     - Change
   * - Register to register
     - 5.0
     - 5.0
     - +0.0
     - 5.0
     - 5.0
     - +0.0
   * - Input port to register
     - 28.2
     - 29.1
     - -0.9
     - 30.7
     - 31.2
     - -0.5
   * - Register to output port
     - 43.8
     - 43.8
     - +0.0
     - 43.8
     - 43.8
     - +0.0
   * - Scan input (SI)
     - 8.7
     - 8.7
     - -0.0
     - 8.7
     - 8.7
     - -0.0
   * - SRAM inputs (ESTIMATE)
     - 8.3
     - 8.3
     - -0.0
     - 8.3
     - 8.3
     - -0.0
   * - Clock gate enable
     - 55.0
     - 55.0
     - +0.1
     - 55.0
     - 55.0
     - +0.1

The worst hold path of the parent, in both modes and in either instance, is the block's own, from
``table_cosine[3]_reg`` to ``sine_magnitude[3]_reg`` in ``u_datapath.lanes[6].term_lane``. With the gated registers
clocked, the block alone also reads +5.0 ps in ``shift``, the figure that sign-off gave and that the 1.0 ``shift``
reports lack. Setup was timed for the record. It moved by -0.9 to +0.1 ps, most on the paths from input ports
(``func``: +214.9 ps against +215.6 ps alone, the block's setup WNS).

Cause
-----

Only the classes that start at an input port moved by more than 0.1 ps. The shared ``clk`` port is driven by the
SDC's ``BUFx4_ASAP7_75t_L``, which in the parent sees the root nets of both instances, so every register is clocked
about 5 to 7 ps later than in the block alone. On a register-to-register path that delay lies on the common part of
the tree, and OpenSTA removes the early-late difference on it. An output path compares two early arrivals, the
launch register's and the reference register's (OpenSTA takes the reference early on the required side too), so the
delay cancels there as well. An input path compares the reference register's early arrival, where the input delay
starts, with the capture register's late arrival, and gets no reconvergence credit between them (``clock
reconvergence pessimism 0.00`` in the path report). The input hold therefore pays the derate spread on the extra
root delay and on the slower edge behind it. The worst input path in ``func`` shows it:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``func`` FF, rising clock at
     - Parent
     - Block alone
     - Change
   * - ``wire5909/A`` (root buffer), early / late
     - 18.3 / 21.1 ps
     - 13.6 / 15.7 ps
     - +4.7 / +5.4 ps
   * - Reference register (``lanes[4].term_lane.residue[3]_reg``), early
     - 196.9 ps
     - 191.1 ps
     - +5.7 ps
   * - Capture register (``u_report_queue.word_data[25]_reg``), late
     - 235.3 ps
     - 228.7 ps
     - +6.6 ps

The difference, -0.9 ps, is the change in the table. In a throwaway session with a ``BUFx12_ASAP7_75t_L`` on both
clock ports in both designs, the same path read 29.6 ps in the parent and 29.9 ps alone (-0.3 ps). The reference
register is not a cause, since it moves with the tree like any other register.

In this parent the block's internal hold is as signed off, and the thin +5.0 ps does not get worse. An SoC
clock tree above the two ``clk`` pins would add its own delay and spread in the same way, and the input paths would
pay for it.

Failure on a bad input
----------------------

``make flat-parent FLAT_HOLD_MARGIN=10 FLAT_DIR=build/flat/bad`` holds the classes to 10 ps, and both modes fail::

   FLAT PARENT FAIL: func hold of register to register reads 5.0 ps in the parent, below 10.0 ps
   FLAT PARENT FAIL: func hold of scan input (SI) reads 8.7 ps in the parent, below 10.0 ps
   FLAT PARENT FAIL: func hold of SRAM inputs (ESTIMATE) reads 8.3 ps in the parent, below 10.0 ps
   ...
   make: *** [scripts/signoff.mk:75: flat-parent] Error 1

Not covered
-----------

Only FF was timed flat, and SS setup was not. The clock ports keep the SDC's ``BUFx4_ASAP7_75t_L`` as a stand-in for
the SoC's clock driver, so the input figures hold for that driver only. The parent has no wiring or clock tree of its
own beyond the joined port nets, and the instances are not placed or mirrored. The unclocked count looks at the rising
edge, which is the active edge of all registers in the block. The figures above are from the release 1.0 views. The
check has since joined the project checks of ``make signoff``, and on the release 1.1 views of the ECO development run
(``build/eco1/checks``) it read a worst hold of +5.0 ps in the parent in both modes.
