release-03: release 1.0.1 with the ECO's own record
===================================================

Release-02 passed at commit 87d4f2c, but its record check held the ECO's figures against eco-03's, because the record run of eco-04's layout had not been made. That run was made next (eco-04, record run), and commit 6039e3e holds its figures. This run repeats the release command at that commit, so that the release compares both revisions with the records of their own layouts.

At commit 6039e3e a fresh clone, with its build folder linked to an empty folder and the locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` as one command. It built the base layout from synthesis and the ECO layout from it, then ran the two whole sign-offs side by side at ``-j 4`` each, with every own check after each. The command took 2 h 24 min and ended::

   make signoff, base: make signoff-base: every step passed
   make signoff, eco:  make signoff-eco: every step passed
   make signoff: both revisions passed

Release 1.0.1 is therefore that commit. The layout pictures are in route-08 for the base and in eco-04 for the ECO.

The layouts
-----------

The clone's ``final.def`` and ``final.v`` of both revisions equal those built in the working tree for eco-04's record run byte for byte. The base DEF has route-08's hash (e8b2da1e...), and the ECO DEF and netlist are those that eco-04's record run signed off (DEF 1afb47b1..., netlist 9d0fb818...). The GDS files were not compared between the two builds.

Sign-off
--------

Base::

   PASS  electrical   13 of 13 items passed, 2716 s
   PASS  slack        45 of 45 items passed, 2723 s
   PASS  ir           2 of 2 items passed, 3059 s
   PASS  drc          3 of 3 items passed, 6434 s
   PASS  clocks       16 of 16 items passed, 6964 s
   PASS  routing      6 of 6 items passed, 7235 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS d2d_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: pass
   reset x: pass
   clock metrics: pass
   make signoff-base: every step passed

ECO::

   PASS  frozen       7 of 7 items passed, 822 s
   PASS  electrical   13 of 13 items passed, 2276 s
   PASS  slack        45 of 45 items passed, 2282 s
   PASS  ir           2 of 2 items passed, 6627 s
   PASS  drc          3 of 3 items passed, 6628 s
   PASS  clocks       16 of 16 items passed, 6744 s
   PASS  routing      6 of 6 items passed, 7141 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS d2d_llr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: pass
   clock metrics: pass
   make signoff-eco: every step passed

The base's floorplan check passed as well. Every figure equals route-08's for the base and eco-04's record run for the ECO (setup +49.4 ps at SS, hold +7.2 ps at FF, static drop 2.85% and 2.95% on VDD, power 208.9 and 209.6 mW, disturbed share 1.60%).

Hand-off views
--------------

In the same clone, ``make -j2 handoff_d2d_llr handoff_d2d_llr_eco`` built the views of both revisions in 13 min, and ``make -j2 check_views_d2d_llr check_views_d2d_llr_eco`` then passed in 7 min, the two revisions side by side::

   check_views d2d_llr: every check passed
   check_views d2d_llr_eco: every check passed

Each revision's LEF, its three timing models against the flat netlist at their own corners, and its hand-off GDS against the GDS that this run's sign-off read passed (9, 12 and 3 checks for the base, 11, 12 and 3 for the ECO). The functional hand-off constraints read back with a worst setup slack of 43.2 ps and the shift files with 177.0 ps at SS, in both revisions.

Continuous integration
----------------------

``.ci/run`` passed in a fresh clone of commit 6039e3e with an empty ``HOME`` and no other environment than the tools' paths: 5 steps in 15 min 39 s, beside the layout builds and the first minutes of sign-off of this run.
