Mythen-FDE interface
====================

This note gives what is seen at the ports and registers of fde_engine and
fde_lane, with the formats of the keypoint word, the tables and the
descriptor, so that the design can be verified from it. Bit-exact arithmetic
is given once here, and model/fde_model.py follows it.

Engine ports
------------

All engine ports are timed against the clock named in the table. N is the
parameter N_LANES (6 as built).

=====================  =====  ===========  ==========================================
port                   dir    clock        function
=====================  =====  ===========  ==========================================
clk                    in     -            core clock, 1.06 GHz
rst_n                  in     async        core reset, active low
kp_valid               in     clk          keypoint offered
kp_data[47:0]          in     clk          keypoint word
kp_ready               out    clk          keypoint accepted when valid and ready
pyr_req_valid          out    clk          pyramid row request
pyr_req_addr[28:0]     out    clk          row address
pyr_req_ready          in     clk          request accepted when valid and ready
pyr_rsp_valid          in     clk          one row returned, in request order
pyr_rsp_data[255:0]    in     clk          32 pixels of 8 bits, column k in bits 8k+7:8k
desc_tvalid            out    clk          AXI4-Stream descriptor beat
desc_tready            in     clk          beat taken when valid and ready
desc_tdata[255:0]      out    clk          descriptor half
desc_tlast             out    clk          high on the second beat
desc_tuser[52:0]       out    clk          {angle[4:0], keypoint word[47:0]}, both beats
ring_clk               in     -            configuration ring clock, 125 MHz
ring_rst_n             in     async        ring reset, active low
ring_din[7:0]          in     ring_clk     ring byte in
ring_din_valid         in     ring_clk     ring byte valid
ring_dout[7:0]         out    ring_clk     ring byte out
ring_dout_valid        out    ring_clk     ring byte valid
tap_tck                in     -            IEEE 1149.1 TCK, 25 MHz
tap_trst_n             in     async        TAP reset, active low
tap_tms                in     tap_tck      TMS, sampled on the rising edge
tap_tdi                in     tap_tck      TDI, sampled on the rising edge
tap_tdo                out    tap_tck      TDO, changes on the falling edge
scan_en                in     clk          scan shift enable
scan_in[8N+3:0]        in     clk          scan chain inputs
scan_out[8N+3:0]       out    clk          scan chain outputs
alarm[1:0]             out    clk          two-rail alarm
=====================  =====  ===========  ==========================================

Scan index 8i+k is chain k of lane i, and 8N+j is chain j of the spine.
Scan chains are inserted after synthesis, so scan_out is driven low in the
RTL.

Keypoint word
-------------

===========  ======  ==============================================
bits         field   meaning
===========  ======  ==============================================
12:0         x       column of the patch's top-left pixel
25:13        y       row of the patch's top-left pixel
28:26        level   pyramid level
30:29        bin     scale bin 0 to 3
47:31        id      host tag, returned unchanged in desc_tuser
===========  ======  ==============================================

The keypoint queue holds 16 words. kp_ready follows rst_n as given under
Resets.

Pyramid port
------------

A patch is fetched as 32 row requests, rows 0 to 31 in order. Patches are
requested in the order in which their keypoints were accepted.
pyr_req_valid stays high and pyr_req_addr unchanged until the request is
accepted, except that rst_n takes pyr_req_valid low.
pyr_req_addr is {level[2:0], row[12:0], x[12:0]}, with row = (y + r) mod
8192 for patch row r. The store returns one row per accepted request, in
order, one beat per cycle at most, and has no ready. Its latency, from the
cycle a request is accepted to the cycle its row is returned, is at most
PYR_LATENCY_MAX = 64 cycles.

The rows owed never hold the port idle. With pyr_req_ready high, a request
is accepted in every cycle in which the fetch has a row to request, at any
latency up to the bound. The fetch counts a row from its entry into the
two-entry request buffer until the cycle after its return, and holds that
count to 66. A store that meets the bound owes at most 64 rows, because it
accepts at most one request per cycle.

Rows owed by the store when rst_n is asserted are discarded. From the reset
of the fetch until 64 cycles after the engine's reset has ended, every
pyr_rsp_valid beat is dropped and pyr_req_valid is low. A row requested
before a reset therefore never enters a later patch.

