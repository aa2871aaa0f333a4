Runs
====

One row for each run that decided something, newest last. WNS and TNS are
setup figures at the slow corner (slow_1p08V_125C) with derates and
uncertainty; hold is at the slow and fast corners. Placement figures are with
ideal clocks and placement parasitics, so hold there is not a result.

============================ ========= ========== ========= ================ ========== ===== ================= =========================
Run                          Stage     WNS (ns)   TNS (ns)  Hold (ns)        Overflow   DRC   Area              Record
============================ ========= ========== ========= ================ ========== ===== ================= =========================
First synthesis, ``b063fd0`` synthesis                                                        39,337 cells      first synthesis
Four lanes, before b063fd0   placement -0.496     -2.28                                                         first placement
Three lanes, ``4b4935d``     placement -0.792     -27.27                                                        first placement
Three lanes, ``df5765c``     placement -0.078     -0.08                                                         first placement
Three lanes, ``ee0b752``     placement 0.000      0.00      not repaired                        54.0% over the L  first placement
CI, ``9f7f005``              placement 0.000      0.00      not repaired                        54.0% over the L  this table
============================ ========= ========== ========= ================ ========== ===== ================= =========================

Not run yet: routing, GDS, DRC, LVS, the full sign-off run.
