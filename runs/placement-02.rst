placement-02: steering fixed, receive sequence compare exposed
==============================================================

With the lane map registered beside the steering unit (commit f8a4ad2) its paths met. The worst path moved to the expected sequence number of the receive buffer of link 1, which compared the incoming number, incremented the expected number and selected the update in one cycle.

::

   u_link1.u_rx.expected[4]$_DFFE_PP_/D   819.9  873.4  -53.4 (VIOLATED)
   u_link1.u_rx.expected[1]$_DFFE_PP_/D   819.8  872.5  -52.7 (VIOLATED)
   u_link0.u_tx.sel_data[189]$_DFF_P_/D   790.7  800.4   -9.7 (VIOLATED)

The receive buffer now keeps the incremented number ready in a register of its own, so the compare alone selects the update (commit 32c13c5). The select-stage endpoints of link 0 start at the loss handler's stop signal, which fans out to the 512-bit select. They are within 10 ps at placement with no timing repair, and were left to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement-01
     - placement-02
   * - WNS (ps)
     - -49.1
     - -53.4
   * - Failing endpoints
     - 5
     - 4
   * - Placed cells
     - 62,406
     - 63,453
