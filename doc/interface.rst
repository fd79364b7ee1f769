Orache-LAC interface
====================

Orache-LAC takes PPPoE frames from the MAC cluster on four ingress buses and sends them on four egress buses. A PPPoE session frame whose key is in the session table leaves as a PPP frame inside outer Ethernet, IPv4, UDP and L2TP headers, with the per-tunnel sequence number Ns. Every other frame leaves unchanged, except a configuration frame, which is consumed. This page gives what you see at the ports of the top level (``orache_lac``) and of the pipe partition (``lac_pipe``), fully enough to verify the engine from them.

Conventions
-----------

There is one clock, ``clk``, and every input is sampled and every output changes at its rising edge. Cycle *n* is the clock period that ends with rising edge *n*. An input "in cycle *n*" is sampled at edge *n*, and an output "in cycle *n*" is driven by a register that was loaded at edge *n - 1*. Cycle numbers in the tables below count from the cycle of a frame's first ingress beat, which is cycle 0.

Bytes are in network order. Byte 0 of a beat is in the most significant lane, so on the 256-bit ingress bus byte *i* of the beat is ``rx_data[255-8i:248-8i]``, and on the 512-bit egress bus it is ``tx_data[511-8i:504-8i]``. Multi-byte fields are big-endian. Frames carry no FCS.

Top-level ports
---------------

Each pipe interface carries its pipe number after the prefix (``rx0_data``, ``tx3_valid``). Pipe *p* is the partition instance ``u_pipe<p>``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 888.9 ps (1.125 GHz)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous
   * - ``rx<p>_valid``, ``rx<p>_sop``, ``rx<p>_eop``
     - in
     - 1 each
     - ingress beat valid, first beat, last beat
   * - ``rx<p>_bytes``
     - in
     - 6
     - valid bytes in the beat, 1 to 32
   * - ``rx<p>_control``
     - in
     - 1
     - control-plane frame, valid with ``rx<p>_sop``
   * - ``rx<p>_data``
     - in
     - 256
     - ingress beat
   * - ``tx<p>_valid``, ``tx<p>_sop``, ``tx<p>_eop``
     - out
     - 1 each
     - egress beat valid, first beat, last beat
   * - ``tx<p>_bytes``
     - out
     - 7
     - valid bytes in the beat, 1 to 64
   * - ``tx<p>_data``
     - out
     - 512
     - egress beat
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - scan chains: bits 8p to 8p+7 run through pipe *p*, bits 32 to 39 through the spine; no data while ``scan_en`` is low

Ingress
-------