Pixels are 8 bits. At the west edge the engine keeps the upper seven bits
and adds odd parity, so every stored byte is {parity, pixel[7:1]}, with
parity chosen so that the byte has an odd number of ones.

Descriptor port
---------------

A descriptor leaves as two beats. Beat 0 carries bits 255:0 and beat 1 bits
511:256 with desc_tlast high. desc_tuser is the same on both beats.
Descriptors leave in the order in which the descriptor output grants the
lanes (see descriptor return below), which follows completion order between
lanes except for lanes that finish within one grant cycle of each other;
their order is free. The receiver matches a descriptor to its keypoint by
the id in desc_tuser. desc_tvalid stays high, with the beat unchanged, until
desc_tready is seen, unless rst_n is asserted (see Resets).

Two-rail alarm
--------------

alarm[1:0] is 01 or 10 while no error has been seen, and 00 once an error
has been stored. The error is stored by the engine when any checker output
reaching the alarm register is 00 or 11. It is cleared by rst_n, by a ring
write of 1 to bit 0 of the engine register ALARM_CLEAR, or by entering scan
or MBIST mode. The last rule is there because scan shift leaves arbitrary
values in the checker flops. The alarm in the test modes is given with the
TAP below.

==================================  =========================================
condition                           alarm[1:0]
==================================  =========================================
rst_n asserted                      a code word (01 or 10)
functional, no error seen           code words, changing with the idle counter
after an error                      00 until cleared
==================================  =========================================

Checks are fed idle code words whenever they have no functional read, in
reset, in scan mode and in MBIST mode. The idle words come from a
free-running 2-bit counter: bit 0, bit 1 or their XOR, each as a pair
{~b, b}. Every lane has a static input idle_sel[1:0], tied at the top, that
selects which pattern the lane's own output is mixed with, so that the two
inputs of every checker cell at the top see different patterns.

Configuration ring
------------------

The ring runs from ring_din through the engine node and lanes 0 to N-1 and
back to ring_dout. Each node registers the ring byte and its valid once, so
a byte leaves ring_dout N+1 ring_clk cycles after it entered. A packet is a
run of consecutive valid bytes, and packets are separated by at least one
cycle with valid low.

===========  =================================================================
byte         content
===========  =================================================================
0            header: [7:4] destination, [3:2] operation, [1:0] target
1            address
2 onwards    payload: 1 byte for a register, 16 for a sampling-table word,
             8 for a kernel-table word, least significant byte first
===========  =================================================================

Destination 0 is the engine node, 1 to N are lanes 0 to N-1, and 15 is
every lane (writes only). Operation 0 writes, 1 reads and 2 fetches.
Target 0 is a register, 1 the sampling table and 2 the kernel table.

* A write acts at the destination when the last byte has passed.
* A register read replaces the payload byte with the register's value as it
  passes the destination.
