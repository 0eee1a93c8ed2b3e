release-02: release 1.0.1, one command from a clean checkout
=============================================================

At commit 87d4f2c a fresh clone, with its build folder linked to an empty folder and the locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` as one command. It built the base layout from synthesis in about 5 minutes and the ECO layout from it in about 8, then ran the two whole sign-offs side by side at ``-j 4`` each, with every own check after each. The command took 2 h 24 min and ended::

   make signoff, base: make signoff-base: every step passed
   make signoff, eco:  make signoff-eco: every step passed
   make signoff: both revisions passed

Release 1.0.1 was declared at that commit at first. Its record check, however, held the ECO's figures against eco-03's record, so once eco-04's record run had been made, release-03 repeated the command at commit 6039e3e, which is now release 1.0.1. The layout picture of the ECO revision is in eco-04, and the base's in route-08.

A first attempt of the same command at commit eb0584c failed its base revision at once, with ``rm: cannot remove 'build/d2d_llr/stamps/synth.sha.new'``. Both sign-off runs had checked the same stage stamps of the layout chain at the same moment, each through its own prerequisites, and one removed the other's temporary file. The runs now call targets without the layout prerequisites, which ``make signoff`` builds first, and each stamp check writes a temporary file of its own (commit eaf28ea). The ECO run of that attempt was stopped.

The layouts
-----------

The base that the clean checkout built is the one that route-08 signed off. Its ``final.def`` and ``final.v`` equal the working tree's byte for byte, and the DEF has the hash that the release-01 run recorded for the DEF it read (e8b2da1e...). Its GDS differs from the working tree's only in the date fields of 264 records (the library and 263 cell headers), compared with those fields cleared. The ECO's ``final.def`` and ``final.v`` equal those of eco-04 byte for byte, and its GDS differs in the same way.

Sign-off
--------

Base::

   PASS  electrical   13 of 13 items passed, 2533 s
   PASS  slack        45 of 45 items passed, 2538 s
   PASS  ir           2 of 2 items passed, 3675 s
   PASS  drc          3 of 3 items passed, 6103 s
   PASS  routing      6 of 6 items passed, 6543 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS d2d_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: pass
   clock metrics: pass
   make signoff-base: every step passed

ECO::

   PASS  frozen       7 of 7 items passed, 635 s
   PASS  electrical   13 of 13 items passed, 2164 s
   PASS  slack        45 of 45 items passed, 2170 s
   PASS  ir           2 of 2 items passed, 6275 s
   PASS  routing      6 of 6 items passed, 6782 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS d2d_llr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: pass
   clock metrics: pass
   make signoff-eco: every step passed

The base's floorplan check and four-state reset simulation passed too. The base's figures equal route-08's, and the ECO's are in eco-04. The record check compared the ECO's figures with eco-03's record, since no record run of eco-04 has been made, and found each within its bounds (``eco_disturbed_pct`` 1.6032 against 1.6061, power 209.59 against 209.57 mW, setup and hold slack equal).

Hand-off views
--------------

``make handoff`` in the same clone built the views of both revisions in 24 minutes. The functional hand-off constraints read back with a worst setup slack of 43.2 ps at SS in both revisions, on the router's extraction, and the shift files with 177.0 ps. The ECO's ``clk`` budgets count from ``u_link0.u_tx.sel_data[77]``. ``make check_views`` then started in the clone, and the machine stopped while it ran. By then the base's LEF had passed its 9 checks and the base's SS and TT timing models had passed theirs. The rest of the view checks did not run in this clone.

Continuous integration
----------------------

``.ci/run`` passed in a fresh clone of commit 87d4f2c with an empty ``HOME``: 5 steps in 13 min 9 s, beside the layout builds of this run.

Not checked
-----------

The view checks named above did not run to the end in this clone. The ECO's were run later on the same layout, rebuilt at commit d43bb6a, and passed (eco-04, section Hand-off views). The ECO's figures were not recorded here, since sign-off refuses ``--record`` together with ``--release``, so this run compared them with eco-03's record. The record run of eco-04's layout followed at commit d43bb6a.
