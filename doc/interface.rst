.. ============================================================================
.. interface.rst
.. Ports, formats, arithmetic and registers of both levels
.. ============================================================================

=====================================
Offshore-DMP interface specification
=====================================

1 Scope
=======

This document gives everything that is visible at the ports and registers of
``dmp_top`` and of the hardened partition ``dmp_part``: signal tables, word
formats, the fixed-point arithmetic that the reference model and the RTL share
bit for bit, the register map, the outcome wherever two requests meet on one
address or resource, and the behaviour of each reset. Sizes, rates and the
floorplan are in the block specification. Section 11 gives where the
60 MHz-carrier derivative differs from the block.

Times are in core_clk cycles (0.889 ns) unless a unit is given. Signed values
are two's complement. ``x >> n`` is an arithmetic shift (floor), ``bitlen(x)``
is the position of the highest set bit plus one (``bitlen(1) = 1``), and
``sat_n(x)`` clamps x to the range of an n-bit signed number.

2 Top-level ports (dmp_top)
===========================

The top-level ports are listed in the following table. Every input is
registered once in its own clock domain before use, except clocks, resets and
the static test inputs.

====================  ===  =====  ========  ==========================================
Port                  Dir  Width  Clock     Function
====================  ===  =====  ========  ==========================================
core_clk              in   1      --        core clock, 1.125 GHz (5 ns in shift)
core_rst_n            in   1      async     core domain reset, active low
rx_clk0..3            in   1      --        sample clock of partition n, 491.52 MHz
rx_rst_n0..3          in   1      async     sample domain reset of partition n
rx0_data..rx3_data    in   64     rx_clkn   sample word (section 5.1)
rx0_valid..rx3_valid  in   1      rx_clkn   word qualifier
rx0_first..rx3_first  in   1      rx_clkn   word is a symbol header
fh_clk                in   1      --        fronthaul clock, 390.625 MHz
fh_rst_n              in   1      async     fronthaul domain reset
fh_tdata              out  64     fh_clk    AXI4-Stream data
fh_tkeep              out  8      fh_clk    byte qualifiers
fh_tlast              out  1      fh_clk    last beat of a packet
fh_tuser              out  1      fh_clk    loss flag, meaningful with fh_tlast
fh_tvalid             out  1      fh_clk    beat valid
fh_tready             in   1      fh_clk    MAC accepts the beat
desc_data             in   64     core_clk  descriptor beat (section 5.3)
desc_valid            in   1      core_clk  beat valid
desc_ready            out  1      core_clk  beat accepted when valid and ready
ring_clk              in   1      --        register ring clock, 100 MHz
ring_rst_n            in   1      async     ring domain reset
ring_in_data          in   8      ring_clk  ring byte in
ring_in_valid         in   1      ring_clk  ring byte valid
ring_out_data         out  8      ring_clk  ring byte out
ring_out_valid        out  1      ring_clk  ring byte valid
test_mode             in   1      static    1 in scan shift and capture
scan_en               in   1      core_clk  scan shift enable
scan_in               in   40     core_clk  chain inputs: [8n+7:8n] partition n, [39:32] top
scan_out              out  40     core_clk  chain outputs, held low while scan_en is 0
====================  ===  =====  ========  ==========================================

AXI4-Stream handshakes follow the usual rule: a beat transfers on a rising
fh_clk edge with fh_tvalid and fh_tready both high, and fh_tvalid never falls,
nor does the beat change, before it has transferred, unless fh_rst_n asserts
(section 4.2). desc_valid and desc_ready follow the same rule on core_clk. There is no back-pressure on the sample and
ring inputs.

3 Partition ports (dmp_part)
============================

The partition's ports are listed in the following table. All ports but the
sample and ring ports are on core_clk. Outputs on core_clk come straight from
registers, and inputs on core_clk go straight into registers, so each boundary
path is a single register-to-register cycle.

