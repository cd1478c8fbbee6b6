top run 9e: repair on the routed database
=========================================

The routed top of run 9 (top-final-9r) missed setup by 2.153 ns at
sign-off, although its global route had read -0.249 ns after repair. The
worst paths were electrical, not logic depth::

    u_domain_c/u_registers/command_data_q[2]/Q  sdfrbpq_1  486 fF  slew 3.06 ns  2.30 ns
    u_domain_c/u_registers/u_vote/_3853_/Y      a21oi_1    132 fF  slew 1.79 ns  2.47 ns
    u_domain_c/u_registers/u_vote/_4567_/Y      nand3_1    141 fF  slew 1.91 ns  1.52 ns
    u_domain_c/upset_flag_q/D                                               -2.153 ns

The register map of each domain is spread along the spine, about 1.2 mm
from end to end in domain a, and the router detoured nets around the
crowded spot beside a VDD strap where it left its 27 violations. Those nets
came out far longer than their global routes, after the flow's last repair.

Cause and fix
-------------

A stage on the routed database (``flow/pfb_top/eco.sh``) now repairs
slew, capacitance and setup on parasitics extracted as sign-off extracts
them (the kit's rules, 1.12 times the capacitance at slow), routes the
changed nets again, and checks the extracted nets for opens.

* On the flow's own extraction the routed top read -1.361 ns, and the
  repair on it stopped short (-1.109 ns at sign-off). With sign-off's
  scaling the stage reads -2.153 ns and TNS -14.98 ns, as sign-off does.
* Extraction in the router's session reorders the database's wires, and
  the router then stopped on non-orthogonal wires (DRT-1010) of untouched
  nets. Each extraction runs in a session of its own.
* The router left five nets of the clock trunk open, with no violation
  counted (their extracted networks no longer reached every pin; sign-off's
  parasitics check named them). ``spef_opens.py`` finds such nets in the
  extracted SPEF, and the stage routes them again. It has a self-test on a
  small SPEF with one trunk segment cut.
* A trial with a transition target of 0.75 ns for repair_design buffered
  2,537 nets and changed 12,061 and was stopped before routing.

Results
-------

Sign-off's parasitics, electrical, slack and clocks checks
(``signoff run --only``) on each database, slice views estimated from
slice-groute-8:

==========================  ==================  ==================
Item                        top-final-9r        top-final-9e
==========================  ==================  ==================
Setup func slow             -2.153 ns, 43 ends  -1.093 ns, 18 ends
Setup TNS                   -14.06 ns           -8.70 ns
Hold func and shift fast    +0.025 ns           +0.034 ns
``axi_phase`` output setup  -0.193 ns           +0.326 ns
Slew / capacitance pins     113 / 15            76 / 7
Clock slew at typ           199 ps, 5 pins      196 ps, 5 pins
Router violations           27                  0
Parasitics                  pass                pass
==========================  ==================  ==================

The stage changed 584 routed nets (21 buffers and 21 resized cells from
repair_design, 40 resized cells and 2 clones from repair_timing), and the
router ended with 0 violations; the five trunk nets took a second routing
round. It ran in about 20 minutes on 6 threads.

What is left
------------

The worst path is now the register map's read of domain a,
``request_write_q`` of the AXI slave to ``response_data_q``, -1.093 ns. The
read multiplexer of 18 counters and its address path cross about 1.2 mm of
spine back and forth, and repair_timing cannot buffer nets on extracted
parasitics (RSZ-0075), so it could only resize. The fix is in the RTL or the
placement: register the read value a cycle ahead of the acknowledge, or keep
each domain's register map together. The worst slew is an antenna diode on
a reset net of domain a (4.34 ns against 2.51), and the worst capacitance a
voter output of the register map (492 fF against 300). DRC, LVS, power, IR
and EM were not run on this database, and the GDS is not written with a
routed slice.
