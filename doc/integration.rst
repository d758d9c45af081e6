.. ============================================================================
.. integration.rst : notes for chip integration of the block
.. ============================================================================

==============================
Kowmung-CTE integration notes
==============================

1 Block
=======

The block ``cte`` is one flat hard macro in ASAP7. The controller places
four of them, one per 100GbE uplink, each with its own APB slave window of
4 KB. The hand-off views are made by ``make handoff``: GDS, LEF, Liberty at
the slow and fast corners, the final netlist, SPEF, the SDC of each mode and
the pin order (section 6).

2 Pins
======

The stream ports lie on the north edge on M5 and M7, west to east in the
order ``encap_in``, ``decap_out``, ``decap_in``, ``encap_out``, each bus
bit-ascending. This is the fabric's port order, so the fabric's buses reach
the block without crossing. APB, ``irq``, clocks, resets and test pins lie on
the south edge. The pins are placed by the floorplan script, and their order
is handed off as a list read from the routed DEF.

3 Clocks and resets
===================

``clk`` (1.1 GHz) and ``pclk`` (200 MHz) are asynchronous. The block's port
budgets count from the mean arrival of ``clk`` at its port registers, so the
chip's clock tree must deliver ``clk`` to the block pin with the latency the
block's Liberty states. ``rst_n`` must be held low for at least 40 ns and
``presetn`` for at least four ``pclk`` periods. Either may be asserted
without the other (document *Kowmung-CTE interface*, section 8).

4 Power
=======

The block's grid reaches M9, where VDD and VSS straps lie under the chip's
bumps at 50 um pitch. M8 and M9 carry power only. The block's share of the
static IR drop limit is 2.4% at its full-load power, which leaves the chip's
own grid the rest of the 3% budget at 1.25 times that power.

5 Bring-up
==========

After ``rst_n`` the table contents are unknown and ``CTRL.ENCAP_EN`` is 0.
Software loads the station and tunnel tables and the controller-wide
registers (source MAC, source address, UDP port, TTL, next hops), then sets
``CTRL.ENCAP_EN``. The same sequence follows every MBIST run, because the
March test leaves the tables zero and the start clears ``CTRL.ENCAP_EN``.

6 Hand-off views
================

``make handoff`` writes the views of the routed block into
``build/flow/handoff/``, from the final database in ``build/flow/final/``.
The files are listed in the next table.

============================== =============================================
File                           Contents and source
============================== =============================================
``cte.gds``                    merged layout, copied from the final GDS
``cte.v``                      final netlist without supply pins, copied
                               from the routed netlist
``cte.lef``                    abstract with signal pins on M5 and M7, VDD
                               and VSS as M9 strap pins, and every layer
                               from M1 to M9 obstructed over the block
``cte_slow.lib``               timing model at SS, 0.63 V, 100 C
``cte_fast.lib``               timing model at FF, 0.77 V, 0 C
``cte_slow.spef``              extracted parasitics of the routed layout
``cte_fast.spef``              the same extraction, written in the fast
                               corner's session
``constraints/cte_*.sdc``      the common file and the three mode files,
                               as committed
``cte_pins.txt``               port name, direction, layer and centre of
                               each pin, in order along each edge
``handoff.txt``                size, SHA-256 and command of each file
============================== =============================================

Each timing model is written in a session that holds only its own corner's
Liberty, because with both corners loaded the fast model can take the slow
corner's clock-to-output delays. The models are built from the func
constraints with the ``set_driving_cell`` line removed. A driving cell on
``clk`` would otherwise be added to every arc of the model. Path exceptions
given with ``-through`` or ``-to`` are not carried into a model. In func
mode these are the bounds of the crossings between ``clk`` and ``pclk``
inside the block, and the bound from ``rst_n`` to the stream handshake
ports, whose path is cut by ``test_mode`` at 0. The SRAM macros have a
typical view only, so both models time them from that view with the 10%
derate of the constraints.

The kit's extraction rules hold one nominal set, and no slow or fast RC
variant exists. The two SPEF files are extracted from the same rules in
their corners' sessions, so they describe the same wires. They can differ
in the numbering of internal nodes and in how a few nets are split into
pieces.

The mode files source ``constraints/cte_common.sdc`` by a path relative to
the hand-off folder, and the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for the port budgets at the mean clock arrival.
Both must be readable where the constraints are used.
