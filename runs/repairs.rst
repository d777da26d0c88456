Repairs after release 1.0
=========================

The repairs of the pyramid row count, the lanes' reset handshake, the
MBIST-mode crossing, the reset gating of kp_ready, pyr_req_valid and
desc_tvalid, and the stride parity went into the RTL in one piece (07bc095),
each with a bench check. These runs decided what went in.

Bench checks on the old RTL
---------------------------

The bench of 07bc095 was run on the RTL of b1bd286 (engine configuration,
``signoff run --only design,bench``, ring_clk at the bench's 2 ns). Every
new check failed, each on its own line::

  fail run/test=pyramid: pyramid latency 63: 11 cycles without a request in the first 768 rows
  fail run/test=reset_xfer: rst_n 0.75 ns after a ring_clk edge, after 1 unicast write had finished: lane 0 STATUS 07
  fail run/test=mbist: MBIST mode set at Update-DR lead 3.33 ns: write done, word reads a2978c01..., sent c7bc3126...
  fail run/test=reset_clk: kp_ready 0, pyr_req_valid 0, desc_tvalid 0 changed 0.913 ns after a rising clk edge, rst_n 0
  fail run/test=parity: alarm never showed the stored error after a keypoint of bin 0 that reads stride 0, whose byte has bad parity

Two checks needed a second attempt before they failed there. The first
reset_xfer check put rst_n at one phase of ring_clk, and the old RTL passed
it; the false acknowledge needs the core request and the cleared
acknowledge toggle to reach the ring end at the same ring_clk edge, so the
check now takes rst_n at eight phases of ring_clk (the old RTL failed at
0.75 ns). The first MBIST-mode sweep started 35.7 ns after the write's
ACCESS cycle, found by a scratch run with the RTL printing that cycle (not
kept); the write now starts 20 ring_clk cycles later, and the 24 steps of
0.37 ns put two of them on the ACCESS cycle.

The reset_clk run had a second failure on the repaired RTL, in its own
stimulus: the keypoint that the reset task offers was put on offer at the
falling edge of rst_n and was accepted at edge 1 or 2, which the interface
now allows and counts as lost. The task now offers it from the third edge.

On the repaired RTL the engine bench passes (17 of 17 items, 26.0 s over
the 12 runs, mbist the longest at 7.8 s), and `make ci` passes on a clean
clone of 07bc095 (806 s; mutants: engine 30 of 30, 18 of 20 in control
logic; lane 27 of 30, 19 of 20).

Crossing entries on the placed lane
-----------------------------------

The crossing check runs only on a layout, so it was run by hand on the
placed lane of the repairs' build with a scratch copy of the lane's
configuration pointing at placed.odb. It failed twice::

  fail synchroniser/u_cross_reset.core_ack: ... logic between stage 1 (u_ctrl.u_clear_sync.meta) and
       u_ctrl.u_clear_sync.q takes u_cross_reset.u_ring_request_sync.q (a clear or an enable goes under gated_by)
  fail synchroniser/mbist_mode: mbist_mode: matches no crossing that an earlier entry has not taken

The clears now name the request synchronizers' outputs as the check finds
them, and the entry for the mbist_mode port is dropped: the lane's case
analysis holds that port in every mode, so no crossing is found there and
the lane's new synchronizer is not judged by the check. With those two
changes the check passed (14 of 14 items). The make of the repairs was then
started again from that commit. The engine's entry for the MBIST start
(u_reset_sync.sync under gated_by) was not tried before the whole build.
