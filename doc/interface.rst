Interface of the fronthaul compressor slice
============================================

The slice ``fhc_slice`` takes the uplink antenna samples of up to 35 resource blocks (RBs) on one 256-bit AXI4-Stream input and returns the compressed beamspace of those RBs on one 64-bit AXI4-Stream output. Configuration packets travel in-band on the input, and status packets return on the output. This page gives everything that can be seen at the ports. You can verify the slice from it together with the reference model in ``model/``, which fixes the arithmetic bit for bit as described in the plan.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``. Every input is registered before it is used and every output comes from a register, so no path runs from an input port to an output port.

Ports
-----

==================  =====  =====  ==========================================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================================
``clk``             in     1      Core clock, 1.02 GHz (0.980 ns). Scan clock in shift mode.
``rst_n``           in     1      Reset, active low, asynchronous at the port
``slot_start``      in     1      Slot strobe, one cycle high, arms the basis swap
``s_axis_tdata``    in     256    Input stream data
``s_axis_tvalid``   in     1      Input stream valid
``s_axis_tlast``    in     1      Input stream last beat of a packet
``s_axis_tready``   out    1      Input stream ready
``m_axis_tdata``    out    64     Output stream data
``m_axis_tvalid``   out    1      Output stream valid
``m_axis_tlast``    out    1      Output stream last beat of a packet
``m_axis_tready``   in     1      Output stream ready
``scan_en``         in     1      Scan shift enable, held low in functional mode
``test_mode``       in     1      Test mode, opens every clock gate, held low in functional mode
``scan_in``         in     16     Scan chain inputs
``scan_out``        out    16     Scan chain outputs, low until the chains are stitched
==================  =====  =====  ==========================================================

A beat is transferred in a cycle where valid and ready are both high at the rising edge. ``s_axis_tready`` can fall for a cycle after some beats (the last beat of a vector, a header, and each beat of a snapshot vector takes two cycles), which leaves the input at more than twice the rate that the lanes need. ``s_axis_tready`` never depends on ``s_axis_tvalid`` or on ``m_axis_tready`` in the same cycle, and ``m_axis_tvalid`` never depends on ``m_axis_tready`` in the same cycle. Once ``m_axis_tvalid`` is high, the slice holds it and the beat until the beat is taken.

Number formats
--------------

Samples and coefficients are two's complement. A complex value is stored with its real part (I) in the lower half of its field and its imaginary part (Q) in the upper half. ``Qn`` means n fraction bits.

==============================  ==========  ===========
Quantity                        Bits (I/Q)  Format
==============================  ==========  ===========
Antenna sample x                16 + 16     Q15
Basis coefficient W             16 + 16     Q15
Beam sample z (before packing)  16 + 16     Q(15 - ``PROJ_SHIFT``)
Correlation entry P             32 + 32     Q24
Mantissa                        9           integer
Block exponent                  4           0 to 7
==============================  ==========  ===========

Input stream
------------

Every packet starts with a header beat. Bits [3:0] of the header give the packet type.

======  =====================  ===========================================
Type    Packet                 Length
======  =====================  ===========================================
0       Null                   One beat
1       Symbol                 1 + 48 x RB count beats
2       Configuration write    One beat
3       Status request         One beat
other   Malformed              Discarded through the beat with ``tlast``
======  =====================  ===========================================

Symbol header
~~~~~~~~~~~~~

=========  ================  ===============================================
Bits       Field             Meaning
=========  ================  ===============================================
[3:0]      type              1
[11:8]     symbol            Symbol number in the slot, 0 to 13
[12]       dmrs              The symbol carries DMRS, so the tracker updates
[23:16]    slot              Slot number
[29:24]    first_rb          First RB of the slice, 0 to 34
[37:32]    rb_count          Number of RBs, 1 to 35
others     reserved          Ignored
=========  ================  ===============================================

A header with ``rb_count`` of 0 or with ``first_rb + rb_count`` above 35 is malformed and changes neither the slot state nor the strobe. Symbol numbers 14 and 15 are passed through unchecked. The header is followed by ``rb_count`` x 12 subcarrier vectors in subcarrier order. Each vector is four beats, and beat k (0 to 3) carries antennas 8k to 8k + 7, antenna 8k + n in bits [32n + 31 : 32n] with I in the lower 16 bits. Only the last beat of the packet carries ``tlast``.

