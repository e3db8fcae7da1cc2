ECO 1: back-to-back hand-backs
==============================

The specification's section "ECO 1: back-to-back hand-backs" describes the change. Release 1.2 (commit 420c2e6)
made it as an ECO of release 1.1's routed layouts. There, ``make eco-tree`` applied these patches in name order
with ``patch -p1`` to a copy of the tree in ``build/eco1/tree``, and ``make eco-tile eco-top`` ran the ECO stages
(``flow/eco1.tcl``, ``flow/eco1_repair.tcl``, ``flow/eco_patch.py``, ``flow/eco_frozen.py``) on release 1.1's
databases.

``rtl.patch`` and ``model.patch`` are now part of the RTL and the model, which are laid out anew, so no rule of the
Makefile runs them or the ECO stages, and they run only at commit 420c2e6. ``tests.patch`` adds ECO 1's benches, as
patched copies of the release 1.1 benches, and ``make eco-tree`` still applies it to a copy of ``tb/``.
