Release 1.1
===========

Release 1.1 is interface revision 2, made as a functional ECO on the release
1.0 layout. WRITE_REG to STATUS (0x08) clears the overflow count and
WRITE_REG to SAMPLE_CYCLES (0x09) clears that register, both at any time, and
the ID version field reads 0x02. The ECO also places 76 clusters of 12 spare
cells over the L, so that a later fix can be made in metal alone.

The folder holds:

=====================  ============================================================
File                   Contents
=====================  ============================================================
``series``             The patches in the order in which they apply
``function.patch``     RTL, model, testbench, port-compare bench and unit check
``flow.patch``         Flow files of the ECO and final stages: ``end_edit`` with the
                       clock-wire hold (``flow/lib/eco.tcl``), the final stage's
                       input and output names, the constraint check that accepts
                       the unclocked spare flip-flops
``patch.tcl``          The ECO script on the release 1.0 database
``eco.mk``             Patch derivation, the ECO stage and the final views
``release.mk``         Make file run inside the copy, with the release's own checks
``faults/``            Faults for the sign-off run, planted in the copy
=====================  ============================================================

``make eco-1_1`` copies the tree into ``build/eco_1_1/src``, applies the
patches, synthesizes the copy for IHP and sky130, and runs the ECO and final
stages there on the release 1.0 database. The final database is
``build/eco_1_1/src/build/eco_1_1/cleavers_cs_1_1.odb``, and
``make release-hash-1_1`` compares it with the SHA-256 in
``signoff/release_1_1.sha256``. The sign-off configuration is
``signoff/cleavers_cs_1_1.toml``.
