release-01: release runs of both revisions, the clean rebuild and stand-alone hand-off constraints
====================================================================================================

Both signed-off layouts had their whole sign-off run again with the release bars, on the layouts of route-08 and eco-03, which no commit since has changed. At commit 4fe89c9, ``make signoff-base SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/d2d_llr_release`` and ``make signoff-eco SIGNOFF_FLAGS=--release ECO_SIGNOFF_OUT=build/signoff/d2d_llr_eco_release2`` each ended in SIGNOFF PASS, and every own check that the two targets run passed, so release 1.0 is that commit. The runs took about 1 h 30 min and 1 h 45 min with their own checks at ``-j 4``, side by side for most of that time. An earlier run of the ECO revision with the release bars, at commit 5a45fd9, had passed too (``build/signoff/d2d_llr_eco_release``). Commit 4fe89c9 differs from it only in the hand-off constraints below and the documents, none of which sign-off reads. The same commit also passed ``.ci/run`` in a fresh clone with an empty ``HOME`` (5 steps, 15 min 42 s beside the other runs).

.. image:: route-08.png
   :width: 100%

.. image:: eco-03.png
   :width: 100%

Release runs
------------

The base run compared its figures with route-08's record and the ECO run with eco-03's::

   PASS  ir           2 of 2 items passed, 4688 s
   PASS  routing      6 of 6 items passed, 4844 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS d2d_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: pass
   reset x: pass
   clock metrics: pass
   make signoff-base: every step passed

The ECO run, with its frozen check against route-08's database::

   PASS  frozen       7 of 7 items passed, 484 s
   PASS  ir           2 of 2 items passed, 5388 s
   PASS  routing      6 of 6 items passed, 5769 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS d2d_llr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: pass
   clock metrics: pass
   make signoff-eco: every step passed

Both runs read the same layouts as their record runs, so every figure came out as recorded, to the precision that the runs print. The figures below are the release runs' own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, worst, sign-off (ps)
     - +49.4
     - +49.4
   * - Hold, worst, sign-off (ps)
     - +7.2
     - +7.2
   * - Power of the workload (mW, estimate)
     - 208.9
     - 209.6
   * - Wire length (um)
     - 856,960
     - 897,840
   * - Disturbed share (%)
     - -
     - 1.61
   * - Compare points of the rtl check resting on random cycles
     - 23 of 59,021 (``u_loss.group_count``)
     - 23 of 59,021 (``u_loss.group_count``)

Rebuild from a clean checkout
-----------------------------

A clean clone of commit 5a45fd9 in an empty build folder ran ``make eco``, which built the base from synthesis to its final database and then the ECO revision to GDS. The base DEF and netlist, and the ECO DEF and netlist, were byte-identical to the signed-off ones. The ECO GDS differed in 1,584 bytes, every one of them in the date fields of the library header (1 record) and of the cell headers (263 records). The clone was then brought to commit 4fe89c9 and ran ``make handoff_d2d_llr handoff_d2d_llr_eco``, which built the base GDS and every view of both revisions. The LEF, both netlists, the three Liberty models, the three SPEF files and the model constraints of each revision were byte-identical to those built in the working tree, and so were the new hand-off constraints.

Hand-off constraints
--------------------

The hand-off SDC files were copies of ``constraints/``. Those source the sign-off command's helper to find the register at the mean clock arrival, and the ECO's functional file was the 290-byte ``constraints/func_eco.sdc``, which sources ``constraints/func.sdc`` by its path in the project. Neither could be read outside the project, or without the helper. ``flow/handoff_sdc.tcl`` (commit 4fe89c9) now reads the routed netlist with the hand-off parasitics at SS, TT and FF, reads the mode's constraints with the helper, and writes them out with the project's sourced files read in, propagated clocks, and the register that the helper chose for each clock as the reference pin of every port budget. The written file is then read back alone in a new session::

   handoff_sdc: clk counts from u_link0.u_tx.hold_data[36]$_DFF_P_/CLK
   handoff_sdc: apb_pclk counts from u_apb.host_address[7]$_DFFE_PP_/CLK
   handoff_sdc: wrote build/d2d_llr/handoff/d2d_llr_func.sdc, 2 clock references resolved
   handoff_sdc: read back build/d2d_llr/handoff/d2d_llr_func.sdc, worst setup 43.2 ps and worst hold 21.9 ps at SS

