garganey-pfb specification
==========================

garganey-pfb is a triple-modular-redundant polyphase channelizer for the four
beam feeds of a GEO payload processor, built in IHP SG13G2 for a 133 MHz core
clock. Each feed is a stream of 24-bit complex samples, one every 16 cycles.
A slice splits one feed into 16 channels with a 128-tap polyphase filter and a
16-point FFT. The top holds the coefficient store, the AXI4-Lite control port,
the frame sequencer and the output merge. Every register exists three times,
once in each of the redundant domains ``a``, ``b`` and ``c``.

The ports, registers and the outcome of every collision are in the interface
document. The review findings and the tests that cover them
are in the design review table.

The RTL is frozen at commit 60361c2. A later change needs a reason from a
report, a review or a failing test.

Levels and names
----------------

======================================  =========================================================
Item                                    Name
======================================  =========================================================
Top level (module, sign-off config)     ``pfb_top``
Hardened slice (module, config)         ``pfb_slice``, instances ``u_slice_nw`` (feed 0),
                                        ``u_slice_ne`` (1), ``u_slice_sw`` (2), ``u_slice_se`` (3)
Core clock                              ``core_clk`` on port ``clk``, 7.518 ns (133.0 MHz)
AXI clock                               ``axi_clk``, core clock divided by 2, 15.036 ns
Scan clock                              ``scan_clk`` on port ``scan_clk``, 40 ns, asynchronous
Modes                                   ``func`` (test_mode = 0, scan_en = 0),
                                        ``shift`` (test_mode = 1, scan_en = 1)
Redundant domains                       ``a``, ``b``, ``c``
Main size parameter                     ``PIPE_STAGES`` in ``pfb_pkg``, 13
======================================  =========================================================

Redundancy
----------

Each domain reads every register through its own majority voter of the three
copies (``pfb_vote``), so a register feeds the next stage as
``vote(q_a, q_b, q_c)``. An upset copy is out-voted at the next edge and
rewritten with the voted value. In RTL each domain is its own instance of a
domain module, kept through synthesis with ``keep_hierarchy``, so that the
three copies of a register and of its voter cannot be merged.

Every voter also compares its own domain's copy with the voted value. Each
domain ORs these comparisons into one upset flag per cycle. A comparison of
data that are don't-care in that cycle counts only when the data are used: a
sample bus without its valid, the coefficient bus outside the coefficient
window, and an SRAM capture register in a cycle that reads no capture. The
votes of the synchronised reset samples have no comparison (section Resets). A slice returns its
three flags to the top, which counts every cycle in which any flag of that
slice is set (register ``SLICE_UPSETS``). The top counts its own flags in
``TOP_UPSETS``. With no upset the counters stay at zero, which is what the
testbench checks, so a fault in one copy of the logic is visible even though
the vote hides it at the outputs.

Every event that a counter takes comes from a register. A scrub correction,
a missing or extra sample, a dropped result word and the ORed upset flags of a
slice are registered as voted state in the unit that finds them, and the
register map adds them one cycle later. The top's own upset flags are
registers already. No path therefore runs from another unit's logic through a
counter's incrementer in one cycle.

SRAM read data go straight into the capture register of the reading domain,
with no voter in front, because the read takes 5.25 to 5.6 ns of the 7.518 ns
period at the slow corner. The capture registers are voted at the input of the
next stage. History words are rewritten every 2,048 cycles and the FFT buffer
every frame, so upsets in the arrays do not accumulate.

A register rewrites its voted value only when it is clocked. Every clock gate
therefore opens at least once per frame, on the frame strobe. No clock gate
sits below ``axi_clk``: the AXI channel registers are clocked on every
``axi_clk`` edge.

