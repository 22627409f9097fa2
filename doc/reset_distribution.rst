Severn-GPC reset distribution
=============================

The chip reset rst_n is active low. It asserts asynchronously at every reset pin of the block, and
its release passes through a two-flop synchronizer (``gpc_reset_sync``) in each of the four top
domains and inside each lane copy. The second stage of each synchronizer drives a bypass mux, and
the mux output is the root of that domain's reset tree. Each tree is made of the buffers that the
flow's repair inserts under the kit's fanout limit of 8, so it is not balanced. It only has to
release every pin of its domain on one clock edge, which the recovery and removal checks show.

The reset lengths, and what each port does while its domain is in reset, are given in the interface
specification (Resets, Lane control). The tables come from the routed top and lane of top-route-24,
the layout run of the present flow, and its sign-off netlists; figures in the text that name
top-route-20 come from release 1.0 and were not read again from top-route-24.

Reset domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 30

   * - Domain
     - Synchronizer
     - Clock
     - Reset input
     - Contents
   * - clk_px
     - ``u_px_reset_sync``
     - clk_px
     - rst_n
     - rasterizer, raster buffer, field control, fetch hub, mask loader, output merge, lane
       controllers and lane ports, and the px side of the pitch and mask crossings
   * - clk_cfg
     - ``u_cfg_reset_sync``
     - clk_cfg, after its test mux
     - rst_n
     - AXI4-Lite slave and register file
   * - clk_imu
     - ``u_imu_reset_sync``
     - clk_imu, after its test mux
     - rst_n
     - imu side of the pitch crossing
   * - clk_msk
     - ``u_msk_reset_sync``
     - clk_msk, after its test mux
     - rst_n
     - write side of the mask FIFO
   * - lane k
     - ``u_lanek/u_reset_sync``
     - the lane's gated branch of clk_px
     - the lane's rst_n pin, driven by ``gen_lane[k].u_reset_mux``
     - every lane flop that has a reset

Each lane's synchronizer stands at the lane's inner corner beside its pins, so the four stand
around the hub at the die centre. A lane holds 3,324 flops, and 597 of them have a reset pin on the
lane's tree. The others have no asynchronous reset in the RTL, and their reset pins are tied
inactive.

The px domain's release also reaches the clk_imu and clk_msk domains as data, through the two-flop
synchronizers ``u_pitch_crossing.u_px_released`` and ``u_mask_fifo.u_px_released``, so that the
pitch and mask ports stay held off until the px side is out of reset. These are the only loads on a
tree other than reset pins and buffers. The report lists them but does not time them, since they
are crossings that the functional constraints bound by an 8 ns maximum delay.

Lane resets
-----------

A lane's rst_n pin comes from its lane controller (``gen_lane[k].u_lane_control``), whose reset
output flop is itself in the px domain. After the chip reset, and in every restart, the controller
opens the lane's clock gate first and releases the lane's reset two cycles later, so the lane's
synchronizer always sees a running clock when its reset rises. The synchronizer then releases the
lane's flops on the second lane clock edge.

Two paths set the lane's release, and each must fit in one clk_px period (8.372 ns):

* from the controller's reset flop through ``gen_lane[k].u_reset_mux`` and across the lane's pin to
  the synchronizer's two flops, and
* from the synchronizer's second stage through the bypass mux and the lane's tree to the lane's
  597 flops.

Both are timed as recovery and removal against the lane's gated clock. In top-route-20 the release
reaches the last lane flop 5.693 ns after the launching edge at the clk_px port (lane 2, slow
corner), which leaves 5.360 ns of recovery slack, and the synchronizer's input has at least
5.487 ns (lane 0).

Test mode
---------

In test mode (test_mode = 1) every synchronizer is bypassed, and each lane reset mux selects the
chip rst_n in place of the lane controller's output. rst_n then drives every reset pin directly.
This is needed because the lane controller's reset flop is a scan flop, and shifting through it
would otherwise reset the lanes in the middle of a shift.

Each mode's constraints hold test_mode by case analysis, so exactly one input of every bypass and
lane reset mux is timed:

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - Mode
     - Select
     - Timed input
     - How rst_n is timed
   * - func
     - 0
     - A0: the synchronizer's second stage, or the lane controller's reset flop
     - rst_n reaches only the synchronizer flops. It is bounded by ``set_max_delay 8.0
       -ignore_clock_latency`` and has no hold relation, so those pins have no removal check.
       Every tree is timed from its synchronizer as an ordinary recovery and removal path on the
       domain's clock.
   * - shift
     - 1
     - A1: rst_n, through the lane reset mux for a lane
     - rst_n is an input on clk_px (40 ns) with the tester's 10 ns input delay, and every reset pin
       has a recovery and a removal check against it.

The report checks that each mux has its select held at the value above and that paths pass
through the timed input alone.

Making the report
-----------------

The report reads the sign-off netlists of both levels, links them flat, reads each lane copy's
parasitics at its path, and applies the top's constraints of each mode, as the flat timing script
does. It runs one timing session for each mode at the slow and fast corners, then reads the top's
and the lane's routed databases to place the synchronizers and writes the tables below. Run it from
the repository root after a sign-off run of both levels:

.. code-block:: sh

   scripts/reset_report.sh --run top-route-24 --lane-run top-route-24 --tables doc/reset_tables.rst

It takes about four and a half minutes at 3 threads. Its logs and records go to
``build/scripts/reset_report/``, and it ends with ``RESET REPORT PASS`` or ``RESET REPORT FAIL``.
It fails, and writes no tables, on any of these:

* a missing input or tool, a session that stops with an error or warns while reading, or a record
  that does not parse
* a section missing for any domain, lane, mode or corner
* a negative recovery or removal slack
* a reset pin that no synchronizer's tree reaches, or a reset pin without a check other than those
  named under `Test mode`_
* a mux whose select is not held by the mode's case analysis, or whose timed input is not the one
  that the select picks

``scripts/make_bad_cases.py`` writes ``build/scripts/cases/constraints_reset_untimed``, a copy of
the constraints in which the shift mode leaves rst_n without an input delay. Run against it, both
shift sessions fail, because no reset pin has a recovery or removal check and no mux input is
timed, and no tables are written:

.. code-block:: sh

   scripts/reset_report.sh --run top-route-24 --lane-run top-route-24 \
     --constraints build/scripts/cases/constraints_reset_untimed --out build/scripts/reset_report/bad

Results
-------

Each of the 4,729 live reset pins is either on a synchronizer's tree or is one of the
synchronizers' own flops, and every pin meets recovery and removal in both modes at both corners.
In top-route-24 the tightest figures are a recovery slack of 3.367 ns in the px domain (func, slow,
at the field control's ``active_descriptors[207]``) and a removal slack of 0.236 ns at
``u_msk_reset_sync.stage2`` (shift, fast); in func mode the tightest removal is 0.327 ns at the pitch
crossing's ``u_px_released.stage1`` (fast). Insertion is measured in func mode only, since the trees are the
same in shift. The report times the design. It does not
simulate the reset sequence, which the testbench covers.

.. include:: reset_tables.rst
