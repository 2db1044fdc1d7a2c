Run 2: top power grid without M7 in the strip
=============================================

This run was made on a throwaway top of the same shape, while the top's RTL was
still being written. Its first grid had rails and M5 and M6 straps in the
strip, M7 straps only over the tiles, and the M8 and M9 mesh, with M6 joined to
M8 directly. The grid generator stopped because it could not repair the channel of M6
straps in the strip, whose cells were cut off from the VDD mesh (the messages
are in the tools' log excerpts).

With no M7 strap in the strip the M6 straps there had no way up, so the strip's
cells were cut off from the mesh. The grid now has M7 straps (0.544 um at
10.8 um pitch) in the core grid too, with M6 to M7 cuts at 0.34 by 0.08 um and
M8 to M9 cuts at 0.114 um, and the M8 and M9 straps keep the 1.0 um spacing that
straps of their length need. After the change the grid built without
a warning, on the throwaway top and on the real one.

==================  ==========================  ==============
grid                strip M6 straps joined up   result
==================  ==========================  ==============
M7 over tiles only  no                          stopped
M7 everywhere       yes                         built
==================  ==========================  ==============

Not checked: static drop, which needs power from the workload, and the via
spacing rules, which only the sign-off deck checks.