Nets that reach all three domains are split per domain inside each level:
the clock (one branch per domain below each slice's clock pin), the resets
(one synchroniser and filter per domain at the top, three reset ports on each
slice), and the scan enable. Each domain forms its own scan enable as
``scan_en AND test_mode`` after the last buffer that domains share, so that a
transient on the shared ``scan_en`` net in functional mode, where
``test_mode`` is low, reaches no domain. A reset is asserted only after its
input has been low at two successive samples, so a glitch of one cycle on a
reset pin resets nothing.

Frame timing
------------

All timing is counted in core clock cycles. The top's frame counter runs
through cycles 0 to 255 of each frame. A frame has 16 slots of 16 cycles; slot
``k`` covers frame cycles ``16k`` to ``16k+15`` and the phase ``ph`` is the
cycle within the slot. Frames are numbered from 0 after each core reset.

After core reset the top's frame cycle is 0 in the cycle that begins with the
8th rising edge of ``clk`` after the first edge at which ``rst_n`` is sampled
high. With that first edge called edge 0, a sample whose ``valid`` is sampled
high at edge ``9 + 16j + i`` (``i`` from 0 to 15) belongs to slot ``j mod 16``
of frame ``floor(j/16)``. The core leaves reset when frame cycle 0 begins, and
samples sampled at edges 1 to 8 are ignored and not counted.

Each slice counts its own frame cycle, one cycle behind the top's: the top
drives ``coef_x_start`` high in top frame cycle 1, which is slice frame cycle
0. A sample that leaves the top's capture register reaches the slice one cycle
after it was sampled at the top's port, so it falls in the same slot number at
both levels.

Input capture and commutator
----------------------------

The sample of slot ``k`` of input frame ``f`` is written as history word
``16 * (f mod 8) + k``, with the sample in bits 23:0 and zero in bits 31:24. A slot that had no valid sample writes zero. A second
or later sample in one slot is ignored. A late sample therefore lands in the
next slot, which then counts as extra, while its own slot counts as missing.
The top counts missing and extra samples per feed.

The first seven input frames after a core reset (0 to 6) fill the history.
Their results are computed but never output; the first frame with output is
frame 7. Taps that would reach frames before frame 0 read as zero instead of
the SRAM, and the FFT that would run on the half before frame 0 is skipped, so
the three domains never compare unwritten SRAM words.

A slice's frame counter holds at 0 from reset until the first
``coef_x_start``, and every start sets it to 1 in the following cycle. Frame
numbers in the slice count from that first start.

Filter
------

Coefficients are signed 16-bit. The active plan ``P`` holds ``c[j]``,
``j = 0..127``, at store address ``128P + j``. Samples are signed 12-bit
(I in bits 23:12, Q in bits 11:0). For branch ``p`` of input frame ``f``, with
``x_f[p]`` the sample of slot ``p`` of frame ``f``::

    acc_p  = sum over t = 0..7 of  c[16t + p] * x_(f-t)[p]       (I and Q apart, exact in 32 bits)
    v_p    = sat15((acc_p + 2^14) >>> 15)

where ``>>>`` is an arithmetic shift and ``sat15`` clamps to -16384 .. 16383.
The branch result therefore enters the FFT with one guard bit below the 16-bit
range. The accumulator is voted every cycle; the product of tap 0 replaces the
voted sum instead of adding to it.

All 16 branch sums of one input frame use the same plan. The top latches the
plan at the start of its slot 1, where branch 0 of an input frame gets its
coefficients, and ``STATUS.active_plan`` follows in top frame cycle 16. A
``CONTROL.plan`` write executed by top frame cycle 14 so applies from that
frame on, and one executed later from the next frame, within two frames of the
write's response.

FFT
---

The FFT is a 16-point radix-2 decimation in frequency, in place in one half of
the FFT buffer, on one shared butterfly. Branch result ``v_p`` is word ``p`` of
the half. Pass ``s`` (0 to 3) has span ``h = 8 >> s`` and takes the eight pairs
``(i, i+h)`` with ``(i & h) = 0`` in increasing ``i``. The twiddle exponent is
``k = (i mod h) << s`` and ``W^k = exp(-2 pi j k / 16)`` in Q14::

    s  = a + b                      d = a - b                 (17 bits a component)
    t  = d * W^k                    (t_re = d_re*w_re - d_im*w_im, t_im = d_re*w_im + d_im*w_re)
    a' = sat16((s + 1) >>> 1)       b' = sat16((t + 2^14) >>> 15)

``sat16`` clamps to -32768 .. 32767. The twiddle table is:

===  ========  ========
k    w_re      w_im
===  ========  ========
0    16384     0
1    15137     -6270
2    11585     -11585
3    6270      -15137
4    0         -16384
5    -6270     -15137
6    -11585    -11585
7    -15137    -6270
===  ========  ========

Every twiddle component is 0 or plus or minus one of four magnitudes (16384,
15137, 11585 and 6270), and ``w_im`` is never positive. The slice multiplies
``d`` by the four constants with shifts and adds, selects the magnitudes by
``k`` and applies the signs in the adders of the next two cycles, so that the
voted state holds the 3-bit exponent rather than the 32-bit twiddle.

After pass 3, word ``n`` of the half holds channel ``bitrev4(n)``. Each pass
halves the scale, so the channel sample is a sixteenth of the plain DFT. A
butterfly whose difference is rotated by 45 degrees can grow a component by up
to 1.21 of its input range. Without the guard bit, full-scale signs of a cosine
on the branches gave 41,183 in bin 1 and wrapped. With the guard bit a
butterfly never increases the largest complex magnitude of its inputs, so every
FFT value stays within about 23,170 and the saturation of each pass is a guard
that no input reaches. We keep it, because it costs little and turns any
later change of the scaling into a clipped value rather than a sign error.

Slice schedule
--------------

Each slice owns one two-port SRAM per domain (``RM_IHPSG13_2P_256x32_c2_bm_bist``).
Words 0 to 127 are the history; words 128 to 143 and 144 to 159 are the two
halves of the FFT buffer (half ``f mod 2`` for input frame ``f``). Words 160 to
255 are unused. Port A serves the commutator, the filter and the readout;
port B serves the FFT alone. In slice slot ``k`` at phase ``ph``, port A does:

=========  ==================================================================
Phase      Port A access
=========  ==================================================================
0          write the sample of slot ``k-1``
1 to 8     read the history for branch ``p = (k-1) mod 16``, tap ``t = ph-1``
9 to 13    readout: read one result word if the output queue has room
14         none
15         write branch result ``v_p`` of branch ``p = (k-1) mod 16``
=========  ==================================================================

For ``k = 0`` the branch is 15 of the previous input frame. Port A makes 16
sample writes, 128 history reads, 16 branch writes and 16 readout reads a
frame, 176 of 256 cycles.

The FFT of input frame ``f`` starts at slice cycle 16 of frame ``f+1``, the
cycle after its last branch write. A butterfly takes four port B cycles (read
``a``, read ``b``, write ``a'`` of the butterfly before, write ``b'`` of the
butterfly before), so pass ``s`` reads at cycles ``16 + 36s + 4j`` and
``+1`` and writes at ``+6`` and ``+7`` for butterfly ``j``. Each pass is 36
cycles, so that its last write comes before the next pass's first read, and
the FFT ends at slice cycle 159. Port B makes 64 reads and 64 writes a frame.

The butterfly pipeline is: read capture (unvoted), sum and difference, twiddle
product, scaling and saturation. The filter pipeline is: history read capture
(unvoted) beside the coefficient input register, MAC operand, product,
accumulator, branch result.

Coefficient path
----------------

The top reads the coefficient store for branch ``p = (K-1) mod 16`` and tap
``t`` at phase ``t`` (0 to 7) of its own slot ``K``. The word passes the read
capture, the broadcast register, the slice's coefficient input register and
the MAC operand register, and so meets the history word at the multiplier four
cycles after its read, in the same cycle in all four slices. At the slice port,
``coef_x_data`` carries ``c[16t + p]`` during slice phase ``2 + t``.

Readout and output
------------------

The results of input frame ``f`` are readable on port A from slice cycle 160
of frame ``f+1``. Words are read in address order, 0 to 15, into a capture
register and then into an output queue of four words per domain; a read is
issued only when the queue will have room for it. The head of the queue drives
``chan_x_data``, ``chan_x_chan`` (``bitrev4(n)``) and ``chan_x_valid``.

The same words are rewritten by the branch writes of frame ``f+2``, word ``n``
at phase 15 of slot ``n+1``. Word ``n`` is dropped in the cycle before that
write (phase 14) if it has not been read, and a read of it is never issued in
that cycle or later. ``chan_x_drop`` is high for the dropped word in the next
cycle (phase 15). The two ports
never address one word in the same cycle; only port A writes the history and
the branch words and reads them back.

The longest ``out_ready`` stall that loses no result follows from this. A
frame's results are readable from slice cycle 160 and the queue holds four, so
word 4 is the first that must leave the SRAM before the stall ends. Its last
read is in slot 5, phase 13, of the next frame, 349 cycles after the start of
the frame in which the results became readable. After the stall the merge needs
up to 8 cycles to take this slice's head word, and the next readout phase comes
at most 11 cycles later. So a stall of up to 349 - 160 - 8 - 11 - 1 = 169
cycles is loss-free at any phase, with ``out_ready`` high afterwards. The
``out_ready`` patterns under which no result is lost are specified in the
garganey-pfb interface, section Output stream.

Output merge
------------

The top merges the four slices onto one valid/ready stream. It takes words
round-robin from the slices that have one, holds them in a merge register with
a skid register behind it and in the output register, and drives the port
through a final voter. The slices' ready is registered and granted one cycle
ahead only while the skid register will be empty, so a granted word always
finds room and the merge sustains one word per cycle.
``out_chan = {slice, channel}`` with slices numbered as feeds. The order of
samples within a frame and between slices is free; within one slice and
channel, frames come out in order.

Top
---

The coefficient store is one single-port SRAM per domain
(``RM_IHPSG13_1P_256x16_c2_bm_bist``), words 0 to 127 for plan 0 and 128 to
255 for plan 1. Store cycles are shared by top phase:

=========  ==================================================================
Phase      Store access (all three domains, same address)
=========  ==================================================================
0 to 7     broadcast read for tap ``ph``
8          AXI access to the coefficient window, if one is waiting
10         scrub read
13         scrub rewrite of every copy that differs from the vote
others     none
=========  ==================================================================

The scrubber visits one word a slot, in address order, so it sweeps the store
every 4,096 cycles while ``CONTROL.scrub`` is set. It counts each word it
corrects in ``SCRUB_FIXES``. The store SRAMs have no reset, so after power-up
their three copies differ. Until both plans are loaded, the filter runs on the
vote of the copies, ``TOP_UPSETS`` counts the reads of words whose copies
differ, and the scrubber's first sweep corrects each such word and counts it in
``SCRUB_FIXES``. Load both plans and clear the counters before relying on
them. No store write can fall between a scrub read and
its rewrite, because AXI writes come only at phase 8, so a freshly loaded
coefficient is never replaced by a stale vote.

The frame sequencer counts the frame cycle and the frame number. Resync
(``COMMAND.resync``) restarts every domain's sequencing state in the top and in
all slices at the next frame boundary of the voted counter: the frame cycle,
the slot and phase counts and the merge's round-robin pointer. The plan latch
keeps its value, since reloading it at the boundary could split an input frame
between plans. Resync touches neither the SRAMs nor the AXI registers. With
all domains in step, resync changes no output.

The AXI slave of each domain hands one transfer at a time to the register map
as a level request and holds its address and data until the transfer
completes. The register map copies the request flag and the address into
voted ``core_clk`` registers every cycle and decodes the address only from the
copy, so it takes a request in the second core cycle that the request is high. A register access is executed in
that cycle and acknowledged at its end, and the slave raises BVALID or RVALID
at the next ``axi_clk`` edge, four core cycles after it received the transfer
(garganey-pfb interface, section AXI responses). The address is registered
because the read path from the AXI slave across the spine missed setup by
1.093 ns in run top-final-9e. The register map holds 364 voted state bits a
domain, 288 of them in the 18 counters, and a top domain holds 661 in all.

Clocks
------

``clk`` enters at the west end of the spine. In test mode a clock mux (wrapper
``pfb_clock_mux``) selects ``scan_clk``. The clock runs along the spine to its
middle and branches to the four slice clock pins, which sit in the middle of
each slice's port edge. Inside a slice the first buffer level splits the clock
into one branch per domain. The top's own registers are clocked the same
way: below the trunk each domain has its own root buffer and tree, and no
clock buffer drives cells of two domains.

``axi_clk`` is made by three clock gates (wrapper ``pfb_clock_gate``,
``sg13g2_slgcp_1``), one per domain, whose enable is the voted divider toggle.
Each gate passes every second ``clk`` pulse and clocks its own domain's AXI
registers. While the AXI reset is active the enable is held high, so the AXI
registers see every core edge and are reset synchronously, and ``axi_phase``
stays high; the toggle starts one core cycle after the release. ``axi_phase`` is high in each core cycle that ends on an
``axi_clk`` rising edge, so the chip's AXI master can align to the divider.
In shift mode the gates are open.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
sampled by one two-stage synchroniser per domain (wrapper ``pfb_sync``). The
three synchronisers may resolve an edge one cycle apart, which is normal
operation, so each domain's filter reads the vote of the three synchronised
samples, which no upset flag compares, and changes state only when two
successive votes agree. The three filters then change on the same edge, and a
split edge counts nothing in ``TOP_UPSETS``.

A core reset request first takes AWREADY and ARREADY low at the next
``axi_clk`` edge, and the core logic enters reset four core cycles after the
request. So no AXI address is accepted while the core is in reset. A transfer
already accepted then completes with SLVERR. A core reset alone leaves
``axi_clk``, ``axi_phase`` and the AXI channel state running.

A reset of the AXI domain alone clears the AXI channel state and the divider.
An accepted transfer loses its response, and what happens to its write is
given in the garganey-pfb interface, section Where requests meet.
The filter keeps running on the active plan, the store keeps its contents,
and the counters and ``CONTROL`` keep their values, since they are core
registers.

=============  =================  ==============================================
Reset          Minimum low time   What it must clear
=============  =================  ==============================================
``rst_n``      16 core cycles     synchroniser (2), filter (2), delay (4), one
                                  cycle of reset in the top and in the slices
                                  (2 register stages), with margin
``axi_rst_n``  16 core cycles     synchroniser (2), filter (2), eight
                                  ``axi_clk`` edges while it is held, with margin
=============  =================  ==============================================

In shift mode ``test_mode`` holds both resets off.

Main size parameter
-------------------

``PIPE_STAGES`` counts the voted register stages from a sample port to the
output port along the filter and FFT path. The unvoted SRAM capture registers
are not counted. The design uses 13:

=====  ======================================================================
Stage  Register
=====  ======================================================================
1      top sample capture
2      slice sample input (commutator hold)
3      MAC operand
4      product halves
5      product sum
6      accumulator
7      branch result
8      butterfly sum and difference
9      twiddle product
10     scaling and saturation
11     slice output queue
12     top merge register
13     top output register
=====  ======================================================================

At 13 the product stage recodes each 12-bit sample into four radix-8 Booth
digits, selects the matching multiple of the coefficient (the triple is
registered beside the operands) and reduces the four shifted multiples to two
carry-save rows. The next stage adds the rows, which moves the accumulator
one cycle later within the slot. With 12 the product is one 12 x 16
multiplier between the voted operands and the product register. Values below
12 remove the slice sample input register (11) and then merge the rounding
into the output register (10 and 9), so every value from 9 to 12 keeps that
multiplier in one cycle. At 12 it missed the period at the slow corner by
1.552 ns after repair on the global routes, with parasitics fitted to
sign-off's extraction (run ``slice-groute-7c``), and the repair could not
shorten it. So 13 is the smallest value that can close timing. Values other
than 12 and 13 are not built and stop elaboration. The slot schedule holds
for both.

The first form of 13 split the product into two 6 x 16 halves, the low and
the high six sample bits, each a plain multiplier. The halves read -2.585 ns
at global route (``slice-groute-8``) and -1.671 ns with timing-driven
placement (``slice-groute-9``). Without wires that stage took 5.2 ns, because
the flow's area-oriented ABC script maps the adders as ripple chains: the
32-bit accumulator alone took 4.0 ns. The Booth stage takes 3.1 ns without
wires, and the row sum and the accumulator use an adder whose prefix levels
are kept apart in synthesis, so that ABC maps each level on its own (1.7 ns
for 32 bits in a trial). Run ``slice-synth-10`` gives 51,812 cells a slice
with buffers, 4,615 more than the halves, and 36,200 um2 more cell area. At
global route the product stage reads -0.069 ns and the accumulator passes
(``slice-groute-10b``), so 13 is the value that the design keeps.

The planned size is 55,000 cells a slice and 30,000 at the top, as
synthesised with buffers and with the slices as macros at the top. The first
plan of 18,000 and 10,000 was corrected at the first synthesis (51,033 cells a
slice, run ``slice-synth-1``), because every voted register bit costs about six
cells: the flop, its share of the three-input voter, the upset flag term and
the scan multiplexer. The limit settings are twice the plan, 110,000 and
60,000 cells. No function was cut to bring the count down.

The twiddle product was a 17 x 16 multiplier on a voted 32-bit twiddle until
run ``slice-final-6``, where it missed the period at the slow corner by 1.104
ns. It is now formed from the four magnitudes with shifts and adds (see FFT),
which removed 87 flops and about 7,600 cells a slice (45,538 cells with
buffers at ``PIPE_STAGES = 12``, run ``slice-synth-7``). The split MAC product
added 264 flops (47,197 cells a slice with buffers, run ``slice-synth-8``),
and the Booth stage 126 more (51,812 cells, run ``slice-synth-10``).

Test
----

Full scan with clock gating. Every flop becomes a scan flop. Clock gates take
their test enable from the domain's own scan enable. A slice has two chains
per domain, each inside its domain's column, six in all, on ``scan_in[5:0]``
and ``scan_out[5:0]``. The top has six chains of its own. Each chain has its
own pair of top ports: slice ``s`` uses ``scan_in[6s+5:6s]``, the top
``scan_in[29:24]``. In shift mode ``test_mode`` selects ``scan_clk``, holds the
resets off and opens the AXI clock gates. No chain ends on a synchroniser's
first stage.

Floorplan
---------

The slice is a rectangle of 1,452.00 by 1,077.30 um with all ports on the edge
that faces the spine. The three domains are columns normal to that edge,
``a`` west, ``b`` middle, ``c`` east, each a fence of equal placement area,
with an empty channel of 15.36 um (32 sites) between columns. The fences hold
through every legalisation, and each repair, clock or transit buffer joins
the column of the copy that it carries, or of the domain whose cells it alone
drives. SRAM ``a`` and ``c`` stand upright against the west and east
edges with their pins facing their own column (SRAM ``c`` 1.44 um off the
edge, so that its pins fall inside a global-route cell). SRAM ``b`` lies flat along the
far edge, centred on column ``b``, pins facing down into it. Each domain's
ports sit on its own column's stretch of the port edge, with the clock pin in
the middle.

The top is a rectangle of 3,004.32 by 2,812.32 um. The spine runs west to
east through the middle. The NW and NE slices are placed R0 above it and SW and
SE mirrored (MX) below it, so every port edge faces the spine and column ``a``
is west in all four. Sample capture is at the west end of the spine, the
coefficient store in the middle, the merge at the east end. Inside the spine
the three domains are horizontal bands, one store SRAM in each, because as
columns about 1,270 voter nets crossed each column boundary and the global
router could not clear them. AXI enters on the
north edge: the write channels run down the 29.76 um channel between NW and NE,
the read channels down the west margin, so that no plain channel is filled
above about 60% of its tracks.

Utilisation is the standard-cell area (logic, flops, clock and repair buffers,
no fill) over the core area outside the macro outlines, 56% within 2 points on
the final slice database. Sign-off's ``utilisation_pct`` counts the macros too
and reads higher for the same layout. On the slice outline, 56% by this
definition is about 64% by sign-off's (a calculation, not a measurement).

The slice outline follows the cell area of the present netlist at global
route. The Booth MAC stage left 673,000 um2 of cells there (61.2% of the
earlier 990 um outline, run slice-groute-10b), so for 56% at the end the core
outside the SRAM keep-outs is about 1,214,000 um2. We added the area as
height, because the voter fabric that crosses column ``b`` east to west needs
horizontal tracks and only the height adds them: 1,077.30 um (285 rows) gives
1,224,800 um2 outside the keep-outs and 8.8% more tracks on Metal3 and
Metal5, at an aspect of 1.35. The die, 1,564,200 um2, stays within the
outline goal of 1,648,300 um2. The slice's width of
1,452 um makes it and a 30 um channel 19 pitches of the 78 um TopMetal1
straps. That step of 1,482 um is half a site off the 0.48 um grid, so the
east column stands at 1,481.76 um (a channel of 29.76 um), its pins on the
top's tracks and its 4 um straps under the top's 16 um TopMetal2 straps. The top core
is two slices and the channel across, two slices and a spine of 150 rows
(567 um) up, with margins of 35 um west and east for the AXI read channels
and 45 um north and south for the collector bars. The spine's height is
set by the roughly 1,500 nets that cross its middle from east to west: 110
rows, the least that holds a store SRAM in each domain band, left the global
router overflowing, and 150 rows give about 1,960 usable horizontal tracks on
Metal3 and Metal5.

Slice signals use Metal1 to Metal5 and the slice grid Metal5 and TopMetal1.
Top signals go up to TopMetal1; TopMetal2 carries power only.

Power grid
----------

Five VDD and five VSS taps on TopMetal2 enter from the chip's core ring, on
the north edge VDD, VSS, VDD, VSS, VDD and on the south edge VSS, VDD, VSS,
VDD, VSS. Over the slices the top's TopMetal2 straps run north to south above
the slices' TopMetal1 straps of the same net and join them through TopVia2
along their whole length. The top straps are 16 um wide (10 um up to top
run 17). Sign-off's IR solver joins all pin shapes of a slice's supply pin at
one node and draws the slice's whole current there, so in its solution the
slice's 4 um TopMetal1 strap below each north VSS tap carries more than its
30 mA limit at 1.25 times the peak (32.19 mA with 10 um top straps on
top-final-15, 33.59 mA with 16 um on top-final-18). With the slice's routed
grid in the model and its cells drawing their own current, the same strap
carries about 2 mA (own EM check). Collector bars on TopMetal1 along the
north and south margins join the straps to the taps. Each tap is at least 5 um of TopMetal2 over at least 30 TopVia2
cuts, because a cut is 2.2 ohm and seven cuts alone would drop 0.8%.

Static IR drop is limited to 1.0% at the top and 0.6% in the slice at the peak
workload's power, which is 2.0% in all at 1.25 times that power. Within the
top's 1.0%, the taps get 0.2%, the collector bars 0.3% and the straps and spine
0.5%. Every supply strap and via must carry 1.25 times the workload's current
within half the technology LEF's DC limit.

The first estimate of power at the peak workload is 35 mW a slice and 12 mW
for the top, 150 mW and about 125 mA a rail in all. Each edge feeds about half
of a rail, so each of a rail's two taps on one edge carries about 31 mA, or
39 mA at 1.25 times. These figures are estimates until the power run on the
routed database replaces them.

The peak workload is the testbench's workload run (``+test=workload
+seed=1``). Once the store is loaded and every slice is outputting, all four
feeds carry uncorrelated full-scale noise at one sample a slot and the
scrubber sweeps. From the start of frame 8 the inactive plan is reloaded over
AXI, one store write a slot, and the reload ends in the last slot of frame 15,
just before the switch to the new plan. The reload is the peak window. The
run prints its start and end as ``peak_start_ns`` and ``peak_end_ns`` (46,533
and 61,892 ns), and sign-off takes power, and with it the IR drop and the
current of the EM check, over that window only. Counted on RTL from a VCD of
this run, the design toggles 2.47 million bits a frame on average in frames 8
to 15, against 2.40 million in the frames after the switch (16 to 34), 0.48
million while the store is loaded with the feeds off, and 1.70 million over
the whole run. The quietest frame of the window (2.45 million) is above the
busiest frame outside it (2.42 million). These are bit toggles without
capacitance, not power, and the SRAM arrays are not in them. Power over the
window has not yet been measured on the final netlist.

