Release 1.2
===========

Release 1.2 is interface revision 3, made as a metal-only ECO on the release
1.1 layout. A WRITE_REG to MARGIN (0x07) is taken at any time, a search
running or not, and the ID version field reads 0x03. The change is built from
spare cells of release 1.1 near the command link: no cell is added, removed,
moved or resized, and only the nets that the patch touches, with the few
released over spare pins, are routed, on Metal1 to Metal4.

The folder holds:

=====================  ============================================================
File                   Contents
=====================  ============================================================
``series``             The patches in the order in which they apply, after those
                       of release 1.1
``function.patch``     RTL, model, testbench and case, port-compare bench and unit
                       check of the MARGIN write
``eco.mk``             Patch derivation, spare mapping, routing, final views,
                       proof, frozen table and the wiring check
``spare_map.py``       The patch mapped onto the spare cell types and proved
``high_nets.tcl``      Nets with wiring above Metal4, which the patch must not use
``eco.tcl``            Spares chosen and connected, and the touched nets routed
                       with every other wire held
``final_proof.py``     The final netlist proved against both releases
``frozen_table.py``    The frozen table and goals of the sign-off configuration
``release.mk``         Make file run inside the copy, with the release's own checks
``faults/``            Faults for the sign-off run, planted in the copy
=====================  ============================================================

``make eco-1_2`` copies the tree into ``build/eco_1_2/src``, applies the
patches of releases 1.1 and 1.2, synthesizes the copy for IHP and sky130, and
runs the ECO there on the release 1.1 database. The final database is
``build/eco_1_2/src/build/eco_1_2/cleavers_cs_1_2.odb``. The ECO's routing
runs on 4 threads whatever the caller asks, and ``make release-hash-1_2``
compares the database with the SHA-256 in ``signoff/release_1_2.sha256``.
The sign-off configuration is ``signoff/cleavers_cs_1_2.toml``.
