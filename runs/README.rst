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
========================= ============= ========== ========= ====== ======== ===== ============= ======================

The synthesis area includes the 16 banks (11,236 um2); the placement area is
standard cells alone. Hold, global-route overflow and DRC come with the clock
tree and routing, which have not run yet.
