Top hold run 1: shift-mode hold at the chain ports, setup kept at slow
=====================================================================

The shift constraints now give ``scan_in`` and ``scan_out`` 10 ns input and
output delays against ``scan_clk`` with a 0 ns minimum, so the chain ports
have a hold check in shift mode. The top's hold stages read only the
functional constraints, where these ports are bounded by
``set_max_delay`` alone, so nothing repaired them. Sign-off's timing on
top-final-27 with the new constraints (``--only timing``):

::

  fail hold/shift/fast_1p32V_m40C: -0.12344 ns (at least 0), scan_in[25] to
    u_domain_a/u_sample_capture/capture_data_q[0]$_DFF_P_/SCD; 10 of 5118 endpoints miss
  fail hold/shift/typ_1p20V_25C: -0.1075 ns (at least 0), scan_in[1] to u_slice_nw/scan_in[1]
  fail hold/shift/slow_1p08V_125C: -0.075701 ns (at least 0), scan_in[25] to ...

The worst path is short (an input buffer and the flop's ``SCD`` pin), and
the budget counts from the mean register arrival, while the capture flop
sits on a late leaf (1.529 ns at fast against 1.277 ns for the reference
pin).

The second weakness is older. The hold stages load the fast corner alone,
so ``repair_timing -hold`` weighs a delay cell against the fast corner's
setup slack only. In the release run's first repair round ``hold6006``
(``dlygate4sd3_1``) went on ``u_domain_c/u_registers/address_q[1]``'s net
and took 0.717 ns at slow on a path with no setup slack to spare.

Changes
-------

* Shift pass. Both hold stages (``hold.tcl`` at global route,
  ``eco_hold.tcl`` on the routed database) run once for each mode. The
  shift pass reads ``constraints/pfb_top_shift.sdc`` alone, in a session of
  its own, and a session-only ``set_false_path -hold`` between registers
  and slices holds it to the chain ports, since that hold runs
  through the scan data pins that the functional pass has repaired, and
  the functional setup that a delay cell there could break is not loaded.
  On the routed database each pass has its own fast extraction and routes
  its own changes.
* Nets kept at slow. A session at the slow corner (``hold_keep.tcl``)
  lists every net whose driver has less than 0.85 ns of functional setup
  slack (``hold6006``'s 0.717 ns plus the 0.1 ns setup margin). Both passes
  mark those nets dont_touch for the repair and free them before the
  database is written. At global route the session reads the global-route
  estimate, on the routed database the open-net check's extraction.
* Sign-off: ``[[timing.port]]`` entries give ``scan_in`` and ``scan_out``
  their shift-mode budgets, so the sdc check passes them.

What did not work
-----------------

Both passes in one session, with the functional constraints read back
afterwards, was tried first, and OpenSTA did not carry either way of
changing modes in place:

* ``read_sdc -mode shift`` beside the functional constraints: a functional
  read with ``-mode func`` left the AXI clocks without their master
  (``[WARNING STA-1062] generated clock axi_clk_a source pin
  u_domain_a/u_axi_clock_gate/u_cell/GCLK missing paths from master clock
  core_clk``) and every slack at ``INF``; a plain read followed by
  ``-mode func`` crashed (``Signal 11 received``, in
  ``sta::Sdc::deleteClkPinMappings``).
* Deleting the functional clocks and reading the shift constraints: the
  port budgets' reference pins stayed behind and the next timing update
  stopped (``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.``, in
  ``sta::ArrivalVisitor::enqueueRefPinInputDelays``).

A session with both corners loaded would let ``repair_timing -hold``
weigh setup at slow itself, but the AXI clocks' latency problem that keeps
the hold stages at one corner is still there with this OpenROAD. On the
global route after the old hold stage, the fast corner alone reads hold
+0.049 ns; with both corners loaded the fast corner reads -1.256 ns from
``u_domain_b/u_axi_slave/r_data_q[18]`` to ``u_domain_a``'s copy, with
``axi_clk_a`` at its gate's ``GCLK`` at 2.582 ns and ``axi_clk_b`` at
0.954 ns (worst over both corners -1.400 ns).

Global route
------------

Built on this branch from synthesis to the clock tree with the release
slice's views (``make top-cts``, 4 threads, 5 minutes), then the global
route step (12 minutes). The global route reproduces the release run's
(-2.111 ns before the hook repair, -0.480 ns after; hold -0.092 ns, 90
endpoints). The hold stage was then run from the saved database before
it, with the old ``hold.tcl`` and as committed. ``make top-groute``
afterwards ran the global route and the new hold stage through the
Makefile's rule (16 minutes) and printed the same lines:

::

  [INFO FLW-0160] 6412 nets with less than 0.85 ns of setup slack at slow listed in 5_1_hold_keep.txt
  [INFO RSZ-0046] Found 90 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 82 hold buffers.
  [INFO FLW-0082] func hold repair written to 5_1_grt.odb
  [INFO RSZ-0046] Found 8 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 8 hold buffers.
  [INFO FLW-0082] shift hold repair written to 5_1_grt.odb

Each mode and corner timed afterwards in a session of its own on the
global-route estimate:

==================================  ==================  ==================
Global route, after the hold stage  Old stage           Both changes
==================================  ==================  ==================
Hold func, fast (ns)                +0.049              +0.049
Hold shift, fast (ns)               -0.190 (4)          +0.051
Hold shift, slow (ns)               -0.171 (2)          +0.348
Setup func, slow (ns)               -0.480 (10)         -0.480 (10)
Hold cells in the database          80                  88
Least slow setup through a hold     +2.085              +2.085
cell (ns)
==================================  ==================  ==================

The functional pass gives the old stage's result, the same hold cells
under the same names and the same figures: none of its cells lies on a
listed net. The shift pass's 8 cells are on ``scan_in`` paths, with at
least 5.81 ns of functional setup slack at slow against the 7.118 ns
bound.

With every net of the design listed, the repair inserts nothing
(``[WARNING RSZ-0064] Unable to repair all hold checks within margin.``),
so the mark holds, and the written database has no dont_touch net.

As a stress test of the list, the functional pass ran with a 0.4 ns hold
margin (2,847 endpoints under it):

==================================  ==================  ==================
Hold margin 0.4 ns                  Without the list    With the list
==================================  ==================  ==================
Hold cells                          659                 615
Setup func, slow (ns)               -2.225              -0.489
Setup TNS, slow (ns)                -609.1 (743)        -3.146 (38)
Hold cells under 0.85 ns at slow    115                 83
Hold func, fast (ns)                +0.264              +0.149
==================================  ==================  ==================

The list takes away most of the damage but not all of it. A second cell
on the same path goes on the net that the first one made, which no list
written before the repair can name, and two cells on nets with 0.85 ns
each can still break setup together.

Routed database
---------------

The routed case ran on a copy of top-final-27's final database in a build
folder of its own, through a driver script with the hold part of
``eco.sh`` (open-net check, nets kept, both passes with their extraction
and open-net check, antenna round, open-net check), 4 threads:

::

  worst slack max 0.087
  [INFO FLW-0160] 4094 nets with less than 0.85 ns of setup slack at slow listed in 6_eco_hold_keep.txt
  worst slack min 0.152
  [INFO FLW-0131] func hold-repaired top written to 6_eco.odb
  worst slack min -0.134
  [INFO RSZ-0046] Found 16 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 19 hold buffers.
  [INFO FLW-0130] 60 routed nets changed by the shift hold repair
  worst slack min 0.151

The functional pass found nothing to repair. Every cell of the shift pass
sits on a ``scan_in`` port's net or between a port's input buffer and a
slice's ``scan_in`` pin (``scan_in[1]`` and ``scan_in[13]`` got two
each). The shift pass routed its 60 nets, repaired one antenna and
routed again (25 minutes), and the open-net check then routed 3 nets
again (13 minutes), as after each of the release run's rounds. The whole
took 41 minutes.

Sign-off (``signoff run signoff/pfb_top.toml --only timing``) on a copy of
sign-off's inputs with this database, against the scan-sdc report on
top-final-27:

==================================  ==================  ==================
Sign-off, timing group              top-final-27        top-final-27 with
                                                        both hold passes
==================================  ==================  ==================
Setup func slow / typ / fast (ns)   +0.087 / +1.567 /   +0.087 / +1.549 /
                                    +2.311              +2.304
Setup shift slow (ns)               +1.363              +1.363
Hold func fast / typ / slow (ns)    +0.152 / +0.262 /   +0.152 / +0.262 /
                                    +0.452              +0.452
Hold shift fast / typ / slow (ns)   -0.123 (10) /       +0.152 / +0.261 /
                                    -0.108 (5) /        +0.447
                                    -0.076 (4)
``scan_in`` hold, fast (ns)         -0.123              +0.158
``scan_out`` hold, fast (ns)        +0.232              +0.232
Checks                              slack and sdc fail  all 8 pass
==================================  ==================  ==================

::

  PASS  slack        30 of 30 items passed, 132 s
  PASS  sdc          20 of 20 items passed, 200 s
  figures: period_ns=7.518 setup_slack_ns=0.08676 hold_slack_ns=0.15168 timed_endpoints=11179
    exceptions=12 excepted_endpoints=965 max_delays_ns=41.918

The setup list was not put to the test on the routed database: neither
pass had a hold path on a listed net there. Both nets of ``hold6006`` in
top-final-27 are on the list (``state_c[443]`` and ``net6005``). Its path
reads +0.087 ns at slow with the cell, which takes 0.691 ns there, so
without it the path would have about 0.78 ns, under the 0.85 ns of the
list, and the pass would not have put the cell there. The release run's
first round was not run again to show it. A trial that took ``hold6006``
out of a copy stopped in ``remove_buffers`` on the routed database
(``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position.``).

Unchecked and open
------------------

* On the routed result only sign-off's timing group and its ``routing``
  and ``antenna`` checks ran (``--only routing,antenna``: both pass, wire
  length 4.045 m). Its GDS was not written again, so DRC and LVS did not
  run on it.
* No clean ``make top-final`` with both changes has run. Its first repair
  round will take about 40 minutes more for the shift pass and the
  open-net check after it.
* The list leaves stacked delay cells open (stress test above), and it was
  checked at global route only, at real margins where it changed nothing.
* The shift pass leaves register-to-register hold in shift mode to the
  functional pass. Sign-off's shift hold passes on the routed result, but
  a shift-only miss between registers would not be repaired.
* ``HOLD_SLACK_MARGIN`` in ``config.mk`` reaches no hold repair, since the
  setup.tcl wrapper gives the flow's repair ``-setup`` alone; it was left
  as it is, because every stage's stamp holds ``config.mk``.
