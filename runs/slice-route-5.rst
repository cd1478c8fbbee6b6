slice-route-5: the slice detail-routed, streamed and signed off as a whole
=========================================================================

The globally routed slice of run 5 (slice-groute-5) was detail-routed on 8
threads, filled with plain fillers and streamed. A whole ``signoff run`` on
that database passed 27 checks, among them DRC, LVS, routing, antenna, IR,
power, gate-level simulation, equivalence and crossings. Setup timing and
the electrical limits fail, and the record was not written.

=====================  ==========  ==========  ==========  ===========  ========
Stage                  WNS (ns)    TNS (ns)    Hold (ns)   Violations   Cells
=====================  ==========  ==========  ==========  ===========  ========
Clock tree (placement  -0.493      -11.04      +0.052                   59,063
parasitics)
Global route (flow)    -1.245
Routed (flow report)   -1.20       -105.3                  0 (DRC)      60,624
Sign-off (max RC)      -1.683      -256.1      +0.066      0 (DRC)      60,624
=====================  ==========  ==========  ==========  ===========  ========

Sign-off figures: power 51.7 mW at the workload (clock 18.7 mW), IR drop
0.09% on VDD and VSS against the specification's 0.6%, cell area
740,680 um2, utilisation 55.4% by the specification's definition
(check_utilisation) and 63.3% as sign-off counts it.

What the runs showed
--------------------

* With the rows filled before routing, the router's antenna repair found 48
  violations and could not place its 64 diodes: ``[ERROR DPL-0036] Detailed
  placement failed`` after 42 minutes. Fillers now go in after routing, and
  the second route ended with 0 violations and 0 antenna violations.
* Placement parasitics hid the long nets. The worst path is now
  ``coef_c_start`` through ``input3330`` (``sg13g2_buf_1``), which drives
  0.38 pF with a 2.4 ns slew into the voters of all three columns. Sign-off
  lists 190 pins over the slew limit and 159 over the capacitance limit at
  the slow corner, nearly all on such port and voter nets. The global-route
  step of run 5 skipped repair, so nothing sized these nets on routed
  lengths.
* A timing ECO on the routed database was tried: repair on extracted
  parasitics estimated -0.29 ns (changed nets on wire-load models), but the
  detailed router then read every guide and routed the whole slice again,
  with 567,414 violations after its first pass. It was stopped, and the
  script is not kept.
* The scan-enable tree named each branch net after its buffer. A flat
  netlist cannot hold both names, so sign-off's gate-level build stopped and
  438 nets lost their parasitics. The filler step now renames those nets;
  scan.tcl keeps the old names until the next slice run, so that this
  database stays reproducible.

Not checked
-----------

Repair on the global routes (the change for the next run), the per-domain
clock tree, the domain check on the clock tree (it still fails, design
review R7), and a sign-off run with ``--record``.