* A table read takes two packets. A fetch (operation 2, with a payload of
  the target's length whose content is ignored) starts a read of the table
  word into the node's holding register and sets HOLD_VALID when the word
  has arrived. A later read of the same target replaces the payload with the
  holding register.
* A table read returns the holding register whichever table it names. The
  kernel table uses address bits 6:0 only.
* A packet with another destination passes unchanged. A packet with an
  unknown operation or target, a broadcast read, a fetch of a register, a
  fetch to destination 15, and a table write or fetch at destination 0 pass
  unchanged and do nothing. A table read at destination 0 does nothing
  either, and its payload comes back as zeros.

Table writes and fetches cross from ring_clk into clk by a toggle handshake
with the data held. A lane accepts them only while DRAINED is set. A table
write or fetch that arrives while DRAINED is clear is refused and sets
REFUSED. One that arrives while the previous transfer is still crossing is
dropped and sets REFUSED too. A transfer takes at most 3 ring_clk cycles
plus 4 clk cycles, from the ring_clk edge at which the packet's last byte
passes the lane to the ring_clk edge at which XFER_BUSY clears (and, for a
fetch, HOLD_VALID is set), so packets sent back to back never meet a busy
handshake. A read before HOLD_VALID is set returns each byte from the old or
the new word.

In MBIST mode the collars own the tables, so a write or fetch that a drained
lane accepts is held, with XFER_BUSY set, until MBIST mode ends. It then runs
if the lane is drained when MBIST mode ends, and is refused with REFUSED
otherwise. The bound of 3 ring_clk plus 4 clk cycles does not apply to
a held transfer. A transfer that has already started when MBIST mode is set
finishes on the functional port and is counted as done, and the collars pass
to MBIST after it.

Lane registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ======  ===================================================
address  name            access  bits
=======  ==============  ======  ===================================================
0x00     CTRL            rw      0: ENABLE (reset 0)
0x01     STATUS          r, w1c  0: DRAINED (r), 1: HOLD_VALID (r), 2: CUT_SHORT
                                 (w1c), 3: REFUSED (w1c), 4: XFER_BUSY (r)
0x02     KP_CYCLES_MAX   r, w    largest cycles spent on one keypoint since rst_n,
                                 ring_rst_n or the last write, saturating at 255;
                                 any write clears. A keypoint counts when its
                                 descriptor register is loaded, so one that
                                 started before the clear counts whole
0x03     LANE_ID         r       lane index in bits 2:0
=======  ==============  ======  ===================================================

Engine registers (target 0 at destination 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ======  ===================================================
address  name            access  bits
=======  ==============  ======  ===================================================
0x00     ENG_STATUS      r       0: ERROR_STORED, 1: queue empty, 2: all lanes idle
0x01     ALARM_CLEAR     w       0: writing 1 clears the stored error
0x02     ENG_ID          r       0x5E
=======  ==============  ======  ===================================================

In both tables unlisted bits read 0 (CTRL 7:1, STATUS 7:5, ENG_STATUS 7:3).
Reading ALARM_CLEAR or an unlisted address returns 0, and writing an
unlisted address does nothing.

Enable, drain and table writes
------------------------------

The dispatcher assigns keypoints only to lanes whose ENABLE is set and whose
kernel registers are loaded. When ENABLE is cleared, no new keypoint is
assigned to the lane, every keypoint already assigned (patch loading or
loaded) is finished and its descriptor returned, and then DRAINED is set.
DRAINED is set only after ENABLE has been clear, the lane has held no slot
and no descriptor, and the dispatcher has reported no assignment to it, for
16 consecutive clk cycles, which covers the round trip between the lane and
the dispatcher. Table writes are accepted only while DRAINED is set.

ENABLE crosses into clk through a synchronizer and the lane's ready passes
the column stages, so for up to N_LANES/2 + 5 clk cycles after a write of
ENABLE = 0 acts (8 with six lanes) the dispatcher can still assign keypoints
to the lane. They are finished before DRAINED is set.

DRAINED clears within 4 clk cycles plus 3 ring_clk cycles of the write that
sets ENABLE, so before any table packet that follows it can end. rst_n
clears it until the lane has been quiet for 16 clk cycles after its reset,
and ring_rst_n until 2 ring_clk cycles after the lane's ring reset ends. Otherwise
it stays set while ENABLE stays clear.

When ENABLE is set, the lane copies kernel-table words 0 to 16 into its
kernel registers, and then reports itself ready to the dispatcher. After
rst_n, a lane whose ENABLE is still set reloads its kernel registers in the
same way.

ring_rst_n clears every ENABLE, so the same drain rule applies to it.

Resets
------

======================  ==========  ===================================================
reset                   min length  what it does alone
======================  ==========  ===================================================
rst_n                   64 clk      clears the keypoint queue, dispatcher, fetch,
                                    patch bus, lanes' clk-domain state and the
                                    descriptor output; descriptors in flight are lost;
                                    the TAP end of the MBIST handshake is cleared
                                    asynchronously; ring registers are kept, except
                                    KP_CYCLES_MAX, which is counted in clk
ring_rst_n              16 ring     clears the ring nodes and every lane register;
                                    ENABLE is cleared, so lanes drain
tap_trst_n              2 tck       puts the TAP in Test-Logic-Reset and clears the
                                    test-mode register
======================  ==========  ===================================================

A ring node ignores a packet that was already running when the node left
reset, so a packet cut by ring_rst_n is never acted on in part. The host
waits 4 ring_clk cycles after ring_rst_n rises before it sends a packet.

rst_n and ring_rst_n are synchronized into their own domains and used as
synchronous resets. In each lane, each is also synchronized into the other
domain, where it resets the far end of every handshake between the two, so a
table write that a reset cuts short is neither performed later nor counted as
done. A write cut
short by rst_n sets CUT_SHORT. The far end is reset in the cycle in which the
reset reaches it, so a reset with no transfer under way sets neither CUT_SHORT
nor REFUSED and loads no holding register. The minimum lengths cover the
synchronizers in both directions and the reset pipeline to the lanes. After
rst_n ends, kp_ready rises within 8 cycles.

The detector, the pyramid store and the descriptor sink need not be reset
with the engine. kp_ready, pyr_req_valid and desc_tvalid are gated by the
register of the engine's reset synchronizer, so they change only at rising
clk edges. The first rising edge after rst_n falls is edge 1, and an output
that is low from edge 3 is seen low at edge 3 and every edge after it while
rst_n stays asserted.

==============  ================================  ===================================
output          low while rst_n is asserted       rises again
==============  ================================  ===================================
kp_ready        from edge 3                       within 8 cycles after rst_n ends
pyr_req_valid   from edge 3                       64 cycles after the engine's reset
                                                  ends, at the earliest
desc_tvalid     from edge 3                       with the next descriptor
==============  ================================  ===================================

The count assumes that rst_n falls at least a setup time before edge 1.
Otherwise the synchronizer can take the fall at edge 2, and every output is
low from edge 4. The keypoint queue, the fetch and the descriptor output
enter reset two edges after the gate closes, and their ready and valid
registers stay low until they have left it, so no port takes a transfer
while the logic behind it is in reset. At edges 1 and 2 the ports run as
usual. A keypoint accepted there is lost with the others in flight, and a
row requested there arrives in the drop window. A beat on offer at edge 2 is
withdrawn without desc_tready, and a sink that is not reset with rst_n can
receive beat 0 of a descriptor without its beat 1. The next beat it receives
is beat 0 of a new descriptor, with desc_tlast low.

rst_n may be asserted while ring_clk is stopped. Each lane then holds the clk
end of its crossings in reset until ring_clk runs again and the ring end has
been reset too, so a transfer that was crossing, or held in MBIST mode, ends
cut short: a write sets CUT_SHORT, and neither a write nor a fetch runs
later. The testbench's ring run checks this for a write held in MBIST mode.
The alarm clear is not cut that way: its ring end is cleared by ring_rst_n
only, and its clk end drops a clear that arrives during either reset, so an
error stored after rst_n ends stays stored until a clear is written, however
ring_clk ran during the reset (the testbench's parity run starts ring_clk 1,
2 and 3 ns before the release).

At power-up, and whenever both resets are asserted together, rst_n must stay
asserted until ring_rst_n has reached the last lane: for at least
N_LANES + 5 ring_clk cycles after ring_rst_n is asserted, and at least 128
clk cycles in all. The ring reset passes from node to node, one ring_clk cycle
each, so at 64 clk cycles the last lanes of a six-lane engine with an 8 ns
ring clock still held an unknown ENABLE when rst_n ended, and could load
their kernel registers from an unwritten table (the four-state run,
tests/fourstate, shows alarm unknown from cycle 80 in that case).

Tables
------

Every table byte is seven data bits and an odd parity bit in bit 7.

Sampling table (256 words of 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word address {bin[1:0], f[2:0], w[2:0]} holds points 8w to 8w+7 of the
pattern for scale bin bin and first-quadrant angle f. Point p uses bytes
2(p mod 8) (low) and 2(p mod 8)+1 (high) of its word.

======  =====  ================================================
byte    bits   field
======  =====  ================================================
low     4:0    dx, two's complement
low     6:5    kernel index bits 1:0
high    4:0    dy, two's complement
high    5      kernel index bit 2
high    6      zero
======  =====  ================================================

Points 60 to 63 are not sampled. A pattern's offsets must keep every
rotation inside the patch, so the magnitudes of dx and dy are at most 13 for
stride 1, 12 for stride 2 and 10 for stride 3.

Kernel table (128 words of 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===========================================================
words              content
=================  ===========================================================
2k, 2k+1 (k<8)     kernel k: byte j of word 2k+h is weight w[k][8h+j], unsigned
16                 byte k is kernel k's stride in bits 1:0 (1, 2 or 3); code 0
                   is taken as stride 1, and stride 4 has no code; bits 6:2
                   are ignored, but the byte's parity covers them and is
                   checked by every sample that reads the stride
32+16b+m (m<15)    orientation coefficients of bin b for points 4m to 4m+3:
                   byte 2(p mod 4) is cx, byte 2(p mod 4)+1 is cy, both 7-bit
                   two's complement
=================  ===========================================================

The weights of a kernel must sum to at most 128.

Descriptor arithmetic
---------------------

Patch coordinates run from (0, 0) at the top-left pixel, x to the right and
y downwards. p(x, y) is the 7-bit stored pixel.

Rotation by quadrant q of a first-quadrant offset (dx, dy):

=====  ==========
q      offset
=====  ==========
0      (dx, dy)
1      (-dy, dx)
2      (-dx, -dy)
3      (dy, -dx)
=====  ==========

For a point with rotated offset (ox, oy) and kernel k of stride s, the
window's top-left is x0 = 16 + ox - h, y0 = 16 + oy - h, with h = 1, 3, 4
for s = 1, 2, 3. The smoothed sample is

    S = sum over i, j in 0..3 of w[k][4j+i] * p(x0 + s*i, y0 + s*j)

and its value is v = S[13:6], eight bits, bits above 13 dropped.

Pass 1 samples the 60 points of pattern (bin, f=0) with q=0 and accumulates

    gx = sum of cx[p] * v[p],  gy = sum of cy[p] * v[p]

as signed numbers. The quadrant is q=0 for gx>0 and gy>=0, q=1 for gx<=0
and gy>0, q=2 for gx<0 and gy<=0, q=3 for gx>=0 and gy<0, and q=0 for
gx=gy=0. The first-quadrant vector is (u, v) = (gx, gy), (gy, -gx),
(-gx, -gy) or (-gy, gx) for q = 0 to 3. f is the number of k in 1..7 with
256*v >= u*T[k], T = 51, 106, 171, 256, 383, 618, 1287 (tan(k*pi/16) in
eight fraction bits), and f=0 when u=v=0. The angle is a = 8q + f.

Pass 2 samples the 60 points of pattern (bin, f) rotated by q. Descriptor
bit n, for n in 0..511, is 1 when v[A[n]] > v[B[n]], with the fixed pairs
A and B of rtl/fde_pairs_pkg.sv.

Bank reads and cycle cost
~~~~~~~~~~~~~~~~~~~~~~~~~

Row y and 8-pixel block b of the patch in slot t lie in bank 2(y mod 4) +
(b mod 2) at address {t[1:0], y[4:2], b[1]}. Byte j of a bank word is
column 8b+j. A sample takes one cycle when its 16 taps need at most one
word from each bank, and two cycles otherwise. Stride 1 never conflicts,
stride 2 always takes two cycles, and stride 3 takes two cycles when
x0 mod 8 = 7.

A lane spends at most 150 cycles on a keypoint whose samples all take one
cycle, while its descriptor output has room, counted from the cycle it starts the keypoint to the cycle its
descriptor register is loaded. KP_CYCLES_MAX reports the largest such count.

Lane ports
----------

fde_lane is hardened once and placed N times. Its inputs are registered inside
the lane, except clocks, resets, scan, the static inputs and mbist_mode, which
passes a synchronizer, and its outputs come from registers.

==========================  =====  =========  =====================================
port                        dir    clock      function
==========================  =====  =========  =====================================
clk                         in     -          core clock
rst_n                       in     clk        synchronous reset from the spine
ring_clk                    in     -          ring clock
ring_rst_n                  in     ring_clk   synchronous ring reset from the node
                                              before
ring_rst_out_n              out    ring_clk   ring reset to the next node
lane_id[2:0]                in     static     lane index, tied at the top
idle_sel[1:0]               in     static     idle pattern of the lane's alarm
scan_mode                   in     static     scan mode, from the TAP
mbist_mode                  in     async      MBIST mode, from the TAP
scan_en                     in     clk        scan shift enable
scan_in[7:0]                in     clk        scan chain inputs
scan_out[7:0]               out    clk        scan chain outputs
pb_valid                    in     clk        patch-bus beat
pb_lane[2:0]                in     clk        destination lane
pb_slot[1:0]                in     clk        destination slot
pb_row[4:0]                 in     clk        patch row
pb_data[255:0]              in     clk        32 bytes {parity, pixel[7:1]}
cmd_valid                   in     clk        start command
cmd_lane[2:0]               in     clk        destination lane
cmd_slot[1:0]               in     clk        slot whose patch is loaded
cmd_kp[47:0]                in     clk        keypoint word
disp_busy                   in     clk        the dispatcher holds an assignment to
                                              this lane
lane_ready                  out    clk        ENABLE set and kernel registers loaded
rel_valid                   out    clk        a slot is released
rel_slot[1:0]               out    clk        the released slot
dr_req                      out    clk        a descriptor is waiting
gr_valid                    in     clk        grant from the descriptor output
gr_lane[2:0]                in     clk        granted lane
dr_valid                    out    clk        descriptor-return beat
dr_data[63:0]               out    clk        descriptor bits 64n+63:64n on beat n
dr_side[6:0]                out    clk        desc_tuser bits 7n+6:7n on beat n
                                              (bits above 52 are zero)
dr_last                     out    clk        beat 7
ring_in_valid               in     ring_clk   ring byte valid
ring_in[7:0]                in     ring_clk   ring byte
ring_out_valid              out    ring_clk   ring byte valid
ring_out[7:0]               out    ring_clk   ring byte
bist_valid                  in     clk        MBIST operation
bist_we                     in     clk        write, else read and compare
bist_addr[7:0]              in     clk        word address; a macro ignores
                                              addresses beyond its depth
bist_data                   in     clk        data background, every bit
bist_clear                  in     clk        clears the fail bits
bist_fail[9:0]              out    clk        sticky fail bit of each macro
alarm_out[1:0]              out    clk        the lane's two-rail alarm
==========================  =====  =========  =====================================

Lane i sits in column i mod N/2, in the north row for i < N/2 and the south
row otherwise. The patch bus, command bus, grant and descriptor return pass
through one register stage per column, and the north and south lanes of a
column share a stage. Lane outputs are zero when idle, so the descriptor
return merges upstream, north and south beats by OR.

Slots and descriptor return
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher assigns a keypoint to a free slot of a ready lane, choosing
lanes round robin. The fetch sends the patch's 32 rows on the patch bus,
and then the start command. The lane processes loaded slots in command
order and releases a slot when pass 2 of its keypoint has finished reading
the banks. A keypoint's descriptor is then held in the lane's descriptor
output, and the lane raises dr_req. The descriptor output grants one lane
at a time, round robin, and only when it has room for both AXI beats. The
granted lane drops dr_req and sends eight beats. No other grant is given
until the eighth beat has arrived. A lane whose descriptor output is still
full when its next descriptor is ready waits before loading its descriptor
register.

Macro numbering
~~~~~~~~~~~~~~~

========  =================================
macro m   memory
========  =================================
0 to 7    bank m (fakeregfile_64x64)
8         sampling table (fakeram_256x128)
9         kernel table (fakeram7_128x64)
========  =================================

TAP
---

The TAP follows IEEE 1149.1. tap_tms and tap_tdi are sampled on the rising
edge of tap_tck and tap_tdo changes on the falling edge. tap_tdo is driven
low outside Shift-IR and Shift-DR, because the engine has no output enable
for it. The instruction register is 4 bits long and captures 0101. Every
register shifts least significant bit first. A new instruction or data
register value takes effect on the rising edge of tap_tck that leaves
Update-IR or Update-DR, half a cycle later than 1149.1 places it, which makes
no difference while TCK runs. tap_trst_n, or five TCK cycles with TMS high,
puts the controller in Test-Logic-Reset, which selects IDCODE and clears the
test-mode register. The TAP is not scanned.

The last column of the tables below names the simulations that exercise each
code and bit: runs of tb/fde_tb.sv by their test name (``tap``, ``mbist``,
``parity``, ``ring``) and the engine netlist simulations of
tests/netlist/run.py (``netlist scan``, ``netlist mbist``).

Instructions
~~~~~~~~~~~~

=============  ======  ==========  ====================  =====================  ==========================
instruction    code    length      Capture-DR loads      Update-DR              exercised by
=============  ======  ==========  ====================  =====================  ==========================
IDCODE         0001    32          0x1FDE0001            nothing                tap (after reset and by
                                                                                its code)
TEST_MODE      0010    2           the mode in force     sets the mode          tap, mbist, parity, ring,
                                                                                netlist scan and mbist
MBIST_CTRL     0011    1           0                     a 1 starts March C-    tap, mbist, netlist mbist
MBIST_STATUS   0100    10N + 2     the status below      nothing                tap, mbist, netlist mbist
BYPASS         1111    1           0                     nothing                tap (every other code too)
=============  ======  ==========  ====================  =====================  ==========================

IDCODE holds version 1 in bits 31 to 28, part number 0xFDE0 in bits 27 to
12 and manufacturer code 0 in bits 11 to 1. Every code not listed selects
BYPASS. The ``tap`` run loads each of the
twelve BYPASS codes and checks a one-bit register that captures 0, checks
the lengths of IDCODE, TEST_MODE and MBIST_CTRL with a marker shifted
through them, and checks that the instruction register captures 0101. The
``mbist`` run and the netlist run check the length of MBIST_STATUS in the
same way.

Test-mode register
~~~~~~~~~~~~~~~~~~

Keypoints are offered only with TEST_MODE 00.

=====  ==========  =================================================  ==========================
bit    name        effect when 1                                      exercised by
=====  ==========  =================================================  ==========================
0      scan mode   rst_n and ring_rst_n bypass their synchronizers;   tap (write and read),
                   every check is fed idle code words; a stored       parity (error cleared),
                   error is cleared                                   netlist scan (chains shift)
1      MBIST mode  the collars own the macros; table writes and       tap, mbist, ring (held
                   fetches from the ring are held; every check is     write), parity (error
                   fed idle code words; a stored error is cleared     cleared), netlist mbist
=====  ==========  =================================================  ==========================

The value 11 is not a test mode and must not be written. Each lane passes
MBIST mode through a two-flop synchronizer into clk, and its collars and
checks change over only between table transfers, at most 6 clk cycles after
Update-DR. A table transfer may be held or running when MBIST mode changes.
Scan mode, and MBIST mode at the MBIST controller and the spine's alarm
register, enter the core without synchronizers. The bits are therefore changed
only while the engine is idle (no keypoint queued or in a lane), and the
tester lets at least one TCK period pass after Update-DR before it starts a
test. That delay is what the tap-mode constraints allow for. The reset bypass
of scan mode is exercised by no simulation.

MBIST registers
~~~~~~~~~~~~~~~

MBIST_CTRL has one bit. A 1 in Update-DR starts a run, and a 0 does nothing.
MBIST_STATUS is read only, and what is shifted into it is discarded.

======================  ================================================  ==========================
MBIST_STATUS bit        content                                           exercised by
======================  ================================================  ==========================
10i + m, i < N, m < 10  fail of macro m of lane i: a read of that macro   mbist (every bit, and the
                        differed from the expected data. Reads 0 unless   rows of lanes 0 and 4, the
                        done is 1                                         columns of macros 1 and 9,
                                                                          macros (5, 8) and (2, 6)
                                                                          alone), netlist mbist
                                                                          (macro (3, 9) alone)
10N                     done: the last run has finished, in MBIST mode.   mbist, tap (stays 0 after
                        Cleared by the next start and by rst_n            a start without MBIST
                                                                          mode), netlist mbist
10N + 1                 busy: a start has not yet been acknowledged by    mbist (1 during a run, 0
                        the controller                                    after it)
======================  ================================================  ==========================

With N = 6 the register is 62 bits long, done is bit 60 and busy bit 61. The
macro numbering is given under Lane ports. The fail bits keep their value
from done until the next start or rst_n.

Note that the mapping of each fail bit to its macro is checked for the rows,
columns and single macros listed, not for each of the 60 macros alone.

Running MBIST
~~~~~~~~~~~~~

A run through the TAP, from Run-Test/Idle, with TCK at 40 ns:

#. Load TEST_MODE (10 TCK cycles, as every instruction) and shift binary 10,
   MBIST mode (7 TCK cycles, as every data register of L bits takes L + 5).
#. Load MBIST_CTRL and shift a 1. The run starts on the TCK edge that leaves
   Update-DR, called edge 0 below.
#. Load MBIST_STATUS, wait 51 TCK cycles in Run-Test/Idle, and shift all
   10N + 2 bits. Capture-DR then falls on edge 64, where done is 1 and busy
   0 at 1.06 GHz. A read that captures earlier shows busy with the fail bits
   at 0 and must be repeated.
#. Write TEST_MODE to 00, or reset the TAP, to leave MBIST mode.

From a TAP reset (six TCK cycles with tap_tms 1, 1, 1, 1, 1, 0) to the
status in Run-Test/Idle this takes 167 TCK cycles, 6.7 us. The controller's
part follows from rtl/fde_mbist_ctrl.sv and rtl/fde_tap.sv:

=========================================================  ==============
step                                                        clk cycles
=========================================================  ==============
start toggle through the two-flop synchronizer              2
start seen in IDLE, fail bits cleared in CLEAR              2
March C-, 10 operations on each of 256 addresses            2,560
drain, for the last compare to reach the fail register      64
total, clk edges after edge 0 until done is set             2,628
=========================================================  ==============

The n-th clk edge after edge 0 comes at most n clk periods after it, so done
is set within 2,628 x 0.943 ns = 2.478 us. done and the acknowledge then
pass two tap_tck flops, so Capture-DR must fall on the third TCK edge after
that time or later. With TCK at 40 ns these are edges 62, 63 and 64. The
``mbist`` run reads busy on edges 13 and 63 and done on edge 64. At other
clock frequencies the same rule applies, or the tester repeats the read
until done is 1 and busy is 0.

Requests that meet a run have these outcomes:

=========================================  ======================================  ==============
event                                      outcome                                 exercised by
=========================================  ======================================  ==============
a 1 in MBIST_CTRL while busy               no second run. The start toggle         mbist
                                           returns to its acknowledged value, so
                                           busy reads 0 at once although the run
                                           goes on, and done rises when it ends
a start with MBIST mode clear              nothing runs, busy clears after 67 clk  tap
                                           edges and two TCK edges, done stays 0
rst_n during a run                         the run stops, MBIST_STATUS reads 0,    mbist
                                           the macros hold part of the test data
rst_n with TCK stopped                     no run starts after it                  mbist
TEST_MODE written or TAP reset in a run    the collars let go while the            none
                                           controller runs on, so the result is
                                           not defined. The tester must not do it
=========================================  ======================================  ==============

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up
r0) over addresses 0 to 255 on all macros of all lanes at once, one operation
per cycle, and a macro ignores addresses beyond its depth. A read is compared
in the collar one cycle later against bist_data on every bit, and a mismatch
sets the macro's fail bit. MBIST data never reaches the parity checks. The
MBIST start crosses into clk by a toggle handshake whose TAP end is also
cleared asynchronously by rst_n, so that a stopped TCK cannot leave a stale
request.

Alarm in the test modes
~~~~~~~~~~~~~~~~~~~~~~~

======================  =========  ==========================================  ==========================
mode                    TEST_MODE  alarm[1:0]                                  exercised by
======================  =========  ==========================================  ==========================
functional              00         as under Two-rail alarm                     every run
MBIST                   10         code words throughout, and a stored error   mbist, parity, netlist
                                   is cleared on entry                         mbist
scan, scan_en high      01         undefined, because the alarm flops are in   none
                                   the chains. The safety manager ignores it
scan, scan_en low       01         code words from 3 clk cycles after the      parity (entry with an
                                   last shift, and a stored error is cleared   error stored, no shift)
                                   on entry
after leaving a mode    00         a code word within 8 cycles                 tap, mbist, parity
======================  =========  ==========================================  ==========================

The safety manager must read the alarm before it sets a test mode, since
entering one clears a stored error. Before scan mode is cleared, clk must run
at least 3 cycles with scan_en low, or rst_n must be asserted. After scan,
rst_n is needed in any case: the idle counters of the lanes and the spine
are scan flops, and only rst_n brings them back in phase, without which the
checker tree still gives code words but is no longer self-testing. Leaving
scan mode after a real shift is not simulated, since the RTL bench has no
chains.