A symbol packet whose ``tlast`` comes early is truncated. A partly received vector is discarded. If the ``tlast`` beat does not complete an RB, the rest of that RB is filled with zero vectors, starting at the subcarrier of the partial vector, and its RB packet is marked truncated. A ``tlast`` on the last beat of an RB needs no fill. The later RBs of the packet are dropped. A ``tlast`` on the header itself gives one truncated RB of zero vectors at ``first_rb``. Zero vectors count in ``vectors`` and are never snapshots. A symbol packet whose expected last beat has no ``tlast`` is completed normally, and the following beats are discarded through the next ``tlast``. Each such packet counts once as malformed, and the discarded beats count nothing.

A null, configuration or status request packet must be one beat with ``tlast``. A longer one is malformed, is not acted on, and is discarded through its ``tlast``. Reserved bits are ignored.

Configuration write
~~~~~~~~~~~~~~~~~~~

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
[3:0]      type      2
[7:4]      target    0 register, 1 basis word, 2 correlation word, other malformed
[31:16]    address   Register number, basis word address or correlation word address
[255:128]  data      Register value in [159:128], basis word in [191:128], correlation word in [255:128]
=========  ========  =========================================================

Register values are taken as unsigned 32-bit numbers. Register writes take effect in the cycle after the beat is transferred. Vectors already in the slice may be projected with the old or the new value of ``PROJ_SHIFT``, so change it only while no symbol packet is in the slice.

A basis word address is ``bin`` x 128 + ``word``, with bin 0 to 11 and word 0 to 127. Word ``word`` holds the coefficients of antenna ``word`` / 4 for beams 2 (``word`` mod 4) in bits [31:0] and 2 (``word`` mod 4) + 1 in bits [63:32]. A correlation word address is ``bin`` x 18 + ``word``, with word 0 to 17. The upper triangle of P is numbered row by row, so entry (i, j) with i <= j has index k = 8i - i(i - 1)/2 + (j - i). Entry k is in word k / 2, in bits [63:0] if k is even and in bits [127:64] if odd. Addresses beyond these ranges are malformed.

Basis and correlation writes are called loads. A load is held in a one-entry load register and written into both copies of the bin by the tracker, between two updates. A load waits for an update in flight to finish, which can take up to 990 cycles, and it never stalls the input stream. A load that arrives while the load register is still occupied is dropped and counted in ``load_drops``. A held load is written before any snapshot that waits when the update in flight ends, and at once if the tracker is idle or disabled. Loads change no active, fresh, correlation-copy or ``p_large`` bit. Bit ``load_busy`` of the status packet tells when the register is free. A projection that runs while a load of its bin's basis is written may use the old or the new word.

Status request
~~~~~~~~~~~~~~

A status request makes the slice send one status packet. The packet holds every count up to the second cycle before the request is taken. An event of the cycle before can be left to the next packet. A request waits in the ingress, and holds the input, until the previous status packet has been handed to the egress, so no request is lost. Status packets and RB packets are never interleaved, but their order on the output is free: a status packet can overtake RB packets of symbols accepted earlier.

Output stream
-------------

Every packet starts with a header beat. Bits [3:0] give the packet type: 1 for an RB packet and 2 for a status packet.

RB packet
~~~~~~~~~

An RB packet carries the eight beams of one RB and is 29 beats long.

=========  ===========  ==================================================
Bits       Field        Meaning
=========  ===========  ==================================================
[3:0]      type         1
[4]        truncated    The RB was completed with zero vectors
[5]        dmrs         From a DMRS symbol
[11:8]     symbol       Symbol number
[23:16]    slot         Slot number
[29:24]    rb           RB number
others     zero
=========  ===========  ==================================================

The 28 payload beats carry 224 bytes, eight blocks of 28 bytes in beam order. Byte n of the payload is in beat 1 + n / 8, bits [8 (n mod 8) + 7 : 8 (n mod 8)]. Byte 0 of a block holds the block exponent in bits [3:0], with bits [7:4] zero. Bytes 1 to 27 hold the 24 mantissas I0, Q0, I1, Q1, up to Q11 of subcarriers 0 to 11, each 9 bits, as one bit string with the most significant bit first, starting at bit 7 of byte 1.

For each beam the exponent e is the smallest value from 0 to 7 for which every one of the 24 values v of that beam and RB satisfies -256 <= (v >> e) <= 255, where >> is an arithmetic shift. The mantissa is v >> e.

Beam sample z of beam b is the projection onto column b of the bin's active basis,

   z_b = sat16(round(sum over a of conj(W[a][b]) x[a], 15 + PROJ_SHIFT)),