Budgets
-------

=========================  ===================================================
Item                       Figure
=========================  ===================================================
Core period                7.518 ns; setup uncertainty 0.2 ns, hold 0.05 ns,
                           5% OCV; setup at slow 1.08 V 125 C, hold at slow
                           and fast
Sample inputs              3.0 ns input delay; capture registers at the west end
SRAM read                  5.25 to 5.6 ns clock to output at slow, so about
                           1.2 ns is left for the wire to the capture row
Output stream              3.4 ns output delay on ``out_*``, 3.4 ns input
                           delay on ``out_ready``
AXI                        7.5 ns of the 15.036 ns period, in and out,
                           against ``axi_clk``
Cells                      55,000 a slice and 30,000 at the top as
                           synthesised with buffers; limit settings 110,000
                           and 60,000
Utilisation                slice 56% of the core outside macros
IR drop                    top 1.0%, slice 0.6% at the workload's power
Frame throughput           16 channel samples a slice every 256 cycles
=========================  ===================================================

Reference model
---------------

``model/pfb_model.py`` is the bit-exact model of the filter and the FFT as
specified here. The testbench compares every output sample against it.

The glitch filters vote the three synchronised copies of a reset into step,
so the core and AXI resets of the three top domains, and the three reset ports
of each slice, change on the same edge. ``tb/run_reset_check.sh`` runs every
testbench run with a checker on those copies (``pfb_tb_resets``), which fails
when they stand apart at any edge or when a reset never releases. The checker
sits outside the testbench because the testbench itself drives and reads only
the ports. The upset testbench applies the same rule in every case, and in
``slice_resets`` it lets the upset copy stand apart for its one edge only.
