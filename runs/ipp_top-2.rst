Top clock tree and trunk
========================

The slices' clock pins are taken off the clock net before the tree is built
(``flow/ipp_top/cts_detach.tcl``), so that the tree builder balances the top's
own 3,242 core registers, clock gates and lockup latches, and builds the
``pclk`` and ``tck`` trees. The trunk is then placed by script
(``flow/ipp_top/cts_trunk.tcl``): a root at the clock pin, three buffers up the
middle channel, a buffer at the spine centre, two buffers to each half of the
spine and one buffer in each column that drives its north and south slice, so
that every slice pin sits behind the same seven ``BUFx12f_ASAP7_75t_L`` and
equal wire. The top's tree hangs behind a buffer of its own at the clock pin,
in front of which delay buffers are added until the top's registers stand
level with the slices' registers, which are their pins plus the slice's own
insertion from its slow view (``flow/ipp_top/cts_balance.tcl``). The same step
then delays the APB tree until its registers stand level with the core's,
because ``clk`` and ``pclk`` shift in phase and every path between them is
timed in shift mode.

Cause
-----

The first tree was built with ``-clk_nets`` naming the top's root net and the
113 nets behind its clock gates and buffers, so that the trunk would be left
alone. The tree builder then made one tree for each net and balanced none of
them against the others (latencies from 50 to 116 ps by net), and the port
registers, which the port budgets count from, spread over 152 ps:

.. code-block:: text

   SDFHx1_ASAP7_75t_R n=524 min 367.7 max 520.1 mean 501.3

Fix
---

With the slices held off, the stock tree serves the whole top, gated branches
included, and the trunk is added beside it. The balance step then needed no
delay buffer in one run and three in the next.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers, mean (ps)
     - Slice registers (ps)
     - Port registers at SS (ps)
     - Port registers at FF (ps)
     - Hold buffers at the tree
   * - one tree a net
     - 450.5
     - 477.0
     - 367.7 to 520.1, mean 501.3
     - not read
     - 1,311
   * - stock tree, trunk after
     - 455.6
     - 465.2
     - 434.9 to 466.2, mean 459.0
     - 215.0 to 231.1, mean 226.3
     - 652
   * - same, three delay buffers
     - 462.7
     - 463.4
     - 453.3 to 472.8, mean 464.6
     - 228.5 to 243.4, mean 237.8
     - 502

The port registers are the 536 skid registers that drive ``dec_valid`` and
``dec_data`` or take ``dec_ready``. These figures rest on placement estimates
of the wires, and the routed figures differ, as ``ipp_top-3`` records.

APB tree
--------

Sign-off of the first routed layout failed hold in shift mode on every path
from an APB register into a core register, such as the request into its
synchronizer (86 endpoints at SS, 91 at FF), because the APB tree was about
350 ps shorter than the core's::

   0.1589 ^ u_apb_slave.read_request$_DFFE_PP_/CLK          launch
   0.5090 ^ u_counter_read.u_request_sync.sync_stage_one$_DFF_P_/CLK   capture
  -0.2482   slack (VIOLATED)

The tree step now puts 16 delay buffers in front of the APB tree, which
brings its registers to 471.5 ps against the core's 463.3 ps on placement
estimates. In the other modes the two clocks are unrelated and their
crossings are bounded without the clock latency, so the delay costs nothing
there.
