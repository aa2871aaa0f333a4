Releases kept as ECO folders
============================

The tree now holds release 1.0, and release 1.1 is the folder ``eco/1_1``:
interface revision 2 and the flow changes of its ECO and final stages as
patches against the tree, the ECO script, a make file that runs inside the
release's copy, and the fault patches. ``make eco-1_1`` copies the tree into
``build/eco_1_1/src``, applies the patches with no fuzz, synthesizes the copy
and runs the 1.1 ECO there on the 1.0 database. The run below checks that the
two releases come out of this arrangement bit for bit and still sign off.

Clean-checkout run
------------------

The project was cloned into an empty folder at ``98f6a3c`` and ``make
signoff`` was started with an empty build folder and an empty ``HOME``. It
built release 1.0 from synthesis on 8 threads (about 26 minutes), and the
database matched the committed hash::

   release_hash: PASS, build/cleavers_cs/6_final.odb is the release database (bd0b27198b6860b189fdf95660e6c0ea16440b9989442bd56e26fb3ebea18168)

It then stopped, because make had not run the copy step:
``make[2]: *** build/eco_1_1/src: No such file or directory``. The copy
targets were phony and had only a pattern rule, and make skips pattern rules
for phony targets. ``f9f07a7`` gives them an explicit static pattern rule. The
same clone was moved to ``f9f07a7`` and ``make signoff`` run again, which
left the 1.0 stages in place (their inputs' contents had not changed) and
ran the rest in 51 minutes (3,077 s, exit 0):

=============================================== ===================================================
Step                                            Result
=============================================== ===================================================
``eco-1_1`` (copy, IHP and sky130 synthesis,    ``release_hash: PASS`` for
patch derivation 97 s, patch stage, final)      ``cleavers_cs_1_1.odb`` (``7f6b3ec5...``)
``signoff run signoff/cleavers_cs.toml``        ``SIGNOFF PASS cleavers_cs: 28 passed; not
                                                applicable: lock, frozen, rebuilt, levels,
                                                faults, record``
Release 1.0 own checks                          all passed, each ``-bad`` twin failed on its plant;
                                                ``release-hash-bad`` failed on a wrong hash and a
                                                missing database
``signoff run signoff/cleavers_cs_1_1.toml``    ``SIGNOFF PASS cleavers_cs_1_1: 30 passed; not
                                                applicable: lock, rebuilt, levels, record``; goals
                                                4 of 4, frozen 7 of 7, faults 6 of 6 (129 s)
Release 1.1 own checks, in its copy             all passed, each ``-bad`` twin failed on its plant
=============================================== ===================================================

The own checks of release 1.0 ran in the tree through
``scripts/release_1_0.mk``: scan shift (8 chains, 6,287 flops), four-state
(14,845 cycles, 89 report words), layout, TopMetal2, strict antenna (0
markers), clock report, feed points, the report-stream comparison (the
model's 331 words) and the remap table (81 rows). Those of release 1.1 ran in
its copy through ``eco/1_1/release.mk``: the same list with the copy's
comparison (345 words, both clears read back), and the frozen table, spare
page, clock wiring (1,826 clock nets, 51,265 shapes identical), the clock
hold, the ECO timing report (largest loss on an untouched endpoint 0.067 ns
of setup and 0.095 ns of hold at slow, as recorded for release 1.1) and the
unit check of the clears (61 checks). The sign-off lines of both runs are in
``runs/09_release_arrangement_signoff.txt``.

The 1.1 faults are now build steps: ``scripts/release_copy.sh 1_1
eco/1_1/faults/NAME.patch`` makes the copy and plants the fault in it, and
the two unit-check faults run the copy's ``unit-clear``. Each of the six
failed its named check.

``lock`` is not applicable in a clone with no locked limits beside it.
``signoff lock`` in the project's own checkout gives ``LOCK PASS``, and both
configurations include the same locked ``signoff/cleavers_cs.limits.toml``.

Landing checks
--------------

``make landing`` replaces ``make ci`` in ``.ci/run``. It applies every
release's patches to the tree in order (``patch-apply-check``), shows that a
patch with one changed context line stops the copy
(``patch-apply-check-bad``: ``release_copy: FAIL eco/1_1/function.patch does
not apply to the tree with the earlier patches``), runs lock, design, bench,
coverage and mutants on the newest release's configuration and its unit
checks in its copy, and then the tree's flow through placement with the early
sign-off run and the floorplan check.

What was not run
----------------

The run resumed in the same clone after the fix rather than starting again
from an empty folder, so release 1.0 was built once, at ``98f6a3c``, whose
flow files equal those of ``f9f07a7``.