where round(v, s) adds 2^(s - 1) and shifts right arithmetically by s, and sat16 clamps to -32768 to 32767. The sum is exact.

Status packet
~~~~~~~~~~~~~

A status packet is six beats long. Counters stop at their largest value, and are cleared only by reset.

====  =========  ===================================================================
Beat  Bits       Field
====  =========  ===================================================================
0     [3:0]      type, 2
0     [15:8]     slot in progress (0 before the first symbol header)
0     [16]       ``load_busy``: the load register is occupied
0     [17]       ``tracker_busy``: an update is in flight, or a snapshot whose vector the lanes have started waits
0     [18]       ``slot_valid``: a slot is in progress
0     others     zero
1     [31:0]     ``vectors``: vectors projected
1     [63:32]    ``rb_packets``: RB packets written to the egress buffer, each counted when its last beat is in the buffer (its first beats can leave before that)
2     [31:0]     ``updates``: tracker updates completed, skipped ones included
2     [47:32]    ``update_cycles``: longest update, in cycles, from its first basis read to its last write-back
2     [63:48]    ``last_update_cycles``: the latest completed update, in cycles
3     [15:0]     ``malformed``: malformed packets
3     [31:16]    ``strobe_errors``: strobes with no new slot number after them
3     [47:32]    ``header_errors``: new slot numbers with no strobe before them
3     [63:48]    ``swaps_skipped``: bins that kept their basis because an update was in flight
4     [15:0]     ``ring_drops``: DMRS snapshots dropped because the ring was full
4     [31:16]    ``load_drops``: loads dropped because the load register was occupied
4     [47:32]    ``updates_skipped``: updates skipped because y^H h was negative
4     [63:48]    ``unit_beta``: updates run with beta = 1 because P had grown
5     [15:0]     ``swaps``: bins that swapped their basis
5     [63:16]    zero
====  =========  ===================================================================

An update skipped because y^H h is negative leaves ``update_cycles`` and ``last_update_cycles`` unchanged.

Registers
---------

==========  ============  =======  ======================================================
Address     Name          Reset    Function
==========  ============  =======  ======================================================
0           CONTROL       0x1      Bit 0 enables the tracker. With it clear, snapshots are still captured and wait. Clearing it lets an update in flight finish.
1           BETA          64225    Forgetting factor beta, Q16. Written values are clamped to 32768 to 65536.
2           BETA_INV      66873    1 / beta, Q16. Written values are clamped to 65536 to 131071.
3           PROJ_SHIFT    3        Right shift of the beam samples. Written values are clamped to 7.
==========  ============  =======  ======================================================

A register write to any other address is malformed. The registers can't be read back. An update takes BETA and BETA_INV when it starts and holds them to its end.

Slots and the basis swap
------------------------

Each bin of four RBs (bin = RB / 4) has two copies of its basis. The lanes project with the active copy, and the tracker writes every new basis into the other, the shadow copy. A bin whose shadow copy holds a newer basis is fresh. The copies trade roles only at a slot boundary.

A pulse on ``slot_start`` arms the swap. The strobe is judged when the ingress takes the header from its input register, so a strobe at least two cycles before the header's transfer always arms that header. A strobe from one cycle before the transfer up to the first cycle in which ``s_axis_tready`` is high again can arm that header or the next, and a later strobe arms the next. The first symbol header after it whose slot number differs from the slot in progress starts the new slot. The swap is taken in the cycle in which the lanes start the first vector of that packet, so every vector of the old slot is projected with the old basis. At the swap, every fresh bin with no update in flight makes its shadow copy active and stops being fresh. A fresh bin with an update in flight keeps its basis until the next slot boundary, and is counted in ``swaps_skipped``. A basis load that is writing its two copies counts as an update in flight on its bin.

=======================================================  ===================================================
Case                                                     Outcome
=======================================================  ===================================================
Strobe, then a header with a new slot number             New slot, swap taken
Strobe, then a header with the slot in progress          ``strobe_errors`` + 1, the strobe is cleared, no swap
Header with a new slot number and no strobe              ``header_errors`` + 1, new slot, no swap
Second strobe before the new slot                        No effect
First symbol header after reset                          Slot starts, no swap, no error. A strobe before it is cleared.
Strobe during reset                                      Ignored
=======================================================  ===================================================

Tracker
-------

