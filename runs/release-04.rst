release-04: release 1.1, with the mended receive ready and PHY done logic
=========================================================================

Release 1.0.1 kept ``adpL_rx_ready`` high for up to two cycles after a started flit ended on a link that was not up, and took a ``adpL_phy_done`` pulse in the first cycle of a PHY request. Commit fe7f42f mends both, and route-09 and eco-05 rebuilt and signed off both revisions with it. This run repeats the release command at commit fb6cb47, which holds their record, so that the release compares both revisions with the records of their own layouts.

At that commit a fresh clone, with its build folder linked to an empty folder and the locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` as one command. It built the base layout from synthesis and the ECO layout from it, then ran the two whole sign-offs side by side at ``-j 4`` each, with every own check after each. The command took 70 minutes and ended::

   make signoff, base: make signoff-base: every step passed
   make signoff, eco:  make signoff-eco: every step passed
   make signoff: both revisions passed

Release 1.1 is therefore that commit. The layout pictures are in route-09 for the base and in eco-05 for the ECO.

The layouts
-----------

The clone's ``final.def`` and ``final.v`` of both revisions equal those of the record run byte for byte (base DEF b6876b8f..., netlist cb1ce3a6...; ECO DEF 69124d93..., netlist 614d78f9...). The GDS files were not compared between the two builds.

Sign-off
--------

Base::

   PASS  slack        45 of 45 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 3023 s
   PASS  mutants      2 of 2 items passed, 3046 s
   PASS  ir           2 of 2 items passed, 3308 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS d2d_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: pass
   reset x: pass
   clock metrics: pass
   make signoff-base: every step passed

ECO::

   PASS  frozen       7 of 7 items passed, 390 s
   PASS  slack        45 of 45 items passed, 1500 s
   PASS  ir           2 of 2 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 3149 s
   PASS  mutants      2 of 2 items passed, 3164 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS d2d_llr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: pass
   clock metrics: pass
   make signoff-eco: every step passed

The base's floorplan check passed as well. Every figure equals the record run's (setup +51.6 and +19.9 ps at SS, hold +9.3 ps at FF, static drop 2.81% and 2.58%, power 208.6 and 209.2 mW, disturbed share 1.83%).

Hand-off views and continuous integration
-----------------------------------------

The hand-off views were built and checked in the record run's clone from the same layouts (route-09), and not again in this clone.

``.ci/run`` passed in a fresh clone of commit eca3c1a, whose files differ from fb6cb47 only in documents and run records, with an empty ``HOME`` and no other environment than the tools' paths. It installed ImageMagick, which the replaced machine lacked, and passed its 5 steps in 7 min 41 s::

   ci: lock_design_bench passed in 240 s
   ci: placement passed in 42 s
   ci: floorplan passed in 11 s
   ci: equivalence passed in 11 s
   ci: early passed in 148 s
   ci: no failures

