.. ============================================================================
.. output_registers.rst : R009, output registers held under their pins
.. ============================================================================

=========================================
R009: output registers under their pins
=========================================

The layout picture of R008 showed the encap header and fragmenter in the
north-west, while the ``encap_out`` pins lie on the eastern quarter of the
north edge (x from about 257 to 340 um). The registers that drive
``encap_out`` sat with the fragmenter, so every output path carried about
150 um of wire, under the ``decap_in`` pins, to reach its pin. The distances
below were read from the placed DEF of R008 (register to pin, following the
output inverter and the port buffer).

============================ ========== ========== ==========
Ports                        Registers  Median     Largest
============================ ========== ========== ==========
``encap_out`` data           161        149.7 um   190.7 um
``decap_out`` data           161        57.4 um    76.3 um
============================ ========== ========== ==========

Fix. The placement script now finds each output port's register by query
(the flop behind the port's inverter), sets it under its pin, two rows apart
in six rows, and holds it there (status FIRM) through global placement. It is
released before timing repair and legalization. The rest of the design is
placed around these registers. The fragmenter itself stays in the north-west
(register centroid x 84.6 um against 76.0 um in R008), beside its inputs,
so the payload now crosses the north band between the packer and the output
registers, inside one clock period. Forcing the fragmenter east would move
the same crossing to its inputs and push the reassembly contexts off the
``decap_in`` side, so it was not tried.

Both layouts below come from the same netlist (commit 1a7819f RTL, equal to
R008's) and were compared at placement (slow corner, ideal clocks) and at
global route.

=================================== ============ ============
Figure                              R008         R009
=================================== ============ ============
``encap_in`` data, input slack      342.4 ps     347.9 ps
``decap_in`` data, input slack      165.8 ps     161.2 ps
``encap_out`` data, output slack    102.7 ps     349.4 ps
``decap_out`` data, output slack    236.6 ps     373.1 ps
handshake ports, worst              74.9 ps      106.8 ps
``encap_out`` register to pin       149.7 um     6.9 um
placed worst setup slack, func      21.5 ps      22.6 ps
global route setup slack, SS        99.3 ps      77.3 ps
global route wire length            698,382 um   700,915 um
global route overflow               0            0
=================================== ============ ============

The global-route setup slack moved from 99.3 to 77.3 ps on a reassembly
path (``u_reasm.stage1_valid`` to ``u_reasm.stage2_join_error``), which has
no port and no wire from the north-east; the same path sat at the top of
R008's list within 25 ps. The R008 placed figures were taken again with the
new port report on R008's placed database. R009 was not routed; the closing
layout carries the change.
