Mythen-FDE integration notes
============================

fde_engine is delivered as one hard macro with its six lanes merged in. Its
placed outline is 520.4 x 261.4 um (run E3 in runs/). The ports, formats, register
maps and reset behaviour are in the interface note, and the structure and
budgets behind them in the specification. These notes collect what the chip
team needs to place, connect, power and test the engine.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - GDS
     - final layout of fde_engine with every fde_lane merged
   * - LEF
     - abstract of fde_engine with pins, M1 to M6 obstructed everywhere, M7
       obstructed everywhere except the reserved bands, and the M9 supply pins
   * - Liberty
     - timing models at SS, TT and FF, one corner per file, written without a
       driving cell on the clock port
   * - netlist
     - Verilog of fde_engine and fde_lane after scan insertion and routing
   * - SPEF
     - parasitics of both levels at each corner, the lane's applied to every
       instance
   * - SDC
     - one file per mode (func, shift, capture, mbist, tap), in ps and fF
   * - scan chain definition
     - build/engine/scan_chains.txt, traced from the final database: for each
       of the 8 x N_LANES + 4 chains its scan_in and scan_out bit, length,
       lockup latches and cell order, and whether scan_out is inverted
       (SDFHx1 has only an inverted output). The format is in the
       specification's scan section
   * - TAP and MBIST register map
     - the TAP section of the interface note

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - port
     - frequency
     - source and conditions
   * - clk
     - 1.06 GHz
     - chip PLL. In scan shift the tester's 100 MHz scan clock, the same
       source as ring_clk
   * - ring_clk
     - 125 MHz
     - configuration clock, asynchronous to clk. The scan clock in shift
   * - tap_tck
     - 25 MHz
     - chip JTAG, asynchronous to both

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - notes
   * - rst_n
     - 64 clk cycles
     - asynchronous assertion, synchronized release. ring_clk must run while
       it is asserted, or the crossings into the ring stay in reset until it
       does
   * - ring_rst_n
     - 16 ring_clk cycles
     - clears every lane's ENABLE, so lanes drain before they accept table
       writes again
   * - tap_trst_n
     - 2 tap_tck cycles
     - asynchronous clear of the TAP and the test-mode register

kp_ready rises within 8 cycles after rst_n ends. Each reset may be asserted
alone, and what that does is stated in the interface note. At power-up, and
whenever rst_n and ring_rst_n are asserted together, rst_n must stay
asserted for at least N_LANES + 5 ring_clk cycles after ring_rst_n, and 128
clk cycles in all, so that the ring reset has reached the last lane.

The engine's clock insertion delay is given by its Liberty views, and the
chip's tree is balanced to it. Every port budget counts from the mean clock
arrival at the engine's port registers.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - edge
     - ports
     - pins (8 lanes)
     - placement
   * - west
     - kp_valid, kp_data[47:0], kp_ready, ``pyr_req_*``, ``pyr_rsp_*``
     - 338
     - M4 and M6, within the spine's 34 um height
   * - east
     - desc_tvalid, desc_tready, desc_tdata[255:0], desc_tlast,
       desc_tuser[52:0]
     - 312
     - M4 and M6, within the spine's height
   * - south
     - ``ring_*`` (20), ``tap_*`` (5), scan_en, scan_in, scan_out (137), alarm[1:0]
     - 164
     - M5 and M7, outside the reserved bands
   * - south, centre
     - clk, rst_n
     - 2
     - M5 and M7, outside the reserved bands

With six lanes scan_in and scan_out are 52 bits each, and the south edge has
132 pins. The port budgets are listed in the specification.

Reserved M7 bands
-----------------

A third of the M7 tracks over the whole engine are left to the chip's
image-processor-to-memory buses. They form vertical bands of 32 tracks
(2.048 um) every 96 tracks (6.144 um), band k starting at M7 track 96k counted
from the first M7 track inside the engine's west edge. The engine has no M7
shape inside a band and its LEF leaves the bands open. The chip's buses may
cross the engine in these bands only, and must not via down inside the
outline. The engine's M6 straps and spine buses run beneath the bands.