=================  ===  =====  =========  ============================================
Port               Dir  Width  Clock      Function
=================  ===  =====  =========  ============================================
rx_clk             in   1      --         sample clock
rx_rst_n           in   1      async      sample domain reset
rx_data            in   64     rx_clk     sample word
rx_valid           in   1      rx_clk     word qualifier
rx_first           in   1      rx_clk     symbol header
core_clk           in   1      --         core clock
core_rst_n         in   1      async      core domain reset
part_id            in   2      static     partition number, tied at the top
sched_go           in   1      core_clk   command for the next group
sched_mode         in   2      core_clk   command (section 6.1)
sched_bundle       in   8      core_clk   bundle 0 to 136, or 255 (section 6.1)
sched_pilot        in   2      core_clk   pilot bits c(2i), c(2i+1) of the group
smp_ready          out  1      core_clk   an unclaimed group or header is at the head
smp_head           out  1      core_clk   the unclaimed head word is a header
smp_slot           out  5      core_clk   slot of the header at the head
smp_symbol         out  4      core_clk   symbol of the header at the head
smp_aligned        out  1      core_clk   the sample stream is aligned to its headers
ps_data            out  80     core_clk   partial sums or Gram terms (section 7)
ps_valid           out  1      core_clk   ps_data valid
ps_kind            out  1      core_clk   0: matched-filter sums of one RE, 1: Gram terms
ps_lost            out  1      core_clk   the result rests on lost samples
est_addr           out  8      core_clk   estimate macro address (bundle)
est_ce             out  3      core_clk   one chip enable per macro, at most one high
est_we             out  1      core_clk   write enable
est_wdata          out  128    core_clk   write data
est_rdata          in   128    core_clk   read data of the macro read one cycle earlier
ring_clk           in   1      --         ring clock
ring_rst_n         in   1      async      ring reset
ring_in_data       in   8      ring_clk   ring byte in, from the west
ring_in_valid      in   1      ring_clk   ring byte valid
ring_out_data      out  8      ring_clk   ring byte out, to the east
ring_out_valid     out  1      ring_clk   ring byte valid
test_mode          in   1      static     test mode
scan_en            in   1      core_clk   scan shift enable
scan_in            in   8      core_clk   chain inputs
scan_out           out  8      core_clk   chain outputs, held low while scan_en is 0
=================  ===  =====  =========  ============================================

The top holds the three estimate macros of each partition. Their address,
write enable and write data are wired from the partition's ports to all three
macros, and each macro's ``ce_in`` comes from one bit of est_ce. The top
registers est_ce in the cycle of a read and uses that register to select the
macro whose ``rd_out`` drives est_rdata in the next cycle (dmp_est_mux). The
partition registers est_rdata at the end of that cycle, so the read is a
single-cycle path from the macro clock to the partition's input register.

4 Clocks, modes and resets
==========================

4.1 Clocks
----------

In mode ``func`` the clocks run as in the following table. In mode ``shift``
test_mode and scan_en are 1 and every tree (core, rx, fh and ring) is fed from
the core_clk pin at 200 MHz through a clock mux at its root.

==========  =============  ==========  =============================
Clock       Frequency      Period      Relation
==========  =============  ==========  =============================
core_clk    1.125 GHz      0.889 ns    main
rx_clk      491.52 MHz     2.0345 ns   asynchronous, one per partition
fh_clk      390.625 MHz    2.56 ns     asynchronous
ring_clk    100 MHz        10 ns       asynchronous
==========  =============  ==========  =============================

4.2 Resets
----------

Every reset input is active low, asserts asynchronously and is released
synchronously by a two-stage reset synchronizer in each domain that uses it.
A reset of one domain also resets, through a synchronized copy, the far side
of every FIFO and handshake that the domain shares. In test mode the
synchronized resets are held inactive. While the logic behind a port is in
reset the port accepts nothing: desc_ready is 0, sample words are dropped, ring
frames for the node are answered with the error bit (section 9), and fh_tvalid
is 0.

The effect of each reset alone is given in the following table. The minimum
length is the shortest low pulse that the design is specified for; a shorter
pulse is not allowed.

=============  ========  ============================================================
Reset          Minimum   Effect of this reset alone
=============  ========  ============================================================
core_rst_n     20 ns     Clears the allocation table, scheduler, datapath, packetizer,
                         counters and registers (PKT_PRB returns to 64). The ingress
                         FIFOs are emptied on both sides, and each partition waits for
                         the next header. The fronthaul side completes the beat in
                         progress and up to three beats that the egress FIFO holds,
                         closes an open frame with one closing beat, and then
                         clears. The core side of the egress FIFO reports no room
                         until that close is acknowledged (section 8.3).
rx_rst_nN      20 ns     Empties partition N's ingress FIFO on both sides. The
                         partition is unaligned (smp_aligned = 0) until the next
                         header has been written, so the top stops the symbol in
                         progress (section 6.3) and resumes at the next header that
                         all four partitions hold.
