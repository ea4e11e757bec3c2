Runs
====

Each row is one run of the flow or of a unit synthesis that decided something.
Records of the runs are beside this table. Timing is at the slow corner
(SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty, ideal clocks before the clock tree. A dash is a figure the stage
does not give yet.

========================= ============= ========== ========= ====== ======== ===== ============= ======================
Run                       Stage reached WNS (ps)   TNS (ps)  Hold   Overflow DRC   Cell area um2 Record
========================= ============= ========== ========= ====== ======== ===== ============= ======================
synthesis, CLIENTS 16     synthesis     --         --        --     --       --    51,514        first-synthesis.rst
synthesis, CLIENTS 12     synthesis     --         --        --     --       --    46,238        first-synthesis.rst
first placement           placement     -3.6       -4.1      --     --       --    46,659        first-placement.rst
pool 80, W4 in one step   placement     -28.9      -2,478    --     --       --    54,442        first-clock-tree.rst
W4 multiples registered   placement     -11.4      -27.6     --     --       --    54,525        first-clock-tree.rst
density 0.65              global route  +14.1      0         +10.0  13,724   --    58,570        first-clock-tree.rst
density 0.58              global route  -15.5      -15.6     +10.0  8,530    --    58,811        first-clock-tree.rst
per-lane search           global route  -97.2      -702.0    +0.9   35,161   --    54,153        global-route-trials.rst
per-client steps back     global route  +5.1       0         +10.0  21,016   --    52,971        global-route-trials.rst
lower layer adjustments   global route  +28.9      0         +10.0  138      --    53,032        global-route-trials.rst
lost-slot fix             global route  -35.9      -191.7    +10.0  6,375    --    54,331        global-route-trials.rst
bank register strips      global route  +5.8       0         +10.0  10,876   --    --            first-full-pass.rst
strips, density 0.54      routed        -13.1      -16.1     +3.5   277      0     53,224        first-full-pass.rst
routed-design repair      routed repair +16.1      0         +10.0  277      0     --            first-full-pass.rst
chain-end fix rebuild     routed repair +18.4      0         +10.2  887      0     --            first-full-pass.rst
reset terms, port buffers routed repair +16.3      0         +10.2  779      0     53,997        first-full-pass.rst
bank abstract, M5 straps  routed repair +16.7      0         +10.4  739      0     53,974        first-full-pass.rst
bank M7 straps            routed repair +34.0      0         +10.1  744      0     53,985        first-full-pass.rst
switch period, reset sync routed repair +17.8      0         +10.2  729      0     53,797        second-layout.rst
========================= ============= ========== ========= ====== ======== ===== ============= ======================

The synthesis area includes the 16 banks (11,236 um2); the placement area is
standard cells alone. Hold is at the fast corner, from the clock tree on.
Overflow counts gcell edges over capacity after global routing. DRC counts
the router's own violations after detailed routing. The routed rows time the
flow's extraction with the kit's typical rules; the sign-off figures are in
the records of the first full pass and the second layout.

The trial of a deeper write pool for full pace ran the bench and synthesis
alone, without layout, and is recorded in pool-full-pace.rst.