Each vector of subcarrier 0 in a DMRS symbol is a snapshot of its RB. The ingress copies it into a ring of 96 slots. The tracker may start on a snapshot only after the lanes have started its vector, and after any swap taken in that cycle. It takes snapshots in the order they arrived and runs one update each, on the bin of the snapshot's RB. A snapshot that finds the ring full (96 snapshots taken and not yet released by the tracker) is dropped and counted in ``ring_drops``. A slot can take a new snapshot from the second cycle after the tracker releases it. With three lanes the tracker finishes an update in less time than an RB takes, so the ring fills only while the tracker is disabled. Every update ends within 990 cycles of its first basis read, which the bench measures as ``update_cycles``.

The tracker starts an update within 100 cycles of its snapshot becoming visible when it is idle, leaves at most 16 cycles between two updates, and writes a load within 64 cycles when it is idle, counted from the cycle in which the load's beat is transferred. When it is idle, the tracker ends an update within 1,000 cycles of the lanes starting its snapshot's vector. The lanes start a vector within 4 cycles of its last beat when they are idle, and a snapshot becomes visible within 4 cycles of the lanes starting its vector. A tracker switched on again by CONTROL starts as an idle one does, counted from the write.

An update reads the bin's basis from the shadow copy if the bin is fresh and from the active copy if not, and always writes the shadow copy. A bin becomes fresh when its last write-back is issued, and counts as in flight until that write reaches the SRAM. The arithmetic of an update is given in the plan.

Ordering
--------

Where two requests meet on one resource the outcome is fixed as follows.

=======================================================  =================================================================
Meeting                                                  Outcome
=======================================================  =================================================================
Lanes and tracker (or a load) on one basis SRAM          The lanes win. The tracker waits, which counts in its 990 cycles.
Ring writer and tracker on one ring SRAM                 The writer wins, and the tracker waits.
Load and update on one bin                               The load waits for the update in flight to finish.
Two loads                                                The second is dropped while the first is held (``load_drops``).
Snapshot and swap in one cycle                           The swap is taken first, the snapshot becomes visible after it.
Status packet and RB packets                             Whole packets, in a free order.
RB packets among themselves                              RB packets leave in the order of their RBs on the input.
Backpressure on the output                               The egress buffer, the reorder ring, the lanes and the input fill in turn, and ``s_axis_tready`` falls. No data is lost.
Ring full                                                The new snapshot is dropped and counted, the vector is still projected.
=======================================================  =================================================================

Reset
-----

``rst_n`` is asynchronous at the port and passes a three-stage synchronizer. Hold it low for at least 8 cycles of ``clk``. That covers the synchronizer, one open phase of every clock gate latch and one edge of every register, with margin for the arrival phase.

Counting from the first rising edge of ``clk`` that samples ``rst_n`` low, ``s_axis_tready`` and ``m_axis_tvalid`` are low after the third edge, and the rest of the slice is reset from the fourth edge on, so no transfer completes in the first cycle of reset. After ``rst_n`` rises, the slice starts writing the default basis and correlation into the basis and correlation SRAMs, and raises ``s_axis_tready`` within 260 cycles of the first rising edge that samples ``rst_n`` high. In the default basis, W[a][b] is 0x7FFF (just below 1) for a = 4b and 0 otherwise, and the default P is the identity.

After reset the ingress discards input through the first beat with ``tlast``, without counting it as malformed, because an upstream block that was not reset may be in the middle of a packet. A source that restarts together with the slice must send a null packet first. The output starts at a packet boundary. All counters, registers, slot state and pointers return to their reset values, and both copies of every bin hold the default basis, so nothing learned before the reset survives it.

Scan shift
----------

A scan shift runs with ``test_mode`` and ``scan_en`` both high. While ``scan_en`` is high, the chip enable of every SRAM is held low, so a shift of any length leaves the contents of all 19 SRAMs as they were. The registers hold the shifted data afterwards, so the slice must be reset before it is used again. That reset writes the defaults of the reset section into the basis and correlation SRAMs and keeps everything else.

======================================  ==================  ==========================================================================================
SRAMs                                   After a shift       After the reset that follows
======================================  ==================  ==========================================================================================
Basis (12)                              Kept                Default basis in every word of both copies
Correlation (2)                         Kept                Identity in words 0 to 215 (18 words for each of 12 bins), words 216 to 255 kept
DMRS ring (3), reorder (1), egress (1)  Kept                Kept. The pointers are cleared, so no old word is read before it is written again.
======================================  ==================  ==========================================================================================
