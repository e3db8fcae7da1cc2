ECO 1: back-to-back hand-backs
==============================

The patches in this folder change a copy of the tree, which ``make eco-tree`` writes to ``build/eco1/tree``.
They are applied in name order with ``patch -p1``. ``rtl.patch`` changes the RTL of both levels, and
``tests.patch`` adds the ECO's benches, as patched copies of the release 1.1 benches, and the model's rate
estimate for the new link. The specification's section "ECO 1: back-to-back hand-backs" describes the change.