The read-back was seen to fail once, on a copy of the base's functional file with the APB register renamed to one that does not exist (``host_address[77]``)::

   [ERROR STA-0130] pin  not found.
   Error: handoff_sdc.tcl, 40 reading /tmp/bad_func.sdc: Error: bad_func.sdc, 78 STA-0130

Sign-off chose ``u_link0.u_table.entry_valid[23]`` for ``clk`` from its own extraction. In the hand-off parasitics that register lies +0.26, -0.09 and -0.44 ps from the mean at SS, TT and FF, and the chosen ``hold_data[36]`` -0.03, +0.03 and +0.03 ps. The worst setup slack of 43.2 ps on the read-back is the router's extraction, as in the flow's own 43.0 ps for route-08, against 49.4 ps in sign-off's.

The shift files first failed their read-back, with 21,964 unconstrained endpoints, and the project's own ``constraints/shift.sdc`` gave the same count in the same session. With ``scan_en`` held at 1, the timer passed only the falling clock through each clock gate (``ICGx3`` in ``u_link0.u_steer.u_out_gate``), so every gated register was left without its rising clock. The kit's clock gate views condition the gated clock arcs on the enables. The sign-off run's own timing reads a copy of the kit's sequential Liberty without that condition, which is why its shift timing has these paths. The shift files are therefore read back without the endpoint check, and their register is chosen among the registers that no clock gate drives: ``u_link0.u_mesh_out.grant_select[7]``, -0.35, +0.44 and +0.73 ps from the mean over every register at SS, TT and FF. ``doc/integration.rst`` tells the receiver to remove that condition before timing the shift mode with these views.

.. list-table::
   :header-rows: 1

   * - Hand-off constraints
     - Before (5a45fd9)
     - After (4fe89c9)
   * - Functional file of the ECO revision
     - 290 bytes, sources ``constraints/func.sdc``
     - stands alone, both budgets set ahead of the base's constraints
   * - Register at the mean clock arrival
     - found at read time by the sign-off command's helper
     - written as the reference pin
   * - Read back alone
     - not tried
     - functional files with no warning and no unconstrained endpoint, shift files with no warning

Hand-off views at the release
-----------------------------

At commit 4fe89c9, ``make handoff`` in the working tree found every layout stage and every other view up to date, wrote the four new constraint files, and ran ``make check_views``, which passed every check of both revisions::

   check_views: d2d_llr LEF against build/d2d_llr/final.def
   9 passed, 0 failed
   check_views: d2d_llr timing models against the flat design
   12 passed, 0 failed
   check_views: d2d_llr GDS against sign-off
   3 passed, 0 failed
   check_views d2d_llr: every check passed
   check_views: d2d_llr_eco LEF against build/d2d_llr_eco/final.def
   11 passed, 0 failed
   check_views: d2d_llr_eco timing models against the flat design
   12 passed, 0 failed
   check_views: d2d_llr_eco GDS against sign-off
   3 passed, 0 failed
   check_views d2d_llr_eco: every check passed
   check_views: every revision passed

The Liberty models are within 1.12 ps of flat timing at every port, at SS, TT and FF, in both revisions. The base's views had last been checked before the GDS check was mended, and this is their first check with it.

Not checked
-----------

The shift mode was not timed with the hand-off views and a clock gate view without the condition, so the receiver's own timing of that mode rests on sign-off's. ``make signoff`` was not run as one command from a clean checkout, since it takes about five hours. The clean clone built both layouts and every view byte for byte as the working tree did, and the release runs judged those same layouts in the working tree.
