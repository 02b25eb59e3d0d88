=====================================
Run 18: revision ECO, partial checks
=====================================

Release 1.2's layout was rebuilt with the unchanged flow from the checkout
of 89c55e4. Its final DEF has the SHA-256 recorded in
``runs/release_1_2_final_def.sha256``, and its picture drawn by
``flow/picture.tcl`` equals ``doc/layout.png`` of run 16 byte for byte. The
final DEF of run 17 was not kept, so the equality with run 17 rests on that
picture.

``make eco-revision`` applied ``eco/revision`` to a copy, resynthesized it
(37,750 cells against 1.2's 37,994, because synthesis draws the whole
netlist anew) and copied the changed cone into the routed database.

.. table:: Cone and spares

   ==============================  ===========================================
   Item                            Result
   ==============================  ===========================================
   changed register inputs         ``u_ahb_bridge.rdata_held[15:8]``/D (8)
   cone cells from synthesis       329 (321 gates, 8 revision tie cells)
   anchors in the layout           283 (279 register outputs, 4 gates)
   repair buffers                  150 and 363 in two rounds
   spare groups                    45, 630 cells, farthest register 225.4 um
   cells added (frozen)            1,472
   nets rerouted (frozen)          1,763
   ==============================  ===========================================

The first trial had no repair of the cone and missed setup by 1.837 ns
(``u_ahb_bridge.reg_addr[8]`` to ``rdata_held[14]``) with 121 slew violations.
A repair at placement left 7 pins up to 0.594 ns, and a second repair on the
global route with a 50% slew margin cleared them.

.. table:: Sign-off checks that were run on the last ECO layout

   =============================  ================  =========================
   Check                          1.2 (run 16)      ECO
   =============================  ================  =========================
   setup, func ss                 +0.613 ns         +0.608 ns
   hold, func ff                  +0.063 ns         +0.064 ns
   electrical                     pass              pass
   frozen (ports, pins, order,    not judged        pass (45 spare flops
   outline, placement, tree)                        listed under except)
   placement, routing, antenna    pass              pass (one layout before)
   equiv                          pass              undecided on 1 register
   =============================  ================  =========================

``equiv`` leaves ``u_rs_decoder.stage2_omega1[3]`` undecided with patience 2
and 8, and synthesis with the new module last gave the same netlist. The
equivalence proof proves the ECO's final netlist equal to the patched RTL
(``make eco-proof``), and the tool row in ``tb/pending`` says so.

Not run: the whole sign-off of either configuration, the bench, coverage,
mutants, power, IR drop, DRC and LVS of the ECO, ``make eco-checks`` and the
release run. Release 1.3 is not signed off.
