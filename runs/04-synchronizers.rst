Run 4: stitching the real top's ring crossing
=============================================

The first placement of the real top RTL stopped while stitching its chains:

::

  Error: place.tcl, 10 synchronizer stage u_config.copy\[0\]$_DFF_P_ feeds 0 flip-flops

The stitcher took every flip-flop that is fed from the other clock for a
synchronizer's first stage and required it to feed one flip-flop of its own
clock. ``u_config.copy`` is the core's copy of the ring's shadow registers: it
takes held data across the crossing under a synchronized request and feeds the
configuration broadcast, not a second stage.

Fix: only a register fed from another clock (or an asynchronous port) that
feeds exactly one flip-flop of its own clock is treated as a synchronizer and
stitched right before that flip-flop. Registers that take held data are
stitched as any other.

=====================================  =======  =====
figure                                 before   after
=====================================  =======  =====
synchronizers kept in order            --       4
registers taking held data across      --       161
chains stitched (16 to 19)             0        4
=====================================  =======  =====

The chain check in ``scripts/check_floorplan.py`` traces each chain from its
input port to its output port and found all four on one clock each.
