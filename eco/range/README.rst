Range revision patches
======================

The range revision is the base revision's RTL and testbench with the patches in this folder.
``make rtl-range`` copies ``rtl/`` and ``tb/`` to ``build/range`` and applies ``rtl.patch`` and, where
it exists, ``tb.patch`` there with ``patch -p1`` and no fuzz, so both are written against the
repository root (``a/rtl/...``, ``b/rtl/...``). The copies are made again whenever a patch or a base
file changes.

``rtl.patch`` must exist. While it is empty, the range RTL equals the base RTL and the range flow
reproduces the base layout. A patch that adds or removes an RTL file also changes the file lists of
``designs/wfe_lane_range.json`` and ``designs/wfe_top_range.json``.
