garganey-pfb interface
======================

This document gives what is seen at the ports and registers of ``pfb_top`` and
``pfb_slice``, with the outcome wherever two requests meet on one address or
resource. Timing terms (frame cycle, slot, phase) are those of the
specification. All ports are synchronous to ``clk`` unless the
table says otherwise, and every input is sampled at the rising edge.

Top ports
---------

==========================  ====  =====  ========  ======================================================
Port                        Dir   Width  Edge      Function
==========================  ====  =====  ========  ======================================================
``clk``                     in    1      west      core clock, 133 MHz
``rst_n``                   in    1      west      core reset, active low, at least 16 cycles
``axi_rst_n``               in    1      north     AXI reset, active low, at least 16 core cycles
``axi_phase``               out   1      north     high in each core cycle that ends on an ``axi_clk`` edge
``sampleN_data``            in    24     west      feed N (0 to 3) sample, I in 23:12, Q in 11:0
``sampleN_valid``           in    1      west      feed N sample valid, one cycle a sample
``out_data``                out   32     east      channel sample, I in 31:16, Q in 15:0
``out_chan``                out   6      east      {feed[1:0], channel[3:0]}
``out_valid``               out   1      east      stream valid
``out_ready``               in    1      east      stream ready
``s_axi_*``                 --    106    north     AXI4-Lite slave on ``axi_clk``, 12-bit address, 32-bit data, no PROT
``test_mode``               in    1      west      selects ``scan_clk`` and holds the resets off
``scan_en``                 in    1      west      scan shift enable
``scan_clk``                in    1      west      scan clock, 25 MHz
``scan_in``                 in    30     west      chain inputs; slice s uses [6s+5:6s], the top [29:24]
``scan_out``                out   30     west      chain outputs, same numbering
==========================  ====  =====  ========  ======================================================

The AXI signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. They change and are sampled only at
``axi_clk`` edges, so a master on ``clk`` drives and samples them at edges
where ``axi_phase`` was high in the cycle before. ``axi_phase`` comes from a
register on ``clk`` and has the output stream's budget against ``clk``: 3.4 ns
of output delay for setup at the master and 0 ns for hold. In shift mode it is
timed against ``scan_clk`` like the chain outputs, with 10 ns for setup and
0 ns for hold.

Output stream
~~~~~~~~~~~~~

A sample transfers at each rising edge where ``out_valid`` and ``out_ready``
are both high. ``out_valid`` and the data come from registers, and once
``out_valid`` is high it stays high with the same data until the transfer.
``out_ready`` may change in any cycle. Samples of one feed and channel come in
frame order. The order of different channels, and of different feeds, is free.
No result is lost while ``out_ready`` is high in at least one of every four
consecutive cycles, or while it is high except for stalls of up to 160 cycles,
each followed by at least 96 cycles with ``out_ready`` high. Other patterns may
drop results, and each dropped word is counted in ``DROPPED``.

Sample feeds
~~~~~~~~~~~~

A feed delivers one sample in each slot of 16 cycles, at any phase of the
slot. The slot boundaries are fixed by the core reset (the specification, section Frame
timing). A slot without a sample writes zero into the history and counts in
``MISSING``; a second sample in one slot is ignored and counts in ``EXTRA``.
Samples are ignored while the core is in reset.

Slice ports
-----------

``x`` stands for the domain, ``a``, ``b`` or ``c``. Each domain's copies come
from and go to that domain's registers at the other level.

==========================  ====  =====  ======================================================
Port                        Dir   Width  Function
==========================  ====  =====  ======================================================
``clk``                     in    1      core clock (``scan_clk`` in shift mode)
``rst_x_n``                 in    1      synchronous reset of domain ``x``, active low
``test_mode``               in    1      test mode
``scan_en``                 in    1      scan shift enable
``scan_in``, ``scan_out``   --    6      chains, two per domain (a: 1:0, b: 3:2, c: 5:4)
``smp_x_data``              in    24     sample copy from the top's capture register
``smp_x_valid``             in    1      sample valid copy
``coef_x_data``             in    16     coefficient ``c[16t+p]`` during slice phase ``2+t``
``coef_x_start``            in    1      high in slice frame cycle 0
``chan_x_data``             out   32     head of the output queue, I in 31:16
``chan_x_chan``             out   4      channel of the head word
``chan_x_valid``            out   1      head word valid
``chan_x_ready``            in    1      the top takes the head word at this edge if valid
``chan_x_drop``             out   1      high in phase 15 for a result word dropped in phase 14
``chan_x_upset``            out   1      domain ``x`` had a copy out-voted two cycles earlier
==========================  ====  =====  ======================================================

Every slice output comes from a register. A slice votes each group of three
input copies before its first register. The top votes ``chan_a/b/c`` at its
merge input and ORs the three ``chan_x_upset`` flags (they are three different
signals, not copies). ``chan_x_ready`` is a top register; a transfer happens
at each edge where the voted valid and the voted ready are high.

Register map
------------

