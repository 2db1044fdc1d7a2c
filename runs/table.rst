Runs
====

Figures at SS with ideal clocks, estimated wires and 5% derates. Hold is the
worst hold slack at SS. Overflow counts the gcell edges that the global router
left short of tracks. Area is what the placer reports for the placed cells (the
top's with its tiles), or the synthesized area with the SRAM. No run has
reached detailed routing, so there is no DRC count yet. Runs 2 to 4 used a
throwaway top of the same floorplan while the top's RTL was being written.

===  =========  ==========  ========  ========  =========  ========  ===  ==========  ========================
run  level      stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)  record
===  =========  ==========  ========  ========  =========  ========  ===  ==========  ========================
1    dtf_tile   synthesis   -2 (est)  --        --         --        --   7,396       01-tile-outline.rst
2    rainy_dtf  floorplan   --        --        --         --        --   --          02-top-grid.rst
3    rainy_dtf  placement   -93.1     -538.6    +11.0      --        --   --          03-scan-ports.rst
4    rainy_dtf  stitching   --        --        --         --        --   --          04-synchronizers.rst
5    dtf_tile   placement   +20.3     0         +7.2       --        --   8,295       05-first-placement.rst
6    rainy_dtf  placement   +42.0     0         +10.9      --        --   105,273     05-first-placement.rst
7    dtf_tile   placement   +28.0     0         +9.0       --        --   8,250       05-first-placement.rst
8    rainy_dtf  placement   +47.2     0         +9.7       8         --   105,240     05-first-placement.rst
9    both       early       --        --        --         --        --   --          06-early-constraints.rst
10   dtf_tile   placement   +28.0     0         +9.0       0         --   8,250       05-first-placement.rst
11   rainy_dtf  placement   +46.9     0         +11.0      5         --   105,343     05-first-placement.rst
12   rainy_dtf  placement   +45.0     0         +11.0      9         --   105,337     05-first-placement.rst
===  =========  ==========  ========  ========  =========  ========  ===  ==========  ========================