A frame is 60 to 9,216 bytes, so it has at least two beats. ``rx_valid`` is high for every beat of a frame and for no other cycle. Beats of one frame are contiguous. ``rx_sop`` marks the first beat and ``rx_eop`` the last. ``rx_bytes`` is 32 on every beat but the last, and 1 to 32 on the last (the value 32 is ``6'b100000``). Bytes past ``rx_bytes`` in the last beat are ignored.

Frame starts on one bus are at least four cycles apart. A frame may start in the cycle after the previous frame's ``rx_eop`` only if that frame had four beats or more. There is no backpressure.

``rx_control`` is sampled with ``rx_sop`` and ignored in every other cycle. The MAC cluster sets it only for frames from the control plane. Only such a frame can be a configuration frame.

Frame classes
-------------

Each frame is classified from its first beat. Let T1 be bytes 12 and 13.

.. list-table::
   :header-rows: 1

   * - tagging
     - condition
     - EtherType E at bytes
     - PPPoE header at bytes
     - strip length S
   * - untagged
     - T1 is neither 0x8100 nor 0x88A8
     - 12, 13
     - 14 to 19
     - 20
   * - single-tagged
     - T1 is 0x8100 or 0x88A8, bytes 16 and 17 are not 0x8100
     - 16, 17
     - 18 to 23
     - 24
   * - double-tagged
     - T1 is 0x8100 or 0x88A8, bytes 16 and 17 are 0x8100
     - 20, 21
     - 22 to 27
     - 28

The outer VLAN ID is the low 12 bits of bytes 14 and 15 of a tagged frame, and the inner VLAN ID the low 12 bits of bytes 18 and 19 of a double-tagged frame. An absent VLAN ID is 0.

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - what leaves
   * - PPPoE session
     - E is 0x8864, the PPPoE version and type byte is 0x11 and its code byte is 0x00
     - the encapsulated frame on a hit, the frame unchanged on a miss
   * - configuration
     - untagged, E is 0x88B5 and ``rx_control`` is high
     - nothing; the command goes to the spine
   * - other
     - everything else, PPPoE discovery (0x8863) and 0x88B5 frames without ``rx_control`` included
     - the frame unchanged

Session lookup
--------------

The session key is 88 bits: the source MAC address (bytes 6 to 11), the outer VLAN ID, the inner VLAN ID and the PPPoE session ID (the two bytes after the version and code bytes). In that order, from bit 87 down, the key is ``{source_mac[47:0], outer_vlan[11:0], inner_vlan[11:0], session_id[15:0]}``.

The set is the CRC-8 of the key's eleven bytes, most significant byte first, with the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0, no reflection and no final XOR. This CRC of the ASCII string "123456789" is 0xF4.

Each pipe has its own table of 256 sets of four ways. A way hits when its entry is valid and its key equals the frame's key. When several ways hit, the lowest-numbered way wins, so a key written into a second way before the first is cleared keeps its old tunnel until then. A hit gives the entry's tunnel index and L2TP session ID.

.. list-table:: Session entry (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 127
     - valid
   * - 126:120
     - reserved, ignored
   * - 119:118
     - reserved, must be 0
   * - 117:112
     - tunnel index
   * - 111:96
     - L2TP session ID
   * - 95:88
     - reserved, ignored
   * - 87:0
     - key

Encapsulated frame
------------------

A hit leaves as the outer header followed by the PPPoE payload, which starts at byte S with the PPP protocol field. The PPPoE length field (the two bytes before byte S) is the payload length P that the frame claims. The frame ends after ``min(P, L - S)`` payload bytes, where L is the frame's length on the ingress bus. So Ethernet padding is cut, and a frame whose P overstates its size leaves short but keeps the lengths that it claimed.

The header is built from the tunnel's template, the session's L2TP session ID, the tunnel's next Ns and P.

.. list-table:: Template word (256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 255:208
     - destination MAC
   * - 207:160
     - source MAC
   * - 159:144
     - outer VLAN tag control (priority, DEI, VLAN ID)
   * - 143:136
     - IPv4 TOS
   * - 135:128
     - IPv4 TTL
   * - 127:96
     - IPv4 source address
   * - 95:64
     - IPv4 destination address
   * - 63:48
     - UDP destination port
   * - 47:32
     - peer tunnel ID
   * - 31:16
     - partial IPv4 checksum
   * - 15:0
     - flags: bit 0 adds the outer VLAN tag, bit 1 leaves out the PPP address and control bytes, the rest are ignored

With A = 2 when the PPP address and control bytes are sent and 0 when flag bit 1 leaves them out, the header holds the following fields in order. Lengths are taken modulo 2^16.

.. list-table:: Outer header
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 6
     - destination MAC
     - template
   * - 6
     - source MAC
     - template
   * - 4
     - 802.1Q tag, only with flag bit 0
     - 0x8100, then the template's tag control
   * - 2
     - EtherType
     - 0x0800
   * - 1
     - IPv4 version and header length
     - 0x45
   * - 1
     - TOS
     - template
   * - 2
     - total length
     - 40 + A + P
   * - 2
     - identification
     - 0
   * - 2
     - flags and fragment offset
     - 0x4000 (DF)
   * - 1
     - TTL
     - template
   * - 1
     - protocol
     - 17
   * - 2
     - header checksum
     - see below
   * - 4
     - source address
     - template
   * - 4
     - destination address
     - template
   * - 2
     - UDP source port
     - 1701
   * - 2
     - UDP destination port
     - template
   * - 2
     - UDP length
     - 20 + A + P
   * - 2
     - UDP checksum
     - 0
   * - 2
     - L2TP flags and version
     - 0x4802 (length and sequence fields present, version 2)
   * - 2
     - L2TP length
     - 12 + A + P
   * - 2
     - L2TP tunnel ID
     - template's peer tunnel ID
   * - 2
     - L2TP session ID
     - session entry
   * - 2
     - Ns
     - the tunnel's sequence number
   * - 2
     - Nr
     - 0
   * - 2
     - PPP address and control, unless flag bit 1
     - 0xFF, 0x03

The header length H is 56 bytes, plus 4 with the VLAN tag, minus 2 without the address and control bytes, so 54 to 60. The partial checksum in the template is the 16-bit one's complement sum of the IPv4 header's words other than the total length and the checksum. The header checksum is computed as ``s = partial + total_length``, ``s = (s & 0xFFFF) + (s >> 16)``, ``checksum = ~s & 0xFFFF``.

Sequence numbers
----------------

Every hit takes the next Ns of its tunnel. The frames of one tunnel are numbered in the order of their first ingress beats over all four pipes. Frames of one tunnel whose first beats arrive in the same cycle are numbered in pipe order, pipe 0 first. Each tunnel's counter is 16 bits, wraps, and is 0 after reset. ``NUM_TUNNELS`` is 32, so tunnel indexes 0 to 31 exist. The 6-bit tunnel fields can name 32 to 63, which the configuration decoder refuses.

Egress
------

``tx_valid`` is high for each egress beat. ``tx_sop`` marks the first and ``tx_eop`` the last. ``tx_bytes`` is 64 on every beat but the last, and 1 to 64 on the last (64 is ``7'b1000000``). Bytes past ``tx_bytes`` are 0, and every egress output is 0 in a cycle when ``tx_valid`` is low.

Egress beat *k* of a frame carries its output bytes 64k to 64k + 63. Let *n* be the index of the frame's last ingress beat. Beat *k* leaves in cycle ``min(2k + 1, n) + 17``, or in the next cycle if beat *k - 1* left in that cycle. At most two egress beats fall on one ingress beat. So the first egress beat leaves in cycle 18, for every frame that has egress and on every pipe. With the four-cycle spacing of frame starts, no two frames meet on the egress bus.

A frame that passes unchanged leaves with the same bytes and length.

Configuration frames
--------------------

A configuration frame carries one 36-byte command at bytes 14 to 49. Bytes after byte 49 are ignored.

.. list-table:: Command
   :header-rows: 1

   * - bytes
     - field
   * - 14
     - opcode: 0x01 template write, 0x02 Ns counter write, 0x03 session entry write
   * - 15
     - pipe, 0 to 3 (session entry write only)
   * - 16, 17
     - index
   * - 18 to 49
     - 32 data bytes

.. list-table:: Commands
   :header-rows: 1

   * - opcode
     - index
     - data
     - effect
   * - 0x01
     - tunnel
     - the template word, bytes 18 to 49 as bits 255:0
     - writes the tunnel's template in all four copies
   * - 0x02
     - tunnel
     - the counter value in bytes 18 and 19, the rest ignored
     - sets the tunnel's Ns counter
   * - 0x03
     - bits 9:2 set, bits 1:0 way, bits 15:10 ignored
     - the session entry in bytes 18 to 33 as bits 127:0, the rest ignored
     - writes the entry in the table of the named pipe

A command is dropped, with no effect, when its opcode is not one of these, when a template or counter write names a tunnel of ``NUM_TUNNELS`` or more, when a session entry write names a pipe above 3, or when the entry's tunnel index is ``NUM_TUNNELS`` or more (whether or not the entry is valid). So no session can point at a counter that does not exist. A command dropped for its contents is still held until its turn, like any other.

Configuration timing
--------------------

Each pipe can hold one command in the spine, and the spine carries out the held commands in turn, one every two cycles. A command arriving while its pipe's previous command is still held is dropped. A command is held from cycle 7 of its configuration frame and taken from its holding register within eight cycles, so configuration frames whose first beats are 12 or more cycles apart on each pipe are never dropped.

A command takes effect at a single point in the order of first ingress beats, which is the same for all four pipes. The point lies between two cycles, so frames whose first beats arrive in the same cycle all see the change or all miss it. A frame whose first beat arrives before the configuration frame's first beat never sees the change. Every frame whose first beat arrives 24 cycles or more after the configuration frame's first beat sees it, whether or not other commands are held. For frames in between the point is free, and each such frame sees either the old or the new value in full.

- A template write changes all four copies at the same point, so no frame sees a mix of old and new fields, and frames on different pipes are never split differently.
- A counter write sets the counter at its point. Frames of that tunnel before the point are numbered from the old count. The first frame after the point gets the written value, and the frames after it count on from there.
- A session entry write changes one entry of one pipe. A frame that is already past its lookup keeps the entry it read.

Commands from different pipes are carried out in turn, not in the order of their configuration frames. Two commands that name the same tunnel or entry from different pipes less than 24 cycles apart can therefore take effect in either order. Commands of one pipe take effect in the order of its frames.

Reset
-----

``rst_n`` is sampled at every edge. Let cycle R be the first cycle after a reset in which ``rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - minimum length of ``rst_n`` low
     - 260 cycles, with ``scan_en`` low
   * - ``rst_n`` high before the first reset after the clock starts
     - 3 cycles
   * - first ingress beat accepted after reset
     - cycle R + 2
   * - egress outputs low from
     - the fourth cycle in which ``rst_n`` is low, until a frame received after reset leaves

In the first three cycles in which ``rst_n`` is low, egress goes on as scheduled. Every output is undefined before the first reset.

A reset clears every session entry to invalid (it walks the 256 sets while ``rst_n`` is low, which sets the minimum length), sets every Ns counter to 0, empties the held configuration commands and discards every frame in flight. A frame whose egress had begun is cut without ``tx_eop``. Templates keep their contents through a reset, but are unknown after power-up and after a shift, so write a tunnel's template before any session names it. A reset in mid-traffic is allowed in any cycle. A command whose configuration frame starts 24 cycles or more before ``rst_n`` falls has taken effect. A later one either takes effect or is lost, and a template write then changes all four copies or none. No command from a frame that started before the reset takes effect from cycle R on. Beats that arrive before cycle R + 2 are ignored, and a frame may start in exactly cycle R + 2. A frame whose first beat came before cycle R + 2 is not accepted at all, so its beats from cycle R + 2 on belong to no frame and nothing leaves for them.

Scan enable
-----------

``scan_en`` is low in functional operation. It changes only while ``clk`` runs at the shift period of 10 ns, and then within the first 4 ns after a rising edge of ``clk``, counted as the Orache-LAC integration notes count the delays of every input in scan shift. While it is high, no SRAM is read or written, because every macro's chip enable and write enable are gated with it, and in the netlist every register shifts. A shift of any length, one cycle included, therefore ends functional operation. Frames in flight leave with undefined contents, configuration commands in flight are lost or write undefined data, and every template is undefined afterwards, as after power-up. After a shift, hold ``rst_n`` low for its 260 cycles with ``scan_en`` low before traffic resumes, and write a tunnel's template again before any session names that tunnel.

Pipe partition ports
--------------------

``lac_pipe`` has the top's pipe ports without the pipe number, and the spine links below. Its ``rst_n`` is driven from the top's reset register, and ``scan_in`` and ``scan_out`` are 8 bits wide.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - cycle
     - meaning
   * - ``req_valid``, ``req_tunnel``
     - out
     - 1, 6
     - 7
     - Ns and template request of a hit; ``req_tunnel`` is 0 without ``req_valid``
   * - ``req_config_valid``, ``req_config_last``, ``req_config_data``
     - out
     - 1, 1, 96
     - 3 to 5
     - the command as three words: bytes 14 to 25, 26 to 37, then 38 to 49 with ``req_config_last``; all 0 without ``req_config_valid``
   * - ``rsp_valid``, ``rsp_sequence``, ``rsp_template``
     - in
     - 1, 16, 256
     - 12
     - the Ns and template for the request of cycle 7
   * - ``rsp_session_write``, ``rsp_session_index``
     - in
     - 1, 10
     - any
     - session entry write, the entry on ``rsp_template[127:0]``; never in the same cycle as ``rsp_valid``

The round trip from the pipe's request register (cycle 7) to its response register (cycle 13) is 6 cycles for every pipe.

The response register loads only in a cycle in which ``rsp_valid`` or ``rsp_session_write`` is high, and holds its contents otherwise. A response that arrives with both low is ignored, so a frame whose response comes without ``rsp_valid`` is built from the last response that was loaded (its Ns, template and partial checksum). The spine never does this, but a partition bench can. ``req_tunnel`` is 6 bits whatever ``NUM_TUNNELS`` is, so one partition build serves every value.