fh_rst_n       20 ns     Clears the fronthaul side and, through its copy, the core
                         side of the egress FIFO. The packet in progress is abandoned
                         and the symbol is stopped as a loss (section 6.3).
ring_rst_n     20 ns     Clears the ring side of every ring node. A frame in flight is
                         lost; the host sends it again. Registers keep their values.
=============  ========  ============================================================

The 20 ns minimum is two ring_clk periods, the slowest clock that samples any
synchronized copy, so that every synchronizer of every copy sees the reset.
Pipelines and handshakes are cleared synchronously while the synchronized
reset is active, which lasts at least two cycles of each clock after release.
desc_ready and fh_tvalid are also gated by their synchronized reset, so each
falls as its reset asserts, with no transfer at that edge.
The first transfer may be offered in the first cycle after a reset is
released. On the ports with a handshake (desc and fh) it is accepted once the
synchronized reset behind the port has released, at most three cycles of the
port's clock later. desc_ready is 1 by the fourth core_clk edge after the
release. The ports without back-pressure drop what arrives before
then: sample words, since the partition waits for the next header in any case,
and ring frames, which are ignored whole and get no response, so the host
sends them again.

5 Word formats
==============

5.1 Sample words
----------------

Each partition receives one symbol as one header word (rx_first = 1) followed
by 1,638 groups. Group k (0 to 1,637) holds subcarriers 2k and 2k+1 and is
eight words, one for each antenna 0 to 7 in that order. PRB p holds groups 6p
to 6p+5, and bundle b holds PRBs 2b and 2b+1 (groups 12b to 12b+11), except
bundle 136, which holds PRB 272 alone (groups 1,632 to 1,637).

The sample word formats are given in the following table.

=========  ==========  ====================================
Word       Bits        Field
=========  ==========  ====================================
sample     [15:0]      I of subcarrier 2k, signed
sample     [31:16]     Q of subcarrier 2k, signed
sample     [47:32]     I of subcarrier 2k+1, signed
sample     [63:48]     Q of subcarrier 2k+1, signed
header     [4:0]       slot, 0 to 19
header     [11:8]      symbol, 0 to 13
header     others      ignored
=========  ==========  ====================================

The four sample streams must start a symbol within 8 rx_clk cycles of one
another. A stream may pause between words (rx_valid low) at any time, as long
as no stream lags another by more than 24 words at any word of the symbol,
start skew included. The sources are the FFT clusters of one radio unit, which
run from one symbol timing and leave the gaps of their schedule (cyclic prefix
and unused subcarriers) at the same words in every stream, so two streams part
only by their start skew and by the stalls of one cluster's output path. The
24 words take the 8-cycle start skew and stalls of two groups (16 words) in
all in one stream and symbol, since a stream that stalls at peak rate does
not catch up within the symbol. A larger lag can overflow the other partitions' ingress FIFOs,
which is then counted and recovered as section 6.3 gives.

5.2 Pilots
----------

DMRS is configuration type 1 on CDM group 0: the pilots are on the even
subcarriers, so the first RE of every group is a pilot and the second is not.
Two layers are separated by the frequency-domain cover code over pilot pairs:
the pilots of groups 2m and 2m+1 form pair m, weighted (+1, +1) for layer 0 and
(+1, -1) for layer 1. The pilot of group k in an allocation whose first group
is k0 is ``p = (1 - 2*c(2i)) + j*(1 - 2*c(2i+1))`` with ``i = k - k0``, where c
is the length-31 Gold sequence of TS 38.211 section 5.2.1 (Nc = 1600) started
from the descriptor's c_init. The sequence therefore starts at the
allocation's first pilot, not at common resource block 0 as in TS 38.211
section 6.4.1.1.3, so the distributed unit must generate its pilots the same
way. The top sends ``sched_pilot = {c(2i+1), c(2i)}`` with
each DMRS group.

5.3 Descriptors
---------------

An allocation is described by two or three consecutive beats on desc_data. The
fields are given in the following table; reserved bits must be 0 and are
ignored.

======  ========  ==============  ============================================
Beat    Bits      Field           Meaning
======  ========  ==============  ============================================
0       [7:0]     ue_id           user identifier, copied to the packet header
0       [16:8]    first_prb       first PRB, 0 to 272
0       [25:17]   num_prb         PRB count, 1 to 273
0       [27:26]   modulation      0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
0       [28]      two_layers      0 one layer, 1 two layers
0       [33:29]   slot            0 to 19
0       [37:34]   dmrs_symbol     first symbol of the allocation, carries DMRS
0       [41:38]   num_symbols     symbols including the DMRS symbol, 1 to 14
0       [42]      has_gain        1: a third beat follows
1       [30:0]    c_init          pilot sequence initial value
1       [47:32]   noise_var       noise variance in Gram units (section 7), 0 as 1
2       [7:0]     llr_gain        LLR gain, unsigned 4.4; 16 (1.0) without beat 2
======  ========  ==============  ============================================