Byte addresses on the AXI port. Registers are 32 bits; unlisted bits read 0
and ignore writes. Writes honour ``WSTRB``. Counters are 16 bits, saturate at
0xFFFF, and clear on core reset and on ``COMMAND.clear``. An event is counted
one core cycle after the cycle in which it occurs, so a read returns the events
up to two cycles before the register map executes it. An extra sample occurs in
the cycle that begins with the edge at which it is sampled, a missing sample in
the cycle that begins with the edge of its slot's phase 15, and a dropped word
in slice phase 15, the cycle after its drop. A clear loses the events
of the cycle before its execution and counts those of its own cycle.

==========  ================  ====  ===========================================================
Address     Name              Type  Fields
==========  ================  ====  ===========================================================
0x000       ``ID``            RO    0x5046_4201
0x004       ``CONTROL``       RW    bit 0 ``plan``: requested plan (reset 0);
                                    bit 1 ``scrub``: scrubber enable (reset 1)
0x008       ``COMMAND``       WO    bit 0 ``resync``; bit 1 ``clear`` (clears all counters);
                                    reads 0
0x00C       ``STATUS``        RO    bit 0 ``active_plan``; bit 1 ``running`` (set from frame 7
                                    after core reset)
0x010       ``SCRUB_FIXES``   RO    store words corrected by the scrubber
0x014       ``TOP_UPSETS``    RO    cycles in which a top voter out-voted its own copy
0x020+16s   ``SLICE_UPSETS``  RO    slice ``s`` (0 to 3): cycles with any ``chan_x_upset`` set
0x024+16s   ``MISSING``       RO    feed ``s``: slots without a sample
0x028+16s   ``EXTRA``         RO    feed ``s``: samples ignored as second in a slot
0x02C+16s   ``DROPPED``       RO    slice ``s``: result words dropped at their deadline
0x400       ``COEF[w]``       RW    ``w`` = 0 to 255 at 0x400 + 4w: store word ``w``, bits 15:0
                                    (plan ``w >> 7``, coefficient ``w mod 128``)
==========  ================  ====  ===========================================================

Reads of ``COEF[w]`` return the vote of the three store copies. A write of
``COEF[w]`` writes all three copies, with ``WSTRB[1:0]`` as byte mask.

AXI responses
~~~~~~~~~~~~~

Every mapped address answers OKAY. An unmapped address answers SLVERR, and a
write to it changes nothing; writes to read-only registers are ignored and
answer OKAY. The slave handles one transfer at a time. Its READY outputs are high while it
is idle, and W may be accepted before AW. When a write address and a read
address are both waiting, or accepted at the same edge, the write goes first.
Address bits 1:0 are ignored. The slave raises BVALID or RVALID for a register
access four core cycles (two ``axi_clk`` cycles) after it receives the
transfer. A coefficient access also waits for store phase 8, which takes a
write up to 20 core cycles and a read up to 22. A register access completes
within 8 core cycles of the slave receiving it, a coefficient access within
24, and a read that waits behind a write adds the write's time.

Where requests meet
-------------------

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
AXI write of a store word against a broadcast  They never share a cycle: AXI uses store phase 8, broadcast
read of the same word                          phases 0 to 7. A broadcast read after the write returns the new
                                               word, so reloading the active plan mixes old and new
                                               coefficients within a frame. Load the inactive plan, then switch.
AXI write against a scrub of the same word     The write is at phase 8, the scrub reads at 10 and rewrites at
                                               13 of the same slot, so no write can fall between them. The
                                               loaded value survives even if the three copies differed before.
Plan switch against a reload                   A ``CONTROL.plan`` write executed by top frame cycle 14 applies
                                               from that frame on, and one executed later from the next frame.
                                               Every frame uses one plan. A reload of the plan that becomes
                                               active is the case above.
Resync against traffic                         Applied at the next frame boundary; no result is lost or changed
                                               while the domains are in step.
Core reset against an accepted AXI transfer    AWREADY and ARREADY fall at the first ``axi_clk`` edge after the
                                               request, four core cycles before the core logic resets. A
                                               transfer accepted before then completes once, with SLVERR if the
                                               core did not execute it. The AXI domain keeps running.
AXI reset against an accepted AXI transfer     The response is lost. A write whose address and data the slave
                                               received before ``axi_rst_n`` fell still takes effect, in a
                                               register (``CONTROL``, ``COMMAND``) as in the store. Filtering
                                               continues on the active plan.
Core and AXI reset together                    Both domains reset; the store keeps its contents.
``out_ready`` stall at the readout deadline    Word ``n`` of a frame is dropped in the cycle before the next
                                               frame's branch write to it (slice slot ``n+1``, phase 14) and
                                               counted in ``DROPPED``. Every result is output or counted,
                                               never both.
Missing, extra or late sample                  As under Sample feeds; the filter runs on.
=============================================  ==============================================================

After each reset
----------------

=============  =====================================================================================
Reset          First access
=============  =====================================================================================
``rst_n``      Frame cycle 0 begins 8 edges after ``rst_n`` is first sampled high; AWREADY and
               ARREADY rise within 4 ``axi_clk`` edges after frame cycle 0 begins. Output starts
               with frame 7.
``axi_rst_n``  AWREADY, WREADY and ARREADY rise within 4 ``axi_clk`` edges after ``axi_rst_n`` is
               sampled high; ``axi_phase`` toggles from the first of them.
=============  =====================================================================================