Supply
------

The engine's supply pins are on M9, over an M8 and M9 mesh. The IR budget
assumes that each rail is fed from bumps on a 50 um pitch, with the VSS bumps
offset by 25 um in both directions from the VDD bumps and a source on the M9
straps under every bump. That is about 69 bumps per rail over the estimated
outline. The engine keeps 1.9% static drop at the workload's power from the
bumps to the lane pins, and each lane keeps 0.5% inside it. A sparser bump map
needs a new IR run before it is accepted.

The macros take an estimated 99 mW with six lanes. The
total power is reported by sign-off from the workload run.

Alarm
-----

alarm[1:0] is a two-rail signal in the clk domain. Its rails change from
cycle to cycle with the idle counter, so the safety manager must sample both
rails in one register on clk and must never synchronize them separately into
another clock.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - value
     - meaning
   * - 01 or 10
     - no error seen since the last reset or clear
   * - 00
     - a stored error: a parity error on a bank, table, kernel-register or
       patch-bus byte, or a fault in a checker. It stays until rst_n or a ring
       write of 1 to ALARM_CLEAR bit 0
   * - 11
     - a fault in the alarm path itself, to be treated as an error

While scan mode is set the alarm is undefined and must be ignored. In MBIST
mode it carries code words. Entering scan or MBIST mode clears a stored
error, so the safety manager must record the alarm before a test starts.
After a test mode is left, the alarm is a code word within 8 cycles.

Test modes
----------

The test-mode bits enter the core without synchronizers, so they are changed
only while the engine is idle (no keypoint queued or in a lane). Each mode is
entered through the TAP:

#. Reset the TAP with tap_trst_n or five TCK cycles with TMS high.
#. Load instruction TEST_MODE (0010) and shift the 2-bit data register: bit 0
   sets scan mode, bit 1 sets MBIST mode. The bits take effect in Update-DR.
#. Scan: with scan mode set, the tester drives clk and ring_clk from one
   100 MHz scan clock and controls scan_en. The reset synchronizers are
   bypassed in scan mode, so rst_n and ring_rst_n act directly in capture.
   A capture pulse at the scan clock (scan_en low in shift mode) reaches both
   trees, and the registers that receive a clk/ring_clk crossing (the first
   stage of each synchronizer and the handshake data registers) have no hold
   check from the other clock in any mode. Patterns treat what those
   registers capture in such a pulse as unknown; at-speed capture
   (capture.sdc) treats the crossings as asynchronous too.
#. MBIST: with MBIST mode set, load MBIST_CTRL (0011) and shift a 1, which
   starts March C- in Update-DR. The run takes about 2,630 clk cycles (2.5 us
   at 1.06 GHz). Then load MBIST_STATUS (0100) and poll until busy is 0 and
   done is 1. The same register holds the 10 x N_LANES fail bits below done
   and busy, bit 10i + m for macro m of lane i.
#. Leave by writing TEST_MODE to 00 or by resetting the TAP.

After scan the engine state is arbitrary, and after MBIST every bank and table
holds test data. Before functional use, assert rst_n and ring_rst_n for their
minimum lengths, reload both tables over the ring and set ENABLE in each lane.

Pyramid store
-------------

The store must return every accepted row request within PYR_LATENCY_MAX = 64
clk cycles, counted from the cycle of acceptance, in request order and at most
one row per cycle. The response has no ready. The engine keeps at most 64 rows
owed, so a store that answers at one row per cycle is never overrun and the
port stays busy at any latency up to the bound.

The bound also makes reset safe. For 64 cycles after the engine's reset ends,
every returned row is dropped and no request is issued. A store that can take
longer than 64 cycles could deliver a row requested before a reset into a new
patch, and the descriptor of that keypoint would be wrong without an alarm.
The store need not be reset with the engine.