A descriptor is rejected and counted in REJECT_COUNT, and never enters the
table, when any of these holds: first_prb is odd; num_prb is odd and
first_prb + num_prb is not 273; first_prb + num_prb exceeds 273; num_prb is 0;
slot exceeds 19; num_symbols is 0 or dmrs_symbol + num_symbols exceeds 14; or
its PRBs and symbols overlap an allocation of the same slot that is in the
table. A descriptor whose slot equals the slot of the last symbol started and
whose dmrs_symbol is not later than that symbol is late: it is rejected and
counted in LATE_COUNT. A descriptor that breaks a rule and is also late is
counted in REJECT_COUNT only.

5.4 Egress packets
------------------

For each allocation and each of its data symbols (every symbol after the DMRS
symbol), the LLRs leave in packets of at most PKT_PRB PRBs, in PRB order. The
first packet starts at first_prb, each next one where the last ended. A packet
is one header beat followed by its LLR beats; fh_tlast marks the last beat.
The header beat is given in the following table (fh_tkeep = 8'hFF).

========  ==============================================
Bits      Field
========  ==============================================
[7:0]     ue_id
[12:8]    slot
[16:13]   symbol
[25:17]   first PRB of the packet
[34:26]   PRB count of the packet
[36:35]   modulation
[37]      two_layers
[38]      flagged: the packet is known at its header to be untrusted
[47:40]   packet number within the allocation's symbol, from 0
[63:56]   8'hA5
others    0
========  ==============================================

The LLR beats carry a continuous bit stream, least significant bit first. Each
RE, in subcarrier order, adds Qm LLRs of layer 0 and then, with two layers, Qm
LLRs of layer 1 (Qm = 2, 4, 6, 8 for QPSK to 256QAM). LLR j of a layer is 4
bits, signed, and belongs to bit b(j) of TS 38.211 section 5.1: even j from
the in-phase component, odd j from the quadrature component. A packet of P
PRBs therefore carries 6 x P x Qm x layers bytes. The last LLR beat has
fh_tkeep set for the bytes that carry LLRs, low bytes first, and its other
bytes are 0. The packet number counts modulo 256.

fh_tuser is 1 on the last beat of a packet whose LLRs are not to be trusted,
and 0 on every other beat. A packet is flagged when any of its REs rests on a
lost group (ps_lost), when its allocation's DMRS symbol was not processed in
full (section 6.4), or when it is cut by a stopped symbol. A cut packet ends
with one closing beat: fh_tdata = 0, fh_tkeep = 0, fh_tlast = 1, fh_tuser = 1.
LLR bits of the cut packet that had not filled a beat are dropped.

Header bit 38 (flagged) is 1 when the packet is known to be untrusted as its
header is placed: its allocation's DMRS-complete bit is clear (section 6.4),
or the packet's first RE rests on a lost group (section 6.3). Such a packet
also ends with fh_tuser = 1, so the distributed unit can drop it at its
header. A packet whose first RE is sound has bit 38 at 0 even when a later RE
is lost or the packet is cut, and only its last beat carries the flag. Bit 39
is 0, and the closing beat is as above.

6 Lockstep schedule
===================

6.1 Commands
------------

The top drives sched_go for one cycle with a command, at the same cycle to
all four partitions. The commands are given in the following table.

==========  ============  ===================================================
sched_mode  sched_bundle  Command
==========  ============  ===================================================
3           any           pop the header at the head; starts a symbol
1           0 to 136      DMRS group: estimate from its 8 words
2           0 to 136      data group: matched filter of its 8 words
0           0 to 136      skip: discard one group (the group's bundle)
0           255           discard every word up to the next header
==========  ============  ===================================================

The top never drives two commands less than 8 cycles apart, and data groups
at least ``ceil(32 / MF_LANES)`` cycles apart. The round trip from smp_ready
to the next command that it can affect is at most 7 cycles, so a command
never rests on a stale smp_ready. The top sends a data command only while the
egress FIFO, as the core side sees it, holds at most 4 beats.

6.2 Head report
---------------

A partition counts the words that its FIFO holds beyond those already claimed
by commands it has received. smp_head is 1 when the first unclaimed word is a
header, and smp_slot and smp_symbol then give its fields. smp_ready is 1 when
the first unclaimed word is a header, or when at least 8 unclaimed words are
held. Every output is registered. The top starts a symbol only when all four
partitions show smp_head, smp_aligned and equal slot and symbol; it then sends
a header command and, group by group, the command from its allocation table:
DMRS, data or skip. After the last allocation of the symbol it sends one
discard-to-header command.

6.3 Loss and recovery
---------------------

A partition becomes unaligned (smp_aligned = 0) on an ingress overflow, on its
rx reset, or when a group that it is working on contains a header. An
overflow discards the whole FIFO content, a header waiting at its head
included, and the partition resumes with the first header written afterwards.
The partition answers every command that it received with the same outputs at
the same cycles as when aligned, with ps_lost = 1 from the loss until the next
header command.

The top stops the symbol when any partition is unaligned, when any of the
four ps_lost is 1, when the four ps_valid differ, or when the egress side is
reset. It sends one discard-to-header command, increments LOSS_COUNT, sets
STATUS.loss, and waits for four equal headers again. The packetizer closes
the open packet of that symbol with a closing beat and drops every later LLR
of that symbol.

6.4 Allocation table
--------------------

The table holds up to 16 allocations. desc_ready is 1 while a free entry
exists and the core side is out of reset. An entry becomes active when a
symbol of its slot starts, and is freed when a symbol starts that is later
than its last symbol in the same slot, or that is in another slot after the
entry was active. Descriptors may arrive in any order, and the table is
searched by slot, symbol and bundle.

Each entry has a DMRS-complete bit, cleared when the descriptor is accepted,
set when the top has sent the DMRS symbol's last command without a stop, and
cleared again if a Gram result of that symbol returns lost. Every packet of the
allocation that is sent while the bit is clear is flagged.

7 Arithmetic
============

The reference model and the RTL compute the following, bit for bit.

7.1 Estimate (partition, per bundle, antenna a, layer l)
--------------------------------------------------------

For the pilot of each DMRS group, with sample (yI, yQ) and pilot bits
(c0, c1) = sched_pilot: ``pI = 1 - 2*c0``, ``pQ = 1 - 2*c1``,
``eI = pI*yI + pQ*yQ``, ``eQ = pI*yQ - pQ*yI`` (18 bits, since both samples
can be -32,768). Over the bundle: ``S0 = sum(e)`` and ``S1 = sum(s*e)``, where
s is +1 for an even group number and -1 for an odd one (21 bits each, I and Q
apart). With n pairs (6, or 3 in
bundle 136) and R = 171 for n = 6 or 341 for n = 3:

``h = sat_12((S * R + 2**15) >> 16)`` for I and Q of each layer.

7.2 Gram terms (partition, per bundle)
--------------------------------------

Over the eight antennas, with h0 and h1 the two layers' estimates:
``G11 = sum(h0I**2 + h0Q**2)``, ``G22 = sum(h1I**2 + h1Q**2)``,
``G12r = sum(h0I*h1I + h0Q*h1Q)``, ``G12i = sum(h0I*h1Q - h0Q*h1I)``, each
then ``g = sat_20((sum + 32) >> 6)``.

7.3 Matched filter (partition, per RE and layer l)
--------------------------------------------------

Over the eight antennas, with sample y and the bundle's estimate h of layer
l: ``zr = sum(hI*yI + hQ*yQ)``, ``zi = sum(hI*yQ - hQ*yI)``, each then
``z = sat_20((sum + 2**10) >> 11)``.

7.4 Partition results and estimate words
----------------------------------------

ps_data holds, 20 bits each from bit 0 up, ``{z1i, z1r, z0i, z0r}`` for an RE
(ps_kind = 0) and ``{G12i, G12r, G22, G11}`` for a bundle (ps_kind = 1). The
384-bit estimate of a bundle holds estimate ``e = 2*antenna + layer`` at bits
``[24e+23:24e]`` (I in the low 12 bits, Q in the high 12), and macro word k
(0 to 2) holds bits ``[128k+127:128k]``.

7.5 Sum (top)
-------------

Z and G are the plain sums of the four partitions' fields (22 bits).

7.6 Weights (top, per bundle)
-----------------------------

With the allocation's noise_var ``nv`` (0 taken as 1) and the bundle's G::

    a11 = max(G11, 0) + nv
    a22 = max(G22, 0) + nv          # one layer: a22 = 1
    a12 = (G12r, G12i)              # one layer: a12 = (0, 0)
    det = a11*a22 - a12r**2 - a12i**2
    D0  = max(det - nv*a22, 1)
    D1  = max(det - nv*a11, 1)
    # numerators of each layer's row, complex (real, imag)
    N00 = (a22, 0)     N01 = (-a12r, -a12i)
    N10 = (-a12r, a12i) N11 = (a11, 0)

For layer l with D = Dl: ``s = bitlen(D)``,
``q = min((2**(s+15)) // D, 65535)``,
``t = bitlen(max(|numerator parts of row l|))`` (at least 1),
``w = (N*q + 2**t) >> (t+1)`` for each real and imaginary part (16 bits), and
``shift_l = min(max(s - t + 1, 1), 47)``.

The LLR scale of layer l uses ``fnorm``, which keeps a 16-bit mantissa:
``fnorm(p, e)`` with ``n = bitlen(p)`` returns ``(p >> (n-16), e + n - 16)``
when n > 16 and ``(p << (16-n), e - (16-n))`` otherwise; ``fnorm(0, e) =
(0, 0)``. With ``other = a22`` for layer 0 and ``a11`` for layer 1::

    den = nv * other
    sd  = bitlen(den)
    qd  = min((2**(sd+15)) // den, 65535)
    m, e = fnorm(D, 0)
    m, e = fnorm(m * qd, e - (sd + 15))
    m, e = fnorm(m * Cmod, e - 14)   # Cmod = 32768, 6554, 1560, 386
    m, e = fnorm(m * llr_gain, e - 4)
    cm_l, ce_l = m, e                # ce_l is an 8-bit signed exponent

The weight word of the bundle (three 64-bit macro words at the bundle's
address) is given in the following table. N00 and N11 are real, so the
imaginary parts of w00 and w11 are always 0 and the equalizer does not read
them.

======  ========  ============================
Word    Bits      Field
======  ========  ============================
0       [15:0]    w00 real
0       [31:16]   w00 imaginary
0       [47:32]   w01 real
0       [63:48]   w01 imaginary
1       [15:0]    w10 real
1       [31:16]   w10 imaginary
1       [47:32]   w11 real
1       [63:48]   w11 imaginary
2       [5:0]     shift_0
2       [11:6]    shift_1
2       [27:12]   cm_0
2       [35:28]   ce_0
2       [51:36]   cm_1
2       [59:52]   ce_1
======  ========  ============================

7.7 Equalizer (top, per RE and layer l)
---------------------------------------

``acc = w_l0 * Z0 + w_l1 * Z1`` as complex products (39 bits for each part),
then ``u = sat_16((acc + 2**(shift_l - 1)) >> shift_l)`` for the real and the
imaginary part. u has 12 fractional bits.

7.8 LLRs (top, per RE, layer and component)
-------------------------------------------

For each of ur and ui: ``v = sat_20((u * K + 128) >> 8)`` with K = 256, 572,
1173, 2360 for QPSK to 256QAM, then ``L0 = v`` and
``L(i+1) = sat_20(A(i+1) - |L(i)|)``, with A1 = 8192 for 16QAM, 16384 for 64QAM
and 32768 for 256QAM, A2 = A1/2 and A3 = A1/4, for Qm/2 levels in all. Each
L is quantized with the layer's scale: ``p = L * cm``, ``k = 12 - ce``;
for k >= 1, ``q = clamp((p + 2**(k-1)) >> k, -8, 7)``; for k <= 0, q = 7 for
p > 0, -8 for p < 0 and 0 for p = 0. LLR b(2i) takes q of Li of ur and b(2i+1)
that of ui.

8 Datapath timing
=================

8.1 Partition
-------------

A DMRS, skip or header command uses its words at one word per cycle. A data
command uses them at MF_LANES/4 words per cycle. The two REs of a data group
leave as two ps_valid cycles in a row (subcarrier 2k first), and the Gram terms
of a DMRS bundle leave as one ps_valid cycle after its last group. The
latency from a command to its outputs is the same in every partition and is
given in the block specification.

8.2 Estimate macros
-------------------

A partition writes its three words for bundle b after the bundle's last DMRS
group, and reads them before a data group of bundle b unless the group before
it was a data group of bundle b. It never reads and writes in one cycle: a
write goes first and the read follows in the next free cycle. A data group of
bundle b must come at least 19 cycles after the last DMRS command of bundle
b; the schedule gives at least 24 (the discard-to-header and header commands
lie between two symbols). A DMRS bundle cut by a stop is neither written nor
reported, and a bundle with lost groups is written and its Gram terms leave
with ps_lost set.

8.3 Egress FIFO
---------------

The egress FIFO holds 16 beats of 74 bits ({tuser, tlast, tkeep, tdata}). On a
core reset the fronthaul side finishes the beat in progress, sends a closing
beat if the last beat sent was not a last beat, empties the FIFO and then
acknowledges through a synchronizer. The fronthaul side sees the reset
through a synchronizer, so up to three beats that the FIFO holds may leave
after the beat in progress, before the closing beat. The core side reports no
room from the reset until that acknowledge arrives, however long fh_tready
stays low.

8.4 Weight macros
-----------------

The equalizer reads the three weight words of a bundle for every RE. A write
from the weight calculation that meets such a read waits one cycle, because
the equalizer's pipeline cannot stall.

8.5 Equalizer and LLR unit
--------------------------

The equalizer and the LLR unit work on one component (the real or imaginary
part of one layer) per cycle, four cycles per RE, behind a four-entry input
queue that never stalls. REs arrive at most two per data command, in two
consecutive cycles, and data commands are at least ceil(32 / MF_LANES)
cycles apart, so the queue never holds more than three entries. The
equalizer reads a bundle's weights when it starts an RE, up to 7 cycles
after the RE arrived, and a bundle's new weights are written at least 48
cycles after its last data RE of the symbol before.

9 Register ring
===============

9.1 Frames
----------

The ring runs from ring_in through the top's node and partitions 0 to 3 to
ring_out. A frame is six bytes on consecutive ring_clk cycles with
ring_in_valid high, preceded by at least one idle cycle. The frame is given in
the following table.

======  ========  ================================================
Byte    Bits      Field
======  ========  ================================================
0       [2:0]     node: 0 top, 1 to 4 partitions 0 to 3
0       [5]       error, set by the node
0       [6]       response, set by the node
0       [7]       1 write, 0 read
1       [7:0]     register address
2..5    [7:0]     data, least significant byte first
======  ========  ================================================

A node passes a frame that is not its own, or that has the response bit set,
with one cycle of delay. It takes its own frame off the ring, makes the access
in core_clk through a handshake, and sends the frame on with the response bit
set and, for a read, the register value as data. A write comes back with its
own data. A write to a read-only register changes nothing and sets no error
bit. An access to an unknown address writes nothing, reads as 0 and sets the
error bit. If the core side is in reset, a frame for the node is sent on with
the error bit and unchanged data, whatever its address, and nothing is
written. The host keeps one frame in flight: it sends the next only after the
last has come back.

9.2 Top registers (node 0)
--------------------------

The top's registers are given in the following table. Counters are 16 bits,
stop at 65,535 and are cleared by writing 1 to CLEAR bit 0. Bits that the
table does not list read as 0 and ignore writes.

=======  ============  ====  ========  =========================================
Address  Name          Type  Reset     Function
=======  ============  ====  ========  =========================================
0x00     ID            RO    444D5032  identifier
0x04     SCRATCH       RW    0         free
0x08     PKT_PRB       RW    64        largest packet in PRBs, [8:0], 0 as 1,
                                       applies from the next packet
0x0C     LOSS_COUNT    RO    0         stopped symbols. A symbol lost before it
                                       starts is counted only in the
                                       partitions' counters.
0x10     REJECT_COUNT  RO    0         descriptors rejected by rule or overlap
0x14     LATE_COUNT    RO    0         descriptors rejected as late
0x18     STATUS        RO    0         [0] loss seen, [4:1] partitions aligned,
                                       [5] egress side in reset or closing the
                                       frame that a core reset cut, [10:6]
                                       entries in use
0x1C     CLEAR         WO    --        [0] clears counters and STATUS[0],
                                       reads as 0
=======  ============  ====  ========  =========================================

9.3 Partition registers (nodes 1 to 4)
--------------------------------------

The partition's registers are given in the following table. Bits that the
table does not list read as 0 and ignore writes.

=======  ============  ====  ========  =========================================
Address  Name          Type  Reset     Function
=======  ============  ====  ========  =========================================
0x00     ID            RO    5041000p  identifier, p = part_id
0x04     SCRATCH       RW    0         free
0x08     OVF_COUNT     RO    0         ingress overflow events
0x0C     LOSS_COUNT    RO    0         unaligned events
0x1C     CLEAR         WO    --        [0] clears the counters, reads as 0
=======  ============  ====  ========  =========================================

10 Where requests meet
======================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

====================================================  ==========================================
Case                                                  Outcome
====================================================  ==========================================
Estimate macro read and write                         write first, read one cycle later
Weight macro read and write                           read first, write one cycle later
Table full                                            desc_ready 0 until an entry is freed
Descriptor overlaps an entry                          rejected, REJECT_COUNT
Descriptor late                                       rejected, LATE_COUNT
Descriptors out of order                              accepted; table searched by slot, symbol
Descriptor for a slot other than the one in progress  held until that slot next starts
Ingress FIFO full on a write                          overflow: FIFO emptied, symbol stopped
Ingress FIFO empty                                    smp_ready 0, no command is sent
Egress FIFO full                                      no data command; ingress may overflow
Egress FIFO empty                                     fh_tvalid 0
Ring access meets a core update                       the ring reads the value before the
                                                      update's cycle; a write wins over an
                                                      update of the same cycle
Ring frame for a node in reset                        error bit, no access
====================================================  ==========================================

11 The 60 MHz-carrier derivative
================================

The derivative of release 1.3 (levels ``dmp_part_c60`` and ``dmp_top_c60``)
has the block's ports, registers and reset values, word formats, arithmetic
and handshakes. It serves a carrier of CARRIER_PRB = 162 PRBs with
MF_LANES = 1, both set by the design define DMP_C60 (block specification,
section 13.1). The rules that differ from the block's are given below.

11.1 Carrier
------------

A symbol is one header word followed by 972 groups (0 to 971). PRB p holds
groups 6p to 6p+5, and bundle b (0 to 80) holds PRBs 2b and 2b+1 (groups 12b
to 12b+11). No bundle holds one PRB, so the estimate of every bundle averages
six pilot pairs (R = 171 in section 7.1). sched_bundle and est_addr carry
bundles 0 to 80, and sched_bundle 255 keeps its meaning.

11.2 Ingress pacing
-------------------

The FFT cluster of a 60 MHz carrier keeps rx_clk at 491.52 MHz and asserts
rx_valid on at most every second cycle, so rx_valid is never high in two
consecutive rx_clk cycles. The rule covers header and sample words alike.
The rules of section 5.1 on start skew, pauses and the lag of 24 words hold
unchanged. At this pacing a start skew of 8 rx_clk cycles is 4 words, so a
stream may then stall for 20 words (40 rx_clk cycles beyond its pacing).

A stream that sends faster than this can overflow its partition's FIFO. The
overflow is then counted in OVF_COUNT, and the symbol is stopped, flagged and
recovered as section 6.3 gives for the block.

11.3 Descriptors
----------------

The descriptor rules of section 5.3 hold with 162 in place of 273. A
descriptor whose first_prb + num_prb exceeds 162, so that it reaches past
PRB 161, is rejected and counted in REJECT_COUNT. A descriptor with an odd
num_prb is always rejected and counted, because an odd count could only end
on a one-PRB bundle and the 162-PRB carrier has none. An accepted descriptor
therefore has an even first_prb from 0 to 160 and an even num_prb from 2 to
162. The late rule and the overlap rule are unchanged.

11.4 Datapath timing
--------------------

Data commands are at least 32 cycles apart (section 6.1 with one lane). A
data command uses its words at one word every 4 cycles (section 8.1) and
takes each from the FIFO head as it uses it, so the words of a claimed group
stay in the FIFO until then. The head report still counts only unclaimed
words (section 6.2). The FIFO's depth budget and the latency are given in
the block specification, section 13.

12 Revisions
============

The revisions of this specification are given in the following table. Each
revision names the release of the design that implements it.

========  =======  ==============================================================
Revision  Release  Change
========  =======  ==============================================================
1.0       1.0      Initial revision
1.1       1.1      Header bit 38 (flagged) added (section 5.4), ID 444D5032
                   (section 9.2)
1.3       1.3      60 MHz-carrier derivative added (section 11), not yet
                   released
1.5       1.5      Lag of at most 24 words between the sample streams (section
                   5.1); desc_ready and fh_tvalid fall as their reset asserts
                   (sections 2 and 4.2)
========  =======  ==============================================================
