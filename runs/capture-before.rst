Capture mode on release 1.1
===========================

Release 1.1's routed layout (DEF sha256 9d232f7d...) was timed in ``capture``
with ``constraints/capture.sdc`` and the parasitics of its sign-off run
``full5``, by ``make capture-timing CROSSING_SPEF_DIR=build/signoff/full5/parasitics``
before the ECO changed anything. This is the ECO's starting point.

Every miss is a hold miss on a path from ``clk_ref`` or ``clk_reg`` into
``clk_core``. Setup in ``capture`` has at least 14.2 ns of slack, and the paths
from ``clk_core`` into the other two clocks meet hold with 0.68 ns or more.

Cause
-----

The core tree is built to the 4.5 ns insertion target across the whole
4.5 mm strip, while the reference and register port trees serve small groups
beside their pins. The mean clock arrival of sign-off run ``full5`` at
ss_100C_1v60 is 3.94 ns for ``clk_core`` against 2.18 ns for ``clk_ref`` and
2.10 ns for ``clk_reg``. With the three clocks from one tester source, data
launched on the reference or register port side reaches a core receiver
before the core clock edge that must still hold the old value. In ``func`` the
clocks are asynchronous and these paths end on synchronizers or on held
fields, so their hold has no meaning there, and in ``shift`` the D pins
capture nothing.

Misses by class
---------------

Worst hold slack (ns) and the number of endpoints under zero, by launching
clock and receiving register group. The hold uncertainty between clocks is
0.15 ns (the specification's 50 ps and 100 ps of skew between the clock
pins).

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Receiving group
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_ref`` to ``clk_core``
     - ``u_reffe.u_fifo.u_wr_gray_sync.meta``
     - 4, -1.303
     - 4, -0.839
     - 4, -0.641
   * - ``clk_ref`` to ``clk_core``
     - ``u_reffe.u_fifo.rd_data``
     - 29, -0.881
     - 29, -0.654
     - 29, -0.528
   * - ``clk_reg`` to ``clk_core``
     - ``u_regs.wdata``
     - 30, -1.219
     - 32, -0.848
     - 32, -0.653
   * - ``clk_reg`` to ``clk_core``
     - ``u_regs.addr``
     - 14, -1.195
     - 16, -0.838
     - 16, -0.645
   * - ``clk_reg`` to ``clk_core``
     - ``u_regs.write``
     - 1, -1.132
     - 1, -0.801
     - 1, -0.620
   * - ``clk_reg`` to ``clk_core``
     - ``u_regs.u_req_sync.meta``
     - 1, -1.119
     - 1, -0.757
     - 1, -0.582
   * - all
     -
     - 79, -1.303
     - 83, -0.848
     - 83, -0.653

Worst path at ss_100C_1v60::

   class hold  ss_100C_1v60 clk_ref  to clk_core u_reffe.u_fifo.u_wr_gray_sync.meta   4 endpoints, worst -1.3030 ns
   pair  hold  ss_100C_1v60 clk_ref  to clk_core  -1.3030 ns  u_reffe.u_fifo.wr_gray[2]$_DFFE_PP0P_/Q
         to u_reffe.u_fifo.u_wr_gray_sync.meta[2]$_DFF_PP0_/D
   pair  hold  ss_100C_1v60 clk_core to clk_ref    2.3047 ns  u_reffe.u_fifo.rd_gray[1]$_DFFE_PP0P_/Q
         to u_reffe.u_fifo.u_rd_gray_sync.meta[1]$_DFF_PP0_/D

``clk_ref`` and ``clk_reg`` have no path between them. The same layout
without the 100 ps allowance for pin skew (hold uncertainty 50 ps between the
clocks) missed at 76 endpoints at ss_100C_1v60 (worst -1.203 ns) and at 83 at
ff_n40C_1v95 (worst -0.553 ns).

Not checked
-----------

- The misses were read from the project's own timing script, with sign-off's
  parasitics; sign-off's own run of ``capture`` on this layout was not made.
- Paths that touch the SRAM rest on its typical view and are estimates; none
  of the misses does.
