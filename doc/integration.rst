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
the slow, typical and fast corners, the final netlist, SPEF, the SDC of each
mode and the pin order.

2 Pins
======

The stream ports lie on the north edge on M5 and M7, west to east in the
order ``encap_in``, ``decap_out``, ``decap_in``, ``encap_out``, each bus
bit-ascending. This is the fabric's port order, so the fabric's buses reach
the block without crossing. APB, ``irq``, clocks, resets and test pins lie on
the south edge. The pin order is written by the floorplan script and handed
off as a file beside the LEF.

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
